set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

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
read_db build/tmu_slice/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tmu_slice_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}]

# routing layers
# Slices route M2 to M6, clocks on M5 and M6 only. The reserved M6 bands are
# routing obstructions from the floorplan and stay in the database, so neither
# router enters them. Over the banks M5 and M6 are the only free layers, and
# their straps are already blockages, so they get no further derating: at 0.25
# on every layer 1,430 nets across the fourth bank column left 1,289
# overflows, and none without the derating on M5 and M6.
# A clock net allowed on M4 crossed the bank columns around their ends on M4:
# the west field's trunk ran 143 um for 52 um of span, with 132 ps of slew,
# and the west registers came 70 to 90 ps later than the tree's estimate. On
# M5 and M6 it crosses over the banks.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.0

# The router takes the tree's non-default rules off one net at a time while
# it meets overflow, each after a full round of iterations, so they go now.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# trial global route, for the clock leaves that the route stage splits
# Same settings as the route stage. A leaf net with a register clock pin over
# 50 ps at SS on these global routes is listed; the route stage reads the
# list and splits those leaves before its own global route. No database is
# written.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file build/tmu_slice/route_leaves_congestion.rpt
estimate_parasitics -global_routing
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 50.0} {
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$db_net getName] 1
  }
}
set channel [open build/tmu_slice/route_leaves.txt w]
foreach name [lsort [dict keys $leaves]] {
  puts $channel $name
}
close $channel
utl::info FLW 61 "[dict size $leaves] clock leaves with a pin over 50 ps at slow on the trial global route"
