Ordering protocol
=================

Each partition keeps its beat of every cell in an SRAM that three agents write: the window scheduler (cell writes,
through two staging registers and the write queue), the scrubber (corrections and column-parity repairs) and the zero
sweep. Reads see the SRAM through the queue forwarding mux. The rules that keep these writers apart and keep the column
parity exact are the block's ordering protocol. We checked them with two Murphi models before the partition RTL was
written. Both are run by ``make model`` with rumur, outside CI.

The models
----------

``model/pbuf_messages.m`` follows the commands on the partition ports. The top sends ``cmd_stage``, ``cmd_write``,
``cmd_read``, ``cmd_scrub``, ``cmd_reread``, ``cmd_correct``, ``cmd_repair`` and ``cmd_hold`` one cycle ahead of the
operation, and reads ``wq_full`` and ``rd_data``. The partition asserts on every command that its state does not expect.
Column parity is left out, so the scrubber's decision at the end of a group is free, and a correction must rewrite a
row with the value that the row already holds. The egress consumer may refuse a cell in any cycle, which the top must
announce with ``cmd_hold`` one cycle ahead.

``model/pbuf_pipeline.m`` follows one partition cycle by cycle: the command registers, two staging registers, a write
queue of two entries with forwarding of the newest entry, the SRAM output (unknown after a write, and any use of it is
an error), the column read-modify-write (old parity XOR old data XOR new data), the scrub accumulator with the fold of
writes that land after their row was accumulated, column repair in slot 2, and the correction path with its cancel. The
top is reduced to the ingress beat counter with its two-cycle path to the partition, the commit and write issue, one
outstanding read request, the scrubber and the row-parity store. The other three partitions hold zero, so the row
syndrome is this partition's bit XOR the row-parity bit. A bit flip can hit either row or the column-parity word
between scrub passes, one at a time.

Both models use one group of two rows, one data bit, a queue of two entries (``WQ_DEPTH`` is 2 in the RTL) and the
partition at beat index 0 (its beat arrives earliest before the commit) or 3 (it arrives after the commit). Ingress,
read requests and scrub reads are free in every cycle, so every scrub interval from the minimum of four cycles up is
covered.

Results
-------

Run with ``make -C model`` (rumur 2025.02.02, two threads, gcc -O2 -mcx16).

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
   * - pipeline
     - a read accepted in cycle t returns the last cell committed by cycle t, or one committed in t+1 or t+2, or its
       row holds a flipped bit (then ``out_error`` is raised)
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
     - no deadlock: a group decision with its re-reads, corrections and repair ends within 24 cycles, and ``wq_full``
       falls within 8 cycles
     - holds

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - messages
     - 1,093,780
     - 5,856,358
     - 36 s
   * - pipeline
     - 15,306,596
     - 54,146,708
     - 144 s (1.0 GB)

Deadlock is checked as bounded response, because the clock rule is always enabled, and rumur's ``liveness`` proof
was far too slow for these state counts (a few thousand states proved per second). A read that waits for an older write is released by that write's
``cmd_write``, which the scheduler drives in the next slot 3 without condition, so it needs no bound of its own.
Egress under ``out_ready`` held low is unbounded by design and is not checked.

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

Each line undoes one fix in a model and is run again by ``make model``, which fails unless the model still reports the
error. Cycles count from 0 at a slot-0 cycle after the zero sweep. Slot numbers are the top's slot counter. A bench sees
the same sequence with the cycle offsets kept and the window phase swept over all four values.

.. list-table::
   :header-rows: 1

   * - #
     - sequence
     - failure
     - fix
   * - P1
     - Read of row A accepted in cycle 1 (slot 1). A cell to row A has its beat 0 accepted in the same cycle and commits
       with beat 3 in cycle 4, three cycles after the read. The scheduler holds the read because a write to A is
       pending, drives ``cmd_write`` in cycle 7, the write lands in cycle 9 and ``cmd_read`` is driven in cycle 9. The
       read returns the new cell.
     - a read returns a cell committed three cycles after it (and a stream of writes to one row, each committed in a
       slot-3 cycle, holds the read for ever)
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
   * - M1
     - ``cmd_read`` in cycle 1 (slot 1), ``cmd_scrub`` in cycle 2 with ``cmd_hold`` low. In cycle 3 the top sees that
       its check register cannot take the egress cell in cycle 4 and drives ``cmd_hold``. The hold keeps the egress
       cell and drops the scrub result that loads at the end of cycle 4.
     - a scrub read result is lost
     - A scrub or re-read driven in slot 2 rules out ``cmd_hold`` in the next slot-3 cycle. The scrubber issues it only
       when the egress path can take that window's cell without holding.

