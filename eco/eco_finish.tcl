source flow/setup.tcl
source eco/pin_access.tcl

load_design $::env(INPUT)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# ANTENNAS
set drt_args [list -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  global_connect
  detailed_route {*}$drt_args
}
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
puts "ECO: [llength [blocked_pins]] nets end on a pin at a window edge after the route"

# FILL
# The release's fill goes back under its old name wherever no cell stands,
# then the remaining gaps are filled.
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_kept 0
set fill_count 0
set list [open $reports/fill_removed.txt w]
set fill_file [open $reports/fill.txt]
while {[gets $fill_file filler] >= 0} {
  incr fill_count
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set blocked 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set blocked 1
        break
      }
    }
  }
  if {$blocked} {
    puts $list "$name\tfill under a new cell"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_kept
}
close $fill_file
close $list
puts "ECO: [expr {$fill_count - $fill_kept}] fill cells gave way to new cells"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# DATABASE
# The cells that the ECO locked are released, except those it removed; the
# tap cells stay locked.
set locked_file [open $reports/locked.txt]
while {[gets $locked_file name] >= 0} {
  set inst [$block findInst [lindex $name 0]]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
close $locked_file
check_placement -verbose
global_connect
write_db $::env(OUTPUT)
