Closure of tmu_top: pin access, hold margin, slice interface balance and bump pads
==================================================================================

The top was taken again from its synthesized netlist through floorplan,
placement, clock tree, routing and GDS with the stage scripts in
flow/tmu_top/, at 4 threads::

  make -o build/tmu_top/synth.v top-final \
    TOP_SLICE_VIEWS=build/top_dev/slice TOP_SLICE_GDS=build/top_dev/slice/final.gds

``-o`` keeps the synthesized netlist of ``top_first_layout``, since the RTL is
frozen. The slice views in build/top_dev/slice are a copy of those that
``top_first_layout`` (run B) read, written from the routed slice of
``slice_first_route``. Sign-off ran on the result with those views and that
GDS (``-D slice_lef=... -D slice_views=... -D slice_gds=...``), in three runs:
``build/top_dev/signoff/closure`` (slack, clocks, electrical, parasitics,
corners, power, ir, placement, macros, grid, routing, antenna, lvs),
``build/top_dev/signoff/logic`` (equiv, structure, sdc, constrained,
exceptions, goals) and ``build/top_dev/signoff/drc``. Timing is in ``func``
with 5% derates, setup at SS and hold at FF unless named.

Bump pads and the upper grid
----------------------------

The first layout's grid made every M9 strap a supply pin, so sign-off fed
every M9 strap along its whole length, which no bump array does. It still read
2.758% on VDD, because sign-off draws each slice's current from the middle of
the slice's M6 supply straps, which all lie on the slice's vertical centre
line, and the M7 pairs, set out from the spine's centre line, left the nearest
strap of a rail up to 4.7 um from there. The M7 straps now stand as a VDD and
VSS pair on the centre line of each copy, repeated at 11.084 um.

The grid is now fed the way the NIC's bumps will feed it. Each rail has 16 um
pads on a 35 um lattice, VSS 17.5 um east and north of VDD, and the lattice is
centred on the die (VDD at x = 14.602 + 35i, y = 12.838 + 35j um, 80 VDD and
70 VSS pads). The M8 and M9 straps (1.8 um on a 7 um pitch a rail) are aligned
so that each pad is centred on a strap of its own rail and covers three of
them, and the supply pins are the pieces of those straps under each pad (240
and 210 pin shapes). Before the grid was fixed, floorplans of the same script
were solved with the same resistances and each slice at its 80.7 mW:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first layout's floorplan, whole straps as pins
     - 2.76%
     - not solved
   * - 16 um pads at 35 um a rail, M7 pairs on the slice centre lines
     - 1.23%
     - 0.70%
   * - the same, M8 at 0.9 um on a 3.5 um pitch a rail
     - 1.13%
     - 0.63%
   * - the same, M7 straps at 1.088 um
     - 0.89%
     - 0.56%

These are OpenROAD's solver in scripts of this run (build/top_dev/ir), with
sign-off's layer and via resistances, and the first row reproduces sign-off's
2.758%. The technology's width table allows at most 0.544 um on M7, so the
wider straps are out, and the finer M8 gains 0.1% only, so the grid keeps the
second row. Sign-off on the routed top read::

  ir drop/VDD pass 1.2316 % (at most 1.4), 8.62 mV at u_slice2 (214.693, 269.162)
  ir drop/VSS pass 0.70429 % (at most 1.4), 4.93 mV at u_slice3 (214.693, 89.421)

Pins on M5
----------

The 12 M5.S.2 markers of the first layout lay where an egress pin on M5
shared a track with a spine M5 strap. The strap ended 7 nm above the pin, and
the deck wants 40 nm end to end. The pins are now placed after the grid. A pin
never takes the track of a strap that ends within 0.74 um of the die edge, or
a track next to it, and the following pins move along to the next free track.
A query of the final database finds no M5 pin within 40 nm of a supply shape
end, against six pins at 7 nm in the first layout. The flow's KLayout deck
(platforms/asap7/drc/asap7.lydrc) was also run on clips of both pin rows
(x = 115 to 159 um, 4 um deep) of the final GDS. They have no M5 marker, and
the same clip of the first layout's south edge gives ten of M5.S.2 and four of
M5.S.5. The clips cut cells at their edges, so their other markers say
nothing.

