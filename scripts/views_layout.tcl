set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $build/views
file mkdir $views

read_db $build/final/final.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
write_verilog $views/cluny_ntx.v

# LEF ABSTRACT
# Every layer that the block uses is obstructed over the whole outline. The
# supply pins are the met5 straps.
write_abstract_lef -bloat_occupied_layers $views/cluny_ntx.lef
source [file join [file dirname [info script]] views_lef_antenna.tcl]
add_antenna_areas $views/cluny_ntx.lef [list $platform/lef/sky130_fd_sc_hd_merged.lef \
  $build/memories/sky130_sram_1kbyte_1rw1r_32x256_8.lef]

# PIN ORDER
# Each signal pin goes to its nearest die edge, and positions run west to
# east on the north and south edges and south to north on the others.
set die [$block getDieArea]
set edges {N {} E {} S {} W {}}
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
