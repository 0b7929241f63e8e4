source [file join [file dirname [info script]] setup.tcl]

load_design $build/place/placed.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/cts
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the registers. The SRAM clock pins are taken off clk_core here and
# joined to the nearest leaf of the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {[[$iterm getNet] getName] ne "clk_core"} { error "[$inst getName]/$name is not on clk_core" }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "SRAM clock pins taken off clk_core: [llength $sram_pins]"

# CLOCK TREE
# The tree is characterized at the slow corner, the first one defined. With
# two corners loaded the builder finds no master for its dummy loads
# (CTS-0118), so leaves are balanced without them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16

# SRAMS ON THE REGISTER TREE
# A leaf qualifies when only clock buffers lie between it and the clk_core
# port. A leaf behind a clock gate would stop the SRAM with the gate.
proc ungated_core_leaf {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[$net getName] eq "clk_core"}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {$registers == 0 || ![ungated_core_leaf $net]} continue
  lappend leaves [list $net {*}[$inst getLocation]]
}
puts "ungated clk_core leaves: [llength $leaves]"

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf buffer,
# driven from that leaf's input net. The SRAM is then one buffer below the
# same branch as the registers, and the leaf keeps its own load. Hung on the
# leaf itself, the wire to a far SRAM pin made the leaf 0.5 ns late (runs/r06).
set db [ord::get_db]
set sram_buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set index 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  lassign $nearest leaf_net leaf_x leaf_y
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$index]
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr index
  puts [format "%s/%s on %s through %s, %.0f um from the leaf buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$parent getName] [$buffer getName] [expr {double($best) / $dbu}]]
}

# CLOCK PORT BUFFERS
# The tree's root buffer stands at the middle of its sinks, 800 um from the
# clock pin, which the port's driver can't drive at a slew under the limit.
foreach port {clk_core clk_ring} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 3.0}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { error "$port drives [llength $loads] pins after its buffer" }
  set buffer [[lindex $loads 0] getInst]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts "$port buffered by [$buffer getName]"
}
global_connect

# POST-TREE CONSTRAINTS
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

report_clock_skew -setup -scenes slow -digits 3
report_clock_latency -scenes slow -digits 3
report_cts -out_file $reports/cts.rpt

# REPAIR
# Slow and fast corners are repaired together.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

write_db $build/cts/cts.odb

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "%s %s: worst slack %.3f ns, tns %.3f ns" $corner $side \
      [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_clock_latency -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# SRAM CLOCK ARRIVAL
# Each SRAM clock pin against the registers within 150 um of it, or the 20
# nearest where fewer stand that close. Arrivals are late at the slow corner
# and early at the fast corner.
proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\^$side clk_core \\^ \\(clock prop\\)" [$path tag]]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
  }
  $paths finish
  return $arrival
}

sta::worst_slack_cmd max
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  set slow [clock_arrival $pin slow max]
  if {$slow eq ""} continue
  lappend registers [list $slow [clock_arrival $pin fast min] {*}[$inst getLocation]]
}
foreach {corner index} {slow 0 fast 1} {
  set times [lsort -real [lmap register $registers { lindex $register $index }]]
  puts [format "clk_core register clock arrival at %s: %.3f to %.3f ns over %d registers" \
    $corner [lindex $times 0] [lindex $times end] [llength $times]]
}

set radius [expr {150 * $dbu}]
set worst 0.0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked [lsort -integer -index 0 [lmap register $registers {
    list [expr {max(abs([lindex $register 2] - $x), abs([lindex $register 3] - $y))}] {*}$register
  }]]
  set near [lmap register $ranked { if {[lindex $register 0] > $radius} break; set register }]
  if {[llength $near] < 20} { set near [lrange $ranked 0 19] }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $name]
  set line [format "%-40s" $name]
  foreach {corner side index} {slow max 1 fast min 2} {
    set own [clock_arrival $pin $corner $side]
    if {$own eq ""} { error "$name has no clock arrival" }
    set mean [expr {[tcl::mathop::+ {*}[lmap register $near { lindex $register $index }]] / [llength $near]}]
    set worst [expr {max($worst, abs($own - $mean))}]
    append line [format "  %s %.3f ns, %d registers %.3f ns" $corner $own [llength $near] $mean]
  }
  puts $line
}
puts [format "largest SRAM clock offset from the registers around it: %.3f ns" $worst]
