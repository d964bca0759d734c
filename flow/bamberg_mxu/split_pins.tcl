# WIRES SPLIT INSIDE A PIN
# The detailed router cuts each wire at the edges of its worker windows, which lie on the global
# route's gcell lines, and writes the two pieces as segments with a truncated end at the cut. Where the
# cut falls inside a pin of the same net, a later incremental route fails: a worker whose window ends
# on that gcell line takes the truncated end, which lies on the pin, as the net's connection to that
# pin, and finds none of the pin's access points inside its window, which lie beyond the cut. It then
# stops with DRT-1231 ("Pin ... does not have access point"). In the top's router database five such
# cuts lie on M2 pins, all on vertical gcell lines whose index is 2 modulo the worker size of 7, which
# are window edges in the router's third iteration (offset -5), where the ECO's route used to stop.
# This finds them, so that the ECO's route can route those nets again from their guides.

# Opcodes of dbWireDecoder.
namespace eval split_pins {
  variable PATH 0
  variable POINT 4
  variable POINT_EXT 5
  variable VIA 6
  variable TECH_VIA 7
  variable RECT 8
  variable ITERM 9
  variable BTERM 10
  variable RULE 11
  variable END 12
}

# True if the point lies in the rectangle, edges included.
proc split_pins::inside {x y xmin ymin xmax ymax} {
  return [expr {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax}]
}

# Lists each cut inside a pin as {net pin x y layer}.
proc split_pins::find {block} {
  variable PATH
  variable POINT
  variable POINT_EXT
  variable VIA
  variable TECH_VIA
  variable RECT
  variable ITERM
  variable BTERM
  variable RULE
  variable END
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 370 "The database holds no gcell grid, so cuts at the router's windows cannot be found."
  }
  foreach x [$grid getGridX] { set line_x($x) 1 }
  foreach y [$grid getGridY] { set line_y($y) 1 }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Segment ends per point and layer, and the truncated ends.
    array unset ends
    set truncated {}
    set previous {}
    set layer {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $END} {
      if {$op == $PATH} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op == $POINT || $op == $POINT_EXT} {
        if {$op == $POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension {}
        }
        set key [list $x $y $layer]
        if {$previous ne {}} {
          incr ends($previous)
          incr ends($key)
        }
        if {$extension eq "0"} {
          lappend truncated $key
        }
        set previous $key
      } elseif {$op == $VIA || $op == $TECH_VIA} {
        set via [expr {$op == $TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [[$via getTopLayer] getName]
        set previous {}
      } elseif {$op ni [list $RECT $ITERM $BTERM $RULE]} {
        # Junctions, shorts and virtual wires would need more than this reading; the router writes none.
        utl::error FLW 371 "Net [$net getName] has a wire element (opcode $op) that the cut search does not read."
      }
    }
    foreach key $truncated {
      lassign $key x y layer
      # A truncated end that another segment continues on the same layer is a cut, not an end.
      if {![info exists ends($key)] || $ends($key) < 2} {
        continue
      }
      if {![info exists line_x($x)] && ![info exists line_y($y)]} {
        continue
      }
      foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          if {[$shape_layer getName] eq $layer
              && [inside $x $y [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
            lappend found [list [$net getName] \
              "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $layer]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer
                && [inside $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
              lappend found [list [$net getName] "PIN/[$bterm getName]" $x $y $layer]
            }
          }
        }
      }
    }
  }
  return $found
}
