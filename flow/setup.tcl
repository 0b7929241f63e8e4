set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Signals stay on met1 to met4. met5 carries only the power grid.
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3

proc load_design {database} {
  global build platform
  read_db $database

  # CORNERS
  # The SRAM has a typical view only, which serves both corners under a
  # name of its own for each.
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set memory $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
  define_corners slow fast
  read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner slow $memory.lib
  read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner fast ${memory}_fast.lib

  # Reset recovery and removal are timed too, as at sign-off.
  set ::sta_recovery_removal_checks_enabled 1

  set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
  source $platform/setRC.tcl
}

# Data repair uses no clock buffer or inverter and no buf_1. r08's second
# ECO round drove a 1 mm net with a clkbuf_1 and broke the slew limit.
proc keep_data_repair_off_clock_cells {} {
  set_dont_use {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__buf_1}
}

# Every pattern of every get_* in the SDC must match something, so that a
# renamed port or register stops the flow instead of dropping its constraint.
proc read_constraints {file} {
  set ::test_inputs_free 1
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query sdc_$query
    proc $query {args} "
      set patterns \[lindex \$args end\]
      if {\[string match -* \$patterns\]} { return \[sdc_$query {*}\$args\] }
      set options \[lrange \$args 0 end-1\]
      foreach pattern \$patterns {
        if {!\[llength \[sdc_$query -quiet {*}\$options \[list \$pattern\]\]\]} {
          error \"$file: $query \$pattern matches nothing\"
        }
      }
      return \[sdc_$query {*}\$args\]
    "
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename sdc_$query $query
  }
  if {$failed} { error $message }
}

# READ BUDGET
# The kit view's read arc (0.339 to 0.484 ns from the falling edge, by load)
# is far shorter than the specification's read budget of 3.3 ns with the
# derate, so placement and repair would leave read paths long. Placement,
# the tree and routing time every read with the arc scaled up until its
# lightest-load entry is the budget (9.74 x 0.339 ns). The ECO and sign-off
# keep the SDC's derate, because the scaled arc overstates heavier loads and
# the ECO would reroute nets for misses that the budget does not have. make
# sram-read-budget holds the budget on the final layout.
proc time_reads_at_budget {} {
  set_timing_derate -late 9.74 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
}
