Release 1.1: ``make signoff`` at one commit from a clean clone
================================================================

Release 1.1 is built by one ``make signoff`` at one commit, in a clone whose
``build/`` does not exist before the run, with nothing started beside it in
that clone. Four such runs were started. The fourth, at c697720, is the
release (below). The third, at 9e4ead0, also signed off every level, but
with the slice's hold and the flat hold across the slice edges below
release 1.0's; the first failed the slice's routing and the second was
stopped.

First run, 753fec9
------------------

The first ran at commit 753fec9 in a clone at /var/cache/tmu-r11. ``make signoff`` runs the whole
graph with ``-k`` and 5 jobs; the flow stages keep their thread counts (8 for
both levels, 4 for the late change) and the whole runs take 3, 8, 11 and 12
jobs. The work tree's own runs (``runs/spares.rst``) and a CI run shared the
machine with it for part of the time.

``make signoff`` started at 12:03:50 UTC on 26 December. It had not ended
when this record was last written (14:25), so no whole run of it is given
here yet. Stage ends by file time::

  slice  synthesis 12:04, floorplan and scan 12:05, placement 12:08, tree 12:11,
         route 12:57, timing ECO 14:08, threshold voltage 14:10, GDS 14:11, views 14:14
  top    synthesis 12:04, floorplan 14:15, placement 14:18
  late change: patched slice synthesized 12:04, ECO slice stage from 14:14

The slice's placement, tree and route stages gave byte for byte the
databases of the work tree's run of the same content (``runs/spares.rst``).
Its timing ECO stage took 71 minutes (31 in release 1.0), in three routing
rounds whose reports carried the router's kept markers, and ended with 15
markers, setup +39.2 ps at SS, hold +4.3 ps at FF and 9 pins over the flow's
slew limits at SS; the threshold-voltage stage made one swap and left 4
(``runs/spares.rst``). The slice's whole run was still running at 14:37, but
its ``routing`` check had already drawn its tiles, and they hold real shorts
that release 1.0's did not (301 entries in 6 tile reports against 71 in 4, among
them two shorts, each drawn in three overlapping tiles)::

  violation type: Short
        srcs: net:net6035 net:VSS
        bbox = (51.3180, 70.5120) - (51.3470, 70.5360) on Layer M4
  violation type: Short
        srcs: net:u_bank_set.g_queue_bank\[3\].u_posted.write_data\[60\] net:VSS
        bbox = (51.3180, 71.2320) - (51.3470, 71.2560) on Layer M4

Both lie on M4 at the west edge of bank 3's unexpected-queue macro in
column D, where the timing ECO's first round left markers; the later rounds'
reports repeated the router's kept markers, and these stayed (see below). This run therefore cannot sign off the slice, and the levels
built on it inherit that. It ran on until it was stopped at 14:58: the top's
route stage had ended at 14:53, routed setup +75.2 ps at SS and hold +5.9 ps
at FF by the flow's report, on those slice views, and the late change's
stages were running.

The slice's whole run of this first run (``signoff run`` with ``--record``,
build/signoff/tmu_slice of that clone) failed ``routing`` (the shorts),
``lvs`` (the same shorts) and ``electrical`` (4 pins over 320 ps at SS,
worst ``_58749_/A`` at 335.4 ps); its other checks passed, among them
``equiv`` (147 of 147 outputs and 9,009 of 9,009 registers' next states
proved equal to the synthesized netlist), ``rtl`` (9,011 of 9,011 against
the RTL), ``structure``, ``size`` (33,072 cells, at most 72,000),
``gatesim``, ``coverage``, ``mutants`` (30 of 30), ``placement``, ``grid``,
``drc`` (0), ``ir`` (0.396% on VDD), ``power`` (80.78 mW) and ``slack``
(setup +39.2 ps at SS, hold +4.3 ps at FF). ``scripts/net_detours.py`` on its
final slice counts 267 signal nets routed more than 40 um beyond their pin
box (289 in release 1.0), 71 of them across the bank columns (24 and 47 at
the two column pairs; 96 in release 1.0).

A first clean clone at 91fcfb2 (started 09:45) was stopped in its slice
route stage, once the work tree's route of the same content had failed at
global route (``runs/spares.rst``).

The finish stage's picture of this run's slice (14:11) showed the five
bank columns, the reserved M6 bands open, M6 over the banks between them
and the pins on the east edge; it is no longer kept.

Second run, 5bb1a0b (stopped)
-----------------------------

The second ran at commit 5bb1a0b (the router restarted with ``pin_access``
before every later detailed route, c949e43) in a clone at /var/cache/tmu-r12,
from 15:09:45. Its slice route stage ended at 16:03 with a database equal
byte for byte to the first run's. It was stopped at about 16:20 in the slice's
timing ECO stage, after a run of the same stage on the same routed database
in the work tree had stopped in its second round (below); the stage is
deterministic at its thread count, so the release run would have stopped
there too.

