# Usage: CORNER=slow|typ|fast BUILD=DIR openroad -exit scripts/port_latency_check.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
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
set database $build/final/final.odb
set constraints $root/constraints/func.sdc
set spef $build/views/cluny_ntx_$corner.spef
foreach file [list $database {*}$libraries $constraints $spef] {
  if {![file isfile $file]} { error "$file not found" }
}

read_db $database
foreach library $libraries { read_liberty $library }
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_cmd_units -time ns
set ::sta_recovery_removal_checks_enabled 1

# The driving cells are left out, as in the timing models, so that every
# arrival counts from the block's own clock pin.
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $spef
puts "$corner: $build at $spef"

# REGISTER CLOCK PINS
set clocks {clk_core clk_ring}
set clock_of {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clock_of $name]} { error "$name is clocked by both clocks" }
    dict set clock_of $name $clock
  }
}

# Returns the clock pin of the setup check at a register data pin, or "" for
# a pin that has none (an asynchronous reset, a gate input).
proc checked_clock_pin {pin} {
  set clock_pin ""
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} { set clock_pin [get_full_name [[$edge from] pin]] }
    }
    $edges finish
  }
  return $clock_pin
}

# CAPTURE FROM INPUTS
# Constant inputs (scan_enable and test_mode under case analysis) reach
# nothing. Asynchronous reset pins have no setup check and are left out, so
# a reset input adds only the register that samples it. A clock gate whose
# enable comes from an input is left out too, because it is no register and
# sits ahead of its branch.
set port_registers {}
set gates {}
set inputs_with_register 0
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
foreach port $inputs {
  if {$port in $clocks} continue
  set found 0
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    set clock_pin [checked_clock_pin $pin]
    if {$clock_pin eq ""} continue
    if {![dict exists $clock_of $clock_pin]} {
      if {[string match *dlclkp_* [get_property [[sta::find_pin $clock_pin] instance] ref_name]]} {
        dict set gates $clock_pin 1
        continue
      }
      error "$port reaches [get_full_name $pin], clocked at $clock_pin by neither clock"
    }
    dict set port_registers $clock_pin capture 1
    set found 1
  }
  incr inputs_with_register $found
}

# LAUNCH TO OUTPUTS
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set outputs_with_register 0
set unregistered {}
foreach port $outputs {
  set found 0
  foreach pin [get_fanin -to [get_ports $port] -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {![dict exists $clock_of $name]} continue
    dict set port_registers $name launch 1
    set found 1
  }
  incr outputs_with_register $found
  if {!$found} { lappend unregistered $port }
}
if {[llength $unregistered]} { error "no register launches to [join $unregistered {, }]" }
puts "$corner: inputs [llength $inputs], with a capturing register $inputs_with_register, clock gates left out [dict size $gates]"
puts "$corner: outputs [llength $outputs], with a launching register $outputs_with_register"

# CLOCK NETS IN THE SPEF
# Every net from a clock port down to a port register must be annotated,
# because a net missing from the SPEF would be timed without its wire.
proc net_driver {net} {
  set driver ""
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} { set driver $pin }
  }
  $pins finish
  if {$driver ne ""} { return $driver }
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set pin [[$terms next] pin]
    if {[$pin is_top_level_port] && [$pin is_driver]} { set driver $pin }
  }
  $terms finish
  return $driver
}

set scene [sta::cmd_scene]
set visited {}
set unannotated {}
set pending [lmap name [dict keys $port_registers] { [sta::find_pin $name] net }]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  set driver [net_driver $net]
  if {$driver eq ""} { error "clock net $name has no driver" }
  if {![sta::parasitics_annotated $driver $scene]} { lappend unannotated $name }
  if {[$driver is_top_level_port]} continue
  set pins [[$driver instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [sta::is_clock $pin] && [$pin net] ne "NULL"} { lappend pending [$pin net] }
  }
  $pins finish
}
if {[llength $unannotated]} {
  error "$spef has no parasitics for [llength $unannotated] of the [dict size $visited] clock nets above the port\
    registers, among them [lrange [lsort $unannotated] 0 4]"
}
puts "$corner: [dict size $visited] clock nets above the port registers, all annotated"

# ARRIVALS
# Each register counts once, at the middle of its early and late rise
# arrival, which the SDC's derates spread 5% either side.
set sums {}
set counts {}
foreach clock $clocks {
  set period($clock) [sta::time_sta_ui [[sta::find_clock $clock] period]]
  dict set sums $clock 0.0
  dict set counts $clock 0
  foreach side {capture launch both} { dict set counts $clock,$side 0 }
}
foreach name [lsort [dict keys $port_registers]] {
  set pin [sta::find_pin $name]
  set clock [dict get $clock_of $name]
  if {[get_property $pin lib_pin_name] ni {CLK clk0 clk1}} {
    error "$name is no rising-edge clock pin ([get_property [$pin instance] ref_name])"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach arrival [list $early $late] {
    if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival >= $period($clock) / 2.0} {
      error "no rise arrival of $clock at $name (got '$arrival')"
    }
  }
  set arrival [expr {($early + $late) / 2.0}]
  set sides [dict get $port_registers $name]
  set side [expr {[dict size $sides] == 2 ? "both" : [lindex [dict keys $sides] 0]}]
  puts [format "%s: register %s %s %s %.4f" $corner $clock $side $name $arrival]
  dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
  dict incr counts $clock
  dict incr counts $clock,$side
}
foreach clock $clocks {
  set count [dict get $counts $clock]
  if {!$count} { error "no port register on $clock" }
  puts [format "%s: mean %s %d registers (%d capture, %d launch, %d both) %.4f ns" $corner $clock $count \
    [dict get $counts $clock,capture] [dict get $counts $clock,launch] [dict get $counts $clock,both] \
    [expr {[dict get $sums $clock] / $count}]]
}
