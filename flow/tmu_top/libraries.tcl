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

# The spine registers at a slice pin, found through buffers and inverters in
# the database. The timer's fanin search crashes on this netlist.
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
    lappend registers {*}[port_registers $iterm]
  }
  return [lsort -unique $registers]
}

# The mean clock arrival at a slice's registers, in ps: its clock pin's
# arrival, and the mean from the pin that slice_clock.tcl measured from the
# views at two slews, taken at the pin's own slew.
proc slice_arrival {inst corner} {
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
  lassign [lsort -real [dict keys $means]] low high
  set pin [$inst getName]/clk
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set slew [sta::time_sta_ui [$vertex slew rise [expr {$corner eq "slow" ? "max" : "min"}]]]
  set mean [expr {[dict get $means $low] + ($slew - $low) / double($high - $low) \
    * ([dict get $means $high] - [dict get $means $low])}]
  return [expr {[clock_arrival $pin $corner] + $mean}]
}

# The spine registers at each slice's ports against the slice's own mean
# arrival, one line a slice and corner. Returns the largest distance.
proc report_interfaces {slices channel} {
  set worst 0.0
  foreach corner {slow fast} {
    foreach inst $slices {
      set inside [slice_arrival $inst $corner]
      set offsets {}
      foreach register [interface_registers $inst] {
        lappend offsets [expr {[clock_arrival $register/CLK $corner] - $inside}]
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set worst [expr {max($worst, abs($low), abs($high))}]
      puts $channel [format "%s %-9s slice registers at %6.1f ps, %4d spine registers %+6.1f to %+6.1f ps from them, mean %+6.1f ps" \
        $corner [$inst getName] $inside [llength $offsets] $low $high \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
    }
  }
  return $worst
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
