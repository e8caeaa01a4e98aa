source flow/tmu_top/libraries.tcl
source flow/route_lock.tcl
source flow/tmu_slice/pin_edges.tcl
source flow/tmu_top/wires.tcl

# Clock balance on the routed clock
#
# The tree stage sets the delay stages of the slice ports on placement
# parasitics and the route stage judges them on global-route parasitics, and
# the detailed route brings the slice clock pins and the spine registers
# earlier by different amounts: on the seventh run's slice each slice's mean
# register arrival came 20 to 38 ps earlier from global route to the routed
# extraction and its spine registers 27 to 29 ps, so the 26.1 ps across the
# slice ports at global route became 32.9 ps. This stage reads the routed
# top on its extraction and resizes clock buffers on the paths of the
# registers that lie furthest apart across a port until every distance is
# within the stage's target, each change taken only where it brings the
# worst distance nearer, or the others without making it worse. The resized
# buffers are legalised with every other cell locked, their nets lose their
# wires and are routed again, and the result is extracted and measured.
#
# make runs the stage twice: the first round reads route.odb, the second
# the first round's database, and only the second stops on a distance over
# 30 ps (FLW 59). A round whose input is within 29 ps writes its input again
# unchanged.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input [setting BALANCE_INPUT route]
set output [setting BALANCE_OUTPUT balance]
set final_round [expr {[setting BALANCE_FINAL 1] == 1}]
# A round changes nothing where its input is within 29 ps, since each
# reroute moves the distances by a few picoseconds either way: in the eighth
# run the second round took the first round's 28.3 ps to 26.1 ps on its
# estimate and to 32.4 ps once routed. Where it acts, it aims at 26 ps.
set act_above 29.0
set target 26.0

read_libraries {slow fast}
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc constraints/tmu_top_func.sdc
source $platform/setRC.tcl
set_upper_layer_rc
set block [ord::get_db_block]
set slices [check_slices $block]
slice_hold_derate $block
foreach corner {slow fast} {
  read_spef -corner $corner $build/$input.spef
}

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc timing_summary {} {
  return [format "setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
    [slack slow max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
    [slack fast min] [slack slow min]]
}

# a figure at the slice clock pin's slew, from values at two slews
proc interpolate {values slew} {
  lassign [lsort -real [dict keys $values]] low high
  return [expr {[dict get $values $low] + ($slew - $low) / double($high - $low) \
    * ([dict get $values $high] - [dict get $values $low])}]
}

# the slice ports, read once
# For each slice, each port with the spine registers at it and the slice
# registers behind it with their latencies from the clock pin by slew, as
# report_interfaces (flow/tmu_top/libraries.tcl) finds them.
set latencies [slice_port_latencies]
set model {}
set means {}
foreach corner {slow fast} {
  dict set means $corner [slice_means $corner]
}
foreach inst $slices {
  set slice [$inst getName]
  set ports {}
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $port in {clk scan_en}} continue
    set spine [pin_registers $iterm]
    # Of the slice registers at a port only those that are earliest or
    # latest at some slew of the clock pin from 0 to 80 ps are kept.
    set inner {}
    foreach corner {slow fast} {
      set kept {}
      if {[dict exists $latencies $corner $port]} {
        set entries [dict get $latencies $corner $port]
        for {set slew 0} {$slew <= 80} {incr slew 10} {
          set low ""
          set high ""
          dict for {register values} $entries {
            set time [interpolate $values $slew]
            if {$low eq "" || $time < [lindex $low 0]} {
              set low [list $time $register]
            }
            if {$high eq "" || $time > [lindex $high 0]} {
              set high [list $time $register]
            }
          }
          foreach extreme [list $low $high] {
            set register [lindex $extreme 1]
            dict set kept $register [dict get $entries $register]
          }
        }
      }
      dict set inner $corner $kept
    }
    if {[llength $spine]} {
      lappend ports [list $port $spine $inner]
    }
  }
  dict set model $slice $ports
}

