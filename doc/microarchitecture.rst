Microarchitecture
=================

This page describes the RTL as built: the registers of each unit, the cycle in which each step happens, and how
every hazard is resolved. It fills in the choices that the Interface specification leaves to the design. Cycle
numbers count core cycles. Slot numbers are those of the top's slot counter, which is the slot that the SRAM pins
carry in that cycle. A scheduler decision in a cycle of slot s loads the command registers at its end, the partition
pins carry the command in the next cycle, and the SRAMs perform the operation of slot s + 2 in the cycle after that.

.. list-table::
   :header-rows: 1

   * - decision in slot
     - command on the pins
     - operation (slot)
   * - 2
     - ``cmd_write`` or ``cmd_zero``
     - old-data read (0), write (1)
   * - 3
     - ``cmd_correct``
     - correction write (1)
   * - 0
     - ``cmd_read``, ``cmd_repair``
     - egress read, column-parity repair (2)
   * - 1
     - ``cmd_scrub`` or ``cmd_reread``
     - scrub or correction read (3)
   * - 2
     - ``cmd_hold``
     - keeps ``rd_data`` at the end of slot 0

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - contents
   * - ``pbuf_slice``
     - top
     - clocking, registers, core units, four partitions, row-parity store
   * - ``pbuf_bank``
     - ``u_bank_0`` to ``u_bank_3``
     - command registers, two staging registers, write queue, read output register, root clock gate
   * - ``pbuf_store``
     - ``u_store`` in each partition and in the row-parity store
     - 4 beat SRAMs, 2 column-parity SRAMs, read-modify-write, column accumulator and check
   * - ``pbuf_rowpar``
     - ``u_rowpar``
     - the row-parity store's command registers and read output register
   * - ``pbuf_ingress``
     - ``u_ingress``
     - port register, write bus, stage strobes, row-parity accumulator and its two registers
   * - ``pbuf_sched``
     - ``u_sched``
     - slot counter, write and read issue, zero sweep, credits, ready outputs, egress occupancy, command registers
   * - ``pbuf_scrub``
     - ``u_scrub``
     - scrub sequencing, corrections, repairs, counters, LAST_ERR, IRQ_STATUS, injection
   * - ``pbuf_check``
     - ``u_check``
     - check input registers, row syndrome, FAIL_MASK outcome, corrected word
   * - ``pbuf_egress``
     - ``u_egress``
     - serialiser

Partition
---------

The partition carries out one command per cycle and has no window state machine beyond a copy of the slot. Its
command registers capture every port at each edge of the gated clock. The staging registers capture ``wr_data``
on ``cmd_stage`` directly from the port, and a correction register captures it on ``cmd_correct``.

A write window runs as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - P
     - ``cmd_write`` and ``cmd_addr`` on the pins (slot 3)
   * - P + 1
     - slot 0: read of the old row and of its group's column-parity word. The row is the queue head's if the queue
       holds entries, else ``cmd_addr``. Second-phase registers take the write's address and injection bits.
   * - P + 2
     - slot 1: with ``cmd_correct``, the correction word is written without a column update and the committed beat
       joins the queue. Otherwise the queue head (or, with an empty queue, the oldest staged beat) is written, and
       the column-parity SRAMs take old parity XOR old beat XOR new beat straight from the SRAM outputs. The queue
       and staging registers change at the end of this cycle.

The oldest staged beat is read in slot 1, not when ``cmd_write`` is captured, because partition 3 receives its beat
one cycle after ``cmd_write`` when the commit falls just before a slot-3 cycle. With the queue not empty and no
``cmd_write``, the partition still runs slots 0 and 1 for its queue head, so the queue drains in every window
without a cell write or a correction. ``WQ_DEPTH`` is 2, the value that brings the placed slice nearest its planned size.

Queue forwarding compares ``cmd_addr`` with every valid entry in the read's own slot and registers the newest match.
The queue changes only at the end of slot 1, so the match still holds one cycle later, when ``rd_data`` loads either
that entry or the SRAM output. A queued beat is forwarded without its injected bit, which appears once it lands.

