set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set eco build/eco/tmu_slice
set views $eco/views

# timing view of the ECO database, one corner a session
# With several corners loaded, every timing view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
if {[info exists ::env(ECO_VIEW)]} {
  set view $::env(ECO_VIEW)
  set process [dict get {ss SS tt TT ff FF} $view]
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                   SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach bank {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$bank.lib
  }
  read_db $eco/final.odb
  set ::clock_tree_built 1
  read_spef $views/tmu_slice.spef

  # The clock port's driving cell would count into every arc of the model,
  # so the view's constraints drive only the data inputs.
  set channel [open constraints/tmu_slice_func.sdc]
  set constraints [read $channel]
  close $channel
  set driver {(set_driving_cell [^\n]*)\[all_inputs\]}
  if {[regsub $driver $constraints {\1[all_inputs -no_clocks]} constraints] != 1} {
    utl::error FLW 80 "no driving cell on all inputs in the functional constraints"
  }
  set channel [open $views/view_$view.sdc w]
  puts -nonewline $channel $constraints
  close $channel
  read_sdc $views/view_$view.sdc

  # write_timing_model counts the source latency into the model
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name tmu_slice_$view -cell_name tmu_slice $views/tmu_slice_$view.lib
  utl::info FLW 81 "timing view at $process written"
  exit
}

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
read_db $::env(ECO_FROZEN_SLICE)
set ::clock_tree_built 1
read_sdc constraints/tmu_slice_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slack {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}
proc negative_slack {corner delay} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
}
proc timing_summary {} {
  return [format "setup %.1f ps, total %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
    [slack slow max] [negative_slack slow max] [slack fast min] [slack slow min]]
}

# timing of the frozen database on its hand-off parasitics
# Extraction here would drop the router's patches from the frozen wires, and
# the detailed router then reported 1.9 million markers on them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_FROZEN_SPEF)
}
utl::info FLW 82 "frozen: [timing_summary]"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# netlist queries
# A cell counts as combinational when its Liberty function reads only its
# own input pins, which leaves out flops, clock gates and macros.
set functions [dict create]
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}
proc function {inst} {
  global functions
  set master [[$inst getMaster] getName]
  if {![dict exists $functions $master]} {
    set text ""
    set output [output_iterm $inst]
    if {$output ne "NULL" && ![[$inst getMaster] isSequential]} {
      set port [lindex [get_lib_pins -quiet */$master/[[$output getMTerm] getName]] 0]
      if {$port ne ""} {
        set text [$port function]
      }
    }
    set pins [lmap iterm [input_iterms $inst] {[$iterm getMTerm] getName}]
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text] {
      if {$name ni $pins} {
        set text ""
      }
    }
    if {[regexp {[^A-Za-z0-9_!*+() ]} $text]} {
      utl::error FLW 83 "$master has a function the ECO does not read: $text"
    }
    dict set functions $master [string map {! ~ * & + |} $text]
  }
  return [dict get $functions $master]
}
proc combinational {inst} {
  return [expr {[function $inst] ne ""}]
}

# truth table of a cell's output over the tables given for its input pins
proc evaluate {inst tables mask} {
  set text [function $inst]
  set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $tables &]}]
  return [expr "($body) & $mask"]
}

# registers by their RTL names, without the mapped flop's suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 84 "no register $name in the frozen database"
  }
  return [dict get $registers $name]
}
proc register_net {name} {
  return [[output_iterm [register $name]] getNet]
}

# nets reached from the seeds through combinational cells whose other inputs
# lie in known
proc cone {seeds known} {
  set nets [dict create]
  foreach net $seeds {
    dict set nets [$net getName] $net
  }
  set queue $seeds
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![combinational $inst]} {
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {$output eq "NULL" || [dict exists $nets [$output getName]]} {
        continue
      }
      set inside 1
      foreach input [input_iterms $inst] {
        set name [[$input getNet] getName]
        if {![dict exists $nets $name] && ![dict exists $known $name]} {
          set inside 0
          break
        }
      }
      if {$inside} {
        dict set nets [$output getName] $output
        lappend queue $output
      }
    }
  }
  return $nets
}

