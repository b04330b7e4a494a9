Interface
=========

The slice (``pbuf_slice``) stores 256 cells of 256 bytes. A cell enters as four 512-bit beats on the ingress port
and leaves as four beats on the egress port. Read requests name a cell by its 8-bit address. Control and status are
on an AXI4-Lite port. This page gives what a user sees at those ports and registers, with the order of events wherever
two requests meet on one address or resource. It also gives the ports of the data-bank partition (``pbuf_bank``),
which is hardened separately and placed four times.

Cycles below are core clock cycles (``core_clk``, 941 ps) unless a CSR cycle is named. A transfer happens in the cycle
in which both valid and ready are high at the rising edge.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - core
     - ingress handshake, one beat per transfer
   * - ``in_data``
     - in
     - 512
     - core
     - beat data. Beat k of a cell (k = 0 to 3) is stored in partition k.
   * - ``in_addr``
     - in
     - 8
     - core
     - cell address, sampled with beat 0 and ignored on beats 1 to 3
   * - ``rd_valid``, ``rd_ready``
     - in, out
     - 1, 1
     - core
     - read request handshake
   * - ``rd_addr``
     - in
     - 8
     - core
     - address of the cell to read
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - core
     - egress handshake, one beat per transfer
   * - ``out_data``
     - out
     - 512
     - core
     - beat data, beat 0 first
   * - ``out_last``
     - out
     - 1
     - core
     - high on beat 3 of each cell
   * - ``out_error``
     - out
     - 1
     - core
     - high on all four beats of a cell whose row check failed (see Egress check)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - CSR
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - CSR
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - CSR
     - AXI4-Lite write response, always OKAY (0)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - CSR
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - CSR
     - AXI4-Lite read data, always OKAY (0)
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - CSR reset, active low
   * - ``irq``
     - out
     - 1
     - CSR
     - interrupt, level, high while any enabled interrupt status bit is set
   * - ``pll_locked``
     - out
     - 1
     - CSR
     - PLL lock. Falls asynchronously when the PLL loses lock and rises two CSR cycles after lock returns.
   * - ``ref_clk``
     - in
     - 1
     -
     - 156.25 MHz PLL reference
   * - ``pll_rst``
     - in
     - 1
     - async
     - PLL reset, active high
   * - ``pll_cfg``
     - in
     - 12
     - static
     - PLL configuration. Must be stable while ``pll_rst`` is high. The PLL takes it when ``pll_rst`` falls.
       Passed unchanged to the PLL's CFG pins. The clocking team's data sheet gives the encoding and the value for
       1.0625 GHz from 156.25 MHz. The behavioural model ignores it.
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``csr_clk_out``
     - out
     - 1
     -
     - the CSR clock (core clock divided by two), forwarded to the AXI4-Lite master
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - test clock (100 MHz), test mode select, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan
     - scan chains. Chains 0 to 7 are the top's, and chains 8(p+1) to 8(p+1)+7 are partition p's.

Every input is captured by a register. Every output is driven from a register, except that ``out_valid``,
``out_data``, ``out_last`` and ``out_error`` come from one of two registers through a select that is itself a register,
so they may glitch within the cycle and must be sampled on the clock. Their 470 ps budget includes the select. No path
runs from one port to another, except that the assertion of a reset clears handshake outputs asynchronously.
``in_ready``, ``rd_ready``, ``out_valid``, ``s_axi_*ready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the
moment a reset of the logic behind them is asserted until that logic is ready again, also while the PLL is in reset
or unlocked and the clocks are stopped (see Resets).

Clocks
------

