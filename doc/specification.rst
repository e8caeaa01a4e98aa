Moncalieri-TMU specification
============================

Moncalieri-TMU matches MPI message headers against posted receives for a 400G
network interface. It is built in ASAP7 at 800 MHz as two levels. ``tmu_slice``
is a hardened partition that owns a quarter of the communicators and is placed
four times. ``tmu_top`` holds the spine, which routes operations to the slices
and merges their results, and the four slice instances. A communicator
belongs to one slice, and the slices exchange no state.

What is seen at the ports, the records, the matching rules and the
configuration packets are given in the Moncalieri-TMU interface. This document
gives the structure behind them, the floorplan, the clocking and the budgets,
with the derivation of each size and margin.

Names
-----

=================  ==============================================================
item               name
=================  ==============================================================
levels             ``tmu_slice``, ``tmu_top``, after the late change
                   ``tmu_slice_eco`` and ``tmu_top_eco``
slice instances    ``u_slice0`` north-west (R0), ``u_slice1`` south-west (MX),
                   ``u_slice2`` north-east (MY), ``u_slice3`` south-east (R180)
clock and reset    ``clk`` in every mode, ``rst_n`` active low and synchronous
modes              ``func`` (1.25 ns), ``shift`` (10 ns, ``scan_en`` high)
sizing parameter   ``SLOTS``, slots per bucket, 4 planned, 3 to 4 accepted
memories           ``fakeregfile_128x64`` behind ``tmu_bank_128x64`` and
                   ``fakeregfile_64x64`` behind ``tmu_bank_64x64``, with models
                   of our own
clock gate         ``tmu_clock_gate``, ``ICGx1_ASAP7_75t_L`` or, on macro clock
                   pins, ``ICGx5_ASAP7_75t_L``, test enable on ``scan_en``
=================  ==============================================================

Operation
---------

The spine decodes each command, hashes the communicator to its slice and
local number (Moncalieri-TMU interface, Dispatch) and queues the operation for
that slice in acceptance order. Each slice handles one operation a cycle. An
arrival reads its posted bucket and its communicator's wildcard row and takes
the earlier of the two winners, else it is stored in its unexpected bucket. A
post searches its unexpected bucket, else it is stored in its posted bucket. A
wildcard-source post is stored in the wildcard row. What a slice cannot hold in
order is referred to firmware, which then holds the communicator's whole state
until it resumes hardware matching. The checks and their order are given in
Moncalieri-TMU interface, Operations, and the flush, restore and resume rules in
its sections Firmware mode and flush and Configuration packets.

Per-communicator state is kept in flops in the slice that owns the
communicator (Moncalieri-TMU interface, Per-communicator state). It is read and
written in P3, and the next operation sees an update one cycle later without
forwarding.

Memories
--------

Each slice has 20 banks, each 64 bits wide. One bank holds one slot, and a
slot-masked write is a write to some of the banks of a row. Each bank's
clocks are gated by its own read and write enables, and its macro enables and
bit mask are tied high.

=====  ======================  ===========  ===================================
banks  macro                   size (um)    use
=====  ======================  ===========  ===================================
8      ``fakeregfile_128x64``  8.36 x 33.6  posted queue, 256 rows
8      ``fakeregfile_128x64``  8.36 x 33.6  unexpected queue, 256 rows
4      ``fakeregfile_64x64``   8.36 x 28.0  wildcard rows, one per local
                                            communicator
=====  ======================  ===========  ===================================

A queue row is {local communicator, bucket}, 8 bits. Its group is
k = {row[6], row[7]}, and slot s of the row is kept in bank
(``SLOTS`` x k + s) mod 8 at address row[6:0]. With ``SLOTS`` = 4 this puts
slot s in bank s for rows with row[7] low and in bank s + 4 otherwise, and the
floorplan stacks those banks in one column. With ``SLOTS`` = 3 the four groups
take banks {0, 1, 2}, {3, 4, 5}, {6, 7, 0} and {1, 2, 3}. Two groups that share
a bank differ in row[6], which keeps their addresses apart, and each bank holds
64 or 128 used words. The wildcard row of local communicator n is at address n,
with slot s in bank s when ``SLOTS`` = 4 and in bank (n[1:0] + s) mod 4 when
``SLOTS`` = 3, so that all four banks are used. Read capture selects each
slot's bank from the row.

An operation reads its posted, unexpected and wildcard rows in P0 and P1,
and writes at most one row in P4. A read at the address that is written on the
same edge returns the old word in our models. The design does not depend on it,
because forwarding covers that case. The banks have no reset. After reset each
slice writes all of its words invalid (128 cycles) before it returns its input
credits.