Hold
----

The first layout's hold miss (-1.5 ps, the scan link from
``g_lane[2].u_referral_buffer.count[3]`` to
``g_lane[3].u_referral_buffer.g_entry[4].data[87]/SI``) had been repaired to
5 ps at the tree and at global routing, and the extracted top read up to 10 ps
less. Hold is now repaired to 20 ps at both stages, with the buffer limit at 40%,
and each endpoint that the repair leaves under 10 ps takes a delay cell on its
own pin (19 at the tree stage, none at global routing). That took 8,559 hold
buffers at the tree stage and 388 more at global routing. Sign-off reads
+9.4 ps at FF on ``res_ready`` to ``u_result_merge.spare_valid``.

Slice interface clocks
----------------------

The slice's mean register arrival from its clock pin is measured from its
views (``slice_clock.tcl``, netlist and SPEF at SS and FF, 314.8 and
195.4 ps at no input slew), and the spine registers at each slice's ports are
balanced to it. Each slice clock pin took six BUFx12 stages, and 20 of the 76
gated and ungated branches of those registers took 23 more. The flow's own
report (``route_clock.rpt``) gives the spread around the slice's mean:

.. list-table::
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - tree, placement parasitics
     - -7.1 to +22.4 ps
     - -12.5 to +9.9 ps
   * - global route
     - -4.7 to +27.4 ps
     - -11.6 to +15.3 ps
   * - routed, extracted
     - -7.8 to +15.7 ps
     - -13.5 to +3.2 ps

