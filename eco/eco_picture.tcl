# Writes the die, the macros and every cell but fill of a database as boxes,
# for eco/eco_picture.py, which compares release 1.0's with the ECO's.
proc box {shape} {
  return "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
puts $out "die - [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [box [$inst getBBox]]"
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    puts $out "cell [$inst getName] [box [$inst getBBox]]"
  }
}
close $out
