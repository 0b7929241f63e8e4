source flow/setup.tcl
source eco/pin_access.tcl

load_design $::env(INPUT)
source $::env(PATCH)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc

proc instance_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} { return fill }
  set name [$master getName]
  if {[string match *__diode_* $name]} { return diode }
  if {[string match *__tapvpwrvgnd_* $name] || [string match *__decap_* $name]} { return physical }
  if {[$master isSequential]} { return sequential }
  return logic
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [instance_kind [$iterm getInst]] ne "diode"} { lappend loads $iterm }
  }
  return $loads
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "patch names net $name, which the database lacks" }
  return $net
}

# FILL
# The fill is taken out so that the new cells find free sites, and put back
# afterwards where it still fits, under its old name.
set fillers {}
foreach inst [$block getInsts] {
  if {[instance_kind $inst] eq "fill"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fillers] fill cells taken out"

# Every cell of the release is locked, so that legalization and antenna
# repair move only what the ECO adds.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental

# NEW CELLS
# Each new gate starts on the register that its cone feeds; legalization
# moves it to the nearest free site.
set touched {}
set added {}
set sited {}
foreach entry $patch_cells {
  lassign $entry name master_name load connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  set anchor [$block findInst $load]
  if {$anchor eq "NULL"} { error "no instance $load to place $name beside" }
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} { error "patch names net $net_name, which the database lacks" }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
}
puts "ECO: [llength $added] cells added"

# REWIRING
set released {}
foreach entry $patch_rewire {
  lassign $entry inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} { error "$inst_name/$pin is not connected" }
  $iterm disconnect
  $iterm connect [find_net $new_name]
  lappend released [$old getName]
  dict set touched [$old getName] 1
}

# DEAD LOGIC
# Gates and buffers whose outputs have lost every load go, with the diodes
# on those nets, and the search goes on through their inputs.
set removed {}
set dead_nets {}
set freed_sites {}
while {[llength $released]} {
  set name [lindex $released 0]
  set released [lrange $released 1 end]
  if {[lsearch -exact $dead_nets $name] >= 0} continue
  set net [$block findNet $name]
  if {[$net getBTerms] ne "" || [llength [signal_loads $net]]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1 || [instance_kind [lindex $drivers 0]] ne "logic"} {
    error "net [$net getName] has no load left and no single gate driving it"
  }
  set driver [lindex $drivers 0]
  set outputs_loaded 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
        && [llength [signal_loads [$iterm getNet]]]} { set outputs_loaded 1 }
  }
  if {$outputs_loaded} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend released [$input getName]
      dict set touched [$input getName] 1
    }
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    if {[instance_kind $diode] eq "diode"} {
      lappend removed [list [$diode getName] "diode on a removed net"]
      odb::dbInst_destroy $diode
    }
  }
  lappend removed [list [$driver getName] "drives [$net getName], which has no load left"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend freed_sites [[$iterm getNet] getName] [$driver getLocation]
    }
  }
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend dead_nets [$net getName]
}
puts "ECO: [llength $removed] cells removed"
set list [open $reports/removed.txt w]
foreach entry $removed { puts $list [join $entry "\t"] }
close $list

# SITES OF THE REMOVED GATES
# A copied gate goes where removed gates read the same nets, since the old
# multiplexers were placed with the whole design; gates that read only new
# nets follow their drivers. Left at their registers, the copies crowded the
# register file, and the router's passes did not converge there (run r23).
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $freed_sites [$net getName]]} {
      lappend points {*}[dict get $freed_sites [$net getName]]
    }
  }
  if {[llength $points]} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    dict set sited $inst 1
  }
}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $added {
    if {[dict exists $sited $inst]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend points [[$other getInst] getLocation] }
      }
    }
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }
}
puts "ECO: [dict size $sited] new cells start on the sites of removed gates"

