# Deliberate test fault: the buffers on the delay bank's read port, in its clock branch and between dout1 and its registers, become delay cells, in a database that is written back in place.
set database $::env(DATABASE)
set build [file dirname [file dirname $database]]
read_db $database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]
}

set macro [$block findInst u_carrier/u_delay/delay_bank/macro]
if {$macro eq "NULL"} { error "no delay_bank macro in $database" }
set slowed {}

# CLOCK BRANCH
# Buffers whose output goes only further down the branch to clk1.
set net [[$macro findITerm clk1] getNet]
while {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  if {![is_buffer $inst]} break
  lappend slowed $inst
  set net [[$inst findITerm A] getNet]
}

# READ DATA
foreach cell [get_fanout -flat -from [get_pins u_carrier/u_delay/delay_bank/macro/dout1[*]] -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[is_buffer $inst]} { lappend slowed $inst }
}
if {![llength $slowed]} { error "no buffer on the read port of delay_bank in $database" }

set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach inst $slowed {
  puts "[$inst getName]: [[$inst getMaster] getName] becomes [$master getName]"
  if {![$inst swapMaster $master]} { error "[$inst getName] could not take [$master getName]" }
}
write_db $database
