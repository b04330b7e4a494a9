Ordering protocol
=================

Each partition keeps its beat of every cell in an SRAM that three agents write: the window scheduler (cell writes,
through two staging registers and the write queue), the scrubber (corrections and column-parity repairs) and the zero
sweep. Reads see the SRAM through the queue forwarding mux. The rules that keep these writers apart and keep the column
parity exact are the block's ordering protocol. We checked them with two Murphi models before the partition RTL was
written, and brought the models in line with the scheduler once a write no longer waited for a read. Both are run by
``make model`` with rumur, outside CI.

The models
----------

``model/pbuf_messages.m`` follows the commands on the partition ports. The top sends ``cmd_stage``, ``cmd_write``,
``cmd_read``, ``cmd_scrub``, ``cmd_reread``, ``cmd_correct``, ``cmd_repair`` and ``cmd_hold`` one cycle ahead of the
operation, and reads ``wq_full`` and ``rd_data``. The partition asserts on every command that its state does not
expect. Column parity is left out, so the scrubber's decision at the end of a group is free, and a correction must
rewrite a row with the value that the row already holds. The egress consumer may refuse a cell in any cycle, which
the top must announce with ``cmd_hold`` one cycle ahead. The model lets the top raise ``cmd_hold`` even when a scrub
read or a re-read is in flight, which the RTL avoids by deferring such a read (Microarchitecture, Scrubber). The hold
then drops that result, the top learns of it, and the scrubber scans the group again from its first row or issues the
re-read again.

``model/pbuf_pipeline.m`` follows one partition cycle by cycle: the command registers, two staging registers, a write
queue of two entries with forwarding of the newest entry, the SRAM output (unknown after a write, and any use of it is
an error), the column read-modify-write (old parity XOR old data XOR new data), the scrub accumulator with the fold of
writes that land after their row was accumulated, column repair in slot 2, and the correction path with its cancel. The
top is reduced to the ingress beat counter with its two-cycle path to the partition, the commit and write issue, one
outstanding read request, the scrubber and the row-parity store. The other three partitions hold zero, so the row
syndrome is this partition's bit XOR the row-parity bit. A bit flip can hit either row or the column-parity word
between scrub passes, one at a time.

The scheduler of the pipeline model follows the RTL's ordering. A write is issued in the next slot-3 cycle whatever
the reads do. A read waits for a write to its row committed no later than its acceptance, and for nothing else but a
credit, which it may wait for in any window for as long as the checker likes. That stands for older reads in the
request list and for ``out_ready`` held low. The sender keeps the row reuse rule of the Interface specification
(Reads and egress), so no new cell for row A starts while a read of A waits. A scrub or re-read result may be lost in
any window, as a full check register loses it, and the scrubber then scans the group again or repeats the re-read.
The column accumulator still takes the SRAM output of a lost scrub read, as in the RTL.

Both models use one group of two rows, one data bit, a queue of two entries (``WQ_DEPTH`` is 2 in the RTL) and the
partition at beat index 0 (its beat arrives earliest before the commit) or 3 (it arrives after the commit). Ingress,
read requests and scrub reads are free in every cycle, within the row reuse rule, so every scrub interval from the
minimum of four cycles up is covered.

Results
-------

Run with ``make -C model`` (rumur 2025.02.02, two threads, gcc -O2 -mcx16) on a machine shared with other jobs, so
the times vary by some tens of percent from run to run.

