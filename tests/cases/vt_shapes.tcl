# The threshold-voltage stage keeps a swap only where both flavours have the
# same outline and pin shapes (flow/tmu_slice/vt_shapes.tcl). This case reads
# the kit's three cell libraries: the comparison must find the flavours of a
# cell equal, and must tell apart two sizes of a cell and a cell with one pin
# shape more, 4 nm off the first.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/tmu_slice/vt_shapes.tcl
set db [ord::get_db]
proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "VT SHAPES FAIL: no master $name"
    exit 1
  }
  return $master
}

set compared 0
foreach library [$db getLibs] {
  foreach cell [$library getMasters] {
    if {![regexp {^(.*_ASAP7_75t_)SL$} [$cell getName] -> stem]} { continue }
    foreach flavour {L R} {
      set other [$db findMaster $stem$flavour]
      if {$other eq "NULL"} { continue }
      if {[shapes $cell] ne [shapes $other]} {
        puts "VT SHAPES FAIL: [$cell getName] and [$other getName] differ"
        exit 1
      }
      incr compared
    }
  }
}
if {$compared < 100} {
  puts "VT SHAPES FAIL: only $compared pairs of flavours compared"
  exit 1
}

# bad inputs: another size, and a pin shape added
if {[shapes [master BUFx3_ASAP7_75t_SL]] eq [shapes [master BUFx4_ASAP7_75t_SL]]} {
  puts "VT SHAPES FAIL: BUFx3 and BUFx4 read equal"
  exit 1
}
set reference [shapes [master INVx1_ASAP7_75t_SL]]
set box [lindex [[lindex [[[master INVx1_ASAP7_75t_SL] findMTerm A] getMPins] 0] getGeometry] 0]
odb::dbBox_create [lindex [[[master INVx1_ASAP7_75t_SL] findMTerm A] getMPins] 0] \
  [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 4}] [$box xMax] [expr {[$box yMax] + 4}]
if {[shapes [master INVx1_ASAP7_75t_SL]] eq $reference} {
  puts "VT SHAPES FAIL: INVx1 with a pin shape added read equal"
  exit 1
}
puts "VT SHAPES PASS: $compared pairs of flavours equal; another size and an added pin shape told apart"
