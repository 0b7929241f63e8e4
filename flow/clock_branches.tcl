# Sourced by flow/cts.tcl once the builder's tree and the port buffers stand,
# with sram_pins holding the SRAM clock pins that were taken off clk_core.

source [file join [file dirname [info script]] clock_tree_procs.tcl]

# Nets of one domain that a new branch may start from, with their driver's
# place and output arrival.
proc tree_nets {domain} {
  sta::worst_slack_cmd max
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_buffer $inst]} {
      set output [$inst findITerm X]
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [clock_domain $net] ne $domain} continue
    lassign [$inst getLocation] x y
    lappend nets [list $net $x $y [iterm_arrival $output]]
  }
  return $nets
}

# A point outside every macro and its 5 um halo, nearest to the one given.
proc legal_point {x y} {
  set block [ord::get_db_block]
  set halo [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  list [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 3000)}]
}

# BRANCHES
# A sink that is hung afresh gets a chain of clkbuf_8, one every 250 um at
# most, from a tree net of its domain to a last buffer beside its pin. The
# tree net is the one whose arrival plus the chain's delay comes nearest the
# target arrival. A clkbuf_8 with 250 um of wire takes about 0.4 ns at the
# slow corner. A sink behind a clock gate has the gate in place of the
# chain's first buffer, beside the tree net's driver, so that the rest of
# the chain stops with it. The gate takes about 0.05 ns more than a buffer.
set segment_length 250.0
set segment_offset 0.0
set segment_delay 0.40
set gate_delay 0.05
set branch_index 0
proc hang_branch {iterm x y target nets {exclude ""} {gate ""}} {
  global last_source
  global segment_length segment_offset segment_delay gate_delay branch_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set extra [expr {$gate eq "" ? 0.0 : $gate_delay}]
  set best ""
  foreach candidate $nets {
    lassign $candidate net net_x net_y arrival
    if {$arrival eq "" || $net eq $exclude} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set segments [expr {max(1, int(ceil($distance / $segment_length)))}]
    set error [expr {abs($arrival + $segment_offset + $extra + $segments * $segment_delay - $target) + 0.0002 * $distance}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $net_x $net_y $segments $arrival]
    }
  }
  if {$best eq ""} { error "no tree net to hang [[$iterm getInst] getName] from" }
  lassign $best error net net_x net_y segments arrival
  set last_source [list [$net getName] $net_x $net_y $arrival]
  $iterm disconnect
  if {$gate ne ""} {
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne "NULL"} { $clock disconnect }
    $gate setLocation {*}[legal_point $net_x $net_y]
    $gate setPlacementStatus PLACED
    $clock connect $net
    set net [[$gate findITerm GCLK] getNet]
    $net setSigType CLOCK
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set first [expr {$gate eq "" ? 1 : 2}]
  for {set segment $first} {$segment <= $segments} {incr segment} {
    if {$segments == 1} {
      set fraction 1.0
    } else {
      set fraction [expr {($segment - 1) / double($segments - 1)}]
    }
    lassign [legal_point [expr {round($net_x + ($x - $net_x) * $fraction)}] \
      [expr {round($net_y + ($y - $net_y) * $fraction)}]] buffer_x buffer_y
    set buffer [odb::dbInst_create $block $master branch_clkbuf_$branch_index]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block branch_clknet_$branch_index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    incr branch_index
  }
  $iterm connect $net
  return [list $segments $arrival]
}

proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dangling {}
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend dangling $inst
      }
    }
    if {![llength $dangling]} break
    foreach inst $dangling {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
  }
  return $removed
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves of a domain: clock buffers that drive registers and no other
# clock buffer, with the mean arrival at their registers.
proc domain_leaves {domain} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks [register_sinks $net]
    if {![llength $sinks] || [clock_domain $net] ne $domain} continue
    # A buffer that also drives the tree below it is no leaf: a pad there
    # would delay its whole branch.
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} { set trunk 1 }
    }
    if {$trunk} continue
    set arrivals {}
    foreach iterm $sinks {
      set arrival [iterm_arrival $iterm]
      if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} continue
    lappend leaves [list $inst [mean $arrivals] [llength $arrivals] [iterm_arrival [$inst findITerm A]]]
  }
  return $leaves
}

