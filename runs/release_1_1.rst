Release 1.1: ``make signoff`` at one commit from a clean clone
================================================================

Release 1.1 is to be built by one ``make signoff`` at one commit, in a clone
whose ``build/`` does not exist before the run, with nothing started beside
it in that clone. Two such runs were started; neither is the release.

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

``runs/slice_release_1_1.png`` is the finish stage's picture of this run's
slice (``build/tmu_slice/final.png``, 14:11): the five bank columns, the
reserved M6 bands open, M6 over the banks between them and the pins on the
east edge. The islands are too small to show at this scale. It is the
layout that holds the two shorts above.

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
