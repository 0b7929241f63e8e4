source flow/setup.tcl
source eco/pin_access.tcl

load_design $::env(INPUT)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# ANTENNAS
# repair_antennas crashes on this database (signal 11 in
# RepairAntennas::setDiodeLoc, also in a fresh session), so a diode is put
# beside each violating gate pin here, and its net is routed again.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set drt_args [list -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
set diodes 0
for {set pass 1} {$pass <= 3 && [check_antennas -report_file $reports/antennas_$pass.rpt]} {incr pass} {
  set violations {}
  set report [open $reports/antennas_$pass.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_path]} continue
    if {[string match *VIOLATED* $line]} { dict set violations $pin_path $net_name }
  }
  close $report
  if {![dict size $violations]} { error "check_antennas reports violations, but none was read from its report" }

  global_route -start_incremental
  set nets {}
  dict for {pin_path net_name} $violations {
    set inst [$block findInst [string range $pin_path 0 [expr {[string last / $pin_path] - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "antenna report names $pin_path on $net_name, which the database lacks" }
    incr diodes
    set diode [odb::dbInst_create $block $diode_master eco_rev2_diode_$diodes]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    dict set nets $net_name $net
  }
  detailed_placement
  global_connect
  dict for {net_name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$drt_args
}
puts "ECO: $diodes antenna diodes"
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
puts "ECO: [llength [blocked_pins]] nets end on a pin at a window edge after the route"

# FILL
# filler_placement names each fill cell by its row and site, so the release's
# fill comes back under its old names wherever no new cell stands. Fill cells
# of the release that are not back, or not as they were, are listed.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fill_count 0
set fill_gone 0
set list [open $reports/fill_removed.txt w]
set fill_file [open $reports/fill.txt]
while {[gets $fill_file filler] >= 0} {
  incr fill_count
  lassign $filler name master_name x y orient
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master_name && [$inst getLocation] eq [list $x $y]} continue
  puts $list "$name\tfill under a new cell"
  incr fill_gone
}
close $fill_file
close $list
puts "ECO: $fill_gone of $fill_count fill cells of the release gave way to new cells"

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