# registers and ports that a cell's output reaches through combinational cells
proc reach {inst} {
  set ends [dict create]
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    set net [[output_iterm $cell] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict set ends [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$load getName]]} {
        continue
      }
      if {[combinational $load]} {
        dict set seen [$load getName] 1
        lappend queue $load
      } else {
        dict set ends [$load getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  return [dict keys $ends]
}

# head of the input FIFO
# Every bit of the FIFO's read word is a function of that bit of each entry
# and of the read pointer. Its nets are found forward from those registers,
# and each one's truth table over them says whether it carries the whole
# read bit or a part of the read mux.
set width 81
set depth 4
set pointer [list [register_net u_fifo.read_pointer\[0\]] [register_net u_fifo.read_pointer\[1\]]]
set pointer_nets [cone $pointer {}]
set variables [expr {2 + $depth}]
set mask [expr {(1 << (1 << $variables)) - 1}]
proc input_table {index count} {
  set table 0
  for {set row 0} {$row < (1 << $count)} {incr row} {
    if {($row >> $index) & 1} {
      set table [expr {$table | (1 << $row)}]
    }
  }
  return $table
}
proc lift {table count} {
  global variables
  set lifted 0
  for {set copy 0} {$copy < (1 << ($count - $variables))} {incr copy} {
    set lifted [expr {$lifted | ($table << ($copy << $variables))}]
  }
  return $lifted
}
proc register_table {inst index} {
  global mask variables
  set table [input_table $index $variables]
  set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[[output_iterm $inst] getMTerm] getName]] 0]
  if {[string match *IQN* [$port function]]} {
    set table [expr {~$table & $mask}]
  }
  return $table
}

proc head_bit {bit} {
  global block width depth pointer pointer_nets variables mask
  set tables [dict create]
  set seeds {}
  foreach index {0 1} {
    dict set tables [[lindex $pointer $index] getName] [register_table [register u_fifo.read_pointer\[$index\]] $index]
  }
  for {set entry 0} {$entry < $depth} {incr entry} {
    set inst [register u_fifo.entries\[[expr {$entry * $width + $bit}]\]]
    set net [[output_iterm $inst] getNet]
    dict set tables [$net getName] [register_table $inst [expr {2 + $entry}]]
    lappend seeds $net
  }
  set nets [cone $seeds $pointer_nets]

  # tables in the order of the cone, which puts every driver first
  set order [dict keys [cone $pointer {}]]
  lappend order {*}[dict keys $nets]
  foreach name $order {
    if {[dict exists $tables $name]} {
      continue
    }
    set inst [driver [$block findNet $name]]
    set inputs [dict create]
    foreach iterm [input_iterms $inst] {
      dict set inputs [[$iterm getMTerm] getName] [dict get $tables [[$iterm getNet] getName]]
    }
    dict set tables $name [evaluate $inst $inputs $mask]
  }

  # the read bit itself
  set read 0
  for {set row 0} {$row < (1 << $variables)} {incr row} {
    set entry [expr {2 + ($row & 3)}]
    if {($row >> $entry) & 1} {
      set read [expr {$read | (1 << $row)}]
    }
  }
  return [list $nets $tables $read]
}

# the first net in the cone that carries the whole read bit
proc read_net {bit} {
  global mask block added
  lassign [head_bit $bit] nets tables read
  dict for {name net} $nets {
    set table [dict get $tables $name]
    if {$table == $read} {
      return [list $net true]
    }
    if {$table == (~$read & $mask)} {
      return [list $net inverted]
    }
  }

  # Where the read mux's last stage is merged into its loads, no net carries
  # the whole bit, and it is made again from two of the mux's parts.
  set names [lreverse [dict keys $nets]]
  for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
      set one [lindex $names $first]
      set other [lindex $names $second]
      foreach {master operator} {OR2x2_ASAP7_75t_SL | AND2x2_ASAP7_75t_SL &} {
        set table [expr "[dict get $tables $one] $operator [dict get $tables $other]"]
        if {$table == $read} {
          set polarity true
        } elseif {$table == (~$read & $mask)} {
          set polarity inverted
        } else {
          continue
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] late_change_read$bit]
        set net [odb::dbNet_create $block late_change_head$bit]
        [$inst findITerm A] connect [dict get $nets $one]
        [$inst findITerm B] connect [dict get $nets $other]
        [$inst findITerm Y] connect $net
        lappend added $inst
        return [list $net $polarity]
      }
    }
  }
  utl::error FLW 85 "no net or pair of nets carries bit $bit of the FIFO's read word"
}