The kit's views of these macros are typical only. Their timing has a 10% derate
at sign-off, and each SRAM timing or power figure in this document is an
estimate.

Slice pipeline
--------------

========  ======================================================================
stage     work
========  ======================================================================
input     input FIFO of 4 entries, written from the pins
P0        in-order issue, interlock, credits, row address to every bank
P1        bank access, read data captured beside each bank's pins, row numbers
          compared against the forwarding registers
P2        forwarding mux, slot compares of the read rows, first match in each
          row
P3        counter compare, winner, compaction or append, per-communicator
          update, result or referral record
P4        slot-masked write, record to the output register
========  ======================================================================

An operation that would issue in the cycle after an older operation of the
same communicator is held for one cycle when both use the same bucket row, or
when the younger uses the wildcard row and the older may change it. Which
operations use and change which row is given in Moncalieri-TMU interface,
Slice interface. A hold of one cycle is enough, because forwarding covers all
spacings of two or more. It gives one operation every two cycles on one bucket.
Other operations issue in consecutive cycles.

A row is written at the end of P4. For an older operation issued in cycle t and
a younger one issued in cycle t + k, the younger's read address is sampled at
the end of cycle t + k and the older's write lands at the end of cycle t + 4, so
the bank returns the old row for k up to 4. The written row is therefore kept in
the write register and two history registers behind it, each with its queue and
row number. The younger reaches P2 in cycle t + k + 2, where it finds the
older's row in the write register (k = 2), the first history register (k = 3)
or the second (k = 4). From k = 5 the bank holds the new row. Each read row is
taken from the newest register that matches, else from the bank. The row
numbers are compared in P1, and P2 adds only a wider mux. The path from the
write register back into the P2 compare spans the macro field, and the compare
and forwarding logic of each slot therefore stands in the channel that the
slot's read data enters.

The slice issues an operation only when it holds a result credit and a referral
credit (Moncalieri-TMU interface, Slice interface). A stalled output stream
therefore cannot stop an operation in flight. A flush pass is issued like any
other operation and sends at most one referral. Flush passes have priority at
issue.

A flush takes ``SLOTS`` passes over each of nine rows and one flush-done pass,
37 passes with ``SLOTS`` = 4 and 28 with ``SLOTS`` = 3.

The input credit loop is four cycles. The spine takes a credit when it loads
its launch register, the slice frees the FIFO entry when the operation issues,
and the returned pulse is registered on both sides. The spine can load again
four cycles after it took the credit. Four entries therefore carry one
operation a cycle. A result or referral credit is taken at issue. The record
reaches the spine's buffer six cycles later and leaves it one cycle after that,
and with the pulse registered on both sides a used credit is back about nine
cycles after it was taken. Eight credits carry 8/9 of a record a cycle, and a
credit that its operation did not use comes back at resolve.

Ingress takes one header and one command a cycle. With communicators spread
over the slices each slice is offered 0.5 operations a cycle against an issue
capacity of one. The same holds with one active communicator per slice, because
only operations on one row are held. A slice that is offered a single bucket
issues at 0.5 operations a cycle, which equals its share with no margin. The
result stream carries one record a cycle, which equals the match rate at full
ingress. The spine's result buffers must absorb the slices' jitter. The rate
holds for operations that are matched or stored. Referrals share the referral
stream's one record a cycle, so when every operation is referred the ports take
one operation a cycle between them.

Resume hold
~~~~~~~~~~~

Each slice has one resume hold (``tmu_resume_hold``), which lets a communicator
leave firmware mode while its traffic continues (Moncalieri-TMU interface,
Configuration packets). The communicator's arrivals and posts that reach P3
after its ``PROBE`` would otherwise be referred, and each referral would refuse
the ``RESUME``. The hold keeps them in a buffer of 40 entries instead, in their
order, until the ``RESUME``. The hold decision for the operation in P3 is made in
P2 and registered, so that resolve sees one flop, and a held operation reaches
resolve and the per-communicator registers as not valid but still returns both
of its output credits. Once holding stops, the held operations issue again with the priority after
flush passes, through the same interlock as any other operation, and the
input FIFO waits until every one of them has issued. A configuration packet of
the owner passes while the hold holds, so that the restores and the ``RESUME``
reach resolve.

