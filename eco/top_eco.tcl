set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set frozen [setting ECO_FROZEN_TOP build/tmu_top/final.odb]
set eco [setting ECO_TOP_BUILD build/eco/tmu_top]
file mkdir $eco

# parasitics of the frozen top, in a session of their own
# Extraction rewrites the routed wires without the router's patches (1.4
# million wire entries fall to 0.26 million on the top), so no database may be
# written after it in the same session.
if {[setting ECO_TOP_STEP ""] eq "parasitics"} {
  read_db $frozen
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/frozen.spef
  utl::info FLW 120 "frozen top $frozen extracted to $eco/frozen.spef"
  exit
}

# the ECO slice's views in place of the frozen slice's
set slice_gds [setting ECO_SLICE_GDS build/eco/tmu_slice/final.gds]
set ::env(SLICE_VIEWS) [setting ECO_SLICE_VIEWS build/eco/tmu_slice/views]
source flow/tmu_top/libraries.tcl
read_libraries {slow fast}
read_db $frozen
set block [ord::get_db_block]
check_slices $block

# slice abstract against the frozen master
# The frozen top was placed and routed against the slice master in its
# database, so the ECO slice's LEF must give exactly its outline, pins and
# obstructions. The LEF is read into a database of its own. A pin's use is
# left out, since the top's clock tree marks the master's clk pin as a clock.
proc microns {value dbu} {
  return [format %.4f [expr {double($value) / $dbu}]]
}
proc shape {box dbu} {
  set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
  return [list $layer [microns [$box xMin] $dbu] [microns [$box yMin] $dbu] \
    [microns [$box xMax] $dbu] [microns [$box yMax] $dbu]]
}
proc abstract {master dbu} {
  lassign [$master getOrigin] x y
  set items [dict create]
  dict set items outline [list [$master getType] [microns [$master getWidth] $dbu] \
    [microns [$master getHeight] $dbu] [microns $x $dbu] [microns $y $dbu]]
  dict set items obstructions [lsort [lmap box [$master getObstructions] {shape $box $dbu}]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [shape $box $dbu]
      }
    }
    dict set items "pin [$mterm getName]" [list [$mterm getIoType] [lsort $shapes]]
  }
  return $items
}
set slice_lef $slice_views/tmu_slice.lef
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $platform/lef/asap7_tech_1x_201209.lef
set lef_master [[odb::read_lef $lef_db $slice_lef] findMaster tmu_slice]
set frozen_master [[ord::get_db] findMaster tmu_slice]
if {$lef_master eq "NULL" || $frozen_master eq "NULL"} {
  utl::error FLW 121 "no tmu_slice master in $slice_lef or in $frozen"
}
set expected [abstract $frozen_master [$block getDbUnitsPerMicron]]
set found [abstract $lef_master [[$lef_db getTech] getDbUnitsPerMicron]]
set differences 0
foreach item [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set old [expr {[dict exists $expected $item] ? [dict get $expected $item] : "none"}]
  set new [expr {[dict exists $found $item] ? [dict get $found $item] : "none"}]
  if {$old ne $new} {
    incr differences
    if {$differences <= 10} {
      utl::warn FLW 122 "slice LEF, $item: [string range $new 0 200], frozen [string range $old 0 200]"
    }
  }
}
if {$differences > 0} {
  utl::error FLW 123 "$slice_lef differs from the frozen tmu_slice master ($differences differences)"
}
utl::info FLW 124 "slice LEF: outline, obstructions and [expr {[dict size $found] - 2}] pins as frozen"

