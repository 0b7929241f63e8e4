# Usage: MODE=func|shift openroad -exit scripts/sram_read_budget.tcl
#   (DATABASE, SPEF and BUILD as in scripts/sram_read_budget.sh)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/cluny_ntx_slow.spef"}]
set mode $::env(MODE)
set root [file dirname [file dirname [file normalize [info script]]]]

# SLOW CORNER
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory_cell sky130_sram_1kbyte_1rw1r_32x256_8
set libraries [list $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $build/memories/${memory_cell}_TT_1p8V_25C.lib]
if {$mode ni {func shift}} { error "unknown mode $mode" }
set constraints $root/constraints/$mode.sdc
foreach file [list $database {*}$libraries $constraints $spef] {
  if {![file isfile $file]} { error "$file not found" }
}

read_db $database
foreach library $libraries { read_liberty $library }
set_cmd_units -time ns

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

read_spef $spef
puts "$mode: parasitics from $spef"

# MACROS AND REGISTERS
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $memory_cell} { lappend macros [$inst getName] }
}
if {![llength $macros]} { error "no $memory_cell in $database" }
puts "$mode: [llength $macros] macros of $memory_cell"

set registers {}
foreach register [all_registers -edge_triggered] { dict set registers [get_full_name $register] 1 }

# READ PATHS
# Each dout bit is timed on its own. The macro's arc grows with the load on
# its pin, so the bit with the least slack as timed is not always the one
# with the least slack against the budget.
set scene [sta::cmd_scene]
foreach macro [lsort $macros] {
  foreach {clock_port data_port} {clk0 dout0 clk1 dout1} {
    set port $macro/$data_port
    set data_pins [get_pins $port\[*\]]
    if {![llength $data_pins]} { error "$macro has no $data_port pins" }

    set captures 0
    foreach cell [get_fanout -flat -from $data_pins -endpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} { incr captures }
    }
    if {!$captures} {
      puts "$mode: port $port drives no register"
      continue
    }

    # The launch is the clock's fall at the macro pin, the only edge that
    # the kit view's read arc starts from. With propagated clocks it is also
    # the arrival that the timer keeps at the pin.
    set launch [get_property [get_pins $macro/$clock_port] arrival_max_fall]
    if {![string is double -strict $launch]} { error "no fall arrival at $macro/$clock_port (got '$launch')" }

    set worst {}
    foreach pin $data_pins {
      foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
        if {![$path_end is_check]} continue
        set points [get_property $path_end points]
        set start [lindex $points 0]
        if {[get_property $start pin] ne $pin} {
          error "path through [get_full_name $pin] starts at [get_full_name [get_property $start pin]]"
        }
        foreach point $points {
          set point_pin [get_property $point pin]
          if {[$point_pin is_driver] && ![sta::parasitics_annotated $point_pin $scene]} {
            error "$spef has no parasitics for the net driven by [get_full_name $point_pin]"
          }
        }
        set slack [get_property $path_end slack]
        set arc [expr {[get_property $start arrival] - $launch}]
        if {$arc <= 0.0} { error "[get_full_name $pin] arrives before the fall at $macro/$clock_port" }
        if {![llength $worst] || $slack + $arc < [lindex $worst 0] + [lindex $worst 1]} {
          set worst [list $slack $arc [get_full_name $pin] [get_full_name [get_property $path_end endpoint]]]
        }
      }
    }
    if {![llength $worst]} {
      puts "$mode: port $port no timed path"
      continue
    }
    lassign $worst slack arc pin endpoint
    regexp {\[([0-9]+)\]$} $pin -> bit
    puts [format "%s: port %s bit %s endpoint %s slack %.3f ns arc %.3f ns" $mode $port $bit $endpoint $slack $arc]
  }
}
puts "$mode: done"
