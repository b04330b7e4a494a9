Specification
=============

Ahvaz-PBUF is the packet buffer slice of one 400G port of a 25.6 Tb/s switch. It stores 256 cells of 256 bytes,
takes one 512-bit beat per cycle in on its west edge and sends one per cycle out on its east edge. Every stored bit
is covered twice. Row parity (the XOR of a cell's four beats) lets us rebuild a whole failed partition, and column
parity over groups of four rows lets the background scrubber find and repair a single flipped bit.

The slice is built in ASAP7 at 1.0625 GHz (941 ps) and is hardened in two levels. A data-bank partition
(``pbuf_bank``) holds one beat of every cell and is placed four times. The top (``pbuf_slice``) holds the row-parity
store, ingress assembly, the window scheduler, the check and reconstruct stage, the egress serialiser, the scrubber,
the AXI4-Lite registers and the clocking with its own PLL. What the slice does at its ports and registers is given in
the Interface specification. This page is the plan behind it. It derives the sizes and margins that the RTL, the flow
and the testbench rely on. Figures marked as estimates come from the kit's typical-only SRAM views or from arithmetic
on the plan, and the run records say which figures a run has measured.

The RTL is frozen. From this point an RTL change needs a reason from a report, a review or a failing test, and the
outlines are fixed: the partition at 131.112 x 182.79 um (1.39:1 tall, 52.8% utilization as routed) and the slice at
362.232 x 393.66 um (1.09:1 tall, with 12 um channels between the partitions).

Rate and clock
--------------

A 400G port runs four lanes of 106.25 Gb/s, so 425 Gb/s. Cell padding adds up to 28%, which gives
425 x 1.28 = 544 Gb/s in each direction. At 512 bits per cycle this needs 544 / 512 = 1.0625 GHz, a period of 941 ps.
The 64 slices of the chip carry 64 x 400G = 25.6 Tb/s.

A cell is 2,048 bits, four beats. Every store works in a fixed window of four cycles, and in each window a slice
writes one cell and reads one cell, so each direction moves 2,048 bits per four cycles, exactly 512 bits per cycle.
There is no spare bandwidth in the window, which is why the scrubber has a slot of its own and why corrections
displace writes into a queue instead of taking ingress cycles.

Memories
--------

A beat is 512 bits, four 128-bit SRAM words side by side. Column parity keeps one 512-bit word per group of four
rows, so 64 words, held in two 64x256 macros.

.. list-table::
   :header-rows: 1

   * - store
     - level
     - macros
     - macro outline (um)
     - word
     - rows
   * - beat store
     - each partition
     - 4 x ``fakeram_256x128``
     - 16.72 x 84.00
     - 512 bits, bits 128j to 128j+127 in SRAM j
     - 256
   * - column parity
     - each partition
     - 2 x ``fakeram7_64x256``
     - 33.25 x 46.80
     - 512 bits, bits 0 to 255 in SRAM 0
     - 64 groups
   * - row parity
     - top
     - 4 x ``fakeram_256x128``
     - 16.72 x 84.00
     - 512 bits (XOR of the four beats)
     - 256
   * - row-parity column parity
     - top
     - 2 x ``fakeram7_64x256``
     - 33.25 x 46.80
     - 512 bits
     - 64 groups

Each level has one set of six macros, so the slice has 5 x 6 = 30 SRAMs. One set covers
4 x 1,404.5 + 2 x 1,556.1 = 8,730 um2 by the LEF outlines. Column-parity SRAM 0 covers beat SRAMs 0 and 1, and
column-parity SRAM 1 covers beat SRAMs 2 and 3.

The kit's simulation views cannot be used (the 256x128 model ORs new data into old, and the 64x256 has an empty
stub), so the project has its own behavioural model of each macro with the LEF's ports, plain overwrite and unknown
contents until written. The Liberty views are typical only. Sign-off derates them by 10%, which turns the 218 ps
access time into 240 ps and the 50 ps setup time into 55 ps.

Slot window
-----------

A write needs two accesses because column parity is updated by read-modify-write. An egress read and a scrub read
need one each. That is four accesses, and the window has four slots.

.. list-table::
   :header-rows: 1

   * - slot
     - beat and row-parity stores
     - column-parity stores
   * - 0
     - old-data read of the row to be written
     - read of that row's group
   * - 1
     - write (new cell, scrub correction or zero)
     - write of old parity XOR old data XOR new data (none for a correction)
   * - 2
     - egress read
     - column-parity repair
   * - 3
     - scrub read or correction re-read
     - scrub read of the group

One free-running slot counter at the top drives every store. Each partition receives the slot of the next cycle
through a top register, together with its commands, one cycle ahead of the SRAM access.

Write pipeline
--------------

Take a cell whose beats are accepted in cycles a0 to a3, and let c = a3 be the cycle of its fourth beat, which
commits it.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - beat k accepted
     - ak
   * - beat k in the input register
     - ak + 1
   * - beat k on partition k's ``wr_data`` with ``cmd_stage``
     - ak + 2
   * - beat k held in a staging register
     - from ak + 3
   * - commit seen by the scheduler
     - c + 1
   * - ``cmd_write`` driven by the issue register
     - c + d - 2
   * - old-data read (slot 0)
     - c + d - 1
   * - write (slot 1), sampled at the end of the cycle
     - c + d

The write takes the first window whose slot 0 falls in cycle c + 3 or later, so d is 4, 5, 6 or 7 depending on the
window phase. All four partitions and the row-parity store write in the same window, except a partition that takes a
correction in it, which queues its beat.

Staging depth
~~~~~~~~~~~~~

With cells back to back, cell n has ak = 4n + k and c = 4n + 3. Partition k holds its beat from cycle 4n + k + 3 to
cycle 4n + 3 + d. The beat of cell n + 1 arrives four cycles after that of cell n, and the beat of cell n + 2 needs a
register from cycle 4n + k + 11. Two staging registers are enough exactly when cell n has left by then, so when
d <= k + 7. Partition 0 sets the limit at d <= 7, which the write rule above meets in every phase. For example, with
d = 7, partition 0 holds cell n in cycles 3 to 10, cell n + 1 in cycles 7 to 14, and cell n + 2 takes the first
register back in cycle 11.

The row parity is complete when beat 3 leaves the input register, and it is held from c + 2 to c + d. The next cell's
parity is held from c + 6, and the one after from c + 10. Since d can reach 6 and 7, one register would be
overwritten, and two are enough. A committed beat waiting in staging is never forwarded to a read. Reads see it once
it has landed, as the next section explains.