The column accumulator (``pbuf_store``) takes a scrub read at the end of the slot-0 cycle after the read. The first
row of a group (row 4g) replaces it, the others XOR into it, and the row counts as accumulated from then on. A write
that lands in slot 1 to an accumulated row of the accumulator's group XORs old beat and written beat into it,
the written beat without its injected bit. The row check has already passed that row, so a flip that only the column
check saw would be taken for a column-parity error, and its repair would turn a correctable error into one that reads
as uncorrectable in every later pass. Left out of this pass, the flip is found as a single error in the next one.
For the group's last row, the column-parity word is read in the same slot 3. In the slot-0 cycle
the accumulator, the row and the parity word meet in one XOR, and the OR of each 32-bit slice of the result is
registered (16 flops). In slot 1 the 16 slice results are ORed into the ``col_err`` register. We split the compare
because it starts at the SRAM outputs, which leave it about 640 ps at the slow corner, and the full 512-input OR took
732 ps of logic in the first placement of the slice. So ``col_err`` is valid two cycles after the scrub data, one
cycle after ``rd_data`` first holds the row. ``cmd_repair`` writes the accumulator into the word of its group in
slot 2. A correction is not folded, because its old row is never read; a repair never follows a correction in the
same group.

The root clock gate is open while ``bank_act`` is high or the partition has work of its own: a captured command, a
second-phase write, a read result to load, a scrub result, a column check in progress, ``col_err`` to clear, or a
queued write. The staging, correction, queue-entry, read output and accumulator banks have their own gates below it.
Every gate has ``scan_en`` as its test enable.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - a
     - beat k accepted (``in_valid`` and the registered ``in_ready``)
   * - a + 1
     - beat in the port register; row parity accumulates; on beat 3 the cell commits and its row parity enters the
       emptier of two registers
   * - a + 2
     - beat on the write bus with ``cmd_stage`` of partition k
   * - a + 3
     - beat in a staging register

``in_ready`` for the next cycle is high when all of these hold: the zero sweep has ended, no partition's ``wq_full``
(registered at the top) is high, the write bus is not reserved for a correction, and, if the next beat starts a cell,
at most one other cell has its write still to issue. The last rule keeps a partition from needing a third staging
register when a write is late. Nothing in the read path delays a write, so under full-rate ingress the rule only
acts while a row-parity correction takes a write window.

Staging timing
~~~~~~~~~~~~~~

Take cells back to back, cell 0 with beat k accepted in cycle k, so its fourth beat is accepted in cycle c = 3 and
the scheduler sees the commit in cycle 4. Beat k is on the write bus with ``cmd_stage`` in cycle k + 2 and enters a
staging register at the end of that cycle. The same beat of cell 2 enters at the end of cycle k + 10. The write of
cell 0 is decided in the first slot-2 cycle from cycle 4 on, ``cmd_write`` is on the pins one cycle later, the
partition reads the old row in slot 0 and writes in slot 1, at the end of cycle 3 + d.

.. list-table::
   :header-rows: 1

   * - slot of cycle 4
     - write decision
     - ``cmd_write`` on the pins
     - old-data read (slot 0)
     - write, end of cycle (d)
     - partition 0 register free before cell 2 arrives
     - row-parity register free before cell 2's word
   * - 2
     - 4
     - 5
     - 6
     - 7 (4)
     - 3 cycles
     - 5 cycles
   * - 1
     - 5
     - 6
     - 7
     - 8 (5)
     - 2 cycles
     - 4 cycles
   * - 0
     - 6
     - 7
     - 8
     - 9 (6)
     - 1 cycle
     - 3 cycles
   * - 3
     - 7
     - 8
     - 9
     - 10 (7)
     - same edge
     - 2 cycles

Partition k has k cycles more than partition 0. The row-parity word enters its register at the end of cycle 4 and
the word of cell 2 at the end of cycle 12. In the last phase partition 0 writes the beat of cell 0 at the end of
cycle 10, the same edge at which the beat of cell 2 enters. The SRAM samples the register's old value at that edge,
and with both registers full the new beat goes to the older one, whose write lands in that cycle, so two registers
are enough in every phase. A write that the row-parity correction delays by a window keeps ``in_ready`` low for the
first beat of cell 2 until the write of cell 0 is decided in cycle D. That beat is accepted in cycle D + 1 at the
earliest and enters staging at the end of D + 3, again the edge at which the write lands.

