# Guides and markers of the slice's routed-database ECO stages
# Sourced by flow/tmu_slice/eco.tcl (timing ECO) and flow/tmu_slice/eco_slew.tcl
# (slew and hold repair), which route changed nets among kept wires.

# guides one global-routing cell wider, away from the bank macros
# Used for nets whose M4 to M5 via has no legal place inside their guides at
# a bank macro's edge (below, before the detailed route), and for the nets
# that lose their wires for a router marker in a later round. A side of a
# guide on M1 to M4 moves out only where the strip that it adds lies mostly
# outside every bank macro: with every side widened, two nets of the wildcard
# bank 3's read data took M4 inside the macro beside their pins, and their
# spacing markers stayed through two rounds (the work tree's run of this
# stage at ff0faea).
proc widen_guides {nets} {
  set block [ord::get_db_block]
  set pad [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set widened 0
  foreach net $nets {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set lower [expr {[[$guide getLayer] getRoutingLevel] <= 4}]
      # each side: the strip it would add, and the edge's new place
      set sides [list \
        [list 0 [expr {[$box xMin] - $pad}] [list [expr {[$box xMin] - $pad}] [$box yMin] [$box xMin] [$box yMax]]] \
        [list 1 [expr {[$box yMin] - $pad}] [list [$box xMin] [expr {[$box yMin] - $pad}] [$box xMax] [$box yMin]]] \
        [list 2 [expr {[$box xMax] + $pad}] [list [$box xMax] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]] \
        [list 3 [expr {[$box yMax] + $pad}] [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pad}]]]]
      foreach side $sides {
        lassign $side index edge strip
        lassign $strip sx0 sy0 sx1 sy1
        set inside 0.0
        if {$lower} {
          foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            set dx [expr {min($sx1, $mx1) - max($sx0, $mx0)}]
            set dy [expr {min($sy1, $my1) - max($sy0, $my0)}]
            if {$dx > 0 && $dy > 0} {
              set inside [expr {$inside + double($dx) * $dy}]
            }
          }
        }
        if {$inside <= 0.5 * double($sx1 - $sx0) * ($sy1 - $sy0)} {
          lset edges $index $edge
        }
      }
      lappend boxes [concat [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested]] $edges]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $boxes {
      lassign $entry layer via congested x0 y0 x1 y1
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      incr widened
    }
  }
  return $widened
}

# signal nets whose M4 and M5 guides meet only inside a bank macro
# The first run's markers lay on M4 at the west edges of two bank macros
# (net6035 and u_bank_set.g_queue_bank[3].u_posted.write_data[60] at bank 3's
# unexpected-queue macro, net5477 at bank 4's posted-queue macro). Each net's
# M4 guide ran into the macro and met its M5 guide only over the macro, where
# the macro's supply pins hold M4 from 0.048 um inside its edge and its
# obstruction from 0.1 um, so the via had no legal place inside the guides;
# the route stage's router had placed the same vias west of the edges,
# outside the guides. Such nets get all their guides one global-routing cell
# wider on every side (widen_guides).
proc hemmed_nets {} {
  set block [ord::get_db_block]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set hemmed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set layers [dict create M4 {} M5 {}]
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer in {M4 M5}} {
        set box [$guide getBox]
        dict lappend layers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set inside 0
    foreach lower [dict get $layers M4] {
      foreach upper [dict get $layers M5] {
        set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set y0 [expr {max([lindex $lower 1], [lindex $upper 1])}]
        set x1 [expr {min([lindex $lower 2], [lindex $upper 2])}]
        set y1 [expr {min([lindex $lower 3], [lindex $upper 3])}]
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        foreach macro $macro_boxes {
          lassign $macro mx0 my0 mx1 my1
          if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
            set inside 1
            break
          }
        }
        if {$inside} {
          break
        }
      }
      if {$inside} {
        break
      }
    }
    if {$inside} {
      lappend hemmed $net
    }
  }
  return $hemmed
}

# the nets at and beside router markers
# Along the kept guides the router left four markers after 27 iterations and
# then spent more than two hours on them (seventh form, run 5). A round is
# therefore held to 30 iterations. Routing only the markers' own nets again
# left more markers after each round (eighth form), because the wires of their
# neighbours stayed, so every signal net of a cell within 1.5 um of a marker
# loses its wires as well, unless it has more than ten pins. The clock nets
# of such cells keep their wires, as the route stage balanced the tree on
# them, and a bank macro is no such cell: beside a marker at its edge it
# would add the nets of all its pins there (442 nets for release 1.1's six
# markers at two macro edges), reaching across the slice, and each far pin
# needs an access point among wires that stay (route_with_access in
# flow/tmu_slice/eco.tcl).
proc marker_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.5 * $dbu)}]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  set boxes {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $name $net
      }
    }
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  if {[llength $boxes] == 0 && [regexp {violation type} $text]} {
    utl::error FLW 83 "router markers without a box in $report"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
              && [$net getITermCount] + [$net getBTermCount] <= 10} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $nets]
}