proc domain_mean {leaves} {
  set sum 0.0
  set count 0
  foreach leaf $leaves {
    lassign $leaf inst arrival registers
    set sum [expr {$sum + $arrival * $registers}]
    incr count $registers
  }
  expr {$sum / $count}
}

set domains [list clk_core]
set macro_gates [dict values $sram_gates]
foreach inst [$block getInsts] {
  if {$inst in $macro_gates} continue
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { lappend domains [$inst getName] }
}

proc sram_gate {iterm} {
  global sram_gates
  expr {[dict exists $sram_gates $iterm] ? [dict get $sram_gates $iterm] : ""}
}

# CLOCK GATES
# Each gate is hung so that the registers behind it arrive with the ungated
# ones: its target is the ungated mean less the gate's latency down to its
# registers.
set ungated_mean [domain_mean [domain_leaves clk_core]]
puts [format "ungated clk_core registers: mean arrival %.3f ns at the slow corner" $ungated_mean]
set gate_targets {}
foreach domain [lrange $domains 1 end] {
  set gate [$block findInst $domain]
  set gate_arrival [iterm_arrival [$gate findITerm CLK]]
  set latency [expr {[domain_mean [domain_leaves $domain]] - $gate_arrival}]
  dict set gate_targets $gate [expr {$ungated_mean - $latency}]
  puts [format "%s: gate at %.3f ns, latency below the gate %.3f ns" $domain $gate_arrival $latency]
}
set nets [tree_nets clk_core]
dict for {gate target} $gate_targets {
  lassign [$gate getLocation] x y
  lassign [hang_branch [$gate findITerm CLK] $x $y $target $nets] segments arrival
  puts [format "%s hung from a net at %.3f ns through %d buffers, target %.3f ns" \
    [$gate getName] $arrival $segments $target]
}
puts "clock buffers left without loads and removed: [remove_dangling_buffers]"
estimate_parasitics -placement

# A gate more than 0.08 ns off its target is hung again, with the target
# moved by its error.
sta::worst_slack_cmd max
set nets [tree_nets clk_core]
dict for {gate target} $gate_targets {
  set clock [$gate findITerm CLK]
  set error [expr {[iterm_arrival $clock] - $target}]
  if {abs($error) <= 0.08} continue
  lassign [$gate getLocation] x y
  hang_branch $clock $x $y [expr {$target - $error}] $nets
  puts [format "%s %.3f ns off its target, hung again" [$gate getName] $error]
}
puts "clock buffers left without loads and removed: [remove_dangling_buffers]"
estimate_parasitics -placement

# LEAF PADDING
# The builder's leaves spread over about 0.8 ns at the slow corner. A leaf
# whose registers arrive earlier than the latest 3% of leaves gets one or two
# delay cells in front of it, beside the leaf buffer, so that the trunk nets
# keep their loads. Hung afresh instead, leaves moved loads between trunk
# nets and the spread grew. The table gives each pad's effect on its leaf's
# registers: the cells' delay less what the trunk gains from the pad's
# smaller input. The effects are measured after every pass, and three passes
# choose each pad again from the leaf's remaining error.
set pad_effects {
  sky130_fd_sc_hd__clkbuf_2 0.12
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.36
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
  {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2} 0.66
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.75
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.81
  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_2} 1.00
}
proc pad_cells {effect} {
  global pad_effects
  set best ""
  set smallest ""
  foreach {cells cell_effect} $pad_effects {
    if {$smallest eq "" || $cell_effect < $smallest} { set smallest $cell_effect }
    if {$best eq "" || abs($cell_effect - $effect) < abs([lindex $best 1] - $effect)} {
      set best [list $cells $cell_effect]
    }
  }
  if {$effect < 0.6 * $smallest} { return "" }
  return [lindex $best 0]
}