The write bus is one 512-bit register for all partitions. A correction word takes it for one cycle, so ``in_ready``
is low in the slot-2 cycle two cycles before each slot-0 cycle in which a correction may be driven.

Scheduler
---------

Writes. A commit is seen in the cycle after its fourth beat. Commits wait in a two-entry list and issue in order, one
per window, in a slot-2 decision. A commit seen in a slot-2 cycle can issue at once. A write lands 3 to 6 cycles after
its commit.

Reads. Accepted requests wait in a three-entry list and issue in order in slot-0 decisions while a credit is free.

.. list-table::
   :header-rows: 1

   * - cycle
     - step (read accepted in cycle 0, w = 0 to 3)
   * - 1
     - request list
   * - 1 + w
     - slot-0 decision
   * - 2 + w
     - ``cmd_read`` on the pins
   * - 3 + w
     - SRAM read (slot 2)
   * - 4 + w
     - SRAM output, loaded into ``rd_data``
   * - 5 + w
     - ``rd_data``; moved into the check register if it is empty
   * - 6 + w
     - check register; the serialiser takes the cell into register A once A is empty and owes no beat
   * - 7 + w
     - first beat on ``out_data``

Without contention the first beat is valid 7 to 10 cycles after acceptance. The workload run of the testbench reports
``read_latency_cycles`` 10.

Ordering. A read waits while a write to its row that was committed no later than its own acceptance has not issued.
The write then lands in slot 1 of the window whose slot 2 serves the read. The longest such wait gives a first beat
12 cycles after acceptance. Each queued read keeps a count of the writes ahead of it in issue order: the pending
writes when it is accepted, plus the commit seen in the next cycle, whose fourth beat came in the read's own cycle.
The head read is held while one of the writes within its count is for its row, and every write issued lowers all
counts by one. A write never waits for a read. A read of a row rewritten while it waits can therefore return the
newer cell, which the row-reuse rule of the Interface specification rules out for every cell but one already in
assembly when the read was accepted.

Credits and ready. Three credits cover the read output registers, the check register and the serialiser. A credit is
taken at issue and returned the cycle after the serialiser sends a last beat. ``rd_ready`` for the next cycle is high
when the zero sweep has ended and fewer than three reads are outstanding, a read being outstanding from its
acceptance until the cycle after the serialiser takes its cell, or after the last beat of the cell before leaves if
that is later.

Egress occupancy. An egress cell lands in the read output registers at the end of slot 3 and moves into the check
register at the end of any cycle in which that register holds no egress cell. Scrub data lands in ``rd_data`` at the
end of slot 0 and moves into the check register at the end of slot 2, if it holds no egress cell then. In a window
with an egress read, a scrub read is decided only if the check register will be empty at the end of the decision cycle
(see Scrubber), so with ``out_ready`` high this window's cell enters it at the end of slot 0 and leaves at the end of
slot 1. A scrub read decided so can still meet a full check register in its slot 2, when ``out_ready`` fell after the
decision. For example, with reads B, C and D decided in cycles 2, 6 and 10, a scrub read S in cycle 7 and
``out_ready`` low from cycle 8, B waits in the serialiser, C in the check register, and S cannot move in cycle 12. S is
dropped, and D loads ``rd_data`` over it at the end of cycle 13. The scrubber learns of every dropped result and scans
the group again (see Scrubber).

In slot 2 the scheduler drives ``cmd_hold`` for the next cycle when this window has a scrub read and the window's egress
cell might still sit in ``rd_data`` in slot 0 with the check register full. The hold would keep the egress cell and drop
that scrub result. The deferral leaves no such case. With an egress read in the window, the check register is empty at
the end of the decision cycle and only this window's cell can enter it before slot 0. Without one, a cell still in
``rd_data`` moves on at the end of the decision cycle, because the decision waits while ``rd_data`` and the check
register both hold egress cells. So ``cmd_hold`` stays low, and the rule remains to protect the egress cell.
``bank_act`` is high in every cycle with a command strobe, a stage strobe or a change of ``cmd_hold``, and in reset.

