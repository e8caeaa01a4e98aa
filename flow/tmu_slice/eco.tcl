set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# slow and fast corners, the banks' typical view in both
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                   SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach bank {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$bank.lib
  }
}
read_db build/tmu_slice/route.odb
set ::clock_tree_built 1
read_sdc constraints/tmu_slice_func.sdc
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner build/tmu_slice/route.spef
}

set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M5-M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}]
set bank_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] \
  -filter "name == rclk || name == wclk"]

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc negative_slack {corner delay} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
}
proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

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

utl::info FLW 70 [format "routed: setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, slew and capacitance violations %s" \
  [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min] [violations]]

# nothing to repair
# A routed database that meets setup and hold at both corners, with no slew
# or capacitance violation and no register clock pin over 60 ps at SS, is
# kept as it is: every form of the repair below routes every net again.
set slow_clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 60.0} { incr slow_clock_pins }
}
if {[slack slow max] >= 0 && [slack fast min] >= 0 && [slack slow min] >= 0
    && [violations] eq {0 0} && $slow_clock_pins == 0} {
  file copy -force build/tmu_slice/route.spef build/tmu_slice/eco.spef
  file copy -force build/tmu_slice/route_timing.rpt build/tmu_slice/eco_timing.rpt
  write_db build/tmu_slice/eco.odb
  utl::info FLW 72 [format "nothing to repair, routed database kept: setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, slew and capacitance violations %s" \
    [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min] [violations]]
  exit
}
utl::info FLW 84 "$slow_clock_pins clock pins over 60 ps at slow"

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# global routes of the nets that the repair changes
# The global router follows every change from here on and routes the changed
# nets again at the end; the other nets keep their guides. Settings as in
# the route stage: clock nets without non-default rules (GRT-0183).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

