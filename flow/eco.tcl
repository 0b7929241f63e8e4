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

# Cells that the ECO leaves alone are locked, so that legalization moves
# only new and resized ones.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK SINK SLEW
# A few registers and SRAMs at the far end of long leaf wires saw over 150 ps
# of clock slew at the typical corner (runs/r08). The sinks of a leaf net
# that are over 0.25 ns at the slow corner get a clkbuf_8 of their own at
# their middle. The clock-path limit is lowered only to list them.
set_max_transition -clock_path 0.25 [all_clocks]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set_max_transition -clock_path 0.75 [all_clocks]
set far_sinks {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)/(\S+) +[0-9.]+ +[0-9.]+ +-[0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  set master [$inst getMaster]
  if {![$master isBlock] && !([$master isSequential] && $pin_name eq "CLK")} continue
  if {[$iterm getNet] eq "NULL"} continue
  dict lappend far_sinks [[$iterm getNet] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name iterms} $far_sinks {
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $x $y] \
    -buffer_name sink_clkbuf -net_name sink_clknet
  [[lindex $iterms 0] getNet] setSigType CLOCK
  puts "ECO: [llength $pins] far sinks of $net_name on a clkbuf_8 of their own"
}

# REPAIR
# The antenna diodes that routing adds load nets after the repair, so slew
# and capacitance keep a wide margin, and the weakest buffers are left out:
# timed without wires, a clkbuf_1 was chosen for a 140 fF net (runs/r08).
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new or resized instances"
report_slack "repaired"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# The touched nets lose their wires, so that the router lays them afresh.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt

# ROUTING
if {[dict size $touched]} {
  set drt_args [list -output_drc $reports/route_drc_$round.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$drt_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route {*}$drt_args
  }
}
check_antennas -report_file $reports/antennas_$round.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
global_connect
write_db $::env(OUTPUT)
