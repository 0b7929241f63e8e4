# Deliberate test fault: moves afe_data[0] 10 um north along the east edge of a database.
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set bterm [$block findBTerm {afe_data[0]}]
if {$bterm eq "NULL"} { error "afe_data\[0\] not found" }
set dbu [$block getDbUnitsPerMicron]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [expr {[$box yMin] + 10 * $dbu}] [$box xMax] [expr {[$box yMax] + 10 * $dbu}]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED
write_db $database