# Pads of a leaf, first to last, keyed by the leaf buffer.
set pads {}
set pad_cells_of {}
set pad_index 0
proc set_pad {leaf cells} {
  global pads pad_cells_of pad_index
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  if {[dict exists $pad_cells_of $leaf] && [dict get $pad_cells_of $leaf] eq $cells} return
  if {[dict exists $pads $leaf]} {
    set chain [dict get $pads $leaf]
    set parent [[[lindex $chain 0] findITerm A] getNet]
    set nets {}
    foreach pad $chain { lappend nets [[$pad findITerm X] getNet] }
    $input disconnect
    foreach pad $chain { odb::dbInst_destroy $pad }
    foreach net $nets { odb::dbNet_destroy $net }
    $input connect $parent
    dict unset pads $leaf
    dict unset pad_cells_of $leaf
  }
  if {$cells eq ""} return
  set net [$input getNet]
  $input disconnect
  set chain {}
  foreach cell $cells {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_pad_$pad_index]
    $pad setLocation {*}[$leaf getLocation]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block clock_pad_net_$pad_index]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    lappend chain $pad
    incr pad_index
  }
  $input connect $net
  dict set pads $leaf $chain
  dict set pad_cells_of $leaf $cells
}

# Registers that the builder left on trunk nets get leaf buffers of their
# own, one for each 60 um square that holds some, so that they can be
# padded like any leaf.
proc split_trunk_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set index 0
  foreach inst [$block getInsts] {
    if {[is_clock_buffer $inst]} {
      set output [$inst findITerm X]
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks [register_sinks $net]
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} { set trunk 1 }
    }
    if {!$trunk || ![llength $sinks]} continue
    set groups {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [expr {int($x / (60 * $dbu))}],[expr {int($y / (60 * $dbu))}] $iterm
    }
    dict for {square members} $groups {
      set x 0
      set y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set buffer [odb::dbInst_create $block $master clock_leaf_$index]
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set leaf_net [odb::dbNet_create $block clock_leaf_net_$index]
      $leaf_net setSigType CLOCK
      [$buffer findITerm X] connect $leaf_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr index
    }
  }
  return $index
}
puts "leaf buffers for registers on trunk nets: [split_trunk_registers]"
global_connect
estimate_parasitics -placement

proc all_leaves {} {
  global domains
  set leaves {}
  foreach domain $domains { lappend leaves {*}[domain_leaves $domain] }
  return $leaves
}

set leaves [all_leaves]
set times [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
set leaf_target [lindex $times [expr {int(0.97 * [llength $times])}]]
puts [format "clk_core leaves before padding: %d from %.3f to %.3f ns, target %.3f ns" \
  [llength $times] [lindex $times 0] [lindex $times end] $leaf_target]
set before {}
foreach leaf $leaves {
  lassign $leaf inst arrival
  dict set before $inst $arrival
  set_pad $inst [pad_cells [expr {$leaf_target - $arrival}]]
}
global_connect
estimate_parasitics -placement

for {set pass 1} {$pass <= 3} {incr pass} {
  set leaves [all_leaves]
  set effects {}
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {![dict exists $pad_cells_of $inst]} continue
    dict lappend effects [dict get $pad_cells_of $inst] [expr {$arrival - [dict get $before $inst]}]
  }
  set pad_effects [concat {*}[lmap {cells effect} $pad_effects {
    list $cells [expr {[dict exists $effects $cells] ? [mean [dict get $effects $cells]] : $effect}]
  }]]
  puts "pad effects after pass [expr {$pass - 1}]: [lmap {cells effect} $pad_effects { format {%s %.3f} [join [lmap cell $cells { string range $cell 16 end }] +] $effect }]"
  set effect_of [dict create {*}$pad_effects]
  set changed 0
  set times {}
  foreach leaf $leaves {
    lassign $leaf inst arrival
    lappend times $arrival
    set error [expr {$arrival - $leaf_target}]
    if {abs($error) <= 0.08} continue
    # A leaf's own pad may act more or less than the table says, by the leaf
    # buffer's size and load, so its measured effect scales the table.
    set current 0.0
    set scale 1.0
    if {[dict exists $pad_cells_of $inst]} {
      set current [expr {$arrival - [dict get $before $inst]}]
      set scale [expr {max(0.5, min(2.0, $current / [dict get $effect_of [dict get $pad_cells_of $inst]]))}]
    }
    set cells [pad_cells [expr {($current - $error) / $scale}]]
    set old [expr {[dict exists $pad_cells_of $inst] ? [dict get $pad_cells_of $inst] : ""}]
    if {$cells ne $old} {
      set_pad $inst $cells
      incr changed
    }
  }
  set times [lsort -real $times]
  puts [format "padding pass %d: leaves from %.3f to %.3f ns, %d padded, %d changed" \
    $pass [lindex $times 0] [lindex $times end] [dict size $pads] $changed]
  global_connect
  estimate_parasitics -placement
}