Routing moved the spine registers 2 to 15 ps earlier against the slices than
global routing had estimated.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_first_layout (run B)
     - this run
   * - placement, worst setup (ideal clock)
     - +174.3 ps
     - +175.5 ps
   * - tree, setup at SS and hold at FF after repair
     - +41.1 ps, +2.2 ps
     - +54.5 ps, +9.5 ps
   * - global route: overflow, setup, hold after repair
     - 0, +9.6 ps, +4.9 ps
     - 0, +19.5 ps, +19.6 ps
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS
     - +44.2 ps
     - +49.0 ps
   * - sign-off hold at FF
     - -1.5 ps
     - +9.4 ps
   * - spine registers from the slice's mean, routed
     - 41.1 ps at SS, 37.2 ps at FF (middle of the view's range)
     - 15.7 ps at SS, 13.5 ps at FF (slice's mean from its views)
   * - static drop VDD, VSS
     - 2.758%, 2.763%
     - 1.232%, 0.704%
   * - M5.S.2 markers
     - 12 (sign-off, 202 of 1,008 windows)
     - 0 (sign-off, 202 of 1,008 windows)
   * - placed cells, cell area
     - 24,112, 4,931 um2
     - 29,196, 5,452 um2
   * - power
     - 327.5 mW
     - 327.7 mW

The worst setup path now runs from ``u_command_port.skid_count[0]`` through a
hold buffer to the clock gate of ``g_lane[0].u_queue.g_entry[6]``. The
floorplan took 2.2 minutes, placement and the tree 19.4, routing 106 (most of
it in the detailed router beside other jobs) and the GDS one.

Sign-off
--------

Grid, parasitics, electrical, placement, corners, macros, lvs, routing,
clocks, slack and power passed in ``closure``, and structure, equiv, sdc,
constrained and exceptions in ``logic``. Slack and ir fail only on their
pending rows, under which nothing fails now. Goals could not be judged in
``logic``, whose checks give none of their figures; the die measures
98,213 um2 in ``closure`` (goal at most 98,700 um2). Clock pin slew at TT is
49.5 ps, and the port registers lie within 34.9 ps of their mean at SS (limit
62.5 ps).

DRC was started once slack and clocks had passed, beside the power, ir and
logic checks. It took 82 minutes on 202 of the 1,008 windows and found no
marker outside the 18 rules that stock blocks break too (162,023 markers
there)::

  deck pass ran 258 rules
  pending/rule/M5.S.2 fail nothing fails under the pending row tmu_top:drc:rule/M5.S.2: remove the row

Not run or open
---------------

The runs used the slice views of ``slice_first_route``, not those of run 5 of
``slice_closure``, so the interface balance and the drop must be taken
again on the new views. DRC saw a fifth of the die, as sign-off draws it.
Flat timing across both levels, the function checks, mutants, gatesim, rtl,
crossings and levels were not run on this top, and neither were the scan shift
and four-state simulations of its final netlist.

Run on run 5's slice views and the whole sign-off run
-----------------------------------------------------

The top was built again with the same stage scripts on the hand-off views and
GDS of run 5 of ``slice_closure``, copied to ``build/slice_run5`` so that a
later slice run cannot change them under the top::

  make -o build/tmu_top/synth.v top-final TOP_SLICE_VIEWS=build/slice_run5 TOP_SLICE_GDS=build/slice_run5/final.gds

The netlist is the synthesized top of ``top_closure``, which predates the
assertion-only RTL edits of c204ad5 (equiv passes against the RTL). The
whole sign-off run took the same views (``signoff run signoff/tmu_top.toml
--record -j 6 -D slice_lef=build/slice_run5/tmu_slice.lef -D
slice_views=build/slice_run5 -D slice_gds=build/slice_run5/final.gds``,
build/signoff/tmu_top, commit fa9f6da) and is the top's row in
``runs/signoff.csv``. Floorplan to GDS took 1 hour 57 minutes at 4 threads,
85 minutes of it in the detailed router. Its layout picture is
``runs/top_run5_views.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - views of ``slice_first_route`` (above)
     - views of run 5
   * - slice's mean register arrival from its clock pin (SS, FF)
     - 314.8 ps, 195.4 ps
     - 304.9 ps, 188.0 ps
   * - tree, setup at SS and hold at FF after repair
     - +54.5 ps, +9.5 ps
     - +96.5 ps, +16.8 ps (8,141 hold buffers)
   * - global route, setup and hold after repair
     - +19.5 ps, +19.6 ps
     - +90.8 ps, +18.9 ps (486 hold buffers)
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS
     - +49.0 ps
     - +93.5 ps (``cmd_data[4]`` to ``u_command_port.port_data[4]``)
   * - sign-off hold at FF
     - +9.4 ps
     - +13.9 ps (``res_ready`` to ``u_result_merge.spare_valid``)
   * - spine registers from the slice's mean, routed (flow report)
     - 15.7 ps at SS, 13.5 ps at FF
     - 39.2 ps at SS, 23.4 ps at FF
   * - port registers from their mean (sign-off, limit 62.5 ps)
     - 34.9 ps at SS
     - 39.8 ps at SS
   * - clock pin slew at TT (sign-off)
     - 49.5 ps
     - 47.8 ps
   * - static drop VDD, VSS (sign-off)
     - 1.232%, 0.704%
     - 1.233%, 0.705%
   * - power (sign-off, each slice at its own run's 80.78 mW)
     - 327.7 mW
     - 327.9 mW
   * - placed cells, cell area
     - 29,196, 5,452 um2
     - 28,850, 5,413 um2

The whole run passes 28 checks, among them slack in both modes at every
corner, clocks, electrical, ir, power, routing, lvs, equiv, gatesim (24 of
24), mutants and DRC (202 of 1,008 windows, no marker outside the 17 rules that
stock blocks break too). It ends SIGNOFF FAIL on two items. ``levels`` stays
open, because the slice's whole run is FAIL. ``record`` failed only because
the pending row for the top's record had nothing left under it, and the row
is now removed.

The spine's flow report misses the specification's 30 ps at SS on two
registers. Every other spine register at a slice's ports lies within 24.7 ps
of the slice's mean, but ``u_reset.reset_n`` (+39.2 ps, beside u_slice0) and
``g_lane[0].u_referral_buffer.credit`` (+37.0 ps) are single-register balance
points behind delay stages that the tree stage set on placement parasitics.
The worst distance grew from 28.6 ps at the tree stage to 32.9 ps at global
route and 39.2 ps after routing, and nothing balances the spine again after
the tree. A trim of balance points that global routing reads more than 25 ps
late is the change. The figures per register come from a query of the
routed database on its extracted parasitics with the flow's own
``clock_arrival`` and ``slice_arrival``, which is not part of the flow.

A trial on this run's global-route database (``route_global.odb``, routed
globally again in a scratch session) found the same two registers 33.2 and
28.4 ps late. Removing the last delay stage of each (``clock_balance_4_02119``
and ``clock_balance_1_02116``) brought every spine register to within 22.7 ps
of its slice's mean at SS (-21.8 to +22.7 ps) and 17.4 ps at FF, with setup
+90.9 ps and hold +16.7 ps at FF on global-route parasitics, unchanged. The
trim is now in ``flow/tmu_top/route.tcl`` ahead of the repair at global route
(commit 893ce61). The route stage at that commit, on the same tree and views,
removed the same two stages and read the spine within 22.5 ps of the slices'
mean at global route (32.9 ps before), with setup +90.8 ps and hold +18.9 ps
after repair as before::

  [INFO FLW-0058] global route: 2 late balance points lose a delay stage
  [INFO FLW-0057] global route: spine registers within 22.5 ps of the slices' mean register arrival

Flat timing on the top before the trim is recorded in
``runs/flat_run5_top.rst``.

The route stage at 893ce61 was run again to the end on the same views (the
first start was stopped in track assignment)::

  make -o build/tmu_top/synth.v top-final TOP_SLICE_VIEWS=build/slice_run5 TOP_SLICE_GDS=build/slice_run5/final.gds

  [INFO FLW-0056] routed: spine registers within 24.2 ps of the slices' mean register arrival
  [INFO FLW-0054] routed: setup 102.5 ps, total 0.0 ps at slow, hold 6.8 ps at fast, 35.2 ps at slow

The detailed router ended with no violation. Every spine register at a
slice's ports now lies within 24.2 ps of that slice's mean at both corners
(``route_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - slice
     - SS, from the slice's mean
     - FF, from the slice's mean
   * - u_slice0
     - -8.5 to +24.0 ps
     - -10.3 to +8.9 ps
   * - u_slice1
     - -23.3 to +13.2 ps
     - -24.2 to +3.5 ps
   * - u_slice2
     - -13.6 to +18.3 ps
     - -12.5 to +6.6 ps
   * - u_slice3
     - -16.5 to +18.9 ps
     - -12.4 to +3.8 ps

The worst distance at SS fell from 39.2 ps to 24.0 ps, within the
specification's 30 ps. The flow reads hold +6.8 ps at FF after routing, on
its own extraction. The detailed route took 70 minutes at 4 threads and
16.2 GB.

Its whole sign-off run took the same views, without ``--record`` (``signoff
run signoff/tmu_top.toml -j 3 -D slice_lef=build/slice_run5/tmu_slice.lef -D
slice_views=build/slice_run5 -D slice_gds=build/slice_run5/final.gds --out
build/signoff/tmu_top_trim``, at commit b18a9ca, on the databases of commit
893ce61's stages). It
ends SIGNOFF OPEN with 29 checks passed and ``levels`` open alone, since the
slice's run is FAIL. It took about two hours at 3 jobs, and DRC (202 of
1,008 windows) ended last, 117 minutes after the start.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - before the trim (fa9f6da, recorded)
     - with the trim
   * - setup at SS
     - +93.5 ps
     - +94.0 ps (``cmd_data[4]`` to ``u_command_port.port_data[4]``)
   * - hold at FF
     - +13.9 ps
     - +10.9 ps (``res_ready`` to ``u_result_merge.spare_valid``)
   * - hold at SS
     - +38.0 ps
     - +38.7 ps (``u_slice0/ref_data[81]`` to a referral buffer entry)
   * - port registers from their mean at SS (limit 62.5 ps)
     - 39.8 ps
     - 40.3 ps
   * - clock pin slew at TT
     - 47.8 ps
     - 44.8 ps
   * - static drop VDD, VSS
     - 1.233%, 0.705%
     - 1.233%, 0.705%
   * - power
     - 327.9 mW
     - 327.9 mW
   * - DRC, 202 of 1,008 windows
     - 0 markers judged
     - 0 markers judged

The layout picture of this top is ``runs/top_trim_views.png``. The spine's
row in ``signoff/pending`` is removed with this run.

The project's own simulations ran on this run's final netlist with the slice's
of run 5 (build/signoff/tmu_top_trim/layout/final.v and
build/signoff/tmu_slice/layout/final.v)::

  python3 scripts/scan_shift/scan_shift.py --top tmu_top --out build/checks/scan_shift/top_trim <top> <slice>
  python3 scripts/four_state/four_state.py --top tmu_top --state 'u_comm_state\.g_comm' --out build/checks/four_state/top_trim <top> <slice>

The scan shift passed on all 20 chains (43,861 scan flops, about 30 minutes in
Icarus), and the four-state check passed after a reset of two edges, with
both readies first high 140 cycles after it.

On run 6's views, from an empty build folder
--------------------------------------------

The top was built again on the views of run 6 of ``slice_closure`` (make
``top-final`` with ``SLICE_FINISH_DB=build/tmu_slice/route.odb``, stage
scripts of commit 1349922, 8 threads; the build folder of this machine was
empty, so synthesis and every stage ran from the committed files). Floorplan
to GDS took 38 minutes, the detailed route 22 of them at 17.1 GB. The flow's
own figures:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree
     - 75 balance points, 42 of them delayed by 50 stages; spine registers
       within 23.2 ps of the slices' mean register arrival; setup +57.4 ps at
       SS, hold +16.1 ps at FF after repair
   * - global route
     - no late balance point loses a delay stage; spine registers within
       22.7 ps; after repair setup +38.7 ps, hold +19.9 ps at FF
   * - routed, own extraction
     - spine registers within 26.7 ps (30 ps in the specification); setup
       +62.8 ps, hold +12.5 ps at FF and +33.9 ps at SS

Its whole run (``signoff run signoff/tmu_top.toml --record -j 4`` at commit
e10d3b4, build/signoff/tmu_top, recorded in ``runs/signoff.csv``) took 58
minutes and ends SIGNOFF OPEN with 28 checks passed and ``levels`` open
alone, since the slice's run 6 is OPEN:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - on run 5's views, with the trim (b18a9ca, not recorded)
     - on run 6's views (e10d3b4, recorded)
   * - setup at SS
     - +94.0 ps
     - +62.8 ps (``u_command_port.first_data[7]`` to a queue entry's clock gate enable)
   * - hold at FF
     - +10.9 ps
     - +12.5 ps (``u_slice2/ref_data[16]`` to a referral buffer entry)
   * - hold at SS
     - +38.7 ps
     - +33.9 ps
   * - port registers from their mean at SS (limit 62.5 ps)
     - 40.3 ps
     - 33.7 ps
   * - clock pin slew at TT
     - 44.8 ps
     - 40.5 ps
   * - static drop VDD, VSS
     - 1.233%, 0.705%
     - 1.233%, 0.705%
   * - power
     - 327.9 mW
     - 328.0 mW
   * - DRC, 202 of 1,008 windows
     - 0 markers judged
     - 0 markers judged

The setup slack is 31 ps lower than on run 5's views: its worst path now ends
at a clock gate's enable in the queues, not at the command port. The layout
picture is ``runs/top_run6_views.png``.

The scan shift (all 20 chains) and the four-state check passed on this run's
final netlist with run 6's slice before its timing ECO
(build/checks/scan_shift/tmu_top, build/checks/four_state/top). The top was
not built again on the views of the slice after the ECO.

