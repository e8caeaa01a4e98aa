Closure of tmu_slice: clock structure, bank straps and repair after routing
===========================================================================

These runs took the slice again from its synthesized netlist with the stage
scripts of commit 4c8afb7 (``make slice-route``, then ``make slice-eco``), at
8 threads. Clock arrivals come from ``scripts/clock_arrival.tcl``: at the tree
stage on placement parasitics with the clock wires estimated as M5, after
routing on the route stage's extracted SPEF. Timing is in ``func`` with 5%
derates, setup at SS and hold at FF. No whole sign-off run has been taken on
these databases yet, so none of the figures below is sign-off's.

Clock structure
---------------

After the first route (``slice_first_route``) the register clock pins spread
from 312.7 to 473.7 ps at SS. Both ends lay on one gated branch, the inferred
gate of the write row (266 registers from x = 28 to 83 um, across the middle
channel, the wildcard column and the east field), whose own registers spread
over 161 ps::

  _59894_   266   312.7   363.4   473.7   161.0
  _59883_   266   342.6   388.1   446.5   103.8
  _59889_   256   368.4   408.1   446.9    78.5

The worst setup and hold paths launched or captured on these branches. The
tree stage had estimated 93 ps of spread, so routing added most of it.

Four changes were made in ``flow/tmu_slice/cts.tcl``:

* An inferred gate whose registers lie in more than one region (west channel,
  middle channel, east field, split at the centre lines of the inner bank
  columns) gets a clone for each further region, placed among its registers:
  45 clones.
* Each bank's ICGx5 is placed beside its bank clock pin. The placer had put the
  write gate of ``g_queue_bank[0].u_posted`` 33 um away, and that pin's slew
  was 61.0 ps at TT after routing.
* Leaf clusters hold at most 10 sinks within 20 um.
* After the tree, a gate whose registers are more than 10 ps early on average
  against the mean of all clock pins gets BUFx4 delay stages in front of it,
  one a round (23 stages in three rounds).

.. list-table::
   :header-rows: 1

   * - figure
     - first route, tree stage
     - run 4, tree stage
     - first route, routed
     - run 4, routed
   * - clock pin spread at SS
     - 93.1 ps
     - 44.5 ps
     - 161.0 ps
     - 127.0 ps
   * - port registers, worst from their mean, SS
     - 29.3 ps
     - 10.6 ps
     - 87.2 ps
     - 63.9 ps
   * - clock pins over 60 ps at TT, worst
     - 150, 82.4 ps
     - 7, 63.1 ps
     - not measured
     - 4, 64.1 ps

Within each branch the routed spread is now at most 28.6 ps. The branches
themselves still drift apart in routing: the bank gates routed 80 to 110 ps
later than estimated (up to 449.0 ps at SS), and the middle-channel clone of
the history row gate 60 ps later (mean 419.2 ps). The balance is judged on the
tree estimate, so branches whose clock nets route longer than estimated are
not caught. Still open: balance on global-route parasitics, and clock nets
routed ahead of signal nets on M5 and M6.

Bank straps
-----------

The first whole run read 0.705% of static drop on VDD, worst at the four
wildcard banks (0.68 to 0.705%) and then at the queue banks beside them. The
drop solver feeds each bank's current into its M4 supply stripes, which carried
it 1.7 to 4 um to the one or two M5 straps crossing the bank, through one via
of 11.8 ohm each. Each bank now gets its own three M5 strap pairs at a third of
its width, one over its centre line, joined to the stripes and to M6, in place
of the core straps over it. ``runs/slice_drop_vdd_first.png`` is the drop map
before (``scripts/drop_map.py`` on the first whole run's
``ir/VDD.voltage.csv``, red at 0.7%). The drop after the change has not been
measured, since no sign-off run has been taken on the new database.

Repair after global routing and the timing ECO
----------------------------------------------

Global routing is now followed by slew, setup and hold repair on its
parasitics (hold with 10 ps of margin), and a new stage repairs the routed
database on its extracted parasitics with every unchanged cell locked.

