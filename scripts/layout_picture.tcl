# Writes the boxes of the die, soft blockages, macros, cells and pins of a
# database as text, for scripts/layout_picture.py.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc box {shape} {
  return "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

puts $out "die [box [$block getDieArea]]"

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    puts $out "blockage [box [$blockage getBBox]]"
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    puts $out "macro [box [$inst getBBox]]"
    continue
  }
  if {[string match *tapvpwrvgnd* $name] || [string match *fill* $name] || [string match *decap* $name]} {
    continue
  }
  if {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {__(buf|clkbuf|dlygate|inv)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out "$kind [box [$inst getBBox]]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "pin [box $shape]"
    }
  }
}

close $out
