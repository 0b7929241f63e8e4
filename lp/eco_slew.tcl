source [file join [file dirname [info script]] .. flow setup.tcl]

load_design $::env(INPUT)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)/$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# DRIVERS OF SLOW NETS
# Nets that the router's antenna diodes load past the slew limit, which the
# ECO rounds' repair_design leaves as they are. Each driving buffer is sized
# up to the next drive strength, within its own footprint where the kit has
# one, and its nets are routed again.
set sizes {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set report $::env(REPORTS)/slew_violators.rpt
report_check_types -max_slew -violators > $report
set violators {}
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> instance pin]} {
    lappend violators [string map {[ \\[ ] \\]} $instance] $pin
  }
}
close $file
set changed {}
foreach {instance pin} $violators {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "$report: no instance $instance" }
  set driver [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
  if {[dict exists $changed [$driver getName]]} continue
  set master [[$driver getMaster] getName]
  set index [lsearch $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    error "$instance/$pin: its driver [$driver getName] ($master) can't be sized up"
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
  dict set changed [$driver getName] $driver
  puts "slew ECO: [$driver getName] $master to [lindex $sizes [expr {$index + 1}]] for $instance/$pin"
}
if {![dict size $changed]} {
  puts "slew ECO: no slew violation"
  write_db $::env(OUTPUT)
  exit
}

# PLACEMENT
# Every other cell is locked, so that legalization moves only the resized
# buffers.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTING
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "slew ECO: [dict size $changed] buffers sized up, [dict size $touched] nets routed again"
detailed_route -output_drc $::env(REPORTS)/route_drc_slew.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS)/antennas_slew.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
global_connect
write_db $::env(OUTPUT)
