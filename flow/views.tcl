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
write_timing_model -library_name cluny_ntx_$corner $views/cluny_ntx_$corner.lib

# CORNER-FREE VIEWS
# Written once, with the typical corner.
if {$corner eq "typ"} {
  write_verilog $views/cluny_ntx.v
  write_sdc -no_timestamp $views/cluny_ntx.sdc
  write_abstract_lef -bloat_occupied_layers $views/cluny_ntx.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edges {N {} S {} E {} W {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
      E [expr {[$die xMax] - $x}] W [expr {$x - [$die xMin]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set position [expr {$edge in {N S} ? $x : $y}]
    dict lappend edges $edge [list $position [$bterm getName]]
  }
  set pins [open $views/cluny_ntx.pins w]
  foreach edge {N E S W} {
    puts $pins "#$edge"
    foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
      puts $pins [format "%-28s %10.3f" [lindex $entry 1] [expr {double([lindex $entry 0]) / $dbu}]]
    }
  }
  close $pins
}
