# write_abstract_lef gives the pins no antenna areas, and the top's antenna
# check needs them. Each signal pin gets the gate and diffusion areas of the
# cell pins on its net, as the cells' own LEF gives them.
proc add_antenna_areas {lef cell_lefs} {
  # CELL PIN AREAS
  set areas {}
  foreach file $cell_lefs {
    set stream [open $file]
    set macro ""
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        if {![dict exists $areas $macro $pin $kind] || $value > [dict get $areas $macro $pin $kind]} {
          dict set areas $macro $pin $kind $value
        }
      }
    }
    close $stream
  }

  # BLOCK PIN AREAS
  set block [ord::get_db_block]
  set additions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set total {GATE 0.0 DIFF 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $areas $master $pin]} { error "no antenna area for $master/$pin on pin $name" }
      dict for {kind value} [dict get $areas $master $pin] {
        dict set total $kind [expr {[dict get $total $kind] + $value}]
      }
    }
    set lines {}
    if {[$bterm getIoType] eq "INPUT" && [dict get $total GATE] == 0.0} { error "input $name drives no gate" }
    if {[$bterm getIoType] eq "OUTPUT" && [dict get $total DIFF] == 0.0} { error "output $name has no driver" }
    foreach {kind keyword} {GATE ANTENNAGATEAREA DIFF ANTENNADIFFAREA} {
      if {[dict get $total $kind] > 0.0} {
        lappend lines [format "    %s %.4f ;" $keyword [dict get $total $kind]]
      }
    }
    dict set additions $name [join $lines \n]
  }

  # LEF TEXT
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set edited {}
  set pin ""
  foreach line [split [string trimright $text \n] \n] {
    lappend edited $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $additions $pin]} {
      lappend edited [dict get $additions $pin]
      dict unset additions $pin
    }
  }
  if {[dict size $additions]} { error "$lef has no signal pin [lindex [dict keys $additions] 0]" }
  set stream [open $lef w]
  puts $stream [join $edited \n]
  close $stream
}