``core_clk`` comes from the PLL (``u_pll``, pin ``CLKOUT``). In test mode (``test_mode`` high) a clock multiplexer
replaces it by ``scan_clk``. ``csr_clk`` is ``core_clk`` divided by two, made by a divider flop whose output passes one
buffer cell, and it is forwarded on ``csr_clk_out``. In test mode the divider is bypassed, so every register runs on
``scan_clk``. Core and CSR clocks are synchronous and every path between them is timed as a single-cycle path of the
faster clock edge pair. The only asynchronous signals are ``ref_clk`` (to the PLL alone), the PLL lock and the reset
inputs.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n`` low
     - 16 core cycles (15.1 ns) with the PLL locked
     - ingress, scheduler, partitions, queues, scrubber, egress, error counters, last error, interrupt status;
       then the zero sweep (below) clears every stored cell
   * - ``s_axi_aresetn`` low
     - 8 CSR cycles (15.1 ns)
     - AXI4-Lite handshakes and the configuration registers (CTRL, SCRUB_INTERVAL, FAIL_MASK, INJECT, IRQ_ENABLE)
   * - ``pll_rst`` high
     - 4 ``ref_clk`` cycles (25.6 ns)
     - the PLL. Lock falls, and with it the core reset is asserted (below).

The core reset is asserted by ``rst_n`` low or by the PLL lock low. ``in_ready``, ``rd_ready`` and ``out_valid`` fall
at once, because the registers that drive them have an asynchronous clear. Every other core register has a synchronous
reset, which passes two flops and takes effect at the third core edge after the assertion, so a reset asserted at any
time against the clock clears all bits of a register at the same edge. Until then the logic runs on, but no port
accepts a transfer. The release is synchronous. The core logic runs again from the fifth core edge after ``rst_n`` and
the lock are both high, and ``in_ready`` and ``rd_ready`` rise at the 1,032nd, at the end of the zero sweep (below).

A loss of lock stops the core clock, so the core registers other than those three are reset only when it returns.
At the first two core edges after lock they take two more steps from the state in which the clock stopped, which no
port shows and in which no port takes a transfer, and they are reset at the third and fourth. A transfer that a neighbour sees in the cycle in which a
reset is asserted is discarded with the traffic in flight, and a cell whose fourth beat is offered in that cycle can
use up an armed INJECT.

The CSR reset works in the same way in CSR cycles. ``s_axi_aresetn`` low takes ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low at once and resets the CSR registers at the third CSR
edge. A write whose handshakes completed before the assertion can still take effect, without a response, and so can a
write that the master presents at the first CSR edge after an assertion that falls just before that edge. Later writes
do not take effect. The master holds its address and data stable while it presents them, so the core sees each
configuration register with its old value, a written value or its reset value, never a mixture of bits. After
``s_axi_aresetn`` rises the ready outputs rise at the fifth CSR edge, and the first transfer can complete at the
sixth.

In test mode (``test_mode`` high) ``rst_n`` alone drives both the core reset and the CSR reset, past the
synchronisers and without delay, so that scan capture works with the PLL held in reset. The PLL lock and
``s_axi_aresetn`` then have no effect on the core and CSR registers, and ``pll_locked`` and STATUS.PLL_LOCKED read 0
while the PLL is unlocked.

After the core reset ends, the slice writes zero to every row of every beat store and of the row-parity store, and
to every column-parity word, one row per window (1,024 cycles). ``in_ready`` and ``rd_ready`` stay low, and the
scrubber is stopped, until the sweep ends. STATUS.INIT_DONE then reads 1. A read of a cell never written since the
sweep returns four zero beats with ``out_error`` low.

A core reset alone loses every stored cell and every cell in flight, and clears the error counters, LAST_ERR and
IRQ_STATUS. A CSR reset alone returns the configuration registers to their reset values and abandons any AXI4-Lite
transfer in progress. Cells in flight continue. A loss of PLL lock acts as a core reset that lasts until lock returns.

Ingress
-------

A cell is four consecutive transfers on the ingress port, counted from reset. Beat 0 carries the address on
``in_addr``. Beats need not be back to back. ``in_ready`` can fall between beats of a cell. The cell is committed
when its fourth beat is accepted, and only then does it become visible to reads. A cell whose fourth beat was never
accepted (cut by a reset) is never written.

``in_ready`` is low during reset and the zero sweep, while any partition's write queue is full, in single cycles in
which the scrubber needs the write path for a correction, and for up to four cycles while a correction of the
row-parity store holds a cell write back by one window. With no corrections pending, ingress accepts one beat every
cycle indefinitely (512 bits per cycle), whatever the reads and ``out_ready`` do.

Reads and egress
----------------