The slice's timing ECO stage: what stopped it, and the fixes
------------------------------------------------------------

Four faults were found, on the first run's routed slice (753fec9's content)
and in the work tree. The scratch scripts named here were run from
build/scratch and are not kept.

1. Markers at macro edges. The first round (30 iterations along the kept
   guides) ends with 6 markers in both runs: shorts to VSS and spacing to the
   macro on M4 at x = 51.318 to 51.370 um, the west edge of bank 3's
   unexpected-queue macro (net6035 and
   ``u_bank_set.g_queue_bank[3].u_posted.write_data[60]``), and at x = 8.437
   um, bank 4's posted-queue macro (net5477). The macro's VSS and VDD pins
   cover M4 from 0.048 um inside its edge and its obstruction from 0.1 um.
   net6035's M4 guide runs from 47.88 to 51.87 um and meets its M5 guide
   only in the column from 51.30 to 51.87 um, inside the macro (placed at
   51.27 um), so the M4 to M5 via has no legal place inside the guides. The
   route stage's router had placed this net's vias at 50.892 and 51.276 um,
   outside its guides, and routed clean. The first run's later rounds routed
   the same nets along the same guides and left the shorts that sign-off
   found.
2. Kept markers. Without ``pin_access`` a later round's report repeats the
   kept markers of the rounds before it (6, 10 and 15 markers in the first
   run), so the stage cannot tell a cleared marker from a real one.
3. A pin without access point. With ``pin_access`` before the second round
   (c949e43), the work tree's run of the stage stopped in that round with
   DRT-1231 on the SE pin of ``u_comm_state.g_comm[33].register_state[2]``,
   about 40 um from any marker, on a scan-enable net of 29 pins that had lost
   its wires beside a marker; the log ends there. In fresh sessions on the
   first run's ECO database, with the markers' nets and their neighbours'
   without wires, ``detailed_route`` stopped the same way with and without
   ``-no_pin_access`` (round_a, round_b); after the pin's neighbours lost
   their wires it stopped on the SE pin of
   ``u_comm_state.g_comm[2].register_state[18]`` (round_c, round_d, round_e).
   ``pin_access`` alone gave every one of the 158,068 signal pins a
   preferred access point (ap.tcl), so the database is not short of them.
   The late change had met the same pins on run 5's slice and had taken the
   wires off the net on that pin of every cell of the same type
   (``eco/slice_eco.tcl``). Done so (368 scan-enable nets of every
   SDFHx1_ASAP7_75t_L), the second attempt routed with 0 markers, the 31
   markers' nets and neighbours on guides one cell wider (round_f,
   17:49), and sign-off's ``routing`` check passed on that database (6 of 6
   items, ``signoff run --only routing`` on a scratch configuration naming
   it).
4. Slew after the route. The repair put a hold buffer (hold14540) on the
   scan input of ``u_bank_set.wildcard_capture[252]``, which changed the net
   ``_07349_`` of ``u_match.p3_wildcard_mask[2]`` (SDFHx1, 8 loads across
   30 um). The changed net took a new global route, and its wire
   capacitance went from 9.9 fF (route stage) to 21.5 fF; four of its pins
   then read up to 379 ps of slew at SS against the limit of 320 ps, and
   335 ps after the threshold-voltage stage swapped its driver (sign-off's
   ``electrical`` check on the first run: 4 pins over). A timing of the
   changed nets on their global routes before the detailed route was tried
   and stopped at once: ``estimate_parasitics -global_routing`` failed with
   RSZ-0074 on an untouched net (``_07850_``), whose kept guides do not join
   its pins in the global router's grid.

Fixes in ``flow/tmu_slice/eco.tcl``:

* before the first round, every signal net whose M4 and M5 guides meet only
  inside a bank macro gets its guides one global-routing cell (0.6 um)
  wider (65 nets on this database), on M1 to M4 only where the added strip
  lies mostly outside the bank macros (since the trial below);
