Moncalieri-TMU design review
============================

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it. A second review of the plan found five
more cases. A case found after release 1.1, in which a communicator under
continuous traffic cannot resume, is in the third table with its fix, and so
is a case of the hold itself found after that fix. Each row below gives the failing case, its severity, the fix that
the Moncalieri-TMU specification or the Moncalieri-TMU interface now gives, and
the test or run that covers it.
Bench runs are named by their plusargs. The pipeline and message models are the
two Murphi models run by ``make model``. This table does not record whether
those runs pass. Their results are kept with the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - An arrival removes posted slot 0, and an arrival with the same source
       and tag issues three cycles later. Its bank read comes before the first
       write lands, so one receive gives two results. A spacing of four fails
       the same way.
     - high
     - The rows of the last three operations are kept in the write register
       and two history registers and forwarded newest first.
     - pipeline model at spacings 1 to 5, ``+test=forwarding``
   * - Sources 1 and 5 share bucket 1. A post for source 5 took a held message
       from source 1, because only the tag was compared.
     - high
     - A post matches on source, and on tag or its any-tag flag, in every
       queue.
     - ``+test=matching`` (sources 1 and 5 in each queue), on the frozen and
       the ECO design
   * - With no operation in P3 during reset, the gate of the per-communicator
       registers stays closed, so firmware mode and held counts survive reset
       and are unknown after power-up.
     - high
     - The reset is ORed into every clock gate's enable.
     - ``+test=reset`` (mid-traffic, a communicator in firmware mode), the
       four-state Icarus simulation
   * - A header is referred one cycle before a resume reaches the slice, and a
       later header matches a receive ahead of it. A flush also had no visible
       end, and no packet could give entries back.
     - high
     - Every referral carries the communicator's 8-bit sequence number, a
       flush ends with a flush-done referral, ``RESTORE`` writes entries back,
       and ``RESUME`` is accepted only with an equal sequence number.
     - message model, ``+test=firmware`` (resume accepted, refused and racing
       a referral)
   * - An unexpected entry is held at counter 0x0100 while 33,000 arrivals pass,
       and one held at 0x81E8 is then ordered first by firmware. A single
       lower bound for posts referred a communicator that always keeps
       receives posted once every 2^15 posts.
     - high
     - Both counters keep four quadrant counts of held entries, and an
       operation in quadrant q is referred while quadrant q+1 or q+2 holds an
       entry.
     - ``+test=counters``
   * - A flush pass could send up to four referrals in one cycle onto a stream
       that carries one.
     - medium
     - A flush removes one entry per pass through the remove-and-compact path,
       so each pass needs one referral credit.
     - ``+test=full`` (flush of a full communicator), ``+test=stalls``
   * - With one active communicator per slice, holding every operation of a
       communicator behind the previous one gave exactly the offered 0.5
       operations a cycle and no margin.
     - medium
     - Only operations on one row, and wildcard users behind a wildcard
       change, are held. Per-communicator state is read and written in P3.
     - ``+test=workload`` (second mix), ``FIGURE ingress_mops`` of at least
       800
   * - At about 4 W/mm2 a 50 um feed pitch drops 2.3 to 3% in the top grid
       alone, and wide M6 bands take the slice over its share.
     - medium
     - The split is 0.6% slice and 1.4% top. The specification derives the
       35 um feed pitch and the strap widths, and the bands are five, each
       11 um high.
     - ``ir`` check of each level, the integration notes' feed pitch
   * - The M6 reservation stopped at the spine, and a stock abstract would show
       all of M6 blocked.
     - medium
     - The top blocks the bands across its whole width, and the hand-off LEF
       shows them open.
     - the project's floorplan check of the reserved M6 share over every slice
       and the spine, a read of the shipped LEF
   * - A 25 fF macro clock pin behind ``ICGx1`` sees about 190 ps of slew
       against the limit of 60 ps.
     - medium
     - Each macro clock pin has its own ``ICGx5``.
     - ``clocks`` check of each level
   * - The plan's flops and cells need about 4,000 um2, which fills 55% of
       107 x 160 um.
     - medium
     - The outline is about 110 x 165 um (109.08 x 163.62 um planned), with
       channels sized for the macros' hold buffers, in a die of about
       262 x 340 um.
     - utilization at the floorplan, from the project's floorplan check
   * - The latency table had no register for the spine's capture of slice
       records.
     - medium
     - The return buffers capture straight from the slice pins, so the count
       stays 12, and every wire stage added is entered in it.
     - ``+test=idle``, ``FIGURE idle_latency_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Two wildcard posts of one communicator issue back to back. Only an
       arrival was held behind a wildcard change, so the younger post works
       from the empty row, both take slot 0 and a receive is lost. A wildcard
       post after an arrival's wildcard removal, and wildcard restores and
       flush passes, have the same gap.
     - high
     - Every younger operation that uses the wildcard row is held behind an
       older one that may change it (Moncalieri-TMU interface, Slice
       interface).
     - ``+test=forwarding`` (two wildcard posts back to back, a removal then a
       wildcard post), pipeline model
   * - A wildcard post is in P3 when the second of two arrivals is considered,
       and the wildcard count still reads zero. The first arrival is not seen
       as able to change the row, and both arrivals match the one wildcard
       receive.
     - high
     - An arrival may change the wildcard row while the count is nonzero or
       one of its communicator's wildcard posts or restores is between issue
       and resolve (Moncalieri-TMU interface, Slice interface).
     - ``+test=forwarding`` (a wildcard post, then two arrivals at spacings 2
       and 1), pipeline model
   * - 256 referrals between a resume and its arrival at the slice bring the
       8-bit sequence number back to the same value, so a stale resume is
       accepted.
     - high
     - ``PROBE`` sets a probe mark, every later referral clears it, and
       ``RESUME`` is accepted only with the mark set (Moncalieri-TMU interface,
       Configuration packets).
     - ``+test=firmware`` (wrap after 256 referrals), message model
   * - A resume is refused after a restore. The restored entry stays in the
       slice with no way to remove it, and matches a second message after the
       next resume.
     - high
     - A refused resume is referred with ``RESUME_REFUSED`` and starts a full
       flush that ends in flush-done. Firmware discards its copies of the
       restored entries and rebuilds from the flush.
     - ``+test=firmware`` (refused resume followed by flush)
   * - A post for a full slice queue waits at the head of the command skid
       buffer, with a wildcard post of communicator 0 behind it. A header of
       communicator 0 accepted one cycle later passes through the empty header
       buffer and is stored as unexpected before the wildcard post.
     - high
     - A skid buffer entry leaves only after every older operation of its
       communicator on the other port, with the command first in a tie
       (Moncalieri-TMU interface, Dispatch).
     - ``+test=ordering``, the reference model, which follows port order

