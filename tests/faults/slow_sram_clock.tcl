# Deliberate test fault: the buffer that clocks one SRAM port becomes a delay cell, in a database that is written back in place.
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

set macro [$block findInst u_carrier/u_delay/delay_bank/macro]
if {$macro eq "NULL"} { error "no delay_bank macro in $database" }
set net [[$macro findITerm clk0] getNet]
if {$net eq "NULL"} { error "delay_bank clk0 is not connected" }
set driver [$net getFirstOutput]
if {$driver eq "NULL"} { error "[$net getName] has no driving cell" }
set buffer [$driver getInst]
if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 2} {
  error "[$net getName] is not a clock buffer driving delay_bank clk0 alone"
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
puts "[$buffer getName]: [[$buffer getMaster] getName] driving [$macro getName]/clk0 becomes [$master getName]"
if {![$buffer swapMaster $master]} { error "[$buffer getName] could not take [$master getName]" }
write_db $database