* a later round takes the wires off the markers' own nets and the signal
  nets of up to ten pins of the standard cells within 1.5 um of a marker (no
  longer the macro's pins, which made 442 nets, nor clock nets), and widens
  their guides the same way;
* every detailed route after the first starts with ``pin_access``; one that
  stops with DRT-1231 takes the wires off the net on that pin of every cell
  of the same type and starts again, up to four times;
* slew misses left after the route are repaired in a session of its own,
  ``flow/tmu_slice/eco_slew.tcl``, run by ``make slice-eco`` after the
  timing ECO (below).

Trial of the fixed stage, and one more fault
--------------------------------------------

The stage at ff0faea ran in the work tree on the first run's routed slice
from 17:27. With the 65 nets' guides widened on every side, the first round
ended with 5 markers, none at the first run's places: ``_09550_`` against
bank 7's posted-queue macro at x = 51.37 um, and the read-data nets 22 and 41
of the wildcard bank 3 against that macro's pins at x = 67.91 to 67.96 um,
on M4 inside the macro beside their pins. The second round (33 nets, no
DRT-1231) cleared ``_09550_`` and left 3; the third left the same 3
(``FLW-0082``). The widened guides had let those two nets onto M4 inside the
macro. The run then stopped (``STA-0341``, incomplete command at end of
file) before its slew repair and before writing a database: the stage's
script had been rewritten in place while the run was reading it, which is
a fault of how the trial was run, not of the stage. Guides on M1 to M4 now
widen only away from the bank macros; that form ran from 18:27 in a scratch
clone on the same routed slice (below).

The scratch clone's run (/var/cache/tmu-s1, the stage with guides widened
away from the macros, 7 threads) ended its first round with no marker, so
no later round ran: on the extracted wires setup +36.9 ps at SS, hold
+3.8 ps at FF and +23.0 ps at SS, and 9 pins over their slew limit, all on
``_07349_`` again (``FLW-0085``). Its slew repair then ran inside the same
session, as that form of the stage had it: one buffer and one resized cell,
7 nets without wires, an incremental global route and a second detailed
route. That route reported 7,210 "pin not visited" lines and a
"checkConnectivity break" on 2,428 nets, and the session ended at 19:11,
without a message of its own and without a database. The slew
repair is therefore now a session of its own (``flow/tmu_slice/eco_slew.tcl``),
routed as the late change routes its cells: repair on the extracted wires,
the new and resized cells legalised with the others locked, their nets
without wires, a global route whose guides stay only on the nets without
wires, and the detailed router with the same DRT-1231 handling.

That stage ran (``build/scratch``, a copy of ``flow/tmu_slice/eco_slew.tcl``
with its input and output named by ``SLEW_INPUT`` and ``SLEW_OUTPUT``) on the
first run's timing ECO database, which holds the same 9 slew pins on
``_07349_`` and the two shorts, from 19:38 to 20:17 at 8 threads. The repair
on the extracted wires made one cell change, and 5 nets lost their wires.
The first detailed route stopped at once on DRT-1231 at the same SE pin;
the 367 scan-enable nets of every SDFHx1_ASAP7_75t_L then lost their wires,
and the second ended with 9 markers: at the two shorts that the input held, and
M2 spacing between net6809 and the clock leaf
``clknet_2_3__leaf__33208__region2`` at (73.5, 43.5) um, beside the repaired
net. After their 4 nets lost their wires and took new global routes, the
third ended with no marker, the input's shorts gone too. On the extracted
wires: setup +39.4 ps at SS, hold +4.3 ps at FF and +25.6 ps at SS, no slew
or capacitance violation (``FLW-0171``). On that database
sign-off's ``routing`` check passed (6 of 6 items) and ``electrical`` passed
(13 of 13; worst signal slew 279.8 ps at SS, ``_56055_/A1``), each by
``signoff run --only routing,electrical`` on a scratch configuration naming
it (build/scratch/so_slew, 20:26).

Third run, 9e4ead0
------------------

Commit 9e4ead0 holds the fixed timing ECO and slew stages (3cebe64) and an
empty ``signoff/pending``, since sign-off fails a pending row under which
nothing fails. ``make signoff`` ran in a clone at /var/cache/tmu-r13 from
22:17:38 on 26 December. Stage ends by file time::

  slice  synthesis 22:18, floorplan and scan 22:18, placement 22:22, tree 22:25,
         route 23:06, timing ECO 23:40, slew stage 00:30, threshold voltage
         00:32, GDS 00:33, views 00:35
  top    synthesis 22:18, floorplan 00:36, placement 00:38, tree 00:43,
         route 01:08, GDS 01:09, timing ECO 01:10
  late change  slice ECO 00:33 to 01:40, views 01:44, top ECO 01:45
  runs   slice whole run to 00:59, top to 01:46, four-state to 01:48,
         flat timing to 02:01, scan shift to 02:10
  ECO    slice whole run to 01:54, its checks to 01:58, top whole run to
         02:29, flat timing to 02:40, top checks to 02:45 (end, status 0)

The slice's route, timing ECO and slew stages gave byte for byte the
databases of the first run (route) and of the scratch run at dadfd2e (ECO,
after both stages), whose scripts are the same. The timing ECO's first round
ended with no router marker; the slew stage repaired the 9 slew pins on
``_07349_`` with two cell changes and routed with 5, 1 and then 0 markers;
the threshold-voltage stage then found nothing to swap. The late change's
slice stage ran beside the top's flow, waited for memory once (``FLW-0107``,
15.8 GB free of the 20 GB it asks for before a route), and ended its second
round with no router violation (34 cells, 379 nets routed again). The top's
timing ECO and the late change's top stage each found nothing to repair.

