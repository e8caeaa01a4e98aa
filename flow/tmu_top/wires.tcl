# Guides and wires of an ECO route on the routed top
#
# Sourced by the top's clock balance stage (flow/tmu_top/balance.tcl) and the
# top's ECO (eco/top_eco.tcl). The detailed router routes only the nets that
# have guides, and leaves a net without them open with no marker: in the
# eighth run's second round of clock balance the global router, started
# incrementally on a database whose kept nets had lost their guides (the
# first round clears them before its detailed route), gave the two nets of
# a resized clock buffer none, and sign-off's extraction found them open.
# ensure_guides routes every net globally first where most nets have no
# guides, and check_wires stops the stage on any net among those given that
# has two pins or more and no wire.
proc ensure_guides {report} {
  global block
  set total 0
  set without 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr total
    if {![llength [$net getGuides]]} {
      incr without
    }
  }
  if {$without * 10 > $total} {
    utl::info FLW 200 "$without of $total nets have no guides: every net is routed globally before the incremental route"
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report
  }
}

proc check_wires {nets id} {
  set open {}
  foreach net $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW $id "[llength $open] nets routed again but without wires: [lrange $open 0 9]"
  }
  utl::info FLW [expr {$id + 1}] "[llength $nets] nets routed again, each with its wires"
}