Zero sweep. After the core reset the scheduler drives ``cmd_zero`` for rows 0 to 255, one per window, to all five
stores. INIT_DONE rises one window after the last one lands, about 1,030 cycles after the reset ends.

Check and egress
----------------

The check register takes the four ``rd_data`` words and the row syndrome together. The syndrome is the XOR of the
four words and the row-parity word, formed ahead of the register, so that the serialiser's beat-0 path starts at a
register. An egress cell also samples FAIL_MASK. With one partition failed, the serialiser replaces that beat by
beat XOR syndrome as the beat moves to ``out_data``, so it keeps the syndrome with beats 1 to 3. ``out_error`` is the
nonzero syndrome with FAIL_MASK 0, zero with one bit set and one with two or more. A re-read row's corrected word is
the repaired partition's beat XOR the syndrome, and for the row-parity store the XOR of the four beats. The
check register's outputs equal, cycle for cycle, those of one that held the row-parity word and formed the syndrome
after it (``make proof``).

The serialiser has two output registers, A for beats 0 and 2 and B for beats 1 and 3. A select flop, toggled by
every transfer, puts B on the port when it is set and A otherwise. ``out_ready`` arrives 470 ps into the cycle from
the east edge, too late to reach 512 load enables or a clock gate, whose enable is checked at the gate's own clock
pin well ahead of its registers. A register is therefore refilled only at an edge after a cycle in which its own
valid flag was already low, so its gate, load enable and data select see registered state alone. ``out_ready``
reaches only the two valid flags, the select, the copies of the word select, ``behind_q`` and the event flags
(``loaded``, ``done``, ``done_error``). With ``out_ready`` held high, A sends beat k in cycle t, its flag is low in
cycle t + 1 while B sends beat k + 1, and A shows beat k + 2 in cycle t + 2, so one beat leaves in every cycle.

The serialiser takes a cell from the check register when A is empty and owes no beat. Beat 0 goes straight into A,
beats 1 to 3 wait with the syndrome, and B loads beat 1 from them one cycle later, so a cell taken into an empty
serialiser shows its first beat in the next cycle. The waiting beats are never overwritten early. B loads beat 3 at
the second edge after it sent beat 1, and a take comes at the second edge after A sent beat 2, which is one edge
later at the soonest. A cell can be taken while the last beat of the cell before still waits in B. We then hold back
its ``loaded`` event until that beat leaves, so that no more than three reads are ever ahead of the serialiser. A
cell counts in EGRESS_ERR_COUNT when its last beat is accepted.

``done_addr`` loads B's cell address in every cycle, and the scrubber reads it only with ``done_error``, in the
cycle after a last beat left B, when it holds that cell's address. Loading it only on that beat's transfer would
put ``out_ready`` on its eight enables in the spine, which on build 10's global route made it the second-worst
setup class at SS (-83.2 ps before repair). The proof (``make proof``) shows that whenever ``done`` is high,
``done_addr`` equals the address of the cell whose last beat left in the cycle before.

A second proof (``make proof``) compares the whole serialiser with the one of commit 01a763d, which loaded
``done_addr`` only on that transfer and is otherwise the same. Both start with the same register contents and get the
same inputs, and from the first reset edge every output is equal in every cycle, ``done_addr`` whenever ``done`` is
high. A port flag selected from the wrong register fails it, and so does beat 2 that takes its error from
``cell_error`` instead of the waiting beats.

A and B of every port bit stand in the east port field beside their pin, about 130 um from the spine along a strip
or the channel (see the floorplan). A and B never load in the same cycle: each load follows a take or the pop of the
same register's previous beat, and pops come one a cycle in the order A, B, A, B. Both registers therefore take one
512-bit next-beat word, formed at the spine from beat 0 of the check register or the waiting beats, with the
reconstruction applied, so that only 512 data wires cross the band. A proof (``make proof``, the formal folder) shows
that ``a_load`` and ``b_load`` are never high together after reset. The word's beat-0 path therefore holds only the
reconstruct XOR and the word select ahead of its 130 um to A and B.

