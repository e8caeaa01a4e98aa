# Moncalieri-TMU

Moncalieri-TMU is the MPI tag-matching unit of a 400G network interface. It
matches arriving message headers against posted receives, one header and one
posted receive every cycle at 800 MHz, and refers to firmware what it cannot
hold in order. It is built in ASAP7 as two levels: `tmu_slice`, a hardened
partition with twenty SRAM banks that is placed four times in mirrored
orientations, and `tmu_top`, which holds the spine (ingress, dispatch, queues,
result and referral merges) and the four slices.

<img src="runs/slice_run6_eco.png" width="300" alt="routed tmu_slice: five bank columns in the west between logic channels, M6 over the banks between the reserved bands, pins on the east edge">

The routed slice (run 6 of `slice_closure` with the timing ECO; the threshold-voltage stage after it changes no shape but the flavour of 7 cells): five columns of banks in the west
with logic channels between facing columns, M6 carrying the row buses east
over the banks between the reserved bands, which stay open, and the pins on the
east edge. The top (`runs/top_signoff_clean.png`, the third run of `signoff_clean`) places four copies of it around a
40 um spine.

## Status

Both levels sign off. `make signoff-frozen`, run in a clean clone with an
empty build folder, ended with SIGNOFF PASS for `tmu_slice` and for
`tmu_top` at commit e5d4c31 (the third run of `runs/signoff_clean.rst`,
both whole runs recorded in `runs/signoff.csv`), and flat timing, the
four-state and scan shift simulations and the floorplan checks passed
(flat timing: setup +35.6 ps at SS, hold +2.5 ps at FF, both in `func`).
The late change's slice signs off too (below). The design is not released:
the late change's top, its whole run, flat timing of the changed subsystem
and the hand-off views have not run, so the ECO half of `make signoff` has
not run through. `signoff/pending` is empty, since no whole run misses a
limit. Weaknesses stand listed: hold across the slice edges has 2.5 ps of
margin at FF in flat timing, and the late change's router keeps three M2
short markers that sign-off does not find in the layout.

