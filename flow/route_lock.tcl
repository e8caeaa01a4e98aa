# One detailed route at a time on the machine
#
# Sourced by the stages whose detailed route can run beside another under
# make -j: the late change on the slice (eco/slice_eco.tcl), the top's route
# and clock balance stages and the top's ECO (eco/top_eco.tcl). The router
# takes 15 to 24 GB on these layouts, grows for minutes after it starts, and
# its memory stays with the session after it ends, so a check of free memory
# at its start lets two routes start together and outgrow the machine, and
# the kernel then kills one. A stage therefore takes a lock file before its
# first detailed route and holds it to the end of its session; a stage that
# waits takes it over once the holder no longer runs. The slice's own stages
# run one after another and do not take it.
set route_lock_file /tmp/tmu-detailed-route.lock

proc route_lock {} {
  global route_lock_file
  set waited 0
  while {1} {
    if {![catch {open $route_lock_file {WRONLY CREAT EXCL}} channel]} {
      puts $channel [pid]
      close $channel
      if {$waited} {
        utl::info FLW 185 "detailed route lock taken after $waited minutes"
      }
      return
    }
    if {[catch {open $route_lock_file} channel]} {
      continue
    }
    set holder [string trim [read $channel]]
    close $channel
    # taken earlier in this session
    if {$holder eq [pid]} {
      return
    }
    if {[string is integer -strict $holder] && ![file exists /proc/$holder]} {
      utl::warn FLW 186 "detailed route lock of process $holder, which no longer runs, taken over"
      file delete $route_lock_file
      continue
    }
    if {$waited % 10 == 0} {
      utl::info FLW 184 "waiting for process $holder, which holds the detailed route lock"
    }
    after 60000
    incr waited
  }
}