The ``signoff run --release`` of ``tmu_slice`` was started at 01:08 in the
clone, stopped at 01:13 to leave memory to the late change's route, and run
again from 01:49.

Results of the third run
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure here is read from the clone's build folder after the run.

* ``tmu_slice``: SIGNOFF PASS, 27 checks passed (recorded). Setup +36.7 ps
  at SS, hold +3.8 ps at FF and +15.8 ps at SS, port skew 14.4 ps at SS,
  clock pin slew 53.6 ps at TT (0 of 8,969 pins over 60 ps), no slew
  violation (worst 280.0 ps at SS), drop 0.396% on VDD and 0.368% on VSS,
  power 80.78 mW, DRC 0 on 44 of 216 windows, ``routing`` 6 of 6 and ``lvs``
  7 of 7, ``equiv`` 147 of 147 outputs and 9,009 of 9,009 registers,
  mutants 30 of 30 (control 20 of 20), 33,072 cells by the ``size`` count.
* ``tmu_top``: SIGNOFF PASS, 28 checks passed (recorded). Setup +105.9 ps at
  SS, hold +10.6 ps at FF and +37.2 ps at SS, port skew 36.5 ps at SS, clock
  slew 50.2 ps, no slew violation (worst 265.3 ps), drop 1.233% on VDD and
  0.705% on VSS, power 328.1 mW, DRC 0 on 202 of 1,008 windows, mutants 28
  of 30 (control 19 of 20, 101 set aside by rule; survivors 16, 20 and 105 as
  in release 1.0).
* Flat timing of the frozen design: FLAT PASS in ``func`` and ``shift`` at SS
  and FF; ``func`` setup +41.2 ps at SS, hold +11.8 ps at SS and +2.0 ps at
  FF, the worst of each across the slice edges. The worst hold path runs
  from ``u_slice0/u_output.referral_data[55]`` to
  ``g_lane[0].u_referral_buffer.g_entry[4].data[55]``, with 64 ps of clock
  skew at FF; the next across the edges has +3.9 ps.
* Floorplan checks: PASS on the final slice (SLVT 8.2%, 3,875 of 47,357
  cells; 672 spares, 1.42% of the cells; reach 17.7 um) and on the routed top
  (SLVT 10.8% of the spine's 29,533 cells; 504 spares, 1.71%; reach 18.3 um).
  Four-state PASS (6 of 6) and scan shift PASS on the slice's 4 chains
  (8,969 scan flops, 64 spare flops off the chains, 2,514 shift cycles) and
  on the top's 20 chains.
* ``tmu_slice_eco``: SIGNOFF PASS, 28 checks passed (recorded). 34 cells
  added (at most 44), 0 moved; 332 nets with changed wires; ``frozen`` 0
  changes in pins, pin order, outline, placement and clock tree; ``equiv``
  6 of 6; setup +36.7 ps at SS, hold +3.8 ps at FF; drop 0.396%; power
  80.90 mW; DRC 0 on 44 of 216 windows; mutants 30 of 30. SLVT 8.2% (3,909
  of 47,391 cells).
* Flat timing of the changed subsystem: FLAT PASS in ``func`` and
  ``shift`` at SS and FF (build/flat/eco): setup +40.9 ps at SS in
  ``func``; hold +23.9 ps at SS and +6.9 ps at FF; across the slice edges
  hold +41.0 ps at SS and +23.5 ps at FF (third run +2.3 ps).
* Late change, top: the slice LEF matches the frozen master (outline,
  obstructions, 244 pins); the frozen top on the ECO slice's views reads
  setup +105.9 ps at SS and hold +10.6 ps at FF, so 0 cells were added,
  resized or moved and no net was touched.
* ``tmu_top_eco``: SIGNOFF PASS, 29 checks passed (recorded). ``frozen`` 8 of
  8 (0 changes in ports, pins, pin order, outline, placement, clock tree and
  logic); goals 6 of 6 (0 cells added, at most 7; 0 moved); setup +105.9 ps
  at SS, hold +10.6 ps at FF and +37.6 ps at SS; port skew 36.5 ps at SS;
  clock slew 50.2 ps; no slew violation (worst 265.3 ps); drop 1.235% on VDD
  and 0.706% on VSS; power 328.6 mW; DRC 0 on 202 of 1,008 windows; mutants
  28 of 30 (control 19 of 20, one set aside by rule).
* Flat timing of the changed subsystem: FLAT PASS in ``func`` and ``shift``
  at SS and FF: setup +41.2 ps at SS in ``func``; hold +12.2 ps at SS and
  +2.3 ps at FF, the worst of each across the slice edges (build/flat/eco).

``net_detours.py`` on the final slice counts 267 signal nets routed more
than 40 um beyond their pin box, 71 of them across the bank columns (24 and
47 at the two column pairs), as on the first run's slice (release 1.0: 289
and 96). ``scripts/clock_arrival.tcl`` on the final slice with sign-off's TT
SPEF, run in the clone after the release run, read the worst clock pin slew
at 53.6 ps, 0 of 9,009 register and bank clock pins over 60 ps.

