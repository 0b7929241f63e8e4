# SCAN STITCHING
# Sourced by place.tcl after global placement. execute_dft_plan mixes clocks
# in a chain without lockup latches, so the chains are stitched here: by
# domain, then by location, seven on clk_core and one on clk_ring.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root of a clock pin's net, through buffers, inverters and clock gates.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# DOMAINS
set domain_flops [dict create clk_core {} clk_ring {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $root]} { error "scan flop [$inst getName] is clocked from '$root'" }
  set location [$inst getLocation]
  dict lappend domain_flops $root [list $inst [lindex $location 0] [lindex $location 1]]
}

# ORDER BY LOCATION
# A domain is cut into vertical strips of equal flop count, one for each
# chain. Each strip is walked in bands 8 rows high, alternately west to east
# and east to west.
set band [expr {round(8 * 2.72 * $dbu)}]
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # lsort is stable: by position along the band first, then by band.
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $domain_flops clk_core]]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] $band]
}
lappend chains [serpentine [dict get $domain_flops clk_ring] $band]

# CHAIN ENDS
# A chain that ends on a synchronizer's first stage would hand an unsettled
# level to scan_out in functional mode. Such a flop swaps places with the one
# before it.
set first_stage {/(stage1|release1|sample1)(\$|$)}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && [regexp $first_stage [[lindex $flops $position] getName]]} { incr position -1 }
  if {$position == 0} { error "chain $chain holds only synchronizer first stages" }
  if {$position != [llength $flops] - 1} {
    set keep [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    lappend flops $keep
    lset chains $chain $flops
  }
}

# STITCH
set scan_enable [[$block findBTerm scan_enable] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[incr unnamed]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # scan_out is tied low in the RTL, through the port buffer that synthesis
  # put there. The port moves to the last flop's net, and the buffers and the
  # tie cell that drove it go, or the written netlist drives the port twice.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  set net $old
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|conb)_} $master]} {
      error "scan_out\[$chain\] was driven by $master, not by a tie or buffer"
    }
    set next "NULL"
    set used 0
    foreach iterm [$inst getITerms] {
      if {$iterm eq $driver || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      if {[$iterm isOutputSignal]} { incr used }
    }
    if {$used} {
      $driver disconnect
    } else {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
