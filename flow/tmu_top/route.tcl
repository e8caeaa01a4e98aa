source flow/tmu_top/libraries.tcl
source flow/route_lock.tcl
read_libraries {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tmu_top_func.sdc
source $platform/setRC.tcl
set_upper_layer_rc

set block [ord::get_db_block]
check_slices $block
# the flow's hold reading of the slice outputs, also in this stage's reports
slice_hold_derate $block
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}]

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc negative_slack {corner delay} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
}
proc write_timing_report {file} {
  set report [open $file w]
  foreach {corner delay} {slow max fast min slow min} {
    tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
      -fields {slew cap fanout} -digits 1]
    puts $report "worst $delay paths at $corner\n$text"
  }
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts $report "slew, capacitance and fanout\n$text"
  close $report
}
proc overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# routing layers
# Signals route up to M7, clocks from M4. The reserved M6 bands are routing
# obstructions from the floorplan and stay in the database, so neither router
# enters them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router takes the tree's non-default rules off one net at a time while
# it meets overflow, each after a full round of iterations, so they go now.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build/route_congestion.rpt
utl::info FLW 50 "global route: [overflow $build/route_congestion.rpt] congested regions"

# repair on global route parasitics, hold to the same margin as after the
# clock tree
estimate_parasitics -global_routing
utl::info FLW 51 [format "global route: setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast" \
  [slack slow max] [negative_slack slow max] [slack fast min]]

# late balance points
# The tree stage sets the delay stages on placement parasitics, and some
# points route late: on run 5's slice views u_reset.reset_n and
# g_lane[0].u_referral_buffer.credit came 33 and 28 ps after their slice's
# mean at global route, and 39 and 37 ps after routing. A point whose
# registers come more than 21 ps after their slice's mean, or after a slice
# register that they meet across a port, at SS loses its last delay stage,
# where that leaves it nearer to both. The 21 ps leave the 6 to 9 ps that
# detailed routing added to those two within the 30 ps.
proc last_stage {register} {
  global block
  set net [[[$block findInst $register] findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match clock_balance_* [$inst getName]]} {
      return [$inst getName]
    }
    if {[string match ICG* $master]} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clock_balance_* [[$driver getInst] getName]]} {
        return [[$driver getInst] getName]
      }
      return ""
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}
set slices [check_slices $block]
set partners [partner_offsets $slices]
set stages {}
foreach inst $slices {
  set inside [slice_arrival $inst slow]
  foreach register [interface_registers $inst] {
    set stage [last_stage $register]
    if {$stage eq ""} continue
    set offset [expr {[clock_arrival $register/CLK slow] - $inside}]
    lassign [partner_range $partners $register [$inst getName] slow] first last
    set late [expr {$offset - $first}]
    set early [expr {$last - $offset}]
    if {[dict exists $stages $stage]} {
      lassign [dict get $stages $stage] known_late known_early
      set late [expr {max($late, $known_late)}]
      set early [expr {max($early, $known_early)}]
    }
    dict set stages $stage [list $late $early]
  }
}
set trimmed {}
dict for {stage distances} $stages {
  lassign $distances late early
  if {$late > 21.0 && $early + 22.0 < $late} {
    lappend trimmed $stage
  }
}
if {[llength $trimmed]} {
  global_route -start_incremental
  remove_buffers {*}$trimmed
  global_route -end_incremental
  estimate_parasitics -global_routing
}
utl::info FLW 58 "global route: [llength $trimmed] late balance points lose a delay stage"

repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
mend_hold 20 -global_routing
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
check_placement -verbose
check_slices $block

# judged at global route
# Detailed routing starts only without overflow and with setup within 50 ps,
# since the router does not mend either.
estimate_parasitics -global_routing
write_timing_report $build/route_global_timing.rpt
set report [open $build/route_global_clock.rpt w]
check_interfaces [check_slices $block] $report "global route" 57
close $report
set congested [overflow $build/route_congestion_repair.rpt]
set setup [slack slow max]
utl::info FLW 52 [format "after repair: %d congested regions, setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  $congested $setup [negative_slack slow max] [slack fast min] [slack slow min]]
write_db $build/route_global.odb
if {$congested > 0 || $setup < -50.0} {
  utl::error FLW 53 "global route left $congested congested regions and $setup ps of setup slack"
}

# antennas
# The kit has no antenna rules, so both checks find nothing; they stay for
# the router's own rules.
check_antennas -report_file $build/route_antenna_global.rpt

# detailed route, one on the machine at a time (flow/route_lock.tcl)
route_lock
detailed_route -output_drc $build/route_drc.rpt -verbose 1
if {[check_antennas -report_file $build/route_antenna.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  # a fresh router, since it keeps the first run's markers in its report
  pin_access
  detailed_route -output_drc $build/route_drc.rpt -verbose 1
}

write_db $build/route_detail.odb

# fill
# Plain fillers only, in every threshold flavour: decap cells placed after
# routing can break the spacing to signal wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_supplies $block 55
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/route.odb

# timing on extracted parasitics
# The extraction drops the router's patches, so it follows the write. The
# slices count by their timing views only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
write_timing_report $build/route_timing.rpt
utl::info FLW 54 [format "routed: setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min]]
report_design_area

# arrivals at the slice interfaces, before the clock balance stage
# (flow/tmu_top/balance.tcl) brings them within its target on this
# extraction and holds them to 30 ps
set report [open $build/route_clock.rpt w]
check_interfaces [check_slices $block] $report "routed" 56
close $report
