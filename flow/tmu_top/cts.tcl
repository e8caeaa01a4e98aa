source flow/tmu_top/libraries.tcl
read_libraries {slow fast}
read_db $build/place.odb
read_sdc constraints/tmu_top_func.sdc
source $platform/setRC.tcl
set_upper_layer_rc

set block [ord::get_db_block]
set slices [check_slices $block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}]

# clock tree
# The slice clock pins carry the slice's own insertion delay in its timing
# view (min and max clock tree path), and the tree builder puts them on a
# branch of their own that arrives that much earlier than the spine's
# registers. The platform's clock wire estimate is 51 ohm/um and the tree runs
# on M5 at 19, so the estimate follows the layer.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# The tree builder leaves its buffers where it puts them, and the later
# legalisation can move them by several picoseconds of arrival, so the tree
# and each round of delay stages below are legalised before they are measured.
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/tmu_top_func.sdc
slice_hold_derate $block
estimate_parasitics -placement
worst_slack -max

# slice interfaces
# The tree builder balances the spine registers to a slice's clock pin plus
# the view's max clock tree path (the slice's latest register), and it leaves
# the gated branches of one interface far apart. The spine registers at each
# slice's ports are balanced here at both corners to the slice's mean register
# arrival and to every slice register that they meet across a port: each
# slice clock pin takes BUFx12 stages while a stage brings the furthest of the
# slice's spine registers nearer, then a branch whose registers are still over
# 12 ps early takes stages of its own, at its clock gate or at its registers'
# clock pins. The 12 ps leave room for routing, which brings the slice clock
# pins a few picoseconds earlier than placement parasitics do.
#
# One stage moves all the registers of a branch, and the slice registers that
# they meet can lie far apart, so a stage is taken only where it leaves the
# branch nearer once routed: a register after its slice's mean, or a slice
# register that it meets, counts 11 ps later. The registers of a branch left
# whole that are still over 12 ps early take stages at their own clock pins,
# one for each leaf net, under the same rule.
proc balance_point {register} {
  global block
  set iterm [[$block findInst $register] findITerm CLK]
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return [list leaf [[$iterm getNet] getName]]
}

# the range of a branch's registers at each corner against their slices'
# means and the slice registers that they meet across a port
proc point_range {members references} {
  global partners
  set range {}
  foreach corner {slow fast} {
    set lows {}
    set highs {}
    foreach member $members {
      lassign $member register slice
      set offset [expr {[clock_arrival $register/CLK $corner] - [dict get $references $slice $corner]}]
      lassign [partner_range $partners $register $slice $corner] first last
      lappend lows [expr {$offset - $last}]
      lappend highs [expr {$offset - $first}]
    }
    lappend range [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]
  }
  return $range
}

# the largest distance after some more stages once routed, when routing
# brings the slice registers up to 11 ps earlier
proc routed_distance {range stages} {
  global stage_delay
  lassign $range slow_low slow_high fast_low fast_high
  set late [expr {max($slow_high + $stages * [dict get $stage_delay slow], $fast_high + $stages * [dict get $stage_delay fast])}]
  return [expr {max($late + 11.0, [distance $range $stages])}]
}

# the largest distance after some more stages
proc distance {range stages {early_limit 1e9}} {
  global stage_delay
  lassign $range slow_low slow_high fast_low fast_high
  set slow [expr {$stages * [dict get $stage_delay slow]}]
  set fast [expr {$stages * [dict get $stage_delay fast]}]
  set early [expr {min($early_limit, max(-($slow_low + $slow), -($fast_low + $fast)))}]
  return [expr {max($slow_high + $slow, $fast_high + $fast, $early)}]
}