# Every distance that report_interfaces holds to 30 ps, as a list of
# {distance slice corner early late}, where early and late are the two
# sides: {register NAME} for a spine register, {slice NAME} for the slice's
# mean or one of its registers, which the slice clock pin moves together.
proc distances {} {
  global slices model means
  sta::find_timing_cmd 0
  set items {}
  foreach corner {slow fast} {
    set arrivals {}
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    foreach inst $slices {
      set slice [$inst getName]
      set pin [clock_arrival $slice/clk $corner]
      set vertex [lindex [[sta::find_pin $slice/clk] vertices] 0]
      set slew [sta::time_sta_ui [$vertex slew rise $side]]
      set inside [expr {$pin + [interpolate [dict get $means $corner] $slew]}]
      set seen {}
      foreach entry [dict get $model $slice] {
        lassign $entry port spine inner
        set times {}
        foreach register $spine {
          if {![dict exists $arrivals $register]} {
            dict set arrivals $register [clock_arrival $register/CLK $corner]
          }
          set time [dict get $arrivals $register]
          lappend times $time
          if {![dict exists $seen $register]} {
            dict set seen $register 1
            set offset [expr {$time - $inside}]
            if {$offset < 0} {
              lappend items [list [expr {-$offset}] $slice $corner [list register $register] [list slice $slice]]
            } else {
              lappend items [list $offset $slice $corner [list slice $slice] [list register $register]]
            }
          }
        }
        if {![llength [dict get $inner $corner]]} continue
        set low 1e9
        set high -1e9
        dict for {register values} [dict get $inner $corner] {
          set time [expr {$pin + [interpolate $values $slew]}]
          set low [expr {min($low, $time)}]
          set high [expr {max($high, $time)}]
        }
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        set early_register [lindex $spine [lsearch -real -exact $times $early]]
        set late_register [lindex $spine [lsearch -real -exact $times $late]]
        lappend items [list [expr {$high - $early}] $slice $corner [list register $early_register] [list slice $slice]]
        lappend items [list [expr {$late - $low}] $slice $corner [list slice $slice] [list register $late_register]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $items]
}

# The worst distance first, then the sum of what lies over the target.
proc score {items} {
  global target
  set over 0.0
  foreach item $items {
    set distance [lindex $item 0]
    if {$distance <= $target} break
    set over [expr {$over + $distance - $target}]
  }
  return [list [lindex $items 0 0] $over]
}
proc better {new old} {
  lassign $new new_worst new_over
  lassign $old old_worst old_over
  global target
  if {$new_worst < $old_worst - 0.05 && $old_worst > $target} {
    return 1
  }
  return [expr {$new_worst <= max($old_worst, $target) + 0.05 && $new_over < $old_over - 0.05}]
}

# The clock buffers on the way to a side, nearest first: up to four,
# through clock gates.
proc clock_path {side} {
  global block
  lassign $side kind name
  set iterm [expr {$kind eq "slice" ? [[$block findInst $name] findITerm clk] : [[$block findInst $name] findITerm CLK]}]
  set net [$iterm getNet]
  set cells {}
  for {set depth 0} {$depth < 12 && [llength $cells] < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  return $cells
}

# buffer sizes, weakest first, in the flavour of the cell
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc neighbours {inst} {
  global ladder
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\S+)$} $name -> size flavour]} {
    return {}
  }
  set index [lsearch -exact $ladder $size]
  set masters {}
  foreach step {-1 1} {
    set next [expr {$index + $step}]
    if {$index >= 0 && $next >= 0 && $next < [llength $ladder]} {
      set master [[ord::get_db] findMaster [lindex $ladder $next]_$flavour]
      if {$master ne "NULL"} {
        lappend masters $master
      }
    }
  }
  return $masters
}

# the largest slew at the clock pins that a buffer drives, at slow
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set vertex [lindex [$pin vertices] 0]
    set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew rise max]])}]
  }
  return $worst
}

set report [open $build/${output}_start_clock.rpt w]
check_interfaces $slices $report "$input" 197
close $report
set items [distances]
set start [score $items]
utl::info FLW 187 [format "%s: registers at the slice ports at most %.1f ps apart, %.1f ps over %.0f ps in all; %s" \
  $input [lindex $start 0] [lindex $start 1] $target [timing_summary]]

