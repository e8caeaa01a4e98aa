set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111

# The swaps that flow/tmu_slice/vt_swap.tcl chose, made on the ECO database
# with nothing but the database's own master swap, so that every wire stays.
# Each swap must keep the cell's outline and pin shapes, and every net must
# keep its wires, or the stage stops. Timing is then read on the ECO's
# extraction, which no swap changes.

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
read_db build/tmu_slice/eco.odb
set block [ord::get_db_block]
source flow/tmu_slice/vt_shapes.tcl

proc wired {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return [lsort $nets]
}
set before [wired]

set channel [open build/tmu_slice/vt_swaps.txt]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set report [open build/tmu_slice/vt_swap.rpt w]
set swaps 0
foreach line $lines {
  if {$line eq ""} { continue }
  if {[llength $line] != 3} {
    utl::error FLW 151 "unreadable line in build/tmu_slice/vt_swaps.txt: $line"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 152 "no cell $name in the ECO database"
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 153 "$name is [[$inst getMaster] getName], not $old"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    utl::error FLW 154 "no master $new"
  }
  if {[shapes [$inst getMaster]] ne [shapes $master]} {
    utl::error FLW 145 "$name: $new differs from $old in outline or pin shapes"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 155 "$name: the swap from $old to $new failed"
  }
  puts $report "$name $old -> $new"
  incr swaps
}
if {[wired] ne $before} {
  utl::error FLW 156 "nets lost or gained wires in the swaps"
}
utl::info FLW 157 "$swaps cells swapped to a faster flavour, [llength $before] nets keep their wires"
write_db build/tmu_slice/vt.odb

# timing on the ECO's extraction
set ::clock_tree_built 1
read_sdc constraints/tmu_slice_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner build/tmu_slice/eco.spef
}
proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc negative_slack {corner delay} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
}
set summary [format "setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, %d slew and %d capacitance violations" \
  [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report $summary
close $report
utl::info FLW 158 "after the swaps, on the ECO's extraction: $summary"
if {[slack fast min] < 0 || [slack slow min] < 0} {
  utl::warn FLW 148 "hold is violated after the swaps"
}

set report [open build/tmu_slice/vt_timing.rpt w]
foreach {corner delay} {slow max fast min slow min} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1]
  puts $report "worst $delay paths at $corner\n$text"
}
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "slew, capacitance and fanout\n$text"
close $report
