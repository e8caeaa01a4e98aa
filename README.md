# Moncalieri-TMU

Moncalieri-TMU is the MPI tag-matching unit of a 400G network interface. It
matches arriving message headers against posted receives, one header and one
posted receive every cycle at 800 MHz, and refers to firmware what it cannot
hold in order. It is built in ASAP7 as two levels: `tmu_slice`, a hardened
partition with twenty SRAM banks that is placed four times in mirrored
orientations, and `tmu_top`, which holds the spine (ingress, dispatch, queues,
result and referral merges) and the four slices.

<img src="runs/top_release_1_1.png" width="200" alt="routed tmu_top of release 1.1: four slice copies as abstracts with the reserved M6 bands across the die, around the routed spine">

The routed top of release 1.1 (the release run's ECO top): four copies of the
slice around a 40 um spine, with the reserved M6 bands across the whole die.
The routed slice of the same run is in `runs/slice_release_1_1.png`.

## Status

**The slice and the top with the resume hold sign off; the late change on
them does not.** The slice now has a resume
hold (70ca8e0; ca5a55a for configuration packets behind it; 7f7d4ed, which keeps the owner's operations after the
event that stops the hold out of the hold's buffer), so that a communicator
in firmware mode can return to hardware matching while its traffic
continues, and another communicator of the slice can use the hold once the
held operations have been handled (Moncalieri-TMU specification, Resume
hold; `runs/resume_hold.rst`). The hold has 40 entries of 73 bits and adds
3,037 flip-flops and 40 clock gates to each slice (`resume_hold_fourth`,
7f7d4ed). On this RTL both configurations pass `lock` (work tree),
`design`, `bench`, `coverage` and `mutants` (`resume_hold_owner_function`,
CI at dcb2b76; CI again at c786f26).

`resume_hold_eighth` (`make signoff` in a clone whose build folder did not
exist before, with the flow of 5a6342e, into which the top's clock balance,
route lock, wire check and ECO scripts of 697cd6b to e3a03a5 were copied
before their stages ran; `runs/resume_hold.rst`, The eighth run) built both
levels again. No `make signoff` has run end to end at one commit with these
scripts. The slice repeated the seventh run and signs off: **SIGNOFF PASS
tmu_slice** (27 checks passed), setup +31.9 ps at SS, hold +9.9 ps at FF on
sign-off's extraction, no short, no pin over the slew limit, die 121.554 x
182.520 um (22,186 um2, under the 22,500 um2 goal); its bank clock pins
read at most 37.0 ps of slew at TT and every register and bank clock pin at
most 55.3 ps (`make signoff`'s `clock_slew.done` step, under 60 ps). The
picture is `runs/slice_resume_hold_seventh.png`. The top's tree stage held
the registers across a slice port within 25.2 ps at SS (FLW 44), the
detailed route took them to 32.9 ps, and the clock balance stage on the
routed clock (`flow/tmu_top/balance.tcl`, e3a03a5's script in
`resume_hold_eighth`) brought them to 26.8 ps by resizing six clock buffers, so FLW 59 (30 ps; Moncalieri-TMU
specification, Budgets, Ports) passed; routed setup +48.1 ps at SS and hold
+9.7 ps at FF, and the top's timing ECO found nothing to repair. The
picture is `runs/top_resume_hold_eighth.png`. Its whole run
(`resume_hold_eighth`, top stages of e3a03a5) ends **SIGNOFF PASS tmu_top**
(28 checks passed): setup +48.1 ps at SS, hold +4.7 ps at FF (from the input `res_ready`), die
286.948 x 377.592 um (108,350 um2, under the 110,000 um2 goal), every
register clock pin at most 47.6 ps of slew at TT, `levels` on the slice's
PASS. Flat timing of both levels passes in `func` and `shift` at SS and FF
(setup +31.9 ps at SS, hold +9.9 ps at FF; across the slice edges hold
+43.8 ps at SS and +22.5 ps at FF), and the four-state and scan shift
simulations of both final netlists (the top's 20 chains with the slice in
all four copies) and the top's floorplan, spare and SLVT checks pass.
This is the first top with the hold that signs off; release 1.1 below is
the last release, and its layout has no hold. The late change on this
slice misses setup: its whole run (`resume_hold_eighth`, late change of
5a6342e) ends **SIGNOFF OPEN tmu_slice_eco** (27 checks passed; `slack` open: -103.1 ps at SS on
2 of 25,756 endpoints, from the hold's FIFO read pointer through the
change's three XOR cells to the issue clock gates). Its clocks pass (worst
slew 55.3 ps at TT, the seventh run's late change read 64.1 ps before its
route kept clocks on M5 and M6), and its clock slew step, scan shift and
four-state simulations pass. Its top, `tmu_top_eco`, ends **SIGNOFF
OPEN** (28 checks passed; `levels` open, since the slice's run is not
PASS), and flat timing of the changed subsystem fails `func` at SS (setup
-99.0 ps, 8 endpoints, all inside the slice copies) and passes the other
three.
`signoff/pending` lists, and this README holds open, the late change's
setup and `tmu_top_eco`'s `levels`.

**Release 1.1 is commit c697720.** Its whole runs sign off every level; the
`signoff run --release` of `tmu_top` had not ended at the stop (table below). It adds islands
of spare cells to both levels for metal-only fixes (Moncalieri-TMU
specification, Floorplan, Spare cells). One `make signoff` at c697720, in a
clone whose build folder did not exist before the run, built both levels
from their sources to GDS, took the late change as an ECO on the frozen
slice and top, and ran every check, with nothing started beside it in that
clone (`runs/release_1_1.rst`, fourth run). It ended with status 0 after
5 hours 16 minutes (04:30:19 to 09:46:28 UTC, 27 December). To rebuild release 1.1,
clone the repository, check out c697720 and run `make signoff`. The commits
after it add records and a hold margin for the slice's input-port paths in
its slew stage (32ff020), which changes the slice from its slew stage on,
so `make signoff` at a later commit does not rebuild release 1.1. An
earlier build of release 1.1 at 9e4ead0 (third run) also signed off every
level; c697720 adds to it the slice's hold repair after the route and the
top's reading of the slice outputs for hold (below).

| configuration | whole run (recorded) | `signoff run --release` |
|---|---|---|
| `tmu_slice` | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed (adds `record`) |
| `tmu_top` | SIGNOFF PASS, 28 checks passed | not ended: started again at 09:01 after an out-of-memory kill, still in its DRC at the stop |
| `tmu_slice_eco` (late change) | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed (adds `record`) |
| `tmu_top_eco` (late change) | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed (adds `record`) |

Flat timing passed in `func` and `shift` at SS and FF on the frozen design
and on the changed subsystem; the four-state, scan shift and floorplan
checks passed on the final netlists and layouts of all four configurations.
`make handoff` was not run on this run's clone, since the top's release run
had not ended; the third run's hand-off views (9e4ead0) are the last
collected (`doc/integration.rst`). In the clone `lock` is not applicable, since the
locked copy is not beside it; in the work tree all four configurations pass
it (`signoff run --only lock`). `signoff/pending` was empty at c697720.

Release 1.0 (commit 9933023) is the previous release. To rebuild it, clone
the repository, check out 9933023 and run `make signoff` (about 6 hours one
stage after another, by the stage times of `runs/release.rst`).

Listed weaknesses and items not done:

- the slice with the resume hold needs a larger outline than the plan's: a
  trial in the outline without the hold's area overflowed M6 at global
  route (`resume_hold_first`, outline trial, 70ca8e0; `runs/resume_hold.rst`).
  The routed worst path before the timing ECO, from the forwarding
  registers to a P3 counter, crosses the macro field (`resume_hold_third`,
  ca5a55a's RTL, and `resume_hold_fourth`, 7f7d4ed);
- slice mutants 19 (`p1_replay` stuck at 0 in the hold's `busy`) and 26
  (the FIFO never keeps the hold's owner back) survive the mutants check
  (`resume_hold_owner_function`, CI at dcb2b76). No bench case shows either at the ports:
  without the wait the owner's operations behind the stop pass through the
  hold's buffer at about the same latency, and no case met the chain of
  replays that the wait prevents (`runs/resume_hold.rst`, The owner's later
  operations);
- the pipeline model has no hold, so the hold decisions, the replay's issue
  priority and the buffer's bound rest on the bench and on the RTL's
  assertions `a_hold_overflow`, `a_held_record` and `a_interlock`. The bench
  arms them (Verilator's default), but the mutants check runs the bench on
  Yosys's reading of the RTL, which leaves them out;
- the registers across a slice port are held within 30 ps on the routed
  clock by the top's clock balance stage (`flow/tmu_top/balance.tcl`),
  which only resizes clock buffers one size at a time on the route stage's
  extraction: in `resume_hold_eighth` (e3a03a5's script) it took them from
  32.9 ps to 26.8 ps
  in its first round (six buffers, 25.9 ps on its estimate). Each reroute of
  the resized buffers' nets moves the distances by a few picoseconds either
  way: a second round that acted on 28.3 ps (with c43dcf5's full global route)
  estimated 26.1 ps and read 32.4 ps routed, so a round now acts only over
  29 ps. It adds and removes no delay stage, so a distance that sizes and
  two rounds cannot bring within 30 ps stops it with FLW 59 (Moncalieri-TMU
  specification, Budgets, Ports). The distance is not measured on release
  1.1's own layout (`runs/slice_port_clocks.rst`);
- the late change on the slice with the resume hold misses setup at SS by
  103.1 ps (`resume_hold_eighth`, late change of 5a6342e, whole run of
  `tmu_slice_eco`, 2 of
  25,756 endpoints): from the hold's FIFO read pointer `u_fifo.read_pointer[0]`
  through three buffers of fanout 31 to 73, the bucket logic and the
  change's three XOR cells in series to the issue clock gates. Not mended;
  `signoff/pending` lists it, and `tmu_top_eco`'s `levels`, which needs
  the slice's run to pass;
- one detailed route runs on the machine at a time (`flow/route_lock.tcl`,
  since 5a6342e; held to the end of the session since 697cd6b): the late
  change, the top's route, clock balance and ECO take a lock file in /tmp
  before their first route, and a stage takes it over once the holder's
  process id no longer runs. Sign-off runs beside a route are not counted.
  In `resume_hold_eighth`, with 5a6342e's lock (released after each
  route), the late change's session kept 20 GB while it waited between its
  rounds for the top's route (17 GB), and 6 GB of 47 were free; no stage
  was killed;
- the slew stage's check for kept wires that end on a pin at a
  global-routing cell edge (`flow/tmu_slice/pin_edges.tcl`) rests on the
  router's windows lying on those edges, read from the router's source and
  from one stop, not from its documentation; a DRT-1231 that it misses takes
  the wires off that pin's net and the route runs again, at most eight
  times;
- top mutant 7 (bit 65, a queue bit, of entry 7 of slice 3's hold buffer
  stuck at 0) survives the mutants check (`resume_hold_owner_function`, CI at dcb2b76).
  By reasoning, not traced in a run, it shows only in the referral record of
  an operation replayed from that entry with that bit set, which no case of
  slice 3 gives;
- slice mutant 107 (108 at 642effa; in the replay's interlock, the wildcard
  pass term of the operation ahead of the replay inverted) survives the
  mutants check. It
  breaks the interlock, and the RTL's `a_interlock` fires on it in
  `+test=firmware`, but by reasoning, not by proof, the replay that it lets
  through follows a pass of its own communicator's flush, so it is referred
  or refused whatever the row holds and no port shows it;
- the slice's hold at FF is +5.6 ps (`release_1_1`, c697720; +7.6 ps in
  release 1.0, +3.8 ps in the third run at 9e4ead0), on the path from
  `scan_in[3]` to a scan input. The slew stage repairs hold after the
  timing ECO's route and read +10.0 ps (+11.5 ps on this path), but the
  port delays count from the register that `at_mean_arrival` finds nearest
  the mean clock arrival, which is another register on sign-off's
  extraction, 5.9 ps earlier. Since 32ff020 the slew stage gives paths from
  the input ports 16 ps; that step was tried on placement estimates only
  and has not run in a release run (`runs/release_1_1.rst`, Results of the
  fourth run);
- the top's setup at SS is +75.5 ps (`release_1_1`, c697720; +87.9 ps in
  release 1.0, +105.9 ps in the third run), on the same kind of path as in
  the third run: from `u_header_port.skid_count[0]`, a port register that the
  tree delays to the slices' mean, to the enable of a queue entry's clock
  gate, whose clock comes 156 ps earlier. Here the enable's last stages
  (an AND2 driving 40 loads and a BUFx2 driving 17) took 191 ps, and the
  data arrive 23 ps later than in the third run; why setup repair left that
  buffering was not traced;
- sign-off's DRC draws 44 of the slice's 216 windows and 202 of the top's
  1,008; the kit has no LVS deck and no antenna rules; paths through the
  banks rest on their typical-only views.

How the slice closed. Its timing ECO stage (since bf3bb2b) routes every net
again, and the router then takes other detours than before: 289 signal nets
of release 1.0's slice route more than 40 um beyond their pin box, 96 of them
across the bank columns, where M6 is the only free horizontal layer
(`scripts/net_detours.py` on that stage's final database in `slice_closure`
run 6, b52130e). After it the slice missed setup by 26.5 ps with 5 slew
violations, all on such nets (`slice_closure` run 6 with the timing ECO,
b52130e), and a threshold-voltage stage now follows on the routed database
(`make slice-vt`, 349be45 and a7d06a3): cells of the worst paths and the
drivers of nets over their slew limit take the SL flavour of the same cell,
which keeps the outline and every pin shape (checked for each swap, and for
all 424 pairs of flavours by `tests/cases/vt_shapes.tcl`), so no wire
changes and the extraction holds. In release 1.1 the timing ECO ends its
first round with no router marker, since nets whose M4 and M5 guides meet
only inside a bank macro get wider guides away from the macros, and a slew
stage of its own (`flow/tmu_slice/eco_slew.tcl`) repairs what the ECO's
new routes leave over the slew limit; the threshold-voltage stage then
found nothing to swap. The release's final slice has 267 nets with such
detours, 71 of them across the columns (`net_detours.py` on the final
slice of `release_1_1`, c697720). The slew stage starts from the timing
ECO's own database (`timing_eco.odb`, since e7c4561), and before it routes
it takes the wires off every kept net whose wire ends on one of its pins at
an edge of the global-routing cells (`flow/tmu_slice/pin_edges.tcl`,
7e067c5): the router cuts wires at its windows' edges, which lie on those
edges, and the window that then meets such a pin without any of its access
points stops with DRT-1231. In `resume_hold_fifth` and `resume_hold_sixth`
each such stop took the wires off every net on that pin of every cell of
the type (up to 12,027 nets), whose new routes left slew violations and
router markers at the bank edges; in `resume_hold_seventh` the check took
52 nets off, the stage routed without a stop, and the slice's whole run
found no short and no pin over the slew limit.

How the top closed. The first clean-clone run (`signoff_clean`, first run,
6de2657) failed the top's port skew by 0.3 ps (62.8 ps): sign-off holds the port registers to the level's mean
arrival, which the slices' registers make, and the top's own port registers
had been left up to 54 ps before it. The tree stage now gives them delay
stages (cae0b3d). The top built with them missed hold by 0.9 ps at FF on one
input port path (`signoff_clean`, second run, 3544123), and a timing ECO stage on the finished top (`make
top-timing-eco`, e5d4c31) mends such misses with a delay cell and routes only
the touched nets (`runs/signoff_clean.rst`). The slices' Liberty views give
each output the clock-to-output of its latest path, which the top's hold
analysis reads as well: in the third run of release 1.1 (9e4ead0) flat
timing read the hold of a path from a slice's referral output 13.5 ps below
the top's own timing (+2.0 against +15.5 ps at FF). Since c697720 the top's
tree and route stages read the slices' arcs with an early derate of 0.89 in
place of 0.95 when they repair hold; in the release (`release_1_1`, c697720) the flat hold across the
slice edges is +23.3 ps at FF (`runs/release_1_1.rst`, Hold across the
slice edges).

Slice port clocks and bank clock slew (since f970c17, `runs/slice_port_clocks.rst`).
The top's tree stage balances the spine's registers at each slice port to the
slice's mean register arrival and to the slice registers that they meet across
the port, and the tree and route stages stop (FLW 44, FLW 59) when a spine
register is more than 30 ps from the slice's mean or the registers on the two
sides of a port are more than 30 ps apart, at either corner. The budgets add up
with that skew (Moncalieri-TMU specification, Budgets, Ports). On a rebuild
of release 1.1's RTL with these stages (`slice_port_clocks`, f970c17's flow
with c697720's RTL, top to its route stage)
the spine registers came within 19.8 ps of their slice's mean and the
registers across a port within 25.3 ps of each other at SS, and the cases of
`make interface-cases` (one slice port register 80 ps late, the slice's mean
35 ps late) failed the check. At global route the two figures were 20.2 and 24.7 ps;
the routed check had not run at the stop. The table below gives release
1.1's figures from its own flow.
`scripts/clock_arrival.tcl` exits with status 1 when a register or bank clock
pin of the slice is over 60 ps at TT, and `make signoff` runs it on sign-off's
TT SPEF of the frozen and the ECO slice. On the same rebuild's slice (`slice_port_clocks`)
it passed (worst 53.6 ps, banks at most 37.1 ps) and failed with 20 fF more on
one bank's write clock pin (64.0 ps).

The late change (the XOR fold of the bucket index) is taken on the frozen
slice by `make eco-slice`: in release 1.1, 34 cells added, no frozen cell
moved, 380 nets routed again in two rounds with no router violation left,
setup +36.4 ps at SS and hold +6.9 ps at FF, +79.2 ps and +81.0 ps through
the new cells (flow report of `release_1_1`, c697720). On the ECO slice's views
the frozen top meets setup and hold as it stands, so `make eco-top` adds no
cell and touches no net (`runs/release_1_1.rst`, `runs/slice_eco.rst`).

The RTL of release 1.1 is that of c204ad5. The next change, the resume hold
(70ca8e0), came from a failing test: a communicator taking a header every 8
cycles was refused every resume. Its first sign-off bench run failed again
(a flush overtook a held header), which ca5a55a mends by holding the owner's
configuration packets behind the held operations once the hold has stopped.
A later RTL change needs a reason from a report, a review or a failing test.
The third, 7f7d4ed, came from a failing test too: once a communicator had
resumed, a steady stream of its operations kept the hold busy, so every
other communicator of its slice was refused. On the RTL with the hold the
bench gives 800 M/s, 12 cycles and 2 cycles for the first three rows below
and resumes each communicator of its four-communicator case at the first
attempt (`resume_hold_owner_function`, CI at dcb2b76). The table below gives release 1.1's figures, measured on its RTL
and layout.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| ingress rate, lower of the two streams | at least 800 M/s | 800 M/s | bench `test=workload` | c204ad5 |
| latency, idle, ingress to result | at most 14 cycles | 12 cycles | bench `test=idle` | c204ad5 |
| same-bucket operation interval | at most 2 cycles | 2 cycles | bench `test=bucket` | c204ad5 |
| slice setup slack at SS, routed, extracted | at least 0 | +36.3 ps (+31.1 ps in release 1.0) | `release_1_1` (whole run, recorded) | c697720 |
| slice hold slack at FF, routed, extracted | at least 0 | +5.6 ps (+7.6 ps in release 1.0; listed above) | `release_1_1` | c697720 |
| slice port registers from their mean clock arrival | at most 62.5 ps | 14.5 ps at SS | `release_1_1` | c697720 |
| top setup slack at SS, routed, slices by their views | at least 0 | +75.5 ps (+87.9 ps in release 1.0; listed above) | `release_1_1` (whole run, recorded) | c697720 |
| top hold slack at FF, routed, slices by their views | at least 0 | +11.8 ps (+9.0 ps in release 1.0) | `release_1_1` | c697720 |
| top port registers from the level's mean clock arrival | at most 62.5 ps | 34.8 ps at SS | `release_1_1` | c697720 |
| spine port registers from the slice's mean arrival | at most 30 ps | 18.9 ps at SS (flow report of the top's route stage, spine registers found through buffers and inverters only) | `release_1_1` | c697720 |
| registers on the two sides of a slice port, register to register | at most 30 ps | not measured on release 1.1 (its flow had no such measure); 25.3 ps at SS after the tree on a rebuild of its RTL with the new stages | `slice_port_clocks` | f970c17 |
| flat timing across both levels, SS setup, FF hold | at least 0 | FLAT PASS in `func` and `shift` at SS and FF: setup +40.8 ps at SS; hold +23.9 ps at SS and +10.0 ps at FF; across the slice edges hold +40.6 ps at SS and +23.3 ps at FF (+2.5 ps at FF in release 1.0) | `release_1_1` | c697720 |
| slice clock pin slew at TT, registers | at most 60 ps | 53.6 ps (0 of 8,969 pins over; 57.3 ps in release 1.0) | `release_1_1` | c697720 |
| slice clock pin slew at TT, banks (own script, `scripts/clock_arrival.tcl`) | at most 60 ps | none over 60 ps (0 of 9,009 register and bank clock pins, worst 53.6 ps, on sign-off's TT SPEF; run by hand in the release clone during the run's ECO half, when the script could not fail; `make signoff` runs it since f970c17) | `release_1_1` | c697720 |
| slice signal slew | at most 320 ps | 280.0 ps at SS (258.7 ps at FF), no pin over at any corner | `release_1_1` | c697720 |
| top signal slew | at most 320 ps | 309.1 ps at SS, no pin over at any corner | `release_1_1` | c697720 |
| static IR drop, slice | at most 0.6% | 0.396% (VDD), 0.368% (VSS) | `release_1_1` | c697720 |
| static IR drop, top | at most 1.4% | 1.233% (VDD), 0.705% (VSS), 16 um pads at 35 um a rail, each slice at its whole run's 80.78 mW | `release_1_1` | c697720 |
| power, slice and top | measured | 80.78 mW and 328.1 mW at TT on the workload | `release_1_1` | c697720 |
| DRC, windows that sign-off draws | no marker outside the rules that stock blocks break | slice 0 (44 of 216 windows); top 0 (202 of 1,008 windows) | `release_1_1` | c697720 |
| slice utilization at the floorplan | 53% | 52.96% | `slice_first_route` | 33d12b1 |
| slice utilization, final layout | measured | 64.5% of the core, spares and the repairs in (sign-off's `placement`) | `release_1_1` | c697720 |
| reserved M6 share, slice and across the top | one third | 33.3% over each slice, 34.6% of the top's height | `top_first_layout` | 9ec41b2 |
| plain channel between slices | at most 10 um | 8.712 um | `top_first_layout` | 9ec41b2 |
| SLVT share of cells, final layouts | at most 32% | slice 8.2% (3,875 of 47,383), ECO slice 8.2% (3,909 of 47,417), spine 10.7% (3,177 of 29,777), ECO spine 10.7% (3,177 of 29,777) | `release_1_1` | c697720 |
| spare cells, slice and spine | islands of each kind within 20 um of every point of the logic area | slice 672 cells in 32 islands (1.42% of cells, 1.16% of cell area), reach 17.7 um; spine 504 in 24 (1.69%, 1.13%), reach 17.9 um; the late change's 34 cells could come from 9 islands within 20 um (27 XOR2, 18 OR2) | `release_1_1` | c697720 |
| cells, slice (plan about 24,000) | at most 72,000 (1.5 times 48,000) | 35,771 synthesized (35,291 for the late change's netlist) | `release_1_1` | c697720 |
| cells, spine (plan about 14,000) | at most 42,000 (1.5 times 28,000) | 19,832 synthesized | `release_1_1` | c697720 |
| line and branch coverage | at least 90% | slice 100% and 99.1%, top 100% and 99.3%, the same on the patched sources | `release_1_1` | c697720 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (101 set aside by the check's rule); the same on the patched sources | `release_1_1` | c697720 |
| scan shift through every chain, final netlists | every chain | pass: the 4 chains of the slice (8,969 scan flops, 64 spare flops off the chains, 2,514 shift cycles); the top's 20 chains with the four slice copies (304 spare flops off the chains) | `release_1_1` | c697720 |
| four-state simulation, final netlists | no unknown control output | pass: RTL, synthesized and final netlists of both levels | `release_1_1` | c697720 |
| late change, slice: cells added and frozen cells moved | at most 44 added, 0 moved | 34 added, 0 moved; 334 nets with changed wires | `release_1_1` (whole run, recorded) | c697720 |
| late change, slice: frozen pins, pin order, outline, placement, clock tree | 0 changes | 0 changes | `release_1_1` | c697720 |
| late change, slice: netlist against the synthesized patched RTL | proved equivalent | `equiv` 6 of 6 | `release_1_1` | c697720 |
| late change, slice setup at SS and hold at FF | at least 0 | +36.4 ps, +5.0 ps | `release_1_1` | c697720 |
| late change, top: cells added and moved | at most 7 added, 0 moved | 0 added, 0 moved (no net touched) | `release_1_1` (whole run, recorded) | c697720 |
| late change, top setup at SS and hold at FF | at least 0 | +75.5 ps, +11.8 ps | `release_1_1` | c697720 |
| late change, flat timing across both levels | at least 0 | FLAT PASS in `func` and `shift` at SS and FF: setup +40.9 ps at SS; hold +23.9 ps at SS and +6.9 ps at FF; across the slice edges hold +41.0 ps at SS and +23.5 ps at FF (+3.0 ps at FF in release 1.0) | `release_1_1` | c697720 |
| late change, scan shift and four-state on the ECO netlists | every chain; no unknown control output | pass: the ECO slice's 4 chains and the top's 20 chains with the ECO slice in all four copies (same chain lengths as the frozen design); four-state on the patched slice RTL and on the final netlists of both levels | `release_1_1` | c697720 |

Slice mutant 94 (the wildcard restore term of `older_adds_wildcard` stuck at
1) is caught since 2a5aa48 by the idle run, which now checks the latency of an
arrival pair behind another operation of the communicator: slice mutants 30 of
30, control 20 of 20 (release 1.0 and release 1.1 runs, frozen design and late change). Release 1.1's three top survivors change no port, as SymbiYosys
proofs in `tests/cases/mutant_proofs/` show (`make mutant-proofs`, outside CI):
16 (the header block of ingress order stuck at 0) and 20 (the early reset of
the command port stuck at 1) over the spine, 20 only under the interface's rule
that a reset is held for two edges, and 105 (the posted read enable stuck at 1)
over the slice's bank set and pipeline registers. On the RTL with the hold the
check draws them as 17, 21 and 106, and the proofs pass again on it
(`make mutant-proofs` at ca5a55a, and at 8afc2bf on 7f7d4ed's RTL, where
`posted_mask`'s observable variant took about 26 minutes). Top mutant 92 (a replayed restore's
bucket term in the replay's interlock) is caught by the two-restore case of
`+test=firmware` since 642effa, and slice mutant 107 is listed above. A proof of 105 over the
whole slice also passed, but its observable variant timed out, so only the cut
proof counts. On the late change's copy of the sources, the top's mutants check
(`make eco-function`) drew survivor 101 as well (the P2 valid of
`p3_posted_mask` stuck at 1). It loads the mask every cycle, which no port
sees while `scan_en` is low, and the proof `posted_mask` shows it on the frozen
and the patched RTL; its stuck-at-0 variant and a variant with `scan_en` free
both fail, as they must. With the `scan_en` hold of the configuration, the
check sets 101 aside by its own rule (run in build/mut101/top_eco_mutants).

Die outlines: slice 115.182 x 172.800 um (19,903 um2), top 274.204 x
358.176 um (98,213 um2), as the whole runs of release 1.1's run measure
them (c697720).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model and the two Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks of the floorplan and scan targets, flat timing, and the script that draws layout pictures |
| `designs/`, `design.json` | design descriptions of `tmu_slice` and `tmu_top` for sign-off |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written by the project |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make. `make model`
needs the Debian package `rumur` and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff run --only
lock,design,bench,mutants,coverage` on the top (4 cores) and on the slice (3
cores), beside the slice flow through global and detailed placement at 8
threads (which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan and scan
check `scripts/check_floorplan.py`, `signoff run --early` on the placed slice
and on the top's synthesized netlist, the reference model's cases, and the
case of `tests/cases/vt_shapes.tcl` (the flavours of every cell share outline
and pins, and the comparison tells apart a wrong size and an added pin
shape). From a clean clone at 9933023, with an empty HOME, it took 12 minutes
38 seconds beside the release run's sign-off runs (8 minutes 38 seconds at
b54d4a2 with less beside it).

## Other targets

| target | what it does |
|---|---|
| `make signoff` | one make graph, with `-k` and 5 jobs (or the `-j` given to make): `make signoff-frozen` (both levels from the sources to GDS, the whole `signoff` run of each with `--record`, flat timing, the four-state and scan shift simulations of the final netlists, and the floorplan, spare and SLVT checks of both levels) and `make signoff-eco` (the late change on the frozen slice and top, the whole run of both ECO configurations with `--record`, flat timing of the changed subsystem, the scan shift and four-state simulations of its netlists, and the spare and SLVT checks of its final layouts); independent steps run side by side at their pinned thread counts, a failed step stops only the steps that need it, and the target fails at the end; a step leaves a stamp in `build/signoff` only when it passes |
| `make handoff` | the hand-off views of the changed subsystem in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the ECO slice, and GDS, netlist, SPEF and SDC of the ECO top from its whole run, once `scripts/check_run_inputs.py` shows that run read the ECO top's own database |
| `make eco-sources`, `make eco-function` | the late change's patches applied to a copy of the sources in `build/eco/src`, and the function checks of both ECO levels on it |
| `make eco-slice`, `make eco-top` | the late change on the frozen routed slice (`eco/slice_eco.tcl`) with its views and the synthesized patched slice that sign-off proves it against, and the frozen top assembled again on them (`eco/top_eco.tcl`) |
| `make slice-final`, `make top-final` | one level's flow to its final database and GDS, a database after each stage (the slice's includes the timing ECO stage, `make slice-eco`, and the threshold-voltage stage, `make slice-vt`; the top's the clock balance stage on the routed clock, `make top-balance`) |
| `make top-timing-eco` | the top's timing ECO on its finished database (`eco/top_eco.tcl` on the slice's own views), whose database, DEF and GDS sign-off takes |
| `make mutant-proofs` | the proofs that the top's surviving mutants change no port |
| `make flat` | flat timing across both levels from their sign-off runs (`scripts/flat_timing.tcl`) |
| `make four-state`, `make scan-check` | the four-state and scan shift simulations (`scripts/four_state/`, `scripts/scan_shift/`); every simulation runs before the target fails |
| `make top-check`, `make slice-final-check` | the floorplan targets, the spare islands and the SLVT share of the routed top (`scripts/check_top_floorplan.py`) and of the final slice (`scripts/check_floorplan.py --final`) |
| `make eco-slice-check`, `make eco-top-check` | the same on the final layouts of the late change |
| `make check-cases` | each of the project's own checks on a netlist or DEF with one fault, which it must fail |
| `make model` | the Murphi models, outside CI |
| `make slice-congestion` | a global route of the placed slice for its congestion map |

The top's power and static drop are measured since the locked limits count
each slice copy at its own whole run's power. With bump pads of 16 um on a
35 um lattice a rail, the top's drop is 1.233% against its 1.4%, and the sum
with the slice's 0.396% is 1.63% against 2% (both from release 1.1's run,
commit c697720; the changed subsystem reads 1.235% at the top, with
each slice copy at the ECO slice's 80.90 mW). The NIC's grid must give the
top those pads at that pitch.