# PATCH GATES BESIDE THE OLD DRIVER
# A gate that reads an endpoint's old net and drives its new one stands
# where the old net's driver stands, beside the register, so that neither
# net grows a long wire. In the tenth start the o41a of core_read_data[8]
# stood 130 um from both at the mean of its inputs: the old driver, a
# nand2_1, then drove 0.05 pF at 0.85 ns of slew, setup missed by 0.06 ns,
# and the two new wires pushed a neighbouring release net to 0.76 ns.
set beside 0
foreach entry $patch_rewire {
  lassign $entry inst_name pin old_name new_name
  set new_net [$block findNet $new_name]
  set old_net [$block findNet $old_name]
  if {$new_net eq "NULL" || $old_net eq "NULL"} continue
  set gate ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} continue
  set reads_old 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $old_net} { set reads_old 1 }
  }
  set driver ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {!$reads_old || $driver eq ""} continue
  $gate setLocation {*}[$driver getLocation]
  dict set sited $gate 1
  incr beside
}
puts "ECO: $beside patch gates start beside the old driver of their endpoint"

# BUFFERS ON THE NEW NETS
# The copied gates come without the synthesized buffers, and one of them
# drives the enables of 52 ring registers: r22's fourth start left 9.35 ns of
# slew there and -2.9 ns of setup. repair_design, with every other net held,
# stopped with RSZ-3006 on that net. Each new net with more than eight loads
# gets a buf_4 for every eight of them, in order of position, and its driver
# is sized up to drive the buffers.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffers 0
foreach inst $added {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list {*}[[$iterm getInst] getLocation] $iterm] }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      incr buffers
      set buffer [odb::dbInst_create $block $buffer_master eco_rev2_buffer_$buffers]
      set buffered [odb::dbNet_create $block eco_rev2_buffer_${buffers}_X]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      dict set touched [$buffered getName] 1
    }
    set stronger [[ord::get_db] findMaster [regsub {_[0-9]+$} [[$inst getMaster] getName] _4]]
    if {$stronger ne "NULL"} { $inst swapMaster $stronger }
  }
}
puts "ECO: $buffers buffers on new nets"

# NEAREST COPY OF A RELEASE NET
# The release buffered its long nets, and the patch names one copy of each.
# A new load goes on the copy in the same buffer tree whose driver is
# nearest to it: in the ninth start the patch's copy of one ring signal
# stood 490 um from the new gates that read it.
proc is_data_buffer {inst} {
  return [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc buffer_tree {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_data_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_data_buffer $inst] && ![string match eco_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend tree $output }
      }
    }
  }
  return $tree
}
set moved_loads 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_* [$net getName]]
        || [$net getSigType] ne "SIGNAL"} continue
    set best $net
    set best_distance inf
    foreach candidate [buffer_tree $net] {
      set driver [net_driver $candidate]
      if {$driver eq "NULL" || [$candidate getBTerms] ne ""} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
      incr moved_loads
    }
  }
}
puts "ECO: $moved_loads new loads moved to a nearer copy of their release net"

# TAPS ON RELEASE NETS
# A release net whose new loads stand 100 um or more from its driver gives
# them a buf_4 beside that driver, which drives the long wire in its place:
# with the core_read_data[8] patch beside its register, a nand2_1 of the
# release drove 190 um to it at 0.75 ns of slew. A release net that gains
# two or more nearer loads gives them a buf_2 beside them, so that its
# driver sees one more load: three new loads on the ring node's place9579
# took its slew to 1.06 ns in the ninth start's placement.
set near_tap [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set far_tap [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set taps 0
set new_loads {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_* [$net getName]]} continue
    dict lappend new_loads [$net getName] $iterm
  }
}
dict for {name iterms} $new_loads {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  lassign [[$driver getInst] getLocation] dx dy
  set far [expr {abs($dx - $x) + abs($dy - $y) >= 100 * $dbu}]
  if {!$far && [llength $iterms] < 2} continue
  incr taps
  set tap [odb::dbInst_create $block [expr {$far ? $far_tap : $near_tap}] eco_rev2_tap_$taps]
  set tapped [odb::dbNet_create $block eco_rev2_tap_${taps}_X]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tapped
  }
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tapped
  if {$far} {
    $tap setLocation $dx $dy
  } else {
    $tap setLocation $x $y
  }
  $tap setPlacementStatus PLACED
  lappend added $tap
  dict set touched $name 1
  dict set touched [$tapped getName] 1
}
puts "ECO: $taps release nets give their new loads a buffer"

