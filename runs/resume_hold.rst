Resume hold: resume under continuous traffic
=============================================

A communicator in firmware mode could come back to hardware matching only
when none of its operations reached the slice between its ``PROBE`` and its
``RESUME``. Every arrival and post in firmware mode is referred, every
referral clears the probe mark and advances the sequence number, and the
``RESUME`` check wants the mark set and the number equal. With a header of
communicator 144 every 8 cycles, the header accepted with the ``PROBE`` was
referred in the cycle after the probe's referral, and the ``RESUME`` sent at
once was refused (``RESUME_REFUSED``, sequence 5) and a flush followed. Every
later attempt met another header.

The mend is a resume hold in each slice (70ca8e0, Moncalieri-TMU
specification, Resume hold, and Moncalieri-TMU interface, Configuration
packets). A ``PROBE`` in firmware mode makes its communicator the owner of the
slice's hold, the owner's later arrivals and posts are kept in a buffer in
their order with no referral, and they issue again once the ``RESUME`` (or an
earlier end) stops the hold. Stalling the ports would deadlock, because the
``RESUME`` comes on the command stream behind the owner's own posts. The
case and the fix are in the design review's third table.

Configuration packets behind the hold
-------------------------------------

The first sign-off bench run on 70ca8e0 (``signoff run --only
lock,design,bench,mutants,coverage`` on both configurations) failed
``+test=firmware`` at both levels, and so ``coverage`` and ``mutants``,
which need a passing run:

.. code-block:: text

   communicator 232: header behind an accepted resume, flush one cycle later
   BENCH FAIL: cycle 18592: unexpected referral comm 232 kind 0 reason 0 seq 3 ...
   BENCH FAIL: cycle 18657: flush referral mismatch

The header reached P2 while the ``RESUME`` that stopped the hold was in P3,
so it was held, and the ``FLUSH`` behind it passed, since configuration
packets were never held. The flush therefore took effect before the header,
which was then referred as ``FIRMWARE_MODE`` in place of being stored and
flushed as an unexpected entry. A packet directly behind the one that stops
the hold has the same fault. The fix lets the owner's configuration packets
pass only while the hold holds. Once it has stopped, a packet of the owner
that reaches P3 while held operations remain, or while a replay is in P0 to
P2, is appended as well. The decision is made in P3 from registers alone,
because the packet that stops the hold can be in P3 while the next one is in
P2, and entries keep the opcode (73 bits), so that a replayed packet is decoded
as at issue. With it the twelve bench runs passed in a build with
Verilator's ``--assert``, so the two assertions of the hold were armed. The
message model's firmware now waits behind a replay as the host does
(Models, below). The reference model replays held operations at once, so its
cases were already in this order.

The same bench on the RTL before the hold (8a51d77's ``rtl/``, dev build)
fails ``+test=firmware`` at cycle 247 on the fault's case (communicator 144's
header referred as ``FIRMWARE_MODE`` with sequence 3, then
``RESUME_REFUSED``), and its ``reset`` and ``stalls`` runs fail as well.

Size of the hold
----------------

The first form had 16 entries and stopped at 12 held operations. With every
slice in firmware mode the referral stream is full, and the probe's referral
waits behind the other slices' records, so more operations come between the
``PROBE`` and the ``RESUME`` than the referral's 12-cycle latency suggests.
The hold therefore has 40 entries and stops at 36.

The four-communicator case is now part of ``+test=firmware`` in the
project's bench. On the RTL with the fix above (dev build with
``--assert``, seed 1) each communicator resumed at its first attempt:

.. code-block:: text

   rate case: communicator 121 attempt 1, probe at cycle 17127, its referral 46 cycles later, 15 operations between probe and resume, resume accepted
   rate case: communicator 122 attempt 1, probe at cycle 17130, its referral 58 cycles later, 20 operations between probe and resume, resume accepted
   rate case: all four back 216 cycles after the flushes
   rate case: 1.000 headers and 1.000 posts a cycle over 1000 cycles after the resumes