P2 and P4 also fail in the message model (P2 as "correction overwrites a different cell"). P3 does not, because that
model has no flips, so rewriting a freshly written row with its own value is harmless there. Its third-entry case
cannot occur with two entries either, because ``cmd_correct`` waits while ``wq_full`` is high and the queued write lands
first.

Changes to the partition ports
------------------------------

The following sentences of the interface are wrong or too loose, and the models pass with the replacement.

* Reads and egress: "A write whose fourth beat is accepted after cycle t is not seen" cannot hold, because a write
  committed just after a read can land before the read's slot 2. Replace it by: a write whose fourth beat is accepted in
  cycle t+1 or t+2 may or may not be seen, and one accepted in t+3 or later is not seen.
* Scrubbing and correction: "cancelled ... if a cell is committed to the same row after the row was read again" lets P2
  through. Replace it by: cancelled if a write to the same row lands after the scrub read that flagged the row. At the
  ports this is any ``cmd_write`` to the row driven after that ``cmd_scrub`` and before the ``cmd_correct``.
* ``cmd_write``: the beat is the oldest one staged by the end of the slot-0 cycle, and it may arrive one cycle after
  ``cmd_write``.
* ``cmd_correct``: never in the same cycle as ``cmd_stage``, because both use ``wr_data``.
* ``cmd_hold``: must not be high in the slot-3 cycle after a ``cmd_scrub`` or ``cmd_reread``, so the result of that read
  is never dropped.
* ``wq_full``: changes only at the end of a slot-1 cycle.

Limits of the models
--------------------

The models leave out the zero sweep, ``cmd_inject`` (a flip stands in for it), the row-parity store's own column
parity and corrections, partitions other than the one modelled, ``FAIL_MASK``, and reset. Groups have two rows instead
of four and data one bit, so a wrong value is found only when the two candidate values differ, which the checker
explores. The queue has two entries, which is the depth built (``WQ_DEPTH`` 2), so the third-entry case of P3 applies
only to a deeper queue and is argued, not checked. Flips happen only between
scrub passes and one at a time. The pipeline model allows one outstanding read and the message model one egress cell in
flight, so the egress credits are not checked here. Only partitions 0 and 3 are modelled, as they bound the staging
timing.

Two differences from the RTL are abstracted. The model reports ``col_err`` in the cycle in which the read output
register takes the group's last row, and the RTL one cycle later, because its compare is split over two cycles. The
group decision falls in the same cycle in both, so the model's orders of decision, repair and next scrub read still
hold. The model never raises ``cmd_hold`` after a scrub read (M1), while the RTL may, and then drops that scrub result
and reads the group again from its first row. That path is left to the bench, and no run has yet been shown to reach it.

Bench tests
-----------

Every counterexample above is a directed bench test at the slice ports, swept over the four window phases:

* P1: a read of row A, then the fourth beat of a write to A at offsets of -2 to +4 cycles. Offsets up to 0 return the
  new cell, 3 and more the old one, 1 and 2 either.
* P2 and P3: an injected error in one partition's row, then a write to the same row with its fourth beat in each cycle
  from 8 cycles before the flagging scrub read to the correction, at the shortest scrub interval. Every read returns the
  last cell, CORR_COUNT ends at exactly 1 after the next pass, and UNCORR_COUNT stays 0.
* P4: a correction during back-to-back ingress. Every cell reads back, and ``in_ready`` falls for single cycles only.
* M1: ``out_ready`` low for one to eight cycles at every phase while the scrubber runs at the shortest interval, with an
  injected error. No cell is lost, and the error is corrected.