# SIZES OF THE NEW GATES
# The patch gives gates at their synthesized size, mostly _1, without the
# repair that sized the release. In r22's eighth start copied nor2_1 and
# nor3_1 gates that drove several loads across the ring node left 1.07 to
# 1.21 ns of slew (limit 0.75). Each new gate takes the size that its output
# needs by the number of loads and the half perimeter of their pins, taken
# where the cells start: _2 from 3 loads or 40 um, _4 from 5 loads or 100 um
# (a nor2_2 with three loads over 130 um reached 0.75 ns in the eleventh
# start).
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}
set resized 0
foreach inst $added {
  set master_name [[$inst getMaster] getName]
  if {[string match *__buf_* $master_name]} continue
  # Three or four transistors in series: a nor4_1 into one load left 0.87 ns
  # of slew at the placement of the ninth start.
  set stacked [regexp {__(nor3|nor4|nand4|nor3b|nor4b)_} $master_name]
  set size [expr {$stacked ? 2 : 1}]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [llength [signal_loads $net]]
    set span [net_span $net]
    if {$loads >= 5 || $span >= 100 || ($stacked && $span >= 40)} {
      set size 4
    } elseif {($loads >= 3 || $span >= 40) && $size < 2} {
      set size 2
    }
  }
  if {![regexp {_([0-9]+)$} $master_name -> current] || $current >= $size} continue
  set stronger [[ord::get_db] findMaster [regsub {_[0-9]+$} $master_name _$size]]
  if {$stronger eq "NULL" && $size == 4} {
    set stronger [[ord::get_db] findMaster [regsub {_[0-9]+$} $master_name _2]]
  }
  if {$stronger ne "NULL" && [$stronger getName] ne $master_name} {
    $inst swapMaster $stronger
    incr resized
  }
}
puts "ECO: $resized new gates sized up"

# PLACEMENT
# New cells come without supply connections, so global_connect joins them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Timing and slew at the placement, with wires estimated, to judge the
# patch before routing; the sign-off judgement is the extraction's.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
if {[info exists ::env(STOP_AFTER_PLACEMENT)]} {
  write_db $reports/placed.odb
  exit
}

# ROUTING
# The nets whose pins changed lose their wires, so that the router lays them
# afresh; the clock nets are never among them.
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} { error "ECO touched clock net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Wires that end on a pin at a window edge of the router's first pass stop
# it with DRT-1231 (runs r11, r12 and r16); their nets are laid afresh too.
foreach net [blocked_pins] {
  if {[$net getSigType] eq "CLOCK"} { error "clock net [$net getName] ends on a pin at a window edge" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set touched [$net getName] 1
}
puts "ECO: [dict size $touched] nets to route again"
set list [open $reports/rerouted.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Nets left without pins go once the global router has closed its
# incremental session; destroyed inside it, they crashed the router.
foreach name $dead_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

write_db $reports/global_route.odb

set drt_args [list -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$drt_args

# DATABASE
# Antenna repair and fill run in a session of their own (eco/eco_finish.tcl):
# in this one repair_antennas crashed on an instance that the ECO had removed.
write_db $::env(OUTPUT)
set list [open $reports/fill.txt w]
foreach filler $fillers { puts $list $filler }
close $list
set list [open $reports/locked.txt w]
foreach name $locked { puts $list [list $name] }
close $list