.. list-table::
   :header-rows: 1

   * - model
     - property
     - result
   * - both
     - a staged beat, a queue entry and a read result are never overwritten or dropped (every unexpected command is an
       assertion)
     - holds
   * - both
     - writes land in the order of their ``cmd_write``
     - holds
   * - both
     - a correction writes back exactly the row's last landed cell, and only while the row holds a flipped bit
     - holds
   * - messages
     - an egress read returns the cell of the last ``cmd_write`` driven before its ``cmd_read``
     - holds
   * - messages
     - a scrub or re-read result that ``cmd_hold`` drops is never used, and the scrubber scans the group again or
       repeats the re-read
     - holds
   * - pipeline
     - a read accepted in cycle t returns the last cell committed by cycle t, or the cell for its row in assembly in
       cycle t, or its row holds a flipped bit (then ``out_error`` is raised). It never returns a cell that started
       after it.
     - holds
   * - pipeline
     - a read that no credit holds back is issued (``cmd_read``) by cycle t+8, so its first beat is valid by cycle
       t+13
     - holds
   * - pipeline
     - the column parity equals the XOR of the rows' last landed cells, except for a pending flip or the stray bit that
       an overwritten flip leaves
     - holds
   * - pipeline
     - the column check fails exactly when an error is pending, under any traffic (no false or missed error)
     - holds
   * - pipeline
     - a flagged row always comes with a failed column check (no uncorrectable group from a single error)
     - holds
   * - both
     - no deadlock: a group decision with its re-reads, corrections and repair ends within 24 cycles of the last lost
       result, not counting cycles in which an egress cell waits in ``rd_data``, and ``wq_full`` falls within 8
       cycles
     - holds

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - messages
     - 3,361,540
     - 17,966,830
     - 117 s
   * - pipeline
     - 17,829,588
     - 68,497,316
     - 212 s (1.1 GB)

Deadlock is checked as bounded response, because the clock rule is always enabled, and rumur's ``liveness`` proof was
far too slow for these state counts (a few thousand states proved per second). A read that waits for an older write
is released by that write's ``cmd_write``, which the scheduler drives in the next slot 3 without condition, and the
latency bound above covers it. Egress under ``out_ready`` held low is unbounded by design and is not checked, and
neither is the scrubber's progress while its results keep being lost. The Specification gives the RTL's bound
(Scrubbing and correction).

Decisions
---------

The partition ports leave the following open. The models take them as stated, and the RTL must do the same.

* Cycle numbering. The top drives a command in cycle P, the partition registers it at the end of P, and the SRAM
  operates in P+1. Ingress accepts beat k in cycle a, the ingress register holds it in a+1, and the broadcast register
  drives ``cmd_stage`` in a+2. The fourth beat commits in cycle c, and ``cmd_write`` is driven in the first slot-3
  cycle from c+1 on, so the write lands (slot 1) 3 to 6 cycles after the commit.
* The staged beat is taken in slot 1, not when ``cmd_write`` is registered. Partition 3 gets ``cmd_write`` in c+1 when
  c+1 is slot 3, and its beat only in c+2, so it must accept ``cmd_write`` with no beat staged yet.
* With the queue not empty, slot 0 reads the old data and column-parity word of the queue head's row, not of
  ``cmd_addr``. The partition writes its queue head on its own in a window that has no ``cmd_write`` and no
  ``cmd_correct``.
* A ``cmd_correct`` in slot 1 discards the slot-0 old data. The displaced write joins the queue and reads its old data
  again in its own window. The queue head is not written in that window.
* ``wq_full`` changes only at the end of slot 1. The top uses it combinationally in the slot-0 cycle in which it would
  drive ``cmd_correct``.
* The accumulator takes a row's scrub data at the end of the slot-0 cycle after the read, and a row counts as
  accumulated from then on. A write landing in slot 1 of the same window as the row's scrub read is read by it and is
  not folded.
* A correction is not folded into the accumulator, because its row's old data is never read. A repair therefore never
  follows a correction in the same pass, which the decision table already gives.
* Forwarding compares the read address with the queue in the cycle that loads ``rd_data`` (slot 3 for an egress read,
  slot 0 for a scrub read). The queue changes only in slot 1, so the result is the same as at the SRAM read.
* The read request register adds one cycle, so ``cmd_read`` is driven in the first slot-1 cycle from t+2 on, as in the
  plan's read pipeline.

Counterexamples and fixes
-------------------------

Each line undoes one fix in a model, or drops the sender's row reuse rule (P5), and is run again by ``make model``,
which fails unless the model still reports the error. Cycles count from 0 at a slot-0 cycle after the zero sweep. Slot numbers are the top's slot counter. A bench sees
the same sequence with the cycle offsets kept and the window phase swept over all four values.