A read request for address A, accepted in cycle t, returns the cell of the last write to A whose fourth beat was
accepted in cycle t or earlier. If a cell for A was in assembly in cycle t, with its first beat accepted in cycle t or
earlier and its fourth beat later, the read may return that cell instead, and which of the two it returns is free.
For example, a read of A accepted in the same cycle as beat 2 of a new cell for A returns either the old or the new
cell.

A row may be rewritten only once its earlier reads have started to leave. The first beat of a new cell for A may be
accepted only after the first beat of every read of A accepted before that beat has appeared on ``out_data``
(``out_valid`` high with that beat, whether or not ``out_ready`` is high), in the cycle in which it first appears or
later. A read discarded by a core reset no longer counts. The sender of the cells must keep this rule, because the
slice never holds ingress back for a read and does not check it. A read of a row rewritten against the rule returns
the cell named above or any later cell for A whose fourth beat was accepted before the read's first beat appeared.

Reads are answered in the order they were accepted, each as four beats with ``out_last`` on the fourth. Beats of one
cell are sent back to back while ``out_ready`` is high. ``out_data``, ``out_last`` and ``out_error`` are stable while
``out_valid`` is high and ``out_ready`` low.

With ``out_ready`` held high and no earlier read waiting, the first beat of a cell is valid at most 13 cycles after
its request is accepted. One case takes longer: while a row-parity correction holds a cell's write back one window, a
read of that cell accepted in the cycle of its fourth beat or in one of the two cycles after it has its first beat at
most 16 cycles after that fourth beat. With ``out_ready`` high, ``rd_ready`` stays
high so that one read every four cycles is sustained (512 bits per cycle). The slice accepts at most three reads ahead
of the serialiser: ``rd_ready`` falls while three are outstanding.

Egress check
------------

For every cell read, the slice forms the row syndrome, the XOR of the four beats and the row-parity word.

.. list-table::
   :header-rows: 1

   * - FAIL_MASK
     - data sent
     - ``out_error``
   * - 0
     - the four beats as stored
     - 1 if the syndrome is nonzero
   * - one bit p set
     - beat p replaced by the XOR of the other three beats and the row parity
     - 0
   * - two or more bits set
     - the four beats as stored
     - 1

FAIL_MASK is sampled once per cell, when the cell enters the check stage. A cell sent with ``out_error`` high counts in
EGRESS_ERR_COUNT and sets IRQ_STATUS.EGRESS.

Scrubbing and correction
------------------------

The scrubber reads one row every SCRUB_INTERVAL cycles, rows 0 to 255 in turn, and the first row of a group no earlier
than eight cycles after the last row of the group before, while CTRL.SCRUB_EN is 1, FAIL_MASK is 0 and the zero sweep
has ended. Every four rows form a group (rows 4g to 4g+3), and each store keeps one column-parity word per group. At
the end of a group the scrubber knows which rows had a nonzero row syndrome and which stores (four partitions and the
row-parity store) failed their column check, and acts as follows.

.. list-table::
   :header-rows: 1

   * - rows flagged
     - stores whose column check failed
     - action
     - counted in
   * - none
     - none
     - nothing
     -
   * - none
     - one or more
     - each such store's column-parity word is rewritten from its rows
     - CORR_COUNT, one per word
   * - one or more
     - exactly one partition
     - each flagged row of that partition is read again and written back corrected (beat XOR the syndrome of the re-read)
     - CORR_COUNT, one per row
   * - one or more
     - the row-parity store alone
     - each flagged row of the row-parity store is written back corrected
     - CORR_COUNT, one per row
   * - one or more
     - none, or more than one store
     - nothing is written
     - UNCORR_COUNT, one per group

A correction is cancelled, and not counted, if a cell is committed to the same row after the scrub read that flagged
the row. The new cell is then correct, and the column-parity bit that the cancelled correction leaves is found and
rewritten in the next pass. Each event also writes LAST_ERR and sets its IRQ_STATUS bit.

