# Deliberate test fault: the clock buffer with the most sinks becomes a clkbuf_1, in a database that is written back in place.
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

set weakest NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$sinks > $most} {
    set weakest $inst
    set most $sinks
  }
}
if {$weakest eq "NULL"} { error "no clock buffer found in $database" }

set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
puts "[$weakest getName]: [[$weakest getMaster] getName] with $most sinks becomes [$master getName]"
if {![$weakest swapMaster $master]} { error "[$weakest getName] could not take [$master getName]" }
write_db $database
