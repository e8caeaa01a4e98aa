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

The top's stages with the new balancing and check have not run: the clone's
slice stages took the session's time, and a second clone
(/var/cache/tmu-r19c) that wrote the slice's views from the ECO database and
called the top's floorplan, placement, slice clock and tree stages directly,
for ``make interface-cases``, had not reached the tree at the stop. Neither
the check nor its cases have been seen to fail, release 1.1's distance
between registers across a slice port is not measured, and the route
stage's trimming is untried.

Not run or open: everything on the top above, and ``make signoff`` with
``clock_slew.done`` and ``clock_slew_eco.done``.
