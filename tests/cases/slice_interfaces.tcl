# the tree stage's database on placement parasitics, as that stage checks it
source flow/tmu_top/libraries.tcl
read_libraries {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tmu_top_func.sdc
source $platform/setRC.tcl
set_upper_layer_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slices [check_slices [ord::get_db_block]]
worst_slack -max

# the stage's own tables
set channel [open $::env(INTERFACE_CASES)/cts_clock.rpt w]
lassign [report_interfaces $slices $channel] mean pair
close $channel
set clean [dict create mean $mean pair $pair]
puts [format "INTERFACE CASE stage tables: %.1f ps from the mean, %.1f ps apart" $mean $pair]

# Each faulted copy must fail the check, and move its own figure by at least
# half the fault, so that a top that misses already shows the fault too.
set failed 0
foreach {fault figure shift} {late-register pair 80.0 late-mean mean 35.0} {
  set build $::env(INTERFACE_CASES)/$fault
  unset -nocomplain slice_port_latencies
  set channel [open $build/cts_clock.rpt w]
  lassign [report_interfaces $slices $channel] mean pair
  set found [dict create mean $mean pair $pair]
  if {![catch {check_interfaces $slices $channel $fault 43 44} message]} {
    puts "INTERFACE CASE FAIL $fault: the check passed"
    set failed 1
  } elseif {[dict get $found $figure] < [dict get $clean $figure] + $shift / 2.0} {
    puts [format "INTERFACE CASE FAIL %s: %s figure %.1f ps against %.1f ps" $fault $figure \
      [dict get $found $figure] [dict get $clean $figure]]
    set failed 1
  } else {
    puts [format "INTERFACE CASE %s: %s figure %.1f ps, check failed: %s" $fault $figure [dict get $found $figure] $message]
  }
  close $channel
}
if {$failed} {
  exit 1
}
puts "INTERFACE CASES PASS"
