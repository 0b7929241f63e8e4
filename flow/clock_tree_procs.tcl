# Clock tree queries shared by the tree stage (flow/clock_branches.tcl) and
# the routing stage's touch-up of leaf arrivals (flow/route.tcl).

# CLOCK ARRIVALS
# Latest rising arrival of clk_core at the slow corner.
proc clock_arrival {pin {corner slow} {side max}} {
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

proc iterm_arrival {iterm} {
  clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean {values} {
  if {![llength $values]} { error "mean of no values" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_arrivals {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return $arrivals
}

proc register_clock_pins {instances} {
  set pins {}
  foreach inst $instances {
    foreach name {CLK CLK_N} {
      set pin [$inst find_pin $name]
      if {$pin ne "NULL"} { lappend pins $pin }
    }
  }
  lsort -unique $pins
}

proc is_clock_buffer {inst} {
  string match sky130_fd_sc_hd__clk*buf* [[$inst getMaster] getName]
}

# The domain of a tree net: clk_core or clk_ring for the ungated trees, or
# the clock gate whose output it hangs from.
proc clock_domain {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { return [$inst getName] }
    if {![is_clock_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$iterm isOutputSignal]} continue
    if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK CLK_N}} { lappend sinks $iterm }
  }
  return $sinks
}
