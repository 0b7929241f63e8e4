source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree_procs.tcl]

load_design $build/cts/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
time_reads_at_budget
set reports $build/route
file mkdir $reports

# ROUTING LAYERS
# Lower met1 and met2 capacity keeps pin access free around the cells and
# the SRAM pins, which halves the detailed router's work.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM INPUTS
# r12 ran long met4 wires straight into the SRAM input pins, whose gate area
# is 0.06 um2. The antenna repair hung up to 88 diodes on one such net
# (about 5,400 in the design), their load broke the slew limit on 236 pins
# at ss, and 6 nets still broke the met4 side-area ratio. A buf_4 beside
# each input pin leaves the pin a short wire, and the long wire ends on a
# gate area four times larger. The short net is held, so that repair keeps
# the buffer; the buffer itself may be resized. The cells are made in the
# database: insert_buffer -load_pins left 400 of the 427 pins as they were,
# without a message (runs r16).
proc buffer_sram_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set count 0
  set held {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set name [$mterm getName]
      if {[$mterm getIoType] ne "INPUT" || $name in {clk0 clk1}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} continue
      # Six microns out from the macro edge nearest the pin.
      lassign [pin_center $iterm] x y
      set out [expr {6 * $dbu}]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lindex [lsort -integer -indices $gaps] 0] {
        0 { set x [expr {[$box xMin] - $out}] }
        1 { set x [expr {[$box xMax] + $out}] }
        2 { set y [expr {[$box yMin] - $out}] }
        3 { set y [expr {[$box yMax] + $out}] }
      }
      set buffer [odb::dbInst_create $block $master sram_input_$count]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set short [odb::dbNet_create $block sram_input_net_$count]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $short
      $iterm connect $short
      lappend held sram_input_net_$count
      incr count
    }
  }
  global_connect
  if {[llength $held]} { set_dont_touch [get_nets $held] }
  return $count
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

puts "SRAM input pins buffered: [buffer_sram_inputs]"
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# global_route stops with an error when overflow remains.
proc global_route_or_stop {reports} {
  if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    write_db $reports/global_route_failed.odb
    error "global routing overflows: $message"
  }
}

pin_access
global_route_or_stop $reports

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# CLOCK TOUCH-UP
# Routed wires moved r12's register clock arrivals by up to 0.4 ns from the
# tree stage's estimate on placement parasitics, and the spread grew from
# 0.346 to 0.592 ns at ss. Global-route parasitics follow the extracted
# arrivals more closely (r12: 0.045 ns standard deviation, against 0.068
# for the placement estimate). The latest registers of r12 sat behind a
# leaf that the tree stage had padded by 0.455 ns, because it was early on
# placement parasitics.
#
# Each leaf (a clock buffer that drives registers and no other clock
# buffer, or one SRAM clock pin) is therefore moved toward one target
# arrival from both sides: a late leaf gets smaller delay cells in place of
# the tree stage's pads in front of it, an early leaf gets one more delay
# cell. The target is the latest arrival that every leaf can still reach,
# that is the latest leaf less what its own pads could give back. Two
# passes, each measured on a fresh global route.
set clock_tolerance 0.05
set touch_effects {
  sky130_fd_sc_hd__clkbuf_2 0.11
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.32
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.47
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.82
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
}
set smallest_pad sky130_fd_sc_hd__clkbuf_2

proc pad_effect {master} {
  global touch_effects
  if {![dict exists $touch_effects $master]} { error "no delay effect known for $master" }
  dict get $touch_effects $master
}

# Delay cells in front of a leaf, nearest first: the tree stage's pads and
# this stage's, each driving only the next one.
proc pad_chain {leaf} {
  set chain {}
  set inst $leaf
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set pad [$driver getInst]
    if {![string match clock_pad_* [$pad getName]] && ![string match clock_touch_* [$pad getName]]} break
    if {[llength [[[$pad findITerm X] getNet] getITerms]] != 2} break
    lappend chain $pad
    set inst $pad
  }
  return $chain
}

# Leaves with the mean arrival at their sinks.
proc touch_leaves {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks [register_sinks $net]
    set macro_pins {}
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_clock_buffer [$iterm getInst]]} { set trunk 1 }
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
    }
    if {$trunk} continue
    if {[llength $macro_pins] == 1 && ![llength $sinks]} { set sinks $macro_pins }
    if {![llength $sinks] || [clock_domain $net] eq "clk_ring"} continue
    set arrivals {}
    foreach iterm $sinks {
      set arrival [iterm_arrival $iterm]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {[llength $arrivals]} { lappend leaves [list $inst [mean $arrivals]] }
  }
  return $leaves
}