The word select is ``b_load``, which the registered flags of B give, kept in sixteen copies, one for each group of
32 bits beside that group's muxes. A single ``a_load`` had driven all 512 muxes, and on build 9's routed database the
paths from ``a_valid_q`` through that select tree into A and B were the worst class (229 endpoints, -119.3 ps at SS
before the ECO). Each copy is loaded with the next cycle's ``b_load``. With B empty, B loads next only after a take
that finds no beat due, and with B full, after a pop while a beat is still due or a cell is taken, so ``out_ready``
reaches the copies through B's pop. The proof also shows that every copy equals ``b_load`` after reset.

The output select has seventeen copies. Sixteen each drive the selects of one group of 32 port bits, whose pins lie
in one band, so that no select tree lies between a copy and its bits, and the seventeenth serves the transfer,
``out_last``, ``out_error`` and the pops. The data selects of the next-beat word (beat 0 or 2, beat 1 or 3) have
sixteen copies each. Each copy toggles with its master flop, which keeps the copies apart through synthesis.
``out_ready`` then reaches seventeen select flops, the two valid selects below, the sixteen word select copies and
``behind_q`` instead of one flop.

We keep ``out_valid``, ``out_last`` and ``out_error`` as selects of the flags. ``out_valid`` selects the flags
through two more copies, one for each flag, which the core reset clears at once (Specification, Resets), and the
transfer is ``out_valid`` and ``out_ready``, so that no beat leaves while the pin shows ``out_valid`` low. The flow
places those two copies and their gate in the channel's east port field beside the pin. Port flag registers loaded from the next select and the next flags were
tried and taken out again. With them the transfer was formed from the flags in the spine, so ``out_ready`` ran from
its pin to a gate there and the transfer came back to the east field. A globally routed trial with these registers
and the free-running ``done_addr`` put ``out_ready`` to the select copies at -203.7 ps at SS (TNS -7.53 ns), against
-83.5 ps for the same flow with neither.

The ingress port register loads in every cycle in which ``in_ready`` is high, for the same reason with
``in_valid``, and only a beat accepted in that cycle moves on to the write bus.

Scrubber
--------

The scrubber asks for a scrub read of row 4g + i (i = 0 to 3) in a slot-1 decision (``scrub_request``) when SCRUB_EN
is 1, FAIL_MASK is 0, the sweep has ended and the interval has elapsed (in whole windows, at least one), and issues it
unless the scheduler defers it (``defer``). A re-read for a correction is asked for and deferred in the same way. A
scrub decided in cycle D gives its result as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - D + 1
     - ``cmd_scrub`` on the pins; hold decision
   * - D + 2
     - SRAM read (slot 3)
   * - D + 4
     - ``rd_data``; for the last row, the slice results of the column check
   * - D + 5
     - partitions' ``col_err`` for the last row; scrub data moves into the check register
   * - D + 6
     - ``col_err`` registered at the top; syndrome; for a re-read, the correction decision and the corrected word
       onto the write bus
   * - D + 7
     - row flag registered; for the group's last row, the group decision

The scheduler defers the decision while the egress cells ahead of the scrub read are behind the window (``behind``):
the check register holds a cell that the serialiser does not take in this cycle (``egress_take`` low), or ``rd_data``
holds a cell while the check register holds another or this window's egress read was issued in the slot-0 cycle
before. Otherwise, with ``out_ready`` high, this window's cell enters the check register at the end of slot 0 and
leaves at the end of slot 1, and the scrub data finds the register free in slot 2. With ``out_ready`` held high the
stream is always in step and nothing is deferred. A stall of one cycle, for example, leaves every later cell in the
check register from the end of slot 0 to the end of slot 2, and the serialiser, which sends one cell per window, keeps
that phase for as long as reads wait. During a long stall the cells wait in the check register. When a requested read
is deferred, the next slot-0 decision issues no egress read, and the read at the head of the request list waits for the
window after. The serialiser then finishes the cells it holds, idles for one to three cycles and takes the next cell at
the end of slot 1 again.