While any FAIL_MASK bit is set, the scrubber writes nothing to any store and counts nothing. A failed partition can
read anything (all zeros, for example), which flags every row of a group and can make another store's column check
look like the single failure, so a correction would overwrite good cells and the row parity that rebuilds the failed
partition. Scrub reads stop, and the group in progress is abandoned together with its results still in flight, its
decision and any correction or column-parity rewrite not yet written. When FAIL_MASK returns to 0, the scrubber
scans that group again from its first row. A correction whose write command was already sent when FAIL_MASK took
effect in the core still lands (see Registers for when a write to FAIL_MASK takes effect).

Registers
---------

The registers are 32 bits wide at word addresses on the AXI4-Lite port. ``s_axi_wstrb`` selects the bytes written.
Address bits [1:0] are ignored. Addresses not listed read zero and ignore writes. Bits outside the listed fields read
zero and ignore writes. Both responses are always OKAY. The write address and write data may arrive in either order.
The slice handles one write and one read at a time.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] SCRUB_EN
   * - 0x004
     - SCRUB_INTERVAL
     - RW
     - 256
     - [15:0] cycles between scrub reads. The scrubber reads in slot 3 of a window, so the interval is rounded up to a
       multiple of four. Values below 4 act as 4. Reads return the value written. A new value also applies to the
       wait in progress.
   * - 0x008
     - FAIL_MASK
     - RW
     - 0
     - [3:0] partitions marked failed
   * - 0x00C
     - INJECT
     - RW
     - 0
     - [31] ARM, [19:16] TARGET, [8:0] BIT. While ARM is 1, the next cell committed has bit BIT of one stored word
       inverted after its parity is formed, and ARM then clears itself. TARGET 0 to 3 is the beat of partition 0 to 3,
       4 the row-parity word, 8 to 11 the column-parity word of partition 0 to 3, and 12 the row-parity store's
       column-parity word. Other TARGET values inject nothing but still clear ARM. If a core reset discards that
       cell before it is written, ARM may stay 1 for the next cell.
   * - 0x010
     - CORR_COUNT
     - RO, write clears
     - 0
     - [15:0] corrections, saturating. A write with any byte strobe set clears it.
   * - 0x014
     - UNCORR_COUNT
     - RO, write clears
     - 0
     - [15:0] uncorrectable groups, saturating. A write with any byte strobe set clears it.
   * - 0x018
     - EGRESS_ERR_COUNT
     - RO, write clears
     - 0
     - [15:0] cells sent with ``out_error`` high, saturating. A write with any byte strobe set clears it.
   * - 0x01C
     - LAST_ERR
     - RO
     - 0
     - [7:0] row (the group's first row for a group event), [10:8] store (0 to 3 partition, 4 row parity),
       [13:12] kind (1 corrected, 2 uncorrectable, 3 egress error)
   * - 0x020
     - STATUS
     - RO
     -
     - [0] PLL_LOCKED, [1] INIT_DONE
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [0] UNCORR, [1] CORR, [2] EGRESS
   * - 0x028
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] UNCORR, [1] CORR, [2] EGRESS. An event in the same cycle as the clearing write wins.

A write to a configuration register takes effect in the core no earlier than the cycle of its write data handshake
and no later than four core cycles after its write response. A cell that enters the check stage, or a scrub step that
starts, within that interval may use either the old or the new value. Counter clears and interrupt clears act alike.
CTRL, SCRUB_INTERVAL, FAIL_MASK, INJECT and IRQ_ENABLE are reset by ``s_axi_aresetn``. The counters, LAST_ERR,
IRQ_STATUS and STATUS.INIT_DONE belong to the core and are reset by the core reset.

Partition ports
---------------

