The frozen design from a clean clone (``make signoff-frozen``)
==============================================================

These runs build the frozen design with ``make signoff-frozen`` in a clone of
the repository at /var/cache/tmu-release, whose ``build/`` began as an empty
folder of its own (no link, nothing copied in), at 8 threads for the flow
stages and 8 jobs for each whole run. The machine's 15 cores were shared with
the other runs of this stop, named in each part.

First run: slice at 6de2657, top FAIL on port skew
---------------------------------------------------

``make signoff`` started at commit e66fa01 at 16:05 and ran the slice from
synthesis through the timing ECO stage. It was stopped at 17:31, once the
ECO stage had written its database, when commit 6de2657 brought the
threshold-voltage stage. After ``git pull``, ``make signoff-frozen`` went on
from there: the stages whose inputs had the same content (synthesis to the
ECO stage) were kept by their checksums, and the threshold-voltage stage,
the finish, the views, the top from its synthesis, both whole runs, flat
timing, the four-state and scan shift simulations and the floorplan checks
ran at 6de2657. Stage ends (file times)::

  slice  synthesis 16:06, floorplan and scan 16:06, placement 16:10, tree 16:12,
         route 16:56, timing ECO 17:30, threshold voltage 17:33, GDS 17:34, views 17:36
  top    synthesis 17:36, floorplan 17:37, placement 17:40, tree 17:44, route 18:11, GDS 18:12
  runs   slice whole run 18:12 to 18:22, top whole run 18:22 to 18:49, flat timing
         18:49 to 18:58, four-state, scan shift and floorplan checks to 19:13

The slice took 1 hour 31 minutes to its views and the whole target 3 hours
8 minutes, beside the late change's route at 4 threads and two sign-off
trials of the slice. The routed slice database is byte for byte the one that
the stage targets built in the main work tree at a7d06a3 (same SHA-256).

Results:

* ``tmu_slice``: SIGNOFF PASS, 27 checks passed (``lock`` is not applicable in
  a clone outside the work tree, since the locked copy is not beside it).
  Setup +31.1 ps at SS, hold +7.6 ps at FF, port skew 18.9 ps, clock pin slew
  57.3 ps at TT, no slew violation (worst 309.7 ps against 320 ps), drop
  0.396% on VDD, power 80.83 mW, DRC 0 on 44 of 216 windows.
* ``tmu_top``: SIGNOFF FAIL, 27 checks passed, ``clocks`` failed on one item:
  port skew at SS 62.8 ps against 62.5 ps, ``u_header_port.port_data[28]`` at
  534.6 ps against the level's mean arrival of 597.4 ps, 16 of 276 port
  registers over. Setup +90.9 ps at SS, hold +9.2 ps at FF, clock slew 46.3 ps,
  no slew violation, drop 1.234% on VDD and 0.705% on VSS, power 328.2 mW,
  DRC 0 on 202 of 1,008 windows; ``levels`` passed on the slice's PASS.
* Flat timing (``make flat``): FLAT PASS in ``func`` and ``shift`` at SS and
  FF. ``func`` setup +35.6 ps at SS; hold +10.7 ps at SS and +3.2 ps at FF,
  the worst of both across the slice edges.
* Four-state (RTL, synthesized and final netlists of both levels): FOUR-STATE
  PASS. Scan shift on the final netlists: SCAN PASS on the slice's 4 chains and
  the top's 20. Floorplan checks of both levels: PASS.

Cause of the top's miss. The mean that sign-off holds the port registers to
is that of all the level's registers, which the slices' 35,876 registers
make. The top's tree stage balanced only the spine registers at the slice
interfaces to the slices' mean; the registers at the top's own ports stayed
where the tree builder put them, 54.4 to 5.2 ps before the slices' mean after
the tree and 62.4 ps before to 9.9 ps after it once routed (a scratch check
with the same arrival procedure on ``build/tmu_top/cts.odb`` and on the final
database with sign-off's SS SPEF). The top built on run 6's views had passed
with 33.7 ps. The tree stage now gives port registers more than 20 ps early a
BUFx12 stage at their clock pins (commit cae0b3d, comment laid out again in
3544123); on the same placed top it read::

  [INFO FLW-0066] top port registers, round 0: 268 registers (0 without an arrival), -55.0 to -4.8 ps from the slices' mean at slow, 16 leaves early
  [INFO FLW-0066] top port registers, round 1: 268 registers (0 without an arrival), -32.7 to -4.6 ps from the slices' mean at slow, 4 leaves early
  [INFO FLW-0066] top port registers, round 2: 268 registers (0 without an arrival), -17.5 to -4.6 ps from the slices' mean at slow, 0 leaves early
  [INFO FLW-0067] top port registers: 20 delay stages

Second run: top at 3544123, hold 0.9 ps short at FF
----------------------------------------------------

After ``git pull`` to 3544123 in the same clone (19:14), ``make
signoff-frozen`` kept the slice (same inputs) and took the top again from its
tree stage. The slice's whole run passed as before. The top's tree stage gave
its port registers 20 stages, as above. The route stage read setup +95.1 ps
and hold -6.4 ps at FF after routing (``FLW-0054``; +19.0 ps after the repair
at global route), on ``res_ready`` to ``u_result_merge.spare_valid`` and
``out_valid``, whose clock arrives 57 ps after the mean arrival that the
port's input delay counts from. Its whole run then failed ``slack`` alone:
hold -0.9 ps at FF (-0.854 ps) on ``res_ready`` to
``u_result_merge.spare_valid``, 1 of 16,420 endpoints, in both modes;
``clocks`` passed, port skew among them. The run was stopped after 23 of its
checks had passed and before ``drc`` and ``mutants`` ended, and it is not
recorded.

The late change's top script already mends hold with a delay cell in front
of each failing register pin and routes only the touched nets. A trial of it
on this top with the slice's own views (4 threads, scratch folder, 15
minutes) added 2 delay cells, touched 4 nets, moved no cell and read hold
+7.9 ps at FF and setup +95.1 ps at SS on its extraction after routing. It is
now the top's timing ECO stage (``make top-timing-eco``, commit e5d4c31), and
sign-off, the floorplan check and the late change take its database.

