Moncalieri-TMU interface
========================

Moncalieri-TMU matches MPI message headers against posted receives. It takes one
header and one command in each cycle of ``clk`` and returns a result for every
match and a referral for every operation or entry that it hands to firmware.
This document gives what is seen at the ports of ``tmu_top`` and at the ports of
the hardened slice ``tmu_slice``, fully enough to verify the design from it.

Conventions
-----------

Every stream is valid/ready. A transfer happens at a rising edge of ``clk`` at
which both valid and ready are high. Once valid is high it stays high, with its
data unchanged, until the transfer. Ready may change at any cycle. Bit fields are
given as ``[msb:lsb]``. Bits marked zero are driven low. Bits marked ignored may
hold any value.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 1, 64
     - header stream from the receive pipeline
   * - ``hdr_ready``
     - out
     - 1
     - header stream ready
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 80
     - posted-receive and configuration stream from the host command queue
   * - ``cmd_ready``
     - out
     - 1
     - command stream ready
   * - ``res_valid``, ``res_data``
     - out
     - 1, 48
     - result stream to the completion engine
   * - ``res_ready``
     - in
     - 1
     - result stream ready
   * - ``ref_valid``, ``ref_data``
     - out
     - 1, 96
     - referral stream to firmware
   * - ``ref_ready``
     - in
     - 1
     - referral stream ready
   * - ``scan_en``
     - in
     - 1
     - scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs (chains 0 to 15 in the slices, 16 to 19 in the spine)
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs, tied low in the RTL until the chains are stitched

Header record
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[13:0]``
     - message handle
   * - ``[29:14]``
     - tag
   * - ``[45:30]``
     - source
   * - ``[53:46]``
     - communicator
   * - ``[63:54]``
     - ignored

Every header is an arrival.