The same bench and seed with the hold cut to 16 entries and a stop at 12 (in
the RTL package and the bench's model, in a scratch copy) refused every first
attempt, with 15 to 22 operations between probe and resume. Communicators 120
and 121 came back at their second attempt, 122 and 123 were still in firmware
mode after 56 attempts in 8,000 cycles, and the unit then took 0.682 headers
and 0.708 posts a cycle, so ``+test=firmware`` fails there.

In the synthesized slice (``make slice-scan`` in a clone of the work tree
with the fix) the scan stage swapped 11,999 flip-flops, against 8,969 in
release 1.1, so the hold adds 3,030, and the synthesized cell area is
6,202.1 um2 against 5,027.4 um2, which gives a die of 121.446 x 182.250 um
at the planned 53% utilization.

Models
------

The message model holds a probe's later operations behind the constant
``RESUME_HOLD``, with a stop at two held operations, a time-out rule that may
fire at any step once an operation is held, and replay ahead of later
operations, firmware's packets included. Sources became a scalarset, which
keeps the state count near the old model's. Once firmware's packets wait
behind a replay, a probe never finds the hold replaying and a resume after an
early end always follows the replayed operations' referrals, so the covers of
those two events can no longer be reached and were removed. ``make model``
and ``make model-counterexamples`` ended with status 0 on the model with the
fix (rumur, four threads for ``make model``, one for the variants, beside
other runs):

=============================  =====================================  ============  =======
run                            verdict                                states        time
=============================  =====================================  ============  =======
``messages``                   no error, every cover hit              27,093,253    195 s
``messages_traffic``           no error, every cover hit              27,091,057    254 s
``messages_sequence_only``     fails: resume with a referral in       1,203,234     22 s
                               the stream
``messages_no_resume_checks``  fails: the same                        245,407       4 s
``messages_no_hold``           fails: resume refused within the       68,573        1 s
                               hold's limits
``messages_no_hold_traffic``   cover "resume accepted with an         13,312,742    83 s
                               operation after the probe" unreached
``messages_replay_overtaken``  fails: result out of MPI order         344,760       4 s
``messages_hold_no_timeout``   fails: deadlock                        1,065,303     18 s
=============================  =====================================  ============  =======

The old rule's trace is a flush, its flush-done, the probe, a post referred
(the mark cleared), the counter load and the resume refused. The pipeline
model has no hold, so the registered hold decision, the replay's issue
priority and the buffer's bound are not model-checked. The message model's
firmware never sends a ``FLUSH`` or a second ``PROBE`` while the hold holds,
so that end of the hold is covered only by the reference model's cases and
the bench.

The reference model (``model/tmu_model.py``) holds up to 36 operations for
1,024 cycles. ``tests/cases/resume_hold.txt`` is the fault's first case and a
128-cycle case with a restore, and it fails on the model before the change
(the header comes back as ``FIRMWARE_MODE`` sequence 3, then
``RESUME_REFUSED`` sequence 5). ``tests/cases/resume_hold_ends.txt`` covers
the time-out, 35 held operations (accepted), 36 (refused), a hold owned by
another communicator, a second ``PROBE`` and a refused resume. With the stop
set to 35 in a copy of the model, its 35-operation case fails. The two older
race cases now take the hold with another communicator of the slice first,
so that their probe starts none and the race they test still occurs.

First layout with the hold
--------------------------

``make signoff`` at 70ca8e0 ran in a clone at /var/cache/tmu-r16
(``resume_hold_first``) from 16:56 on 27 December, beside a ``make signoff``
of 7340027 in another clone (/var/cache/tmu-r15) and the bench and model runs
of this change. The clone's bench is the one before this change, so its
whole runs could not have passed ``bench``, but the run was started for the
layout. It stopped at 18:12 in the slice's timing ECO stage: after the
stage's slew repair, ``repair_timing -setup`` ended with GRT-0703 ("No
segment was found in the routing that connects to the pin position") at
eco.tcl line 263, with setup at -35.7 ps on the extraction. No stage that
needs the timing ECO's database ran. The flow's reports against the same
stages of 7340027 (its clone, the same flow):

=====================================  ==================  ==================
figure (slow corner for setup)         7340027             70ca8e0, the hold
=====================================  ==================  ==================
synthesized cell area                  5,027.4 um2         6,122.3 um2
die                                    115.182 x 172.800   121.014 x 181.710
                                       um                  um
setup after the tree's repair          +119.8 ps           +32.7 ps
setup after global route's repair      +84.0 ps            +5.1 ps
setup routed, on its extraction        +8.9 ps             -65.3 ps
hold routed, at fast                   -3.4 ps             +1.4 ps
tree's mean register arrival           331.5 ps            379.1 ps
=====================================  ==================  ==================

The worst routed path is the same in both: from a write register of the
forwarding logic (``u_forward.write_valid`` at 7340027,
``u_forward.write_queue[1]`` with the hold) to a wildcard counter register in
P3 (``u_match.p3_wildcard_counter``). With the hold its data path is 90 ps
longer (1,214.1 against 1,123.7 ps from the launch clock) and its clocks
53 to 59 ps later, with about the same skew (-47.5 against -41.8 ps). The
outline grows with the cells at the planned 53% utilization, and the paths
that cross the macro field grow with it.

A trial in a third clone (/var/cache/tmu-r17, 70ca8e0 with the floorplan's
utilization at 0.585 in place of 0.53, uncommitted) kept the die at
115.236 x 172.800 um. Its tree's repair left setup at +21.3 ps, and global
routing stopped the route stage with GRT-0116: 4,015 overflows on M6 and 40
on M5, where the run above had none. M6 is the only free horizontal layer
across the bank columns, so the slice does not fit in its old outline.

The tree stage at 70ca8e0 was run again in a clone (``resume_hold_first``,
tree stage repeated, /var/cache/tmu-r18, same
flow and thread count) and repeated the first run's figures: setup +32.7 ps
after the tree's repair, the tree's mean register arrival 379.1 ps, and
register arrivals from 316.0 ps (``u_forward.history_row[169]``) to 425.2 ps
(an entry register of the hold) at SS. Its worst path, from
``u_forward.history_valid[0]`` to ``u_match.p3_wildcard_counter[12]``, has a
data path of 1,081 ps from its launch clock, 78 ps more than the worst path
of release 1.1's RTL at the same stage (``u_forward.write_valid`` to
``u_match.p3_wildcard_counter[14]``, 1,003 ps, rebuilt in /var/cache/tmu-r19
with the same +119.8 ps), and its clocks are 72 ps apart against 52 ps.
Half of that path is one AND4 whose output slews 260 ps into three placement
buffers, which the tree stage does not repair while setup is positive. A
trial that gave early clock leaves delay stages, as the early gated branches
get, found one leaf of 1,295 more than 15 ps before the mean, so the path's
clocks do not come from an unbalanced leaf (with the 5% derates, a launch and
a capture of the same arrival differ by about 36 ps at this latency), and the
trial was dropped.