# greedy resizing
# Each step tries one size up and one down on the buffers of the four worst
# distances and keeps the best change. A change must keep the slew at the
# clock pins that the buffer drives within the larger of 50 ps and what it
# was at slow. The wires keep their extracted parasitics while buffers change
# size.
set changed {}
set current $start
set steps 0
set acting [expr {[lindex $start 0] > $act_above}]
for {} {$acting && $steps < 60} {incr steps} {
  if {[lindex $current 0] <= $target} break
  set cells {}
  foreach item [lrange $items 0 3] {
    if {[lindex $item 0] <= $target} break
    foreach side [lrange $item 3 4] {
      foreach inst [clock_path $side] {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set best ""
  set best_score $current
  dict for {name inst} $cells {
    set old [$inst getMaster]
    set old_slew [load_slew $inst]
    foreach master [neighbours $inst] {
      $inst swapMaster $master
      set trial [score [distances]]
      if {[better $trial $best_score] && [load_slew $inst] <= max(50.0, $old_slew)} {
        set best [list $inst $master]
        set best_score $trial
      }
      $inst swapMaster $old
    }
  }
  if {$best eq ""} break
  lassign $best inst master
  utl::info FLW 188 [format "step %d: %s %s to %s, at most %.1f ps apart, %.1f ps over %.0f ps" \
    [expr {$steps + 1}] [$inst getName] [[$inst getMaster] getName] [$master getName] \
    [lindex $best_score 0] [lindex $best_score 1] $target]
  if {![dict exists $changed [$inst getName]]} {
    dict set changed [$inst getName] [list $inst [$inst getMaster]]
  }
  $inst swapMaster $master
  set items [distances]
  set current [score $items]
}
if {$acting} {
  utl::info FLW 189 [format "%d buffers resized in %d steps: at most %.1f ps apart on the extraction of %s" \
    [dict size $changed] $steps [lindex $current 0] $input]
} else {
  utl::info FLW 189 [format "%s: at most %.1f ps apart, within %.0f ps, nothing resized" $input [lindex $start 0] $act_above]
}

# The chosen sizes go back to the routed ones, and are set again with the
# global router following, which routes the changed nets again.
set chosen {}
dict for {name entry} $changed {
  lassign $entry inst old
  if {[$inst getMaster] eq $old} {
    dict unset changed $name
    continue
  }
  dict set chosen $name [$inst getMaster]
  $inst swapMaster $old
}
set changed [dict map {name entry} $changed {lindex $entry 0}]

if {[dict size $changed]} {
  # fill out, so that a larger buffer finds free sites; it is put back after
  # routing, each filler as it was unless a resized buffer stands on it
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
    }
  }
  set before [dict create]
  dict for {name inst} $changed {
    dict set before $name [$inst getLocation]
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  ensure_guides $build/${output}_congestion_full.rpt
  global_route -start_incremental
  dict for {name master} $chosen {
    [$block findInst $name] swapMaster $master
  }

  # resized buffers into free sites, every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [dict keys $changed]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_slices $block
  set touched [dict create]
  set moved 0
  dict for {name inst} $changed {
    if {[dict get $before $name] ne [$inst getLocation]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 190 "[dict size $changed] buffers resized, $moved of them moved, [dict size $touched] nets touched"

  # route the touched nets
  # The global router follows the changes incrementally and routes the
  # changed nets again; on a database without guides it first routes every
  # net (ensure_guides, flow/tmu_top/wires.tcl). The detailed router lays
  # track assignments over every net that has guides, so the nets that keep
  # their wires lose their guides first. A net whose kept wire ends on one of
  # its pins at a routing-window edge would stop the router with DRT-1231
  # (flow/tmu_slice/pin_edges.tcl), so it loses its wires as well.
  global_route -end_incremental -congestion_report_file $build/${output}_congestion.rpt
  foreach net [edge_pin_nets] {
    dict set touched [$net getName] $net
  }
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
  route_lock
  set rerouted [dict keys $touched]
  for {set round 1} {$round <= 3} {incr round} {
    set text ""
    set nets {}
    if {$round > 1} {
      pin_access
    }
    if {[catch {tee -variable text [list detailed_route -output_drc $build/${output}_drc.rpt -verbose 1 -droute_end_iter 10]} message]} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {[llength $pins] == 0 || $round == 3} {
        utl::error FLW 191 "detailed route failed in round $round: $message"
      }
      foreach {line pin} $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        lappend nets [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      }
    } else {
      set channel [open $build/${output}_drc.rpt]
      set markers [read $channel]
      close $channel
      if {![regexp {violation type} $markers]} {
        break
      }
      if {$round == 3} {
        utl::error FLW 192 "[regexp -all {violation type} $markers] router markers after three rounds, see $build/${output}_drc.rpt"
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend nets $net
        }
      }
    }
    set nets [lsort -unique $nets]
    utl::warn FLW 193 "round $round: [llength $nets] nets lose their wires and are routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  check_wires [lmap name [lsort -unique $rerouted] {$block findNet $name}] 198

  # fill as it was, where the resized buffers left it free
  foreach filler $fill {
    lassign $filler name master orient x y
    set covered {}
    dict for {cell inst} $changed {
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
  check_supplies $block 195
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# The extraction drops the router's patches, so it follows the write.
write_db $build/$output.odb
if {[dict size $changed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$output.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$output.spef
  }
} else {
  file copy -force $build/$input.spef $build/$output.spef
}

set report [open $build/${output}_timing.rpt w]
foreach {corner delay} {slow max fast min slow min} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1]
  puts $report "worst $delay paths at $corner\n$text"
}
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "slew, capacitance and fanout\n$text"
close $report
utl::info FLW 196 "$output, routed: [timing_summary]"

# arrivals at the slice interfaces, held to 30 ps after the last round
set report [open $build/${output}_clock.rpt w]
if {$final_round} {
  check_interfaces $slices $report "routed, clock balanced" 183 59
} else {
  check_interfaces $slices $report "routed, $output" 183
}
close $report