The owner's operations that follow the event that stops the hold do not pass
through the buffer. While the hold holds with operations held, or issued to be
held, the owner's operations wait at the head of the input FIFO while a
``RESUME``, ``FLUSH``, ``PROBE`` or reserved opcode of the owner is in P0 to P3,
since each of these stops the hold. With nothing held they follow it at once,
and one that reaches P2 while that packet is in P3 is not held. Once holding
has stopped, the owner's operations wait at the head of the FIFO until the held
ones have issued again and none can still be appended; the wait is taken from a
register, one cycle after that point. So the hold is idle once the operations
that it kept have been handled, and the owner's later operations give their
results at the latency of the interface (Moncalieri-TMU interface, Latency and
rate). The FIFO is in order, so the other communicators' operations behind a
waiting one wait too, for the replays and at most four cycles more.

The FIFO cannot see the hold's limit, its time-out or a referred restore
coming, so the owner's operations that issued before such a stop reaches P3,
at most four, are held as well, behind the held ones and in order: an arrival
or post that reaches P2 while held operations remain, or while a replay issued
after it is in P0 or P1, and a configuration packet that reaches P3 while held
operations remain or a replay is in P0 to P2. The packet's decision is made in
P3 from registers alone, because the packet that stops the hold may be in P3
when the next one is in P2. Entries keep the opcode, so a replayed packet is
decoded as at issue.

The buffer must take every operation of the communicator that reaches P3
between the ``PROBE`` and the ``RESUME``. With every slice in firmware mode the
referral stream is full, and the probe's referral waits behind the records of
the other slices' spine buffers, taken one a cycle in turn. In the
four-communicator case of ``+test=firmware`` (one communicator a slice, a
header and a post every cycle until each is flushed) the probe's referral left
46 to 58 cycles after the ``PROBE``, and 15 to 20 operations of each
communicator came between its ``PROBE`` and its ``RESUME``. Holding stops at
36, about twice that, and four more operations can be between issue and P3 by
then, so 40 entries never overflow. With 16 entries and a stop at 12 every
first attempt of that case was refused, and two of the four communicators were
still in firmware mode after 56 attempts in 8,000 cycles. Holding also stops 1,024 cycles after the ``PROBE``, so that a
``PROBE`` that firmware sends only to mark the referral stream delays the
communicator's operations by at most that long. The hold adds 3,037
flip-flops to the slice (73 bits an entry and the control, 12,006 scan
flip-flops in all against 8,969 in release 1.1) and 40 clock gates (synthesis
of ``resume_hold_fourth``).

The hold also sets the slice's outline. The slice's cell area at the
floorplan is 6,226 um2 with the hold against 5,027 um2 without it (7340027),
so at the required starting utilization of 53% the slice die is 121.554 x
182.520 um (22,186 um2, floorplan of ``resume_hold_fourth``), under the
22,500 um2 goal of the slice's sign-off limits. The top die, by the top
floorplan's rules around that outline, is about 286.9 x 377.6 um (about
108,300 um2, an estimate that no run has built yet), under its 110,000 um2
goal. In the outline without the hold's area (58.5% at the floorplan) global
routing overflowed M6 over the bank columns (runs ``resume_hold_second`` and
``resume_hold_first``, outline trial).

Spine
-----

=================  =============================================================
unit               work
=================  =============================================================
ingress registers  port registers and a two-entry skid buffer on each ingress
                   stream, which covers the cycle between ready falling and
                   the sender seeing it
ingress order      holds a skid buffer's head behind an older operation of the
                   same communicator on the other port (Moncalieri-TMU
                   interface, Dispatch)
command decoder    posts against configuration packets and reserved opcodes
dispatch           communicator hash to slice and local number
slice queues       one in-order queue of 8 entries per slice, two writes a
                   cycle, input credits
launch registers   one at each slice interface
return buffers     8 result and 8 referral entries per slice, captured straight
                   from the slice pins, which return credits
merges             round robin over the slices onto the result and referral
                   streams
output registers   at the egress pins
reset pipeline     two registers on ``rst_n``
=================  =============================================================

``hdr_ready`` and ``cmd_ready`` stay low during reset and until every slice has
finished its bank clear.

Latency
-------

=======  ===================================================
cycle    register
=======  ===================================================
1        ingress port register
2        decode, dispatch, slice queue write
3        launch register at the slice interface
4        slice input FIFO
5 to 9   P0 to P4
10       slice output register
11       spine result buffer, written from the slice pins
12       result output register
=======  ===================================================

A header that matches a posted receive on an idle pipeline gives its result in
12 cycles against the limit of 14. An entry written into an empty slice queue
in cycle 2 is read into the launch register in cycle 3. The two spare cycles are
kept for a wire stage in the spine, should placement call for one, and each
stage added is entered in this table.

