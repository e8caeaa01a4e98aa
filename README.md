# Moncalieri-TMU

Moncalieri-TMU is the MPI tag-matching unit of a 400G network interface. It
matches arriving message headers against posted receives, one header and one
posted receive every cycle at 800 MHz, and refers to firmware what it cannot
hold in order. It is built in ASAP7 as two levels: `tmu_slice`, a hardened
partition with twenty SRAM banks that is placed four times in mirrored
orientations, and `tmu_top`, which holds the spine (ingress, dispatch, queues,
result and referral merges) and the four slices.

<img src="runs/slice_run6_eco.png" width="300" alt="routed tmu_slice: five bank columns in the west between logic channels, M6 over the banks between the reserved bands, pins on the east edge">

The routed slice (run 6 of `slice_closure` with the timing ECO): five columns of banks in the west
with logic channels between facing columns, M6 carrying the row buses east
over the banks between the reserved bands, which stay open, and the pins on the
east edge. The top (`runs/top_run6_views.png`) places four copies of it around a
40 um spine.

## Status

The design is not signed off. Both levels were built again from the
committed files into an empty build folder (runs `slice_closure` run 6 and
`top_closure` on run 6's views), and each has had a whole `signoff` run. The
slice's run misses setup and signal slew, so the top's `levels` check stays
open: what is open stands in `signoff/pending`, one row for each miss, with
its figure and cause.

The slice's route stage now repairs on its global routes what the timing ECO
stage used to repair after routing: nets over 100 um buffered, slew and
capacitance 20% inside their limits, setup to 30 ps of margin (commit
1349922). Run 6 routed clean in 40 minutes with setup -33.2 ps at SS (run 5:
-57.7 ps) and 20 slew violations (69). The timing ECO stage, unchanged since
bf3bb2b, then routed every net again in its first round, clean in 35 minutes,
and split ten clock leaves: setup -26.5 ps at SS on 31 endpoints, hold +7.6 ps
at FF, 5 slew violations at SS, and every register clock pin within 60 ps at
TT (`runs/slice_closure.rst`, "Run 6" and "Ninth form of the timing ECO, on
run 6"). The worst paths run from `u_forward` to `u_match` across a bank
column, on nets whose routed wire is much longer than their global route or
placement estimate, so each repair reads them 70 to 77 ps better than the
extraction does.

The slice's whole run on the ECO database (commit b52130e, recorded in
`runs/signoff.csv`) ends SIGNOFF OPEN with 26 checks passed: hold +7.6 ps at
FF, port skew 18.9 ps, clock pin slew 57.3 ps at TT, static drop 0.396%,
power 80.83 mW, routing, DRC, lvs, equiv, gatesim and mutants pass; setup
(-26.5 ps at SS on 31 endpoints) and signal slew (5 pins at SS) stay open.
The scan shift (4 chains, 8,969 scan flops) and four-state simulations pass
on the final netlists of run 6, before and after the timing ECO.

The top was built on run 6's views in 38 minutes at 8 threads. Its whole run
(commit e10d3b4, recorded in `runs/signoff.csv`) passes every check but
`levels`: setup +62.8 ps, hold +12.5 ps at FF, port skew 33.7 ps, clock slew
40.5 ps, static drop 1.233% on VDD, DRC (202 of 1,008 windows) and power
328.0 mW, with the spine's port registers within 26.7 ps of the slices' mean
arrival (30 ps in the specification). The sum of the two levels' static drops
is 0.396% + 1.233% = 1.63% on VDD, within the 2% budget. The scan shift (20
chains) and four-state simulations pass on the final netlists of run 6 and
this top.

Flat timing (`runs/flat_run6.rst`) of the ECO slice's netlist and
parasitics in that top fails setup only on the slice's own paths (-26.5 ps
at SS) and passes hold in both modes, across the slice edges by +0.1 ps at
FF (-0.5 ps with run 6's slice before the ECO). That edge, from a slice's
referral outputs to the top's referral buffer, passes by a hair and is
listed as a weakness: the top was not built again on the ECO slice's views,
and its own run reads the edge 12 ps better through the slice's timing
view than flat timing does.

The late change's ECO is written for both levels. The slice's ran on run 6's
final database before the timing ECO (`make eco-slice`): the 34 cells of the
fold placed with no frozen cell moved, the router left 10 M2 markers after
three rounds, and the stage wrote the GDS and views. Its whole run (commit
ed78518, recorded) passes `equiv`, `frozen`, the ECO's goals, the bench on
the patched RTL, `gatesim`, `mutants` and DRC, and fails on one M2 short
between a clock leaf and a new net (`routing`, `lvs`) and on the frozen
database's own setup, clock slew and signal slew (`runs/slice_eco.rst`). The
ECO top and the hand-off views have not been built.

The RTL is frozen at c204ad5, the last change that a run called for: the
assertions are armed only after a reset held for two edges, so that gate-level
simulation of the final netlists from a random start passes. A later RTL change
needs a reason from a report, a review or a failing test.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| ingress rate, lower of the two streams | at least 800 M/s | 800 M/s | bench `test=workload` | c204ad5 |
| latency, idle, ingress to result | at most 14 cycles | 12 cycles | bench `test=idle` | c204ad5 |
| same-bucket operation interval | at most 2 cycles | 2 cycles | bench `test=bucket` | c204ad5 |
| slice setup slack at SS, routed, extracted | at least 0 | -26.5 ps (31 endpoints) | `slice_closure` run 6 with the timing ECO, whole run | b52130e |
| slice hold slack at FF, routed, extracted | at least 0 | +7.6 ps | `slice_closure` run 6 with the timing ECO, whole run | b52130e |
| slice port registers from their mean clock arrival | at most 62.5 ps | 18.9 ps at SS | `slice_closure` run 6 with the timing ECO, whole run | b52130e |
| top setup slack at SS, routed, slices by their views | at least 0 | +62.8 ps (views of run 6) | `top_closure` on run 6's views, whole run | e10d3b4 |
| top hold slack at FF, routed, slices by their views | at least 0 | +12.5 ps (views of run 6) | `top_closure` on run 6's views, whole run | e10d3b4 |
| spine port registers from the slice's mean arrival | at most 30 ps | 26.7 ps (flow report of the route stage, views of run 6) | `top_closure` on run 6's views | 1349922 |
| flat timing across both levels, SS setup, FF hold | at least 0 | setup -26.5 ps at SS (the slice's own paths); hold passes, across the slice edges +0.1 ps at FF and +11.7 ps at SS (the slice of run 6 with the timing ECO in the top built on run 6's views) | `flat_run6_eco` | b52130e |
| slice clock pin slew at TT, registers | at most 60 ps | 57.3 ps (0 of 8,969 pins over) | `slice_closure` run 6 with the timing ECO, whole run | b52130e |
| slice clock pin slew at TT, banks (own script, `scripts/clock_arrival.tcl`) | at most 60 ps | none over 60 ps (0 of 9,009 register and bank clock pins, on sign-off's TT SPEF) | `slice_closure` run 6 with the timing ECO | b52130e |
| slice signal slew | at most 320 ps | 406 ps (5 pins at SS, none at TT and FF) | `slice_closure` run 6 with the timing ECO, whole run | b52130e |
| static IR drop, slice | at most 0.6% | 0.396% (VDD), 0.368% (VSS) | `slice_closure` run 6 with the timing ECO, whole run | b52130e |
| static IR drop, top | at most 1.4% | 1.233% (VDD), 0.705% (VSS), 16 um pads at 35 um a rail, each slice at 80.81 mW | `top_closure` on run 6's views, whole run | e10d3b4 |
| power, top | measured | 328.0 mW | `top_closure` on run 6's views, whole run | e10d3b4 |
| DRC, windows that sign-off draws | no marker outside the rules that stock blocks break | slice 0 (44 of 216 windows); top 0 (202 of 1,008 windows) | `slice_closure` run 6 with the timing ECO; `top_closure` on run 6's views | b52130e; e10d3b4 |
| slice utilization at the floorplan | 53% | 52.96% | `slice_first_route` | 33d12b1 |
| reserved M6 share, slice and across the top | one third | 33.3% over each slice, 34.6% of the top's height | `top_first_layout` | 9ec41b2 |
| plain channel between slices | at most 10 um | 8.712 um | `top_first_layout` | 9ec41b2 |
| SLVT share of cells | at most 32% | slice 9.3% placed, spine 13.3% routed | `slice_first_route`, `top_first_layout` | 9ec41b2 |
| cells, slice (plan about 24,000) | at most 72,000 (1.5 times 48,000) | 35,771 synthesized | `slice_first_route` | 9b46fe4 |
| cells, spine (plan about 14,000) | at most 42,000 (1.5 times 28,000) | 19,832 synthesized | `top_first_layout` | 9ec41b2 |
| line and branch coverage | at least 90% | slice 100% and 99.1%, top 100% and 99.3% | `slice_first_route`, `top_first_layout` | fbe6508 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (top) | `function_first` | 4be07ba |
| scan shift through every chain, final netlists | every chain | pass: the 4 chains of the slice of run 6 with the timing ECO (8,969 scan flops) and of run 6 before it; all 20 chains of the top on run 6's views with run 6's slice (2,243 or 2,240 flops a slice chain, 1,997 or 1,994 a spine chain) | `slice_closure` run 6; `top_closure` on run 6's views | b52130e; e10d3b4 |
| four-state simulation, final netlists | no unknown control output | pass: the slice of run 6 with the timing ECO and before it, and the top on run 6's views with run 6's slice; no unknown control output or per-communicator register after a 2-edge reset | `slice_closure` run 6; `top_closure` on run 6's views | b52130e; e10d3b4 |

Slice mutant 94 (the wildcard restore term of `older_adds_wildcard` stuck at
1) is caught since 2a5aa48 by the idle run, which now checks the latency of an
arrival pair behind another operation of the communicator: slice mutants 30 of
30, control 20 of 20. The top's three survivors change no port, as SymbiYosys
proofs in `tests/cases/mutant_proofs/` show (`make mutant-proofs`, outside CI):
16 (the header block of ingress order stuck at 0) and 20 (the early reset of
the command port stuck at 1) over the spine, 20 only under the interface's rule
that a reset is held for two edges, and 105 (the posted read enable stuck at 1)
over the slice's bank set and pipeline registers. A proof of 105 over the
whole slice also passed, but its observable variant timed out, so only the cut
proof counts. On the late change's copy of the sources, the top's mutants check
(`make eco-function`) drew survivor 101 as well (the P2 valid of
`p3_posted_mask` stuck at 1). It loads the mask every cycle, which no port
sees while `scan_en` is low, and the proof `posted_mask` shows it on the frozen
and the patched RTL; its stuck-at-0 variant and a variant with `scan_en` free
both fail, as they must. With the `scan_en` hold of the configuration, the
check sets 101 aside by its own rule (run in build/mut101/top_eco_mutants).

Die outlines: slice 115.182 x 172.800 um (19,903 um2), top 274.204 x
358.176 um (98,214 um2).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model and the two Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks of the floorplan and scan targets |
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
and on the top's synthesized netlist, and the reference model's cases. From
a clean clone at 77fdf03, with an empty HOME, it took 9 minutes 49 seconds
beside one scan shift simulation.

## Other targets

| target | what it does |
|---|---|
| `make signoff` | `make signoff-frozen`: both levels from the sources to GDS, the whole `signoff` run of each with `--record`, flat timing, the four-state and scan shift simulations of the final netlists, and the floorplan checks of both levels; then `make signoff-eco`: the late change on the frozen slice and top, the whole run of both ECO configurations with `--record`, flat timing of the changed subsystem, and the scan shift and four-state simulations of its netlists; it fails if any step fails |
| `make handoff` | the hand-off views of the changed subsystem in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the ECO slice, and GDS, netlist, SPEF and SDC of the ECO top from its whole run, once `scripts/check_run_inputs.py` shows that run read the ECO top's own database |
| `make eco-sources`, `make eco-function` | the late change's patches applied to a copy of the sources in `build/eco/src`, and the function checks of both ECO levels on it |
| `make eco-slice`, `make eco-top` | the late change on the frozen routed slice (`eco/slice_eco.tcl`) with its views, and the frozen top assembled again on them (`eco/top_eco.tcl`) |
| `make slice-final`, `make top-final` | one level's flow to its final database and GDS, a database after each stage (the slice's includes the timing ECO stage, `make slice-eco`) |
| `make mutant-proofs` | the proofs that the top's surviving mutants change no port |
| `make flat` | flat timing across both levels from their sign-off runs (`scripts/flat_timing.tcl`) |
| `make four-state`, `make scan-check` | the four-state and scan shift simulations (`scripts/four_state/`, `scripts/scan_shift/`) |
| `make top-check` | the floorplan targets of the routed top (`scripts/check_top_floorplan.py`) |
| `make check-cases` | each of the project's own checks on a netlist or DEF with one fault, which it must fail |
| `make model` | the Murphi models, outside CI |
| `make slice-congestion` | a global route of the placed slice for its congestion map |

The top's power and static drop are measured since the locked limits count
each slice copy at its own whole run's power. With bump pads of 16 um on a
35 um lattice a rail, the top's drop is 1.233% against its 1.4%
(`top_closure` on run 6's views), and the sum with the slice's 0.396% (run 6
of `slice_closure`) is 1.63% against 2%. The NIC's grid must give the top those
pads at that pitch.