``signoff run --release``, each into its own ``--out`` folder in the clone,
at 4 jobs:

* ``tmu_slice``: SIGNOFF PASS, 28 checks passed, 01:49 to 02:10;
* ``tmu_top``: SIGNOFF PASS, 29 checks passed, 02:04 to 03:03;
* ``tmu_slice_eco``: SIGNOFF PASS, 29 checks passed, 02:15 to 02:36;
* ``tmu_top_eco``: SIGNOFF PASS, 30 checks passed, 02:33 to 03:34.

Each adds ``record``, which passed on the figures that the whole runs had
just written to the clone's runs/signoff.csv (the copy committed with this
record). ``lock`` is not applicable in the clone, since no locked copy stands
beside it; in the work tree ``signoff run --only lock`` passes on all four
configurations. ``make handoff`` then ran in the clone (03:36, 6 s): its
input check passed (the ECO top's whole run read the ECO top's own database
and GDS) and it collected the views in build/handoff. The spare tables in
doc/integration.rst were written by ``scripts/spare_table.py`` with the
arguments of ``make spare-tables`` on the clone's ECO slice and ECO top
final DEFs, from the work tree after the run.

Hold after the timing ECO
-------------------------

The timing ECO repairs hold to 10 ps on the route stage's extraction and then
routes every net again (46,856 nets lose their wires). On the first run's
routed slice the worst hold at FF went from +10.1 ps on the repair's
parasitics to +3.8 ps after that route (``FLW-0078`` and ``FLW-0072``),
against +7.6 ps in release 1.0. The worst path after it is a scan shift path
between two ``u_comm_state`` registers behind different clock gates, with
63 ps of clock skew at FF. Two changes were tried, both in a scratch clone at
9e4ead0 at 4 threads, while the third run (above) ran beside them:

=========================================  ==============  =================  ==================
form                                       cells changed   setup at SS        hold at FF
=========================================  ==============  =================  ==================
timing ECO as released, 8 threads          317             +36.9 ps           +3.8 ps
ECO with ``-hold_margin 16``               1,250           -28.1 ps           +6.5 ps
hold repair after the route, below 8 ps    26 more         +36.8 ps           +10.0 ps
=========================================  ==============  =================  ==================

A larger margin in the timing ECO itself (the first run's routed slice, from
22:18 to 23:20) put in four times as many cells, and the route of every net
that follows lost setup (-191.5 ps total at SS), so that form was dropped.
The second form repairs hold once more in the slew stage
(``flow/tmu_slice/eco_slew.tcl``), on the extraction of the routed ECO
database, whenever either corner has less than 8 ps. It ran from 23:43 to
00:10 on the slew stage's output of the scratch run at dadfd2e, a database
equal byte for byte to the third run's ``build/tmu_slice/eco.odb``: 26 hold
buffers, 52 nets without wires, one detailed route with no marker and no
DRT-1231, and on the extracted wires setup +36.8 ps at SS, hold +10.0 ps at
FF and +23.0 ps at SS, with no slew or capacitance violation (``FLW-0171``).
The slew stage holds that step since 330be56 (the file differs from the
trial's copy only in a message). The fourth run (below) is the first
release run with it.

Hold across the slice edges
---------------------------

Flat timing of the third run read +2.0 ps of hold at FF on the path from
``u_slice0/u_output.referral_data[55]`` to
``g_lane[0].u_referral_buffer.g_entry[4].data[55]``, where the top's own
timing on the slice views reads +15.5 ps on the same path. The trace, on the
third run's clone (routed top ``build/tmu_top/final.odb`` with its
``route.spef``, final slice and views), 27 December from 04:19, each step a
scratch OpenROAD session:

* Corners: the top with both corners loaded (as its flow and sign-off read
  it) and with the fast corner alone read the same +15.47 ps on the path,
  with the same arc: 238.8 ps from ``u_slice0/clk`` to ``ref_data[55]`` into
  11.8 fF, the view's fall table at that load (251 ps) with the early derate
  of 0.95. Loading several corners is not the cause; the slice's views are
  already written one corner a session (``flow/tmu_slice/views.tcl``).
* Derate: the FF view written again with ``unset_timing_derate`` after the
  view's constraints has the same tables to the last digit, so the
  constraints' derate does not enter the views.
