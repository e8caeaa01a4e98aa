Release 1.0: ``make signoff`` from a clean clone
=================================================

The release run builds the whole design with ``make signoff`` in a clone of
the repository at commit 01a59a4, at /var/cache/tmu-rel, whose ``build/``
began as an empty folder of its own (no link, nothing copied in). The flow
stages ran at their pinned thread counts (8 for both levels, 4 for the late
change's stages) and each whole run with 8 jobs. The machine's 15 cores were
shared with the runs named below.

Command and order
-----------------

``make signoff`` started at 21:52 UTC on 25 December, at commit 01a59a4. It
runs ``make signoff-frozen`` and then ``make signoff-eco``:

* the frozen design: the slice from synthesis through the route, its timing
  ECO and threshold-voltage stages to GDS and views, the top from synthesis
  to GDS and its timing ECO stage; the whole run of ``tmu_slice`` and of
  ``tmu_top`` with ``--record``; flat timing; the four-state and scan shift
  simulations of the final netlists; the floorplan checks of both levels;
* the late change: the patched sources, the ECO slice on the frozen slice,
  the whole run of ``tmu_slice_eco`` with ``--record``, the ECO top on the
  frozen top, the whole run of ``tmu_top_eco`` with ``--record``, flat timing
  of the changed subsystem, and the scan shift and four-state simulations of
  its netlists.

One stage ran beside the target rather than inside it, to fit the session:
once the frozen slice's views existed (23:20), ``make eco-sources eco-slice``
was started by hand in the same clone at the same commit, with the same
inputs and thread count (4) as inside the target, and the shell of ``make
signoff`` was held (SIGSTOP) before ``make signoff-eco`` until that stage had
ended (00:52). Its DEF is byte for byte the one that the same stage wrote in
the work tree at 9a646dc.

``make signoff-frozen`` ended with status 0 at 01:12. ``make signoff-eco``
then found the ECO slice up to date by its checksums, and its whole run
stopped at once on the ``size`` check: ``files.synth: there is no file
build/eco/tmu_slice/synth.v``. No target of ``make signoff-eco`` built the
synthesized patched slice, which the work tree had from an earlier ``make
eco-slice-synth``. That run was stopped and not recorded. Commit 9933023
makes ``make eco-slice`` build it, and after ``git pull`` in the same clone
``make signoff-eco`` ran at 9933023 from 01:13 (it ended with status 0 at 02:27, after 74 minutes). Between the two
commits only ``eco/eco.mk`` (that prerequisite), ``README.md`` and
``runs/slice_eco.rst`` changed, so no stage's inputs changed: the frozen
stages and the ECO slice were kept by their checksums, and the synthesis of
the patched slice and everything after it ran at 9933023.

So the release is not one ``make signoff`` at one commit: it is ``make
signoff-frozen`` at 01a59a4 and ``make signoff-eco`` at 9933023 in one clone
whose build folder began empty.

Stage ends (file times)::

  slice  synthesis 21:53, floorplan and scan 21:54, placement 21:57, tree 21:59,
         route 22:43, timing ECO 23:14, threshold voltage 23:17, GDS 23:17, views 23:20
  top    synthesis 23:20, floorplan 23:21, placement 23:24, tree 23:28,
         route 23:56, GDS 23:57, timing ECO 00:06
  runs   slice whole run to 00:16, top whole run to 00:45, flat timing to 00:55,
         four-state, scan shift and floorplan checks to 01:12
  ECO    slice ECO (beside the target) 23:20 to 00:50, views 00:52;
         patched slice synthesis 01:13, slice ECO whole run to 01:27,
         top ECO 01:28, top ECO whole run to 02:01, flat timing to 02:11,
         scan shift and four-state to 02:27

The machine's 15 cores were shared with: the late change's top, its whole
run, flat timing and ``make handoff`` in the work tree (22:00 to 23:20, as
trials before the release run reached them), CI on a clean clone of 9933023
(01:17 to 01:30), and the ``signoff run --release`` runs below.

Results
-------

Every figure below is read from the clone's build folder after the run. The
frozen design's figures equal those of the third run of ``signoff_clean``
(the same databases, built again).

* ``tmu_slice``: SIGNOFF PASS, 27 checks passed (recorded). Setup +31.1 ps at
  SS, hold +7.6 ps at FF, port skew 18.9 ps at SS, clock pin slew 57.3 ps at
  TT (0 of 8,969 pins over 60 ps), no slew violation (worst 312.1 ps at FF
  against 320 ps), drop 0.396% on VDD and 0.368% on VSS, power 80.83 mW, DRC
  0 on 44 of 216 windows, mutants 30 of 30 (control 20 of 20).
* ``tmu_top``: SIGNOFF PASS, 28 checks passed (recorded). Setup +87.9 ps at
  SS, hold +9.0 ps at FF, port skew 35.0 ps at SS, clock slew 46.3 ps, no
  slew violation (worst 303.5 ps), drop 1.234% on VDD and 0.705% on VSS,
  power 328.3 mW, DRC 0 on 202 of 1,008 windows, mutants 28 of 30 (control
  19 of 20, one set aside by rule).
* Flat timing of the frozen design: FLAT PASS in ``func`` and ``shift`` at SS
  and FF; ``func`` setup +35.6 ps at SS, hold +12.1 ps at SS and +2.5 ps at
  FF, the worst of each across the slice edges.
* Four-state (RTL, synthesized and final netlists of both levels): FOUR-STATE
  PASS, 6 of 6. Scan shift of the final netlists: SCAN PASS on the slice's 4
  chains and the top's 20. Floorplan checks: PASS on both levels.
* ``tmu_slice_eco``: SIGNOFF PASS, 28 checks passed (recorded). 34 cells
  added (at most 44), 0 removed, 0 resized, 0 moved; 349 nets with changed
  wires (the stage's own report: 394 nets routed again in three rounds, 3
  router markers left, as in the work tree); ``frozen`` 0 changes in pins, pin
  order, outline, placement and clock tree; ``equiv`` 6 of 6; setup +31.4 ps
  at SS, hold +7.6 ps at FF; port skew 18.8 ps; clock slew 57.3 ps;
  ``routing`` and ``lvs`` 0 shorts, 0 of 47,518 signal nets open; drop
  0.396%; power 80.95 mW; DRC 0 on 44 of 216 windows; mutants 30 of 30.
* ECO top (``make eco-top``): the slice LEF matches the frozen master
  (outline, obstructions, 244 pins); the frozen top on the ECO slice's views
  reads setup +95.1 ps at SS and hold +7.9 ps at FF (flow's extraction), so
  0 cells added, 0 resized, 0 moved, 0 nets touched.
* ``tmu_top_eco``: SIGNOFF PASS, 29 checks passed (recorded). ``frozen`` 8 of 8 (ports, pins, pin order, outline, placement, clock tree, logic: 0 changes; the outline item allows the one change that a DEF start gives, as listed in the configuration), goals 6 of 6 (0 cells added, at most 7; 0 moved); setup +87.9 ps at SS, hold +9.0 ps at FF and +38.9 ps at SS; port skew 35.0 ps at SS; clock slew 46.3 ps; no slew violation (worst 303.5 ps); drop 1.235% on VDD and 0.706% on VSS; power 328.7 mW; DRC 0 on 202 of 1,008 windows; ``rtl`` and ``equiv`` 6 of 6 each; mutants 28 of 30 (control 19 of 20, one set aside by rule); ``levels`` passed on the ECO slice's PASS.
* Flat timing of the changed subsystem: FLAT PASS in ``func`` and ``shift`` at SS and FF: setup +35.9 ps at SS in ``func``; hold +12.4 ps at SS and +3.0 ps at FF, the worst of each across the slice edges (build/flat/eco).
* Scan shift and four-state on the ECO netlists: SCAN PASS on the ECO slice's 4 chains, and on the top's 20 chains with the ECO slice in all four copies (43,861 scan flops, 2,499 shift cycles, the same chain lengths as the frozen design); FOUR-STATE PASS on the patched slice RTL, on the ECO slice's final netlist and on the ECO top's final netlist with the ECO slice.

``signoff run --release``, each into its own ``--out`` folder in the clone:
all four end SIGNOFF PASS, with ``record`` passing on the figures that
the whole runs had just written to the clone's runs/signoff.csv (the copy
committed with this record), at 4 jobs, 4, 4 and 8:

* ``tmu_slice``: 28 checks passed, 00:47 to 01:06 (beside the frozen half's
  flat timing and checks);
* ``tmu_top``: 29 checks passed, 01:02 to 01:56;
* ``tmu_slice_eco``: 29 checks passed, 01:29 to 01:49;
* ``tmu_top_eco``: 30 checks passed, 02:01 to 02:30.

Not applicable in each: ``lock`` (above), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view is listed), ``faults`` (none listed),
and ``frozen`` or ``levels`` where the configuration has none.

``lock`` is not applicable in the clone, since the locked copy is not
beside it (``signoff run`` reports that no lock was found); in the work tree
the same configurations pass ``lock``.

``make handoff`` in the clone after the run: RUN INPUTS PASS on the ECO top's database and GDS, and in 5 seconds build/handoff/tmu_slice held the GDS, LEF (M6 open in six bands), Liberty at SS, TT and FF, netlist, SPEF and SDC of the ECO slice, and build/handoff/tmu_top the GDS, netlist, SPEF at SS, TT and FF and the three SDC files of the ECO top. Its LEF and Liberty files equal those of the trial in the work tree (``runs/slice_eco.rst``).

The layout picture of the top is ``runs/top_release.png`` (the ECO top's
final database from this run; the slices show as their abstracts with the
reserved M6 bands).