# A load may take the read bit through several parts of the read mux. It
# can move to the fold only when putting the whole bit on each of those pins
# leaves its function unchanged for every value of its other inputs.
proc substitute {inst nets tables read} {
  global variables mask
  set others {}
  foreach iterm [input_iterms $inst] {
    if {![dict exists $nets [[$iterm getNet] getName]]} {
      lappend others [[$iterm getMTerm] getName]
    }
  }
  set count [expr {$variables + [llength $others]}]
  set wide [expr {(1 << (1 << $count)) - 1}]
  foreach polarity {true inverted} {
    set whole [lift [expr {$polarity eq "true" ? $read : ~$read & $mask}] $count]
    set actual [dict create]
    set replaced [dict create]
    foreach iterm [input_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set index [lsearch -exact $others $pin]
      if {$index >= 0} {
        set table [input_table [expr {$variables + $index}] $count]
        dict set actual $pin $table
        dict set replaced $pin $table
      } else {
        dict set actual $pin [lift [dict get $tables [[$iterm getNet] getName]] $count]
        dict set replaced $pin $whole
      }
    }
    if {[evaluate $inst $actual $wide] == [evaluate $inst $replaced $wide]} {
      return $polarity
    }
  }
  return ""
}

# loads of the frozen bucket
# The frozen bucket is source[1:0] itself, so its loads hang on the read
# bits of the source. A load whose cone reaches only the source field of the
# P0 register keeps the read bit. Every other one is the bucket field's mux
# or the same-bucket compare, and moves to the fold.
set comm_lsb 4
set source_lsb 42
set op_source_lsb 30
set op_bucket_lsb 76
set moves {}
foreach bit {0 1} {
  lassign [head_bit [expr {$source_lsb + $bit}]] nets tables read
  set source_pin [[register u_issue.p0_op\[[expr {$op_source_lsb + $bit}]\]] getName]/D
  set bucket_pin [[register u_issue.p0_op\[[expr {$op_bucket_lsb + $bit}]\]] getName]/D
  set loads [dict create]
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [combinational $inst]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
          dict set loads [$inst getName] $inst
        }
      }
    }
  }
  set count 0
  set registers_reached 0
  dict for {name inst} $loads {
    set ends [reach $inst]
    if {$ends eq [list $source_pin]} {
      continue
    }
    if {$source_pin in $ends} {
      utl::error FLW 86 "$name takes source bit $bit to the source field and to other logic"
    }
    set polarity [substitute $inst $nets $tables $read]
    if {$polarity eq ""} {
      utl::error FLW 87 "$name reads parts of source bit $bit that the fold cannot replace"
    }
    foreach iterm [input_iterms $inst] {
      if {[dict exists $nets [[$iterm getNet] getName]]} {
        lappend moves [list $bit $iterm $polarity]
      }
    }
    set role compare
    if {$bucket_pin in $ends} {
      set role "bucket field"
      incr registers_reached
    }
    utl::info FLW 88 "bucket bit $bit: $name ([[$inst getMaster] getName]), $role, $polarity read bit"
    incr count
  }
  if {$registers_reached != 1 || $count < 2} {
    utl::error FLW 89 "bucket bit $bit: $count loads, $registers_reached of them to the bucket field"
  }
}

# the fold
# Each bit is an XOR tree over three communicator and eight source bits of
# the read word. An inverted read net flips the tree's output. The new cells
# are SLVT, because the tree lengthens the path from the FIFO's read pointer
# through the same-bucket compare to the issue clock gates.
set xor [[ord::get_db] findMaster XOR2x2_ASAP7_75t_SL]
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
set added {}
foreach bit {0 1} {
  set inputs {}
  set inverted 0
  set fields {}
  foreach offset {2 4 6} {
    lappend fields [expr {$comm_lsb + $offset + $bit}]
  }
  for {set offset 0} {$offset < 16} {incr offset 2} {
    lappend fields [expr {$source_lsb + $offset + $bit}]
  }
  foreach field $fields {
    lassign [read_net $field] net polarity
    lappend inputs $net
    if {$polarity eq "inverted"} {
      incr inverted
    }
  }
  set stage 0
  while {[llength $inputs] > 1} {
    set next {}
    foreach {first second} $inputs {
      if {$second eq ""} {
        lappend next $first
        continue
      }
      incr stage
      set inst [odb::dbInst_create $block $xor late_change_bucket${bit}_xor$stage]
      set net [odb::dbNet_create $block late_change_bucket${bit}_fold$stage]
      [$inst findITerm A] connect $first
      [$inst findITerm B] connect $second
      [$inst findITerm Y] connect $net
      lappend added $inst
      lappend next $net
    }
    set inputs $next
  }
  set fold($bit,[expr {$inverted % 2 ? "inverted" : "true"}]) [lindex $inputs 0]
}