.. list-table::
   :header-rows: 1

   * - stage (run 4)
     - setup, TNS at SS
     - hold at FF
     - other
   * - tree, after repair
     - +119.1 ps, 0
     - +1.7 ps
     - 45 clones, 23 delay stages
   * - global route, before repair
     - -90.5 ps, -1,445 ps
     - -46.3 ps
     - 0 overflow
   * - global route, after repair
     - +19.0 ps, 0
     - +2.8 ps
     - 122 slew buffers, 25 hold buffers
   * - detailed route, extracted
     - -55.9 ps, -1,129 ps
     - -0.1 ps
     - 0 router violations, 49 slew violations
   * - timing ECO, extracted
     - -43.8 ps, -766 ps
     - +8.8 ps
     - 19 slew violations, 202 router violations left

The worst routed setup path runs from ``u_forward.write_valid`` to
``u_match.p3_wildcard_counter[15]``: its launch clock arrives at 340.9 ps and
its capture clock at 299.3 ps, and 280 ps of it is the wire of a BUFx5 with 29
loads. Hold is closed by the clock structure: the first route had -103.1 ps.

The timing ECO is the fourth form tried, and the first that moved no cell: 327
cells new or resized, none moved, 657 nets rerouted. The detailed router then
ended its iterations at 202 violations (86 shorts, 71 metal spacing, 41
at cell LEF shapes), so its database does not route clean. Setup improved by
12.1 ps only, because the repair worked on a design whose worst paths are set
by clock skew. A first trial of the same script on the first route's database
stopped with DRT-1231 (a pin without an access point on an untouched net); the
stage now destroys that net's wires and routes again. That trial was then
stopped by the machine's out-of-memory killer at 17 GB, in its second routing.

Run 5: clock layers, balance on global routes, and the whole sign-off run
--------------------------------------------------------------------------

Run 4's drift had one cause. The trunk of the west field,
``clknet_2_0_0_clk``, runs from a buffer east of the wildcard column to two
west of the fourth column. With clocks allowed on M4, the router took it
around the columns' ends on M4 (143 um routed for 52 um of span, 132 ps of
slew at SS against 30 ps estimated), and the delay stages below it crossed
the same columns twice more. Every branch of the west field came 70 to 90 ps
late. Global routing already showed it: a trial global route of run 4's tree
put the west registers 35 ps behind the east field on average and their
latest at 436.2 ps.

