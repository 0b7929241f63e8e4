# Usage: openroad -exit scripts/check_floorplan.tcl   (DATABASE=build/place/placed.odb by default)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/place/placed.odb"}]
if {![file exists $database]} {
  puts "FAIL $database: no database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "PASS $message" }
proc um {value} { global dbu; expr {$value / $dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 1.5) > 0.01} {
  fail [format "die %.1f x %.1f um is not 3:2 with the long side north" $die_width $die_height]
} else {
  pass [format "die %.1f x %.1f um" $die_width $die_height]
}

# UTILIZATION
# Standard cells (taps, buffers and repair included, fill and decap not)
# and macros over the core. The target is the final layout's 45%; a placed
# database without its tree lies a few points below.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {__(fill|decap|fakediode)_} $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 40.0 || $utilization > 50.0} {
  fail [format "utilization %.1f%% is not near 45%%" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# MACROS
set arrangement {
  mask_bank1 1 north MX
  mask_bank0 1 south R0
  coef_bank2 2 north MX
  coef_bank0 2 south R0
  coef_bank3 3 north MX
  coef_bank1 3 south R0
  delay_bank 4 north R0
  tail_bank1 5 north MX
  tail_bank0 5 south R0
}
set found {}
foreach inst $macros {
  if {[regexp {(mask_bank[01]|coef_bank[0-3]|delay_bank|tail_bank[01])[./]macro$} [$inst getName] -> bank]} {
    dict set found $bank $inst
  } else {
    fail "macro [$inst getName] is not in the plan"
  }
}
set columns {}
set rows {}
set before $failures
foreach {bank column row orientation} $arrangement {
  if {![dict exists $found $bank]} {
    fail "no macro for $bank"
    continue
  }
  set inst [dict get $found $bank]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$bank is [$inst getOrient], not $orientation"
  }
  dict lappend columns $column [um [$box xMin]] [um [$box xMax]]
  dict lappend rows $row [um [$box yMin]] [um [$box yMax]]
}
for {set column 1} {$column < 5} {incr column} {
  set east_edge [tcl::mathfunc::max {*}[dict get $columns $column]]
  set next_west [tcl::mathfunc::min {*}[dict get $columns [expr {$column + 1}]]]
  if {$next_west - $east_edge < 59.0} {
    fail [format "channel between columns %d and %d is %.1f um" $column [expr {$column + 1}] [expr {$next_west - $east_edge}]]
  }
}
set north_top [tcl::mathfunc::max {*}[dict get $rows north]]
set north_bottom [tcl::mathfunc::min {*}[dict get $rows north]]
set south_top [tcl::mathfunc::max {*}[dict get $rows south]]
if {[um [$core yMax]] - $north_top < 140.0} {
  fail [format "north band is %.1f um" [expr {[um [$core yMax]] - $north_top}]]
}
if {$south_top >= $north_bottom} { fail "the south row is not below the north row" }
foreach {column extent} $columns {
  if {[tcl::mathfunc::max {*}$extent] - [tcl::mathfunc::min {*}$extent] > 480.0} {
    fail "macros of column $column are not stacked"
  }
}
if {$failures == $before} { pass "[dict size $found] macros in their columns, rows and orientations" }

# PLACEMENT BLOCKAGES
# Every channel between neighboring macros of a row, and at the west and east
# edges, carries a soft blockage.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set uncovered 0
foreach row {north south} {
  set extents {}
  foreach {bank column macro_row orientation} $arrangement {
    if {$macro_row eq $row && [dict exists $found $bank]} {
      set box [[dict get $found $bank] getBBox]
      lappend extents [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  if {![llength $extents]} continue
  set extents [lsort -real -index 0 $extents]
  set channels [list [list [um [$core xMin]] [lindex $extents 0 0]]]
  foreach west [lrange $extents 0 end-1] east [lrange $extents 1 end] {
    if {[lindex $east 0] - [lindex $west 1] < 200.0} { lappend channels [list [lindex $west 1] [lindex $east 0]] }
  }
  lappend channels [list [lindex $extents end 1] [um [$core xMax]]]
  set y [expr {([lindex $extents 0 2] + [lindex $extents 0 3]) / 2}]
  foreach channel $channels {
    set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set covered 0
    foreach box $soft {
      if {[um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]} { set covered 1 }
    }
    if {!$covered} {
      fail [format "no soft blockage in the %s channel at x = %.1f um" $row $x]
      incr uncovered
    }
  }
}
if {!$uncovered} { pass "[llength $soft] soft blockages cover the channels" }

# PINS
set column4 [dict get $columns 4]
set column4_west [tcl::mathfunc::min {*}$column4]
set column4_east [tcl::mathfunc::max {*}$column4]
set column4_middle [expr {($column4_west + $column4_east) / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x <= 1.0} {
    set side west
  } elseif {$x >= $die_width - 1.0} {
    set side east
  } elseif {$y >= $die_height - 1.0} {
    set side north
  } else {
    set side south
  }
  switch -glob $name {
    map_* { set want west; set low 0; set high $die_height }
    afe_* { set want east; set low 0; set high $die_height }
    ifft_carrier_* { set want north; set low $column4_west; set high $column4_middle }
    ifft_sample_* { set want north; set low $column4_middle; set high $column4_east }
    default { set want south; set low $column4_west; set high $column4_east }
  }
  set along [expr {$want in {north south} ? $x : $y}]
  if {$side ne $want || $along < $low || $along > $high} {
    fail [format "pin %s is on the %s side at (%.1f, %.1f)" $name $side $x $y]
    incr misplaced
  } elseif {$layer ni {met2 met3}} {
    fail "pin $name is on $layer"
    incr misplaced
  }
}
if {!$misplaced} { pass "[llength [$block getBTerms]] pins on their sides" }

# ROUTING LAYERS
# Signals on met1 to met4 only, supplies on met4 and met5 above the rails.
set signal_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Via stacks and their enclosure patches (DRCFILL) pass through met2 and met3.
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni {met1 met4 met5}} {
          fail "supply wire of [$net getName] on [$layer getName]"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr signal_wires
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] eq "met5"} {
      fail "net [$net getName] is routed on met5"
      break
    }
  }
}
pass "signal layers checked on $signal_wires routed nets"

# SCAN CHAINS
# Seven chains on clk_core and one on clk_ring, from scan_in[k] to
# scan_out[k], through every scan flop, none ending on a synchronizer's
# first stage.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Scan inputs reached from a net, through buffers and inverters.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend loads {*}[scan_loads [$output getNet]] }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set want [expr {$chain < 7 ? "clk_core" : "clk_ring"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set broken 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      set broken 1
      break
    }
    set last [lindex $loads 0]
    incr length
    set root [clock_root [[$last findITerm CLK] getNet]]
    if {$root ne $want} {
      fail "chain $chain holds [$last getName], clocked from $root"
      set broken 1
      break
    }
    set scan_enable [[$last findITerm SCE] getNet]
    if {$scan_enable eq "NULL"} { fail "[$last getName] has no scan enable" }
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} break
    if {$length > $scan_flops} { fail "chain $chain loops"; set broken 1; break }
  }
  if {$broken} continue
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
    continue
  }
  if {[regexp {/(stage1|release1|sample1)(\$|$)} [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are in the chains"
} elseif {[llength $lengths] == 8} {
  set core_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "clk_core chains are not balanced: $core_lengths"
  } else {
    pass "eight chains of $lengths flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failure(s) in $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