Command record
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - opcode
   * - ``[11:4]``
     - communicator
   * - ``[25:12]``
     - descriptor handle (``RESUME``: ``[19:12]`` is the sequence number)
   * - ``[41:26]``
     - tag
   * - ``[57:42]``
     - source (``COUNTER_LOAD``: arrival counter)
   * - ``[58]``
     - any-tag flag
   * - ``[59]``
     - any-source flag
   * - ``[75:60]``
     - counter (``RESTORE``: the entry's counter; ``COUNTER_LOAD``: posting counter)
   * - ``[77:76]``
     - queue (``RESTORE``: 0 posted, 1 unexpected, 2 wildcard, 3 invalid)
   * - ``[79:78]``
     - ignored

Fields that an opcode does not name are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - action
   * - 0
     - ``POST``
     - posts a receive; a wildcard-source post when the any-source flag is set
   * - 1
     - ``FLUSH``
     - puts the communicator in firmware mode and sends all of its entries
   * - 2
     - ``RESTORE``
     - writes one entry back into its row while the communicator is in firmware mode
   * - 3
     - ``COUNTER_LOAD``
     - sets the posting and arrival counters while in firmware mode
   * - 4
     - ``RESUME``
     - returns the communicator to hardware matching
   * - 5
     - ``PROBE``
     - marks the referral stream and is referred back
   * - 6 to 15
     - reserved
     - referred back with reason ``ILLEGAL``; only the sequence number and the probe mark change

Result record
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[13:0]``
     - receive handle (the posted receive's descriptor handle)
   * - ``[27:14]``
     - message handle
   * - ``[35:28]``
     - communicator
   * - ``[36]``
     - origin: 0 when an arrival matched a posted receive, 1 when a post matched an unexpected message
   * - ``[47:37]``
     - zero

Referral record
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[13:0]``
     - handle
   * - ``[29:14]``
     - tag
   * - ``[45:30]``
     - source
   * - ``[61:46]``
     - counter
   * - ``[62]``
     - any-tag flag
   * - ``[63]``
     - any-source flag
   * - ``[67:64]``
     - kind (table below)
   * - ``[71:68]``
     - reason (table below)
   * - ``[79:72]``
     - referral sequence number of the communicator, after this referral
   * - ``[87:80]``
     - communicator
   * - ``[91:88]``
     - command opcode (kind 1), else zero
   * - ``[93:92]``
     - command queue field (kind 1), else zero
   * - ``[95:94]``
     - zero

.. list-table::
   :header-rows: 1

   * - kind
     - record carries
     - fields ``[63:0]``
   * - 0
     - an arrival
     - handle, tag and source of the header; counter, any-tag and any-source zero
   * - 1
     - a command
     - handle, tag, source, counter, any-tag and any-source fields of the command as received
   * - 2
     - a posted entry
     - the slot's handle, tag, source, counter and any-tag; any-source zero
   * - 3
     - an unexpected entry
     - as kind 2
   * - 4
     - a wildcard entry
     - as kind 2, with any-source set
   * - 5
     - flush done
     - zero

.. list-table::
   :header-rows: 1

   * - reason
     - name
     - cause
   * - 0
     - ``FIRMWARE_MODE``
     - an arrival or post of a communicator in firmware mode
   * - 1
     - ``BUCKET_FULL``
     - an append to a full posted or unexpected bucket
   * - 2
     - ``WILDCARD_FULL``
     - a wildcard post to a full wildcard row
   * - 3
     - ``WILDCARD_UNEXPECTED``
     - a wildcard post while the communicator holds unexpected messages
   * - 4
     - ``COUNTER_WINDOW``
     - an append whose counter would break the counter window
   * - 5
     - ``FLUSH_ENTRY``
     - an entry sent by a flush
   * - 6
     - ``FLUSH_DONE``
     - the end of a flush
   * - 7
     - ``PROBE``
     - a ``PROBE`` packet returned
   * - 8
     - ``RESUME_REFUSED``
     - a ``RESUME`` refused in firmware mode; a flush follows
   * - 9
     - ``CONFIG_REFUSED``
     - a configuration packet that the communicator's state does not allow
   * - 10
     - ``ILLEGAL``
     - a command with a reserved opcode

Reasons 1 to 4 put the communicator in firmware mode and start a flush.

Dispatch
--------

There are 256 communicators. Communicator ``c`` belongs to slice
``c[7:6] ^ c[5:4] ^ c[3:2] ^ c[1:0]`` and has local number ``c[7:2]`` there. The
pair is unique, so the slices share no state.

Operations of one communicator are handled in the order in which the ports
accepted them. When a header and a command are accepted in the same cycle, the
command is first. The result stream carries the results of one communicator in
the order of their operations, and the referral stream does the same for its
referrals. There is no order between the two streams, nor between
communicators.

Each port has a two-entry skid buffer, which its operations leave in order. An
operation of the header port leaves for its slice queue no earlier than every
operation of the same communicator that the command port accepted earlier or in
the same cycle. It may leave in the same cycle as the last of them, which is then
written into the queue first. An operation of the command port leaves only after
every operation of the same communicator that the header port accepted earlier.
A full slice queue stops its port's skid buffer, so every later operation on that
port waits, whatever its communicator, and later operations of the same
communicators wait on the other port.

Queues and entries
------------------

Each communicator has four posted buckets, four unexpected buckets and one
wildcard row. An arrival, post or restore of communicator ``c`` with source
``s`` uses bucket

.. code-block:: text

   c[3:2] ^ c[5:4] ^ c[7:6] ^ s[1:0] ^ s[3:2] ^ s[5:4] ^ ... ^ s[15:14]

which is the XOR fold of the local number ``c[7:2]`` and the source. The frozen
database, before the late change (Moncalieri-TMU specification, Late change),
uses ``s[1:0]``. A bucket and a wildcard row each hold ``SLOTS`` slots (4) in
posting order, valid slots packed from slot 0. Removing a slot shifts the later slots down by one. An
append writes the first invalid slot.

.. list-table::
   :header-rows: 1

   * - bits
     - slot field
   * - ``[13:0]``
     - handle (descriptor handle, or message handle in the unexpected queue)
   * - ``[29:14]``
     - tag
   * - ``[45:30]``
     - source
   * - ``[61:46]``
     - counter
   * - ``[62]``
     - any-tag flag
   * - ``[63]``
     - valid

Per-communicator state
----------------------

.. list-table::
   :header-rows: 1

   * - state
     - reset value
     - use
   * - posting counter
     - 0
     - counter of the next appended post
   * - arrival counter
     - 0
     - counter of the next appended arrival
   * - posted quadrant counts (4)
     - 0
     - held posted and wildcard entries by ``counter[15:14]``
   * - arrival quadrant counts (4)
     - 0
     - held unexpected entries by ``counter[15:14]``
   * - wildcard count
     - 0
     - held wildcard entries
   * - referral sequence number (8 bits)
     - 0
     - counts referrals of the communicator, modulo 256
   * - firmware mode
     - 0
     - all arrivals and posts are referred
   * - flush pending
     - 0
     - a flush has started and its flush-done referral has not been resolved
   * - probe mark
     - 0
     - set by ``PROBE``, cleared by every later referral of the communicator

The communicator holds unexpected messages when any arrival quadrant count is
nonzero.

Operations
----------

The checks of each operation are made in the order listed, and the first that
applies decides the outcome. An operation kept by a resume hold (Configuration
packets) is checked when the hold hands it on. Every referral increments the communicator's
sequence number and carries the new value. Every referral other than a
``PROBE`` clears the probe mark.

Arrival (header with communicator ``c``, source ``s``, tag ``t``, handle ``h``):

#. In firmware mode the arrival is referred (kind 0, ``FIRMWARE_MODE``).
#. The first slot of its posted bucket that is valid, has source ``s`` and has
   tag ``t`` or any-tag is the posted winner. The first slot of the wildcard
   row that is valid and has tag ``t`` or any-tag is the wildcard winner. With
   both, the posted winner is taken when its counter minus the wildcard winner's
   counter, as a 16-bit signed number, is negative, else the wildcard winner. The
   winner is removed and a result (origin 0) is sent. The posted quadrant count of
   the winner's ``counter[15:14]`` is decremented, and so is the wildcard count for
   a wildcard winner.
#. With no winner and its unexpected bucket full, the arrival is referred
   (kind 0, ``BUCKET_FULL``).
#. With the arrival counter ``a`` in quadrant ``q = a[15:14]``, and arrival
   quadrant ``q+1`` or ``q+2`` (modulo 4) nonzero, the arrival is referred
   (kind 0, ``COUNTER_WINDOW``).
#. Otherwise ``{valid, any-tag 0, a, s, t, h}`` is appended to its unexpected
   bucket, the arrival counter is incremented and arrival quadrant ``q`` is
   incremented.

Post with a source (``POST`` with any-source clear):

#. In firmware mode the post is referred (kind 1, ``FIRMWARE_MODE``).
#. The first slot of its unexpected bucket that is valid, has source ``s`` and
   has tag ``t`` (or any tag, when the post has any-tag) is removed, a result
   (origin 1) is sent, and the arrival quadrant of its counter is decremented.
#. With its posted bucket full, the post is referred (``BUCKET_FULL``).
#. With the posting counter ``p`` in quadrant ``q``, and posted quadrant ``q+1`` or
   ``q+2`` nonzero, the post is referred (``COUNTER_WINDOW``).
#. Otherwise ``{valid, any-tag, p, s, t, h}`` is appended to its posted bucket,
   the posting counter and posted quadrant ``q`` are incremented.

Wildcard-source post (``POST`` with any-source set):

#. In firmware mode the post is referred (``FIRMWARE_MODE``).
#. With unexpected messages held, the post is referred (``WILDCARD_UNEXPECTED``).
#. With the wildcard row full, the post is referred (``WILDCARD_FULL``).
#. The counter window is checked as for a post (``COUNTER_WINDOW``).
#. Otherwise ``{valid, any-tag, p, s, t, h}`` is appended to the wildcard row, and
   the posting counter, posted quadrant ``q`` and the wildcard count are
   incremented.

Firmware mode and flush
-----------------------

A referral with reason 1 to 4, a ``FLUSH`` packet and a refused ``RESUME`` set
firmware mode and flush pending. The slice then sends every entry that it holds
for the communicator, one entry per pass through the remove-and-compact path, as
referrals with reason ``FLUSH_ENTRY`` and kind 2, 3 or 4, followed by one referral
of kind 5 with reason ``FLUSH_DONE``. A flush makes ``SLOTS`` passes over each of
the nine rows (posted buckets 0 to 3, unexpected buckets 0 to 3, wildcard row)
and one flush-done pass, row by row in that order, ``SLOTS`` passes on each row.
A pass removes slot 0 of its row when it is valid and sends nothing otherwise. Each removal decrements the counts as a match does, so
after the flush every count of the communicator is zero. The counters keep their
values.

Referrals of the communicator's later operations may come between its flush
entries. Firmware must take every entry up to the flush-done referral before it
matches those operations. Flush passes of
different communicators, and their order against other communicators'
operations, are free. Flush passes are given priority at issue over new
operations.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - packet
     - accepted when
     - effect when accepted
     - otherwise
   * - ``FLUSH``
     - no flush pending
     - firmware mode and a flush; no referral of the packet itself
     - referred (kind 1, ``CONFIG_REFUSED``)
   * - ``RESTORE``
     - firmware mode, no flush pending, queue 0 to 2, the row not full
     - appends ``{valid, any-tag, counter, source, tag, handle}`` to posted or
       unexpected bucket or to the wildcard row; the quadrant
       count of the counter (posted quadrants for queues 0 and 2, arrival
       quadrants for queue 1) and for queue 2 the wildcard count are incremented;
       no referral
     - referred (kind 1, ``CONFIG_REFUSED``)
   * - ``COUNTER_LOAD``
     - firmware mode, no flush pending
     - sets the posting counter and the arrival counter; no referral
     - referred (kind 1, ``CONFIG_REFUSED``)
   * - ``RESUME``
     - firmware mode, no flush pending, probe mark set and sequence number equal
       to the communicator's
     - clears firmware mode and the probe mark; no referral
     - in firmware mode: referred (kind 1, ``RESUME_REFUSED``), then a flush;
       in hardware mode: referred (kind 1, ``CONFIG_REFUSED``)
   * - ``PROBE``
     - always
     - sets the probe mark; referred (kind 1, ``PROBE``); in firmware mode
       with no flush pending, starts the slice's resume hold when the hold is
       idle
     - none

Firmware restores the entries of one row in counter order, so the row stays in
posting order. To resume, firmware sends ``PROBE``, waits for its referral, sends
its restores and counter load and then ``RESUME`` with the sequence number that
the probe's referral carried. Any referral of the communicator after the probe
clears the mark, so the resume is then refused even when the 8-bit sequence
number has wrapped to the same value. A ``RESUME`` refused while a flush is
pending starts no second flush, and the pending flush's flush-done follows the
refusal. After a refused resume firmware discards its copies of the restored
entries and rebuilds its state from every entry up to the next flush-done,
including entries that came before the refusal.

Each slice has one resume hold, so that a communicator can resume while its
traffic continues. A ``PROBE`` that starts the hold makes its communicator the
hold's owner. While the hold holds, every arrival, post and wildcard post of the
owner is kept aside in its order and has no other effect, so no result or
referral is sent for it and the communicator's state, its sequence number and
probe mark included, stays as the probe left it. The owner's configuration
packets are not held and take effect in their order. The hold stops holding at
the first of these events:

* the owner's ``RESUME`` is resolved, accepted or refused;
* another operation of the owner is referred or starts a flush;
* 36 operations are held;
* 1,024 cycles have passed since the ``PROBE`` was resolved.

The held operations are then handled in their order, ahead of the owner's
later operations, configuration packets included, by the checks of Operations
in the mode that the communicator has at that time. After an accepted ``RESUME`` they are matched or
stored. Otherwise they are referred (``FIRMWARE_MODE``) after the referral of
the event that stopped the hold, and may come between the entries of a flush
that it started. The owner's operations that follow a ``RESUME``, ``FLUSH``,
``PROBE`` or reserved opcode that stops the hold are not held: with operations
held they wait until those have been handled, and with nothing held they are
handled at once. Only when the hold stops by its limit, its time-out or a
referred restore can up to four of the owner's operations that follow that
event be held as well, behind the others. The hold is idle again once every
held operation has been handled. A ``PROBE`` while the hold is not idle, and a ``PROBE`` in hardware
mode or with a flush pending, start no hold, and that communicator resumes only
if none of its operations is referred between its probe and its resume. With
the hold, a resume is accepted at the first attempt when at most 35 arrivals
and posts of the communicator reach its slice between the ``PROBE`` and the
``RESUME`` and firmware sends the ``RESUME`` within about 1,000 cycles of the
probe's referral.

Resets
------

``rst_n`` is synchronous and active low. It must be held low for at least two
rising edges of ``clk``. The reset is registered twice in the spine and once more
in each slice, so the slices leave reset one cycle after the spine, and two edges
are needed for the spine and the slices to be in reset together.

The reset starts at the first rising edge at which ``rst_n`` is sampled low.
From that edge on, ``hdr_ready``, ``cmd_ready``, ``res_valid`` and ``ref_valid``
are low, so no transfer happens while the logic is in reset. Operations accepted
at that edge or earlier are lost, and no result or referral is transferred after
it. These four outputs are registered, because a path from the ``rst_n`` pin
through to a ready pin would not fit in the two port budgets.

After ``rst_n`` rises, each slice writes every row of its banks invalid (128
cycles) and then returns its input credits. ``hdr_ready`` and ``cmd_ready`` stay
low until every slice has done so, and they are first high at the 138th rising
edge after the first one that samples ``rst_n`` high. All per-communicator state
takes its reset value. From the end of the bank clear, a port that holds no
operation has its ready high.

Latency and rate
----------------

With no other traffic and ``res_ready`` high, a header that matches a posted
receive gives its result 12 cycles after it is accepted: the result transfers
at the twelfth rising edge after the one that accepted the header. A post that
matches an unexpected message gives its result, and a referred operation its
referral, at the twelfth rising edge after the one that accepted it. An
operation kept by a resume hold gives its result or referral after the hold
stops holding, and an operation of the hold's owner that follows the event that
stops it waits until the held operations have been handled; with nothing held
it keeps these latencies. Operations
on one bucket issue at most once every two cycles. Other operations of a slice
issue once a cycle.

The ports take one header and one command a cycle. The rate holds for
operations that are matched or stored. Referrals share the referral stream's
one record a cycle, so while every operation is referred the two ports take one
operation a cycle between them.

Slice interface
---------------

``tmu_slice`` exchanges operations, results and referrals with the spine on
registered, credit-based links.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; reset from the spine's second reset register
   * - ``op_valid``, ``op_data``
     - in
     - 1, 81
     - operation from the spine's launch register
   * - ``op_credit``
     - out
     - 1
     - one pulse for each input FIFO entry freed
   * - ``res_valid``, ``res_data``
     - out
     - 1, 48
     - result record, as at the top
   * - ``res_credit``
     - in
     - 1
     - one pulse for each spine result buffer entry freed
   * - ``ref_valid``, ``ref_data``
     - out
     - 1, 96
     - referral record, as at the top
   * - ``ref_credit``
     - in
     - 1
     - one pulse for each spine referral buffer entry freed
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` tied low in the RTL

``op_data[79:0]`` is the command record. For a header the spine sets
``op_data[80]`` and places the header's fields at their command positions
(handle ``[25:12]``, tag ``[41:26]``, source ``[57:42]``, communicator ``[11:4]``),
with every other bit zero.

The slice's input FIFO has 4 entries. The spine starts with no credits after
reset and the slice returns its 4 credits, one a cycle, when its bank clear
ends. ``op_credit`` is high at the 130th to 133rd rising edges after the first
one that samples the slice's ``rst_n`` high.
The spine holds 8 result entries and 8 referral entries for each slice, and the
slice starts with 8 credits of each. The slice issues an operation only when it
holds a result credit and a referral credit, and it takes one of each at issue.
A credit that its operation did not use is returned inside the slice when the
operation is resolved.

Within a slice, an operation that would issue in the cycle after an older
operation of the same communicator is held for one cycle when the two use the
same bucket row, or when the younger uses the wildcard row and the older may
change it. Arrivals, posts with a source, posted and unexpected restores and
flush passes over a bucket use that bucket's row. Arrivals, wildcard posts,
wildcard restores and wildcard flush passes use the wildcard row. Wildcard posts,
wildcard restores and wildcard flush passes may change it, and so may an arrival
while its communicator holds wildcard entries: when its wildcard count is nonzero
or one of its wildcard posts or wildcard restores is between issue and resolve.