* Clock-to-output: the final slice alone at FF (its view SPEF and
  constraints, no derate, 5 fF on the port) reads 242.2 ps as the latest
  arrival at ``ref_data[55]`` (the flop's QN rising, the port falling) and
  233.4 ps as the earliest (the port rising). OpenSTA's
  ``write_timing_model`` builds each clock-to-output arc from the latest
  arrival at the port, so the top's hold analysis reads a late arc, and flat
  timing, which sees the slice's cells, reads the path 13.5 ps earlier.

The top's route and tree stages therefore read the slices' arcs with an
early derate of 0.89 in place of 0.95 (``slice_hold_derate`` in
``flow/tmu_top/libraries.tcl``, commit c697720), so that its hold repair
sees the slice outputs about as flat timing does. On the third run's routed
top that derate reads the path at +0.4 ps (1.6 ps under flat timing) and
puts 1,713 endpoints under 20 ps at FF (133 without it); 0.92 read +7.9 ps
and 864 endpoints. The sign-off constraints keep 0.95, and the timing ECO
stages of the top read the views as sign-off does.

The top's tree and route stages at c697720 ran in a scratch clone
(/var/cache/tmu-s4, 4 threads, 04:30 to 05:25) on the third run's
placed top and slice views. The tree stage put in 8,624 hold buffers
(8,283 in the third run) and the route stage's repair at global route 248
(463); the routed top read setup +101.6 ps at SS and hold +11.9 ps at FF by
the flow's report (``FLW-0054``), with no router violation. On its
extraction, with the derate, the worst hold at FF through a slice's
referral outputs is +18.6 ps and through its result outputs +21.4 ps; the
third run's top read the first at +0.4 ps the same way. Flat timing was not
run on that scratch top.

Fourth run, c697720 (the release)
---------------------------------

Commit c697720 holds the slice's hold repair after the timing ECO's route
(330be56) and the top's early derate on the slices' arcs (above). ``make
signoff`` ran in a clone at /var/cache/tmu-r14 from 04:30:19 on 27
December. The scratch runs of the section above (four top timing sessions,
one view and the top's tree and route stages at 4 threads) and a CI run
(05:36 to 05:46) shared the machine with it for its first hour and a
quarter. Stage ends by file time::

  slice  synthesis 04:31, floorplan and scan 04:31, placement 04:35, tree 04:38,
         route 05:34, timing ECO 06:16, slew stage 07:17, threshold voltage
         07:20, GDS 07:21, views 07:24
  top    synthesis 04:30, floorplan 07:25, placement 07:28, tree 07:34,
         route 08:02, GDS 08:03, timing ECO 08:04
  late change  slice ECO 07:22 to 08:34, views 08:37, top ECO 08:38
  runs   slice whole run 07:21 to 07:53, top 08:05 to 08:40, four-state
         to 08:42, flat timing to 08:59, scan shift to 09:09
  ECO    slice whole run 08:34 to 08:48, its checks to 08:55, top whole
         run 08:48 to 09:27, flat timing to 09:41, top checks to 09:46
         (end, status 0)

The run took 5 h 16 min, 48 minutes more than the third run: the slew
stage's hold repair routes once more (61 minutes against 50), and the
scratch runs and CI beside its first hour and a quarter slowed the slice's
route (56 minutes against 41) and timing ECO.

The slice's route and timing ECO stages gave the databases of the third run
(route byte for byte; the timing ECO with the same report: 317 cells,
46,856 nets routed again, no router marker, setup +36.9 ps at SS, hold
+3.8 ps at FF and 9 slew pins). The slew stage then repaired the 9 slew pins
and the hold in one pass (28 cells new or resized, 26 of them hold buffers;
59 nets lost their wires), routed them with 5, 1 and then 0 markers, and
read setup +36.3 ps at SS and hold +10.0 ps at FF on its extraction
(``FLW-0171``); the threshold-voltage stage found nothing to swap. The top's
tree stage put in 8,624 hold buffers under the early derate (8,283 in the
third run) and its route stage's repair 248; routed, it read setup +75.5 ps
at SS and hold +7.3 ps at FF by the flow's report with the derate, and its
timing ECO found nothing to repair. The late change's slice stage ran beside
the top's flow, waited for memory twice (``FLW-0107``) and ended its second
round with no router violation (34 cells, 380 nets routed again, setup
+36.4 ps at SS, +79.2 ps and +81.0 ps through the new cells); the top ECO
found nothing to repair.

Results of the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure here is read from the clone's build folder after the run.

* ``tmu_slice``: SIGNOFF PASS, 27 checks passed (recorded). Setup +36.3 ps
  at SS, hold +5.6 ps at FF and +15.8 ps at SS, port skew 14.5 ps at SS,
  clock pin slew 53.6 ps at TT (0 of 8,969 pins over 60 ps), no slew
  violation (worst 280.0 ps at SS), drop 0.396% on VDD and 0.368% on VSS,
  power 80.78 mW, DRC 0 on 44 of 216 windows, ``routing`` 6 of 6 and ``lvs``
  7 of 7, mutants 30 of 30 (control 20 of 20), 33,072 cells by the ``size``
  count, 47,383 placed cells. The worst hold, at every corner, is the path
  from ``scan_in[3]`` to ``u_comm_state.g_comm[28].register_state[11]/SI``,
  which the flow reads at +11.5 ps (below).
* ``tmu_top``: SIGNOFF PASS, 28 checks passed (recorded). Setup +75.5 ps at
  SS, hold +11.8 ps at FF (``res_ready`` to a spare-valid register of the
  result merge) and +36.5 ps at SS, port skew 34.8 ps at SS, clock slew
  46.1 ps, no slew violation (worst 309.1 ps at SS), drop 1.233% on VDD and
  0.705% on VSS, power 328.1 mW, DRC 0 on 202 of 1,008 windows, mutants 28
  of 30 (control 19 of 20, 101 set aside by rule; survivors 16, 20 and 105
  as before), 29,777 placed cells.
* Flat timing of the frozen design: FLAT PASS in ``func`` and ``shift`` at
  SS and FF; ``func`` setup +40.8 ps at SS, hold +23.9 ps at SS and +10.0 ps
  at FF; across the slice edges setup +161.5 ps at SS and hold +40.6 ps at
  SS and +23.3 ps at FF (third run +11.8 and +2.0 ps). The worst hold
  across the edges at FF now runs from ``u_slice1/u_output.result_data[24]``
  to ``g_lane[1].u_result_buffer.g_entry[1].data[24]``.
* Floorplan checks: PASS on the final slice (SLVT 8.2%, 3,875 of 47,383
  cells; 672 spares; reach 17.7 um; the late change's cells could come from
  9 islands, 27 XOR2 and 18 OR2) and on the routed top (SLVT 10.7% of the
  spine's 29,777 cells; 504 spares; reach 17.9 um). Four-state PASS and scan
  shift PASS on the slice's 4 chains (8,969 scan flops, 64 spare flops off
  the chains, 2,514 shift cycles) and on the top's 20 chains (304 spare
  flops off the chains).
* ``tmu_slice_eco``: SIGNOFF PASS, 28 checks passed (recorded). 34 cells
  added (at most 44), 0 moved, 334 nets with changed wires; ``frozen`` 0
  changes in pins, pin order, outline, placement and clock tree; ``equiv``
  147 of 147 outputs and 9,009 of 9,009 registers; setup +36.4 ps at SS,
  hold +5.0 ps at FF (the same ``scan_in[3]`` path); drop 0.396%; power
  80.90 mW; DRC 0 on 44 of 216 windows; mutants 30 of 30.
* Flat timing of the changed subsystem: FLAT PASS in ``func`` and
  ``shift`` at SS and FF (build/flat/eco): setup +40.9 ps at SS in
  ``func``; hold +23.9 ps at SS and +6.9 ps at FF; across the slice edges
  hold +41.0 ps at SS and +23.5 ps at FF (third run +2.3 ps).
* Late change, top: the slice LEF matches the frozen master (outline,
  obstructions, 244 pins); the frozen top on the ECO slice's views reads
  setup +75.5 ps at SS and hold +7.3 ps at FF by the flow, so 0 cells were
  added, resized or moved and no net was touched.
* ``tmu_top_eco``: SIGNOFF PASS, 29 checks passed (recorded). ``frozen`` 8 of
  8 (0 changes in ports, pins, pin order, outline, placement, clock tree and
  logic); goals 6 of 6 (0 cells added, at most 7; 0 moved); setup +75.5 ps
  at SS, hold +11.8 ps at FF and +36.5 ps at SS; port skew 34.8 ps at SS;
  no slew violation (worst 309.1 ps); drop 1.235% on VDD and 0.706% on VSS;
  power 328.5 mW; DRC 0 on 202 of 1,008 windows; mutants 28 of 30 (control
  19 of 20, one set aside by rule).

``signoff run --release``, each into its own ``--out`` folder in the
clone, started as each whole run ended (4 jobs, the ECO top 10):

* ``tmu_slice``: SIGNOFF PASS, 28 checks passed, 08:34 to 09:10;
* ``tmu_top``: started again at 09:01, still running (its DRC in progress) when this record was written at 10:10, and ended by the stop; it must run again; a first start at 08:40 was ended at 08:54
  by the kernel's out-of-memory killer (status 137), while flat timing and
  three other sign-off runs shared the memory, since the helper that starts
  these runs gives them the highest out-of-memory score;
* ``tmu_slice_eco``: SIGNOFF PASS, 29 checks passed, 08:48 to 09:24;
* ``tmu_top_eco``: SIGNOFF PASS, 30 checks passed, 09:27 to 09:58.

Each adds ``record``, which passed on the figures that the whole runs had
written to the clone's runs/signoff.csv (the copy committed with this
record). ``lock`` is not applicable in the clone; in the work tree
``signoff run --only lock`` passes on all four configurations. ``make handoff`` was not run in this clone, since the top's release run had not ended.

