# Usage: CORNER=slow|typ|fast openroad -exit scripts/clock_skew_check.tcl
#   (DATABASE, SPEF_DIR and BUILD as in scripts/clock_skew_check.sh)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$build/views"}]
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
set constraints $root/constraints/func.sdc
set spef $spef_dir/cluny_ntx_$corner.spef
foreach file [list $database {*}$libraries $constraints $spef] {
  if {![file isfile $file]} { error "$file not found" }
}

read_db $database
foreach library $libraries { read_liberty $library }
set_cmd_units -time ns

set ::clock_tree_built 1
read_sdc $constraints
set clock [sta::find_clock clk_core]
if {$clock eq "NULL"} { error "$constraints defines no clk_core" }
set_propagated_clock [all_clocks]

read_spef $spef
puts "$corner: parasitics from $spef"
puts "$corner: arrival is the latest (max) rise of clk_core at the pin, propagated, with the SDC's late derate"

# SINKS
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {![llength $macros]} { error "no SRAM macro in $database" }

set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set instance [$pin instance]
  set kind [expr {[get_full_name $instance] in $macros ? "sram" : "register"}]
  dict set sinks [get_full_name $pin] [list $pin $kind]
}
foreach macro $macros {
  foreach port {clk0 clk1} {
    if {![dict exists $sinks $macro/$port]} { error "$macro/$port is not clocked by clk_core" }
  }
}

# CLOCK PATHS
# Each net above a sink is traced up to the clock port. Buffers pass the
# clock, clock gates mark the branch as gated, and any other cell stops the
# check, because an inverted branch would need its fall arrival instead.
proc driver_of {net} {
  set pins [$net pin_iterator]
  set driver ""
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

proc instance_pin {instance port} {
  set pins [$instance pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] eq $port} { set found $pin }
  }
  $pins finish
  return $found
}

# Returns the gate nearest the sink, or "" for an ungated branch.
proc branch_of {net} {
  global branches drivers
  set name [get_full_name $net]
  if {[dict exists $branches $name]} { return [dict get $branches $name] }
  set driver [driver_of $net]
  if {$driver eq ""} { error "clock net $name has no driver" }
  if {[$driver is_top_level_port]} {
    if {[get_full_name $driver] ne "clk_core"} { error "clock net $name is driven by port [get_full_name $driver]" }
    dict set branches $name ""
    return ""
  }
  dict set drivers [get_full_name $driver] $driver
  set instance [$driver instance]
  set cell [$instance liberty_cell]
  set cell_name [$cell name]
  if {[get_property $cell is_buffer]} {
    set input [instance_pin $instance A]
    set gate ""
  } elseif {[string match *dlclkp_* $cell_name]} {
    set input [instance_pin $instance CLK]
    set gate [get_full_name $instance]
  } else {
    error "[get_full_name $instance] ($cell_name) on clock net $name is neither a buffer nor a clock gate"
  }
  if {$input eq "" || [$input net] eq "NULL"} { error "[get_full_name $instance] has no connected clock input" }
  set upper [branch_of [$input net]]
  if {$gate eq ""} { set gate $upper }
  dict set branches $name $gate
  return $gate
}

set branches {}
set drivers {}
dict for {name entry} $sinks {
  lassign $entry pin kind
  set net [$pin net]
  if {$net eq "NULL"} { error "$name is not connected" }
  dict lappend sinks $name [branch_of $net]
}

# A clock net missing from the SPEF would be timed without its wire.
set scene [sta::cmd_scene]
set unannotated {}
dict for {name driver} $drivers {
  if {![sta::parasitics_annotated $driver $scene]} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  error "$spef has no parasitics for [llength $unannotated] clock nets, driven by [lrange [lsort $unannotated] 0 4]"
}

# ARRIVALS
set arrivals {}
dict for {name entry} $sinks {
  set arrival [get_property [lindex $entry 0] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival >= [sta::time_sta_ui [$clock period]] / 2.0} {
    error "no rise arrival of clk_core at $name (got '$arrival')"
  }
  dict set arrivals $name $arrival
}

