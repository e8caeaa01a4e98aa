set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111

# Threshold-voltage swap on the routed database
# The timing ECO routes every net again, and the router then takes other
# detours than it took before: on run 6 the ECO's repair read +50.8 ps of
# setup on its parasitics and the extraction after its route -26.5 ps, 132 ps
# of it in one new net that crosses the fourth bank column along a 122 um
# detour for a 20 um pin box. This stage changes no wire. It reads the ECO's
# extraction, and gives cells of the worst paths, and the drivers of nets over
# their slew limit, a faster threshold voltage of the same cell. The three
# flavours of a cell share its outline and pin shapes, which is checked for
# each swap here, so every wire stays as routed, the extraction still holds,
# and the timing read after the swap is the routed one.
#
# This session only chooses the swaps and writes them to
# build/tmu_slice/vt_swaps.txt: on run 6 the resizer's swaps, made with the
# incremental global route open, left the 13 nets of the swapped cells without
# wires. flow/tmu_slice/vt_apply.tcl makes the swaps on the ECO database in a
# session of its own.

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
set ::clock_tree_built 1
read_sdc constraints/tmu_slice_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M5-M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}]

# The resizer works only with an incremental global route open and placement
# estimates made (without them it stopped with a segmentation fault in a
# trial); every net then takes the ECO's extraction, which no swap changes.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.0
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner build/tmu_slice/eco.spef
}

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc negative_slack {corner delay} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
}
proc summary {} {
  return [format "setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, %d slew and %d capacitance violations" \
    [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
utl::info FLW 140 "after the timing ECO: [summary]"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# setup: faster flavours on the worst paths only, 30 ps inside the limit
repair_timing -setup -setup_margin 30 -repair_tns 100 -sequence vt_swap
utl::info FLW 141 "setup swaps: [summary]"

# The resizer's swap may take another cell of the same function and
# footprint class (HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL at a78c2c4),
# whose outline or pins differ from the routed cell's. Such a swap becomes
# the routed cell in the flavour that the resizer chose.
set restemmed 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set old [dict get $masters [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$old getName] -> old_stem] ||
      ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$new getName] -> new_stem flavour]} {
    utl::error FLW 175 "[$inst getName]: [$old getName] to [$new getName] is no threshold-voltage swap"
  }
  if {$old_stem ne $new_stem} {
    set twin [[ord::get_db] findMaster ${old_stem}$flavour]
    if {$twin eq "NULL"} {
      utl::error FLW 175 "[$inst getName]: no ${old_stem}$flavour for the resizer's [$new getName]"
    }
    replace_cell $cell [$twin getName]
    incr restemmed
  }
}
utl::info FLW 176 "$restemmed setup swaps put back on the routed cell, in the flavour chosen: [summary]"

# slew: the driver of each net over its limit takes the fastest flavour
proc fastest {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}SL]
}
set drivers [dict create]
tee -variable text -quiet {report_check_types -max_slew -violators}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 149 "no pin $name of the slew report"
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
}
if {[dict size $drivers] == 0 && [sta::max_slew_violation_count] > 0} {
  utl::error FLW 150 "[sta::max_slew_violation_count] slew violations, none read from the report"
}
dict for {name cell} $drivers {
  set inst [sta::sta_to_db_inst $cell]
  set master [fastest [$inst getMaster]]
  if {$master eq "NULL"} {
    utl::warn FLW 142 "$name ([[$inst getMaster] getName]) has no faster flavour"
  } elseif {$master ne [$inst getMaster]} {
    replace_cell $cell [$master getName]
  }
}
utl::info FLW 143 "slew swaps on [dict size $drivers] drivers: [summary]"

# the swaps chosen
set channel [open build/tmu_slice/vt_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 144 "$name is new: this stage only swaps flavours"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    puts $channel [list $name [$old getName] [$new getName]]
    incr swaps
  }
}
close $channel
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 146 "cells were removed: this stage only swaps flavours"
}
utl::info FLW 147 "$swaps swaps chosen, as read with the ECO's extraction: [summary]"