Clocks, reset and scan
----------------------

One clock ``clk`` drives everything, at 800 MHz in ``func`` and 100 MHz in
``shift``. Each register bank with an enable is gated by ``tmu_clock_gate``,
whose test enable is ``scan_en``. The synchronous reset is ORed into every
gate's enable, because a register behind a closed gate would otherwise keep its
state through reset.

A macro clock pin is 25 fF. Behind ``ICGx1_ASAP7_75t_L`` it sees 187 ps of slew
in the typical Liberty, against the limit of 60 ps. ``ICGx5_ASAP7_75t_L`` gives
43 ps at 25 fF and reaches 60 ps at about 36 fF. Each macro clock pin has a
gate of its own within 20 um of the pin (about 3 fF of wire). Two pins on one
gate would see 80 ps. That makes 40 strong gates in each slice.

The tree is built for the registers first, and the macros' clock pins are then
hung on it, to avoid clocking the macros ahead of the registers. The
top's tree drives the spine's registers and the four slice clock pins. The
spine's registers at the slice interfaces are balanced to the slice's mean
register arrival and to the slice registers that they meet across a port, both
taken from the slice's netlist and SPEF, so that the registers on both sides of
every slice port are clocked within 30 ps of each other (Budgets, Ports).

``rst_n`` is registered twice in the spine and once more in each slice. It must
be low for at least two rising edges (Moncalieri-TMU interface, Resets). The
spine is reset one edge before the slices. Two edges give one edge at which
the spine and all slices are reset together. That edge drops whatever crossed
a slice link in the cycle before, such as an input credit or a record from a
slice that was not yet in reset. With one edge the spine would leave reset
first and take them in.

Every flop is a scan flop (``SDFHx*``, which has only QN, so chains invert). No
scan flop has an asynchronous reset, and none is needed, because the reset is
synchronous. There are 20 chains: chains 4s to 4s + 3 in slice s and chains 16
to 19 in the spine. They are stitched by placement, with a lockup latch
(``DLLx1``) wherever a chain passes from one clock tree to another.

Floorplan
---------

Slice
~~~~~

The slice is a 1.5:1 rectangle whose long edges run north to south, with its
core one row (0.27 um) inside its outline, so that the outer rails keep their
vias. The master (R0) has all of its pins on M4 on the
east edge, in the southern half. Once mirrored they lie in the half nearer the
die's centre line. They stand on every fourth M4 track (0.192 um), so
the 242 pins take about 47 um. The slice routes M1 to M6.

Five macro columns stand in the west. Each of the first four holds one slot
position, with the posted banks s and s + 4 and the unexpected banks s and
s + 4 of slot s, north to south. The fifth holds the four wildcard banks. A
macro's pins are all on its west edge in R0. The columns stand in facing
pairs around two logic channels, and the wildcard column faces the east field.

==============  ===========  ==========  =====================================
region          orientation  pins face   contents
==============  ===========  ==========  =====================================
column A        MY           channel 1   slot 0 banks
channel 1                                capture, forwarding, compare of
                                         slots 0 and 1
column B        R0           channel 1   slot 1 banks
column C        MY           channel 2   slot 2 banks, abutting B
channel 2                                capture, forwarding, compare of
                                         slots 2 and 3
column D        R0           channel 2   slot 3 banks
column E        MY           east field  wildcard banks, abutting D
south strip                              resolve and forwarding control
east field                               wildcard capture and compare along
                                         column E, issue, interlock,
                                         per-communicator state, input FIFO,
                                         output registers by the pins
==============  ===========  ==========  =====================================

The columns are centred on the core's height. The strips that this leaves
north and south of them join both channels to the east field, and their M2 and
M4 tracks carry the row buses east beside the M6 tracks over the banks. No
channel net then runs more than half a column to reach a strip. Rows keep 1.08 um from
the macro edges for access to the M4 pins. Macro origins lie on the M4 track
pitch (0.048 um), which puts the macros' pins on tracks.

A channel serves eight banks. It holds their read capture (512 flops, about
190 um2), the forwarding mux and compares of two slots (about 130 um2), and the
hold buffers that the macro inputs need at the fast corner. With five
``BUFx2`` on each of the 8 x 78 timed inputs these take about 230 um2, 550 um2
in all. At a local density of at most 60% that needs 6.8 um of rows along the
134.4 um column, and 9.0 um with the two row halos. The channels are
12.96 um wide. At 10.8 um, with the columns flush with the north edge, global
routing of the placed slice overflowed 102 times, 95 of them at the pin edges
of the second channel (Moncalieri-TMU runs, slice trial placement). With
``SLOTS`` = 3 a slot's read capture takes data from more than one column, so
the read buses then cross the macro field. The channels stay as they are.