Read pipeline and ordering
--------------------------

A read request accepted in cycle 0, with w the wait for the next slot-0 decision (0 to 3 cycles):

.. list-table::
   :header-rows: 1

   * - register or event
     - cycle
   * - request list (three entries, in order)
     - 1
   * - slot-0 decision
     - 1 + w
   * - scheduler command register (spine, beside the partition pins), ``cmd_read`` on the pins
     - 2 + w
   * - partition command register, SRAM read (slot 2)
     - 3 + w
   * - SRAM output
     - 4 + w
   * - partition read output register (``rd_data``)
     - 5 + w
   * - top check input register
     - 6 + w
   * - serialiser, first beat on ``out_data``
     - 7 + w

``rd_ready`` stays high while fewer than three reads are ahead of the serialiser, so a read can wait in the list
behind older reads, for a credit, or for an older write to its row. Under back-pressure it waits as long as
``out_ready`` stays low.

The ordering rule of the Interface specification (Reads and egress) rests on two rules of the scheduler and one of the
sender. Take a read of address A accepted in cycle t.

* The read waits for every write to A committed no later than t. Each queued read keeps the number of pending writes
  ahead of it in issue order, and it is not issued while one of them is for its row. A commit that the scheduler sees
  in cycle t + 1 counts too, because its fourth beat was accepted in cycle t. A write issued in the slot-2 decision of
  cycle D lands at the end of D + 3, and the read's SRAM cycle is D + 4 at the earliest, so the read sees it.
* A write never waits for a read. Ingress therefore never stalls on a read, which full-rate ingress needs. A write
  that waits for a read loses at least one window when the read was accepted in the slot-0 cycle just before the
  write's commit, and as many windows as ``out_ready`` stays low when the read waits for a credit. Either delay holds
  the next cell's first beat back, because each partition stages only two beats.
* The sender starts no new cell for A until the read's first beat has appeared. The read's SRAM cycle comes before
  its first beat, so the only later write that the read can meet is a cell for A already in assembly in cycle t,
  and the Interface specification leaves that order free.

A read that hits a cell still in a partition's write queue is not held, because the partition forwards the newest
queued data.

Latency bound
~~~~~~~~~~~~~

Without a hold, the first beat is valid by cycle 7 + 3 = 10, or by cycle 11 when the read arrives in the slot-0 cycle
of a window whose egress read is withheld for a deferred scrub read (Scrubbing and correction). A read accepted in the same cycle as the fourth beat of
its own cell, in the phase with d = 7, is held longest by the write alone. Its natural decision is at c + 2, it is
held to the next slot-0 decision at c + 6, after the write's decision at c + 4, and its first beat is valid in cycle
c + 12. The requirement is 13, so this path has one spare cycle. Exactly one stage (a second check stage or a channel
register) may be added, and every partition's path must keep the same length. If a row-parity correction also holds
that cell's write back one window, the read waits one window more and its first beat is valid in cycle c + 16, and so
is that of a read of the cell accepted at c + 1 or c + 2. This misses the requirement (Microarchitecture, Open
points).

Egress credits
~~~~~~~~~~~~~~

The check input register also takes the scrub row of slot 3, so the egress path is elastic. The partition read output
register and the check input register each hold a cell while the serialiser is full, and scrub reads are deferred while
they hold, or while the egress cell ahead of the window's read cannot leave in time (see Scrubbing and correction). A
scrub read issued before the path began to hold can find the check input register taken by an egress cell. Its result
then stays in the read output registers until the next egress cell overwrites it, and the scrubber scans that group
again. The decision to issue a read is taken two cycles before its SRAM cycle. The serialiser sends the last beat at
SRAM cycle + 7, and the returned credit is seen one cycle later, so the loop is ten cycles. At one read per four cycles,
ceil(10 / 4) = 3 reads are in flight, and the three storage places (partition output, check input, serialiser) match
three credits. A credit is taken when a read is issued, in its slot-0 decision, not when it is accepted, so an accepted
read may wait in the request list for one. A stage added later must also hold a cell, and a loop of 13 cycles or more
needs a fourth credit.

A read held behind its own cell moves the egress stream by one window. In steady cut-through traffic, where every cell
is read as soon as it is committed, the phase is the same for every cell and no window is lost. A single such read in
random traffic costs the port four cycles. The sustained workload keeps its reads clear of cells committed in the
previous two windows, so that its egress figure measures the port and not this case.

Column-parity read-modify-write
-------------------------------

In slot 0 the beat SRAMs read row r and the column-parity SRAMs read group r / 4. In slot 1 both outputs are valid,
and the new column-parity word (old parity XOR old data XOR new data) goes straight into the column-parity SRAMs'
write data within the same cycle, with no register between. The new data comes from a staging register or the queue
head. The beat SRAMs are written in the same slot, and their outputs hold the slot-0 data until that write's edge.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 941
   * - setup uncertainty (PLL jitter included)
     - -28
   * - SRAM access, 218 ps typical + 10%
     - -240
   * - column-parity SRAM setup, 50 ps + 10%
     - -55
   * - left for logic and wires, before OCV
     - 618

The logic is two XOR levels, the injection XOR and the write-data select (read-modify-write, repair, zero), about four
gate levels. The wire is the open question. A beat SRAM's 128 read pins spread over the lower 37 um of its 84 um pin
edge, and a column-parity SRAM's write pins sit between 19.5 and 31.8 um of its 46.8 um edge. The partition
floorplan therefore keeps each column-parity SRAM at the mouth of the channel between its two beat SRAMs, within
about 40 um of their pins. The partition placement run reports the slack of this path at the slow corner.

The scrub compare has a similar path in slot 0. The accumulator, the group's last row and the column-parity word
come together straight from the SRAM outputs into an XOR. In one cycle this and a 512-input OR took 732 ps at
placement against about 640 ps left after the SRAM (run record of the first slice placement). So the OR is split: each
32-bit slice is ORed and registered, and the next cycle ORs the sixteen results into ``col_err``, one cycle after the
row's read data reaches the read output register.

Scrubbing and correction
------------------------

The scrubber reads one row per SCRUB_INTERVAL cycles in slot 3. At the reset interval of 256 a pass over the 256 rows
takes 65,536 cycles (62 us), and a group scan 1,024. At the shortest interval, 4, the first read of a group waits for
the decision on the group before, so a group scan takes five windows (20 cycles) and a pass 1,280 cycles. Intervals of
8 and more run as written. For each group it keeps a flag per row for a nonzero row syndrome, and one column-check bit
from each partition and from the row-parity store.

