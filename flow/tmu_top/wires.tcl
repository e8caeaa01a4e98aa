# Nets left without wires after an ECO route
#
# Sourced by the top's clock balance stage (flow/tmu_top/balance.tcl) and the
# top's ECO (eco/top_eco.tcl). The detailed router routes only the nets that
# have guides, and leaves a net without them open with no marker: in the
# eighth run's second round of clock balance the global router, started
# incrementally on a database whose kept nets had lost their guides, gave the
# two nets of a resized clock buffer none, and sign-off's extraction found
# them open. check_wires stops the stage on any net among those given that
# has two pins or more and no wire.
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
