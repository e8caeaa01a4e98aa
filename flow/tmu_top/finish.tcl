source flow/tmu_top/libraries.tcl
read_db $build/balance.odb
set block [ord::get_db_block]
check_slices $block

# final database and DEF
check_supplies $block 60
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    utl::error FLW 61 "[$inst getName] is not placed"
  }
}
write_db $build/final.odb
write_def $build/final.def

# stream
# The platform's KLayout technology with this design's LEFs. Relative LEF
# paths would count from the DEF's folder, so they are given whole.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs [file normalize $slice_views/tmu_slice.lef]
set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set entries ""
foreach lef $lefs {
  append entries "<lef-files>$lef</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology] != 1} {
  utl::error FLW 62 "no LEF entry in the platform's KLayout technology"
}
set channel [open $build/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

# The slice's layout comes from its own GDS. The banks inside it have a LEF
# and no layout, so their cells stay empty; every other cell must be found.
set slice_gds build/tmu_slice/final.gds
if {[info exists ::env(SLICE_GDS)] && $::env(SLICE_GDS) ne ""} {
  set slice_gds $::env(SLICE_GDS)
}
if {![file exists $slice_gds]} {
  utl::error FLW 63 "no slice layout $slice_gds"
}
set cells {}
foreach vt {L R SL} {
  lappend cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend cells $slice_gds
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
if {[catch {
  exec klayout -zz -rd design_name=tmu_top -rd in_def=$build/final.def \
    -rd in_files=$cells -rd seal_file= -rd layer_map= \
    -rd tech_file=$build/klayout.lyt -rd out_file=$build/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $build/final_gds.log
} message]} {
  file delete $build/final.gds
  utl::error FLW 64 "GDS merge failed, see $build/final_gds.log: $message"
}
set channel [open $build/final_gds.log]
set stream_log [read $channel]
close $channel
utl::info FLW 65 "GDS: slice layout from $slice_gds, [regexp -all {ignored. Matches GDS_ALLOW_EMPTY} $stream_log] bank masters without layout"

report_design_area

# picture last, since the viewer takes over the log. Below about 1,600
# pixels across, the spine's cells are too small to be drawn.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/final.png