Resume under continuous traffic
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - failing case
     - severity
     - fix
     - covered by
   * - Communicator 144 is in firmware mode and takes a header every 8
       cycles. The header accepted with its ``PROBE`` is referred in the
       cycle after the probe's referral, which clears the probe mark, so the
       ``RESUME`` sent at once is refused and a flush follows. Every later
       attempt meets another header, so a communicator whose operations come
       closer together than the probe's round trip never leaves firmware
       mode. Four such communicators, one a slice, at full load then took
       under half of the ingress rate. The mark and the sequence number must
       still keep a resume from overtaking a referral, from matching after a
       wrap, and from leaving restored entries behind after a refusal.
     - high
     - A ``PROBE`` in firmware mode starts its slice's resume hold, which
       keeps the communicator's later arrivals and posts aside in order, with
       no referral, until its ``RESUME``, and then hands them on in the
       communicator's new mode ahead of its later operations, configuration
       packets included (Moncalieri-TMU interface, Configuration packets). The hold has 40 entries and stops at 36 operations or 1,024
       cycles (Moncalieri-TMU specification, Resume hold). Stalling the ports
       instead would deadlock, because the ``RESUME`` comes behind the
       communicator's own posts. The hold costs 1,175 um2 of cells a slice,
       which sets the slice and top outlines (same section).
     - message model (with and without the hold under continuous traffic),
       ``+test=firmware`` (the case above, the four communicators at full
       load, and each way the hold ends), the reference model's cases
   * - Communicator C of slice 2 resumes with nothing held and then takes a
       header and its matching post every 4 cycles. The header right behind
       the ``RESUME`` is appended to the hold although it follows the
       ``RESUME``, and each appended operation's replay catches the owner's
       next operation, because the input FIFO stops one cycle after an
       append: C's later results come up to 19 cycles after their
       operations instead of 12, and the hold never becomes idle, so communicator D of the same slice,
       probed 400 cycles later with one header between its ``PROBE`` and
       ``RESUME``, is refused and flushed.
     - high
     - The owner's operations that follow the event that stops the hold do
       not pass through the buffer: they wait at the head of the input FIFO
       while such a packet is in P0 to P3 with operations held, and after
       the stop until the held operations have issued again; with nothing
       held they follow at once and are not held (Moncalieri-TMU
       specification, Resume hold). Only a stop by the limit, the time-out or
       a referred restore can still hold up to four of them.
     - ``+test=firmware`` (hold_owner_stream: C's pairs 4 and 6 cycles apart,
       header or post first, with nothing or six pairs held, and D's resume
       400 cycles later)
