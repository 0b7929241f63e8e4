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
# Slew and capacitance are repaired where they break the limit, with no
# margin: every touched net is routed again, and r12's first round, which
# buffered 57 nets within 10% of the limit, stopped on one of them with
# DRT-1231.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.03

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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
# The router stops with DRT-1231 when the wires of other nets block every
# access to a pin of a net laid afresh (r11 and r12, first round). The
# signal nets of every cell within 3 um of that pin then lose their wires
# too, and the router runs again.
proc free_pin {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { error "no instance for $pin" }
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set freed 0
  global_route -start_incremental
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  global_route -end_incremental
  puts "ECO: $freed nets around $pin laid afresh"
}

proc route_touched {drt_args} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$drt_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} { error $message }
    free_pin $pin
  }
  error "detailed routing still stops with DRT-1231"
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
