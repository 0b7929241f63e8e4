# Usage: DATABASE=build/final/final.odb PINS=build/views/cluny_ntx.pins [POSITIONS=flow/pin_positions.txt] openroad -exit scripts/pin_order_check.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/final.odb"}]
set pins [expr {[info exists ::env(PINS)] ? $::env(PINS) : "build/views/cluny_ntx.pins"}]
set failures 0
proc fail {message} {
  global failures
  puts "PIN ORDER CHECK FAIL: $message"
  incr failures
}
foreach file [list $database $pins] {
  if {![file isfile $file]} {
    fail "$file not found"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PLACED PINS
# Edge and position of every signal pin, from the center of the pin.
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
    E [expr {[$die xMax] - $x}] W [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  dict set placed [$bterm getName] [list $edge [expr {($edge in {N S} ? $x : $y) / $dbu}]]
}

# PLAN
# Column 4 holds only delay_bank, and the spine lies between the macro rows.
set north_bottom {}
set south_top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp {delay_bank[./]macro$} [$inst getName]]} {
    set column4 [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
  if {[regexp {(mask_bank1|coef_bank2|coef_bank3|delay_bank|tail_bank1)[./]macro$} [$inst getName]]} {
    lappend north_bottom [expr {[$box yMin] / $dbu}]
  } elseif {[regexp {(mask_bank0|coef_bank0|coef_bank1|tail_bank0)[./]macro$} [$inst getName]]} {
    lappend south_top [expr {[$box yMax] / $dbu}]
  }
}
if {![info exists column4] || [llength $north_bottom] != 5 || [llength $south_top] != 4} {
  fail "the nine macros of the floorplan are not all in $database"
  exit 1
}
lassign $column4 column4_west column4_east
set column4_middle [expr {($column4_west + $column4_east) / 2}]
set spine_bottom [tcl::mathfunc::max {*}$south_top]
set spine_top [tcl::mathfunc::min {*}$north_bottom]
proc plan {name} {
  global column4_west column4_east column4_middle spine_bottom spine_top
  switch -glob $name {
    map_* { return [list W $spine_bottom $spine_top] }
    afe_* { return [list E $spine_bottom $spine_top] }
    ifft_carrier_* { return [list N $column4_west $column4_middle] }
    ifft_sample_* { return [list N $column4_middle $column4_east] }
    default { return [list S $column4_west $column4_east] }
  }
}

# PIN ORDER FILE
set stream [open $pins]
set edge ""
set listed {}
set previous {}
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^#([NESW])\s*$} $line -> edge]} {
    set previous {}
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> name position] || $edge eq ""} {
    fail "line $number is neither an edge nor a pin under one: $line"
    continue
  }
  if {[dict exists $listed $name]} {
    fail "$name is listed twice"
    continue
  }
  dict set listed $name $edge
  if {$previous ne "" && $position <= $previous} {
    fail "$name at $position um is out of order on edge $edge"
  }
  set previous $position
  if {![dict exists $placed $name]} {
    fail "$name is no signal pin of the layout"
    continue
  }
  lassign [dict get $placed $name] placed_edge placed_position
  if {$edge ne $placed_edge || abs($position - $placed_position) > 0.0015} {
    fail [format "%s is listed on %s at %.3f um, placed on %s at %.3f um" \
      $name $edge $position $placed_edge $placed_position]
  }
  lassign [plan $name] plan_edge low high
  if {$edge ne $plan_edge || $position < $low || $position > $high} {
    fail [format "%s on %s at %.3f um is outside its planned range, %s from %.3f to %.3f um" \
      $name $edge $position $plan_edge $low $high]
  }
}
close $stream
foreach name [dict keys $placed] {
  if {![dict exists $listed $name]} { fail "$name is placed but not listed" }
}

# RELEASED POSITIONS
# The die and every signal pin must keep release 1.0's outline and shapes.
set released_file [expr {[info exists ::env(POSITIONS)] ? $::env(POSITIONS) : "flow/pin_positions.txt"}]
if {![file isfile $released_file]} {
  fail "$released_file not found"
} else {
  set stream [open $released_file]
  set released 0
  set outlines 0
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[lindex $line 0] eq "outline" && [llength $line] == 5} {
      set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
        [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
      if {$outline ne [join [lrange $line 1 end]]} {
        fail "the die is $outline, released at [lrange $line 1 end]"
      }
      incr outlines
      continue
    }
    if {[llength $line] != 6} {
      fail "unparsed line in $released_file: $line"
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    incr released
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "$name of $released_file is no pin of the layout"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set shape [list [[$box getTechLayer] getName] \
      [format %.3f [expr {[$box xMin] / $dbu}]] [format %.3f [expr {[$box yMin] / $dbu}]] \
      [format %.3f [expr {[$box xMax] / $dbu}]] [format %.3f [expr {[$box yMax] / $dbu}]]]
    if {$shape ne [list $layer $x0 $y0 $x1 $y1]} {
      fail "$name is at $shape, released at [list $layer $x0 $y0 $x1 $y1]"
    }
  }
  close $stream
  if {$outlines != 1} { fail "$released_file gives $outlines outlines" }
  if {$released != [dict size $placed]} {
    fail "$released_file lists $released pins, the layout has [dict size $placed]"
  }
}

if {$failures} {
  puts "PIN ORDER CHECK FAIL: $failures failure(s) in $pins"
  exit 1
}
set counts {}
foreach side {N E S W} {
  lappend counts "$side [llength [lsearch -all [dict values $listed] $side]]"
}
puts "PIN ORDER CHECK PASS: [dict size $listed] pins ([join $counts {, }]) as placed, as planned and at their release 1.0 positions"