# loads onto the fold
set touched [dict create]
foreach move $moves {
  lassign $move bit iterm polarity
  if {![info exists fold($bit,$polarity)]} {
    set other [expr {$polarity eq "true" ? "inverted" : "true"}]
    set inst [odb::dbInst_create $block $inverter late_change_bucket${bit}_inverter]
    set net [odb::dbNet_create $block late_change_bucket${bit}_$polarity]
    [$inst findITerm A] connect $fold($bit,$other)
    [$inst findITerm Y] connect $net
    lappend added $inst
    set fold($bit,$polarity) $net
  }
  set net [$iterm getNet]
  dict set touched [$net getName] $net
  $iterm disconnect
  $iterm connect $fold($bit,$polarity)
}
set new [dict create]
foreach inst $added {
  dict set new [$inst getName] $inst
  foreach iterm [input_iterms $inst] {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  set net [[output_iterm $inst] getNet]
  dict set touched [$net getName] $net
}
utl::info FLW 90 "fold: [llength $added] cells, [llength $moves] load pins moved"

# places of the new cells
# Each new cell starts at the mean of the drivers of its inputs and the
# loads of its output, and goes into free sites nearest that point. Fill is
# taken out only around those points, and every frozen cell is locked, so
# the placer moves nothing else.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set targets [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set name [$cell getName]
        if {$name eq [$inst getName] || [$iterm isOutputSignal] == [$other isOutputSignal]} {
          continue
        }
        if {[dict exists $targets $name]} {
          lappend points [dict get $targets $name]
        } elseif {![dict exists $new $name]} {
          lappend points [center $cell]
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Fill goes out for routing, as in the frozen flow, and is put back after
# it, each filler as it was unless a new cell stands on it.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A free site on each side of every new cell keeps its pins and its
# neighbours' pins reachable for the router.
set_placement_padding -instances [get_cells late_change_*] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set distance 0.0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [center $inst] placed_x placed_y
  set distance [expr {max($distance, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
utl::info FLW 91 [format "%d cells added, %d frozen cells moved, new cells at most %.2f um from their targets" \
  [llength $added] $moved $distance]

# route the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [dict keys $touched]
# Clocks route on M5 and M6 only, as in the slice's own route stages
# (flow/tmu_slice/route.tcl): a clock net that loses its wires here and may
# take M4 runs around the banks' ends. In the seventh run's late change, whose
# route allowed M4, sign-off read 64.1 ps of slew at TT on the clock pin of
# reset_n$_DFF_P_ beside the new cells, and 9 clock pins over 60 ps, where
# the frozen slice has none over 55.3 ps.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.0

# The detailed router takes 17 to 21 GB on this slice, so it runs as the
# only detailed route on the machine (flow/route_lock.tcl) and starts only
# once that much memory is free.
source flow/route_lock.tcl
proc wait_for_memory {gigabytes} {
  while {1} {
    set channel [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+) kB} [read $channel] -> available
    close $channel
    if {$available >= $gigabytes * 1048576} {
      return
    }
    utl::warn FLW 107 [format "%.1f GB free, waiting for %d GB" [expr {$available / 1048576.0}] $gigabytes]
    after 180000
  }
}

# The global router gives every net new guides, and the detailed router
# lays track assignments over every net that has guides, wires or not, so
# the nets that keep their wires lose their guides first. Rounds are held to
# ten iterations, because markers that the router cannot clear beside the new
# cells are cleared sooner by routing their nets again with guides.
proc route_unrouted {} {
  global block eco
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $eco/congestion.rpt
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  # Later rounds reuse the session's memory.
  route_lock
  if {![info exists ::memory_checked]} {
    wait_for_memory 20
    set ::memory_checked 1
  }
  detailed_route -output_drc $eco/drc.rpt -verbose 1 -droute_end_iter 10
}

# nets of each router marker and of every cell within 1.5 um of it
# The first round can leave the vias of new pins on M2 wires that frozen
# nets keep over the new cells (on run 6's slice with the threshold-voltage
# stage, clknet_2_3__leaf_clk_regs over late_change_bucket1_xor10). Every net
# of a marker, clock nets too, and every net of a cell beside it loses its
# wires, as in the timing ECO stage.
proc marker_nets {} {
  global block eco
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.5 * $dbu)}]
  set channel [open $eco/drc.rpt]
  set text [read $channel]
  close $channel
  set nets [dict create]
  set boxes {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $name $net
      }
    }
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  if {[llength $boxes] == 0 && [regexp {violation type} $text]} {
    utl::error FLW 109 "router markers without a box in $eco/drc.rpt"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $nets]
}