The slice at ca5a55a (configuration packets held, 73-bit entries) was taken
to global route in another clone (``resume_hold_second``, /var/cache/tmu-r20,
``make slice-route``). Its placement, as the flow's placement stage draws it,
is ``runs/slice_resume_hold_place.png``.

=====================================  ==================  ==================
figure (slow corner for setup)         70ca8e0             ca5a55a
=====================================  ==================  ==================
synthesized cell area                  6,122.3 um2         6,202.1 um2
die                                    121.014 x 181.710   121.446 x 182.250
                                       um                  um
clock gate clones at the tree          56                  14
tree's mean register arrival           379.1 ps            346.4 ps
setup after the tree's repair          +32.7 ps            +88.1 ps
setup after global route's repair      +5.1 ps             +49.5 ps
=====================================  ==================  ==================

Placement left the registers of fewer gates spread over more than one
region between the bank columns, so the tree stage made 14 gate clones in
place of 56, and the tree came out 33 ps shorter. Its detailed route was stopped after 85 minutes, beside
other runs, to free the machine for the runs of ``runs/slice_port_clocks.rst``,
so no routed figure exists. Release 1.1 and 70ca8e0 each lost about 75 ps
from global route to the routed extraction, which would leave this layout
near -25 ps before the timing ECO stage.

The figures of this run at global route were repeated by
``resume_hold_third`` below, whose route stage started from the same tree
database.

The third run: route and timing ECO at ca5a55a
----------------------------------------------

``resume_hold_third`` is one ``make signoff`` in a clone
(/var/cache/tmu-r21) of 2a0b260, started at 01:42 on 28 December, whose
slice stages from synthesis to the tree were taken from
``resume_hold_second``'s clone: their inputs hash equal at 2a0b260 (the RTL
of ca5a55a, and slice flow files unchanged since), so make kept them. Before
the timing ECO stage began, the clone took 46fe2ac (below), which changes
only that stage's script.

GRT-0703 traced. The stop of ``resume_hold_first``'s timing ECO stage came
from ``repair_timing -setup`` (eco.tcl) removing a buffer while the
incremental global route is open: the router then merges the routes of the
buffer's two nets and looks for a route segment that ends at each of the
buffer's pins (``findTopLayerOverPosition`` in OpenROAD's global router,
called from its net merge); a pin off its net's route stops it with
GRT-0703. That run's log is gone, so which buffer it met is not known; the
clock leaves that the stage splits before the repair move sink pins to new
nets that the incremental route has not routed, which is one way for a pin
to lie off its net's route. 46fe2ac runs the setup repair with
``-skip_buffer_removal``; sizing, buffering, cloning and pin swaps stay.

=====================================  ===================================
figure (slow corner for setup)         ``resume_hold_third``
=====================================  ===================================
global route                           0 congested regions; -24.6 ps before
                                       repair, +49.5 ps after, hold +7.1 ps
                                       at FF (equal to resume_hold_second)
detailed route                         20 iterations to 0 violations,
                                       1 h 05 min at 8 threads, 22.3 GB peak
routed, flow's extraction              setup -7.9 ps (total -7.9 ps, one
                                       endpoint), hold +1.5 ps at FF and
                                       +12.3 ps at SS
timing ECO, repaired on extracted      setup +20.6 ps, hold +10.0 ps at FF,
and estimated parasitics               0 slew and capacitance violations;
                                       53 clock leaves split, 466 cells new
                                       or resized, 2 of them moved
timing ECO, reroute                    55,331 nets rerouted, 1 h 15 min,
                                       23.1 GB peak, 5 markers; round 2:
                                       13 nets rerouted, DRT-1231 on
                                       ``u_resume_hold.entry[1879]``'s D
                                       pin, then the D nets of every
                                       ``SDFHx1_ASAP7_75t_L`` (3,646)
                                       rerouted
=====================================  ===================================

The routed worst path runs from ``u_forward.history_queue[3]`` to
``u_match.p3_posted_counter[14]``, the forwarding path across the macro
field; global route's worst path ended at the same register, from
``u_forward.history_valid[1]``. The next endpoint has +36.6 ps. No GRT-0703
came in the timing ECO stage.

At the stop (about 07:10) the timing ECO stage was still routing. Its
second round, after the first round's 5 markers, met DRT-1231 (a pin with
no access point) twice, and its third attempt (406 nets on the SE pin of
every ``SDFHx1_ASAP7_75t_L`` rerouted after ``u_issue.p0_op[39]``'s SE pin)
was the last that the log, written in blocks, had shown; the router's last
lines read 11,395 and then 839 violations of a later pass. Each attempt
computes pin access again (about 10 minutes) before it routes. No stage after the timing ECO ran, so the slice has no slew, final,
view or whole sign-off run, and the top has no stage with the hold; the
routed figures above are the flow's, not sign-off's. Its routed slice was
drawn by ``scripts/draw_layout.tcl`` into ``runs/slice_resume_hold_routed.png``
(b7cbdb4), which now holds the fourth run's.

The slice's die, 121.446 x 182.250 um (22,133 um2), is over the
20,000 um2 goal of the slice's sign-off limits (the outline at the required
53% starting utilization), and the top die, by the top floorplan's rules
about 286.7 x 377.1 um, over its 98,700 um2 goal; both are listed in
``signoff/pending``.

The locked limits now set the die-area goals for the outline with the hold:
22,500 um2 for the slice and 110,000 um2 for the top, still at 53%.

The owner's later operations (7f7d4ed)
--------------------------------------

