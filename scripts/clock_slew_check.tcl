# Usage: CORNER=slow|typ|fast MODE=func|shift openroad -exit scripts/clock_slew_check.tcl
#   (DATABASE, SPEF_DIR, BUILD and ESTIMATE as in scripts/clock_slew_check.sh)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$build/views"}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "0"}]
if {$estimate ni {0 1}} { error "ESTIMATE must be 0 or 1, not $estimate" }
set corner $::env(CORNER)
set mode $::env(MODE)
set root [file dirname [file dirname [file normalize [info script]]]]

# CORNER
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
switch $corner {
  slow { set libraries [list $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $memory.lib] }
  typ { set libraries [list $cells/sky130_fd_sc_hd__tt_025C_1v80.lib $memory.lib] }
  fast { set libraries [list $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib ${memory}_fast.lib] }
  default { error "unknown corner $corner" }
}
set constraints $root/constraints/$mode.sdc
set spef $spef_dir/cluny_ntx_$corner.spef
set inputs [list $database {*}$libraries $constraints]
if {!$estimate} { lappend inputs $spef }
foreach file $inputs {
  if {![file isfile $file]} { error "$file not found" }
}

read_db $database
foreach library $libraries { read_liberty $library }
set_cmd_units -time ns

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $constraints
set clocks [sta::all_clocks]
if {![llength $clocks]} { error "$constraints defines no clock" }
# An ideal clock carries its ideal transition instead of the tree's slews,
# and the timer checks no slew on it.
set_propagated_clock [all_clocks]

# PARASITICS
if {$estimate} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "$corner $mode: parasitics estimated from placement, not extracted"
} else {
  read_spef $spef
  puts "$corner $mode: parasitics from $spef"
}

# CLOCK-TREE PINS
# Every pin that the timer places on a clock's propagated network: the clock
# ports, buffer inputs and outputs, clock gates and the register and SRAM
# clock pins.
set tree_pins {}
foreach clock $clocks {
  foreach pin [$clock sources] { dict set tree_pins [get_full_name $pin] $pin }
  foreach db_net [sta::find_clk_nets $clock] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL"} { error "clock net [$db_net getName] not found by the timer" }
    set net_pins [$net pin_iterator]
    while {[$net_pins has_next]} {
      set pin [$net_pins next]
      if {[sta::is_clock $pin]} { dict set tree_pins [get_full_name $pin] $pin }
    }
    $net_pins finish
  }
}
if {![dict size $tree_pins]} { error "no clock-tree pins found" }

# A clock net missing from the SPEF would be timed without its wire.
if {!$estimate} {
  set scene [sta::cmd_scene]
  set unannotated {}
  dict for {name pin} $tree_pins {
    if {[$pin is_driver] && ![sta::parasitics_annotated $pin $scene]} { lappend unannotated $name }
  }
  if {[llength $unannotated]} {
    error "$spef has no parasitics for [llength $unannotated] clock nets, driven by [lrange [lsort $unannotated] 0 4]"
  }
}

# SLEW CHECKS
# The timer reports every pin with the tightest limit that applies there,
# which includes the SDC's set_max_transition.
set count [expr {[sta::network_leaf_pin_count] + [llength [get_ports *]]}]
sta::redirect_string_begin
report_check_types -max_slew -max_count $count -digits 4
set report [sta::redirect_string_end]

set checks {}
foreach line [split $report \n] {
  if {$line in {"" "max slew"} || [regexp {^Pin +Limit +Slew +Slack$} $line] || [regexp {^-+$} $line]} continue
  if {![regexp {^(\S+) +(-?[0-9]+\.[0-9]+) +(-?[0-9]+\.[0-9]+) +(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line \
      -> name limit slew slack verdict]} {
    error "unparsable slew check line: $line"
  }
  if {[dict exists $tree_pins $name]} { dict set checks $name [list $slew $limit $verdict] }
}

# VERDICT
set limits {}
set failures {}
set worst_slew -1.0
set worst_pin ""
foreach name [lsort [dict keys $tree_pins]] {
  if {![dict exists $checks $name]} { error "the timer reports no slew limit at $name" }
  lassign [dict get $checks $name] slew limit verdict
  dict set limits $limit 1
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$verdict eq "VIOLATED" || $slew > $limit} { lappend failures [list $name $slew $limit] }
}

set limits [lsort -real [dict keys $limits]]
if {[llength $limits] == 1} {
  puts "$corner $mode: limit $limits ns"
} else {
  puts "$corner $mode: limit [lindex $limits 0] to [lindex $limits end] ns"
}
foreach failure [lsort -real -decreasing -index 1 $failures] {
  lassign $failure name slew limit
  puts "FAIL $corner $mode $name slew $slew ns over $limit ns"
}
puts "$corner $mode: worst $worst_slew ns at $worst_pin, [dict size $tree_pins] clock-tree pins read,\
  [llength $failures] over the limit"
exit [expr {[llength $failures] > 0}]