A read decided in step still loses its result if ``out_ready`` is low, with ``out_valid`` high, in the cycle of its
decision or one of the three after it (see Scheduler). The cell that took the check register then stays there until
the stall ends, so every later read is deferred and a stall loses results of one scan or one re-read at most. The
scrubber counts these losses for the group in progress. The first only repeats the scan or the re-read, because a
guarded read costs an egress read. After the second, every read and re-read of the group is guarded (``guard``) until
the scrubber moves on to the next group. A guarded read is deferred unless no egress cell can reach the check register
before its slot 2 whatever ``out_ready`` does (``egress_clear``): no egress read issued in the slot-0 cycle before,
none in ``rd_data``, and the check register empty or handing its cell to the serialiser in this cycle. The next egress
read then lands in ``rd_data`` at the end of the following slot 3, after the scrub data has moved on, so the result
cannot be lost. With reads back to back and the stream in step, a guarded read waits one window and the port loses one
cell for it. The cost and the bound on the scrubber's delay are given in the Specification (Scrubbing and correction).

.. list-table::
   :header-rows: 1

   * - signal
     - kind
     - timing
     - function
   * - ``behind``
     - logic of ``read_pipe_q[1]``, ``r_egress_q``, ``c_egress_q`` and ``egress_take``
     - slot 1
     - part of ``defer``
   * - ``egress_clear``
     - logic of the same four signals
     - slot 1
     - with ``guard``, part of ``defer``
   * - ``skip_q``
     - flop in ``pbuf_sched``
     - set at the end of slot 1 by ``scrub_request`` and ``defer``, read in slot 0, cleared at the end of slot 0
     - blocks ``read_issue`` in that slot-0 decision
   * - ``scrub_request``
     - logic in ``pbuf_scrub``
     - slot 1
     - the issue condition of a scrub read or re-read without ``defer``
   * - ``lost_once_q``, ``guard_q``
     - flops in ``pbuf_scrub``
     - set by the group's first and second loss (``egress_loss``), cleared when the group counter advances
     - ``guard`` is ``guard_q``

Every input of ``behind`` and ``egress_clear`` is a register or, for ``egress_take``, the AND of the check register's
flag with the serialiser's ``a_valid_q`` and ``a_due_q``, so ``out_ready`` reaches none of it and the data paths are
untouched.

The group decision follows the table of the Interface specification. The stores' ``col_err`` bits, registered at the
top in D + 6, are kept in a register of failed stores, and the decision at D + 7 takes them from there alone. A repair
is driven in the next slot-1 cycle (D + 8). The next group's first scrub read is decided no earlier than that same
cycle, because the group's scan count clears only with the decision, so its ``cmd_scrub`` follows the repair by at
least one cycle. Corrections run one flagged row at a time: a re-read in a slot-1 decision, and at D + 6
``cmd_correct`` to the failed store for the next cycle, unless the re-read result was dropped or that partition's
queue is full (the row is re-read later), or the row was written after its scrub read (the correction is dropped and
not counted). The last rule follows the ordering model: a ``cmd_write`` to the row after the ``cmd_scrub`` that
flagged it removes the flipped bit, and the stray column-parity bit it leaves is repaired in the next pass. For the
row-parity store, which has no queue, the scheduler issues no cell write into the correction's window, and the waiting
cell issues one window later.

A group in which any scrub result was dropped, or whose scan stopped part way because scrubbing was disabled, is scanned
again from row 4g, because its row flags are incomplete or stale. A scan with dropped results counts as one loss when
its fourth result arrives, and a dropped re-read when its result is due. The accumulators restart at row 4g. A lost
result does not stop the column check, which reads the SRAM outputs and not ``rd_data``, so the stores' ``col_err`` bits
of such a group still arrive before its decision and are discarded with it.

A nonzero FAIL_MASK stops the scrubber outright. In every cycle in which FAIL_MASK is not 0, the group in progress is
marked lost as soon as one of its scrub reads has been issued, its decision is suppressed, the correction list is
cleared, and no ``cmd_correct`` or ``cmd_repair`` is decided. Results and re-reads already in flight run out and are
ignored. The group counter stays, so the same group is scanned again from row 4g once FAIL_MASK is 0. A correction
decided one cycle before FAIL_MASK reaches the core is already on the partition pins and lands.