# SRAMS
# Each SRAM clock pin gets its own branch, ending beside the pin, with the
# mean arrival of the registers that launch into the macro or capture from
# it as its target. r08 drove them from buffers beside the nearest leaf, up
# to 730 um from the pin, and they arrived up to 0.7 ns off those registers.
sta::worst_slack_cmd max
set sram_targets {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set port [string index [[$iterm getMTerm] getName] end]
  if {$port eq "0"} {
    set inputs [get_pins "$name/addr0[*] $name/din0[*] $name/csb0 $name/web0 $name/wmask0[*]"]
  } else {
    set inputs [get_pins "$name/addr1[*] $name/csb1"]
  }
  set launch [get_fanin -to $inputs -flat -startpoints_only -only_cells]
  set capture [get_fanout -from [get_pins $name/dout${port}[*]] -flat -endpoints_only -only_cells]
  set pins [register_clock_pins [concat $launch $capture]]
  if {[llength $pins]} {
    set target [mean [register_arrivals $pins]]
  } else {
    # A port with no register on either side takes the ungated mean.
    set target $ungated_mean
  }
  dict set sram_targets $iterm [list $target [llength $pins]]
}
set nets [tree_nets clk_core]
set sram_hangs {}
set sram_sources {}
set sram_best {}
foreach iterm $sram_pins {
  lassign [pin_center $iterm] x y
  lassign [legal_point $x $y] x y
  lassign [dict get $sram_targets $iterm] target registers
  lassign [hang_branch $iterm $x $y $target $nets "" [sram_gate $iterm]] segments arrival
  lappend sram_hangs $iterm $segments $arrival
  dict set sram_sources $iterm $last_source
  puts [format "%s/%s hung from a net at %.3f ns through %d buffers, target %.3f ns from %d registers" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival $segments $target $registers]
}
global_connect
estimate_parasitics -placement

# Branch delays measured on the SRAM branches give the chain's delay as
# an offset and a delay a buffer, by least squares. An SRAM pin more than
# 0.08 ns off its target is then hung again, twice over.
proc fit_branches {hangs} {
  global segment_offset segment_delay gate_delay
  set n 0
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach {iterm segments source} $hangs {
    set delay [expr {[iterm_arrival $iterm] - $source}]
    if {[sram_gate $iterm] ne ""} { set delay [expr {$delay - $gate_delay}] }
    incr n
    set sx [expr {$sx + $segments}]
    set sy [expr {$sy + $delay}]
    set sxx [expr {$sxx + $segments * $segments}]
    set sxy [expr {$sxy + $segments * $delay}]
  }
  set d [expr {$n * $sxx - $sx * $sx}]
  if {$n < 3 || $d == 0} return
  set segment_delay [expr {($n * $sxy - $sx * $sy) / $d}]
  set segment_offset [expr {($sy - $segment_delay * $sx) / $n}]
  puts [format "branch delay: %.3f ns plus %.3f ns a buffer" $segment_offset $segment_delay]
}

# The best branch seen for each pin is kept: its source net, if that net
# still stands, and its error.
proc note_best {iterm error} {
  global sram_best sram_sources
  if {![dict exists $sram_best $iterm] || abs($error) < abs([lindex [dict get $sram_best $iterm] 0])} {
    dict set sram_best $iterm [list $error {*}[dict get $sram_sources $iterm]]
  }
}