# New cells beside markers that a round left move two rows away
# Such a marker lies where a frozen net keeps an M2 wire along the track of
# a new cell's pin. A new cell within 1.5 um of it is placed again two rows
# north (in even rounds south) of where it stood, the other cells locked, and
# every net of it and of the cells beside its new place loses its wires.
proc move_new_cells {round} {
  global block eco added
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.5 * $dbu)}]
  set channel [open $eco/drc.rpt]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  }
  set moving {}
  foreach inst $added {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend moving $inst
        break
      }
    }
  }
  if {[llength $moving] == 0} {
    return {}
  }
  set step [expr {($round % 2 ? 2 : -2) * [[[lindex $moving 0] getMaster] getHeight]}]
  # The old place is blocked while the placer legalizes, or it puts the cell
  # back there as the nearest free site (run 6 with the threshold-voltage
  # stage's slice).
  set blockages {}
  foreach inst $moving {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $step}]
    $inst setPlacementStatus PLACED
    utl::info FLW 111 "round $round: [$inst getName] placed again [expr {$step > 0 ? "north" : "south"}] of ([format %.3f [expr {double($x) / $dbu}]], [format %.3f [expr {double($y) / $dbu}]]) um"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set nets [dict create]
  foreach inst $moving {
    utl::info FLW 112 "round $round: [$inst getName] now at ([format %.3f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]], [format %.3f [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]) um"
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
      set that [$other getBBox]
      if {[$that xMax] >= $x0 && [$that xMin] <= $x1 && [$that yMax] >= $y0 && [$that yMin] <= $y1} {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# A net whose kept wire ends on one of its pins at the edge of a
# global-routing cell would stop the router with DRT-1231
# (flow/tmu_slice/pin_edges.tcl), so it loses its wires before the first
# round. Should the router still stop with DRT-1231, the net of that pin
# loses its wires, as do the nets of markers left after a round, and the
# router runs again.
source flow/tmu_slice/pin_edges.tcl
proc route_again {rounds} {
  global block eco rerouted violations
  for {set round 1} {$round <= $rounds} {incr round} {
    set text ""
    set nets {}

    # Later rounds start the router afresh with pin_access, which reads its
    # design again from the database. The router keeps its design from one
    # run to the next in a session, with the last run's markers, and no later
    # run can clear them, so they came back at the same places in every report.
    if {$round > 1} {
      pin_access
    }
    if {[catch {tee -variable text route_unrouted} message]} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {[llength $pins] == 0 || $round == $rounds} {
        utl::error FLW 92 "detailed route failed in round $round: $message"
      }
      foreach {line pin} $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        set term [string range $pin [expr {$cut + 1}] end]
        lappend nets [[$inst findITerm $term] getNet]
      }
      set nets [lsort -unique $nets]
      utl::warn FLW 93 "round $round: [llength $nets] nets lose their wires for pins without access points"
    } else {
      set channel [open $eco/drc.rpt]
      set violations [regexp -all {violation type} [read $channel]]
      close $channel
      if {$violations == 0} {
        utl::info FLW 108 "round $round: no router violations"
        return
      }
      if {$round == $rounds} {
        utl::warn FLW 94 "$violations router violations after $rounds rounds"
        return
      }
      set nets [lsort -unique [concat [marker_nets] [move_new_cells $round]]]
      utl::warn FLW 106 "round $round: $violations router violations, [llength $nets] nets lose their wires"
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted [$net getName]
    }
  }
}
set violations 0
set edge_nets [edge_pin_nets]
foreach net $edge_nets {
  odb::dbWire_destroy [$net getWire]
  lappend rerouted [$net getName]
}
utl::info FLW 182 "[llength $edge_nets] nets end a wire on a pin at the edge of a global-routing cell and lose their wires"
route_again 3
if {[check_antennas -report_file $eco/antenna.rpt]} {
  utl::error FLW 104 "the routed ECO breaks antenna rules, see $eco/antenna.rpt"
}
utl::info FLW 95 "[llength [lsort -unique $rerouted]] nets routed again, $violations router violations"
write_db $eco/route.odb

