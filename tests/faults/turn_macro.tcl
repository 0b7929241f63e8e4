# Deliberate test fault: turns the delay bank's SRAM from R0 to MX in a database.
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
  if {[string match *delay_bank*macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    incr turned
  }
}
if {$turned != 1} { error "found $turned delay bank macros" }
write_db $database