.. list-table::
   :header-rows: 1

   * - #
     - sequence
     - failure
     - fix
   * - P1
     - Read of row A accepted in cycle 0 (slot 0), in the same cycle as beat 0 of a cell to row A, which commits with
       beat 3 in cycle 4. The read's first ``cmd_read`` slot is cycle 5. The scheduler holds it there because a write
       to A is pending, drives ``cmd_write`` in cycle 7, and could drive ``cmd_read`` only in cycle 9.
     - the read is not issued by cycle 8, so its first beat would come 14 cycles after acceptance. When the plan was
       checked, the read also returned the new cell, which the Interface specification now allows for a cell in
       assembly. A sender that broke the row reuse rule could hold the read for ever with a stream of writes to A.
     - The read waits only for a write committed no later than its own acceptance. The request records this when it is
       accepted and clears it at that write's ``cmd_write``.
   * - P2
     - A flip in row 0. ``cmd_scrub`` of rows 0 and 1 in cycles 2 and 6 flags row 0. A cell to row 0 commits in cycle 10,
       the cycle in which ``cmd_reread`` of row 0 is driven. Its ``cmd_write`` is in cycle 11, and it lands in cycle 13,
       after the re-read in cycle 11. ``cmd_correct`` in cycle 16 writes the re-read beat XOR syndrome back in cycle 17.
     - the old cell overwrites the new one (design review R5), because the commit is not later than the re-read. The
       model stops at the first symptom, a correction of a row that no longer holds an error.
     - Cancel on ``cmd_write`` to the row, not on the commit (see P3).
   * - P3
     - A flip in row 0. ``cmd_scrub`` of row 0 in cycle 2 flags it. A cell to row 0 commits in cycle 6, ``cmd_write``
       in cycle 7 lands in cycle 9. ``cmd_reread`` in cycle 10 sees the new cell with a zero syndrome, and
       ``cmd_correct`` in cycle 16 writes it again.
     - a correction with no error to correct. It is counted, and the stray column-parity bit that the write left is
       repaired and counted again in the next pass (two counts for one flip). With a third queue entry the re-read can
       also return a queued cell, and the correction then lands ahead of older queued writes and leaves a wrong
       column-parity word.
     - Cancel a correction if the scheduler drove ``cmd_write`` to the row at any time after the ``cmd_scrub`` that
       flagged it. The write removed the flipped bit, and its stray parity bit is repaired in the next pass.
   * - P4
     - A flip in row 0, flagged as in P2, ``cmd_reread`` in cycle 10, correction ready in cycle 13. Beat 0 of a cell is
       accepted in cycle 14 (slot 2), so partition 0 gets ``cmd_stage`` in cycle 16, the slot-0 cycle in which
       ``cmd_correct`` is driven.
     - ``cmd_stage`` and ``cmd_correct`` both need ``wr_data``
     - ``in_ready`` is low in the slot-2 cycle two cycles before each slot-0 cycle in which a correction may be driven.
       This is the single-cycle ingress stall of the Ingress section.
   * - P5
     - Read of row A accepted in cycle 2 (slot 2). Beat 0 of a new cell for A is accepted in cycle 3, against the row
       reuse rule, and its beat 3 in cycle 6. In cycle 5, the read's first ``cmd_read`` slot, it waits for a credit.
       ``cmd_write`` in cycle 7 lands in cycle 9, and ``cmd_read`` in cycle 9 reads the new cell, which reaches the top
       in cycle 12.
     - a read returns a cell written after it
     - None in the slice, which never holds a write back for a read (design review R18). The sender keeps the row
       reuse rule. The scheduler first made the write wait for the read, which stalled ingress for as long as
       ``out_ready`` stayed low.
   * - M1
     - ``cmd_read`` in cycle 1 (slot 1), ``cmd_scrub`` in cycle 2 with ``cmd_hold`` low. In cycle 3 the top sees that
       its check register cannot take the egress cell in cycle 4 and drives ``cmd_hold``. The hold keeps the egress
       cell and drops the scrub result that loads at the end of cycle 4.
     - a scrub read result is lost, and the scrubber would take whatever ``rd_data`` holds for it
     - The top marks every result that a hold drops, or that the check register cannot take, as lost. The scrubber
       scans the group again from its first row, or issues a lost re-read again. The plan ruled out ``cmd_hold`` in the
       slot-3 cycle after a scrub read instead, which stops scrubbing under sustained reads. The RTL defers a scrub
       read that this window's egress cell could block and then gives it a window without an egress read, so it
       never drives ``cmd_hold`` after one, and a result that a later stall keeps out of the check register is marked
       lost.