Egress traffic can delay the scrubber but not stop it. A scrub read or re-read takes the check register in its slot 2,
so this window's egress cell must enter that register at the end of the next slot 0 and leave it at the end of slot 1.
With ``out_ready`` held high the egress stream always keeps that step. A stall of ``out_ready`` can leave the stream a
cycle or more late against the window, and with reads back to back it stays late for as long as reads keep coming.
During a long stall the cells wait in the check register. The scheduler then defers the scrub read by one window and
issues no egress read in that window, which drains the path and brings the stream back in step. Each such window
costs the port up to four cycles, and none arises while ``out_ready`` stays high.

A result is still lost when ``out_ready`` is low, with ``out_valid`` high, in the cycle of the read's decision or one of
the three after it. The group is then scanned again, or the re-read repeated. A single stall of any length loses
results of one group scan or one re-read at most, because the cell that took the check register stays there until the
stall ends and every later read is deferred meanwhile. Once a group has lost results twice, every later read and
re-read of that group is guarded. A guarded read is issued only when no egress cell can reach the check register
before its slot 2, whatever ``out_ready`` does, so it is never lost. With reads back to back it waits one window, and
the egress read withheld for it costs the port one cell. Under any ``out_ready`` pattern a group therefore needs at
most three scans, the last of them guarded, and at most two repeated re-reads.

The bound counts only windows without a stall, a stall being a cycle with ``out_valid`` high and ``out_ready`` low. A
scrub read or re-read is issued within two windows of falling due, plus one window for each window with a stall in
which it waits, because each deferral withholds the next egress read and the three cells that the credits allow ahead
of it leave within two windows. In step an unguarded read does not wait and a guarded one waits one window. A group
scan takes S windows, with S = 5 at SCRUB_INTERVAL 4 and S = 4 ceil(SCRUB_INTERVAL / 4) from 8 on. A group is
therefore decided within 3S + 24 windows without a stall from its first read, which is 39 windows (156 cycles) at
SCRUB_INTERVAL 4 and 792 windows (3,168 cycles) at 256. A single flipped bit whose row is not rewritten meanwhile is
repaired within 65 such group times of the flip, for the group in progress, which may have passed the row, the other
63 groups and the flip's own group, plus 28 cycles for the re-read and the write. That is 10,168 cycles at
SCRUB_INTERVAL 4 and 205,948 cycles at 256, not counting the windows with a stall.

Once ``out_ready`` stays high, reads decided afterwards are never lost, so the scrubber has at most the group in
progress to scan again, guarded if that group has lost results twice, and three windows of deferral ahead of it. A
single flipped bit whose row is not rewritten meanwhile, present when the last stall ends or flipped later, is
repaired within one pass, one group scan and one guarded group scan of the later of the two, plus 28 cycles for the
deferral, the group decision and the write. A guarded scan takes S + 4 windows. That is 1,364 cycles at
SCRUB_INTERVAL 4 and 67,628 cycles at 256.

The column accumulator takes each store's own SRAM data, while the row check takes the data after queue forwarding.
A write that lands in the group after its row was accumulated also XORs its old and new data into the accumulator,
which the read-modify-write already forms, so the check stays exact under traffic. An injected bit is left out of
that XOR, because the row check has already passed the row. The group would otherwise show a column-only failure,
whose repair writes the flip into the column parity and leaves the row flagged and uncorrectable in every later pass.
The column-parity word is read in the window of the group's last row. For example, at interval 256 the rows of group g
are read 256 cycles apart, and a cell written to row 4g in between enters both the stored parity and the accumulator.

A correction re-reads the flagged row from all five stores in slot 3 (cycle X). The syndrome of that re-read, not
the stored flag, gives the corrected beat, which is registered by X + 4 and written in slot 1 at X + 6. Two rules
keep the correction from writing an old beat over a new cell.

* The re-read does not wait for writes to its row. Instead, a ``cmd_write`` to the row driven after the scrub read
  that flagged it, up to the cycle of the correction's decision (X + 4), cancels the correction, which is then
  neither written nor counted. A cell committed two to five cycles before X, which lands at X + 2 between the re-read
  and the correction, is one such write. The new cell stands, and the column-parity bit of the flip is repaired in the
  next pass.
* A cell committed to the row after the re-read cancels the correction. Such a cell lands no earlier than the
  correction's window, in which the failed partition queues it, and the column-parity bit that it carries over is
  repaired in the next pass.

A correction of the row-parity store uses a window that the scheduler keeps free of writes by holding ingress,
because that store has no queue.

The scrubber stops while any FAIL_MASK bit is set, and it writes nothing then. Take partition 0 marked failed with
its SRAMs reading all zeros, and one flipped bit in partition 2. Every row syndrome of the group is then nonzero, the
column check of partition 0 passes because zeros match zeros, and only partition 2 fails. The decision table would
correct all four rows of partition 2 with the beat XOR the syndrome, which writes beat 0 into them, and a correction
of the row-parity store would erase the only copy from which the egress check rebuilds partition 0. So the scrub
reads stop, and the group in progress is dropped with its results still in flight, its decision, and every
correction and column-parity rewrite not yet commanded. The scrubber scans the group again once FAIL_MASK is 0.

Zero sweep
----------

Column parity must start consistent with its rows, since a read-modify-write keeps any difference forever. After the
core reset the scheduler writes zero to one row per window in every beat store and the row-parity store, and to the
column-parity word of that row's group. That takes 256 x 4 = 1,024 cycles (0.96 us). ``in_ready`` and ``rd_ready``
stay low and the scrubber is stopped until it ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchroniser
     - edges the logic needs
     - minimum length (Interface)
   * - ``rst_n``
     - core, chain cleared by ``rst_n`` low or PLL lock low and released after two core edges, copy two edges later
     - two core edges
     - 16 core cycles
   * - ``s_axi_aresetn``
     - CSR, chain cleared by ``s_axi_aresetn`` low and released after two CSR edges, copy two edges later
     - one CSR edge
     - 8 CSR cycles
   * - ``pll_rst``
     - none, straight to the PLL
     - set by the PLL
     - 4 ``ref_clk`` cycles