proc report_group {label names} {
  global arrivals corner
  if {![llength $names]} {
    puts "$corner: group $label 0 pins"
    return
  }
  set ranked [lsort -real -index 1 [lmap name $names { list $name [dict get $arrivals $name] }]]
  lassign [lindex $ranked 0] early_pin early
  lassign [lindex $ranked end] late_pin late
  puts [format "%s: group %s %d pins, earliest %.3f ns at %s, latest %.3f ns at %s, spread %.3f ns" \
    $corner $label [llength $names] $early $early_pin $late $late_pin [expr {$late - $early}]]
}

# GROUPS
set registers {}
set register_pins {}
set ungated {}
set gated {}
set by_gate {}
set srams {}
dict for {name entry} $sinks {
  lassign $entry pin kind gate
  if {$kind eq "sram"} {
    if {$gate ne ""} { error "SRAM clock pin $name is behind clock gate $gate" }
    lappend srams $name
    continue
  }
  lappend registers $name
  dict set register_pins [get_full_name [$pin instance]] $name
  if {$gate eq ""} {
    lappend ungated $name
  } else {
    lappend gated $name
    dict lappend by_gate $gate $name
  }
}
if {![llength $registers]} { error "no register on clk_core" }
puts "$corner: [llength $registers] registers ([llength $ungated] ungated, [llength $gated] behind\
  [dict size $by_gate] clock gates) and [llength $srams] SRAM clock pins of [llength $macros] macros"

report_group registers $registers
report_group ungated $ungated
report_group gated $gated
report_group sram $srams
report_group all [dict keys $sinks]
foreach gate [lsort [dict keys $by_gate]] { report_group gate:$gate [dict get $by_gate $gate] }

# SRAM AGAINST ITS REGISTERS
# Launch registers drive the address, data and enables of a port through
# logic, and capture registers take its read data.
set ports {
  clk0 {{^(addr|din|wmask)0\[[0-9]+\]$|^(csb|web)0$} {^dout0\[[0-9]+\]$}}
  clk1 {{^addr1\[[0-9]+\]$|^csb1$} {^dout1\[[0-9]+\]$}}
}
set worst_offset 0.0
set worst_pin ""
foreach macro [lsort $macros] {
  set instance [sta::find_instance $macro]
  dict for {port patterns} $ports {
    lassign $patterns input_pattern output_pattern
    set inputs {}
    set outputs {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[regexp $input_pattern [$pin port_name]]} { lappend inputs $pin }
      if {[regexp $output_pattern [$pin port_name]]} { lappend outputs $pin }
    }
    $pins finish
    if {![llength $inputs] || ![llength $outputs]} { error "$macro has no input or output pins of $port" }

    set related {}
    foreach side {launch capture} {
      if {$side eq "launch"} {
        set cells [get_fanin -flat -to $inputs -startpoints_only -only_cells]
      } else {
        set cells [get_fanout -flat -from $outputs -endpoints_only -only_cells]
      }
      set count($side) 0
      foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {![dict exists $register_pins $cell_name]} continue
        dict set related [dict get $register_pins $cell_name] 1
        incr count($side)
      }
    }
    if {![dict size $related]} { error "no clk_core register launches into or captures from $macro $port" }

    set sum 0.0
    foreach name [dict keys $related] { set sum [expr {$sum + [dict get $arrivals $name]}] }
    set mean [expr {$sum / [dict size $related]}]
    set arrival [dict get $arrivals $macro/$port]
    set offset [expr {$arrival - $mean}]
    puts [format "%s: offset %s/%s arrival %.3f ns, mean %.3f ns of %d registers (%d launch, %d capture), offset %+.3f ns" \
      $corner $macro $port $arrival $mean [dict size $related] $count(launch) $count(capture) $offset]
    if {$worst_pin eq "" || abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_pin $macro/$port
    }
  }
}
puts [format "%s: worst offset %+.3f ns at %s" $corner $worst_offset $worst_pin]
