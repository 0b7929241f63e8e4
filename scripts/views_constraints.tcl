set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set mode $::env(MODE)
set views $build/views
if {$mode ni {func shift}} { error "unknown mode $mode" }

# SLOW CORNER
# The port budgets refer to the register nearest the tree's mean arrival,
# which is found here at the corner of the setup checks.
read_db $build/final/final.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::sta_recovery_removal_checks_enabled 1
read_spef $views/cluny_ntx_slow.spef

# CONSTRAINTS AS READ
# The driving cells stay in, as at sign-off. Only the timing models leave
# them out.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_sdc -no_timestamp $views/cluny_ntx_$mode.sdc