Two changes were made in ``flow/tmu_slice/route.tcl`` at commit 8636bb7.
Clocks route on M5 and M6 only, so a clock net crosses a bank column on M6.
After global routing, each gate whose registers are early on the global-route
parasitics gets BUFx4 delay stages, as at the tree stage (49 stages in four
rounds). The tree itself is run 4's. The finish stage took the routed
database (``SLICE_FINISH_DB``), since the ECO stage did not route clean (see
below), and the whole sign-off run was recorded (``signoff run
signoff/tmu_slice.toml --record -j 8``, build/signoff/tmu_slice, commit
ce87dd0).

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - global route before repair: setup, hold
     - -90.5 ps, -46.3 ps
     - -81.1 ps, -16.2 ps
   * - global route after repair: setup, hold at FF
     - +19.0 ps, +2.8 ps
     - +11.2 ps, +3.4 ps
   * - routed register clock arrivals at SS (own script)
     - 322.0 to 449.0 ps
     - 330.8 to 410.7 ps
   * - routed port registers, worst from their mean at SS (sign-off)
     - 63.9 ps (own script)
     - 18.3 ps
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS
     - -55.9 ps (flow's own STA)
     - -57.7 ps, 30 endpoints
   * - sign-off hold at FF
     - -0.1 ps (flow's own STA)
     - +3.3 ps
   * - clock pin slew at TT
     - 64.1 ps, 4 pins (own script)
     - 66.1 ps, 10 pins
   * - signal slew at SS
     - 49 pins (flow's own STA)
     - 69 pins, worst 496 ps
   * - static drop VDD, VSS
     - not measured
     - 0.396%, 0.368%

Hold, port skew and static drop now pass at sign-off; so do routing, drc (44
of 216 windows), lvs, equiv, gatesim (24 of 24), power (80.8 mW) and the
function checks. The drop with each bank's three strap pairs reads 0.396% at
``g_wildcard_bank[1]`` (0.705% in the first whole run);
``runs/slice_drop_vdd_run5.png`` is its map at the same scale as the first.
The run ends SIGNOFF FAIL, because three pending rows had nothing left under
them (hold, port skew, drop) and are now removed; setup, clock slew and signal
slew stay open.

The worst setup path is the one of run 4, from ``u_forward.write_valid`` to
``u_match.p3_wildcard_counter[14]``. Its clocks are now 44.7 ps apart, and
266 ps of it is ``net5064``: a BUFx5 south of the bank columns (55.5, 7.0 um)
that drives 29 loads, 4 west of the fourth column and 25 in the east field,
over 165 um of wire. After repair the global routes read the design without a
setup miss (RSZ-0098), so the global-route parasitics are 60 to 70 ps
optimistic on such nets. Repair at global route with a setup margin, and
splitting nets that serve both sides of a bank column, are the next changes.
The clock pins over 60 ps at TT are leaves of the ungated register branch
driven from beside the wildcard column (``history_valid``) and of the
per-communicator branches ``g_comm[53]`` and ``g_comm[58]``, which span the
height of the east field.

The timing ECO on run 5 (the fifth form) took the guides off the nets that
kept their wires. It made 206 cells new or resized and touched 414 nets. The
router then met a pin without access points in each of three rounds, and in
the fourth it stopped at 2,183 markers after eight iterations, so the stage
was stopped. The sixth form, in which every signal and clock net loses its
wires and is routed again on new global routes, is the stage as it now
stands (``make slice-eco`` at 50ce34b). It routed clean (46,904 nets, 0
markers) but read setup -131.3 ps at SS (TNS -3,554 ps), hold +8.6 ps at FF
and 40 slew violations on its extraction, against -57.7 ps routed. Its repair
put a BUFx6f (``wire14240``) behind the BUFx5 of ``net5064``, judged on
placement estimates for the new nets, and the west loads still see 280 ps of
wire. The ECO database was therefore not finished or signed off. A repair of
that net by hand, one driver for each side of the bank column, is the next
trial.

Seventh form of the timing ECO
------------------------------

The sixth form read the route stage's SPEF without first naming a parasitic
source. The resizer then has no estimate for a net that it changes, so the
new nets were timed on their pin loads alone, which is why its repair put
``wire14240`` beside the driver of ``net5064`` and left the wire as it was.
The seventh form (commit fa9f6da, ``make -o build/tmu_slice/route.odb
slice-eco`` on run 5's routed database, 8 threads) changes four things:

* Clock leaves with a sink over 60 ps at SS (about 56 ps at TT on these
  leaves) get a twin of their leaf buffer, driven from the same net and placed
  at the centre of the farther half of their sinks, which move to it. Eleven
  leaves were split: ``history_valid``'s leaf of the ungated branch and ten
  per-communicator leaves, whose buffers stood beside their gates, 18 to
  45 um from most of their registers.
* Placement estimates are made before the SPEF is read again, so that changed
  nets are estimated from their Steiner trees and every other net keeps its
  extracted parasitics.
* The repair buffers every net longer than 100 um (83 long wires found), aims
  20% inside the slew and capacitance limits, and repairs setup to a margin
  of 20 ps.
* The changed nets get incremental global routes. Every other net keeps its
  guides, and every signal and clock net loses its wires and is routed again
  along its guides.

::

  [INFO FLW-0070] routed: setup -57.7 ps, total -1007.1 ps at slow, hold 3.3 ps at fast, 9.5 ps at slow, slew and capacitance violations 69 0
  [INFO FLW-0077] 11 clock leaves split
  [INFO RSZ-0038] Inserted 147 buffers in 153 nets.
  [INFO RSZ-0032] Inserted 208 hold buffers.
  [INFO FLW-0078] repaired, on extracted and estimated parasitics: setup 25.5 ps, hold 10.0 ps at fast, slew and capacitance violations 0 0
  [INFO FLW-0071] 389 cells new or resized, 5 of them moved, 0 removed, 829 nets touched

The detailed router went from 17,689 markers after its first iteration to 71
after the twelfth and 4 after the 28th, and then held three or four markers
(metal spacing on M3 and M4, one short on M3) for more than two hours of
further iterations, some of which took 30 minutes. It was stopped during its
51st iteration with three markers, so the seventh form has no routed
database, no extraction and no sign-off figure. The stage script now holds
each round of the router to 30 iterations and routes the nets of the markers
left again, in up to three rounds (commit 94e0dd8). That version was started
on the same database, but no result of it is recorded here.

Eighth form: the router in rounds
---------------------------------

The stage at commit 94e0dd8 made the same repair as the seventh form (the
same FLW-0071 to FLW-0078 lines, 389 cells and 829 nets) and held the router
to rounds. It ran on run 5's routed database at 8 threads::

  make -o build/tmu_slice/route.odb slice-eco

The first round repeated the seventh form's router exactly, iteration for
iteration, from 17,689 markers to 4 after its 30th iteration. The nets of
those markers then lost their wires, in two further rounds of ten
iterations each, and both made it worse:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed again
     - markers after the first iteration
     - markers at the end
   * - 1
     - every signal and clock net
     - 17,689
     - 4
   * - 2
     - 4 (``_06850_``, ``net6043``, ``net7265``, ``net6187``)
     - 70
     - 11
   * - 3
     - the same 4
     - 70
     - 18

The stage stopped with ``[ERROR FLW-0082] router markers on 4 nets after
three rounds`` after 3 hours 25 minutes, and wrote no database. The 18
markers lie in two places::

  9  Metal Spacing, net:_06850_ net:VDD     M3, x = 43.90 um, y = 37.8 to 39.4 um
  3  Short and Metal Spacing, net:net6043, net:net7265 with VSS and VDD, M3, x = 43.81 um, y = 38.1 um
  5  Metal Spacing and end of line, net:net6187 with u_bank_set.g_queue_bank[3].u_unexpected, M4

The first place is a dense cluster of logic beside a VDD and VSS pair of
M5 straps, where a vertical M3 wire of ``_06850_`` (a scan link) runs along
the via stacks of the straps on five rows. The second is ``net6187``, a
130 um net from a BUFx3 to one NAND2 input, at the edge of a bank.
Rerouting only a marker's own nets cannot help where the wires of their
neighbours stay, so the router finds the same blocked tracks again. The
stage now (commit bf3bb2b) also takes the wires off every signal and clock
net of a cell within 1.5 um of a marker, keeps a database before the detailed
route (``eco_placed.odb``), and after a third round with markers writes the
database with a warning, so that sign-off judges what is left instead of
the run being lost. That version was started on the same database at the
end of this work, and no result of it is recorded. The log and the last
marker report were kept (build/logs/eco8_rounds_form.log,
build/logs/eco8_drc_round3.rpt).

Run 6: repair at global route with margins
------------------------------------------

Run 6 took the slice from its sources again on a new machine with an empty
build folder (``make slice-route`` at commit 1349922, 8 threads). Synthesis,
floorplan, scan, placement and the tree stage repeated run 5 (tree stage:
setup +119.1 ps at SS, hold +1.7 ps at FF after repair), and so did the
route stage up to its repair: global route with setup -81.1 ps and hold
-16.2 ps before repair, 49 delay stages of branch balance in four rounds (35,
10, 3 and 1). The repair after global routing now does at that stage what the
seventh ECO form did on the routed database: every net longer than 100 um is
buffered (308 long wires found), slew and capacitance are repaired 20% inside
their limits, and setup is repaired to 30 ps of margin, since run 5's
global routes read its worst path 69 ps better than its extraction did.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - global route after repair: setup at SS, hold at FF
     - +11.2 ps, +3.4 ps
     - +37.0 ps, +7.0 ps (429 buffers in 322 nets, 30 resized, 11 hold buffers)
   * - router
     - 0 violations
     - 0 violations after 21 iterations, 40 minutes
   * - routed, flow's own STA on the extraction: setup at SS
     - -57.7 ps
     - -33.2 ps, total -314.8 ps
   * - routed: hold at FF, at SS
     - +3.3 ps, +9.5 ps
     - +3.5 ps, +21.3 ps
   * - routed: slew violations at SS (flow's own STA)
     - 69
     - 20, worst 468.1 ps
   * - design area after routing (flow's report)
     - not kept
     - 12,617 um2, 64% of the core

The worst path is still the one of runs 4 and 5, from ``u_forward.write_valid``
to ``u_match.p3_wildcard_counter[14]``. Its data path reads 1,105.5 ps on the
global routes and 1,173.6 ps extracted: every stage is a few per cent slower,
and ``wire11353`` (a BUFx16f with 27 loads) reaches ``_52854_`` in 168.0 ps
against 140.2 ps. With 44.3 ps of clock skew against it, the 30 ps of margin
fell 70 ps short, as in run 5. Thirteen of the 20 slew violations are on
``net5129``, a BUFx5 (``place5130``) with 29 loads, at 468 ps against 320:
its global route read it inside 256 ps (the repair's margin), so its routed
wire is much longer than its global route. Both nets serve loads on both
sides of a bank column.

The whole sign-off run (``signoff run signoff/tmu_slice.toml --record -j 3``
at commit 1349922, build/signoff/tmu_slice, recorded in ``runs/signoff.csv``)
ends SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical are open
on their pending rows. Setup -33.2 ps at SS (19 of 19,660 endpoints, -314.8 ps
in all), hold +3.5 ps at FF and +22.8 ps at SS, port skew 18.6 ps at SS,
clock pin slew 65.2 ps at TT on 12 of 8,969 pins (the per-communicator
branches, worst ``g_comm[58]``), signal slew 20 pins over at SS and 14 at TT
and FF, static drop 0.396% on VDD and 0.368% on VSS, power 80.81 mW, DRC 0
markers on 44 of the die's 216 windows (19,705 markers of the rules that
stock blocks break), routing, lvs, equiv, gatesim (24 of 24)
and mutants pass.

The timing ECO stage now keeps the routed database when nothing is left to
repair. Run 6 left setup, signal slew and clock pins over 60 ps at SS, so the
stage would have routed every net again; the finish stage took the routed
database instead (``make SLICE_FINISH_DB=build/tmu_slice/route.odb
slice-final slice-views``), as in run 5.

Clock leaf twins at global route (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before run 6, the seventh ECO form's clock leaf twins were tried in the route
stage, on leaves with a register clock pin over 50 ps at SS on the global
routes (35 leaves, 315 sinks moved, nearly all of them per-communicator
leaves). Three forms were started and stopped:

* Made inside an incremental global route (commit 7d78d05), the twins read
  setup -87.9 ps and hold -16.2 ps, but the branch balance's first
  ``insert_buffer`` stopped with ``[ERROR EST-0104] inconsistent parasitics
  state``.
* Made outside it, with the design routed globally a second time (commit
  49302c2), hold read -134.3 ps at FF and 109 branches came early. The run was
  stopped in its branch balance.
* Chosen on a trial global route in a session of its own and made before the
  stage's global route (commit 4491775), hold read -135.9 ps at FF on the
  global routes. The worst hold path's capture clock passes
  ``delaybuf_58_clk``, a delay buffer of the main tree, whose net read 55.7 fF
  and 157.8 ps to the leaf buffer ``clkbuf_leaf_37_clk``; on the same global
  route without twins that net reads 24.7 fF and 27.8 ps. No twin hangs on
  that net, so the twins changed the global route of a clock net that they do
  not touch. The cause was not found, and the twins were taken out of the
  route stage again (commit 1349922). Clock pin slew stays open.

Ninth form of the timing ECO, on run 6
--------------------------------------

The timing ECO stage of commit bf3bb2b (unchanged since, ``make slice-eco``
at commit e10d3b4, 8 threads) ran on run 6's routed database. A first start,
made by a make target that depended on the final database, was stopped in
its first router iteration; the second ran to the end in 35 minutes::

  [INFO FLW-0070] routed: setup -33.2 ps, total -314.8 ps at slow, hold 3.5 ps at fast, 22.8 ps at slow, slew and capacitance violations 20 0
  [INFO FLW-0084] 37 clock pins over 60 ps at slow
  [INFO FLW-0077] 10 clock leaves split
  [INFO RSZ-0038] Inserted 30 buffers in 37 nets.
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  [INFO RSZ-0032] Inserted 198 hold buffers.
  [INFO FLW-0078] repaired, on extracted and estimated parasitics: setup 50.8 ps, hold 10.0 ps at fast, slew and capacitance violations 0 0
  [INFO FLW-0071] 246 cells new or resized, 0 of them moved, 0 removed, 504 nets touched
  [INFO FLW-0073] 46968 nets lose their wires
  [INFO FLW-0072] after the timing ECO: setup -26.5 ps, total -410.1 ps at slow, hold 7.6 ps at fast, 21.4 ps at slow, slew and capacitance violations 5 0

The router went from 16,307 markers after its first iteration to none after
its sixteenth, in its first round, so no marker's nets had to be routed
again. The ten clock leaves split are per-communicator leaves. The setup
repair found 29 endpoints under its 20 ps of margin and changed one cell:
the long nets that the slew repair buffered were then timed on their
placement estimates, which put the worst slack 77 ps above the figure
that the extraction after routing gave. The worst path is now
``u_forward.history_queue[3]`` to ``u_match.p3_posted_handle[8]``, launched
at 375.0 ps and captured at 300.4 ps, with 132 ps in ``wire14578`` (a
BUFx16f with 18 loads).

A check of the routed database of this stage, finished in a folder of its own
(``signoff run --only clocks,slack,electrical,parasitics``, build/signoff/tmu_slice_eco9,
not recorded), read clock pin slew within 60 ps at TT on every pin (the
pending row had nothing left under it), setup -26.5 ps at SS on 31 endpoints
(-410.1 ps in all) and 5 slew violations at SS only, worst 406.3 ps on
``place6028/A``.

The finish stage then took the ECO database (``make slice-final
slice-views``), and its whole run (``signoff run signoff/tmu_slice.toml
--record -j 6`` at commit b52130e, build/signoff/tmu_slice, recorded in
``runs/signoff.csv``, 17 minutes) ends SIGNOFF OPEN with 26 checks passed:
setup -26.5 ps at SS (31 of 19,660 endpoints, -410.1 ps in all), hold +7.6 ps
at FF and +23.3 ps at SS, port skew 18.9 ps, clock pin slew 57.3 ps at TT (0 of
8,969 pins over), signal slew 5 pins over at SS and none at TT and FF, static
drop 0.396% on VDD and 0.368% on VSS, power 80.83 mW, DRC 0 markers on 44 of
216 windows, and lvs, equiv, gatesim (24 of 24) and mutants (30 of 30, control
20 of 20) pass. Its first whole run, at commit f48dc69, had ended SIGNOFF FAIL
on the pending row of clock slew alone, which had nothing left under it and
was removed (b52130e).

The routed lengths of the final database (OpenROAD's Python API on
build/tmu_slice/final.odb, signal nets only) show why the repairs fall
short: 283 nets route over 100 um and 23 over 150 um, although both the
route stage and the ECO buffer every net over 100 um on their estimates. The
longest are placement's fanout buffers with 19 to 33 loads, such as
``net5123`` (201.3 um routed for a pin box of 95.5 um, 19 pins) and
``net5974`` (170.5 um for 86.1 um, 33 pins); some short nets route four to
six times their pin box (``net11292``, 122.0 um for 20.6 um). A repair that
reads routed lengths, or splits such nets by the bank columns that they
cross, is the next change; it has not been tried.

The project's scan shift and four-state checks ran on the final netlists of
run 6 before the ECO (build/keep/run6/slice_final.v, a copy of that whole
run's netlist) and after it (build/signoff/tmu_slice/layout/final.v): SCAN
PASS on all four chains (8,969 scan flops) and FOUR-STATE PASS, both times.
``scripts/clock_arrival.tcl`` on the ECO database with sign-off's TT SPEF
(``ARRIVAL_DB=build/tmu_slice/final.odb
ARRIVAL_SPEF=build/signoff/tmu_slice/parasitics/TT.spef ARRIVAL_CORNER=TT``)
read the worst clock pin slew at 57.3 ps, with 0 of 9,009 register and bank
clock pins over 60 ps. The layout picture of the ECO database is
``runs/slice_run6_eco.png``.

Threshold-voltage stage on run 6
--------------------------------

Detours. ``cross.py``-style counts of the ninth form's final database
(OpenROAD's Python API on build/tmu_slice/final.odb, signal nets, routed
length against the box of the pins) found 289 nets that route more than
40 um beyond their pin box. 31 of them cross the bank columns at
x = 21.6 to 38.3 um and 65 the columns at x = 51.3 to 68.0 um, where M6 is the
only free horizontal layer over the banks (699 and 735 nets cross there); the
rest lie in the east field. The worst path of the ninth form runs through one
of them: ``net11292``, from ``wire11297`` at x = 49.8 um to ``wire14578`` at
x = 69.3 um, has a pin box of 19.8 um and routes 122.0 um (25.3 um on M2,
53.6 um on M3, 33.0 um on M4, 10.0 um on M5), around the south end of the
fourth column. The ECO's own slew repair had put ``wire14578`` there, on the
east side of the column, after its repair had read the net on its
placement estimate; the route stage's global route had taken the net across
on M6. Every form of the ECO routes every net again, so a repair on the last
extraction meets other detours after its own route: that is the 77 ps
between the ninth form's repaired figure and its extraction.

Trial. On the ninth form's routed database with its extraction read for
every net (a scratch script, 2 threads, not kept), ``repair_timing -setup``
at 20 ps of margin resized 6 cells (3 up, 3 to a faster flavour) and read
+24.3 ps; at 30 ps of margin with ``-match_cell_footprint`` 7 cells (+32.8 ps);
and with ``-sequence vt_swap`` alone 5 cells (+31.1 ps). A swap between the
kit's L, R and SL flavours of one cell keeps its outline and pin shapes, so
no wire changes and the extraction stays exact. The five slew violations lie
on two nets, both routed around a bank column: ``_11019_`` (117.5 um for a
pin box of 29.3 um, driven by an INVx1 in R) and
``u_bank_set.g_queue_bank[3].u_posted.write_data[24]`` (182.1 um for
89.1 um, an INVx3 in R). Their drivers in SL left no slew violation.

Stage. ``flow/tmu_slice/vt_swap.tcl`` (``make slice-vt``, commit 349be45)
runs after the ECO stage on ``build/tmu_slice/eco.odb`` and
``eco.spef``: ``repair_timing -setup -setup_margin 30 -repair_tns 100
-sequence vt_swap``, then the driver of each net over its slew limit takes
the SL flavour. It stops if a swapped cell's outline or pin shapes differ,
or if a cell was added, moved or removed (``tests/cases/vt_shapes.tcl``
compares all 424 pairs of flavours in the kit and must tell apart BUFx3
from BUFx4 and a cell with one pin shape more). The finish stage now takes
its database. On run 6 with the ninth form, at 8 threads::

  [INFO FLW-0140] after the timing ECO: setup -26.5 ps, total -410.1 ps at slow, hold 7.6 ps at fast, 19.4 ps at slow, 5 slew and 0 capacitance violations
  [INFO FLW-0141] setup swaps: setup 31.1 ps, total 0.0 ps at slow, hold 7.6 ps at fast, 19.4 ps at slow, 5 slew and 0 capacitance violations
  [INFO FLW-0143] slew swaps on 2 drivers: setup 31.1 ps, total 0.0 ps at slow, hold 7.6 ps at fast, 19.4 ps at slow, 0 slew and 0 capacitance violations
  [INFO FLW-0147] 7 cells swapped to a faster flavour, no cell added, moved or removed: setup 31.1 ps, total 0.0 ps at slow, hold 7.6 ps at fast, 19.4 ps at slow, 0 slew and 0 capacitance violations

The seven swaps (build/tmu_slice/vt_swap.rpt)::

  place5052 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
  _34732_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
  place6557 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
  _52854_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL
  _55424_ INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_SL
  place6145 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
  wire14578 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_SL

The resizer made these swaps first inside the same session, with the
incremental global route open, and the 13 nets of the seven cells came out
without wires (``scripts/net_detours.py`` stopped on them: DETOURS FAIL,
13 signal nets without wires); the whole run on that database was stopped
before its end and not kept. The stage now writes the chosen swaps to
build/tmu_slice/vt_swaps.txt, and ``flow/tmu_slice/vt_apply.tcl`` makes
them in a session of its own with the database's master swap, stopping if
any net gains or loses wires (FLW-0156; seen to stop on a copy of the
script that destroys one wire). At commit a7d06a3::

  [INFO FLW-0157] 7 cells swapped to a faster flavour, 47482 nets keep their wires
  [INFO FLW-0158] after the swaps, on the ECO's extraction: setup 31.1 ps, total 0.0 ps at slow, hold 7.6 ps at fast, 19.4 ps at slow, 0 slew and 0 capacitance violations

``scripts/net_detours.py`` on the final database then reads all 45,885
signal nets routed, and the same 289 detours.

Whole run (``make slice-final slice-views``, then ``signoff run
signoff/tmu_slice.toml --record -j 4`` at commit a7d06a3 with the pending
rows of setup and signal slew taken out, build/signoff/tmu_slice, recorded in
``runs/signoff.csv``, 20 minutes beside two detailed routes): **SIGNOFF PASS
tmu_slice**, 28 checks passed. Setup +31.1 ps at SS
(``u_forward.write_valid`` to ``u_match.p3_wildcard_counter[14]``), +326.6 ps
at TT, +397.3 ps at FF; hold +7.6 ps at FF, +14.3 ps at TT, +23.3 ps at SS;
signal slew 0 pins over at every corner, worst ``_52669_/B`` at 309.7 ps at
SS (limit 320 ps); clock pin slew 57.3 ps at TT (0 of 8,969 over); port skew
18.9 ps at SS; static drop 0.396% on VDD and 0.368% on VSS; power 80.83 mW;
DRC 0 markers on 44 of 216 windows; routing, lvs, equiv, gatesim (24 of 24),
bench (15 of 15), coverage and mutants (30 of 30, control 20 of 20) pass.

Failed and stopped runs
-----------------------

* A trial of run 6's route stage with 80 ps of setup margin and 45% of slew
  margin at global route, in a separate work tree, read setup +105.4 ps and
  hold -1.0 ps at FF after repair (935 buffers in 522 nets, 133 cells
  resized, RSZ-0064 on hold), and reached 37 router markers after four
  iterations. The machine's out-of-memory killer then ended it, beside the
  timing ECO's router and the late change, so it has no routed figure.
* The late change's first start on run 6 was ended by the same killer
  (``runs/slice_eco.rst``).

* Run 1 stopped at the route stage with ``can't read bank_clock_pins5t_``: the
  script was edited while the stage was reading it.
* Run 2 was stopped after the tree stage, when the bank pin slew showed the
  misplaced bank gates, and run 3 after the tree stage for the branch balance.
* The seventh form of the timing ECO stopped twice at its first repair with
  EST-0104 (inconsistent parasitics state), before any change was kept. The
  first start had made its placement estimates before the clock leaves were
  split, the second before the fillers were removed; in both, nets changed
  after the estimate were left pending. The estimate now follows both edits.
* The seventh form's own run was stopped in its 51st router iteration with
  three markers (above).
* The eighth form's first start was stopped in its third router iteration
  when the machine stopped, and was run again from the start (above).

The project's scan shift (``scripts/scan_shift/scan_shift.py``) and
four-state (``scripts/four_state/four_state.py``) checks ran on run 5's final
netlist (build/signoff/tmu_slice/layout/final.v, build/checks/scan_shift/run5_slice
and build/checks/four_state/run5_slice): SCAN PASS on all four chains (8,969
scan flops) and FOUR-STATE PASS.

Not run: sign-off on the sixth, seventh and eighth forms of the timing ECO. The top
on run 5's views is recorded in ``runs/top_closure.rst``.