proc touch_report {label leaves} {
  set times [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
  puts [format "clock touch-up %s: %d leaves from %.3f to %.3f ns" \
    $label [llength $times] [lindex $times 0] [lindex $times end]]
}

# The largest pad whose effect stays within the tolerance of the error.
proc touch_cell {error} {
  global touch_effects clock_tolerance
  set best ""
  set best_effect 0.0
  foreach {cell effect} $touch_effects {
    if {$effect <= $error + $clock_tolerance && $effect > $best_effect} {
      set best $cell
      set best_effect $effect
    }
  }
  return $best
}

# Pads of a late leaf get smaller cells, nearest first, until the leaf has
# given back its lateness or every pad is the smallest.
proc shrink_pads {chain lateness} {
  global touch_effects smallest_pad
  set changed 0
  foreach pad $chain {
    set master [[$pad getMaster] getName]
    set effect [pad_effect $master]
    set best $master
    set best_effect $effect
    foreach {cell cell_effect} $touch_effects {
      set gain [expr {$effect - $cell_effect}]
      if {$gain > 0 && $gain <= $lateness + $::clock_tolerance && $cell_effect < $best_effect} {
        set best $cell
        set best_effect $cell_effect
      }
    }
    if {$best ne $master} {
      $pad swapMaster [[ord::get_db] findMaster $best]
      set lateness [expr {$lateness - ($effect - $best_effect)}]
      incr changed
    }
    if {$lateness <= $::clock_tolerance} break
  }
  return $changed
}

# The cells are made and swapped in the database: the resizer's
# insert_buffer stops here with signal 8 in the legalizer (pointOffMacro).
set touch_index 0
proc add_touch_pad {leaf cell} {
  global touch_index
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  set net [$input getNet]
  $input disconnect
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_touch_$touch_index]
  $pad setLocation {*}[$leaf getLocation]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  set pad_net [odb::dbNet_create $block clock_touch_net_$touch_index]
  $pad_net setSigType CLOCK
  [$pad findITerm X] connect $pad_net
  $input connect $pad_net
  incr touch_index
}

# Parasitics are estimated on placement first: changes made in the database
# leave nets that the global-route estimate does not cover, and the repair
# below then stops with EST-0104 (inconsistent parasitics state).
proc estimate_after_changes {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
# A leaf behind a macro's clock gate drives one SRAM pin, whose branch the
# tree stage could not bring earlier. It is touched up like any leaf but sets
# no floor, so that a late gated branch does not delay every register.
proc gated_macro_leaf {inst} {
  set net [[$inst findITerm X] getNet]
  if {[[ord::get_db_block] findInst [clock_domain $net]] eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

set leaves [touch_leaves]
touch_report "before" $leaves
set floors {}
foreach leaf $leaves {
  lassign $leaf inst arrival
  if {[gated_macro_leaf $inst]} continue
  set give_back 0.0
  foreach pad [pad_chain $inst] {
    set give_back [expr {$give_back + [pad_effect [[$pad getMaster] getName]] - [pad_effect $smallest_pad]}]
  }
  lappend floors [list [$inst getName] [expr {$arrival - $give_back}] $arrival]
}
set floors [lsort -real -decreasing -index 1 $floors]
foreach floor [lrange $floors 0 4] {
  puts [format "clock touch-up floor %.3f ns (arrival %.3f ns) at %s" [lindex $floor 1] [lindex $floor 2] [lindex $floor 0]]
}
set clock_target [lindex $floors 0 1]
puts [format "clock touch-up target %.3f ns" $clock_target]

# Each pass routes the design afresh, which takes under a minute: nets made
# outside an incremental global route crash its update (signal 11 in
# GlobalRouter::addDirtyNet).
for {set pass 1} {$pass <= 2} {incr pass} {
  set added 0
  set shrunk 0
  foreach leaf $leaves {
    lassign $leaf inst arrival
    set error [expr {$clock_target - $arrival}]
    if {$error > $clock_tolerance} {
      set cell [touch_cell $error]
      if {$cell ne ""} {
        add_touch_pad $inst $cell
        incr added
      }
    } elseif {$error < -$clock_tolerance} {
      incr shrunk [shrink_pads [pad_chain $inst] [expr {-$error}]]
    }
  }
  global_connect
  detailed_placement
  global_route_or_stop $reports
  estimate_after_changes
  puts "clock touch-up pass $pass: $added delay cells added, $shrunk made smaller"
  set leaves [touch_leaves]
  touch_report "after pass $pass" $leaves
}

# The antenna repair can put a jumper on a held SRAM input net, which the
# database refuses on a dont_touch net (ODB-0373, run r33). The hold is
# lifted for the repair alone.
proc repair_antennas_beside_held_nets {args} {
  set held [get_nets -quiet sram_input_net_*]
  if {[llength $held]} { unset_dont_touch $held }
  repair_antennas sky130_fd_sc_hd__diode_2 {*}$args
  if {[llength $held]} { set_dont_touch $held }
}

# REPAIR
# Only what global-route parasitics show beyond placement's estimate. New
# nets are timed here with their routes, so slew and capacitance are
# repaired with the margin that the antenna diodes and detailed routing
# take up later.
keep_data_repair_off_clock_cells
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ANTENNAS
repair_antennas_beside_held_nets -iterations 5 -ratio_margin 30

# The diodes load their nets: r16's global route showed 27 pins over the slew
# limit after them, on nets with up to 55 diodes. Slew is repaired once more,
# and the nets that this splits are checked again.
estimate_after_changes
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
detailed_placement
global_route -end_incremental
repair_antennas_beside_held_nets -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "global route, %s %s: worst slack %.3f ns, tns %.3f ns" $corner $side \
      [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
write_guides $reports/route.guide
write_db $reports/global_route.odb

# DETAILED ROUTE
set drt_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$drt_args

# Each diode round reroutes the nets that it touched.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas_beside_held_nets -ratio_margin 30
  detailed_route {*}$drt_args
}
check_antennas -report_file $reports/antennas.rpt

if {![design_is_routed]} { error "unrouted nets remain" }
write_db $reports/route.odb

# EXTRACTED TIMING
# Extraction drops the router's patches, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "extracted, %s %s: worst slack %.3f ns, tns %.3f ns" $corner $side \
      [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