# fill, as it was where the new cells left it free
# The filler placer does not see fillers made by script, so the sites that a
# new cell leaves of a filler get one-site fillers of the same flavour.
set fillers 0
foreach filler $fill {
  lassign $filler name master orient x y
  set covered {}
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box yMin] == $y && $x < [$box xMax] && $x + [$master getWidth] > [$box xMin]} {
      lappend covered $box
    }
  }
  if {[llength $covered] == 0} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    continue
  }
  incr fillers
  regexp {_ASAP7_75t_(\S+)$} [$master getName] -> flavour
  set site [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
  for {set left $x} {$left < $x + [$master getWidth]} {incr left [$site getWidth]} {
    set free 1
    foreach box $covered {
      if {$left < [$box xMax] && $left + [$site getWidth] > [$box xMin]} {
        set free 0
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $site ${name}_$left]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 105 "$fillers fillers under new cells, [llength $added] cells added, $moved frozen cells moved"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 96 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
write_db $eco/final.odb
write_def $eco/final.def

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tmu_slice.spef
foreach corner {slow fast} {
  read_spef -corner $corner $views/tmu_slice.spef
}
set outputs [get_pins -of_objects [get_cells late_change_*] -filter "direction == output"]
set report [open $eco/timing.rpt w]
foreach {corner delay} {slow max fast min slow min} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1]
  puts $report "worst $delay paths at $corner\n$text"
  tee -variable text -quiet [list report_checks -through $outputs -path_delay $delay -scenes $corner \
    -fields {slew cap fanout} -digits 1]
  puts $report "worst $delay path through the new cells at $corner\n$text"
}
close $report
utl::info FLW 97 "after the ECO: [timing_summary]"
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -through $outputs -path_delay $delay -scenes $corner] 0]
  utl::info FLW 98 [format "through the new cells: %s slack %.1f ps at %s" [dict get {max setup min hold} $delay] \
    [get_property $path slack] $corner]
}
report_design_area

# hand-off views but timing
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $views/tmu_slice.v
write_sdc -no_timestamp $views/tmu_slice.sdc

# The stock abstract blocks every used layer over the whole slice. The
# reserved M6 bands carry the NIC's buses at the top, so the M6 blockage is
# cut into the strips between the bands, which the database holds as M6
# obstructions.
write_abstract_lef -bloat_occupied_layers $views/tmu_slice_full.lef
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
if {[llength $bands] < 5} {
  utl::error FLW 99 "found [llength $bands] M6 bands, expected at least 5"
}
set bands [lsort -real -index 0 $bands]
set channel [open $views/tmu_slice_full.lef]
set abstract [read $channel]
close $channel
set start [string first "\n  OBS\n" $abstract]
set blockages [string range $abstract $start end]
set pattern {(\n\s*LAYER M6 ;\n)\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
if {$start < 0 || [regexp -all $pattern $blockages] != 1} {
  utl::error FLW 100 "the abstract has no single M6 blockage"
}
regexp $pattern $blockages -> layer left bottom right top
set strips ""
set low $bottom
foreach band [concat $bands [list [list $top $top]]] {
  lassign $band band_low band_high
  set high [expr {min($band_low, $top)}]
  if {$high > $low} {
    append strips [format "     RECT  %s %.3f %s %.3f ;\n" $left $low $right $high]
  }
  set low [expr {max($low, $band_high)}]
}
regsub $pattern $blockages "\\1$strips" blockages
set abstract [string range $abstract 0 [expr {$start - 1}]]$blockages
set channel [open $views/tmu_slice.lef w]
puts -nonewline $channel $abstract
close $channel
file delete $views/tmu_slice_full.lef
utl::info FLW 101 "abstract: M6 open in [llength $bands] bands"

# stream
# The platform's KLayout technology with this design's LEFs. Relative LEF
# paths would count from the DEF's folder, so they are given whole.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set entries ""
foreach lef $lefs {
  append entries "<lef-files>$lef</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology] != 1} {
  utl::error FLW 102 "no LEF entry in the platform's KLayout technology"
}
set channel [open $eco/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

# The banks have a LEF and no layout, so their cells stay empty in the GDS.
set cells {}
foreach vt {L R SL} {
  lappend cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
if {[catch {
  exec klayout -zz -rd design_name=tmu_slice -rd in_def=$eco/final.def \
    -rd in_files=$cells -rd seal_file= -rd layer_map= \
    -rd tech_file=$eco/klayout.lyt -rd out_file=$eco/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $eco/final_gds.log
} message]} {
  file delete $eco/final.gds
  utl::error FLW 103 "GDS merge failed, see $eco/final_gds.log: $message"
}
