# Usage: DATABASE=build/final/final.odb VIEWS=build/views openroad -exit scripts/views_check.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set failures 0
proc fail {message} {
  global failures
  puts "VIEWS CHECK FAIL: $message"
  incr failures
}
proc pass {message} { puts "VIEWS CHECK PASS: $message" }
set corners {slow {1.60 100} typ {1.80 25} fast {1.95 -40}}
set files [list $database $views/cluny_ntx.lef]
foreach corner [dict keys $corners] { lappend files $views/cluny_ntx_$corner.lib }
foreach file $files {
  if {![file isfile $file]} {
    fail "$file not found"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} { global dbu; format %.3f [expr {$value / $dbu}] }
proc rect {xmin ymin xmax ymax} { format "%.3f %.3f %.3f %.3f" $xmin $ymin $xmax $ymax }

set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] $bterm
  } else {
    dict set signals [$bterm getName] $bterm
  }
}

# LEF ABSTRACT
set stream [open $views/cluny_ntx.lef]
set lef [read $stream]
close $stream
set pins {}
set obstructions {}
set size ""
set pin ""
set section ""
set layer ""
foreach line [split $lef \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { set size [format "%.3f %.3f" [lindex $words 1] [lindex $words 3]] }
    PIN {
      set pin [lindex $words 1]
      set section pin
      dict set pins $pin {direction "" use "" antenna {} shapes {}}
    }
    OBS { set section obs }
    END { if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" } }
    DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
    USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
    ANTENNAGATEAREA - ANTENNADIFFAREA {
      if {$section eq "pin"} { dict set pins $pin antenna [lindex $words 0] [lindex $words 1] }
    }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set shape [list $layer [rect {*}[lrange $words 1 4]]]
      if {$section eq "pin"} {
        dict with pins $pin { lappend shapes $shape }
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer [lindex $shape 1]
      }
    }
  }
}

set outline [format "%.3f %.3f" [um [$die dx]] [um [$die dy]]]
if {$size ne $outline} { fail "LEF size $size, die $outline" }