set points {}
foreach inst $slices {
  foreach register [interface_registers $inst] {
    dict lappend points [balance_point $register] [list $register [$inst getName]]
  }
}
set partners [partner_offsets $slices]
set stage_delay {slow 22.0 fast 13.0}
set tolerance 12.0
set member_stages 0
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_stages {}
foreach inst $slices {
  dict set pin_stages [$inst getName] 0
}
set point_stages {}
for {set round 0} {$round < 16} {incr round} {
  set references {}
  foreach inst $slices {
    foreach corner {slow fast} {
      dict set references [$inst getName] $corner [slice_arrival $inst $corner]
    }
  }

  # A branch that is early by more than the tolerance is moved later on its
  # own, so the slice clock pins count it at the tolerance.
  set ranges {}
  set now [dict map {slice stages} $pin_stages {expr {0.0}}]
  set later $now
  dict for {point members} $points {
    set range [point_range $members $references]
    dict set ranges $point $range
    foreach slice [lsort -unique [lmap member $members {lindex $member 1}]] {
      dict set now $slice [expr {max([dict get $now $slice], [distance $range 0 $tolerance])}]
      dict set later $slice [expr {max([dict get $later $slice], [distance $range -1 $tolerance])}]
    }
  }

  # the slice clock pins, and the stage's delay measured on the way
  set before {}
  dict for {slice distance} $now {
    if {[dict get $later $slice] >= $distance - 0.5 || [dict size $point_stages]} continue
    foreach corner {slow fast} {
      dict set before $slice $corner [clock_arrival $slice/clk $corner]
    }
    set stage [dict get $pin_stages $slice]
    set box [[[$block findInst $slice] findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set x [expr {$x < ([$die xMin] + [$die xMax]) / 2.0 ? $x + 2.0 * $dbu : $x - 2.0 * $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [sta::find_pin $slice/clk] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name ${slice}_clock_delay$stage -net_name ${slice}_clock_delay$stage
    dict set pin_stages $slice [incr stage]
  }
  if {[dict size $before]} {
    detailed_placement
    estimate_parasitics -placement
    worst_slack -max
    foreach corner {slow fast} {
      set delays {}
      dict for {slice arrivals} $before {
        lappend delays [expr {[clock_arrival $slice/clk $corner] - [dict get $arrivals $corner]}]
      }
      dict set stage_delay $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    continue
  }

  # then the early branches
  set added 0
  set staged {}
  dict for {point members} $points {
    set range [dict get $ranges $point]
    if {[distance $range 0] <= $tolerance || [distance $range 1] >= [distance $range 0] - 0.5
        || [routed_distance $range 1] >= [routed_distance $range 0] - 0.5} continue
    dict set staged $point 1
    lassign $point kind name
    if {$kind eq "gate"} {
      set pins [list [sta::find_pin $name/CLK]]
      set cells [list $name]
    } else {
      set pins [lmap member $members {sta::find_pin [lindex $member 0]/CLK}]
      set cells [lmap member $members {lindex $member 0}]
    }
    set xs {}
    set ys {}
    foreach cell $cells {
      lassign [[$block findInst $cell] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set stage [expr {[dict exists $point_stages $point] ? [dict get $point_stages $point] : 0}]
    dict set point_stages $point [expr {$stage + 1}]
    set index [lsearch -exact [dict keys $point_stages] $point]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name clock_balance_${index}_$stage -net_name clock_balance_${index}_$stage
    incr added
  }

  # and the early registers of the branches left whole
  set leaves {}
  dict for {point members} $points {
    if {[dict exists $staged $point] || [distance [dict get $ranges $point] 0] <= $tolerance} continue
    # a register at two slices is one member for each
    set by_register {}
    foreach member $members {
      dict lappend by_register [lindex $member 0] $member
    }
    dict for {register own} $by_register {
      set range [point_range $own $references]
      if {[distance $range 0] <= $tolerance || [distance $range 1] >= [distance $range 0] - 0.5
          || [routed_distance $range 1] >= [routed_distance $range 0] - 0.5} continue
      dict lappend leaves [[[[$block findInst $register] findITerm CLK] getNet] getName] $register
    }
  }
  dict for {net registers} $leaves {
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [[$block findInst $register] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap register $registers {sta::find_pin $register/CLK}] \
      -location [list $x $y] -buffer_name clock_balance_member_$member_stages -net_name clock_balance_member_$member_stages
    incr member_stages
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
}
dict for {slice stages} $pin_stages {
  utl::info FLW 48 "$slice: $stages delay stages on the clock pin"
}
set count 0
dict for {point stages} $point_stages {
  incr count $stages
}
utl::info FLW 49 "[dict size $points] balance points, [dict size $point_stages] of them delayed by $count stages in all, and $member_stages stages at the registers of branches left whole"

# the slice ports right after the balancing, for comparison with the figures
# after the repair below
set balancing [open $build/cts_balancing.rpt w]
check_interfaces $slices $balancing "after the balancing" 181
close $balancing

# top port registers
# Sign-off holds the registers at the top's own ports within 62.5 ps of the
# mean clock arrival of all the level's registers, which the slices' registers
# make, and the tree builder leaves the port registers well before that mean.
# Port registers more than 20 ps before the slices' mean at the slow corner,
# and not at a slice interface, take a BUFx12 stage at their own clock pins,
# one stage a round and one for each leaf net, while the stage leaves them
# within 20 ps after that mean.
proc top_port_registers {} {
  global block
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]
        lappend registers {*}[port_registers $next]
      }
    }
  }
  return [lsort -unique $registers]
}
set interface {}
foreach inst $slices {
  foreach register [interface_registers $inst] {
    dict set interface $register 1
  }
}
set port_registers [top_port_registers]
if {[llength $port_registers] < 100} {
  utl::error FLW 68 "found [llength $port_registers] top port registers"
}
set port_tolerance 20.0
set port_stages 0
worst_slack -max
for {set round 0} {$round < 4} {incr round} {
  set offsets {}
  # OpenSTA passes no edge through a clock gate whose enable is held at 1,
  # so registers behind one have no arrival here; they are left as they are.
  set untimed 0
  foreach register $port_registers {
    if {[catch {clock_arrival $register/CLK slow} arrival]} {
      incr untimed
      continue
    }
    dict set offsets $register $arrival
  }
  if {[dict size $offsets] < 100} {
    utl::error FLW 69 "[dict size $offsets] top port registers with a clock arrival"
  }
  set mean 0.0
  foreach inst $slices {
    set mean [expr {$mean + [slice_arrival $inst slow]}]
  }
  set mean [expr {$mean / [llength $slices]}]
  set latest [expr {[tcl::mathfunc::max {*}[dict values $offsets]] - $mean}]
  set early [dict create]
  dict for {register arrival} $offsets {
    set offset [expr {$arrival - $mean}]
    if {$offset < -$port_tolerance && $offset + [dict get $stage_delay slow] < $port_tolerance
        && ![dict exists $interface $register]} {
      set leaf [[[[$block findInst $register] findITerm CLK] getNet] getName]
      dict lappend early $leaf $register
    }
  }
  utl::info FLW 66 [format "top port registers, round %d: %d registers (%d without an arrival), %+.1f to %+.1f ps from the slices' mean at slow, %d leaves early" \
    $round [llength $port_registers] $untimed [expr {[tcl::mathfunc::min {*}[dict values $offsets]] - $mean}] $latest [dict size $early]]
  if {[dict size $early] == 0} break
  dict for {leaf registers} $early {
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [[$block findInst $register] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap register $registers {sta::find_pin $register/CLK}] \
      -location [list $x $y] -buffer_name clock_port_balance_$port_stages -net_name clock_port_balance_$port_stages
    incr port_stages
  }
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
}
utl::info FLW 67 "top port registers: $port_stages delay stages"

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc negative_slack {corner delay} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
}
utl::info FLW 45 [format "before repair: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [slack slow max] [slack fast min] [slack slow min]]

# timing repair, hold at both corners
# The kit's delay cells are freed for hold alone. Hold is repaired to a 20 ps
# margin, because the routed and extracted top read up to 10 ps less than at
# global route, and flat timing across both levels up to 6 ps less again than
# the top with its slice views (paths from a slice output read with the
# early derate of slice_hold_derate). That margin takes about 8,600 hold buffers,
# over the repair's default limit of a fifth of the instances.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
mend_hold 20 -placement
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
check_slices $block
check_supplies $block 46

# timing after the tree, placement parasitics
estimate_parasitics -placement
set report [open $build/cts_timing.rpt w]
foreach {corner delay} {slow max fast min slow min} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1]
  puts $report "worst $delay paths at $corner\n$text"
}
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "slew, capacitance and fanout\n$text"
close $report
utl::info FLW 47 [format "after repair: setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min]]
report_design_area

# arrivals at the slice interfaces, held to 30 ps
set report [open $build/cts_clock.rpt w]
foreach corner {slow fast} {
  tee -variable text -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
  puts $report "skew at $corner\n$text"
  tee -variable text -quiet [list report_clock_latency -scenes $corner -digits 1]
  puts $report "latency at $corner\n$text"
}
check_interfaces $slices $report "after the tree" 43 44
close $report

write_db $build/cts.odb