P2 and P4 also fail in the message model (P2 as "correction overwrites a different cell"). P3 does not, because that
model has no flips, so rewriting a freshly written row with its own value is harmless there. Its third-entry case
cannot occur with two entries either, because ``cmd_correct`` waits while ``wq_full`` is high and the queued write lands
first. P5 shows what the row reuse rule buys. With the rule kept by the sender, a write need not wait for a read.

Each run changes one constant of the model and must stop on the message given. The states explored before the stop
vary a little from run to run with the timing of the two threads.

.. list-table::
   :header-rows: 1

   * - #
     - model and constant
     - message
     - states
     - time
   * - P1
     - pipeline, ``HOLD_OLDER_ONLY`` false
     - read issued too late for the latency bound
     - 109,120
     - 0 s
   * - P2
     - pipeline, ``CANCEL_RULE`` 0
     - correction of a row that holds no error
     - 1,912,273
     - 18 s
   * - P2
     - messages, ``CANCEL_RULE`` 0
     - correction overwrites a different cell
     - 335,530
     - 12 s
   * - P3
     - pipeline, ``CANCEL_RULE`` 1
     - correction of a row that holds no error
     - 2,165,647
     - 20 s
   * - P4
     - pipeline, ``STALL_FOR_CORRECT`` false
     - cmd_stage and cmd_correct share wr_data
     - 1,911,733
     - 17 s
   * - P4
     - messages, ``STALL_FOR_CORRECT`` false
     - cmd_stage and cmd_correct share wr_data
     - 425,081
     - 14 s
   * - P5
     - pipeline, ``REUSE_RULE`` false
     - read returns a cell written after it
     - 800,345
     - 6 s
   * - M1
     - messages, ``DROP_RESCAN`` false
     - read result dropped by cmd_hold
     - 387
     - 0 s

Changes to the partition ports
------------------------------

The following sentences of the interface are wrong or too loose, and the models pass with the replacement.

* Reads and egress: "A write whose fourth beat is accepted after cycle t is not seen" cannot hold, because a write
  committed just after a read can land before the read's slot 2. The Interface now lets a read return a cell that was
  in assembly when it was accepted, and asks the sender for the row reuse rule, so that no later cell can reach a
  read that waits.
* Scrubbing and correction: "cancelled ... if a cell is committed to the same row after the row was read again" lets P2
  through. Replace it by: cancelled if a write to the same row lands after the scrub read that flagged the row. At the
  ports this is any ``cmd_write`` to the row driven after that ``cmd_scrub`` and before the ``cmd_correct``.
* ``cmd_write``: the beat is the oldest one staged by the end of the slot-0 cycle, and it may arrive one cycle after
  ``cmd_write``.
* ``cmd_correct``: never in the same cycle as ``cmd_stage``, because both use ``wr_data``.
* ``cmd_hold``: may be high in the slot-3 cycle after a ``cmd_scrub`` or ``cmd_reread``. It then drops that result,
  and the top treats the result as lost.
* ``wq_full``: changes only at the end of a slot-1 cycle.

Limits of the models
--------------------