# split clock leaves whose far sinks see too much slew
# The specification's 60 ps at TT reads about 8% higher at SS on these leaves
# (run 5: 66.1 ps at TT is 71.8 ps at SS). A leaf net with a sink over 60 ps at
# SS gets a twin of its buffer, driven from the same net and placed at the
# centre of the farther half of its sinks, which move to the twin. The twin
# adds no stage, so the branch keeps its insertion delay.
proc cluster_sinks {points} {
  # two-means on sink locations, seeded with the two sinks farthest apart
  set seed_a [lindex $points 0]
  set seed_b [lindex $points 0]
  set far -1
  foreach p $points {
    foreach q $points {
      set d [expr {abs([lindex $p 1] - [lindex $q 1]) + abs([lindex $p 2] - [lindex $q 2])}]
      if {$d > $far} { set far $d; set seed_a $p; set seed_b $q }
    }
  }
  set centres [list [lrange $seed_a 1 2] [lrange $seed_b 1 2]]
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach p $points {
      set best 0
      set best_d {}
      foreach c $centres index {0 1} {
        set d [expr {abs([lindex $p 1] - [lindex $c 0]) + abs([lindex $p 2] - [lindex $c 1])}]
        if {$best_d eq {} || $d < $best_d} { set best_d $d; set best $index }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set centres {}
    foreach g $groups {
      set sx 0; set sy 0
      foreach p $g { set sx [expr {$sx + [lindex $p 1]}]; set sy [expr {$sy + [lindex $p 2]}] }
      set n [expr {max(1, [llength $g])}]
      lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
  return [list $groups $centres]
}
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 60.0} {
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$db_net getName] $db_net
  }
}
set twins 0
dict for {name net} $leaves {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 4} {
    utl::warn FLW 75 "clock leaf $name has no buffer driver or under four sinks; left as it is"
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [$driver_inst getMaster]
  lassign [cluster_sinks $sinks] groups centres
  set origin [$driver_inst getLocation]
  set distance {}
  foreach c $centres {
    lappend distance [expr {abs([lindex $c 0] - [lindex $origin 0]) + abs([lindex $c 1] - [lindex $origin 1])}]
  }
  set far [expr {[lindex $distance 1] > [lindex $distance 0] ? 1 : 0}]
  set moved [lindex $groups $far]
  if {[llength $moved] == 0 || [llength $moved] == [llength $sinks]} { continue }
  set input [[$driver_inst findITerm A] getNet]
  set twin [odb::dbInst_create $block $driver_master "[$driver_inst getName]_twin"]
  set twin_net [odb::dbNet_create $block "${name}_twin"]
  $twin_net setSigType CLOCK
  lassign [lindex $centres $far] x y
  $twin setLocation [expr {int($x - [$driver_master getWidth] / 2)}] [expr {int($y - [$driver_master getHeight] / 2)}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  foreach p $moved {
    set iterm [lindex $p 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr twins
  utl::info FLW 76 "clock leaf $name: [llength $moved] of [llength $sinks] sinks moved to a twin buffer at ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um"
}
utl::info FLW 77 "$twins clock leaves split"

# Fillers go first, so that new cells find free sites.
remove_fillers

# Placement estimates, so that a net that the repair changes is estimated
# from its Steiner tree until the next extraction; then every net that was
# extracted takes its parasitics again. Without a source the repair times new
# nets on their pin loads alone (the sixth form, run 5).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner build/tmu_slice/route.spef
}

# repair on the extracted parasitics
# Global-route and
# placement estimates read long nets short: net5064 of run 5 served both
# sides of a bank column over 165 um of routing (114 um of pin box) and lost
# 266 ps in its wire, with its estimate met. The repair therefore buffers
# every net longer than 100 um, aims 20% inside the slew and capacitance
# limits and keeps 20 ps of setup margin. scan_en is freed for the slew
# repair, as at placement.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
# No buffer removal: with the incremental global route open, removing a
# buffer merges the routes of its two nets, and the router stops with
# GRT-0703 when a pin of the buffer lies off its net's route (70ca8e0's
# slice, run resume_hold_first).
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
set_clock_uncertainty -hold 28 $bank_clock_pins
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_clock_uncertainty -hold $bank_clock_pins
utl::info FLW 78 [format "repaired, on extracted and estimated parasitics: setup %.1f ps, hold %.1f ps at fast, slew and capacitance violations %s" \
  [slack slow max] [slack fast min] [violations]]

# legalize new and resized cells only
# Every cell that the repair left as it was is locked, so the placer moves
# only new and resized cells into free sites.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets that the repair touched
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    dict set changed $name $inst
    incr moved
  }
}
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {![string match FILLER* [lindex $entry 1]] && [$block findInst $name] eq "NULL"} { incr removed }
}
utl::info FLW 71 [format "%d cells new or resized, %d of them moved, %d removed, %d nets touched" \
  [expr {[dict size $changed] - $moved}] $moved $removed [dict size $touched]]

# route again on the kept guides
# Routing only the touched nets failed twice on this slice: with the other
# nets' wires kept, 202 router markers stayed after every iteration (run 4);
# with their guides taken off, the router met a pin without access points in
# each of three rounds and stopped at 2,183 markers (run 5). With every net
# on new global routes it routed clean, but every path moved (run 5, sixth
# form). Here the changed nets get new global routes, every other net keeps
# its guides, and every signal and clock net loses its wires and is routed
# again along its guides.
global_route -end_incremental -congestion_report_file build/tmu_slice/eco_congestion.rpt

# guides that give an M4 to M5 via no legal place
# The first run's markers lay on M4 at the west edges of two bank macros
# (net6035 and u_bank_set.g_queue_bank[3].u_posted.write_data[60] at bank 3's
# unexpected-queue macro, net5477 at bank 4's posted-queue macro). Each net's
# M4 guide ran into the macro and met its M5 guide only over the macro, where
# the macro's supply pins hold M4 from 0.048 um inside its edge and its
# obstruction from 0.1 um, so the via had no legal place inside the guides;
# the route stage's router had placed the same vias west of the edges,
# outside the guides. Every signal net whose M4 and M5 guides meet only
# inside a bank macro gets all its guides one global-routing cell wider on
# every side (65 nets on the first run's ECO).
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
set widened [widen_guides $hemmed]
utl::info FLW 94 "[llength $hemmed] nets meet M5 only inside a bank macro; $widened of their guides widened"