The slice keeps M6 routing blockages in n horizontal bands, the fewest (at
least five) that cover a third of the height H in bands of at most 11 um, with
band k centred at (2k + 1) H / (2n). At the planned height that is five bands
of 11.0 um, and at the measured height of 172.8 um six bands of 9.6 um. They lie
symmetric about the slice's horizontal centre line, so all four orientations
put them at the same heights. The hand-off LEF shows the bands open.

The slice grid has M1 rails, M5 straps of 0.12 um, a VDD and VSS pair every
5.4 um, three more pairs over each bank across its M4 supply stripes, and M6
straps of 0.288 um, a pair every 5.4 um, between the bands. The M6 straps are
the slice's supply pins.

Top
~~~

The slices stand in two columns, west and east of a vertical spine 40 um wide.
The north and south slice of a column are separated by a plain channel (no
cells) of at most 10 um. The spine's data flow runs north to south. Ingress
ports, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on M5 on the north
edge, and egress ports and ``scan_out`` on the south edge, all within the
spine's span. The 171 northern and 168 southern pins take about 33 um each on
every fourth M5 track.

Each copy's origin puts the slice's M4 pins on the top's M4 tracks, which use
the kit's offsets at both levels. Copies in R0 and MY need an origin y on the
0.048 um pitch, and copies in MX and R180 need y + H to lie 0.024 um above a
multiple of it.

The top blocks M6 in the bands of the slices across the die's whole width, the
spine included, and also over the plain channel, which the NIC may use as well.
The top routes signals up to M7. Its grid has M7 straps of 0.544 um, a VDD and
VSS pair every 10.8 um, that drop onto the slices' M6 straps, and M8 and M9
straps for power (Static IR drop). The spine has its own M1 rails and M5 and M6
straps, the M6 straps outside the bands.

Spare cells
~~~~~~~~~~~

Both levels carry islands of spare cells, so that a functional fix found in
integration or on the first parts can be made in the metal layers alone. The
mix follows from the fixes such an ECO must be able to make here. The late
change took 20 ``XOR2x2`` and 14 ``OR2x2`` cells in two XOR trees of ten
cells, a change to a control term takes a gate or two, a register stage takes
a flop, a hold fix takes a delay cell and a weak net takes a stronger driver.
A spare keeps the flavour that the flow uses for its kind, because a metal-only
change cannot move a cell to another threshold voltage. Every island holds:

=========  =======================  =====  ======================================
kind       cell                     count  fix
=========  =======================  =====  ======================================
inverter   ``INVx2_ASAP7_75t_R``    2      polarity, a term inverted
buffer     ``BUFx2_ASAP7_75t_L``    1      repeater on a long net
driver     ``BUFx6f_ASAP7_75t_L``   1      stronger driver
delay      ``HB4xp67_ASAP7_75t_R``  1      hold fix, the flow's hold cell
nand       ``NAND2x1_ASAP7_75t_R``  2      gate in a control term
nor        ``NOR2x1_ASAP7_75t_R``   1      gate in a control term
and        ``AND2x2_ASAP7_75t_R``   1      gate in a control term
or         ``OR2x2_ASAP7_75t_SL``   2      as in the late change
xor        ``XOR2x2_ASAP7_75t_SL``  3      as in the late change, compare bits
xnor       ``XNOR2x2_ASAP7_75t_R``  1      compare bits
ao         ``AO21x1_ASAP7_75t_R``   1      mux or set term
oa         ``OA21x2_ASAP7_75t_R``   1      gated or clear term
flop       ``SDFHx1_ASAP7_75t_L``   2      register stage
tie        ``TIELOx1_ASAP7_75t_L``  2      ties the inputs of the island
=========  =======================  =====  ======================================

An island is 21 cells and 2.61 um2 in two rows of about 4.8 um, centred on its
target point. Each row has its own tie cell, which holds every input of the
row low, the flops' clock, scan enable and scan input included, and the outputs
are left open. Gates and ties are dont_touch, so that no repair removes,
resizes or uses them. The flops are left free, since a dont_touch flop stops
the tree builder. With their outputs open no step of the flow removes them,
and with their clock tied no repair sizes them. Spare instances are named
``spare_<island>_<kind><n>``.

