set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# Slew and hold repair on the timing ECO's routed and extracted database
#
# The timing ECO repairs the nets that it changes on placement estimates, and
# their routes can go round a bank column and over the slew limit; its route
# of every net can also leave hold under the repair's margin. This stage
# repairs, on the extracted wires, the nets over their slew or capacitance
# limit, hold under 8 ps at either corner (to 10 ps), and the endpoints of
# paths from the input ports under 16 ps, since the port delays count from
# the register nearest the slice's mean clock arrival, which the flow's and
# sign-off's extractions can find some 6 ps apart. Only new and resized cells
# move, their nets lose their wires, and the router connects them among the
# wires that stay. The stage is a session of its own because a second
# detailed route in the timing ECO's session stops the router, and a
# database with nothing to repair is kept as it is.
#
# flow/tmu_slice/route.mk runs the stage up to three times, each session on
# the one before, since a session's route can take the wires off more nets
# than its repair changed and their new routes can go over the slew limit.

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
set input_db [expr {[info exists ::env(SLEW_INPUT)] ? $::env(SLEW_INPUT) : "build/tmu_slice/eco"}]
set output_db [expr {[info exists ::env(SLEW_OUTPUT)] ? $::env(SLEW_OUTPUT) : "build/tmu_slice/eco"}]
read_db $input_db.odb
set ::clock_tree_built 1
read_sdc constraints/tmu_slice_func.sdc
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $input_db.spef
}

set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M5-M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}]
set bank_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] \
  -filter "name == rclk || name == wclk"]

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
# endpoints of paths from the input ports under the ports' margin
set port_margin 16
proc port_hold_pins {} {
  global port_margin
  set pins {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes $corner \
                    -group_path_count 100 -endpoint_path_count 1 -slack_max $port_margin] {
      set name [get_full_name [$path pin]]
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}
proc summary {} {
  return [format "setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, slew and capacitance violations %s" \
    [slack slow max] [slack fast min] [slack slow min] [violations]]
}

utl::info FLW 160 "after the timing ECO: [summary]"
set hold_floor 8
set port_pins [port_hold_pins]
utl::info FLW 173 "[llength $port_pins] endpoints of paths from the input ports under $port_margin ps of hold"
if {[violations] eq {0 0} && [slack fast min] >= $hold_floor && [slack slow min] >= $hold_floor
    && [llength $port_pins] == 0} {
  if {$output_db ne $input_db} {
    write_db $output_db.odb
    file copy -force $input_db.spef $output_db.spef
  }
  utl::info FLW 161 "no slew or capacitance violation, hold at least $hold_floor ps and $port_margin ps from the ports, database kept"
  exit
}

# repair on the extracted wires
# A net that the repair changes is estimated from its placement until it is
# extracted again; every other net keeps its extraction.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $input_db.spef
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
if {[slack fast min] < $hold_floor || [slack slow min] < $hold_floor} {
  set_clock_uncertainty -hold 28 $bank_clock_pins
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 10
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_clock_uncertainty -hold $bank_clock_pins
}
set port_pins [port_hold_pins]
if {[llength $port_pins]} {
  set mends 0
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  foreach pin $port_pins {
    # names stay unique over the stage's sessions
    while {[$block findInst port_hold[incr mends]] ne "NULL"} {}
    set name port_hold$mends
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name $name -net_name $name
  }
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $input_db.spef
  }
  utl::info FLW 174 "hold from the input ports: [llength $port_pins] endpoints under $port_margin ps took a delay cell each"
}
utl::info FLW 162 "repaired, on extracted and estimated parasitics: [summary]"

# legalize new and resized cells only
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
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 163 "[dict size $changed] cells new or resized, [dict size $touched] nets lose their wires"

# wires that end on a pin at the edge of a routing window (flow/tmu_slice/
# pin_edges.tcl)
source flow/tmu_slice/pin_edges.tcl
set edge_nets [edge_pin_nets]
foreach net $edge_nets {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 178 "[llength $edge_nets] nets end a wire on a pin at the edge of a global-routing cell and lose their wires"

# route the nets without wires
# As in the late change: the global router gives every net new guides, and
# the detailed router lays track assignments over every net that has guides,
# so the nets that keep their wires lose their guides first. Each run of the
# detailed router below follows a global route of its own, since a run that
# stops takes the wires off more nets.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
#
# The nets to route get the timing ECO's guide treatment (flow/tmu_slice/
# guides.tcl): those whose M4 and M5 guides meet only inside a bank macro,
# and the nets at and beside an earlier run's markers, get guides one
# global-routing cell wider, since a net that enters a bank pin on M4 inside
# a one-cell guide can be left shorted to the macro's edge.
source flow/tmu_slice/guides.tcl
set marked {}
proc guide_unrouted {} {
  global block output_db marked
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $output_db\_congestion.rpt
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  set hemmed [hemmed_nets]
  set widened [widen_guides $hemmed]
  set others {}
  foreach net $marked {
    if {$net ni $hemmed && [llength [$net getGuides]] > 0} {
      lappend others $net
    }
  }
  incr widened [widen_guides $others]
  utl::info FLW 177 "[llength $hemmed] nets meet M5 only inside a bank macro, [llength $others] more at earlier markers; $widened of their guides widened"
}

# Should the router still stop with DRT-1231 on a pin that it finds without
# access point, the net on that pin loses its wires and it runs again, at
# most seven times more. Markers left after a run take the wires off the nets
# at and beside them once more, up to three runs; markers after the third
# stop the stage.
set seen [dict create]
set runs 0
for {set attempt 1} {$attempt <= 8} {incr attempt} {
  guide_unrouted
  if {$attempt > 1} {
    pin_access
  }
  set text ""
  set command [list detailed_route -output_drc $output_db\_slew_drc.rpt -verbose 1 -droute_end_iter 10]
  if {[catch {tee -variable text $command} message]} {
    if {$message ne "DRT-1231"} {
      utl::error FLW 164 "detailed route stopped ($message) on attempt $attempt"
    }
    set found 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 165 "no cell of the pin $pin without access point"
      }
      set term [string range $pin [expr {$cut + 1}] end]
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 165 "no net on the pin $pin without access point"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 166 "attempt $attempt: pin $pin has no access point; its net [$net getName] loses its wires"
      incr found
    }
    if {$found == 0} {
      utl::error FLW 167 "DRT-1231 on attempt $attempt names no new pin"
    }
    continue
  }
  incr runs
  set channel [open $output_db\_slew_drc.rpt]
  set report [read $channel]
  close $channel
  set markers [regexp -all {violation type} $report]
  if {$markers == 0} {
    break
  }
  if {$runs == 3} {
    # the last route of the slice: a marker left here is a short or a
    # spacing error in the GDS
    utl::error FLW 168 "$markers router markers after three runs, see $output_db\_slew_drc.rpt"
  }
  set lost 0
  foreach net [marker_nets $output_db\_slew_drc.rpt] {
    if {$net ni $marked} {
      lappend marked $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr lost
    }
  }
  utl::warn FLW 169 "run $runs: $markers markers, $lost nets at and beside them lose their wires"
}
if {$attempt > 8} {
  utl::error FLW 170 "detailed route did not end in eight attempts"
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $output_db.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_db.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_db.spef
}
utl::info FLW 171 "after the slew repair: [summary]"