The models leave out the zero sweep, ``cmd_inject`` (a flip stands in for it, so the accumulator's fold of a write
without its injected bit is not checked), the row-parity store's own column parity and corrections, partitions other
than the one modelled, ``FAIL_MASK``, and reset. The group dropped with its corrections while FAIL_MASK is set is
therefore left to the bench (design review R16), and so is the window that a row-parity correction takes from a cell
write, which is the one case in which the RTL has two writes pending. Groups have two rows instead of four and data
one bit, so a wrong value is found only when the two candidate values differ, which the checker explores. The queue
has two entries, which is the depth built (``WQ_DEPTH`` 2), so the third-entry case of P3 applies only to a deeper
queue and is argued, not checked. Flips happen only between scrub passes and one at a time. Only partitions 0 and 3
are modelled, as they bound the staging timing.

The pipeline model has one outstanding read, not the request list of three, and no credit counter. Its read may wait
for a credit in any window, which covers every delay that older reads and ``out_ready`` can cause but not the credit
count itself, so the egress credits are not checked here. The message model has one egress cell in flight and no
read acceptance, because it drives ``cmd_read`` at once. The ordering at acceptance (a write never waits for a read,
the read waits for older writes, the row reuse rule) is thus checked in the pipeline model alone. Neither model has
the top's check register. A scrub result that the check register cannot take (design review R17) appears in the
message model only as a result dropped by ``cmd_hold``, and the pipeline model loses results in any window, more often
than the RTL can.

The row reuse rule counts from the read's first beat on ``out_data``, which the models do not have. The model's sender
may start a new cell for the row once the top has taken the read's data from ``rd_data``, two cycles before that beat
can appear, so it is a little looser than the rule. The rule's release when a core reset discards a read is not
modelled.

Two differences from the RTL are abstracted. The model reports ``col_err`` in the cycle in which the read output
register takes the group's last row, and the RTL one cycle later, because its compare is split over two cycles. The
group decision falls in the same cycle in both, so the model's orders of decision, repair and next scrub read still
hold. The model drives ``cmd_write`` in the first slot-3 cycle from c+1 on, as the Decisions above state, while the RTL
scheduler sees the commit one cycle after the fourth beat and drives it from c+2 on (Microarchitecture, Staging
timing). A write lands 3 to 6 cycles after its commit in the model and 4 to 7 in the RTL, with read paths of the same
length. The worst read, held by its own cell, thus has its first beat at t+11 in the model and at t+12 in the
Specification, and the latency bound has one cycle more margin in the model than in the RTL. The ordering checks do
not rest on this, because a held read is released by the write's ``cmd_write`` in both.

Bench tests
-----------

Every counterexample above is a directed bench test at the slice ports, swept over the four window phases:

* P1 (``+test=ordering``): a read of row A, then the fourth beat of a write to A at offsets of -2 to +9 cycles. Offsets
  up to 0 return the new cell, and 1 to 3 either. From offset 4 on the cell's first beat would follow the read, so the
  sender holds it under the row reuse rule until the read's first beat has appeared, and the read returns the old
  cell.
* P2 and P3: an injected error in one partition's row, then a write to the same row with its fourth beat in each cycle
  from 8 cycles before the flagging scrub read to the correction, at the shortest scrub interval. Every read returns the
  last cell, CORR_COUNT ends at exactly 1 after the next pass, and UNCORR_COUNT stays 0.
* P4: a correction during back-to-back ingress. Every cell reads back, and ``in_ready`` falls for single cycles only.
* P5 (``+test=rowreuse``): reads held back by ``out_ready`` low, in bursts or at random, while the sender rewrites their
  rows as early as the row reuse rule allows. No read returns the cell that rewrote its row. With ``+reuse_break=1``
  one rewrite breaks the rule, and the run must fail.
* M1: ``out_ready`` low for one to eight cycles at every phase while the scrubber runs at the shortest interval, with an
  injected error. No cell is lost, and the error is corrected. ``+test=scrubhold`` pulls ``out_ready`` low at 40 points
  across a group's scan, re-read and correction, with an injected error, so that holds drop the group's scrub results
  and the scrubber scans it again.