# Signal pins: as placed, on the die edge, with antenna areas.
set before $failures
set edge_layers {}
dict for {name bterm} $signals {
  if {![dict exists $pins $name]} {
    fail "LEF has no pin $name"
    continue
  }
  set entry [dict get $pins $name]
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend placed [list $layer [rect [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
      if {[$box yMax] == [$die yMax]} {
        set edge N
      } elseif {[$box yMin] == [$die yMin]} {
        set edge S
      } elseif {[$box xMax] == [$die xMax]} {
        set edge E
      } elseif {[$box xMin] == [$die xMin]} {
        set edge W
      } else {
        fail "pin $name is not on the die edge"
        continue
      }
      dict incr edge_layers "$edge $layer"
    }
  }
  if {[lsort [dict get $entry shapes]] ne [lsort $placed]} {
    fail "pin $name is [dict get $entry shapes] in the LEF, placed as $placed"
  }
  if {[dict get $entry direction] ne [$bterm getIoType] || [dict get $entry use] ne "SIGNAL"} {
    fail "pin $name is [dict get $entry direction] [dict get $entry use], placed as [$bterm getIoType] SIGNAL"
  }
  set needed [expr {[$bterm getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {![dict exists $entry antenna $needed]} { fail "pin $name has no $needed" }
}
dict for {name entry} $pins {
  if {![dict exists $signals $name] && ![dict exists $supplies $name]} { fail "LEF pin $name is no port of the layout" }
}
set counts {}
foreach key [lsort [dict keys $edge_layers]] { lappend counts "$key [dict get $edge_layers $key]" }
if {$failures == $before} {
  pass "[dict size $signals] signal pins as placed, with antenna areas, on the die edge ([join $counts {, }])"
}

# Supply pins: on met5 only, covering every met5 strap of their net.
set before $failures
dict for {name bterm} $supplies {
  if {![dict exists $pins $name]} {
    fail "LEF has no pin $name"
    continue
  }
  set entry [dict get $pins $name]
  set use [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  if {[dict get $entry use] ne $use} { fail "pin $name is USE [dict get $entry use], not $use" }
  set shapes {}
  foreach shape [dict get $entry shapes] {
    lassign $shape layer box
    if {$layer ne "met5"} { fail "pin $name has a shape on $layer" }
    lappend shapes $box
  }
  set straps 0
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      incr straps
      set strap [rect [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {$strap ni $shapes} { fail "pin $name leaves out the met5 strap $strap" }
    }
  }
  if {!$straps} { fail "net of $name has no met5 strap" }
  puts "VIEWS CHECK: $name on $straps met5 straps, [llength $shapes] shapes"
}
if {$failures == $before} { pass "[join [dict keys $supplies] { and }] on the met5 straps only" }

# Obstructions: over the whole outline on every routing layer that the block
# uses, li1 included.
set before $failures
set whole [rect 0 0 {*}$outline]
foreach layer {li1 met1 met2 met3 met4 met5} {
  if {![dict exists $obstructions $layer]} {
    fail "LEF has no obstruction on $layer"
  } elseif {$whole ni [dict get $obstructions $layer]} {
    fail "obstruction on $layer does not cover the outline"
  }
}
if {$failures == $before} { pass "obstructions on [join [dict keys $obstructions] {, }]" }

# TIMING MODELS
# Every input has setup and hold at a clock, every output a clock-to-output
# arc, and every clock its tree's latency, except where func mode itself
# times nothing.
set exempt {
  scan_enable {setup hold} test_mode {setup hold}
  rst_core_n hold rst_ring_n hold
}
set clock_to_output {}
dict for {corner conditions} $corners {
  set before $failures
  set file $views/cluny_ntx_$corner.lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  lassign $conditions voltage temperature
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> found_voltage] || $found_voltage != $voltage
      || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> found_temperature] || $found_temperature != $temperature} {
    fail "$file is not at $voltage V and $temperature C"
  }
  foreach supply {VDD VSS} {
    if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} { fail "$corner model has no pg_pin $supply" }
  }

  # Delay at the smallest load, averaged over the outputs.
  set delays [regexp -all -inline {cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.]+)} $text]
  set sum 0.0
  foreach {match value} $delays { set sum [expr {$sum + $value}] }
  dict set clock_to_output $corner [expr {[llength $delays] ? $sum / ([llength $delays] / 2) : 0.0}]

  read_liberty $file
  set cell [get_lib_cells cluny_ntx_$corner/cluny_ntx]
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    switch -- $role {
      setup - hold { dict lappend arcs [[$arc_set to] name] $role }
      "Reg Clk to Q" { dict lappend arcs [[$arc_set to] name] output }
      "min clock tree path" - "max clock tree path" { dict lappend arcs [[$arc_set to] name] [lindex $role 0]_latency }
    }
  }
  set counts {input 0 output 0 clock 0}
  dict for {name bterm} $signals {
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set needed output
      dict incr counts output
    } elseif {"min_latency" in $found || "max_latency" in $found} {
      set needed {min_latency max_latency}
      dict incr counts clock
    } else {
      set needed {setup hold}
      dict incr counts input
    }
    foreach kind $needed {
      if {$kind in $found} continue
      if {[dict exists $exempt $name] && $kind in [dict get $exempt $name]} {
        puts "VIEWS CHECK: $corner model has no $kind arc on $name, which func mode does not time"
        continue
      }
      fail "$corner model has no $kind arc on $name"
    }
  }
  if {$failures == $before} {
    pass [format "%s model: %d inputs, %d outputs, %d clocks, clock-to-output %.3f ns" $corner \
      [dict get $counts input] [dict get $counts output] [dict get $counts clock] [dict get $clock_to_output $corner]]
  }
}

# With several corners in one session, the fast model takes the slow delays.
lassign [dict values $clock_to_output] slow typ fast
if {!($slow > $typ && $typ > $fast)} {
  fail [format "clock-to-output is not slow > typ > fast: %.3f, %.3f, %.3f ns" $slow $typ $fast]
}

if {$failures} {
  puts "VIEWS CHECK FAIL: $failures failure(s) in $views"
  exit 1
}
puts "VIEWS CHECK PASS: LEF abstract and timing models in $views"
