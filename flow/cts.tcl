source [file join [file dirname [info script]] setup.tcl]

load_design $build/place/placed.odb
read_constraints constraints/func.sdc
time_reads_at_budget
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/cts
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the registers. The SRAM clock pins are taken off clk_core here and
# joined to the nearest leaf of the register tree once it is built. A port
# behind a clock gate keeps its gate, which leaves clk_core instead and is
# hung at the root of the pin's branch, so that the branch stops with it.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {[$net getName] eq "clk_core"} {
      $iterm disconnect
    } elseif {$driver ne "NULL" && [string match sky130_fd_sc_hd__sdlclkp_* [[[$driver getInst] getMaster] getName]]
        && [[[[$driver getInst] findITerm CLK] getNet] getName] eq "clk_core"} {
      [[$driver getInst] findITerm CLK] disconnect
      dict set sram_gates $iterm [$driver getInst]
    } else {
      error "[$inst getName]/$name is neither on clk_core nor behind a clock gate on it"
    }
    lappend sram_pins $iterm
  }
}
puts "SRAM clock pins taken off clk_core: [llength $sram_pins], of them behind clock gates: [dict size $sram_gates]"

# CLOCK TREE
# The tree is characterized at the slow corner, the first one defined. With
# two corners loaded the builder finds no master for its dummy loads
# (CTS-0118), so leaves are balanced without them. Leaves of at most 16 sinks
# within 40 um keep every register clock pin under 150 ps at tt, where r08's
# leaves of up to 30 sinks over 50 um left 7 pins over it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16

# CLOCK PORT BUFFERS
# The tree's root buffer stands at the middle of its sinks, 800 um from the
# clock pin, which the port's driver can't drive at a slew under the limit.
foreach port {clk_core clk_ring} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 3.0}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { error "$port drives [llength $loads] pins after its buffer" }
  set buffer [[lindex $loads 0] getInst]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts "$port buffered by [$buffer getName]"
}
global_connect

set ::clock_tree_built 1
read_constraints constraints/func.sdc
time_reads_at_budget
estimate_parasitics -placement

write_db $reports/tree.odb
source [file join [file dirname [info script]] clock_branches.tcl]

# POST-TREE CONSTRAINTS
# Port budgets count from the mean arrival of the built tree.
read_constraints constraints/func.sdc
time_reads_at_budget
estimate_parasitics -placement

report_clock_skew -setup -scenes slow -digits 3
report_clock_latency -scenes slow -digits 3
report_cts -out_file $reports/cts.rpt

# REPAIR
# Slow and fast corners are repaired together.
keep_data_repair_off_clock_cells
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

write_db $build/cts/cts.odb

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "%s %s: worst slack %.3f ns, tns %.3f ns" $corner $side \
      [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_clock_latency -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# CLOCK ARRIVALS AFTER REPAIR
# Register spread at both corners, each SRAM pin against its target
# registers, and the worst sink slew at the slow corner.
set register_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  lappend register_pins [get_pins [$inst getName]/CLK]
}
foreach {corner side} {slow max fast min} {
  set times {}
  foreach pin $register_pins {
    set arrival [clock_arrival $pin $corner $side]
    if {$arrival ne ""} { lappend times $arrival }
  }
  set times [lsort -real $times]
  puts [format "clk_core register clock arrival at %s: %.3f to %.3f ns over %d registers" \
    $corner [lindex $times 0] [lindex $times end] [llength $times]]
}
set worst 0.0
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set own [clock_arrival [get_pins $name]]
  lassign [dict get $sram_targets $iterm] target registers
  set worst [expr {max($worst, abs($own - $target))}]
  puts [format "%-40s slow %.3f ns, target %.3f ns from %d registers" $name $own $target $registers]
}
puts [format "largest SRAM clock offset from its target: %.3f ns" $worst]
set slew 0.0
set slew_pin ""
foreach pin [concat $register_pins [lmap iterm $sram_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]] {
  set value [sta::get_property $pin slew_max]
  if {$value > $slew} {
    set slew $value
    set slew_pin [get_full_name $pin]
  }
}
puts [format "largest clock sink slew at the slow corner: %.3f ns at %s" $slew $slew_pin]