Third run: both levels SIGNOFF PASS at e5d4c31
----------------------------------------------

The second run was stopped, and after ``git pull`` to e5d4c31 (20:16) ``make
signoff-frozen`` ran again in the same clone: the slice and the top up to
its finish kept by their checksums, the top's timing ECO stage, then both
whole runs, flat timing, the four-state and scan shift simulations and the
floorplan checks. The timing ECO stage (8 threads, 9 minutes)::

  [INFO FLW-0125] frozen top on the ECO slice's views: setup 95.1 ps, total 0.0 ps at slow, hold -6.4 ps at fast, 11.2 ps at slow, 0 slew and 0 capacitance violations
  [INFO FLW-0141] hold, round 1: 2 failing pins took a delay cell each
  [INFO FLW-0126] repaired, on extracted and estimated parasitics: setup 95.1 ps, total 0.0 ps at slow, hold 7.9 ps at fast, 36.6 ps at slow, 0 slew and 0 capacitance violations
  [INFO FLW-0127] 2 cells added, 0 resized, 0 frozen cells moved, 0 removed, 4 nets touched
  [INFO FLW-0135] top ECO: 2 cells added, 0 resized, 0 moved, 4 nets touched, setup 95.1 ps at SS, hold 7.9 ps at FF

(The script names the slice's views "the ECO slice's views" in its messages,
since it was written for the late change; here they are the frozen slice's.)

Results, both whole runs recorded in ``runs/signoff.csv``:

* ``tmu_slice``: SIGNOFF PASS, 27 checks passed, the same figures as the
  first run.
* ``tmu_top``: SIGNOFF PASS, 28 checks passed. Setup +87.9 ps at SS (the port
  ``cmd_data[50]`` to ``u_command_port.port_data[50]``), +233.9 ps at TT,
  +314.1 ps at FF; hold +9.0 ps at FF (``u_command_port.port_data[0]`` to the
  scan input of ``skid_count[1]``), +23.4 ps at TT, +38.1 ps at SS; port skew
  35.0 ps at SS, 26.0 ps at TT, 20.6 ps at FF (0 of 276 port registers over);
  clock slew 46.3 ps at TT; no slew violation (worst 303.5 ps at SS); drop
  1.234% on VDD and 0.705% on VSS; power 328.3 mW; DRC 0 on 202 of 1,008
  windows; mutants 28 of 30, control 19 of 20; ``levels`` on the slice's PASS.
* Flat timing: FLAT PASS in ``func`` and ``shift`` at SS and FF. ``func``
  setup +35.6 ps at SS, the slice's own paths; hold +12.1 ps at SS and
  +2.5 ps at FF, the worst of each across the slice edges.
* Four-state: FOUR-STATE PASS on the RTL, the synthesized and the final
  netlists of both levels. Scan shift on the final netlists: SCAN PASS on the
  slice's 4 chains (8,969 scan flops) and on the top's 20 chains with the four
  slice copies (43,861 scan flops). Floorplan checks of both levels: PASS.

The target ended with status 0 in 68 minutes 44 seconds (20:16 to 21:25),
beside the late change's route and its whole run in the main work tree.

Stopped alongside: a build of the top in the main work tree at 3544123
(``make top-final``) was stopped in its route stage, after its tree stage had
shown the port register stages (the figures above), to leave memory for the
clone's build of the same commit; it gave no routed figure.

The sum of the two levels' drops is 0.396% + 1.234% = 1.63% on VDD against
2%. Flat hold across the slice edges, +2.5 ps at FF, is the least margin of
the subsystem and is listed as a weakness.