set sram_aims {}
foreach iterm $sram_pins { dict set sram_aims $iterm [lindex [dict get $sram_targets $iterm] 0] }
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::worst_slack_cmd max
  foreach iterm $sram_pins {
    note_best $iterm [expr {[iterm_arrival $iterm] - [lindex [dict get $sram_targets $iterm] 0]}]
  }
  if {$pass == 3} break
  fit_branches $sram_hangs
  set nets [tree_nets clk_core]
  set rehung {}
  foreach iterm $sram_pins {
    set target [lindex [dict get $sram_targets $iterm] 0]
    set error [expr {[iterm_arrival $iterm] - $target}]
    if {abs($error) <= 0.08} continue
    # A gated branch is aimed off its target by its own error as well: a
    # late one otherwise keeps its source net, and at routing it then sets
    # the touch-up's target for every leaf.
    set aim $target
    if {[sram_gate $iterm] ne ""} {
      set aim [expr {[dict get $sram_aims $iterm] - $error}]
      dict set sram_aims $iterm $aim
    }
    lassign [legal_point {*}[pin_center $iterm]] x y
    lassign [hang_branch $iterm $x $y $aim $nets "" [sram_gate $iterm]] segments arrival
    dict set sram_sources $iterm $last_source
    lappend rehung $iterm $segments $arrival
    puts [format "%s/%s %.3f ns off its target, hung again" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $error]
  }
  puts "clock buffers left without loads and removed: [remove_dangling_buffers]"
  global_connect
  estimate_parasitics -placement
  if {[llength $rehung] >= 9} { set sram_hangs $rehung }
}

# Pins that ended worse than their best branch go back to it.
set nets [tree_nets clk_core]
set restored 0
foreach iterm $sram_pins {
  set error [expr {[iterm_arrival $iterm] - [lindex [dict get $sram_targets $iterm] 0]}]
  lassign [dict get $sram_best $iterm] best_error source source_x source_y source_arrival
  if {abs($error) <= abs($best_error) + 0.02} continue
  set net [$block findNet $source]
  if {$net eq "NULL"} continue
  lassign [legal_point {*}[pin_center $iterm]] x y
  hang_branch $iterm $x $y [lindex [dict get $sram_targets $iterm] 0] [list [list $net $source_x $source_y $source_arrival]] \
    "" [sram_gate $iterm]
  incr restored
}
puts "SRAM pins back on their best branch: $restored, clock buffers removed: [remove_dangling_buffers]"
global_connect
estimate_parasitics -placement

# An SRAM pin still early gets a pad in front of its last buffer.
sta::worst_slack_cmd max
foreach iterm $sram_pins {
  set error [expr {[iterm_arrival $iterm] - [lindex [dict get $sram_targets $iterm] 0]}]
  if {$error >= -0.1} continue
  set last [[[$iterm getNet] getFirstOutput] getInst]
  if {![is_clock_buffer $last]} continue
  set cells [pad_cells [expr {-$error}]]
  if {$cells eq "" || [dict exists $pads $last]} continue
  set_pad $last $cells
  puts [format "%s/%s %.3f ns early, padded with %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $error [join $cells +]]
}
global_connect
estimate_parasitics -placement

# BRANCH ARRIVALS
set hung {}
dict for {gate target} $gate_targets { lappend hung [$gate findITerm CLK] $target }
foreach iterm $sram_pins { lappend hung $iterm [lindex [dict get $sram_targets $iterm] 0] }
sta::worst_slack_cmd max
foreach {iterm target} $hung {
  puts [format "%s/%s arrival %.3f ns, target %.3f ns" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [iterm_arrival $iterm] $target]
}
foreach domain $domains {
  set times [lsort -real [lmap leaf [domain_leaves $domain] { lindex $leaf 1 }]]
  puts [format "%s leaves from %.3f to %.3f ns" $domain [lindex $times 0] [lindex $times end]]
}
