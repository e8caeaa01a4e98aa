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

# guides and router markers: widen_guides, hemmed_nets, marker_nets
source flow/tmu_slice/guides.tcl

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
  file copy -force build/tmu_slice/route.spef build/tmu_slice/timing_eco.spef
  file copy -force build/tmu_slice/route_timing.rpt build/tmu_slice/eco_timing.rpt
  write_db build/tmu_slice/timing_eco.odb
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

# guides that give an M4 to M5 via no legal place (hemmed_nets): every
# signal net whose M4 and M5 guides meet only inside a bank macro gets all
# its guides one global-routing cell wider on every side (65 nets on the
# first run's ECO).
set hemmed [hemmed_nets]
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
write_db build/tmu_slice/timing_eco.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/tmu_slice/timing_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/tmu_slice/timing_eco.spef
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
