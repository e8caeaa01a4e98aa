Moncalieri-TMU integration notes
================================

Moncalieri-TMU is handed to the NIC as the hardened block ``tmu_top``. It holds
the spine logic and four copies of the hardened slice ``tmu_slice``, routes
signals on M1 to M7 and carries power on M8 and M9. The NIC's receive and
completion buses cross it on M6 in reserved bands. The ports, records and
resets are defined in the Moncalieri-TMU interface, and the structure and
budgets in the Moncalieri-TMU specification. These notes describe release 1.1,
which is the frozen design with islands of spare cells in both levels and
the late change (Moncalieri-TMU specification, Late change) taken as an ECO
on it. Both levels of both sign off in the release run (``release_1_1``,
``runs/release_1_1.rst``, fourth run), one ``make signoff`` at commit c697720. What was not run,
and the weaknesses that stand, are listed under Not run and open, and the runs
that give every figure here under Runs cited.

The Moncalieri-TMU interface describes the RTL after release 1.1, which adds
the slice's resume hold (Configuration packets). Release 1.1's layout
predates it: on it a ``PROBE`` starts no hold, so a ``RESUME`` is accepted only
when no operation of its communicator is referred between the ``PROBE`` and
the ``RESUME``.

Hand-off views
--------------

``make handoff`` collects the views of the changed subsystem (the late
change's slice and top) in build/handoff/. It last ran in the third run's
clone (9e4ead0), from the databases and whole runs of that run; it was not
run on the fourth run's clone (c697720).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - view
     - ``tmu_slice``
     - ``tmu_top``
   * - GDS
     - full layout, bank macros empty
     - full layout with the four slice copies, bank macros empty
   * - LEF
     - abstract, with the reserved M6 bands open
     - none
   * - Liberty
     - SS, TT and FF, each written in a session of its own with only that
       corner's libraries loaded, and with no driving cell on ``clk``
     - none
   * - netlist
     - Verilog without taps and fill
     - Verilog as the top's sign-off run writes it
   * - SPEF
     - one extraction
     - SS, TT and FF from the sign-off run, all from the kit's one set of RC
       rules
   * - SDC
     - ``func``
     - ``func`` and ``shift``

The kit's bank macros have a LEF and no layout, so their cells are empty in
both GDS files. No abstract or timing model of ``tmu_top`` is built, so the
top is integrated from its GDS, netlist and SPEF with the slice's views.

The top's SDC for each mode must be read together with
``constraints/tmu_top_slice.sdc`` whenever the slices are timed by their
Liberty. The slice ties ``ref_data[67]`` low, so its view has no arc to that
pin, and the file holds the pin at zero so that the registers behind it stay
constrained. ``make handoff`` copies it beside the other two. Every SDC sets its port
delays with ``at_mean_arrival``, which it takes from the ``sdc.tcl`` of the
installed ``signoff`` command. Outside that command the delays must be set
against the mean arrivals given under Clock.

The Liberty views' clock-to-output arcs are built by OpenSTA's
``write_timing_model`` from the latest arrival at each output port at the
view's corner, so hold from a slice output reads late on them: in release
1.1's third run (9e4ead0) the worst such path had 13.5 ps more hold slack at
FF on the views than in flat timing (run record of release 1.1, section
Hold across the slice edges). The top's flow therefore reads the slices' cell arcs with
an early derate of 0.89 in place of the constraints' 0.95 when it repairs
hold. An integration that times hold against these views should allow the
same, or time hold across the slice edges flat.

Outline and slice copies
------------------------

The top die is 274.204 x 358.176 um (98,213 um2) and the slice die
115.182 x 172.800 um (19,903 um2), as the whole sign-off runs of
``top_closure`` on run 5's views and ``slice_closure`` run 5 measure them.
The slices stand in two columns with margins of 1.92 um to the west and east
edges. The spine lies between them at
x = 117.102 to 157.102 um, and the plain channel between the north and south
slices at y = 174.744 to 183.456 um (8.712 um) holds no cells.

All four copies come from one routed master. Its 242 signal pins stand on M4
on its east edge at y = 20.076 to 66.348 um, on every fourth M4 track
(0.192 um). The copies are placed so that these pins face the spine, lie in
the half of the slice nearer the die's horizontal centre line and fall on the
top's M4 tracks. The table gives the placement in the floorplan of
``top_closure`` on run 5's views, with the pin span from the abstract of
``slice_closure`` run 5.

==========  ==========  ===========  =================  ==================================
instance    position    orientation  origin (um)        slice pins (um)
==========  ==========  ===========  =================  ==================================
u_slice0    north-west  R0           1.920, 183.456     east edge x = 117.102,
                                                        y = 203.532 to 249.804
u_slice1    south-west  MX           1.920, 1.944       east edge x = 117.102,
                                                        y = 108.396 to 154.668
u_slice2    north-east  MY           157.102, 183.456   west edge x = 157.102,
                                                        y = 203.532 to 249.804
u_slice3    south-east  R180         157.102, 1.944     west edge x = 157.102,
                                                        y = 108.396 to 154.668
==========  ==========  ===========  =================  ==================================

The top's pins are 0.024 x 0.24 um on M5, one on every fourth M5 track
(0.192 um), in one block on each edge within the spine's span. A pin never
takes the track of a spine M5 strap that reaches the die edge, or the track
next to it, and the pins after it move along to the next free track. The
order from west to east is that of the table (floorplan of ``top_closure`` on
run 5's views).

=====  =====================  ====  ===============================================
edge   x (um)                 pins  ports, west to east
=====  =====================  ====  ===============================================
north  119.340 to 154.284     171   ``hdr_valid``, ``hdr_data`` 0 to 63, ``hdr_ready``,
                                    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
                                    0 to 19, ``cmd_valid``, ``cmd_data`` 0 to 79,
                                    ``cmd_ready``
south  119.628 to 154.092     168   ``res_valid``, ``res_data`` 0 to 47, ``res_ready``,
                                    ``scan_out`` 0 to 19, ``ref_valid``,
                                    ``ref_data`` 0 to 95, ``ref_ready``
=====  =====================  ====  ===============================================

Ports and budgets
-----------------

Every port is registered within a few cells of its pin. The budgets count from
the mean clock arrival at the subsystem's port registers. The outside delay is
the part of the period left to the NIC, and the inside delay is what remains
for the subsystem after the 40 ps setup uncertainty. Each ready
carries its stream's budget in the reverse direction. Minimum delays are 0 ps
on every port, drivers are ``BUFx4_ASAP7_75t_L`` and loads 5 fF. The
constraints are ``constraints/tmu_top_func.sdc`` and
``constraints/tmu_top_shift.sdc``, and the same budgets are the top's
``[[timing.port]]`` entries in its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 16 16 16

   * - ports
     - direction
     - width
     - ``func`` outside
     - ``func`` inside
     - ``shift`` outside
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 1, 64
     - 500 ps
     - 710 ps
     - 2.5 ns
   * - ``hdr_ready``
     - out
     - 1
     - 500 ps
     - 710 ps
     - 2.5 ns
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 80
     - 675 ps
     - 535 ps
     - 2.5 ns
   * - ``cmd_ready``
     - out
     - 1
     - 675 ps
     - 535 ps
     - 2.5 ns
   * - ``res_valid``, ``res_data``
     - out
     - 1, 48
     - 560 ps
     - 650 ps
     - 2.5 ns
   * - ``res_ready``
     - in
     - 1
     - 560 ps
     - 650 ps
     - 2.5 ns
   * - ``ref_valid``, ``ref_data``
     - out
     - 1, 96
     - 625 ps
     - 585 ps
     - 2.5 ns
   * - ``ref_ready``
     - in
     - 1
     - 625 ps
     - 585 ps
     - 2.5 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 20
     - 500 ps
     - 710 ps
     - 2.5 ns
   * - ``scan_out``
     - out
     - 20
     - 500 ps
     - 710 ps
     - 2.5 ns

``clk`` runs at 800 MHz (1.25 ns) in ``func`` and 100 MHz (10 ns) in
``shift``, where 7.46 ns remain inside each port. Hold uncertainty is 8 ps in
both modes. Cell and net delays carry 5% derates, and the bank macros 10%.

The whole sign-off run of the changed subsystem's top (``tmu_top_eco`` in
the release run), with the ECO slice timed by its Liberty, reads setup
+75.5 ps at SS and hold +11.8 ps at FF and +36.5 ps at SS as the worst slacks
over every path of the top, and the frozen top's run in the same release
reads the same. The worst setup path at SS runs from
``u_header_port.skid_count[0]`` to the clock gate of
``g_lane[1].u_queue.g_entry[6]``, and the worst hold path at FF from
``res_ready`` to a spare-valid register of the result merge. The release
run's records give no figure by corner for TT or for ``shift``.

Flat timing of both levels with extracted parasitics, every slice copy with
its own SPEF (``make flat`` in the release run), passes in both modes at SS
and FF. On the changed subsystem: setup +40.9 ps at SS in ``func``, and hold
+41.0 ps at SS and +23.5 ps at FF across the slice edges. On the frozen
design: setup +40.8 ps at SS in ``func``, and hold +40.6 ps at SS and
+23.3 ps at FF across the slice edges. The NIC should not count on more hold
margin than that at the slice edges.

Clock
-----

``clk`` is the only clock. The top's tree drives the spine's registers and the
four slice clock pins, and the spine's registers at each slice port are
balanced to the slice's mean register arrival and to the slice registers that
they meet across the port, which the top's flow takes from the slice's netlist
and SPEF. The registers on the two sides of a slice port must be clocked within
30 ps of each other, and the top's flow stops after its tree and after routing
when they are not (Moncalieri-TMU specification, Budgets, Ports). The subsystem's port budgets
assume that the NIC's registers on these streams are clocked at the mean
arrival of the subsystem's port registers, and any difference counts against
the outside delay. The arrivals below are measured from the ``clk`` pin with
``BUFx4_ASAP7_75t_L`` driving it, as the SDC sets.

.. list-table::
   :header-rows: 1
   :widths: 40 13 10 13 24

   * - figure
     - SS
     - TT
     - FF
     - run
   * - mean register arrival of the whole top, which its 274 port
       registers are held to
     - 590.6 ps
     - 444.1 ps
     - 360.9 ps
     - ``release_1_1``, sign-off
   * - worst top port register from that mean (at most 62.5 ps)
     - 34.8 ps
     - 24.7 ps
     - 19.1 ps
     - ``release_1_1``, sign-off
   * - mean register arrival in each slice copy, from the top's ``clk``
     - 592.8 to 598.4 ps
     - not measured
     - 367.9 to 371.9 ps
     - ``release_1_1``, route stage report
   * - 1,131 spine registers at each slice's ports, found through buffers
       and inverters, from that slice's mean (at most 30 ps)
     - -18.9 to +18.6 ps
     - not measured
     - -17.1 to +4.8 ps
     - ``release_1_1``, route stage report
   * - registers on the two sides of a slice port, register to register
       (at most 30 ps)
     - not measured
     - not measured
     - not measured
     - release 1.1's flow had no such measure
   * - mean arrival at the slice's 469 port registers, from its own ``clk``
     - 328.0 ps
     - 243.5 ps
     - 195.8 ps
     - ``release_1_1``, sign-off
   * - worst slice port register from that mean (at most 62.5 ps)
     - 14.5 ps
     - 11.9 ps
     - 10.7 ps
     - ``release_1_1``, sign-off

The top's own port registers take delay stages at the tree stage when they
are more than 20 ps before the slices' mean (commit cae0b3d): the release
run's tree gave them 32 stages. The tree stage legalises the tree and each
round of delay stages before it measures them, takes a stage for a spine
balance point only where it leaves the point nearer to its slice once routed
(routing brings the slice registers up to 11 ps earlier), and gives the
early registers of a point left whole stages of their own at their clock
pins. On the slice with the resume hold this held the registers across the
slice ports within 25.2 ps after the tree stage (``resume_hold_seventh`` in
``runs/index.rst``). The route stage removes the last delay stage of a spine
balance point that global routing reads more than 25 ps after its slice's
mean (commit 893ce61). Without it, two single-register balance points ended
37.0 and 39.2 ps late after routing. On that slice the detailed route still
took the registers across a port from 26.1 ps (global route) to 32.9 ps,
since the routed clock brings the slices and their spine registers earlier
by amounts that differ by up to 9 ps. The clock balance stage after the
route (``flow/tmu_top/balance.tcl``) reads the routed top on its extraction
and resizes, one size at a time, the clock buffers on the paths of the
registers furthest apart, routes their nets again and measures again, in
two rounds, each of which acts only on a distance over 29 ps; FLW 59 holds
the result to 30 ps. In ``resume_hold_eighth`` its first round resized six
buffers and read 26.8 ps, and the second changed nothing. Hold across the slice edges passes in flat timing by +23.3 ps
at FF and +40.6 ps at SS on the frozen design, and by +23.5 ps at FF and +41.0 ps at SS on
the changed subsystem (``release_1_1``), since the top's hold repair reads
the slices' arcs with the early derate described under Hand-off views (+2.0
and +2.3 ps at FF in the third run, without it).

