set platform $::env(FLOW_HOME)/platforms/asap7

# the kit's libraries carry timing groups on output pins
suppress_message STA 1212

# build folder
# make passes TOP_BUILD, so that a run can write outside build/tmu_top.
set build build/tmu_top
if {[info exists ::env(TOP_BUILD)] && $::env(TOP_BUILD) ne ""} {
  set build $::env(TOP_BUILD)
}

# slice views
# The slice's own run writes them. SLICE_VIEWS points the top at another set
# with the same names, such as views of an earlier slice database.
set slice_views build/tmu_slice/views
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  set slice_views $::env(SLICE_VIEWS)
}
foreach view {tmu_slice.lef tmu_slice_ss.lib tmu_slice_tt.lib tmu_slice_ff.lib} {
  if {![file exists $slice_views/$view]} {
    utl::error FLW 100 "no slice view $slice_views/$view"
  }
}

# With one corner the libraries are read plainly, with several each under its
# corner.
proc read_libraries {corners} {
  global platform slice_views
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                     SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_$lib
      }
    }
    read_liberty {*}$option $slice_views/tmu_slice_[string tolower $process].lib

    # The banks lie inside the slices. Their libraries are read only so that
    # the constraints' bank derate, which sign-off needs on the flat layout,
    # finds its cells.
    foreach bank {fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty {*}$option $platform/lib/NLDM/$bank.lib
    }
  }
}

# The platform gives M8 and M9 no resistance, and the power grid checks stop
# without one. These are the extraction rules' values.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# the four copies stay where the floorplan put them
proc check_slices {block} {
  set die [$block getDieArea]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    utl::error FLW 101 "found [llength $slices] hardened blocks, expected the four slices"
  }
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 102 "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 103 "[$inst getName] lies outside the die"
    }
    foreach other $slices {
      if {$other eq $inst} continue
      set that [$other getBBox]
      if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] &&
          [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
        utl::error FLW 104 "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  return $slices
}

proc check_supplies {block id} {
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW $id "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}

# mean of the early and late arrival of a rising clock at a pin, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 105 "no propagated clock at $pin at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The registers at a pin, found through buffers and inverters in the
# database. The timer's fanin search crashes on this netlist.
proc port_registers {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {$other eq $iterm || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
    set inst [$other getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [expr {[$other isOutputSignal] ? [$inst findITerm A] : [$inst findITerm Y]}]
      lappend found {*}[port_registers $next]
    }
  }
  return $found
}

proc interface_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    lappend registers {*}[pin_registers $iterm]
  }
  return [lsort -unique $registers]
}

# slice_clock.tcl measures the slice from its views at two slews of the
# clock pin. A figure at the pin's own slew is interpolated between them.
proc at_pin_slew {inst corner values} {
  lassign [lsort -real [dict keys $values]] low high
  set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
  set slew [sta::time_sta_ui [$vertex slew rise [expr {$corner eq "slow" ? "max" : "min"}]]]
  return [expr {[dict get $values $low] + ($slew - $low) / double($high - $low) \
    * ([dict get $values $high] - [dict get $values $low])}]
}

# the slice's mean register arrival from its clock pin, by slew
proc slice_means {corner} {
  global build
  set channel [open $build/slice_clock.txt]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set means {}
  foreach line $lines {
    lassign $line scene slew mean
    if {$scene eq $corner} {
      dict set means $slew $mean
    }
  }
  if {[dict size $means] != 2} {
    utl::error FLW 106 "$build/slice_clock.txt has no two slews at $corner"
  }
  return $means
}

# The mean clock arrival at a slice's registers, in ps: its clock pin's
# arrival and the slice's own mean from the pin.
proc slice_arrival {inst corner} {
  return [expr {[clock_arrival [$inst getName]/clk $corner] + [at_pin_slew $inst $corner [slice_means $corner]]}]
}

