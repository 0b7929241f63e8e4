source [file join [file dirname [info script]] setup.tcl]

load_design $build/synth/results/sky130hd/cluny_ntx/base/1_synth.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Scan, taps, the clock tree and repair grow the synthesized cell area 1.44
# times (r08), and the core is sized so that the final layout is at 45%.
set allowance 1.44
set utilization 0.45
set core_area [expr {($allowance * $cell_area + $macro_area) / $utilization}]

set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

# Die 3:2, long side north: (W - 2 margin_x) (W / 1.5 - 2 margin_y) = core area.
set a [expr {2 * $margin_x}]
set b [expr {2 * $margin_y}]
set linear [expr {$b + $a / 1.5}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * ($a * $b - $core_area) / 1.5)) * 0.75}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_width / 1.5 / $row_height) * $row_height}]
puts [format "die from the cell area %.2f x %.2f um" $die_width $die_height]

# The die keeps release 1.0's outline, so that the LEF stays a drop-in.
set released [open flow/pin_positions.txt]
while {[gets $released line] >= 0} {
  if {[lindex $line 0] eq "outline"} {
    lassign [lrange $line 1 end] die_x0 die_y0 die_width die_height
  }
}
close $released
if {![info exists die_x0] || $die_x0 != 0 || $die_y0 != 0} { error "flow/pin_positions.txt has no outline from 0 0" }
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

# MACROS
# Two rows of five columns in data-flow order, west to east. Read ports
# (dout1, on the north edge in R0) face the spine between the rows, except
# delay_bank's, which faces the north band with the insert stage.
set arrangement {
  mask_bank1 1 north MX
  mask_bank0 1 south R0
  coef_bank2 2 north MX
  coef_bank0 2 south R0
  coef_bank3 3 north MX
  coef_bank1 3 south R0
  delay_bank 4 north R0
  tail_bank1 5 north MX
  tail_bank0 5 south R0
}
set found {}
foreach inst $macros {
  if {![regexp {(mask_bank[01]|coef_bank[0-3]|delay_bank|tail_bank[01])[./]macro$} [$inst getName] -> bank]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  if {[dict exists $found $bank]} { error "two macros for $bank" }
  dict set found $bank $inst
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set edge_channel 20.0
set channel [expr {($core_x1 - $core_x0 - 2 * $edge_channel - 5 * $macro_width) / 4}]
if {$channel < 60.0} {
  error [format "core is %.1f um wide, too narrow for five macro columns with 60 um channels" [expr {$core_x1 - $core_x0}]]
}
set channel [expr {floor($channel / $site_width) * $site_width}]

# The north band keeps 150 um for the IFFT port registers and the insert
# stage. Each macro's top edge sits 0.2 um below a line of the 6.9 um global
# routing grid. The router takes the upward capacity from a grid cell that a
# macro covers in part, leaving only one track for each pin, so no cell may
# stand in the grid cell that holds the top edge (runs/r08).
set north_band 150.0
set south_channel 100.0
proc snap_top {top} { expr {floor(($top + 0.2) / 6.9) * 6.9 - 0.2} }
set north_y [expr {[snap_top [expr {$core_y1 - $north_band}]] - $macro_height}]
set south_y [expr {[snap_top [expr {$core_y0 + $south_channel + $macro_height}]] - $macro_height}]

set column_x {}
for {set column 1} {$column <= 5} {incr column} {
  dict set column_x $column [expr {$core_x0 + $edge_channel + ($column - 1) * ($macro_width + $channel)}]
}
foreach {bank column row orientation} $arrangement {
  if {![dict exists $found $bank]} { error "no macro found for $bank" }
  set inst [dict get $found $bank]
  set x [expr {round([dict get $column_x $column] * $dbu)}]
  set y [expr {round(($row eq "north" ? $north_y : $south_y) * $dbu)}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
if {[dict size $found] != 9} { error "expected nine macros, found [dict size $found]" }
cut_rows -halo_width_x 2 -halo_width_y 2

# CHANNEL BLOCKAGES
# The placer would fill the channels between macros with logic, and the
# global router then overflows at their mouths. The south gap under column 4
# stays open for the clock port buffers, the reset synchronizers and the ring
# and test port registers.
proc soft_blockage {block dbu x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
foreach row {north south} {
  set row_y [expr {$row eq "north" ? $north_y : $south_y}]
  set top [expr {$row_y + $macro_height}]
  set columns {}
  foreach {bank column macro_row orientation} $arrangement {
    if {$macro_row eq $row} { lappend columns $column }
  }
  set columns [lsort -integer $columns]
  soft_blockage $block $dbu $core_x0 $row_y [dict get $column_x [lindex $columns 0]] $top
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    if {$east == $west + 1} {
      soft_blockage $block $dbu [expr {[dict get $column_x $west] + $macro_width}] $row_y [dict get $column_x $east] $top
    }
  }
  soft_blockage $block $dbu [expr {[dict get $column_x [lindex $columns end]] + $macro_width}] $row_y $core_x1 $top
}

# PINS
# Every signal pin stands where release 1.0 put it, on release 1.0's outline. Those positions came from place_pins under this plan: mapper west
# and AFE east, both level with the spine, IFFT north above column 4 with
# carriers in its west half and samples in its east half, and ring, test,
# clocks and resets south below column 4, beside their port registers.
# place_pins orders the pins within each region by connectivity, so a changed
# netlist moves them.
set positions [open flow/pin_positions.txt]
set placed_pins {}
while {[gets $positions line] >= 0} {
  if {[string match "#*" $line] || [lindex $line 0] eq "outline"} continue
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "$name in flow/pin_positions.txt is not a port" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus PLACED
  lappend placed_pins $name
}
close $positions
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} { error "[$bterm getName] has no position in flow/pin_positions.txt" }
}
puts "[llength $placed_pins] pins placed at their release 1.0 positions"

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
