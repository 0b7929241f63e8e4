source [file join [file dirname [info script]] setup.tcl]

load_design $build/cts/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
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

# GLOBAL ROUTE
# global_route stops with an error when overflow remains.
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db $reports/global_route_failed.odb
  error "global routing overflows: $message"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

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
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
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
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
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
