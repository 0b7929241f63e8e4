# Usage: DATABASE=build/floorplan/floorplan.odb POSITIONS=flow/pin_positions.txt SOURCE="..." openroad -exit scripts/write_pin_positions.tcl
set database $::env(DATABASE)
set positions $::env(POSITIONS)
set source $::env(SOURCE)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SIGNAL PINS
# One line a pin: name, layer and the corners of its shape, in um.
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has more than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend lines [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set die [$block getDieArea]
set out [open $positions w]
puts $out "# Written by scripts/write_pin_positions.tcl from $source."
puts $out "# The die's outline, then each signal pin: name, layer, lower left x and y, upper right x and y (um)."
puts $out [format "outline %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach line [lsort $lines] { puts $out $line }
close $out
puts "[llength $lines] pins written to $positions"