The spare flops are kept off the clock tree and off the scan chains. On the
tree, the 64 spare flops of the slice took its ungated register tree across
the bank columns (12 nets and 1,380 um of global route, against 6 nets and
406 um without them), where its nets take the M6 tracks beside the row buses
that the root tree also needs. A root tree net then went round the south end
of the columns, and hold read -124.6 ps at FF after global routing (runs
``spares``). Off the tree a spare flop cannot shift, so it cannot stand on a
chain either. A metal-only fix that takes a spare flop into use wires its
clock from the nearest ungated clock leaf and its D and leaves its scan enable
tied low, or also splices it into the nearest chain, which then grows by one.

The islands are placed after global placement, at fixed points of the
floorplan, and legalized with the design.

==============  =======  =====================================================
region          islands  target points
==============  =======  =====================================================
channel 1, 2    4 each   centre line of the channel, at 1/8, 3/8, 5/8 and 7/8
                         of the columns' height
east field      24       3 columns at 1/6, 1/2 and 5/6 of the field's width
                         from the column halo to the core edge, 8 rows at
                         (2k + 1)/16 of the core height
strips, banks   none     the strips carry the row buses between the channels
                         and the east field
spine           24       2 columns at 1/4 and 3/4 of the spine's rows, 12 rows
                         at (2k + 1)/24 of the core height
==============  =======  =====================================================

At the target points every point of both channels and of the east field lies
within 18.0 um of an island (16.8 um along a channel and 6.5 um across it, a
field cell of 15.3 x 21.5 um), and every point of the spine's rows within
18.0 um (a cell of 19.0 x 29.8 um). Every island holds every kind, so the same
reach holds for each kind. The floorplan checks allow 20 um, which leaves room
for legalization. The late change's cells lay within x = 73.8 to 113.9 um and
y = 44.8 to 76.4 um of the slice master. The islands within 20 um of that box
must hold its 20 ``XOR2x2`` and 14 ``OR2x2`` cells, and the nine there hold 27
and 18.

The slice carries 32 islands, 672 cells and 83.5 um2, which is 0.42% of its
core. Utilization at the floorplan stays as it was, since the islands come
after global placement. A channel gains 10.4 um2, 0.7% of its rows. The spine
carries 24 islands, 504 cells and 62.6 um2. The chains keep their lengths.
In the final layouts of release 1.1 the spares are 1.42% of the slice's
47,383 cells and 1.16% of its cell area, and 1.69% of the spine's 29,777
cells and 1.13% of its cell area. The final slice fills 64.5% of its core,
and 267 of its signal nets route more than 40 um beyond their pin box, 71 of
them across the bank columns, against 289 and 96 without spares in release
1.0 (runs ``release_1_1`` and ``release`` in runs/).

Sizes at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL (run ``slice_trial_place`` and
``top_trial_synth`` in runs/) measured more cells than the plan counted, so
the planned sizes are corrected to the measured ones below. Nothing was padded
or cut to reach a size. ``SLOTS`` is 4. With ``SLOTS`` = 3 the slice is larger
(32,527 generic cells against 31,529 for four slots, from a generic synthesis
of each), because the rotation that keeps every bank in use costs more than the
fourth slot's compare, so four slots come nearest the planned size.

======================  =================  ====================================
figure                  measured           source
======================  =================  ====================================
cells per slice         35,771             synthesis, of which 8,969 flops;
                                           the per-communicator state is 86
                                           bits for each of 64 communicators
cells in the spine      19,832             synthesis, of which 7,985 flops,
                                           most in the return buffers and
                                           slice queues
slice cell area         5,027 um2          synthesis
slice core              114.642 x 172.260  (5,027 + 5,431) / 0.53 at 1.5:1,
                                           rounded up to sites and rows
slice die               115.182 x 172.800  the core and one row of margin
                                           on each side
slice utilization       52.96%             floorplan
M6 bands                six of 9.6 um      a third of the height in bands of at
                                           most 11 um needs six
placed cells            37,032             placement, taps aside, 58% of the
                                           core with the macros
======================  =================  ====================================

The first full pass (runs ``slice_first_route`` and ``top_first_layout``)
gives the implemented outlines. The slice die is 115.182 x 172.800 um
(19,903 um2), with its core one row inside it. The top die is
274.204 x 358.176 um (98,214 um2): the slices at x = 1.920 and 157.102 um and
y = 1.944 and 183.456 um, the spine from x = 117.102 to 157.102 um and the
plain channel from y = 174.744 to 183.456 um (8.712 um).

The table below gives the plan's estimates for comparison, and the coordinates
after it are those of the planned outline. The floorplan script derives the
same quantities from the measured area by the same rules, so the implemented
coordinates follow from the measured outline.

