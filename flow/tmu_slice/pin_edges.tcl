# Wires that end on a pin at the edge of a routing window
#
# Sourced by the slice's slew stage (flow/tmu_slice/eco_slew.tcl), the late
# change (eco/slice_eco.tcl), the top's clock balance stage
# (flow/tmu_top/balance.tcl) and the top's ECO (eco/top_eco.tcl), which all
# route new nets among wires that they keep.
#
# The detailed router works in windows whose edges lie on the edges of the
# global-routing cells, and it cuts a wire where the wire crosses one. A wire
# kept from an earlier route with a piece that ends on such an edge inside the
# shape of one of its pins makes the window on that side of the edge take
# the pin; where every access point of the pin lies on the other side, that
# window finds none and the router stops (DRT-1231). This happens to the M2
# pins of the scan flops (D and SI of SDFHx1), 152 nm wide against cells of
# 570 nm on the slice. edge_pin_nets returns the nets with such a wire, which
# the stages take the wires off before they route.
proc edge_pin_nets {} {
  global block
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    # the edges inside pin shapes, by layer
    set edges {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getType] ne "ROUTING"} continue
        set x0 [$rect xMin]
        set x1 [$rect xMax]
        set y0 [$rect yMin]
        set y1 [$rect yMax]
        set i [expr {[lsearch -integer -sorted -bisect $xs $x0] + 1}]
        for {} {$i < [llength $xs] && [lindex $xs $i] < $x1} {incr i} {
          lappend edges [list [$layer getName] x [lindex $xs $i] $y0 $y1]
        }
        set i [expr {[lsearch -integer -sorted -bisect $ys $y0] + 1}]
        for {} {$i < [llength $ys] && [lindex $ys $i] < $y1} {incr i} {
          lappend edges [list [$layer getName] y [lindex $ys $i] $x0 $x1]
        }
      }
    }
    if {[llength $edges] == 0} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set found 0
    while {!$found} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      foreach edge $edges {
        lassign $edge edge_layer axis at low high
        if {$edge_layer ne $layer} continue
        if {($axis eq "x" && $x == $at && $y >= $low && $y <= $high)
            || ($axis eq "y" && $y == $at && $x >= $low && $x <= $high)} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      lappend nets $net
    }
  }
  return $nets
}
