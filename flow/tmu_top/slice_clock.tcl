source flow/tmu_top/libraries.tcl
read_libraries {slow fast}

# the slice as its views give it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach bank {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$bank.lef
}
foreach view {tmu_slice.v tmu_slice.spef} {
  if {![file exists $slice_views/$view]} {
    utl::error FLW 110 "no slice view $slice_views/$view"
  }
}
read_verilog $slice_views/tmu_slice.v
link_design tmu_slice
foreach corner {slow fast} {
  read_spef -corner $corner $slice_views/tmu_slice.spef
}

# The slice's budgets count from the mean clock arrival at its registers.
# Measured here from the clock pin, that mean and the arrival at each port
# register are what the spine's registers at the slice ports are balanced to.
# Both grow with the slew at the pin, which only the top knows, so they are
# measured at two slews for the top to interpolate.
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source /opt/signoff/sdc.tcl

# port registers
# The flops that each port reaches or that drive it, through any logic.
# scan_en is held low and reaches every flop, so it has none.
set cones {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    dict set cones [get_full_name $port] [get_fanout -from $port -endpoints_only -flat]
  }
}
foreach port [all_outputs] {
  dict set cones [get_full_name $port] [get_fanin -to $port -startpoints_only -flat]
}
set port_registers {}
dict for {name pins} $cones {
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      dict set port_registers $name [get_full_name $cell] 1
    }
  }
}
set count [llength [lsort -unique [concat {*}[lmap {port registers} $port_registers {dict keys $registers}]]]]
utl::info FLW 115 "[dict size $port_registers] slice ports with $count registers"

# The mean, and each port register's arrival, at both slews.
set means [open $build/slice_clock.txt w]
set ports [open $build/slice_ports.txt w]
foreach slew {0 40} {
  set_input_transition $slew [get_ports clk]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts $means [format "%s %d %.2f" $corner $slew $mean]
    utl::info FLW 111 [format "slice registers at %.1f ps from the clock pin at %s, %d ps slew" $mean $corner $slew]
    set low 1e9
    set high -1e9
    dict for {port registers} $port_registers {
      foreach register [dict keys $registers] {
        set arrival [clock_arrival $register/CLK $corner]
        set low [expr {min($low, $arrival - $mean)}]
        set high [expr {max($high, $arrival - $mean)}]
        puts $ports [format "%s %d %s %s %.2f" $corner $slew $port $register $arrival]
      }
    }
    utl::info FLW 116 [format "slice port registers %+.1f to %+.1f ps from that mean" $low $high]
  }
}
close $means
close $ports