The partition holds one beat of every cell (four 256x128 SRAMs) and its column parity (two 64x256 SRAMs). It has no
state machine of its own for the window: the top sends one command per cycle, one cycle ahead of the SRAM access.
A value that the top drives in cycle P is captured by the partition's command registers at the end of P, and the SRAM
pins carry the operation in cycle P+1 (the operation cycle), sampling it at the end of P+1. ``slot`` in cycle P gives
the slot of cycle P+1. All inputs come from top registers and all outputs leave from partition registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, gated inside by the root clock gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register. The top holds ``bank_act`` high while it is low.
   * - ``bank_act``
     - in
     - 1
     - early clock enable. High in every cycle in which any ``cmd_*`` strobe is high or ``cmd_hold`` changes. The root
       gate also stays open while the partition has work of its own (an operation or read in flight, a queued write).
   * - ``slot[1:0]``
     - in
     - 2
     - slot of the next cycle
   * - ``cmd_stage``
     - in
     - 1
     - ``wr_data`` carries this partition's beat of the next cell. It enters the emptier of two staging registers.
   * - ``cmd_write``
     - in
     - 1
     - with ``slot`` = 0: commit the oldest staged beat to row ``cmd_addr``. Slot 0 reads the old data and the group's
       column-parity word, slot 1 writes the beat and the new column-parity word. If the write queue is not empty, the
       beat joins the queue and the queue head is written instead. If a correction takes this window, the beat joins the
       queue and nothing else is written.
   * - ``cmd_inject[1:0]``, ``cmd_inj_bit[8:0]``
     - in
     - 2, 9
     - with ``cmd_write``: [0] inverts bit ``cmd_inj_bit`` of the beat, [1] of the column-parity word, when this write
       lands, after the column parity is formed
   * - ``cmd_zero``
     - in
     - 1
     - with ``slot`` = 0: write zero to row ``cmd_addr`` and to the column-parity word of its group, in slot 1 (zero sweep)
   * - ``cmd_correct``
     - in
     - 1
     - with ``slot`` = 1: write ``wr_data`` to row ``cmd_addr`` in slot 1, without column-parity update. A write
       committed for this window joins the queue.
   * - ``cmd_read``
     - in
     - 1
     - with ``slot`` = 2: egress read of row ``cmd_addr``
   * - ``cmd_repair``
     - in
     - 1
     - with ``slot`` = 2: write the column parity computed for the last checked group into its column-parity word. Valid
       only after that group's ``col_err`` and before the next ``cmd_scrub``.
   * - ``cmd_scrub``
     - in
     - 1
     - with ``slot`` = 3: scrub read of row ``cmd_addr``, which also enters the column check of its group
   * - ``cmd_reread``
     - in
     - 1
     - with ``slot`` = 3: read of row ``cmd_addr`` for a correction, not entered in the column check. It is sent to all
       four partitions and the row-parity store at once, so that the scrubber forms the row's syndrome afresh.
   * - ``cmd_hold``
     - in
     - 1
     - high in cycle P: ``rd_data`` in cycle P+2 keeps its value of cycle P+1
   * - ``cmd_addr[7:0]``
     - in
     - 8
     - row address of this cycle's command
   * - ``wr_data[511:0]``
     - in
     - 512
     - beat for ``cmd_stage``, corrected beat for ``cmd_correct``. The two are never high in the same cycle.
   * - ``rd_data[511:0]``
     - out
     - 512
     - read output register. A read commanded in cycle P is in ``rd_data`` from cycle P+3 until the next read loads it.
       It returns the newest queued data for its address, if any, else the SRAM's.
   * - ``col_err``
     - out
     - 1
     - high for one cycle, one cycle after the cycle in which ``rd_data`` first holds the scrub read of a group's last
       row (cycle P+4 for its ``cmd_scrub`` in cycle P), if the group's column check failed
   * - ``wq_full``
     - out
     - 1
     - the write queue holds ``WQ_DEPTH`` entries. The top holds ingress, and sends no ``cmd_correct``, while it is high.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - 8, 8, 1, 1
     - scan chains, connected after synthesis. ``scan_en`` is the clock gates' test enable.

The column check of a group compares the group's column-parity word with the XOR of its four rows as the SRAM holds
them. A write that lands in the group after its row was entered in the check also enters the XOR of its old and new
data, so the check stays exact under traffic. The new data enters without the bit that ``cmd_inject`` inverts, so
such a bit is left to the next pass. The computed word is kept for ``cmd_repair`` until the next
``cmd_scrub``, and writes to the group keep updating it until then.

The row-parity store at the top has the same SRAMs and the same operations, without staging or write queue: it takes
its beat directly with ``cmd_write`` and ingress is held while a correction is written to it.
