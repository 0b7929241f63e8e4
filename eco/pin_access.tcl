# PIN ACCESS ACROSS WINDOW EDGES
# detailed_route works in windows of seven gcells from the grid origin and
# writes each routed wire back cut at the window edges, one piece ending
# there with no extension. An incremental route visits every window in its
# first pass, routed nets included, and takes a pin under such an end as a
# terminal of the window that holds the end. A pin that crosses the edge,
# with every access point on the other side, then stops the router with
# DRT-1231, and the design loses its wires. The nets of such pins are
# routed again with the changed nets.
proc pin_shapes {iterm layer} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
      switch $orient {
        R0 { }
        MX { lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh }
        MY { lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh }
        R180 {
          lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
          lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        default { error "orientation $orient of [$inst getName] not handled" }
      }
      lappend shapes [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
    }
  }
  return $shapes
}

proc on_shapes {x y shapes} {
  foreach shape $shapes {
    lassign $shape xl yl xh yh
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { return 1 }
  }
  return 0
}

# Windows that hold a coordinate, as index ranges: two on an edge.
proc windows {coord origin pitch} {
  set index [expr {($coord - $origin) / $pitch}]
  if {($coord - $origin) % $pitch == 0 && $index > 0} { return [list [expr {$index - 1}] $index] }
  return [list $index]
}

# Cuts in a wire, and its via positions, with their layers. A cut is a
# point where two segments of one layer meet in line and one of them ends
# there without extension.
set wire_decoder [odb::new_dbWireDecoder]
proc wire_cuts {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set ends {}
  set vias {}
  set layer NULL
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        set truncated [expr {$extension == 0}]
      } else {
        lassign [$decoder getPoint] x y
        set truncated 0
      }
      if {[llength $last]} {
        lassign $last lx ly ltruncated
        set direction [expr {$ly == $y ? "h" : "v"}]
        dict lappend ends [list $lx $ly $layer] [list $direction $ltruncated]
        dict lappend ends [list $x $y $layer] [list $direction $truncated]
      }
      set last [list $x $y $truncated]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $odb::dbWireDecoder_VIA} { set via [$decoder getVia] } else { set via [$decoder getTechVia] }
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      lassign $last x y
      lappend vias [list $x $y $bottom] [list $x $y $top]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set last {}
    }
  }
  set cuts {}
  dict for {point meeting} $ends {
    foreach direction {h v} {
      set count 0
      set truncated 0
      foreach end $meeting {
        if {[lindex $end 0] ne $direction} continue
        incr count
        if {[lindex $end 1]} { set truncated 1 }
      }
      if {$count >= 2 && $truncated} { lappend cuts $point }
    }
  }
  return [list $cuts $vias]
}

proc blocked_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set x0 [lindex $grid_x 0]
  set y0 [lindex $grid_y 0]
  set x_pitch [expr {7 * ([lindex $grid_x 1] - $x0)}]
  set y_pitch [expr {7 * ([lindex $grid_y 1] - $y0)}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lappend iterms $iterm [$iterm getBBox]
    }
    if {![llength $iterms]} continue
    lassign [wire_cuts $wire] ends vias
    foreach end $ends {
      lassign $end x y layer
      foreach {iterm box} $iterms {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set shapes [pin_shapes $iterm $layer]
        if {![on_shapes $x $y $shapes]} continue

        # Access points: the preferred ones and the net's own vias on the pin.
        lassign [[$iterm getInst] getLocation] ix iy
        set access {}
        foreach point [$iterm getPrefAccessPoints] {
          lassign [$point getPoint] ax ay
          lappend access [list [expr {$ix + $ax}] [expr {$iy + $ay}]]
        }
        foreach via $vias {
          lassign $via vx vy vlayer
          if {$vlayer eq $layer && [on_shapes $vx $vy $shapes]} { lappend access [list $vx $vy] }
        }

        foreach column [windows $x $x0 $x_pitch] {
          foreach row [windows $y $y0 $y_pitch] {
            set reached 0
            foreach point $access {
              lassign $point ax ay
              if {$column in [windows $ax $x0 $x_pitch] && $row in [windows $ay $y0 $y_pitch]} { set reached 1 }
            }
            if {$reached} continue
            puts [format "blocked pin %s, net %s, %s wire end at (%d %d), window (%d %d), access points %s" \
              "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] [$layer getName] \
              $x $y $column $row $access]
            dict set found [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $found]
}
