source [file join [file dirname [info script]] setup.tcl]

load_design $::env(INPUT)
set reports $build/eco
set round $::env(ROUND)
file mkdir $reports
set block [ord::get_db_block]

# PARASITICS
# Extracted from the input database in a session of its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)/$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "%s, %s %s: worst slack %.3f ns, tns %.3f ns" $label $corner $side \
        [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
  }
}
report_slack "routed"

# CLOCK NETS
# The ECO leaves the tree as it is. Rerouting trunk nets in r08's later
# rounds broke hold by 0.12 ns.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [get_nets [$net getName]] }
}
set_dont_touch $clock_nets
puts "ECO: [llength $clock_nets] clock nets held"
keep_data_repair_off_clock_cells

# REPAIR
# Cells that the repair leaves alone are locked, so that legalization moves
# only new and resized ones. Setup is repaired by sizing and pin swaps only,
# since a new net would have no parasitics here. Hold buffers stand beside
# their loads, so that their nets stay short.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Slew, capacitance and hold are repaired only where they break the limit,
# with no margin: every touched net is routed again, and each reroute risks
# the stop below. r12's first round buffered 57 nets within 10% of the slew
# limit, r16's first round one hold endpoint at +0.023 ns against a 0.03 ns
# margin, and both stopped with DRT-1231.
global_route -start_incremental
repair_design

# FAR LOADS
# repair_design here sizes drivers but buffers no routed net. In run r33 a
# buf_16 drove the 32 scan-enable pins of the mask read-back capture
# registers over about 420 um of wire, and 23 of them stayed 0.01 to
# 0.03 ns over the slew limit through both rounds. Each net with a pin
# still over the limit gets one buffer at the centre of its violating
# pins; it takes every load of the net that lies nearer that centre than
# the driver, so the long wire then carries a single pin.
proc buffer_far_loads {block reports round} {
  set report $reports/slew_far_$round.rpt
  report_check_types -max_slew -violators > $report
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "$report: no pin $name" }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    dict lappend nets [$net getName] $iterm
  }
  close $file
  set count 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "slew net $name has no driving cell" }
    set xs 0
    set ys 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr xs $x
      incr ys $y
    }
    set cx [expr {$xs / [llength $iterms]}]
    set cy [expr {$ys / [llength $iterms]}]
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
      -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name eco${round}_far_slew_$count -net_name eco${round}_far_slew_$count
    puts "ECO: net $name, [llength $iterms] pins over the slew limit,\
      [llength $loads] loads buffered at ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
    incr count
  }
  puts "ECO: $count nets buffered at their far loads"
}
buffer_far_loads $block $reports $round

repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.0

# Antenna diodes that the route stage set against a tie cell, inside its
# padding, fail the placement check (DPL-0011, run r33). They are placed
# again with the new and resized cells, and their nets routed again.
set site [[lindex [$block getRows] 0] getSpacing]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set box [$inst getBBox]
    dict set ties [$box yMin] [list {*}[expr {[dict exists $ties [$box yMin]] ? [dict get $ties [$box yMin]] : {}}] \
      [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]]
  }
}
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
  set box [$inst getBBox]
  if {![dict exists $ties [$box yMin]]} continue
  foreach span [dict get $ties [$box yMin]] {
    if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} { dict set crowded [$inst getName] 1 }
  }
}
puts "ECO: [dict size $crowded] antenna diodes inside a tie cell's padding"

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
      || [dict exists $crowded $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $changed] new or resized instances"
report_slack "repaired"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# Only the cells locked here are released; the tap cells stay locked.
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The touched nets lose their wires, so that the router lays them afresh.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} { error "ECO touched clock net [$net getName] at [$inst getName]" }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt

# ROUTING
# In this session the router has stopped with DRT-1231 at RESET_B pins of
# sdfrtp flops that the ECO did not touch (r11, r12 and r16, first round).
# A detailed_route that stops leaves the design without its wires: the retry
# in r12 and r16, after freeing the nets around the pin, started again from
# 35,971 violations, a whole new route. The stage therefore stops, and the
# run is recorded as failed.
proc route_touched {drt_args} {
  if {[catch {detailed_route {*}$drt_args} message]} {
    error "ECO routing stopped, and the design has lost its wires: $message"
  }
}

if {[dict size $touched]} {
  set drt_args [list -output_drc $reports/route_drc_$round.rpt -droute_end_iter 64 -verbose 1]
  route_touched $drt_args
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    route_touched $drt_args
  }
}
check_antennas -report_file $reports/antennas_$round.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
global_connect
write_db $::env(OUTPUT)