Each synchroniser is a chain of two flops with an asynchronous clear, and a copy of the chain's output through two
flops without one. The copy changes only at clock edges, and it is the synchronous reset of every register other than
the synchronisers and the handshake registers below, because ASAP7 has no scan flop with an asynchronous reset. A
reset taken straight from the chain would reach each flop at no defined time against the edge at which it is asserted,
so that some bits of a register could keep their value and others be cleared or go metastable. With FAIL_MASK at 0x3,
for example, the core could then see 0x1 for one CSR cycle and rebuild beat 0 from a failed partition's beat 1 with
``out_error`` low. Through the copy, every register of a domain is reset at the same edge, and the core sees each
configuration register with its old value, a value written by a transfer completed before the assertion, or its reset
value. The first copy flop is the only one that samples the chain as it falls. It drives the second and the handshake
clear below, whose other input is then low, so it has a whole cycle to settle. In the CSR domain it also stops the
register writes (below), which leaves it a CSR cycle (1.88 ns) less the write enable's logic.

The handshake outputs must fall as the reset is asserted, also while the PLL holds the clocks stopped, so each is
driven through a path that the chain's output, gated with the first copy, clears at once. ``in_ready`` comes from a
port copy of ``in_ready_q``, ``rd_ready`` from ``rd_ready_q``, and ``out_valid`` selects the A and B flags through two
copies of the egress handshake select. These registers have that clear as an asynchronous clear and no synchronous
reset. The core takes a beat, a read request or an egress transfer on the registers that drive the pins, so it takes
none while a pin shows no handshake, from the assertion on and also at the first two edges after a relock. The
handshake state behind them (the beat count, the read list and the egress flags, for example) can take a clear that
lands at an edge in part, and the copy resets it two edges later. Of that state only the ingress's flag of a taken
beat, one bit, reaches a register outside the core reset in that time, through the INJECT token. The AXI4-Lite
outputs ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are their
registers gated with the CSR clear. No CSR register sees that clear, because a clear that lands at an edge could load
part of a write. From the assertion until the copy resets them, the AXI4-Lite handshake registers run on, and a
transfer seen then belongs to the traffic that the reset discards. The first copy stops every register write once it
has taken the assertion. A reset that falls just before an edge can leave the copy its old value at that edge,
and a write whose handshakes the master presents then still lands, with the value presented. A master whose own reset
moves its address or data inside that edge's capture window could still load part of a write (design review R58). The
clear ends one edge before the copy, and at that edge the logic that feeds the port handshake registers is still in
reset, so they stay low until it runs. They are not scanned.

For the core reset the deepest register is inside a partition behind its root clock gate.

1. The first core edge with the synchronised reset low clears the top, sets ``bank_act`` and loads the partition's
   reset copy with 0.
2. With ``bank_act`` high the partition's root gate and its register gates (whose enables include the reset) pass
   the second edge, which clears the partition. The partition's copy still holds 0 at that edge even when the
   synchronised reset has just been released, because the copy lags by one cycle.

The chain holds its output low for two edges after ``rst_n`` rises, and the copy follows it two edges later, so any
pulse that clears the chain gives both edges. The 16 cycles of the Interface specification are therefore margin for
the chip's reset tree, and they are the length at which the testbench drives the reset. The same holds for the CSR
reset, where one CSR edge clears every CSR register.

In test mode every reset synchroniser passes ``rst_n`` straight to both its outputs and to its own asynchronous clear,
in place of its functional source. The tester holds the PLL in reset, so without this the lock term would hold the core
reset and every register with a reset would load its reset value in each capture cycle. The select is ``test_mode``,
which is static in both modes, so the multiplexer adds no glitch path in functional mode. This covers the core, CSR
and divider synchronisers. Only the lock synchroniser keeps its clear by lock low, so it holds ``pll_locked`` at 0
while the PLL is in reset, a constant in capture. Its two flops have an asynchronous clear and stay off the chains.

After a loss of lock, the core clock and the CSR clock stop at once. The handshake registers are cleared then, but the
copy can only fall at a clock edge, so the rest of the core acts on the reset only when the clock returns. At the
first two edges after lock the core registers take two more steps from the state in which the clock stopped, and
the third and fourth edges reset them. The divider takes its own synchroniser's copy in the same way: it toggles at
the first two edges and then holds ``csr_clk`` high for two. At the first lock after power-up the copy starts from any
value, so the hold can last up to four edges. No port takes a transfer at those edges, because the port handshake
registers stay clear through the third. A CSR edge at the second or third core edge after lock can therefore see those
steps of the core, which is what the CSR logic would have seen had lock been lost two or three core cycles later with
no transfer at the ports in between. The power-up order is:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``pll_rst`` high, ``pll_cfg`` static
     - at least 25.6 ns
   * - PLL lock after ``pll_rst`` falls (behavioural model, 16 ``ref_clk`` edges)
     - 102.4 ns
   * - core reset release and partition copy
     - 5 core cycles
   * - zero sweep, then STATUS.INIT_DONE
     - 1,024 core cycles
   * - from ``pll_rst`` falling to ready
     - about 1.07 us

The real lock time comes from the clocking team's data sheet, and the model's figure stands in for it until then.

Clock plan
----------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - reaches
   * - ``ref_clk``
     - north-edge port
     - 6.4 ns
     - the PLL's ``REFCLK`` only
   * - ``core_clk``
     - ``u_pll/CLKOUT`` through the clock mux
     - 941 ps
     - every datapath register and SRAM, both levels
   * - ``csr_clk``
     - divider flop after the mux, one buffer
     - 1.882 ns
     - AXI4-Lite and registers
   * - ``csr_clk_out``
     - ``csr_clk`` forwarded to a north-edge port
     - 1.882 ns
     - the AXI4-Lite master
   * - ``scan_clk``
     - south-edge port, selected by the mux in test mode
     - 10 ns
     - every register in shift

The PLL sits at the north end of the spine, so ``ref_clk`` has a short route from the north edge and no other load.
The clock mux and the divider are placed beside it, which keeps ``csr_clk_out`` short as well. In test mode the mux
selects ``scan_clk`` and the divider is bypassed, so shift runs on one clock. The divider flop is cleared only by
lock low, never by a reset, so ``csr_clk_out`` runs whenever the core clock does, after lock as Resets describes.

