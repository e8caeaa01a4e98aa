Slice port clocks and bank clock slew
=====================================

Two figures of the targets table rested on checks that could not fail. The
top's tree stage only warned (FLW 44) when the spine's registers at a slice
port were more than 30 ps from the slice's mean register arrival, the route
stage only printed that figure, and no step of ``make signoff`` read it. The
figure was also taken against the slice's mean, not against the slice
registers across each port, which lie up to 14.5 ps from that mean, so it did
not show that the registers on the two sides are clocked within 30 ps of each
other. ``scripts/clock_arrival.tcl``, the only check of the 40 bank clock pins'
slew, counted a pin over 60 ps, printed ``ARRIVAL DONE`` and exited with status
0, and no make target ran it.

Changes
-------

The top's ``slice_clock.tcl`` now writes, beside the slice's mean arrival, the
arrival of every slice register that a slice port reaches or that drives it,
through any logic, at the two slews of the clock pin. The spine's registers at
a port are likewise found through any logic up to sixteen cells. The tree
stage balances each spine point to the slice's mean and to the slice
registers that its registers meet across a port, and the route stage removes
the last delay stage of a point that global routing reads more than 21 ps
late against either. After the tree and after routing the flow reports, for
each slice and corner, the spine registers' distance from the slice's mean and
the largest distance between registers on the two sides of a port, and it
stops with FLW 44 (tree) or FLW 59 (routed) when either is over 30 ps. The
budgets now add up with the skew in them (Moncalieri-TMU specification,
Budgets, Ports): the slice keeps 610 ps inside, the spine's side has 570 ps,
and the 30 ps of skew make up the 1,210 ps.

``scripts/clock_arrival.tcl`` judges every register and bank clock pin at TT
against 60 ps, lists each pin over it as ``ARRIVAL OVER`` and exits with
status 1 (``ARRIVAL FAIL``). It also fails when the slice has no bank clock
pin or a bank clock pin is not a clock sink. ``make signoff`` runs it on
sign-off's TT SPEF of the frozen slice (``clock_slew.done``) and of the ECO
slice (``clock_slew_eco.done``).

Cases
-----

``make clock-slew-case`` loads the frozen slice's TT SPEF with 20 fF more at
the write clock pin of bank 0's posted-queue macro
(``tests/cases/spef_load.py``) and must see the script fail on that pin.
``make interface-cases`` writes two faulted copies of the tables that
``slice_clock.tcl`` gives the top (``tests/cases/slice_clock_faults.py``): one
slice port register 80 ps late, and the slice's mean 35 ps late. On the top's
tree database each must fail the check and move its own figure by at least
half the fault (``tests/cases/slice_interfaces.tcl``).

Results
-------

Both were tried in a clone of the work tree with release 1.1's RTL
(c697720's ``rtl/``, /var/cache/tmu-r19), so that the slice's stages are
those of release 1.1. The slice's route stage repeated release 1.1's figures
(setup +84.0 ps after global route's repair, +8.9 ps routed). On that run's
timing ECO database (``eco.odb`` with the stage's own extraction, read at TT),
before the slew and threshold-voltage stages:

.. code-block:: text

   ARRIVAL PASS TT: clock pin slew: worst 53.6 ps on u_forward.write_row[214]$_DFFE_PP_/CLK, 40 bank clock pins at most 37.1 ps, 0 of 9009 pins over 60.0 ps
   ARRIVAL OVER 64.0 ps u_bank_set.g_queue_bank[0].u_posted.u_macro/wclk
   ARRIVAL FAIL: clock pin slew: worst 64.0 ps on u_bank_set.g_queue_bank[0].u_posted.u_macro/wclk, 40 bank clock pins at most 64.0 ps, 1 of 9009 pins over 60.0 ps

The second pair of lines is the same database with 20 fF more at that bank's
write clock pin, and the script ended with status 1 there and 0 on the clean
extraction. ``make clock-slew-case`` and the ``clock_slew.done`` steps of
``make signoff``, which read sign-off's TT SPEF of the final slices, have not
run yet.

The top's stages were run in a second clone (/var/cache/tmu-r19c): the
slice's views written from that ECO database (so without the slew and
threshold-voltage stages), then the top's floorplan, placement, slice clock
and tree stages called directly, at 8 threads. ``slice_clock.tcl`` found 224
slice ports with 469 registers, -14.5 to +8.7 ps from the slice's mean at SS
and -10.8 to +10.7 ps at FF. The tree stage delayed 62 of 76 balance points
by 81 stages, ended with setup +30.6 ps at SS and hold +9.1 ps at FF on
placement parasitics, and passed the check:

.. code-block:: text

   [INFO FLW-0043] after the tree: spine registers within 19.8 ps of their slice's mean, registers at a slice port within 25.3 ps of each other
   slow u_slice0  216 ports with registers on both sides (9 on one side only), registers apart by 25.3 ps at res_credit, ...

The cases (the commands of ``make interface-cases``, called directly on that
tree database) failed the check as they must:

.. code-block:: text

   INTERFACE CASE stage tables: 19.8 ps from the mean, 25.3 ps apart
   INTERFACE CASE late-register: pair figure 90.8 ps, check failed: FLW-0044
   INTERFACE CASE late-mean: mean figure 50.6 ps, check failed: FLW-0044
   INTERFACE CASES PASS

The route stage, run the same way, trimmed 15 late balance points at global
route and read 20.2 ps from the mean and 24.7 ps between registers across a
port there, with setup +24.5 ps at SS and hold +18.5 ps at FF after its
repair. Its detailed route had not ended at the stop, so the routed check
(FLW 59) has not run.

Not run or open: ``make signoff`` with the new steps, so that neither the
whole top nor ``clock_slew.done`` and ``clock_slew_eco.done`` has run; the
top's setup at the tree (+30.6 ps) has no release 1.1 figure at the same stage
beside it, so what the new balancing costs in setup is not known; release
1.1's own distance between registers across a slice port is not measured.