set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
    if {$unguided <= 10} { utl::warn FLW 79 "net [$net getName] has no global route" }
  }
}
if {$unguided > 0} {
  utl::error FLW 80 "$unguided nets have no global route after the incremental global route"
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 73 "$rerouted nets lose their wires"
# checkpoint before the detailed route, for a look at what the router left
write_db build/tmu_slice/eco_placed.odb

# detailed route in rounds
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
# needs an access point among wires that stay (see route_with_access below).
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
# Every detailed route after the session's first starts the router afresh
# with pin_access. The router keeps its design from one run to the next, with
# the last run's markers, and no later run can clear them, so a round's
# report would repeat the markers of the rounds before it.
#
# Pin access computed again with the other nets' wires in place can leave a
# pin of a net that the route must connect without an access point
# (DRT-1231), and the route then stops. In this stage's second round on
# release 1.1's first routed slice, this was the SE pin of
# u_comm_state.g_comm[33].register_state[2], far from any marker, and after
# its net was routed again the SE pin of g_comm[2].register_state[18]; a
# fresh session with the database's access points stopped the same way. The
# late change met the same pins on run 5's slice (eco/slice_eco.tcl). As
# there, the net on that pin of every cell of the same type loses its wires,
# and the route starts again, at most four times.
set ::routed_once 0
proc route_with_access {report iterations} {
  set block [ord::get_db_block]
  set seen [dict create]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {$::routed_once} {
      pin_access
    }
    set ::routed_once 1
    set text ""
    set command [list detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations]
    if {![catch {tee -variable text $command} message]} {
      return
    }
    if {$message ne "DRT-1231" || $attempt == 5} {
      utl::error FLW 89 "detailed route stopped ($message) on attempt $attempt"
    }
    set found 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 90 "no cell of the pin $pin without access point"
      }
      set term [string range $pin [expr {[string last / $pin] + 1}] end]
      set master [$inst getMaster]
      set lost 0
      foreach other [$block getInsts] {
        if {[$other getMaster] eq $master} {
          set net [[$other findITerm $term] getNet]
          if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr lost
          }
        }
      }
      utl::warn FLW 91 "attempt $attempt: pin $pin has no access point; $lost nets on $term of every [$master getName] lose their wires"
      incr found
    }
    if {$found == 0} {
      utl::error FLW 92 "DRT-1231 on attempt $attempt names no new pin"
    }
  }
}

proc route_in_rounds {} {
  set iterations 30
  for {set round 1} {$round <= 3} {incr round} {
    route_with_access build/tmu_slice/eco_drc.rpt $iterations
    set channel [open build/tmu_slice/eco_drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    if {$markers == 0} {
      return
    }
    file copy -force build/tmu_slice/eco_drc.rpt build/tmu_slice/eco_drc_round$round.rpt
    if {$round == 3} {
      utl::warn FLW 82 "$markers router markers after three rounds, see build/tmu_slice/eco_drc.rpt"
      return
    }
    set nets [marker_nets build/tmu_slice/eco_drc.rpt]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set widened [widen_guides $nets]
    utl::warn FLW 81 "round $round: $markers markers, [llength $nets] nets at and beside them lose their wires, $widened of their guides widened"
    set iterations 10
  }
}
route_in_rounds
if {[check_antennas -report_file build/tmu_slice/eco_antenna.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  route_in_rounds
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db build/tmu_slice/eco.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tmu_slice/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/tmu_slice/eco.spef
}
set report [open build/tmu_slice/eco_timing.rpt w]
foreach {corner delay} {slow max fast min slow min} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1]
  puts $report "worst $delay paths at $corner\n$text"
}
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "slew, capacitance and fanout\n$text"
close $report
utl::info FLW 72 [format "after the timing ECO: setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, slew and capacitance violations %s" \
  [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min] [violations]]
report_design_area