# constraints and parasitics as the top's route stage reads them
set ::clock_tree_built 1
read_sdc constraints/tmu_top_func.sdc
source $platform/setRC.tcl
set_upper_layer_rc
foreach corner {slow fast} {
  read_spef -corner $corner $eco/frozen.spef
}

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc timing_summary {} {
  return [format "setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, %d slew and %d capacitance violations" \
    [slack slow max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
    [slack fast min] [slack slow min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
utl::info FLW 125 "frozen top on the ECO slice's views: [timing_summary]"

# The views call for a repair only where the top misses timing or a limit.
set repair [expr {[slack slow max] < 0.0 || [slack fast min] < 0.0 || [slack slow min] < 0.0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
set added 0
set resized 0
set moved 0
set touched [dict create]

if {$repair} {
  # Fill goes out so that new cells find free sites, and is put back after
  # routing, each filler as it was unless a new cell stands on it.
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
    }
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # global routes of the nets that the repair changes
  # The global router follows every change from here on and routes the
  # changed nets again at the end. Buffers inserted without it open crash in
  # its net callback.
  # The incremental global router gives a changed net no guides where the
  # kept nets have none, as on a top whose clock balance stage cleared them,
  # so such a top is first routed globally whole (flow/tmu_top/wires.tcl).
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  source flow/tmu_top/wires.tcl
  ensure_guides $eco/congestion_full.rpt
  global_route -start_incremental

  # repair by buffering
  # Changed nets are estimated from their Steiner trees, every other net keeps
  # its extracted parasitics. dont_touch on the frozen cells would leave hold
  # repair no load pin to buffer (RSZ-3015), so setup repair is held to buffer
  # moves instead, and a frozen cell that repair_design resizes gets its
  # frozen master back.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/frozen.spef
  }
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}]
  repair_design
  repair_timing -setup -sequence buffer,split -skip_last_gasp -repair_tns 100

  # hold by a delay cell in front of each failing register pin
  # repair_timing -hold added no cell on a net driven by a slice pin and left
  # that net without its wires, so each failing pin gets a delay cell, as in
  # the route stage, where its setup slack allows one. The frozen nets take
  # their extracted parasitics again after each round. The pins are collected
  # before any other query, which would free the timer's paths.
  set mends 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold_mend(\d+)$} [$inst getName] -> index]} {
      set mends [expr {max($mends, $index)}]
    }
  }
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  for {set round 0} {$round < 4} {incr round} {
    set ends [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                           -slack_max 0.0] {$path pin}]
    set pins {}
    foreach pin $ends {
      if {![$pin is_top_level_port] && [get_property $pin slack_max] > 150.0} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set name hold_mend[incr mends]
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name $name
    }
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $eco/frozen.spef
    }
    utl::info FLW 141 "hold, round [expr {$round + 1}]: [llength $pins] failing pins took a delay cell each"
  }
  set restored 0
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 1]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $entry 1]]
      incr restored
    }
  }
  if {$restored > 0} {
    utl::warn FLW 140 "$restored frozen cells resized by the repair keep their frozen masters"
  }
  utl::info FLW 126 "repaired, on extracted and estimated parasitics: [timing_summary]"

  # new cells into free sites, every frozen cell locked
  set new [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set new $name $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added [dict size $new]
  if {$added > 0} {
    set_placement_padding -instances [get_cells [dict keys $new]] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_slices $block

  set removed 0
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
      continue
    }
    if {[lindex $entry 0] ne [$inst getLocation]} {
      incr moved
      dict set new $name $inst
    }
    if {[lindex $entry 1] ne [[$inst getMaster] getName]} {
      incr resized
      dict set new $name $inst
    }
  }
  dict for {name inst} $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  utl::info FLW 127 "$added cells added, $resized resized, $moved frozen cells moved, $removed removed, [dict size $touched] nets touched"

  # route the touched nets
  # The detailed router lays track assignments over every net that has
  # guides, so the nets that keep their wires lose their guides first.
  global_route -end_incremental -congestion_report_file $eco/congestion.rpt
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }

  # A net whose kept wire ends on one of its pins at a routing-window edge
  # would stop the router with DRT-1231 (flow/tmu_slice/pin_edges.tcl), so it
  # loses its wires as well.
  source flow/tmu_slice/pin_edges.tcl
  foreach net [edge_pin_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }

  # The top's detailed route takes about 15 GB: it runs as the only detailed
  # route on the machine (flow/route_lock.tcl) and starts only once that much
  # memory is free.
  source flow/route_lock.tcl
  route_lock
  while {1} {
    set channel [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+) kB} [read $channel] -> available
    close $channel
    if {$available >= 16 * 1048576} {
      break
    }
    utl::warn FLW 128 [format "%.1f GB free, waiting for 16 GB" [expr {$available / 1048576.0}]]
    after 180000
  }

  # A round that stops on a pin without access points (DRT-1231) or leaves
  # markers takes the wires off those nets, and the router runs again.
  set rerouted [dict keys $touched]
  for {set round 1} {$round <= 3} {incr round} {
    set text ""
    set nets {}
    # later rounds start the router afresh, which otherwise keeps the last
    # round's markers in its report
    if {$round > 1} {
      pin_access
    }
    if {[catch {tee -variable text [list detailed_route -output_drc $eco/drc.rpt -verbose 1 -droute_end_iter 10]} message]} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {[llength $pins] == 0 || $round == 3} {
        utl::error FLW 129 "detailed route failed in round $round: $message"
      }
      foreach {line pin} $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        lappend nets [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      }
    } else {
      set channel [open $eco/drc.rpt]
      set markers [read $channel]
      close $channel
      if {![regexp {violation type} $markers]} {
        break
      }
      if {$round == 3} {
        utl::error FLW 130 "[regexp -all {violation type} $markers] router markers after three rounds, see $eco/drc.rpt"
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
    utl::warn FLW 131 "round $round: [llength $nets] nets lose their wires and are routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  check_wires [lmap name [lsort -unique $rerouted] {$block findNet $name}] 198
  if {[check_antennas -report_file $eco/antenna.rpt]} {
    utl::error FLW 132 "the routed ECO breaks antenna rules, see $eco/antenna.rpt"
  }
  utl::info FLW 133 "[llength [lsort -unique $rerouted]] nets routed again"

  # fill as it was, where the new cells left it free
  # The filler placer does not see fillers made by script, so the sites that a
  # new cell leaves of a filler get one-site fillers of the same flavour.
  foreach filler $fill {
    lassign $filler name master orient x y
    set covered {}
    dict for {cell inst} $new {
      set box [$inst getBBox]
      if {[$box yMin] == $y && $x < [$box xMax] && $x + [$master getWidth] > [$box xMin]} {
        lappend covered $box
      }
    }
    if {[llength $covered] == 0} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    regexp {_ASAP7_75t_(\S+)$} [$master getName] -> flavour
    set site [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
    for {set left $x} {$left < $x + [$master getWidth]} {incr left [$site getWidth]} {
      set free 1
      foreach box $covered {
        if {$left < [$box xMax] && $left + [$site getWidth] > [$box xMin]} {
          set free 0
        }
      }
      if {$free} {
        set inst [odb::dbInst_create $block $site ${name}_$left]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# final database and DEF
check_supplies $block 134
write_db $eco/final.odb
write_def $eco/final.def

# timing after the repair, on parasitics extracted after the write
if {$repair} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/final.spef
  }
}
set report [open $eco/timing.rpt w]
foreach {corner delay} {slow max fast min slow min} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1]
  puts $report "worst $delay paths at $corner\n$text"
}
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "slew, capacitance and fanout\n$text"
close $report
utl::info FLW 135 [format "top ECO: %d cells added, %d resized, %d moved, %d nets touched, setup %.1f ps at SS, hold %.1f ps at FF" \
  $added $resized $moved [dict size $touched] [slack slow max] [slack fast min]]

# stream with the ECO slice's layout
# Relative LEF paths in the KLayout technology would count from the DEF's
# folder, so they are given whole.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs [file normalize $slice_lef]
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set entries ""
foreach lef $lefs {
  append entries "<lef-files>$lef</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology] != 1} {
  utl::error FLW 136 "no LEF entry in the platform's KLayout technology"
}
set channel [open $eco/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

if {![file exists $slice_gds]} {
  utl::error FLW 137 "no slice layout $slice_gds"
}
set cells {}
foreach vt {L R SL} {
  lappend cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend cells $slice_gds
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
if {[catch {
  exec klayout -zz -rd design_name=tmu_top -rd in_def=$eco/final.def \
    -rd in_files=$cells -rd seal_file= -rd layer_map= \
    -rd tech_file=$eco/klayout.lyt -rd out_file=$eco/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $eco/final_gds.log
} message]} {
  file delete $eco/final.gds
  utl::error FLW 138 "GDS merge failed, see $eco/final_gds.log: $message"
}
set channel [open $eco/final_gds.log]
set stream_log [read $channel]
close $channel
utl::info FLW 139 "GDS: slice layout from $slice_gds, [regexp -all {ignored. Matches GDS_ALLOW_EMPTY} $stream_log] bank masters without layout"

# picture last, since the viewer takes over the log
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $eco/final.png