A communicator C that resumed with nothing held and then took a header and
its matching post every 4 cycles kept the hold busy: the owner's operation in
P2 while its ``RESUME`` was in P3 was held, since ``busy`` included
``holding``, and appended; the input FIFO stops one cycle after an append,
so each appended operation's replay caught the owner's next one. The case
``hold_owner_stream`` of ``+test=firmware`` runs such streams (a pair every
4 or 6 cycles, the header or the post first, with nothing, one pair or six
pairs held before the ``RESUME``) and then probes communicator D of the same
slice 400 cycles after C's ``RESUME``, with one header of D between D's
``PROBE`` and ``RESUME``. On the dev bench (Verilator 5.046, the bench of
7f7d4ed on the RTL of df4f3c9, ca5a55a's hold) it failed:
C's results came up to 19 cycles after the later operation of each pair,
D's header was referred (``FIRMWARE_MODE``), D's ``RESUME`` refused and D
flushed. With 7f7d4ed every result of C comes at 12 cycles (pairs that
start 200 cycles after a ``RESUME`` with pairs held, once the queue behind
the replays has drained) and both resumes are accepted.

7f7d4ed keeps the owner's operations that follow the event that stops the
hold out of the buffer: one that reaches P2 behind the owner's ``RESUME``,
``FLUSH``, ``PROBE`` or reserved opcode in P3, or at the time-out, is held
only behind held operations; the input FIFO keeps the owner's operations
back while such a packet is in P0 to P3 with operations held, and after
holding stops until the held ones have issued again (Moncalieri-TMU
specification, Resume hold). It adds 7 flip-flops to the slice.

Function runs (``resume_hold_owner_function``, ``bash .ci/run`` on a clean
clone of dcb2b76 with an empty HOME, status 0 in 47 min, beside the layout
run below):

==========================  ==================================  ==================================
check                       ``tmu_top``                         ``tmu_slice``
==========================  ==================================  ==================================
bench                       12 of 12 runs pass                  12 of 12 runs pass
coverage                    lines 100%, branches 99.4%          lines 100%, branches 99.2%
mutants                     27 of 30; survivors 7, 17, 21       28 of 30; survivors 19, 26
control mutants             19 of 20; survivor 106              19 of 20; survivor 107
==========================  ==================================  ==================================

Slice survivors 19 (``p1_replay`` stuck at 0 in ``busy``) and 26 (the owner
compare of ``owner_hold`` stuck at 0, so the FIFO never keeps the owner
back) are in the new logic. On the dev bench the mutant of 26, made by hand
in all four slices, passes every owner-stream case: without the wait, the
owner's operations behind the stop pass through the buffer at about the same
latency, and none of the cases met the replay-catches-the-next-operation
chain that the wait prevents. The mutant of 19 passes too. A first version
of the cases ran in slices 1 to 3 only and let survive top mutant 100
(``p3_stopper``'s opcode terms stuck at 0 in ``u_slice0``); dcb2b76 runs
them in slice 0 and the CI run caught it. A stream of a pair every 3 cycles
is not used: pairs of one bucket issue 2 cycles apart, so the queue that
forms behind the replays drains no faster than it fills, and its results
stayed 18 to 23 cycles late with or without the wait.

The fourth run: layout at 7f7d4ed
---------------------------------

``resume_hold_fourth`` is one ``make signoff`` in a clone (/var/cache/tmu-r22)
of 7f7d4ed whose build folder did not exist before, started at 16:39 on 28
December, with the CI run above beside it from 18:30 to 19:17.

=====================================  ===================================
figure (slow corner for setup)         ``resume_hold_fourth``
=====================================  ===================================
synthesis                              12,006 scan flip-flops, 40 ICGx5
                                       and 130 ICGx1
floorplan                              cells 6,225.8 um2, die 121.554 x
                                       182.520 um (22,186 um2), 52.9%
clock tree                             +99.6 ps before repair, +94.2 ps
                                       after, hold +0.2 ps at FF
global route                           0 congested regions; +2.4 ps before
                                       repair, +47.6 ps after, hold -0.9 ps
                                       at FF
detailed route                         1 h 38 min at 8 threads (the CI run
                                       beside it), 23.2 GB peak
routed, flow's extraction              setup -16.6 ps (total -141.2 ps),
                                       hold -13.6 ps at FF, +6.9 ps at SS
timing ECO, repaired on extracted      setup +27.7 ps, hold +10.0 ps at FF,
and estimated parasitics               0 slew and capacitance violations;
                                       19 clock leaves split
=====================================  ===================================

The routed worst path runs from ``u_forward.write_queue[0]`` to
``u_match.p3_wildcard_counter[6]``, the forwarding path across the macro
field, as in the third run. The timing ECO stage repaired setup and hold
on the routed database (table) and was rerouting at the stop; no later
stage, whole sign-off run or top stage ran. The routed slice, as
``scripts/draw_layout.tcl`` draws this run's route stage database, is
``runs/slice_resume_hold_routed.png`` (the third run's picture before).

The fifth run: layout at a78c2c4 and 3152614
--------------------------------------------

``resume_hold_fifth`` is one ``make signoff`` in a clone (/var/cache/tmu-r23)
whose build folder did not exist before, started at 21:51 on 28 December at
a78c2c4 (7f7d4ed's RTL; the slice's stages from the clock tree on at 12
threads) and started again at 02:29 on 29 December at 3152614, after its
threshold-voltage stage had stopped (below); the stages before it were kept
by their input hashes. Nothing else ran in the clone.

=====================================  ===================================
figure (slow corner for setup)         ``resume_hold_fifth``
=====================================  ===================================
synthesis to global route              as ``resume_hold_fourth``: the same
                                       outline (22,186 um2), tree +94.2 ps,
                                       global route +47.6 ps after repair,
                                       hold -0.9 ps at FF
detailed route                         1 h 10 min at 12 threads, 24.2 GB
                                       peak; routed setup -16.6 ps (total
                                       -141.2 ps), hold -13.6 ps at FF, the
                                       fourth run's figures
timing ECO                             339 cells new or resized, 19 clock
                                       leaves split, 56,045 nets routed
                                       again (42 min), 0 router markers;
                                       setup -0.9 ps (total -1.7 ps), hold
                                       -28.2 ps at FF on its extraction
slew stage                             139 cells new or resized (hold to
                                       +10.0 ps at FF); DRT-1231 on a scan
                                       flop's D pin, so 3,646 nets on the D
                                       pins of every SDFHx1 lost their
                                       wires; three routes left 14, 4 and 3
                                       router markers (FLW 168, a warning);
                                       setup -63.3 ps, hold +9.3 ps at FF,
                                       8 slew violations
threshold voltage                      47 swaps, setup +34.0 ps, hold
                                       +9.3 ps at FF, 6 slew violations
                                       (the ECO's extraction); 56,890 nets
                                       keep their wires
=====================================  ===================================

At a78c2c4 the threshold-voltage stage chose one swap of the resizer's that
changed the cell, not only its flavour (``hold18361``, HB4xp67_ASAP7_75t_R to
BUFx4_ASAP7_75t_SL), and ``vt_apply.tcl`` stopped on it with FLW 145 (outline
or pin shapes differ). 3152614 puts such a swap back on the routed cell in
the flavour chosen (FLW 176: 1 swap, HB4xp67_ASAP7_75t_SL, with the same
slack); the stage then applied 47 swaps.

The three markers left by the slew stage (``eco_slew_drc.rpt``) lie at the
west pin edges of two banks: two metal spacing markers and a short between
VSS and ``net6581`` on M4 at (51.32, 106.66) um, where that net (the
forwarding buffer ``place6582`` to ``wdata_in[33]`` of the posted-queue banks
of queues 7 and 3) enters bank 7. The timing ECO's route before it had no
marker; the net lost its wires with the D-pin nets of the slew stage. The
stage only warns on markers that remain, and the GDS, views and whole run
went on.

The slice's whole run (``signoff run signoff/tmu_slice.toml --record -j 3``,
from 02:34 on that layout) had passed ``size``, ``placement``,
``structure``, ``design``, ``grid``, ``crossings``, ``rtl`` and ``equiv`` by
02:57 and failed ``lvs``::

   FAIL  lvs          6 of 7 items passed, 242 s
           fail shorts: 1 shorts: VSS to net6581

Its timing reports at that time read setup +34.0 ps at SS in ``func``
(``u_forward.history_queue[3]`` to ``u_match.p3_unexpected_handle[11]``) and
hold +16.9 ps at SS and +9.3 ps at FF, on sign-off's own extraction. By
03:34 ``corners``, ``parasitics`` and ``power`` had passed too; ``slack``
passed every item of timing (36 of 37, the one left being the pending
row ``tmu_slice:slack:*``, under which nothing failed), and ``electrical``
failed on slew::

   FAIL  electrical   7 of 13 items passed, 3557 s
           fail slew/func/SS: 6 pins over; worst place6463/A 0.3872 ns (at most 0.32), place6464/A 0.3628 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst place6463/A 0.3429 ns (at most 0.32)

the six pins that the threshold-voltage stage had left over the limit. The
run's other checks (``drc``, ``routing`` and the rest) had not ended when
this record was written.

The top's stages ran on this slice's views. ``slice_clock.tcl`` put the
slice's port registers -21.0 to +29.3 ps from the slice's mean at SS
(-15.7 to +29.6 ps at FF; the rebuild of release 1.1's slice in
``slice_port_clocks`` read -14.5 to +8.7 ps), the latest being ``u_forward.write_row[10]`` behind
``scan_in[0]``. The tree stage delayed 58 of 76 balance points by 71
stages, repaired to setup +28.0 ps at SS and hold +3.4 ps at FF on placement
parasitics, and stopped on the check of the slice ports::

   [INFO FLW-0043] after the tree: spine registers within 24.7 ps of their slice's mean, registers at a slice port within 33.8 ps of each other
   [ERROR FLW-0044] after the tree: slice interface registers 24.7 ps from their slice's mean and 33.8 ps apart across a port, over 30 ps
   slow u_slice0  ... registers apart by 33.8 ps at ref_data[73], u_output.referral_data[73]$_DFFE_PP_ at 733.8 ps and g_lane\[0\].u_referral_buffer.g_entry\[6\].data\[73\]$_DFF_P_ at 767.6 ps
   slow u_slice3  ... registers apart by 31.2 ps at res_valid, g_lane\[3\].u_result_buffer.count\[3\]$_SDFF_PN0_ at 765.6 ps and u_output.res_valid$_SDFF_PN0_ at 796.7 ps

The other two slices were within 29.6 ps at SS, and all four within 27.5 ps
at FF. The tree stage was run once more in a scratch folder on the same
placed top and views, at 3 threads, with the same report written right after
the balancing of the slice ports (a line added to that copy of ``cts.tcl``
only). It ended with the same figures as the run's, and after the balancing
it read::

   [INFO FLW-0043] after balancing: spine registers within 26.4 ps of their slice's mean, registers at a slice port within 29.8 ps of each other
   slow u_slice0  ... registers apart by 22.8 ps at ref_data[7], ... g_lane\[0\].u_referral_buffer.g_entry\[6\].data\[7\]$_DFF_P_ at 755.1 ps
   slow u_slice3  ... registers apart by 29.8 ps at res_valid, ...

So the balancing itself left 0.2 ps of the 30 ps at ``u_slice3``'s
``res_valid``, and the steps after it (the delay stages of the top's own
port registers, timing repair with 1,433 hold buffers, and legalisation)
moved the referral buffer entry 6 of lane 0 about 12.5 ps later, to 33.8 ps
from ``u_output.referral_data[73]``. Which of those steps moved it was not
traced. The check failed on a real layout as it must; the balancing of the
spine's referral and result buffers against a slice whose port registers
spread over 50 ps has not been mended, and no top stage after the tree ran.
The late change's slice stage was ended at 02:56 unfinished, since it
builds on this slice.

At 02:56 a second clone (/var/cache/tmu-r24) at 34aa6bf, whose slice
stages up to the route were copied from this run's build folder (their
input hashes equal), started ``make signoff`` again from the timing ECO
stage, which the slew stage's new guides and the shared
``flow/tmu_slice/guides.tcl`` change. Its timing ECO widened the same guides
(53 nets, 1,494 guides) and took the wires off the same 56,045 nets as the
first clone's, and it was in that stage's detailed route when this record
was written.

After that record, the fifth run's tree stage was run once more in a scratch
folder with a report after each of its steps (same placed top and views,
3 threads). It read 29.8 ps across the slice ports after the balancing,
after the top port register stages and after the hold repair, and 33.8 ps
after the legalisation (``detailed_placement``) at the end of the stage,
which moved the delay stages and tree buffers that the balancing had
measured where they were inserted, over cells. That folder was on a cache
that did not survive to the next session; these four figures were copied
from its log at the time and nothing else of it remains.

Top tree trials
---------------

``top_tree_trials`` ran the top's tree stage in scratch folders, 3 threads
(2 for the control), on the sixth run's slice (below): slice views written by
``flow/tmu_slice/views.tcl`` from that run's timing ECO database (its
``eco.odb`` of 16:27 on 29 December, before the slew stage), the top
synthesized by that run, and a top floorplan and placement made on earlier
views of the same slice (written from its tree database with placement
estimates in place of the SPEF, in a scratch copy of the views script).
``slice_clock.tcl`` put the slice's port registers -22.9 to +28.8 ps from its
mean at SS (-16.8 to +29.1 ps at FF), the spread of the fifth run. Figures
are register to register across a slice port at SS, the largest of the four
slices:

============================================  ==============  =============
tree stage script                             after the       after the tree
                                              balancing       stage (FLW 44)
============================================  ==============  =============
b08d799 (control)                             not reported    25.9 ps, passed
legalised rounds, register stages, no stage   not reported    49.4 ps, FLW 44
that leaves a register over 19 ps late
as above, slice clock pins counting a         57.4 ps         57.4 ps, FLW 44
branch at several slices uncapped
legalised rounds, register stages, stages     26.1 ps         25.8 ps, passed
judged by their routed distance (committed)
============================================  ==============  =============

In the second trial ``u_slice1`` took one more clock pin stage than the
others (8 against 6 and 7), and the spine's reset register, which meets all
four slices, was left 49.4 ps before ``u_slice1``'s ``reset_n``: the stage
that would have brought it to 27.4 ps was refused because it left the
register 23.2 ps after ``u_slice0``'s mean. The third trial kept the clock pins
of two slices from their stages for the sake of that register, and their
other spine registers came 36.3 ps late. The committed rule takes a stage
where it brings the branch or register nearer once routed, counting a
register after its slice 11 ps later; it gave 53 of 76 points 70 stages and
19 register stages, and the steps after the balancing (top port register
stages, hold repair, legalisation) moved the figure by -0.3 ps (+4.0 ps in
the fifth run's tree stage). A first trial of the second row's script on the
earlier views (port registers -17.8 to +22.2 ps from the mean) read 29.6 ps,
at ``u_slice3``'s ``rst_n``. On this trial's
placement the control passed as well, so the trial shows that the committed
script holds the bound here, not that it does better than the control on
this input; the fifth run's top, on which the control failed, was not kept.
No top route ran on any trial. The trials' placed top (four slice
abstracts of the hold's outline around the placed spine, with the reserved
M6 bands) is ``runs/top_tree_trials_place.png``, written by
``flow/tmu_top/place.tcl``.

The sixth run: layout at b08d799 and later flow commits
-------------------------------------------------------

``resume_hold_sixth`` is ``make signoff`` in a clone (/var/cache/tmu-r25)
whose build folder did not exist before, started at 14:44 on 29 December at
b08d799 (7f7d4ed's RTL, the slew stage of 34aa6bf). Flow commits were pulled
into the clone before the stages that they change ran: 519e2ef at 15:02
(slew repair passes), 6397ecd at 17:47 (the top's tree stage) and 64e4b2a at
18:27 (below). Nothing else ran in the clone.

=====================================  ===================================
figure (slow corner for setup)         ``resume_hold_sixth``
=====================================  ===================================
synthesis to global route              as ``resume_hold_fourth`` and
                                       ``resume_hold_fifth``: tree +94.2 ps,
                                       global route +47.6 ps after repair,
                                       hold -0.9 ps at FF; the tree stage
                                       ended at 14:54
detailed route                         34 min at 12 threads (nothing else
                                       ran), 24.2 GB peak; routed setup
                                       -16.6 ps (total -141.2 ps), hold
                                       -13.6 ps at FF, as before
timing ECO                             as ``resume_hold_fifth``: 339 cells,
                                       19 clock leaves split, 53 nets'
                                       guides widened (1,494 guides),
                                       56,045 nets routed again, setup
                                       -0.9 ps, hold -28.2 ps at FF; ended
                                       16:27
slew stage, first pass                 139 cells new or resized; DRT-1231
                                       on ``history_row[156]/D`` (3,646
                                       D-pin nets lose their wires), then
                                       on ``p3_posted_row[100]/SI`` (11,942
                                       SI-pin nets); first route 13
                                       markers, second 0; setup -5.9 ps,
                                       hold +7.6 ps at FF, 53 slew
                                       violations (worst 612.5 ps at
                                       ``u_bank_set.unexpected_capture[233]/D``)
=====================================  ===================================

The wider guides of 34aa6bf left no marker after the slew stage's second
route (three markers were left in the fifth run). The reroute of 15,588 D-
and SI-pin nets after the two DRT-1231 stops took many of them over the slew
limit: 53 violations on the stage's own extraction, against 8 in the fifth
run, where only the 3,646 D-pin nets were rerouted. The second pass of
519e2ef repaired them to 9 on placement estimates (42 cells, 102 nets), and
its route stopped at DRT-1231 on ``p3_unexpected_row[141]/SI`` (12,027
SI-pin nets), and then in the detailed route with
``checkConnectivity break, net op_valid`` and a segmentation fault at 17:59;
the recipe removed ``eco.odb`` and ``make`` stopped. A second repair and
route in one session had stopped the router in the same way in release
1.1's first run (the header of ``flow/tmu_slice/eco_slew.tcl``), so 64e4b2a
runs each pass as a session of its own on the one before. The first pass's
database and extraction had been copied at 17:50 (for a slew report) and
were put back as ``eco.odb`` and ``eco.spef``; the second session started on
them at 18:27, by hand with the stage's command line, since ``make`` would
have run the timing ECO again.

The second session read the first pass's 53 violations, repaired them to 9
on placement estimates (42 cells new or resized, 102 nets lose their wires;
setup -5.9 ps, hold +10.0 ps at FF), hit DRT-1231 on
``p3_unexpected_row[141]/SI`` again (12,027 SI-pin nets lose their wires) and
then routed without a crash. Its three routes each left one marker, all
metal spacing on M4 at the west edge of bank 7's unexpected-queue macro
(the second at (51.30, 44.21) um on ``_00042_``, the third at (51.30,
45.36) um on ``_32102_``), and the stage stopped at 19:24 with FLW 168, as
34aa6bf has it do. No later slice stage, no top stage and no whole run ran.
The first pass's first route had left 13 markers, most of them on M4 at the
edges of the macros of banks 7, 6 and 3 (among them ``net6583`` at bank 7's
west edge beside the fifth run's short), two on M2 and one on M5; the timing
ECO's own route had left none.

What the run shows: the wider guides take the markers of a first route to
none, but each DRT-1231 reroutes thousands of scan and data nets, which go
over the slew limit and come back to the bank edges; the stage's layout of
the hold has therefore not been finished at any commit since 34aa6bf.

The cells within 3 um of the first pass's two flops without access points
were listed on the timing ECO's database and on the first pass's (a scratch
``openroad`` script over both): the stage did not move either flop, and it
placed new hold delay cells (HB4xp67_ASAP7_75t_R) in the rows just above and
below them, three beside ``history_row[156]`` (``hold18681``,
``hold18690``, ``hold18693``) and one beside ``p3_posted_row[100]``
(``hold18654``); no other cell near them changed. That these cells take the
flops' access points is likely but not shown; the second session's flop
(``p3_unexpected_row[141]``) was not looked at, since that session wrote no
database.

The seventh run: layout at e7c4561 and later flow commits
---------------------------------------------------------

``resume_hold_seventh`` is ``make signoff`` in a clone (/var/cache/tmu-r26)
whose build folder did not exist before, started at 00:47 on 30 December at
a5dd3fe and restarted by hand at e7c4561 (00:58, in the slice's tree stage),
7e067c5 (02:52) and c786f26 (02:53, in the slew stage); each restart kept
the stages whose input hashes had not changed. e7c4561 gives the timing ECO
a database of its own (``timing_eco.odb``), so that the slew stage starts
from it under a hash of its own. Nothing else ran in the clone except, at
04:09, ``make build/eco/tmu_slice/final.gds`` (below).

=====================================  ===================================
figure (slow corner for setup)         ``resume_hold_seventh``
=====================================  ===================================
synthesis to timing ECO                as ``resume_hold_sixth``: tree
                                       +94.2 ps, global route +47.6 ps
                                       after repair, routed -16.6 ps (total
                                       -141.2 ps) and hold -13.6 ps at FF;
                                       timing ECO 339 cells, 56,045 nets
                                       routed again, setup -0.9 ps, hold
                                       -28.2 ps at FF (ended 02:25)
slew stage, first session (c786f26)    139 cells new or resized, 276 nets
                                       lose their wires; 52 nets whose
                                       wire ends on a pin at a
                                       global-routing cell edge lose theirs
                                       (FLW 178); no DRT-1231; first route
                                       1 marker (a short on M2 at (39.78,
                                       163.22) um between ``_08757_`` and
                                       ``_17169_``), 96 nets at and beside
                                       it routed again, second route 0;
                                       setup -1.7 ps, hold +9.9 ps at FF,
                                       0 slew and 0 capacitance violations
                                       (its extraction); 02:53 to 03:19
slew stage, second and third           nothing to repair, database kept
sessions                               (FLW 161)
threshold voltage                      22 swaps (1 put back on the routed
                                       cell), setup +31.9 ps, hold +9.9 ps
                                       at FF, 0 slew violations; 56,890
                                       nets keep their wires
=====================================  ===================================

Why the router stopped with DRT-1231. The slew stage of e7c4561 (the sixth
run's) ran once in this clone before 7e067c5 was pulled in and stopped at
``u_forward.history_row[156]/D`` in the first iteration, as in the sixth run
(log kept outside the clone). On that stage's database, repaired and
legalised as the stage does and written after ``pin_access`` by a scratch
copy of the stage, the flop's D pin is an M2 shape from x 43.862 to
44.014 um at y 156.438 to 156.456 um, and the edge of the global-routing
cells at x 43.890 um crosses it (cells of 570 nm; it is the 77th edge, and
77 is 11 x 7, so it is also an edge of the first iteration's routing
windows, which the router's source makes seven cells wide; the window size
was not read from this run). The kept wire of its net
(``u_bank_set.g_queue_bank[2].u_posted.write_data[28]``, from the timing
ECO's route) runs on M2 from 43.641 to 43.890 um and on to the access point
at 43.893 um: the router had cut it at the window edge. In the next session
the window left of the edge finds the wire's end on the pin, takes the pin,
and finds none of its access points (43.893 um and beyond) inside its box.
The stage's new cells did not cause it: none lies beside the pin, the first
cell of the flop's pin-access class (``spare_e1_4_flop1``) has no new cell
near it, and ``pin_access`` gave every pin of every unchanged cell the same
preferred access point as the database held (a scratch comparison over all
190,558 pins). So the record of the sixth run, which pointed at the new hold
delay cells beside the flop, is replaced by this finding.

7e067c5 finds, before the route, every net whose kept wire has a point on a
global-routing cell edge inside one of its own pin shapes on that layer, and
takes its wires off (``flow/tmu_slice/pin_edges.tcl`` since c786f26, which
the late change uses too). On the timing ECO's database it found 52 nets,
among them the D net of ``history_row[156]`` and ``_09368_``, the SI net of
``p3_posted_row[100]``, where the sixth run stopped the second time. A
DRT-1231 that still comes now takes the wires off that pin's net only, in
place of the net on the same pin of every cell of the type (3,646 and 11,942
nets in the sixth run). With it the slew stage routed without a stop and
left no slew violation, so the reroute of thousands of nets, and with it the
slew violations and the bank-edge markers of the fifth and sixth runs, is
gone.

The top on the seventh run's slice. ``slice_clock.tcl`` put the slice's port
registers -22.9 to +28.8 ps from its mean at SS (-16.8 to +29.1 ps at FF), as
in the sixth run. The tree stage (6397ecd's script) gave 55 of 76 balance
points 82 stages and 22 register stages, and read 25.2 ps across the slice
ports after the balancing (FLW 181) and after the stage (FLW 43; setup
+11.7 ps at SS, hold +9.8 ps at FF on placement parasitics), so FLW 44
passed. The route stage read 26.1 ps after global route (FLW 57) and, after
the detailed route, 32.9 ps on its extraction, and stopped with FLW 59
(routed setup +48.1 ps at SS, hold +9.6 ps at FF). Largest distance across a
port at SS, per slice (``route_global_clock.rpt`` and ``route_clock.rpt``):

=========  ==================  ==================  =========================
slice      global route        routed              routed pair
=========  ==================  ==================  =========================
u_slice0   26.1 ps             32.9 ps             ``res_credit``: spine
                                                   ``g_lane[0].u_result_buffer.credit``
                                                   741.6 ps, slice
                                                   ``u_output.result_credits[2]``
                                                   774.5 ps
u_slice1   22.1 ps             31.6 ps             ``ref_data[48]``
u_slice2   20.5 ps             30.4 ps             ``res_valid``
u_slice3   18.1 ps             16.6 ps             ``ref_data[18]``
=========  ==================  ==================  =========================

From global route to the routed extraction the slices' mean register
arrival came 20.1, 37.8, 21.8 and 31.4 ps earlier and the spine registers
of each slice moved by a different amount (those of ``u_slice0`` 27.0 ps
earlier, those of ``u_slice1`` 29.3 ps), so that the spread that the tree
stage leaves (25.2 ps, with 11 ps counted for routing) grows by 5 to 9 ps
once the clock is routed. The tree stage judges its stages on placement
parasitics and the route stage on global-route parasitics; neither sees the
routed clock, and no step after the detailed route brings the registers
back within the bound. The top was therefore not finished: no top GDS,
timing ECO, whole run of ``tmu_top`` or ``tmu_top_eco``, flat timing, scan
shift or four-state simulation ran. The built floorplan is 286.948 x
377.592 um (108,349 um2).

The late change. ``make signoff`` runs at ``-j 5``, and the late change's
detailed route (about 21 GB) ran beside the top's (about 17 GB) and the
slice's whole run; at 03:53 the kernel killed the late change's router for
memory (``Killed`` in the make log). Its wait for 20 GB of free memory
(``eco/slice_eco.tcl``) holds only at the start of its route. The late
change was started again alone at 04:09 (``make
build/eco/tmu_slice/final.gds``); its check for kept wires on pins at cell
edges (FLW 182) took the wires off 7 nets.