``net_detours.py`` on the final slice counts 267 signal nets routed more
than 40 um beyond their pin box, 71 of them across the bank columns (24 and
47), as in the third run. ``scripts/clock_arrival.tcl`` on the final slice
with sign-off's TT SPEF, run in the clone during the ECO half, read the
worst clock pin slew at 53.6 ps, 0 of 9,009 register and bank clock pins
over 60 ps.

The slice's hold at FF rose from +3.8 ps to +5.6 ps, not to the +10.0 ps
that the slew stage read. Its worst path now starts at an input port, and
the ports' delays count from the register that ``at_mean_arrival`` finds
nearest the slice's mean clock arrival: on the flow's extraction that is
``u_bank_set.posted_capture[10]`` at 188.8 ps at FF, on sign-off's
``u_comm_state.g_comm[14].register_state[15]`` at 182.9 ps, so the flow
reads the path 5.9 ps better (+11.5 ps; checked in a scratch session on
the final slice with the slew stage's libraries, constraints and SPEF).
Commit 32ff020, after the release, gives paths from the input ports 16 ps of
hold in the slew stage: on this final slice it takes one delay cell, on
placement estimates, and leaves the ports' worst path at +17.9 ps. It was
not routed or signed off; no release run holds it.

Release 1.0 against release 1.1
-------------------------------

=========================================  ===============  ===============  ===============
figure                                     release 1.0      1.1, third run   1.1, release
=========================================  ===============  ===============  ===============
slice setup at SS                          +31.1 ps         +36.7 ps         +36.3 ps
slice hold at FF                           +7.6 ps          +3.8 ps          +5.6 ps
top setup at SS                            +87.9 ps         +105.9 ps        +75.5 ps
top hold at FF                             +9.0 ps          +10.6 ps         +11.8 ps
flat setup at SS, frozen design            +35.6 ps         +41.2 ps         +40.8 ps
flat hold at FF across the slice edges     +2.5 ps          +2.0 ps          +23.3 ps
flat hold at FF, changed subsystem         +3.0 ps          +2.3 ps          +23.5 ps
slice drop on VDD                          0.396%           0.396%           0.396%
top drop on VDD                            1.234%           1.233%           1.233%
slice power                                80.83 mW         80.78 mW         80.78 mW
top power                                  328.3 mW         328.1 mW         328.1 mW
slice cell area                            7,102.5 um2      7,190.3 um2      7,193.0 um2
top cell area                              5,457.8 um2      5,504.1 um2      5,529.0 um2
spare cells, slice and spine               0 and 0          672 and 504      672 and 504
slice clock pin slew at TT                 57.3 ps          53.6 ps          53.6 ps
slice signal slew, worst                   312.1 ps (FF)    280.0 ps (SS)    280.0 ps (SS)
signal nets with detours, slice            289 (96)         267 (71)         267 (71)
DRC markers in the drawn windows           0                0                0
router markers, late change                3                0                0
late change: cells added, nets rerouted    34, 349          34, 332          34, 334
=========================================  ===============  ===============  ===============

The third run (9e4ead0) and the release (c697720) differ in the slice's
hold repair after the route and in the top's early derate on the slices'
arcs. Against release 1.0 the release holds or improves the figures that
release 1.1 was to keep but two: the slice's hold at FF (+5.6 against
+7.6 ps; cause and repair above) and the top's setup at SS (+75.5 against
+87.9 ps; +105.9 ps in the third run). The top's worst setup path is of
the same kind in both runs: from ``u_header_port.skid_count[0]``, a port
register that the tree delays to the slices' mean (32 delay stages in both
runs), to the enable of a queue entry's clock gate, whose clock comes
156 ps earlier (``g_lane[1].u_queue.g_entry[6]`` here, ``g_entry[0]`` in
the third run). Here the enable's last stages, an AND2 driving 40 loads and
a BUFx2 driving 17, took 191 ps, and the data arrive 23 ps later than in the
third run. At global route the top read +46.4 ps after repair (+58.1 ps in
the third run), on a placement that differs from the third run's by 341
more hold buffers from the tree stage. Why setup repair left that buffering
was not traced.

``runs/slice_release_1_1.png`` is the finish stage's picture of the fourth
run's slice (``build/tmu_slice/final.png``, 07:21): the five bank columns,
the reserved M6 bands open, M6 over the banks between them and the pins on
the east edge; the islands are too small to show at this scale.
``runs/top_release_1_1.png`` is the late change's top of the same run
(``build/eco/tmu_top/final.png``, 08:39).