LAST_ERR takes the row and store of a correction, the group's first row and the highest-numbered store of a repair,
the group's first row and store 0 of an uncorrectable group, and the cell address and store 0 of an egress error. A
scrub event wins over an egress error in the same cycle, and both are counted. Counter and IRQ_STATUS clears act on the
first core cycle of the CSR pulse, and an event in that cycle is counted after the clear.

INJECT is taken by a commit. The CSR block keeps ARM as written together with a request token from 1 to 3, and the
scrubber keeps in ``inject_taken`` the token it took last (0 after the core reset). A commit seen while ARM is set
and the two tokens differ takes the injection: the scrubber copies the token, and the cell enters the write list
with its ``cmd_inject`` bits and BIT, which go to the pins with its write. A later INJECT write therefore never
changes a cell already committed, even one that waits in the list for a row-parity correction. ARM reads 1 while it
is set and the tokens differ, and the CSR block clears it at the first CSR edge after the take.

An ARM write gives a token unlike both the current one and ``inject_taken``, because the core may take the current token
at the same edge at which the write lands. For example, take a fourth beat accepted at the end of cycle c, so that the
commit is seen in cycle c + 1, and a write data handshake at the end of cycle c - 1. The write lands at the end of cycle
c + 1, the edge at which the commit takes the old token with the old TARGET and BIT, and the new token arms the next
commit. An ARM 0 write clears ARM and leaves the token. A core reset alone keeps a request that was not yet taken,
because no request uses token 0. A cell that took the request and is then lost to a core reset loses its injection, and
ARM stays 0, unless the reset reaches ``inject_taken`` before the CSR edge that clears ARM. The first commit after the
reset then takes the request again.

The row-parity store forms its write word one cycle early. In the slot-0 cycle of a window it registers the
correction word when ``cmd_correct`` is on its pins, else the oldest row-parity register, which stays in place until
its write lands. The slot-1 write and the column-parity update then start from that register beside the SRAMs
rather than from two 512-way selects at the centre of the spine.

Size
----

A quick mapping of the RTL onto the ASAP7 RVT typical Liberty (Yosys ``synth`` and ABC, no scan, no buffering,
partitions as black boxes for the top) gives the following estimates. The flow's synthesis replaces them. They predate
the split column check, which adds 17 flops to each store. The serialiser's row was mapped again for its two output
registers (2,588 flops and about 8,300 cells before), while the row for the whole top still counts the earlier one.
Neither counts the sixteen copies of the word select added later.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cells
   * - partition (``WQ_DEPTH`` 3)
     - 4,245
     - 19,350
   * - top without partitions
     - 9,742
     - 32,700
   * - of which row-parity store
     - 1,607
     - 11,650
   * - of which check
     - 2,564
     - 6,860
   * - of which serialiser
     - 3,160
     - 10,600
   * - of which ingress
     - 2,581
     - 6,750
   * - of which scheduler and scrubber
     - 293
     - 1,420

The top is well above the planned 17,000 cells and near its limit of 34,000. The plan counted the top's flops
correctly but little logic: the row-parity store alone needs the same read-modify-write, accumulator and check as a
partition, and the 512-bit syndrome, reconstruct and corrected-word paths cost several cells per bit each.

Open points
-----------

* A read held back by an older write that waits for a row-parity correction window can see a first beat after up to
  16 cycles, beyond the 13 of the specification. It needs a flagged row-parity error and a read of a cell accepted in
  the cycle of that cell's fourth beat or in one of the two cycles after it.
* A scrub result is still lost when ``out_ready`` is low, with ``out_valid`` high, in the cycle of an unguarded read's
  decision or one of the three after it. Only a partial scrub read is lost, never a cell, and a group's guarded scan cannot be lost.
  Back-pressure in step with the scans can still make every group take three scans, which roughly triples the time of
  a pass, and each deferral or guarded read costs the port one cell. The bound is given in the Specification
  (Scrubbing and correction).