Reserved M6 bands
-----------------

A third of the M6 tracks over every slice is left to the NIC. M6 runs east to
west on a 0.064 um pitch. The slice blocks M6 in six bands of 9.6 um
(150 tracks each) at a pitch of 28.8 um, one sixth of its height, symmetric
about its horizontal centre line, so that all four orientations put them at
the same heights. In the master they lie at y = 9.6 to 19.2, 38.4 to 48.0,
67.2 to 76.8, 96.0 to 105.6, 124.8 to 134.4 and 153.6 to 163.2 um. The slice's
M6 supply straps and wires stay between them, and its hand-off LEF shows them
open as gaps in its M6 blockage.

The top blocks the same heights across the whole die width (x = 0 to
274.204 um), the spine included, and also blocks the plain channel, which the
NIC may use as well. That gives the 13 bands below (floorplan of
``top_closure`` on run 5's views), each 9.6 um high except the channel.

=============  ==========================================================
rows           band start, y from the die's south edge (um)
=============  ==========================================================
south slices   11.544, 40.344, 69.144, 97.944, 126.744, 155.544
plain channel  174.744 to 183.456 (8.712 um)
north slices   193.056, 221.856, 250.656, 279.456, 308.256, 337.056
=============  ==========================================================

The bands take 33.3% of the M6 height over each slice and 34.6% of the top's
height (``top_first_layout``, on the same die).

Power grid and supply
---------------------

The supply enters the subsystem from bump pads on its M9 straps and reaches the
slices through their M6 straps.

=====  ======================================================================
layer  straps
=====  ======================================================================
M1     rails at both levels, doubled on M2 for the via stack
M5     0.12 um VDD and VSS pairs every 5.4 um in the slice and the spine, and
       three pairs over each bank at a third of its width
M6     0.288 um pairs every 5.4 um between the bands, in the slice (its supply
       pins) and in the spine
M7     0.544 um pairs, one on the vertical centre line of each copy, repeated
       every 11.084 um across the die
M8     1.8 um straps with 1.7 um spaces, so each rail repeats every 7 um
M9     as M8, vertical
=====  ======================================================================

Each rail is fed through 16 um pads on a 35 um lattice centred on the die,
with VSS 17.5 um east and north of VDD. Each pad is centred on an M9 strap of
its own rail and covers three of them, and the top's supply pins are the
pieces of those straps under the pads (240 VDD and 210 VSS shapes). The NIC's
grid must supply every one of these pads, which lie as follows in the
floorplan of ``top_closure`` on run 5's views.

=====  ============================  ============================  ====
rail   x (um)                        y (um)                        pads
=====  ============================  ============================  ====
VDD    14.602 + 35i, i = 0 to 7      12.838 + 35j, j = 0 to 9      80
VSS    32.102 + 35i, i = 0 to 6      30.338 + 35j, j = 0 to 9      70
=====  ============================  ============================  ====

The 2% static drop of each rail counts from these pads, which sign-off takes
as ideal supplies. The drop in the NIC's grid and bumps up to the pads is
outside it. The limit is shared between the levels because their drops add.
Sign-off reads the drop against the nominal 0.70 V.

=================================  =====  =======  =======  =======================================
level                              limit  VDD      VSS      run
=================================  =====  =======  =======  =======================================
``tmu_slice``, from its M6 pins    0.6%   0.396%   0.368%   ``release_1_1``
``tmu_top``, from the pads         1.4%   1.233%   0.705%   ``release_1_1``
sum                                2%     1.63%    1.07%    both, in the same run
changed subsystem, slice           0.6%   0.396%   0.368%   ``release_1_1``, late change
changed subsystem, top             1.4%   1.235%   0.706%   ``release_1_1``, late change
=================================  =====  =======  =======  =======================================

The slice's worst point is at ``g_wildcard_bank[1]``, and the top's at
u_slice2 (214.693, 269.162 um) on VDD. The top's run draws each slice copy at
the 80.78 mW of the slice's whole run in the same target.

On the sustained workload at TT the slice draws 80.78 mW and the top
328.1 mW (``release_1_1``, frozen design), of which 323.1 mW is in the four
slices. That is about 0.47 A at 0.70 V. The activity
comes from a simulation without cell delays, so glitch power is left out.

Scan
----

There are 20 scan chains. Every flop is a scan flop (``SDFHx*``, which has
only QN), so every stage inverts. A chain of odd length inverts from
``scan_in`` to ``scan_out`` and one of even length does not. The chains are
stitched by placement. No chain passes from one clock tree to another, so none
has a lockup latch. Top chain 4s + k runs through chain k of slice s.

==========  =====================  ========  ====================================
chains      ``scan_in``            owner     flops a chain
            and ``scan_out`` bits
==========  =====================  ========  ====================================
0 to 3      3:0                    u_slice0  2,243, 2,243, 2,243, 2,240
4 to 7      7:4                    u_slice1  2,243, 2,243, 2,243, 2,240
8 to 11     11:8                   u_slice2  2,243, 2,243, 2,243, 2,240
12 to 15    15:12                  u_slice3  2,243, 2,243, 2,243, 2,240
16 to 19    19:16                  spine     1,997, 1,997, 1,997, 1,994
==========  =====================  ========  ====================================

These lengths come from the scan shift simulation of the final netlists of
the frozen design in the release run (2,499 shift cycles, every chain passing,
0 lockups, the 304 spare flops of the top and its slice copies off the
chains), and the same simulation of the ECO netlists in that run passed with
the same lengths.
Loading the longest chain takes 2,243 shift cycles.

In ``shift`` mode ``scan_en`` is high for the whole shift and ``clk`` runs at
10 ns, with every port at 2.5 ns (``constraints/tmu_top_shift.sdc``, which sets
``scan_en`` to 1 by case analysis). In ``func`` ``scan_en`` must be low, and
``scan_in`` and ``scan_out`` have 500 ps. The top's ``shift`` slacks are in
the table under Ports and budgets.

Reset
-----

``rst_n`` is synchronous and active low and must be held low for at least two
rising edges of ``clk``. It is registered twice in the spine and once more in
each slice. From the first edge at which it is sampled low, ``hdr_ready``,
``cmd_ready``, ``res_valid`` and ``ref_valid`` are low. After it rises, each
slice writes every bank row invalid (128 cycles), and the two readies stay low
until every slice has returned its input credits. The edges at which the
readies and the slices' credits return, and the full rules, are given in the
Moncalieri-TMU interface, Resets and Slice interface. The four-state
simulation found no unknown control output after a two-edge reset on the RTL,
the synthesized and the final netlists of both levels of the frozen design
and on the patched slice RTL and the final netlists of both levels of the
changed subsystem, all in the release run.

Spare cells
-----------

Both levels carry islands of spare cells for a metal-only fix. The mix, the
target points and the reach are given in the Moncalieri-TMU specification,
Floorplan, Spare cells. Each island is 21 cells in two neighbouring rows:

* 2 ``INVx2``, 1 ``BUFx2``, 1 ``BUFx6f``, 1 ``HB4xp67`` (the flow's hold
  cell), 2 ``NAND2x1``, 1 ``NOR2x1``, 1 ``AND2x2``, 2 ``OR2x2``, 3 ``XOR2x2``,
  1 ``XNOR2x2``, 1 ``AO21x1``, 1 ``OA21x2`` and 2 ``SDFHx1``
* 2 ``TIELOx1``, one a row, whose output net ``spare_<island>_tie<n>_out``
  holds every gate input and flop D input of its row low

A spare is named ``spare_<island>_<kind><n>``, such as ``spare_e1_3_xor2``.
Islands ``c1_0`` to ``c1_3`` and ``c2_0`` to ``c2_3`` stand in the slice's
channels from south to north, ``e<column>_<row>`` in its east field (columns 0
to 2 from west to east, rows 0 to 7 from south to north) and ``s<column>_<row>``
in the spine (columns 0 and 1 from west to east, rows 0 to 11 from south to
north). The coordinates below are in the slice master (R0) and in the top.
In a copy in MX, MY or R180 the island lies at the mirrored place.

Outputs are open, and gates and ties are dont_touch in the databases. To
use a spare gate, cut its inputs from the tie net and wire them and its
output in the metal layers. The spare flops are off the clock tree and off the
scan chains, with every input tied low. To use one, wire its clock from the
nearest ungated clock leaf (a net ``clknet_*_clk_regs`` or ``clk_regs``) and
its D and leave its scan enable tied low, or also splice it into the nearest
chain, which then grows by one. The
scan shift simulation and the floorplan checks expect every spare flop off
the chains.

The tables are written by ``make spare-tables`` (``scripts/spare_table.py``)
from the final DEFs of the hand-off layouts, the ECO slice and the ECO top
of the release run.
Each row gives an island's centre and the spread of its cells.

.. include:: spares_slice.rst

.. include:: spares_spine.rst

What rests on the typical-only SRAM views
-----------------------------------------

The kit's bank macros (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have
only typical views and no layout. Every figure below is therefore an estimate.

* The timing of every path through a bank, at every corner and in both
  levels, with the 10% derate that the SDC gives the banks. This includes the
  slice's Liberty arcs that pass through a bank.
* Power, since the limits take each SRAM at 3 mW. That covers the 80.83 mW of
  the slice, the 328.3 mW of the top, the current drawn from the NIC, and both
  static drops and their sum.
* DRC and LVS inside the banks, which sign-off takes as black boxes by their
  LEF pins.

Rebuilding
----------

Each level is built stage by stage, a database for each stage, and a stage is
redone only when the content of its inputs or its settings change. The
slice's stages from the clock tree to its views run at 12 threads, its
earlier stages and the top's flow at 8, and the late change's stages at 4;
a stage repeats byte for byte at its thread count (the release run's routed slice
equals that of the first release 1.1 run at 753fec9, and its timing ECO
database that of a scratch run of the same scripts).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make slice-final``
     - slice synthesis, floorplan, scan flops, placement with the chains, clock
       tree, routing, the timing ECO stage (``make slice-eco``), the
       threshold-voltage stage (``make slice-vt``), and the final database and
       GDS. ``SLICE_FINISH_DB`` names the database to finish; it is the
       threshold-voltage stage's by default.
   * - ``make slice-views``
     - the slice's LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
   * - ``make top-final``
     - top synthesis with the slices as black boxes, floorplan and grid,
       placement with the spine's chains, the slice's mean clock arrival from
       its views, clock tree, routing, and the final database and GDS.
       ``TOP_SLICE_VIEWS`` and ``TOP_SLICE_GDS`` name the slice's views and
       GDS.
   * - ``make top-timing-eco``
     - the top's timing ECO on its finished database (``eco/top_eco.tcl`` on
       the slice's own views); its database, DEF and GDS are the top that
       sign-off judges
   * - ``signoff run signoff/tmu_slice.toml``, ``signoff run
       signoff/tmu_top.toml``
     - the whole sign-off run of one level
   * - ``make flat``, ``make four-state``, ``make scan-check``,
       ``make top-check``
     - flat timing of both levels from their sign-off runs, the four-state and
       scan shift simulations, and the floorplan checks of the routed top
   * - ``make signoff``
     - one make graph with ``-k`` and 5 jobs of ``make signoff-frozen`` (both
       levels to GDS, the slice's views, the top's timing ECO, the whole
       sign-off run of each level with ``--record``, flat timing, the
       simulations of the final netlists and the floorplan, spare and SLVT
       checks of both levels) and ``make signoff-eco`` (the late change on
       both levels, the whole run of both ECO configurations with
       ``--record``, flat timing of the changed subsystem, the simulations of
       its netlists and the spare and SLVT checks of its layouts); the late
       change's slice stage runs beside the top's flow
   * - ``make handoff``
     - the hand-off views

The late change is a patch set in eco/ and a script on the frozen routed
slice. The frozen RTL and flow scripts stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make eco-sources``
     - applies the patches in eco/ to a copy of the frozen sources
       (build/eco/src)
   * - ``make eco-function``, ``make eco-cases``
     - the function checks of both ECO levels and the reference model's cases
       on the patched copy
   * - ``make eco-slice-synth``
     - synthesis of the patched slice with the frozen flow's settings, for
       the equivalence check
   * - ``make eco-slice``
     - ``eco/slice_eco.tcl`` on the frozen slice (``ECO_FROZEN_SLICE``,
       ``ECO_FROZEN_SPEF``), with its GDS and views, and the synthesized
       patched slice
   * - ``make eco-scan-shift``, ``make eco-four-state``
     - the scan shift and four-state simulations of the ECO netlist
   * - ``signoff run signoff/tmu_slice_eco.toml``
     - the ECO slice's sign-off, which keeps the frozen pins, pin order,
       outline, placement and clock tree and allows at most 44 added cells and
       no moved one

``make eco-top`` assembles the frozen routed top again on the ECO slice's
views (``eco/top_eco.tcl``). It stops if the ECO slice's LEF differs from the
frozen master in outline, obstructions or any pin, and repairs only what the
new views call for. ``signoff run signoff/tmu_top_eco.toml`` judges it, with
the spine's pins, placement and clock tree kept and at most 7 added cells.
On the ECO slice's views the frozen top met setup and hold as it stood, so
the stage added no cell and touched no net, and the ECO top is the frozen
top's database with the ECO slice's views and GDS (release run).

Late change
-----------

After the frozen design signs off, the bucket index changes from the source's
low bits to an XOR fold of communicator and source, to break stride aliasing
(Moncalieri-TMU specification, Late change). It is made as an ECO on the
slice, and the four copies are placed again. Ports, records, budgets, outline,
pins, bands and supply pads stay as they are. The NIC and firmware see only
which sources share a bucket, so a full bucket, and its referral, comes with
other mixes of sources than before. The slice computes the bucket itself for
restores too, so firmware needs no change.

In the release run the slice's ECO added 34 cells in free sites, moved no
frozen cell and routed 380 nets again in two rounds, the second with no router
violation (flow report; sign-off counts 334 nets with changed wires). Sign-off's ``frozen`` check finds no
change in pins, pin order, outline, placement or clock tree, and ``equiv``
proves the ECO netlist against the synthesized patched RTL. Sign-off reads
the ECO slice at setup +36.4 ps at SS and hold +5.0 ps at FF, on the same
path from ``scan_in[3]`` as the frozen slice's worst hold. Paths through the
new cells have +79.2 ps of setup and +81.0 ps of hold (flow report). The new cells are placed in free sites, not taken from
the spare islands, which the ECO leaves as they are. The top
needed no repair on the new views (0 cells added, 0 nets touched), so the
top's ports, budgets, clock arrivals and pads above hold for the changed
subsystem as measured.

Not run and open
----------------

These items stand at release 1.1.

* The slice's hold at FF is +5.6 ps (+7.6 ps in release 1.0), on the path
  from ``scan_in[3]`` to a scan input: the port delays count from the
  register that ``at_mean_arrival`` finds nearest the mean clock arrival,
  and the flow's extraction finds another one than sign-off's, 5.9 ps later,
  so the flow's hold repair read this path at +11.5 ps. A margin for the
  input ports' paths is in the slice's slew stage since commit 32ff020, and
  no release run has been made with it (``runs/release_1_1.rst``).
* The top's setup at SS is +75.5 ps (+87.9 ps in release 1.0), on a path
  from a header port register to a queue entry's clock gate enable inside
  the spine; why setup repair left its buffering was not traced.
* Sign-off's DRC ran on 44 of the slice's 216 windows and on 202 of the top's
  1,008, and does not judge the markers in rules that stock blocks break too.
* The kit has no LVS deck. The ``lvs`` check traces the GDS's metal and vias
  to the cells' pins and extracts no device, and at the top it traces the
  slices to their pins only.
* The kit has no antenna rules, so antennas are not checked.
* Paths through the banks rest on their typical-only views, with 10% derates.
* ``lock`` is not applicable in the release clone, which has no locked copy
  beside it; the same configurations pass it in the work tree.

Runs cited
----------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - command
     - output, commit
   * - ``release_1_1``
     - ``make signoff`` at c697720 in a clone whose build folder did not
       exist before the run, then ``signoff run --release`` on each
       configuration (``runs/release_1_1.rst``, fourth run); ``make
       handoff`` was not run on it, and the hand-off views are the third
       run's (9e4ead0, clone at /var/cache/tmu-r13)
     - build/signoff/tmu_slice, tmu_top, tmu_slice_eco and tmu_top_eco,
       build/flat, build/flat/eco, build/checks and build/eco/checks of the
       clone at /var/cache/tmu-r14, c697720
   * - ``release`` (release 1.0)
     - ``make signoff-frozen`` at 01a59a4 and ``make signoff-eco`` at
       9933023 in a clean clone, then ``signoff run --release`` on each
       configuration and ``make handoff`` (``runs/release.rst``); the frozen
       half and the ECO half are named where a figure comes from one of them
     - build/signoff/tmu_slice, tmu_top, tmu_slice_eco and tmu_top_eco,
       build/flat, build/flat/eco, build/checks, build/eco/checks and
       build/handoff of the clone at /var/cache/tmu-rel, 9933023
   * - ``signoff_clean``, third run
     - ``make signoff-frozen`` in a clean clone (``runs/signoff_clean.rst``)
     - build/signoff/tmu_slice, build/signoff/tmu_top, build/flat and
       build/checks of the clone, e5d4c31
   * - ``slice_eco`` on the frozen design of record
     - ``make eco-sources eco-slice``, then ``signoff run
       signoff/tmu_slice_eco.toml --record -j 8``
     - build/eco/tmu_slice, build/signoff/tmu_slice_eco, 7a06439
   * - ``slice_closure`` run 5
     - stage targets to the routed slice, finished from the routed database,
       then ``signoff run signoff/tmu_slice.toml --record -j 8``
     - build/signoff/tmu_slice, ce87dd0
   * - ``top_closure`` on run 5's views
     - ``make -o build/tmu_top/synth.v top-final
       TOP_SLICE_VIEWS=build/slice_run5
       TOP_SLICE_GDS=build/slice_run5/final.gds``, then ``signoff run
       signoff/tmu_top.toml --record -j 6`` with ``slice_lef``,
       ``slice_views`` and ``slice_gds`` set to the same views
     - build/tmu_top (route stage report ``route_clock.rpt``),
       build/signoff/tmu_top, fa9f6da
   * - ``flat_run5_top``
     - ``make flat FLAT_OUT=build/flat/run5_both``
     - build/flat/run5_both, fa9f6da
   * - ``top_first_layout``
     - the top's stage scripts on the views of the routed slice of
       ``slice_first_route`` (run B) and its whole sign-off run, then the scan
       shift, four-state and floorplan checks of the final netlists and DEF
     - build/tmu_top, 9ec41b2
   * - ``slice_eco`` run 4
     - ``make eco-slice ECO_FROZEN_SLICE=build/eco/frozen_dev/final.odb
       ECO_FROZEN_SPEF=build/eco/frozen_dev/tmu_slice.spef``
     - build/eco/tmu_slice