# The slice's port registers with their clock arrival from the slice's clock
# pin, as {corner {port {register {slew ps}}}}, read once.
proc slice_port_latencies {} {
  global build slice_port_latencies
  if {[info exists slice_port_latencies]} {
    return $slice_port_latencies
  }
  set channel [open $build/slice_ports.txt]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set slice_port_latencies {}
  foreach line $lines {
    lassign [split $line " "] corner slew port register latency
    dict set slice_port_latencies $corner $port $register $slew $latency
  }
  foreach corner {slow fast} {
    if {![dict exists $slice_port_latencies $corner] || [dict size [dict get $slice_port_latencies $corner]] < 100} {
      utl::error FLW 113 "$build/slice_ports.txt gives too few slice ports at $corner"
    }
  }
  return $slice_port_latencies
}

# The spine's flops at a slice pin, found in the database through any logic
# up to sixteen cells away: those that drive a slice input and those that a
# slice output reaches. Clock gates, latches and the slices end the search.
# The timer's fanin search crashes on this netlist.
proc pin_registers {iterm} {
  set forward [$iterm isOutputSignal]
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach other [$net getITerms] {
        if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          lappend found [$inst getName]
        } elseif {![$master isBlock] && ![regexp {^(ICG|DLL|DHL)} [$master getName]]} {
          foreach pin [$inst getITerms] {
            if {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# The slice registers that each spine register meets across a port, as the
# lowest and highest distance from their slice's mean, with the mean itself
# in the range: {register {slice {corner {low high}}}}. A spine register's
# distance from each of them and from the mean is its own distance from the
# mean less these.
proc partner_offsets {slices} {
  set latencies [slice_port_latencies]
  set partners {}
  foreach inst $slices {
    set slice [$inst getName]
    set means {}
    foreach corner {slow fast} {
      dict set means $corner [at_pin_slew $inst $corner [slice_means $corner]]
    }
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![dict exists $latencies slow $port]} continue
      set registers [pin_registers $iterm]
      foreach corner {slow fast} {
        set offsets {0.0}
        dict for {register values} [dict get $latencies $corner $port] {
          lappend offsets [expr {[at_pin_slew $inst $corner $values] - [dict get $means $corner]}]
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        foreach register $registers {
          if {[dict exists $partners $register $slice $corner]} {
            lassign [dict get $partners $register $slice $corner] known_low known_high
            dict set partners $register $slice $corner [list [expr {min($low, $known_low)}] [expr {max($high, $known_high)}]]
          } else {
            dict set partners $register $slice $corner [list $low $high]
          }
        }
      }
    }
  }
  return $partners
}

proc partner_range {partners register slice corner} {
  if {[dict exists $partners $register $slice $corner]} {
    return [dict get $partners $register $slice $corner]
  }
  return {0.0 0.0}
}

# The registers at each slice's ports, one line a slice and corner: the
# spine's registers against the slice's mean register arrival, and every
# spine register against every slice register at the same port. The slice's
# registers are its clock pin's arrival in the top plus their own latency
# from slice_clock.tcl. Returns the largest distance of each kind.
proc report_interfaces {slices channel} {
  set latencies [slice_port_latencies]
  set worst_mean 0.0
  set worst_pair 0.0
  foreach corner {slow fast} {
    set arrivals {}
    foreach inst $slices {
      set slice [$inst getName]
      set inside [slice_arrival $inst $corner]
      set pin [clock_arrival $slice/clk $corner]
      set offsets {}
      set ports 0
      set one_sided 0
      set pair 0.0
      set pair_text "none"
      foreach iterm [$inst getITerms] {
        set port [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $port in {clk scan_en}} continue
        set spine {}
        foreach register [pin_registers $iterm] {
          if {![dict exists $arrivals $register]} {
            dict set arrivals $register [clock_arrival $register/CLK $corner]
          }
          set time [dict get $arrivals $register]
          dict set offsets $register [expr {$time - $inside}]
          lappend spine [list $time $register]
        }
        set inner {}
        if {[dict exists $latencies $corner $port]} {
          dict for {register values} [dict get $latencies $corner $port] {
            lappend inner [list [expr {$pin + [at_pin_slew $inst $corner $values]}] $register]
          }
        }
        if {![llength $spine] || ![llength $inner]} {
          if {[llength $spine] || [llength $inner]} {
            incr one_sided
          }
          continue
        }
        incr ports
        set spine [lsort -real -index 0 $spine]
        set inner [lsort -real -index 0 $inner]
        foreach {early late} [list [lindex $spine 0] [lindex $inner end] [lindex $inner 0] [lindex $spine end]] {
          set distance [expr {[lindex $late 0] - [lindex $early 0]}]
          if {$distance > $pair} {
            set pair $distance
            set pair_text [format "%.1f ps at %s, %s at %.1f ps and %s at %.1f ps" $distance $port \
              [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0]]
          }
        }
      }
      if {![dict size $offsets] || !$ports} {
        utl::error FLW 114 "$slice: no registers found on both sides of its ports"
      }
      set offsets [dict values $offsets]
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set worst_mean [expr {max($worst_mean, abs($low), abs($high))}]
      set worst_pair [expr {max($worst_pair, $pair)}]
      puts $channel [format "%s %-9s slice registers at %6.1f ps, %4d spine registers %+6.1f to %+6.1f ps from them, mean %+6.1f ps" \
        $corner $slice $inside [llength $offsets] $low $high [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
      puts $channel [format "%s %-9s %d ports with registers on both sides (%d on one side only), registers apart by %s" \
        $corner $slice $ports $one_sided $pair_text]
    }
  }
  return [list $worst_mean $worst_pair]
}

# The spine's side of a slice port counts from the slice's mean register
# arrival, less its own register's distance from that mean, and the registers
# on the two sides must be clocked within 30 ps of each other. Both distances
# are reported at both corners, and held to 30 ps where the stage gives an
# error number.
proc check_interfaces {slices channel stage info {error ""}} {
  worst_slack -max
  lassign [report_interfaces $slices $channel] worst_mean worst_pair
  flush $channel
  utl::info FLW $info [format "%s: spine registers within %.1f ps of their slice's mean, registers at a slice port within %.1f ps of each other" \
    $stage $worst_mean $worst_pair]
  if {$error ne "" && ($worst_mean > 30.0 || $worst_pair > 30.0)} {
    utl::error FLW $error [format "%s: slice interface registers %.1f ps from their slice's mean and %.1f ps apart across a port, over 30 ps" \
      $stage $worst_mean $worst_pair]
  }
}

# hold across the slice edges
# write_timing_model gives each slice output one clock-to-output arc an edge,
# taken from the latest path at the view's corner, and the top's hold
# analysis reads that same arc. In run release_1_1 (commit 9e4ead0) the fast
# view's ref_data[55] read 251 ps into the top's 11.8 fF, where the slice
# alone reads 242 ps as the latest arrival at that port and 233 ps as the
# earliest (5 fF load), and flat timing read the hold of the path from it to
# the spine's referral buffer 13.5 ps below the top's reading (+2.0 against
# +15.5 ps at FF). The flow's timing repair therefore reads the slices' arcs
# with an early derate of 0.89 in place of the constraints' 0.95: on that
# run's routed top it gives this path +0.4 ps, 1.6 ps under flat timing, and
# 1,713 endpoints under 20 ps at FF in place of 133. The derate is the
# flow's alone; the sign-off constraints keep 0.95.
proc slice_hold_derate {block} {
  set names [lmap inst [check_slices $block] {$inst getName}]
  set_timing_derate -early -cell_delay 0.89 [get_cells $names]
  utl::info FLW 172 "hold repair reads the slices' arcs with an early derate of 0.89"
}

# Hold repair can leave a few endpoints well short of its margin (RSZ-0064).
# Each one under half the margin gets a delay cell in front of its own pin,
# where its setup slack allows one. The pins are collected before any other
# query, which would free the timer's paths.
proc mend_hold {margin parasitics} {
  for {set round 0} {$round < 4} {incr round} {
    set ends [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                           -slack_max [expr {$margin / 2.0}]] {$path pin}]
    set pins {}
    foreach pin $ends {
      if {![$pin is_top_level_port] && [get_property $pin slack_max] > 150.0} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      set name hold_mend[incr ::hold_mends]
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name $name
    }
    estimate_parasitics $parasitics
    utl::info FLW 107 "hold: [llength $pins] endpoints under half the margin took a delay cell each"
  }
}
