source [file join [file dirname [info script]] setup.tcl]

load_design $build/floorplan/scan.odb
read_constraints constraints/func.sdc
time_reads_at_budget
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/place
file mkdir $reports

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { error "macro $name has orientation [$inst getOrient]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} { puts "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open} { error "$open supply pins are not connected" }
check_power_grid -net VDD
check_power_grid -net VSS

# GLOBAL PLACEMENT
# conb_1 beside some cells breaks the npc.2 rule, so it keeps a site free on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.60 -timing_driven

source [file join [file dirname [info script]] scan_chains.tcl]

# CONSTRAINTS COMPLETE
# The chains now use scan_in and scan_out, so every endpoint must be timed.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked timing"
}

# TIE CELLS
# One tie cell next to each tied pin. A shared tie cell drives the unused
# SRAM data and mask pins over millimeters, and repair_design leaves
# constant nets alone.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# REPAIR
# Slow and fast corners are repaired together.
estimate_parasitics -placement
keep_data_repair_off_clock_cells
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place/placed.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set sram_slew 0.0
foreach pin [get_pins {*/macro/addr0[*] */macro/addr1[*] */macro/wmask0[*]}] {
  set sram_slew [expr {max($sram_slew, [sta::get_property $pin slew_max])}]
}
puts [format "largest slew at SRAM address and mask pins: %.3f ns" $sram_slew]
