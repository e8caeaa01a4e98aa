proc setting {variable default} {
  return [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
}

proc fail {message} {
  puts "ARRIVAL FAIL: $message"
  exit 1
}

set db [setting ARRIVAL_DB build/tmu_slice/route.odb]
set spef [setting ARRIVAL_SPEF ""]
set corner [setting ARRIVAL_CORNER SS]
set sdc [setting ARRIVAL_SDC constraints/tmu_slice_func.sdc]
set out [setting ARRIVAL_OUT build/checks/clock_arrival/$corner.txt]
foreach path [list $db $sdc] {
  if {![file isfile $path]} { fail "no file $path" }
}
if {$corner ni {SS TT FF}} { fail "ARRIVAL_CORNER is SS, TT or FF" }
file mkdir [file dirname $out]

# libraries of one corner, the banks' typical view
suppress_message STA 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $kit/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib*] 0]
  }
}
foreach bank {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/$bank.lib
}
read_db $db
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
  if {![file isfile $spef]} { fail "no file $spef" }
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  # the clock wire estimate of the tree stage
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

# clock sinks and the gate or root above each
# A sink's branch is the first clock gate found upstream through buffers and
# inverters, or the root when there is none.
proc branch_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} { return root }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { return [get_full_name $cell] }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "?[get_full_name $cell]" }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects $input]
  }
}

proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {$rise eq "" || $rise eq "INF" || $rise eq "-INF"} { return "" }
  return $rise
}

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [regexp {^(BUF|INV|HB)} $master]} continue
  # spare flops have their clock tied
  if {[string match spare_* [get_full_name $cell]]} continue
  lappend sinks $pin
}
if {[llength $sinks] == 0} { fail "no clock sinks in $db" }

set branches [dict create]
set untimed 0
foreach pin $sinks {
  set value [arrival $pin]
  if {$value eq ""} {
    incr untimed
    continue
  }
  set cell [get_cells -of_objects $pin]
  set location [[sta::sta_to_db_inst $cell] getLocation]
  set x [expr {[lindex $location 0] / double($unit)}]
  set y [expr {[lindex $location 1] / double($unit)}]
  dict lappend branches [branch_of $pin] [list $value $x $y [get_full_name $cell]]
}
if {$untimed > 0} { fail "$untimed clock sinks have no arrival" }

# port registers
set port_registers {}
foreach endpoint [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  lappend port_registers [get_full_name [get_cells -of_objects $endpoint]]
}
foreach startpoint [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $startpoint direction] eq "input" && [get_cells -quiet -of_objects $startpoint] eq ""} continue
  lappend port_registers [get_full_name [get_cells -of_objects $startpoint]]
}
set port_registers [lsort -unique $port_registers]

# report
set channel [open $out w]
puts $channel "clock arrival at $corner, $parasitics, $db"
puts $channel [format "%-58s %6s %8s %8s %8s %8s %8s %8s %8s %8s" branch sinks min mean max spread x_min x_max y_min y_max]
set all {}
dict for {branch entries} $branches {
  set values [lmap entry $entries {lindex $entry 0}]
  set xs [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set ys [lsort -real [lmap entry $entries {lindex $entry 2}]]
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend all {*}$values
  puts $channel [format "%-58s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $branch [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}
set all [lsort -real $all]
puts $channel [format "all sinks: %d, %.1f to %.1f ps, spread %.1f ps" [llength $all] [lindex $all 0] \
  [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

set port_arrivals {}
foreach name $port_registers {
  set pins [get_pins -quiet $name/CLK]
  if {$pins eq "" || ![regexp {^(DFF|SDF)} [get_property [get_cells $name] ref_name]]} continue
  lappend port_arrivals [list [arrival $pins] $name]
}
if {[llength $port_arrivals] == 0} { fail "no port registers found" }
set values [lmap entry $port_arrivals {lindex $entry 0}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $port_arrivals \
  {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]] 0]
puts $channel [format "port registers: %d, mean %.1f ps, worst %s at %.1f ps (%.1f ps from the mean)" \
  [llength $port_arrivals] $mean [lindex $worst 2] [lindex $worst 1] [lindex $worst 0]]

# clock pin slew
# The specification's 60 ps holds at typical, and every register and bank
# clock pin is judged there. At the other corners the slew is only reported,
# unless ARRIVAL_SLEW_LIMIT is given.
set slew_limit [setting ARRIVAL_SLEW_LIMIT [expr {$corner eq "TT" ? 60.0 : ""}]]
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
set bank_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
  foreach lib_pin [get_lib_pins */[get_property $cell ref_name]/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend bank_pins [get_full_name $cell]/[get_property $lib_pin name]
    }
  }
}
set bank_pins [lsort -unique $bank_pins]
if {[llength $bank_pins] == 0} { fail "no bank clock pins in $db" }
foreach name $bank_pins {
  if {![dict exists $sink_names $name]} { fail "bank clock pin $name is not a clock sink" }
}
set worst_slew 0.0
set worst_pin ""
set over_pins {}
set bank_worst 0.0
foreach pin $sinks {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set name [get_full_name $pin]
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend over_pins [list $slew $name]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$name in $bank_pins} {
    set bank_worst [expr {max($bank_worst, $slew)}]
  }
}
set over_pins [lsort -real -decreasing -index 0 $over_pins]
set limit_text [expr {$slew_limit eq "" ? "no limit at $corner" : [format "%d of %d pins over %.1f ps" \
  [llength $over_pins] [llength $sinks] $slew_limit]}]
set summary [format "clock pin slew: worst %.1f ps on %s, %d bank clock pins at most %.1f ps, %s" \
  $worst_slew $worst_pin [llength $bank_pins] $bank_worst $limit_text]
puts $channel $summary
foreach entry [lrange $over_pins 0 19] {
  puts $channel [format "  %.1f %s" {*}$entry]
}
close $channel

if {[llength $over_pins]} {
  foreach entry [lrange $over_pins 0 19] {
    puts [format "ARRIVAL OVER %.1f ps %s" {*}$entry]
  }
  fail "$summary ($out)"
}
puts "ARRIVAL PASS $corner: $summary ($out)"