The slice signs off. Its timing ECO stage (unchanged since bf3bb2b) routes
every net again, and the router then takes other detours than before: 289
signal nets route more than 40 um beyond their pin box, 96 of them across the
bank columns, where M6 is the only free horizontal layer
(`scripts/net_detours.py` on that stage's final database). After it the
slice missed setup by 26.5 ps and had 5 slew violations, all on such nets
(`slice_closure` run 6 with the timing ECO, whole run at b52130e). A threshold-voltage stage now
follows on the routed database (`make slice-vt`, commit 349be45 and
a7d06a3): on the ECO's own extraction it gives 5 cells of the worst paths and
the drivers of the 2 nets over their slew limit the SL flavour of the same
cell, which keeps the outline and every pin shape (checked for each swap,
and for all 424 pairs of flavours by `tests/cases/vt_shapes.tcl`), so no wire
changes and the extraction still holds. The slice's whole run then ends
SIGNOFF PASS: setup +31.1 ps at SS, hold +7.6 ps at FF, port skew 18.9 ps,
clock pin slew 57.3 ps at TT, no slew violation (worst 309.7 ps against
320 ps), static drop 0.396%, power 80.83 mW, DRC 0 on 44 of 216 windows
(whole run at a7d06a3, `runs/slice_closure.rst`, "Threshold-voltage stage
on run 6"; the clean clone's runs repeat these figures).

`make signoff-frozen` has run in a clean clone with an empty build folder
(`runs/signoff_clean.rst`). Its first run (slice stages at e66fa01 up to the
timing ECO, the rest at 6de2657) built the slice to its views in 1 hour 31
minutes and the top in 36 minutes, and the whole target took 3 hours 8
minutes: slice SIGNOFF PASS, flat timing, four-state, scan shift and
floorplan checks PASS, and the top FAIL on port skew alone, 62.8 ps against
62.5 ps. The top's own port registers had been left where the tree builder
put them, up to 54 ps before the slices' mean arrival that sign-off holds
them to; the tree stage now gives them delay stages (commit cae0b3d). The
top built with them missed hold by 0.9 ps at FF on one input port path, and
a timing ECO stage on the finished top (`make top-timing-eco`, commit
e5d4c31) now mends such misses with a delay cell and routes only the touched
nets.

The late change (the XOR fold of the bucket index) is taken on the frozen
slice of record by `make eco-slice` (`runs/slice_eco.rst`, "Late change on
the frozen design of record"): 34 cells added, no frozen cell moved, 394
nets routed again in three rounds, setup +31.4 ps at SS and hold +7.6 ps at
FF, +71.9 ps and +77.9 ps through the new cells (stage at 9a646dc). The router's own report
keeps three M2 short markers between new fold nets and kept wires, at the
same places in every round although the new cells beside them were placed
again; sign-off's routing and lvs checks find no short in the layout. Its whole run
(`signoff run signoff/tmu_slice_eco.toml --record`, commit 7a06439) ends
SIGNOFF PASS with 29 checks passed: `equiv` proves the netlist against the
synthesized patched RTL, `frozen` finds 0 changes in pins, pin order, outline,
placement and clock tree, 34 cells added (at most 44) and 0 moved, setup
+31.4 ps at SS, hold +7.6 ps at FF, routing and lvs with 0 shorts, DRC 0 on
44 of 216 windows, mutants 30 of 30.
The ECO top, its whole run, flat timing of the changed subsystem, the scan
shift and four-state simulations of the ECO netlists and `make handoff` have
not run on this frozen design, so release 1.0 is not made.

The RTL is frozen at c204ad5, the last change that a run called for: the
assertions are armed only after a reset held for two edges, so that gate-level
simulation of the final netlists from a random start passes. A later RTL change
needs a reason from a report, a review or a failing test.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| ingress rate, lower of the two streams | at least 800 M/s | 800 M/s | bench `test=workload` | c204ad5 |
| latency, idle, ingress to result | at most 14 cycles | 12 cycles | bench `test=idle` | c204ad5 |
| same-bucket operation interval | at most 2 cycles | 2 cycles | bench `test=bucket` | c204ad5 |
| slice setup slack at SS, routed, extracted | at least 0 | +31.1 ps | `signoff_clean`, third run (whole run, recorded) | e5d4c31 |
| slice hold slack at FF, routed, extracted | at least 0 | +7.6 ps | `signoff_clean`, third run | e5d4c31 |
| slice port registers from their mean clock arrival | at most 62.5 ps | 18.9 ps at SS | `signoff_clean`, third run | e5d4c31 |
| top setup slack at SS, routed, slices by their views | at least 0 | +87.9 ps | `signoff_clean`, third run (whole run, recorded) | e5d4c31 |
| top hold slack at FF, routed, slices by their views | at least 0 | +9.0 ps | `signoff_clean`, third run | e5d4c31 |
| top port registers from the level's mean clock arrival | at most 62.5 ps | 35.0 ps at SS | `signoff_clean`, third run | e5d4c31 |
| spine port registers from the slice's mean arrival | at most 30 ps | 21.9 ps (flow report of the route stage) | `signoff_clean`, second and third runs (same routed top) | 3544123 |
| flat timing across both levels, SS setup, FF hold | at least 0 | FLAT PASS in `func` and `shift` at SS and FF: setup +35.6 ps at SS; hold +12.1 ps at SS and +2.5 ps at FF, the worst of each across the slice edges | `signoff_clean`, third run | e5d4c31 |
| slice clock pin slew at TT, registers | at most 60 ps | 57.3 ps (0 of 8,969 pins over) | `signoff_clean`, third run | e5d4c31 |
| slice clock pin slew at TT, banks (own script, `scripts/clock_arrival.tcl`) | at most 60 ps | none over 60 ps (0 of 9,009 register and bank clock pins, on sign-off's TT SPEF; the clock tree is unchanged since) | `slice_closure` run 6 with the timing ECO | b52130e |
| slice signal slew | at most 320 ps | 309.7 ps at SS, no pin over at any corner | `signoff_clean`, third run | e5d4c31 |
| static IR drop, slice | at most 0.6% | 0.396% (VDD), 0.368% (VSS) | `signoff_clean`, third run | e5d4c31 |
| static IR drop, top | at most 1.4% | 1.234% (VDD), 0.705% (VSS), 16 um pads at 35 um a rail, each slice at its whole run's 80.83 mW | `signoff_clean`, third run | e5d4c31 |
| power, top | measured | 328.3 mW | `signoff_clean`, third run | e5d4c31 |
| DRC, windows that sign-off draws | no marker outside the rules that stock blocks break | slice 0 (44 of 216 windows); top 0 (202 of 1,008 windows) | `signoff_clean`, third run | e5d4c31 |
| slice utilization at the floorplan | 53% | 52.96% | `slice_first_route` | 33d12b1 |
| reserved M6 share, slice and across the top | one third | 33.3% over each slice, 34.6% of the top's height | `top_first_layout` | 9ec41b2 |
| plain channel between slices | at most 10 um | 8.712 um | `top_first_layout` | 9ec41b2 |
| SLVT share of cells | at most 32% | slice 9.3% placed, spine 13.3% routed | `slice_first_route`, `top_first_layout` | 9ec41b2 |
| cells, slice (plan about 24,000) | at most 72,000 (1.5 times 48,000) | 35,771 synthesized | `slice_first_route` | 9b46fe4 |
| cells, spine (plan about 14,000) | at most 42,000 (1.5 times 28,000) | 19,832 synthesized | `top_first_layout` | 9ec41b2 |
| line and branch coverage | at least 90% | slice 100% and 99.1%, top 100% and 99.3% | `slice_first_route`, `top_first_layout` | fbe6508 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (top) | `function_first` | 4be07ba |
| scan shift through every chain, final netlists | every chain | pass: the 4 chains of the slice (8,969 scan flops); the top's 20 chains with the four slice copies (43,861 scan flops) | `signoff_clean`, third run | e5d4c31 |
| four-state simulation, final netlists | no unknown control output | pass: RTL, synthesized and final netlists of both levels; no unknown control output or per-communicator register after a 2-edge reset | `signoff_clean`, third run | e5d4c31 |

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
and on the top's synthesized netlist, the reference model's cases, and the
case of `tests/cases/vt_shapes.tcl` (the flavours of every cell share outline
and pins, and the comparison tells apart a wrong size and an added pin
shape). From a clean clone at b54d4a2, with an empty HOME, it took 8 minutes
38 seconds.

## Other targets

| target | what it does |
|---|---|
| `make signoff` | `make signoff-frozen`: both levels from the sources to GDS, the whole `signoff` run of each with `--record`, flat timing, the four-state and scan shift simulations of the final netlists, and the floorplan checks of both levels; then `make signoff-eco`: the late change on the frozen slice and top, the whole run of both ECO configurations with `--record`, flat timing of the changed subsystem, and the scan shift and four-state simulations of its netlists; it fails if any step fails |
| `make handoff` | the hand-off views of the changed subsystem in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the ECO slice, and GDS, netlist, SPEF and SDC of the ECO top from its whole run, once `scripts/check_run_inputs.py` shows that run read the ECO top's own database |
| `make eco-sources`, `make eco-function` | the late change's patches applied to a copy of the sources in `build/eco/src`, and the function checks of both ECO levels on it |
| `make eco-slice`, `make eco-top` | the late change on the frozen routed slice (`eco/slice_eco.tcl`) with its views and the synthesized patched slice that sign-off proves it against, and the frozen top assembled again on them (`eco/top_eco.tcl`) |
| `make slice-final`, `make top-final` | one level's flow to its final database and GDS, a database after each stage (the slice's includes the timing ECO stage, `make slice-eco`, and the threshold-voltage stage, `make slice-vt`) |
| `make top-timing-eco` | the top's timing ECO on its finished database (`eco/top_eco.tcl` on the slice's own views), whose database, DEF and GDS sign-off takes |
| `make mutant-proofs` | the proofs that the top's surviving mutants change no port |
| `make flat` | flat timing across both levels from their sign-off runs (`scripts/flat_timing.tcl`) |
| `make four-state`, `make scan-check` | the four-state and scan shift simulations (`scripts/four_state/`, `scripts/scan_shift/`) |
| `make top-check` | the floorplan targets of the routed top (`scripts/check_top_floorplan.py`) |
| `make check-cases` | each of the project's own checks on a netlist or DEF with one fault, which it must fail |
| `make model` | the Murphi models, outside CI |
| `make slice-congestion` | a global route of the placed slice for its congestion map |

The top's power and static drop are measured since the locked limits count
each slice copy at its own whole run's power. With bump pads of 16 um on a
35 um lattice a rail, the top's drop is 1.234% against its 1.4%, and the sum
with the slice's 0.396% is 1.63% against 2% (both from the third run of
`signoff_clean`, commit e5d4c31). The NIC's grid must give the top those pads
at that pitch.