From the mux a trunk buffer drives about 170 um down the spine to the centre. There the trunk splits in two. An early
net feeds the root clock gates (the row-parity store's gate clones beside each of its gates and SRAMs), and a chain
of two buffers feeds everything else: the register-level gates and, in groups of at most 64 behind a buffer each,
the ungated registers. The tree builder builds only below those nets and each gate's output, so the gates' own
delay does not open a gap between gated and ungated registers. The four partition clock pins, which all lie within
about 70 um of the centre, hang on the same trunk at the centre: a buffer there and one beside each column's pins.
The mux, the trunk buffer and the spine wire are then common to every path between a partition and the top, so the
5% derates cancel on them. Each partition's registers sit behind the partition's own tree (its
timing view gives that insertion delay). Delay buffers ahead of whichever side is earlier then put the top's
registers at the partitions' mean register arrival, so that registers on both sides of the boundary share one mean
arrival, from which the partition budgets count. Each register group (the registers behind one gate, or behind one
of the ungated groups' buffers) that arrives early gets delay buffers of its own, and so does each SRAM.

The divider flop takes the core clock from the mux output through a delay line that puts it 450 ps ahead of the top's
mean register arrival, and the CSR tree's own delay line is shorter by as much. In shift mode every register is timed
against the scan clock's mean arrival, and a divider flop right at the mux output was 0.63 ns ahead of it. The divider
and the CSR mux's test-mode input stand about 100 um from the mux. A buffer beside the mux drives that wire and a
buffer beside each of the two ends it, because the wire's own RC gives its far end over 100 ps of slew at TT, against
60 ps at a register's clock pin. On the routed slice the ECO's clock stage gives any register clock pin that still
sees over 50 ps, on a net with no other register, a buffer of its own beside it, so that no register takes its edge
from a long wire.

Clock gates near the root carry the idle target. Each partition has a root gate at its clock input, opened by
``bank_act`` or by its own pending work. At the top, the check stage, the egress serialiser and the ingress banks each
have a gate at the end of the trunk. Only the slot counter, scheduler, scrubber, credit counters, reset copies and the
CSR block run ungated. Every gate is an ICG cell with its test enable on ``scan_en``.

A gate's enable is checked at its own clock pin, which its subtree puts ahead of its registers. A gate of 512 to
2,560 registers had its clock pin about 330 ps ahead of them, so the clock-tree stage splits every gate that drives
only registers into clones of at most 64 registers each, grouped by location, with the same enable. A clone never
mixes a port field's registers with the spine's, or one band's field with another's, and it stands among its
registers. No enable comes from a port: ``out_ready`` and ``in_valid`` arrive too late in the cycle for any gate, so
they reach register load enables only (see Check and egress in the microarchitecture).

The port fields' groups take useful skew within the port registers' limit of 5% of the period from the mean arrival.
The input budgets count from the register nearest that mean, so the west field's groups aim 25 ps ahead of it, which
saves about one hold delay cell on each of the 514 inputs. Their gates and buffers hang on a tree of their own from
the trunk, since a group can only be delayed. The east field's groups in the strips aim 20 ps after the mean, which
gives the same to ``out_ready`` on its 190 um to the far select copies and to the next-beat word into A and B.
``out_ready`` also reaches the copies of the word select at the spine, through B's pop. The
check registers aim 80 ps ahead of the others, for the hold of the partitions' read data.

Idle power
~~~~~~~~~~

When the port is idle only the scrubber runs, one row per 256 cycles. Each scrub read opens every partition and the
check stage for about six cycles, so the gated banks run about 2% of the time. We estimate the share as follows, from
the kit's typical Liberty.

* A scan flop's clock pin costs about 0.5 fJ per edge, so about 1 uW at 1.0625 GHz. The slice has about 24,200 flops
  (see Size plan), so full load spends about 25 mW on flop clock pins alone, before the tree and the data.
* Idle keeps about 400 ungated flops (half of them at the CSR rate), the 512 flops of the ingress port register,
  which load whenever ``in_ready`` is high, the trunk and the gates, and 2% of the rest.
* An SLVT scan flop leaks about 22 nW against 0.2 nW for RVT at the typical corner. With SLVT at its limit of 28% of
  cells, leakage is about 0.3 mW.

That puts idle near 5% of full load, against a limit of 15%. The figure is measured from two testbench runs
(``+test=workload`` and ``+test=idle``), with the idle window starting after STATUS.INIT_DONE so that the zero sweep
is not counted.

Floorplan
---------

Partition
~~~~~~~~~

The six macros take 8,730 um2. About 24,000 cells at an average of 0.13 um2 take about 3,100 um2, of which the
3,750 scan flops (0.36 um2 each) are about 1,370. At 53% utilization (cells and macros over the core) the core is
(8,730 + 3,100) / 0.53 = 22,320 um2. At 1.4:1 tall that is 126.3 x 176.8 um, so the outline is 126 x 177 um.

Each pair of beat SRAMs stands upright with its pin edges facing across a shared channel, and its column-parity SRAM
sits at the channel's mouth. A pair needs 2 x 16.72 um plus a channel of about 22 um, because its 534 signal pins
leave along the channel at half the vertical tracks of M3 and M5 (48.6 tracks per um). Two pairs take about 111 um of
the 126 um width, and 84 + 46.8 = 130.8 um of the 177 um height. The macros block M1 to M4 only, so M5 and M6 pass
over them.

The partition has 1,077 signal pins.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - ``wr_data``, ``rd_data``
     - 1,024
   * - ``cmd_*`` (``cmd_addr`` and ``cmd_inj_bit`` included)
     - 28
   * - ``clk``, ``rst_n``, ``bank_act``, ``slot``
     - 5
   * - ``col_err``, ``wq_full``
     - 2
   * - scan (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``)
     - 18

They sit on the east edge (before mirroring) in its southern 60 um, on M4 (48 nm pitch, 1,250 tracks) and M6
(64 nm, 937 tracks). That is 1,077 pins on 2,187 tracks, or 49%. The partition routes M1 to M6, and its power pins
are on M6.

Slice
~~~~~

The partitions form two columns with a 12 um channel between the two of each column, and an 8 um strip runs along
the north and south die edges. Between the columns a spine about 100 um wide holds all top logic, the row-parity
store and the PLL. Copy 0 (north-west) is placed R0, copy 1 (south-west) MX, copy 2 (north-east) MY and copy 3
(south-east) R180, so the four pin fields meet at the middle of the spine, and no partition-to-top wire crosses a
channel.

The outline is 2 x 131.112 + 100 = 362.232 um wide and 2 x 182.79 + 12 + 2 x 8 = 393.66 um tall (after rounding to
the site and row), 1.09:1 tall, and the Slice floorplan document derives each figure. The pin fields cover the
spine's edges from about y = 134 to 266 um, which leaves about 125 um at each end. Each end holds half of the
row-parity store (two upright beat SRAMs with their channel and one 64x256), and the north end also holds the PLL
with its 4 um halo. At the first estimate (2 x 126 + 100 by 2 x 177 + 28 um) both ends looked tight; at the frozen
outline every macro and halo fits, as placed in every slice run since run slice G.

The partition pins bring 4 x 1,077 = 4,308 wires, 4,096 of them data, into the spine between y = 125 and 257. That
band has about 8,470 horizontal tracks on M2, M4 and M6 across the 100 um spine. If each wire runs about 50 um to the
check stage at the centre, it uses about 25% of them before the top's own logic. This is an estimate, and global
routing of the first top floorplan replaces it.

The ingress and egress buses (about 530 wires each) are the only data that crosses a partition column. M7 runs
vertically and the partitions own M1 to M6, so the buses cross in the channel and the two strips on the horizontal
layers.

.. list-table::
   :header-rows: 1

   * - route
     - M2
     - M4
     - M6
     - tracks
   * - channel, 12 um
     - 333
     - 250
     - 187
     - 770
   * - strip, 8 um
     - 222
     - 166
     - 125
     - 513

One column offers 770 + 2 x 513 = 1,796 tracks, so a bus split in proportion fills about 30% of each route, well
under the 60% ceiling. The west-edge pins themselves must sit in the channel and strip rows, 28 um of edge with 1,021
tracks on M4 and M6, so the 532 west pins take 52%.

The PLL halo is a placement blockage all round. The routing blockage on M1 to M7 covers the macro and its north,
east and west halo, while the south halo keeps a pin-access band that only the PLL's own nets may cross.

Power grid and IR drop
----------------------

The top grid is M8 and M9 straps fed from bumps on a 50 um pitch for each of ``VDD`` and ``VSS``, about 50 bumps per
net over the slice. M7 joins the straps to each partition's M6 pins and to the spine's own M5 and M6 grid. The IR
limit of 2% per rail covers the drop from bump to cell, and the two levels' drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.70 V (typical, where power is taken)
   * - partition, from its M6 pins to its cells
     - 0.5%
     - 3.5 mV
   * - top, from the bumps to the partition pins and the spine's cells
     - 1.5%
     - 10.5 mV

We give the partition the small share because its M6 pins lie over its whole area, so its current travels only down
its own short grid and along the rails between straps. The top carries the current of the whole slice through the
strap mesh and the via stacks into each partition. The macro estimates are 3 mW per 256x128 and 2 mW per 64x256, so
16 mW per level and 80 mW on ``VDD`` for the slice. ``AVDD`` takes 4 mW, about 5.7 mA, from its own bump above the
PLL. It is checked at the top's 1.5%, so the path from that bump to the PLL's pins may have at most about 1.8 ohm.

Scan
----

Full scan swaps every flop to an SDFH cell and stitches it by location. Each partition has eight chains and the top
has eight, 40 in all, on ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to 7 are the top's and chains 8(p + 1)
to 8(p + 1) + 7 are partition p's. From the register counts below, a partition chain holds about 470 flops and a top chain
about 1,150. The top's chains set the shift time, about 11.5 us per load at 100 MHz.

The ``shift`` mode has ``test_mode`` at 1 and leaves ``scan_en`` free with its own budget, so it times shift,
capture and the scan-enable tree together. This matters because in test mode the CSR registers are clocked through
the divider bypass and arrive earlier than in ``func``.

Size plan
---------

The flop count follows from the register list and is firm within a few percent. The cell counts are the plan's
estimates.

.. list-table::
   :header-rows: 1

   * - registers
     - partition
     - top
   * - staging, two beats
     - 1,024
     -
   * - write queue, three entries of address, beat and kind
     - 1,566
     -
   * - read output register
     - 512
     - 512 (row-parity store)
   * - column accumulator
     - 512
     - 512 (row-parity store)
   * - ingress input register and ``wr_data`` register
     -
     - 1,033
   * - row-parity accumulator and its two registers
     -
     - 1,536
   * - check input registers
     -
     - 2,560
   * - egress serialiser, two output registers and beats 1 to 3
     -
     - 3,160
   * - commands, scheduler, scrubber, credits, CSR
     - about 130
     - about 450
   * - total flops
     - about 3,750
     - about 9,800

.. list-table::
   :header-rows: 1

   * - part
     - cells (estimate)
     - limit
   * - partition, ``WQ_DEPTH`` = 3
     - 24,000, about 2,000 per queue entry
     - 48,000
   * - top
     - 17,000
     - 34,000
   * - slice as placed
     - 113,000
     -

The top holds about 2.5 times the flops of a partition, so its estimate is the more likely of the two to move.

``WQ_DEPTH`` absorbs committed writes that a correction displaced, and throughput does not depend on it. With D
entries a partition takes D corrections without a gap in traffic before ``wq_full`` holds ingress. After the first
synthesis the slice total is top + 4 x (partition at 3 + (D - 3) x entry), and D is set in 2 to 4 to bring it nearest
113,000. Each step of D moves the total by about 4 x 2,000 = 8,000 cells, so D changes only when synthesis misses
113,000 by more than 4,000. For example, a top of 20,000 cells and partitions of 22,000 at D = 3 give 108,000, and
D = 4 gives about 116,000, which is nearer, so D becomes 4. If the total is still far off, the planned size is corrected here, and
the design is neither padded nor cut.

The first synthesis counted 24,351 cells per partition at D = 3 and 41,286 at the top, so the slice came to about
138,700 cells at synthesis. D = 2 is the value nearest 113,000, and the placed slice then holds 4 x 20,931 + 45,881 =
129,605 cells (run record "Column-check register and the partition's own views"). The planned size is therefore
corrected to about 21,000 cells per partition and 46,000 at the top, 130,000 as placed. The top's estimate counted its
flops but not the 512-bit muxes and XOR trees of the check, serialiser and ingress, which hold most of its cells.

As routed, the partition holds 23,078 cells (run partition F), and the top 57,381 after its global route in build 5,
the release (54,549 in run slice I, before the port fields), 149,693 in all. The top grew by its clock tree, its hold
buffers and the repeaters of the 512-bit buses; the port fields' inputs took about 6,000 hold buffers at the fast
corner in their studies (record: Slice port fields).

Verification
------------

The slice testbench drives the slice ports and the AXI4-Lite port only, and checks every egress cell and register
read against the Interface specification. Its scoreboard keeps the words that every row holds, flipped bits included.
A read of row A accepted in cycle t expects the last cell committed to A by cycle t, or the cell for A that was in
assembly in cycle t. The egress check table then gives the beats and ``out_error`` for each FAIL_MASK that the cell
may have met on its way to the check stage. Where a correction is pending, the corrected row is accepted as well.
Counters, LAST_ERR and IRQ_STATUS are read back after each step and compared with the events the test caused.

Sign-off runs the bench at most twelve times, so one run may name several tests, separated by commas (for example
``+test=phases,phases3``). Each test starts from a power-up of its own and prints its own verdict, and the run passes
only if all of them pass. Every test is built from small shared tasks, and each runs in a process of its own, which
keeps the compiled bench small.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it checks
   * - ``workload``
     - A beat in every cycle and a read every four cycles for 8,192 cycles. It measures 512 bits per cycle each way and
       the read latency (at most 13 cycles), and gives the activity for power.
   * - ``idle``
     - The scrubber alone at its reset interval, the idle window for power.
   * - ``stalls,scrubhold,scrubstall,scrublock``
     - Random and burst back-pressure beside the fastest scrub, with errors to correct. ``scrubhold`` reads back to
       back beside the fastest scrub and holds ``out_ready`` low for 40 cycles from each of 40 cycles around the scan
       of a group that holds an error. No cell is lost or reordered, egress runs at full rate afterwards, so no credit
       was lost, and the error is corrected once. ``scrubstall`` offers a read in every cycle at interval 4 and holds
       ``out_ready`` low once in each of 22 trials, for one to four cycles from every window phase and for 5 to 100
       cycles in stalls that start and end in every phase between them. A column-parity flip, committed just before
       the stall or at its end in the group behind the scan, must be repaired within 1,364 cycles of the later of the
       two (Scrubbing and correction). ``scrublock`` drops ``out_ready`` for one cycle in every 24, a group scan and
       one deferred window, from each of the 24 phases against a restart of the scrubber at interval 4, with a read
       offered in every cycle. A column-parity flip committed while the scrubber is stopped, at most three groups
       ahead of the scan, must be repaired within three group decisions and 28 cycles of the restart (496 cycles, and
       four more for each stall cycle) while the drops go on. Where it is not, the drops stop, and it must be repaired
       within 1,364 cycles of the last one.
   * - ``phases,phases3``
     - Cells starting at every window phase with reads around their commits. ``phases3`` sends six cells back to back
       from zero to three cycles after the zero sweep, reads each one zero to two cycles after its commit, and reads
       them all back. A read accepted with the first beat waits a different time in each of the four starts, which
       shows that they met four window phases.
   * - ``scrub,scrubstart,scrubload,scrublock256``
     - No false error beside full-rate writes, one error of each INJECT target, an uncorrectable group and its column
       rewrites. ``scrubstart`` puts an error in each row of group 0 right after a core reset, which the first group
       scanned must correct. It then makes a row-parity correction hold a write window while cells arrive back to
       back, so that two writes wait at once, and reads every other cell in the cycle of its fourth beat.
       ``scrubload`` keeps the reset interval, offers a read in every cycle and holds ``out_ready`` low in about 1%
       of cycles at random. Column-parity flips in groups 2 to 30 must all be repaired within one pass (65,536 cycles)
       of the zero sweep's end. The back-pressure lasts about half a pass, because three passes would not fit the
       bench's time budget. ``scrublock256`` keeps the reset interval, offers a read in every cycle and drops
       ``out_ready`` for one cycle after every other scrub decision of a group's first two scans and once in its third,
       five drops in every 2,864 cycles from the second decision after the zero sweep. Groups 0 to 2 then lose two
       scans each and are decided by their guarded third. A column-parity flip in group k of these must be repaired
       within k + 1 group decisions and 28 cycles of the first scrub read (3,196, 6,364 and 9,532 cycles, and four
       more for each stall cycle). A repair sooner than 2,816 cycles for each group up to its own fails the test,
       because the drops have then fallen out of step. A flip in group 63 would be held to the pass bound, which
       does not fit the bench's time budget.
   * - ``cancel``
     - A write to the row of a pending correction in each cycle from 30 before the correction event to 4 after, and
       injected cells displaced into the write queue.
   * - ``failmask,failmask_zero``
     - Reconstruction under six FAIL_MASK values while traffic flows. ``failmask_zero`` marks partition 2 failed while
       its SRAMs read zero, with one flipped bit in partition 0. During a full pass at the shortest interval nothing
       is written or counted and ``irq`` stays low, and every cell reads as written with beat 2 rebuilt. Once the
       partition reads again, the next pass corrects the flip and rewrites the one column-parity word that writes during
       the fault left wrong.
   * - ``csr,inject_other,rearm,testmode,lasterr``
     - Every register field, byte strobes, address and data in either order, held responses, unlisted addresses,
       counters and interrupts. INJECT targets that name no store inject nothing, and a write without byte 2 keeps
       TARGET. In test mode with ``scan_clk`` held, ``csr_clk_out`` stops, and the slice starts again from its resets.
       With ``scan_clk`` running at 10 ns, ``csr_clk_out`` follows it, and SCRUB_INTERVAL and STATUS are written and
       read on that clock. ``lasterr`` reads each cell with an error back to back with a clean one while ``out_ready``
       holds its last beat for 1 to 8 cycles, so that the clean cell is taken while that beat waits, and then groups
       of three reads under random back-pressure. After each, LAST_ERR must name the last cell sent with
       ``out_error``. ``rearm`` writes INJECT with ARM again with its data taken 2 to 15 cycles after the commit
       that used the previous ARM, from cells started in each window phase and in both phases of the CSR clock
       against the window. ARM must read 1 twelve cycles after the write, and the next cell must carry the new flip.
   * - ``pllready,resets,relock``
     - ``pllready`` resets the PLL for 25.6 ns while beat 0 of a cell waits on a stalled port, and again in
       mid-traffic. From ``pll_rst`` rising until the zero sweep has ended, ``in_ready``, ``rd_ready`` and
       ``out_valid`` are sampled on every change and every 0.1 ns, and must be 0. The same holds from power-on,
       which is not judged from a random start. ``resets`` applies each reset alone in mid-traffic, all three
       together at their minimum lengths, and resets in each cycle of a register transfer. ``relock`` arms INJECT
       (beat 1, bit 77), sends three beats of a cell and raises ``pll_rst`` for 4 to 6 ``ref_clk`` cycles, 0 to 3
       cycles after the third beat. While the PLL is unlocked, beat 0 of the next cell is offered and held. The
       delays stop ``csr_clk_out`` at either level, so both phases of the CSR clock against the relock occur. No
       cell is committed before the next cell's fourth beat, so ARM must still read 1 once beat 0 has been taken
       after the zero sweep, and that cell must read back with the flip and ``out_error`` high.
   * - ``ordering,rowreuse``
     - A read against a write to its row whose fourth beat is planned from 2 cycles before to 9 after the read (P1).
       From offset 4 the cell's first beat would follow the read, so the row reuse rule holds it back. Reads beside
       back-to-back writes to their row, and a correction beside full-rate ingress (P4). ``rowreuse`` reads up to three
       rows under four kinds of back-pressure and rewrites each row in the first cycle the rule allows, 48 times. Every
       read returns the old cell.
   * - ``wqfull``
     - Corrections in one partition under full-rate ingress until its write queue fills.
   * - ``ingress``
     - Full-rate ingress to one and to four rows beside reads of them, with ``in_ready`` high throughout.

Row reuse
~~~~~~~~~

A checker on the ports follows the row reuse rule of the Interface specification (Reads and egress) in every run. It
tracks which reads of each row have not yet shown their first beat, and the first beat of a new cell for such a row
fails the run. The drivers keep the rule: a cell's first beat waits while its row has such a read, and the random
streams pick rows that are free. The run ``+test=rowreuse +reuse_break=1`` starts one rewrite early on purpose and
must fail on the checker. It is kept out of the sign-off runs.

Failed partition
~~~~~~~~~~~~~~~~

Sign-off does not let the bench reach inside the design, so a failed partition is made in the SRAM models. The bench
sets one bit per partition in a package that the models read, and every SRAM of that partition then reads zero while
its writes still land.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage check runs every test and needs 90% of the lines and branches of each level's RTL. Two pieces of
the slice RTL are out of the bench's reach, because they need far more cycles than a run has: the saturation of
CORR_COUNT, which takes 65,535 corrections, and the saturation of the scrubber's interval counter, which takes 16,383
windows with the scrubber stopped.

In every run the bench's monitor also checks that ``in_ready`` and ``rd_ready`` rise exactly 1,032 core edges after
``rst_n`` rises while the PLL is locked and test mode is off: two edges in the reset synchroniser's chain and two in
its copy, three to the zero sweep's first decision and four for each of the other 255 rows, a four-edge window to
INIT_DONE and one edge through the ready registers. That check and the ``testmode`` run with a running ``scan_clk``
catch the two mutants that an earlier bench left alive (the reset synchroniser's first stage without its reset, and
the CSR clock mux's test input tied low). One mutant still survives: bit 2 of the scrubber's ``written_q`` reset value
inverted. We found no test for it, because reading the RTL shows it cannot be seen at the ports: ``written_q`` is read
only while a correction is pending, which needs four scrub results after the reset, and each of those four reads
clears its own bit first. That argument has not been proved formally. Holding ``!aw_ready_q`` at 1 in the CSR write
channel's idle term differs only in a state with ``aw_ready_q`` high and the other handshake registers low, which no
reset leaves, because every handshake register takes the same reset copy. ``make proof`` (``csr_ready_equiv``) proves
the block and this mutant equal at every output with the reset from the CSR reset synchroniser and ``test_mode`` held,
as both functional operation and test hold it.

A second survivor inverts ``cfg_inject_request == 2'd3`` in the INJECT request's ``inject_next``. An ARM write can
then give the token that the core takes at the same shared edge, and the new request reads as already taken. The
bench cannot see this, because in zero-delay simulation ``csr_clk`` comes from a flop on the core clock and the CSR
block samples ``inject_taken`` after the shared edge, where the timed design samples it before. ``make proof``
(``inject_handover``) checks the hand-over with the timed design's sampling, against a core that may take the armed
token or reset at any edge, and ``make proof-bad`` shows it failing on this mutant.

Partition testbench
~~~~~~~~~~~~~~~~~~~

The slice testbench sees the partition only at ``WQ_DEPTH`` 2, where the queue index has one bit, so a fault in the
index arithmetic of the write queue can pass it unseen. ``make check-bank-queue`` therefore builds a testbench of
``pbuf_bank`` alone (``checks/bank/pbuf_bank_tb.sv``, Verilator) at depths 2, 3 and 4 and runs it with three seeds
at each. It drives the ports as the top does: one command per cycle in the slot order, ``bank_act`` high with every
strobe and every change of ``cmd_hold``, the zero sweep after reset, no correction or new staged beat while the queue
is full, and never ``cmd_stage`` with ``cmd_correct``. Its reference model follows the Interface specification
(Partition ports) and keeps the rows, the column-parity words, the staged beats and the queue. Every read, scrub read
and re-read must return the newest committed data of its row, ``wq_full`` must match the queue's count in every
cycle, and ``col_err`` must match the model's column check, which fails after a correction with other data or an
injected bit and passes again after a repair. The traffic fills the queue with corrections, drains it and fills it
again with its head at every entry, reads rows that were just written, and ends with a read and a scrub of all 256
rows. Registers and SRAM words start random, and the partition is reset once more in mid-traffic, with the queue
full where the traffic allows, after which ``wq_full`` must fall and no queued write may land. A run fails if it did
not reach these cases.

Where the Interface specification leaves an outcome open, the bench keeps out of the case. A hold never falls on the
result of a group's last scrub read, and ``rd_data`` is not judged after a held result until the next read loads it.
No correction goes to the group whose column check is in progress or whose computed word may still be repaired.

``make check-bank-queue-bad`` builds the bench at depth 4 on a copy of the partition whose queue tail subtracts the
count instead of adding it, a fault that no run at depth 2 can see. It passes only if the bench fails on the copy and
passes on the RTL with every seed.

Checks by simulation
~~~~~~~~~~~~~~~~~~~~

Three of the project's own checks simulate the placed or final netlists. Cell models come from the kit's typical
Liberty, with a latch model for the clock gates, and the SRAMs and the PLL use the models in ``models/``.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - passes when
   * - ``check-scan-bank``, ``check-scan-slice``
     - a random stream through every chain in shift mode (Verilator); at the slice, two captures with the PLL held
       in reset, each with ``rst_n`` high and again low from the same loaded state
     - every chain repeats its input after its traced length with the traced polarity, and every top unit with
       synchronous-reset registers captures other values with ``rst_n`` high
   * - ``check-four-state``, ``check-four-state-slice``
     - power-up with every register unknown, the three resets, the zero sweep, a few cells and register accesses
       (Icarus), on the RTL, with the partition netlist, or on the whole netlist
     - no control output is X or Z after the resets have ended
   * - ``check-power``
     - the bench's idle and workload runs on the netlists, with activity recorded over the windows that the bench
       prints, then standard-cell power at the typical corner in the functional mode
     - idle standard-cell power of the slice and its four partitions is at most 15% of full load

Each has a target ending in ``-bad`` that must fail on a damaged input made by a script in ``tests/cases/``.
``SIM_BANK_ODB`` and ``SIM_SLICE_ODB`` select the databases.