======================  =================  ====================================
figure                  planned estimate   derivation
======================  =================  ====================================
cells per slice         about 24,000       7,400 flops (per-communicator state
                                           about 3,900, read capture, pipeline
                                           and forwarding) and 17,000 others
cells in the spine      about 14,000       110,000 placed cells in all
slice cell area         about 4,000 um2    7,400 x 0.36 (``SDFHx1``) +
                                           17,000 x 0.08 um2
slice macro area        5,431 um2          16 x 8.36 x 33.6 + 4 x 8.36 x 28.0
slice core              17,794 um2         (4,000 + 5,431) / 0.53
slice outline           109.08 x 163.62    108.9 x 163.4 um at 1.5:1, rounded
                                           up to 2,020 sites and 606 rows
slice utilization       52.8%              9,431 / 17,848
channel rows            1,161 um2 each     8.64 x 134.4, 28% full at synthesis
                                           and 47% with hold buffers
other rows              about 9,500 um2    east field and south strip, about
                                           35% full at synthesis
top die                 262.0 x 340.0 um   2 x 109.08 + 40 + 2 x 1.92 across,
                                           2 x 163.62 + 8.712 + 1.956 + 2.092
                                           up
======================  =================  ====================================

Slice coordinates for the planned outline, in the master (um):

==========================  ==============================  ====================
object                      x                               y
==========================  ==============================  ====================
columns A, B, C, D          origins 0, 19.16, 27.52, 46.68  29.184 to 163.584
column E                    origin 55.04                    51.600 to 163.600
channels 1 and 2            8.36 to 19.16, 35.88 to 46.68   29.184 to 163.584
east field                  63.40 to 109.08                 0 to 163.62
pins                        109.08                          0 to 81.81
M6 band 0, 1, 2             0 to 109.08                     10.862 to 21.862,
                                                            43.586 to 54.586,
                                                            76.310 to 87.310
M6 band 3, 4                0 to 109.08                     109.034 to 120.034,
                                                            141.758 to 152.758
==========================  ==============================  ====================

The bands are 32.724 um (H / 5) apart and hold 859 of the 2,557 M6 tracks over
the slice (33.6%).

===========  ===========  ================
instance     orientation  origin (um)
===========  ===========  ================
u_slice0     R0           1.92, 174.288
u_slice1     MX           1.92, 1.956
u_slice2     MY           151.00, 174.288
u_slice3     R180         151.00, 1.956
===========  ===========  ================

The spine spans x = 111.0 to 151.0 and the plain channel y = 165.576 to
174.288 (8.712 um). The ten bands that the top blocks start at
y = 12.818 + 32.724 k over the south slices and y = 185.150 + 32.724 k over the
north slices (k = 0 to 4), each 11.0 um high.

Budgets
-------

=================  =============================================================
budget             value
=================  =============================================================
period             1.25 ns ``func``, 10 ns ``shift``, uncertainty 40 ps setup
                   and 8 ps hold
corners            SS 0.63 V 100 C with maximum RC, FF with minimum RC, TT,
                   5% OCV
SLVT               at most 32% of the cells at each level, LVT unrestricted
utilization        slice 53% at the floorplan, cells and macros over the core
plain channels     at most 10 um between slices
static IR drop     0.6% in a slice, 1.4% in the top, 2% in all, each SRAM at
                   3 mW
cells              35,771 per slice and 19,832 in the spine at the first
                   synthesis (planned about 24,000 and 14,000)
=================  =============================================================

If the first synthesis is off with ``SLOTS`` set, the planned size is
corrected, and logic is never added or removed to reach it.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. The inside of
a port has the period less the outside delay and the setup uncertainty.
Minimum delays are 0 ps. Drivers are ``BUFx4_ASAP7_75t_L`` and loads 5 fF.

=======================================================  =======  ========
ports (``func``)                                         outside  inside
=======================================================  =======  ========
``hdr_valid``, ``hdr_data`` in, ``hdr_ready`` out        500 ps   710 ps
``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out        675 ps   535 ps
``res_valid``, ``res_data`` out, ``res_ready`` in        560 ps   650 ps
``ref_valid``, ``ref_data`` out, ``ref_ready`` in        625 ps   585 ps
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``        500 ps   710 ps
every top port in ``shift``                              2.5 ns   7.46 ns
every slice port                                         600 ps   610 ps
=======================================================  =======  ========

Each ready carries its stream's budget in the reverse direction, because it
crosses the same distance. Each top port is registered within a few cells of
its pin, and even the command stream's 535 ps holds a few cells and a wire.

