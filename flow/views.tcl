set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner $::env(CORNER)
set views $build/views
file mkdir $views

# CORNER
# One corner a session. With several loaded, a timing model takes the slow
# clock-to-output at the fast corner too, which hides hold at the top.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
switch $corner {
  slow { set liberty sky130_fd_sc_hd__ss_100C_1v60.lib; set extraction max }
  typ { set liberty sky130_fd_sc_hd__tt_025C_1v80.lib; set extraction nom }
  fast { set liberty sky130_fd_sc_hd__ff_n40C_1v95.lib; set extraction min }
  default { error "unknown corner $corner" }
}

read_db $build/final/final.odb
read_liberty $cells/$liberty
read_liberty $memory
source $platform/setRC.tcl
set ::sta_recovery_removal_checks_enabled 1

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules.$extraction.calibre
write_spef $views/cluny_ntx_$corner.spef
read_spef $views/cluny_ntx_$corner.spef

# TIMING MODEL
# The driving cell is left out, so that the model's input arcs hold only the
# block's own delay.
set ::clock_tree_built 1
set ::writing_views 1
read_sdc constraints/func.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach clock {clk_core clk_ring} {
  puts [format "%s latency to the mean register %.3f ns" $clock [mean_clock_arrival $clock]]
}
write_timing_model -library_name cluny_ntx_$corner $views/cluny_ntx_$corner.lib
source scripts/views_liberty_supplies.tcl
mark_supply_pins $views/cluny_ntx_$corner.lib

# ARCS THROUGH THE SRAMS
# The SRAMs have a typical Liberty view only, so a port arc that starts or
# ends at one is an estimate.
set memories [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set memory_clocks [get_pins -of_objects $memories -filter "direction == input && lib_pin_name =~ clk*"]
set launched {}
foreach path [find_timing_paths -from $memory_clocks -to [all_outputs] \
    -group_path_count 10000 -endpoint_path_count 1] {
  lappend launched [get_full_name [get_property $path endpoint]]
}
set captured {}
foreach path [find_timing_paths -from [all_inputs] -to $memory_inputs \
    -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
  lappend captured [get_full_name [get_property $path startpoint]]
}
puts "SRAM clock pins [llength $memory_clocks], outputs launched at an SRAM: [expr {[llength $launched] ? [lsort -unique $launched] : "none"}]"
puts "SRAM input pins [llength $memory_inputs], inputs captured at an SRAM: [expr {[llength $captured] ? [lsort -unique $captured] : "none"}]"