A slice port gives the slice 610 ps inside and 600 ps outside, counted from
the slice's mean register arrival, as its constraints state. The spine's
registers at a slice port are clocked within 30 ps of that mean and of every
slice register that they meet across the port, so the spine's side has 570 ps,
the outside less those 30 ps. The slice's 610 ps, the spine's 570 ps and the
30 ps add to the 1,210 ps that remain after the setup uncertainty. The top's
flow stops after its tree and after routing when either distance is over
30 ps at either corner. Each side must fit its register's clock-to-output or
setup time, its wires and the 5% derate into its share, which leaves about
530 ps for cells and wires on the spine's side. The ports are registered
on both sides, and the real paths use a small part of it. In ``shift`` the slice
ports have 2.5 ns.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, and the 2% limit is shared out. A case recorded
in the sign-off tool's notes for ASAP7 gives a block's own drop of 0.2% at
1.6 W/mm2. A slice draws about 84 mW (20 SRAMs at 3 mW and a quarter of the
logic) over 17,850 um2, about 4.7 W/mm2, so its own drop scales to 0.59%. The
slice gets 0.6% and the top 1.4%, which is 9.8 mV of the 0.70 V nominal supply
at which sign-off reads the drop.

The top draws about 0.5 A (80 SRAMs at 3 mW and the logic, an estimate) over
262 x 340 um, which gives J = 5.6 uA/um2, about 3.9 W/mm2. It is fed at
points on its M9 straps. The grid is modelled as a uniform sheet fed on a square lattice of
pitch p, whose worst drop, midway between feeds, is::

   V = rho J R^2 / 2 (ln(R / r0) - 1/2),   R = p / sqrt(pi)

for an effective sheet resistance rho per rail and a feed radius r0. The
assumptions are these:

* M8 (horizontal) and M9 (vertical) straps are 1.8 um wide, under M8's maximum
  width of 2 um, with VDD and VSS alternating at 1.7 um spaces (the rule for
  wide metal is 1.0 um), so each rail repeats every 7 um.
* Both layers read 0.4 ohm a square, as sign-off reads M9, which makes
  rho = 0.4 x 7 / 1.8 = 1.56 ohm a square per rail in each direction.
* A point feed on a square mesh of pitch s acts as a disc of radius s / 5, so
  r0 = 1.4 um.
* The slices draw about 1.2 times the die's mean density (4.7 against
  3.9 W/mm2).
* M7, the vias and the landing on the slices' M6 straps add about 0.2%. The
  largest part is V6, about 0.6 mA through each crossing of six cuts at
  8.2 ohm, 0.8 mV.

At p = 35 um, R = 19.7 um and V = 3.7 mV, which is 0.52% at the mean density and
0.63% over a slice. With 0.2% below M8 the top's drop is about 0.83% of its
1.4%, and the pitch at which it would reach 1.4% is about 45 um. The plan's
figure of about 35 um a rail was extrapolated from the recorded case, whose
grid differs, and it is kept as the feed pitch. That leaves room for the logic
power, which is not measured yet, for the SRAM power, which is typical only, and
for the concentration of SRAM current over the macro columns.

The supply enters over bump pads, so that sign-off feeds the grid where the
NIC's bumps will. The pads are 16 um, each centred on an M9 strap of its own
rail and covering three of them, on a 35 um lattice a rail, with the VSS pads
17.5 um east and north of the VDD pads and the whole pattern centred on the
die. On the implemented die of 274.204 x 358.176 um that gives 80 VDD pads at
x = 14.602 + 35i, y = 12.838 + 35j (i = 0 to 7, j = 0 to 9) and 70 VSS pads at
x = 32.102 + 35i, y = 30.338 + 35j (i = 0 to 6). The top's supply pins are the
pieces of the M9 straps under the pads.

Late change
-----------

After the frozen design signs off, the bucket index of an arrival or post
changes from source[1:0] to an XOR fold of communicator and source::

   bucket = c[3:2] ^ c[5:4] ^ c[7:6] ^ s[1:0] ^ s[3:2] ^ ... ^ s[15:14]

The fold of the local number c[7:2] is used, because the fold of the whole
communicator is the slice number, which is the same for every communicator of a
slice. Sources at a stride of four then spread over all four buckets. Restores
use the same function. The change lies in ``tmu_bucket_index`` beside the
banks' address logic. It is taken as an ECO on the slice database, and the four
placements are assembled again. The slice outline and pins stay exactly as
frozen, and the ECO netlist must be equivalent to the patched RTL.
