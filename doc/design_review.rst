Design review
=============

The plan of the slice was reviewed before any design work, against the requirements alone. Each fault below is shown
by a case that fails, and the plan was fixed as stated. Rows R1 to R10 came from that review. Rows R11 to R15 were
found when the pipelines and budgets were worked through cycle by cycle for the Specification. Rows R16 to R19 came
from a second review of the plan, whose cases were then checked against the RTL. One more case of that review does
not hold: a staging register overwritten in the phase in which a commit waits longest for its window. The write lands
at the edge at which the beat two cells later arrives, not one cycle after it (Microarchitecture, Staging timing).
Any later change of the architecture is reviewed the same way and added here.

Every row names the testbench run (``+test=NAME``) or the flow run that covers it, as planned before the runs existed.
The table below gives where each stands. Bench results are from Verilator on the RTL (signoff's bench, coverage and
mutants checks), and flow figures from the routed runs named in the run records.

.. list-table::
   :header-rows: 1

   * - row
     - status
   * - R1
     - ``phases`` and ``workload`` pass; the workload measures 512 bits per cycle in and out
   * - R2
     - ``stalls`` passes; ``workload`` measures 512 bits per cycle of egress
   * - R3
     - ``scrub`` passes with no false error after the sweep; the project's four-state Icarus run (``make check-four-state-slice``) passes on run slice I and on build 5, the release
   * - R4
     - ``scrub`` passes at SCRUB_INTERVAL 4 beside full-rate writes; the Murphi pipeline model holds
   * - R5
     - ``cancel`` passes; the Murphi models hold, and their counterexamples P2 and P3 are bench tests
   * - R6
     - every bench run uses the project's SRAM models; signoff's gatesim passes on partition F's netlist and on build 5's (slice I's before it)
   * - R7
     - signoff times ``shift`` at both corners: partition F passes; build 5 passes hold in both modes at every corner (slice I missed shift hold by 37.2 ps at SS on ``in_data``); flat timing still misses shift hold by 3.1 ps at SS
   * - R8
     - slice I routed with the PLL's nets through the south band; the halo check passes on it and fails on its bad input; on build 5 it fails on one via of another net in the south band (open)
   * - R9
     - slice routed on the 362.232 x 393.66 um outline, 1.087:1 (slice I, build 5)
   * - R10
     - read-modify-write slack +254.6 ps after routing (partition F)
   * - R11
     - ``cancel`` passes
   * - R12
     - ``ordering`` passes; the Interface allows a write accepted 1 to 8 cycles after a read to be seen or not
   * - R13
     - ``ordering`` measures a worst first-beat latency of 12 cycles behind back-to-back writes; ``workload`` 10
   * - R14
     - fix built; ``resets`` passes, and whether it checks ``pll_locked`` low while ``pll_rst`` is high was not confirmed
   * - R15
     - the slice's side is timed in ``func`` by signoff (slice I); the chip's side is the integration notes' condition
   * - R16
     - fix built; ``failmask`` and ``failmask_zero`` pass
   * - R17
     - no RTL change needed; ``scrubhold`` passes
   * - R18
     - fix built; ``ingress`` and ``rowreuse`` pass
   * - R19
     - no RTL change needed; the scan shift simulation with a capture cycle and the PLL in reset passes on run slice I (``make check-scan-slice``)

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Cells back to back. Beat k reaches partition k two cycles after it is accepted, but its write lands up to seven
       cycles after the cell's last beat, while the next cell's beat arrives four cycles later. Partitions 0 and 1
       overwrite a beat before it lands, and the row-parity accumulator restarts before its write. Every cell of a
       sustained stream reads back wrong.
     - high
     - Two staging registers per partition and two row-parity registers behind the accumulator. A beat is held from
       arrival until its write lands, and uncommitted beats are never forwarded (Specification, Staging depth).
     - ``+test=workload`` (every cell read back, error count), ``+test=phases`` (cells back to back at every window
       phase), planned
   * - R2
     - Egress credits. The check register also takes the slot-3 scrub row, so only the one-cell serialiser can wait on
       ``out_ready``. With a ten-cycle credit loop, one credit gives one cell per 12 cycles, 171 bits per cycle
       against 512.
     - high
     - Elastic egress. The partition read output and check registers hold a cell (``cmd_hold``), scrub reads are
       deferred while they hold, and the scheduler has three credits. A stage added later must hold a cell too.
     - ``+test=workload`` (FIGURE egress_bits_per_cycle = 512), ``+test=stalls`` (random ``out_ready``, every cell in
       order, none lost), planned
   * - R3
     - Column parity never initialised. After power-up every group's parity differs from the XOR of its rows, a
       read-modify-write keeps the difference, and every group fails its check each pass and raises ``irq``. In a
       four-state simulation the compare goes unknown.
     - high
     - Zero sweep after the core reset, one row per window (1,024 cycles), with both ready outputs low and the scrubber
       stopped.
     - ``+test=scrub`` (no ``irq`` and zero counts after a full pass of clean traffic), four-state Icarus run with no
       unknown control output after reset, planned
   * - R4
     - Writes during a group scan. At the reset interval the four rows of a group are read 256 cycles apart. A write to
       a row already accumulated changes the stored parity but not the accumulator, and about 78% of groups read as
       uncorrectable under random full-rate traffic.
     - high
     - A write that lands after its row was accumulated XORs its old and new data into the accumulator. The
       accumulator takes the SRAM's own data and the row check the forwarded data. The parity word is read in the
       window of the group's last row.
     - ``+test=scrub`` at interval 4 beside full-rate random writes, zero false errors, and the Murphi pipeline model of one
       partition (``make model``), planned
   * - R5
     - A correction overwrites a newer cell. The corrected beat is written a window after the re-read, and a cell
       that lands in the window between is overwritten by the old beat.
     - high
     - A correction is cancelled if a cell is committed to its row after the re-read. The stray column-parity bit
       that this leaves is repaired in the next pass. This fix alone misses the case itself (R11).
     - ``+test=cancel``, Murphi model counterexample as a test, planned
   * - R6
     - The kit's SRAM simulation views. The 256x128 model ORs new data into old and the 64x256 has an empty stub, so
       rewriting an address reads back the OR of both, and the netlist bench fails on the first rewrite.
     - high
     - One behavioural model per SRAM with the LEF's ports, plain overwrite and unknown contents until written, used
       for RTL and netlists.
     - every bench run on RTL and on both netlists (sign-off gate simulation), planned
   * - R7
     - Capture is never timed. In test mode the CSR registers are clocked through the divider bypass, about 35 ps
       earlier at the fast corner than in ``func``, so CSR-to-core paths with less hold slack fail on every capture
       pulse, and neither planned mode times them.
     - medium
     - Mode ``shift`` has ``test_mode`` at 1 and ``scan_en`` free with its own budget, so it times shift, capture and
       the scan-enable tree.
     - sign-off timing in ``shift`` at both corners and both levels, scan shift simulation through every chain,
       planned
   * - R8
     - The PLL's pins are on its south side, and a routing blockage on M1 to M7 over the whole halo walls them off, so
       the core clock cannot leave the PLL.
     - high
     - Routing blockage over the macro and its north, east and west halo only, and a pin-access band in the south
       halo for the PLL's own nets. The halo check accepts exactly those nets there.
     - top routing run, and the halo check seen to fail on a foreign net routed through the halo, planned
   * - R9
     - An 80 um spine cannot hold its ends. Upright 84 um beat SRAMs, a 64x256 and the PLL with its halo do not fit
       beside the pin fields, and the outline came to 1.15:1 against about 1.1:1.
     - medium
     - Spine about 100 um, pin fields in 60 um of each partition edge near the centre, slice about 352 x 382 um
       (1.09:1). The spine is drawn at the first floorplan and widened if it does not fit.
     - top floorplan run with its layout picture, outline goal on die area at RTL freeze, planned
   * - R10
     - The partition's first SRAM arrangement cannot be drawn. Two beat SRAMs along the north edge need 168 um of a
       126 um edge, and the read-modify-write distance exceeds 40 um.
     - low
     - Beat SRAM pairs upright with pin edges facing a shared channel and the column-parity SRAM at its mouth. The
       placement is drawn before freeze and the distance taken from it.
     - partition placement run (slack of the read-modify-write path at the slow corner, layout picture), planned
   * - R11
     - The fix of R5 misses the case it was written for. The re-read is in slot 3 of cycle X and the correction in
       slot 1 at X + 6, so the window between writes at X + 2. A cell that lands there was committed in X - 5 to
       X - 2, before the re-read, so it does not cancel the correction. The re-read returns the old row, and the
       correction writes the old beat over the new cell, which then reads back with ``out_error``.
     - high
     - The scheduler holds a re-read, as it holds an egress read, until every write to its row committed before it
       has landed, including a cell whose last beat is accepted in the same cycle. The cancel rule stays for cells
       committed later.
     - ``+test=cancel`` (a write to the row committed in each cycle from eight before the re-read to eight after,
       read-back and CORR_COUNT checked), Murphi pipeline model, planned
   * - R12
     - Reads are overtaken by later writes. Three reads accepted in cycles t, t + 1 and t + 2 (allowed while fewer
       than three are outstanding) reach the SRAM at about t + 3, t + 7 and t + 11. A cell to the third read's address
       whose last beat is accepted at t + 3 lands by t + 10, so the third read returns it, which the Interface
       specification forbids. With a request register ahead of the issue register, a single read accepted one cycle
       before a cell's last beat does the same when that write takes its earliest window.
     - high
     - ``rd_ready`` is low while an accepted read waits for its slot, and a read goes straight into the issue register
       when the next slot allows. A read then reaches its SRAM within five cycles of acceptance, before any write
       committed after it can land (Specification, Read pipeline and ordering).
     - ``+test=phases`` (a read and a write to one address in each relative cycle from eight before to eight after,
       at every window phase, and three reads back to back), planned
   * - R13
     - The plan counts three spare cycles of latency, but there is one. A read accepted in the cycle of its own cell's
       last beat, in the phase in which that write lands seven cycles later, is held one window and gives its first
       beat in cycle 12. A second check stage and a channel register, both allowed by the plan, would make it 14.
     - low
     - The Specification gives 12 cycles as the worst case and allows one added stage.
     - ``+test=phases`` (latency of every held read), ``+test=workload`` (FIGURE read_latency_cycles), planned
   * - R14
     - ``pll_rst`` high, or a loss of lock, stops the core clock and with it ``csr_clk``. The ``pll_locked`` port is
       driven from a CSR register, which is no longer clocked, so it stays high as long as the PLL is unlocked.
     - medium
     - ``pll_locked`` is driven by the last stage of the lock synchroniser, which the PLL's lock output clears
       asynchronously. It falls at once and rises two CSR cycles after lock returns.
     - ``+test=resets`` (``pll_rst`` alone, ``pll_locked`` low while it is high), planned
   * - R15
     - Ingress, read requests and egress are timed against ``core_clk``, which exists only inside the slice. A
       neighbour clocked from its own PLL on the same reference has a fixed but unknown phase to it, so nothing makes
       the 380 ps and 470 ps budgets hold at the chip level.
     - medium
     - None inside the slice, whose budgets count from the mean clock arrival at its port registers. The integration
       notes make the alignment of the neighbours' clock with that arrival a condition on the chip.
     - top timing run in ``func`` for the slice's side, the chip's timing for the rest, planned
   * - R16
     - A partition marked failed beside a flipped bit. Partition 0 is marked failed and reads all zeros, and
       partition 2 holds one flipped bit. Every row of the group is flagged and only partition 2's column check fails,
       so the scrubber writes beat XOR syndrome, which carries beat 0, into all four rows of partition 2. A
       correction of the row-parity store would erase the only copy that rebuilds partition 0. The RTL stopped new
       scrub reads, but a re-read, a group decision or a repair already under way went on.
     - high
     - While FAIL_MASK is not 0 the scrubber writes and counts nothing. The group in progress is dropped with its
       results in flight, its decision, corrections and repairs, and is scanned again once FAIL_MASK is 0
       (Specification, Scrubbing and correction).
     - ``+test=failmask_zero`` (a partition reading zeros, FAIL_MASK written during a group scan and during its
       corrections), passes on RTL and on the partition's final netlist
   * - R17
     - A scrub read in flight when ``out_ready`` falls. Reads B, C and D are decided in cycles 2, 6 and 10, a scrub
       read S in cycle 7 while nothing holds, and ``out_ready`` is low from cycle 8. B waits in the serialiser and C
       in the check register, so S stays in the partition output register, which D needs in cycle 13. The plan keeps
       either D or the row check of S.
     - high
     - None in the RTL, which already drops S when it cannot enter the check register, lets D overwrite it and scans
       the group again. The Specification (Egress credits) now says so.
     - ``+test=scrubhold``, passes on RTL and on the partition's final netlist
   * - R18
     - A read returns a cell written after it. The read waits in the request list while egress is stalled, the
       sender rewrites the row, and the write lands first. Making the write wait for the read, as the RTL first did,
       stalls ingress as long as ``out_ready`` stays low. Even without back-pressure it costs a window, with
       ``in_ready`` low for one cycle, when the read is accepted in the slot-0 cycle just before the write commits.
     - high
     - A rule at the port: the first beat of a new cell for a row is accepted only after the first egress beat of
       every earlier read of that row. A write never waits for a read, and a read waits only for writes committed
       no later than its acceptance. Only a cell already in assembly at the read's acceptance can be seen, in
       either order (Interface, Reads and egress).
     - ``+test=rowreuse`` (stalled reads beside rewrites that keep the rule, with an assertion of the rule in every
       run), ``+test=ingress``, pass on RTL and on the partition's final netlist; the Murphi pipeline model's
       variant without the rule fails as it must
   * - R19
     - Scan capture with the PLL held in reset. The core reset is ``rst_n`` and PLL lock, so with lock low in test
       mode every register with a reset loads its reset value in each capture cycle, and capture tests nothing.
     - medium
     - In test mode every reset synchroniser takes ``rst_n`` alone, past its flops, selected by the static
       ``test_mode``, so functional mode gains no glitch path. The RTL already did this, and the Specification
       (Resets) and Interface now say so. The lock synchroniser keeps its clear and reads 0.
     - scan shift simulation with a capture cycle and the PLL held in reset (``make check-scan-slice``), passed on
       a trial slice netlist only; the routed slice is not built yet

Changes since RTL freeze
------------------------

Four changes were reviewed the same way, by a reviewer who had no part in them and had only the requirements, the
specification and the change: the egress serialiser with two output registers and copied selects, the row-parity
write word registered a cycle early, clock-gate enables kept off the ports, and the port fields of the floorplan
(registers beside the west and east pins in rows at the ends of the strips and the channel). The reviewer worked
the serialiser in a unit simulation of six seeds of 200,000 cycles (stalls at every beat, a stall on the last beat
with the next cell ready, core resets in mid-traffic) and the rest on paper. No fault was shown in the row-parity
word or the clock-gate enables. The faults below were found and fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R20
     - With A and B beside the east pins, the east bands carry their load data instead of the 512 port wires:
       1,024 wires with the data selects at the spine and 3,072 with them beside the registers, against 911 M4 and
       M6 tracks in the bands and the floorplan's 60% ceiling.
     - high
     - A and B never load in the same cycle, so both take one shared 512-bit next-beat word formed at the spine.
     - ``make proof`` (``a_load`` and ``b_load`` never high together after reset, and every copy of the word select
       equal to ``b_load``, by property-directed reachability) and ``make proof-bad`` (a B that loads while full, and
       a copy that misses a take, each fail it); ``workload`` and ``stalls``;
       global route of the slice with the port fields
   * - R21
     - Band rails between a port field and the spine, fed only at their two ends 116 um apart, drop about 17 mV
       (2.4%) under one repeater per west net, against the top's share of 1.5%.
     - high
     - No rows in the stretches between the port fields and the spine. A driver at either end takes a net across.
     - signoff's IR check on the routed slice with the port fields
   * - R22
     - Tying every band rail to the M7 straps instead costs at least 186 of the 911 band tracks.
     - medium
     - Not needed once the stretches hold no rows.
     - global route overflow of the slice with the port fields
   * - R23
     - The M6 straps of a port field lie on about 30 of its M6 pin tracks, so those pins must change layer within
       the micron between the die edge and the strap.
     - low
     - None. The straps start 1 um inside the die edge, and the router drops those pins to M5 or M4 there.
     - router violations within 1 um of the west and east edges in the routed slice
   * - R24
     - Pins in bus order split the 32-bit groups 4 and 11 between a strip and the channel, 190 um apart, so a
       select copy drives bits in two bands.
     - low
     - Pins go to the bands in whole 32-bit groups, and the handshake has a seventeenth select copy of its own.
     - the pin stage's report of each band's share; setup of ``out_data`` in the slice runs
   * - R25
     - The interface page says every output is driven from a register, but the egress outputs come through a select
       of A and B, and the list of flops that ``out_ready`` reaches leaves out ``behind_q``.
     - low
     - The interface, integration and microarchitecture pages now say so.
     - signoff's output port paths time the select
   * - R26
     - The bench holds ``in_data`` at the last beat while ``in_valid`` is low, so a consumer that read the ingress
       port register a cycle late across a gap would go unseen.
     - low
     - Fixed in the bench. In every test, ``in_data`` and ``in_addr``, ``rd_addr`` and the AXI4-Lite address, data
       and strobe inputs carry new random data in each cycle in which their valid is low. The inputs stay still
       only inside the power window of ``idle``, so the idle power reference still sees no input activity.
     - All twelve bench runs pass on the RTL (signoff's bench check, and seeds 2 to 4 by hand). An RTL copy whose
       ingress takes the live ``in_data`` in the cycle after an accept when ``in_valid`` is low fails all twelve
       runs with beat mismatches, and passes all twelve with the bench as it was before this fix.

The clock-tree, hold-repair and pin changes of the port-field flow (the west pins' split in 16-bit units, the port
fields' own clock branch and useful skew, the hold delay cells, and every clock net on the default rule at global
route) were reviewed the same way, on paper only, from the requirements, the specification and the change. No
flow was run for the review. The faults found stand below, all still open; each names the run that must show it
closed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R27
     - A south-west group aims -38 ps from the mean at the slow corner and may stop half a delay buffer (12 to 15 ps)
       earlier, past the port registers' limit of 47 ps. The corner shifts that correct each band's aim were
       measured in one study (L5) and moved on the next tree (L7), and later legalisations still move the delay
       buffers.
     - high
     - Not fixed. Round early aims towards the mean, clamp to about 28 ps, fix the delay buffers after the trim.
     - signoff's port-register skew (``clocks``) at both corners on the routed slice; the project's clock-tree
       report of each port register's arrival against the mean
   * - R28
     - Endpoints that the fast and shift hold repairs leave for their slow setup keep their hold miss, with no
       record, and the test (slow setup under twice the delay) has no setup margin.
     - high
     - Not fixed. The count is printed in each session's log (49 at the fast corner in the clean-checkout build
       at commit f46fa0a).
     - signoff's hold in both modes at both corners on the routed slice, before and after the ECO stage
   * - R29
     - The kit's HB1xp67 to HB4xp67 are barred by the platform for a reason not examined, and a weak delay cell on
       a long field net can break the slew and capacitance limits.
     - medium
     - Not fixed. The cells are let in for hold repair only.
     - detailed-route DRC and signoff's ``drc``, ``electrical``, ``equiv`` and ``gatesim`` on a routed slice with
       them
   * - R30
     - Without double spacing the clock nets take more coupling capacitance than the tree was built for, on the
       170 um trunk and the long field branches, where the 60 ps clock-slew limit at the typical corner was missed
       before (run slice H).
     - medium
     - Not fixed. The rule came off because the router took it off one net a round and never ended.
     - signoff's clock-pin slew at the typical corner on the routed slice
   * - R31
     - 144 inputs in each west strip lie between the 128 that routed clean and the 160 that overflowed, and 244 in
       the channel take about 63% of its tracks.
     - medium
     - Not fixed until a global route of this split has no overflow next to the west pins.
     - global route of the clean-checkout build at commit 03c5cb6
   * - R32
     - The group trim has no guard for a gate whose own group and a child gate's group are both off their aim, has
       no bound on the measured delay a buffer, and runs after the partitions' and the CSR clock's lines were set
       against the mean it may move.
     - medium
     - Not fixed.
     - the clock-tree stage's report of the partitions' and the CSR clock's offsets from the top's mean
   * - R33
     - The north-west field launches up to about 38 ps early at the fast corner into the spine, and the east strips
       capture about 27 ps late from the next-beat word, so hold moves onto those paths and onto scan hops between
       field and spine; the field gates' enable checks tighten as well.
     - medium
     - Not fixed.
     - signoff's hold in both modes and clock-gating setup on the routed slice

The change that leaves M6 out of the partition abstract and draws it in the slice (commit 17a7d44) was reviewed the
same way, on paper, from the requirements, the specification, the floorplan document and the change. No flow was
run for the review. It found no case in which a top-level wire or via lands on the partition's own M6 in any
routing stage; its faults stand below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R34
     - ``out_ready`` and the field clock branches now cross the partitions on M7, and the slice is extracted with the
       partition's abstract, which holds no M6 but its pins and supply straps, so the coupling to the partition's
       own M6 under those nets is in neither level's SPEF and their timing is optimistic.
     - medium
     - Not fixed. Extract a sample of the crossing nets with the partition's layout merged in and carry the
       difference as a stated margin on them.
     - none yet
   * - R35
     - Signoff's routing check reads the partition abstract, which no longer obstructs M6, so a later step that
       routes the final database without the drawn obstructions could put M6 across a partition and pass it.
     - low
     - Not fixed. Only the ECO route routes the final database, and it draws the obstructions again first.
     - signoff's DRC and LVS on the merged layout
   * - R36
     - A partition abstract from before the change, given on the command line, still obstructs M6, and the slice
       would draw its own M6 over it with M7 closed again, silently.
     - low
     - The slice's M6 drawing stops on an abstract that obstructs M6.
     - seen to stop on the earlier abstract (the slice's floorplan database at commit f934a31)
   * - R37
     - Each pin's cut-out was the pin's own box, so a wire on the pin touched the obstructions above and below it,
       which the detailed router counts against its spacing.
     - medium
     - The cut-out reaches one M6 spacing past the pin on either side. Study N1's detailed route still left 121
       of its 286 violations on M6 at the pin edges, with wires running about 50 nm past the pins' inner ends into
       the obstruction, so the cut-out now also reaches two M6 pitches past the inner end. The clean-checkout
       build 5 (commit da2f86f), routed with the longer cut-outs, still left 284 violations, 105 of them M6 spacing
       to the obstructions at the pin edges (x about 131.1 and 231.1 um) and 29 M6 shorts there; the twelve
       markers read were 32 to 64 nm tall, above and below wires at the pins, so the spacing is missed in y.
       Study E2 (build 5's route with the ECO of commit 2311f38, every net routed as the router sees it) left
       218 of the router's 236 violations within 2 um of the pin edges; of signoff's 81 markers there, 50 are
       via stacks from the M6 pins down through the partition's own M1 to M5 obstruction and 31 M6 rules
       between the slice's nets. Study P1 traced 78 of the 81 to 15 nets that the global router had put on M7
       over the partitions beside the pin edges, where no other horizontal layer is open to the slice; the global
       route now has no M7 capacity over an 8 um strip there (commit c5a9882), which took routed copies of the
       west edge from 111 markers to 0. Not yet shown on a routed slice.
     - router violations on M6 within 0.3 um of the pin edges: 121 in study N1, 105 spacing and 29 shorts in
       build 5; signoff's routing markers at the pin edges: 81 in study E2

The check register's syndrome register (the row syndrome registered in place of the row-parity word, commit
3b18ef1) was reviewed the same way, from the requirements, the specification and the change. The former and the
new module were compared in an Icarus unit simulation, four seeds of 200,000 cycles in two-state logic (reset
pulses, scan-shift bursts, every scrub target, consistent, corrupted and all-zero rows) and three seeds of 100,000
cycles with unknown bits in the data and on the load, and no output differed once the data registers had loaded. ``make proof`` proves the same by k-induction for the beats, the syndrome, the nonzero flag and the corrected
word; the FAIL_MASK outcome is left out of the proof, since its register and logic are unchanged and it reads only
that flag. The rows below stand.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R38
     - The three XOR levels of the syndrome now lie on the paths from the partitions' read data and the row-parity
       store's read data into the check register, which is clocked 80 ps early for the hold of that data. No run
       had measured the setup of those paths with the XOR tree on them.
     - medium
     - None needed so far: probe C1's global route (placement-estimated parasitics, SS) gives the syndrome
       register 132.7 ps of setup and the beat registers 283.9 ps; hold into either has 69.9 ps.
     - signoff's setup at SS on the routed slice
   * - R39
     - A row-parity word with unknown bits gave an unknown corrected word for the row-parity store before the
       change; the new module forms that word from the four beats alone, so a four-state run no longer shows an
       unknown row-parity read in it. No output becomes unknown where it was known before.
     - low
     - None needed: ``make check-four-state`` judges the control outputs only.
     - the reviewer's four-state unit simulation
   * - R40
     - The row-parity store's corrected word needs its own four-input XOR of the registered beats, estimated at
       about 1,536 XOR2 cells.
     - low
     - Synthesis of the slice gave 42,955 cells against 42,184 (chip area 15,434.8 against 15,263.6 um2), so the
       four-input XOR was largely shared; keeping the row-parity word registered as well would add 512 scan
       flops.
     - synthesis statistics of the slice

The word select's copies in the egress serialiser (the next-beat word selected by sixteen copies of ``b_load`` in
place of one ``a_load``) were reviewed the same way, from the requirements, the specification and the change. The
former and the new module were driven with the same random inputs and compared at every output in every cycle
after reset, with ``scan_en`` low: four seeds and 2,000,000 cycles in Icarus (four-state, 264 resets) and eight
seeds and 40,000,000 cycles in Verilator (two-state, 11,011 resets), with no difference. Three faulty copies (the
take term dropped from the next cycle's ``b_load``, the empty-B term set to 0, the copies reset to 1) each
differed within 53 cycles and each failed the proof. The derivation of the next cycle's ``b_load`` was checked
against all 32 combinations of B's state and the inputs. A formal comparison of the two modules proved seven
control outputs equal after reset but stopped at its time limit for ``out_data`` and ``done_addr``, which rest on
the simulations and the derivation. No functional fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R41
     - ``out_ready`` now reaches the sixteen copies of the word select through B's pop. The copies stand beside
       their muxes at the spine, about 130 um from the east channel's ``out_ready`` pin, and ``out_ready`` to the
       select copies has been the slice's worst setup path in earlier builds.
     - medium
     - None made: ``out_ready`` already reaches the spine's valid flags, ``sel_q[16]`` and ``behind_q``, and the
       copies add the same logic depth as the select copies. To be judged on build 10's routed slice.
     - signoff's setup at SS on build 10
   * - R42
     - With ``scan_en`` high, both clock gates are open and A and B take the word in every cycle, now A's word
       where they took B's before, and a copy made wrong by a scan load stays wrong until the next reset.
     - low
     - None needed: shift ignores D once the scan flops are in, capture runs with ``scan_en`` low, the older
       select copies behave the same way, and the slice starts again from its resets after test mode.
     - the reviewer's random ``scan_en`` run (10% of cycles, outputs differ only with ``scan_en`` high)
   * - R43
     - The next-beat word now follows the check register in cycles where neither register loads, so it toggles
       at idle.
     - low
     - None needed: the word's wires are gated at A and B, and the cost is a few microwatts.
     - ``make check-power`` (idle at most 15% of full load)
   * - R44
     - No negative check exercised the next cycle's ``b_load`` itself.
     - low
     - ``make proof-bad`` now also fails a copy with the take term dropped.
     - ``make proof-bad``

The port flag registers of the egress serialiser were reviewed the same way, from the requirements, the specification
and the change. In this change (commit 3d88062, which takes the copies of commit 1c01e4f out again), ``out_valid``,
``out_last`` and ``out_error`` are registers loaded with the next cycle's select of the flags. The former module
(commit 01a763d) and the new one were driven with the same random inputs in Icarus for four seeds of 200,000 cycles,
in four-state logic, and every output was compared in every cycle after reset. The runs had 1,072 resets, 801 of
them with a cell in flight. ``out_ready`` was random, periodic, alternating, high with single drops, or held low, and
bursts of ``scan_en`` ended in scan loads. The outputs differed only in the first cycle after a scan load. A formal
comparison of the two modules from arbitrary power-up states proved every control output and ``done_addr`` equal
after reset, with ``scan_en`` free. Five faulty port registers each differed within 1,704 cycles and failed both the
comparison and the proof: ``out_valid`` loaded with the current select, ``out_last`` from ``b_last_q``,
``out_error`` selected by ``sel_q[16]``, ``out_error`` from ``a_error_q``, and the registers without reset. No
functional fault was found. Nothing was placed or timed for this review. The registers were later taken out again
(R45), so the rows below no longer apply.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R45
     - ``out_ready`` now reaches the three port flag registers, which stand a few microns from its pin in the
       channel's east field. Its path goes through the next-value gates that also load ``sel_q[16]``, ``b_valid_q``
       and ``loaded`` in the spine (a quick unplaced mapping shares them). If those gates are placed at the spine,
       ``out_ready`` crosses about 130 um there and back within its 471 ps.
     - medium
     - Port flag registers taken out after a global-route trial, so the case no longer applies. The trial, with the
       registers and the free-running ``done_addr``, put ``out_ready`` to the select copies at -203.7 ps at SS (TNS
       -7.53 ns), against -83.5 ps for the same flow with neither, because the gate that forms the transfer from the
       flags went to the spine. ``out_valid``, ``out_last`` and ``out_error`` are again the selects of commit 01a763d, and the transfer
       is formed from ``out_valid``.
     - setup at SS from ``out_ready`` on the next placed slice (none yet)
   * - R46
     - ``make proof`` compares each port register with the new module's own flags, which now load from the same
       next-value terms. A fault in one of those terms therefore passes it, although the port differs from
       commit 01a763d. For example, beat 2 that takes its error from ``cell_error`` passes.
     - low
     - Port flag registers taken out after the global-route trial (-203.7 ps, ``out_ready``'s gate in the spine, see
       R45), so the case no longer applies. The flags load as at commit 01a763d, with no shared next-value terms.
       ``make proof`` keeps the comparison with commit 01a763d (``egress_equiv``), and ``make proof-bad`` fails it
       on that fault in A's error load (``egress_error_load``).
     - ``make proof``, ``make proof-bad``
   * - R47
     - ``make proof-bad`` exercises the ``out_valid`` assertion only. Losing the ``out_last`` or ``out_error``
       assertion would go unnoticed.
     - low
     - Port flag registers taken out after the global-route trial (-203.7 ps, ``out_ready``'s gate in the spine, see
       R45), so the case no longer applies, and ``egress_loads`` has no port assertions left. ``make proof-bad`` now
       fails ``egress_equiv`` on ``out_valid`` with its arms swapped, ``out_last`` without ``sel_q[16]`` and
       ``out_error`` taking ``a_error_q`` in both arms, at steps 4, 10 and 8.
     - ``make proof-bad``
   * - R48
     - After a scan load, the port flag registers can disagree with the flags for one cycle. A beat can then be
       shown and not popped, or popped without being shown.
     - low
     - Port flag registers taken out after the global-route trial (-203.7 ps, ``out_ready``'s gate in the spine, see
       R45), so the case no longer applies. The ports are selected from the flags, as the transfer is, and agree with
       them in every cycle.
     - none needed
   * - R49
     - The Interface (Slice ports) and the Integration notes (Port budgets) still say that ``out_valid``,
       ``out_last`` and ``out_error`` come through a select and may glitch within the cycle. The Microarchitecture
       gives the path from the spine the whole cycle, but ``out_ready`` does not have it.
     - low
     - Port flag registers taken out after the global-route trial (-203.7 ps, ``out_ready``'s gate in the spine, see
       R45), so the case no longer applies. The Interface and the Integration notes again say that the egress
       outputs, the flags included, come through a select and may glitch within the cycle, and the Microarchitecture
       no longer describes the registers.
     - reading

The event address of the egress serialiser (commit 205c271, ``done_addr`` loaded from ``b_addr_q`` in every cycle
instead of only on ``finish``) was reviewed the same way. Its only reader is the scrubber, which writes it into
LAST_ERR with ``done_error``, and ``done_error`` is never high without ``done``. A formal comparison with commit
01a763d from arbitrary power-up states, with ``scan_en`` free, proved every control output equal after reset and
``done_addr`` equal whenever ``done`` is high. The same comparison with ``done_addr`` checked in every cycle fails at
step 13, so the register does differ while ``done`` is low. Four seeds of 200,000 cycles in Icarus, with the inputs,
resets and scan loads of the R45 review, showed no output difference, and ``done_addr`` named the right cell at each
of 60,539 finished cells taken since a reset (30,439 with ``done_error``, 15,397 of them finished after the next cell
had been taken while their last beat waited in B). Four faulty copies each failed the comparison and differed in
every seed within 876 cycles: ``done_addr`` from ``addr_q``, from ``cell_addr``, loaded one edge late, and
``b_addr_q`` clocked in every cycle. LAST_ERR and every other slice output are therefore unchanged in every
cycle, and no functional fault was found. Nothing was synthesized, placed or timed for this review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R50
     - No bench run took a new cell while the last beat of a cell with an error still waited in B, which is the only
       case in which B's address and the hold address differ at a finish. ``done_addr`` loaded from ``addr_q`` gives
       LAST_ERR the next cell's address there, and it passed every run, ``scrub``, ``csr`` and ``failmask_zero``
       among them.
     - medium
     - The bench's ``lasterr`` reads each cell with an error back to back with a clean one while ``out_ready`` holds
       its last beat for 1 to 8 cycles, then groups of three reads under random back-pressure, and compares LAST_ERR
       with the last cell that the scoreboard saw sent with ``out_error``. It passes on the RTL and on the serialiser
       of commit 01a763d, and fails on that fault from the first pair (LAST_ERR 0x3040 for row 16).
     - ``+test=lasterr``, in the run with ``csr``
   * - R51
     - ``make proof`` compares ``done_addr`` with a copy of ``b_addr_q`` taken on ``finish``, and its clock gate stand-in
       loads ``b_addr_q`` in every cycle. A fault in B's address register therefore passes it. For example, with
       ``b_addr_q`` clocked in every cycle, LAST_ERR names the next cell, yet the proof passes. The Microarchitecture
       (Check and egress) says that the proof shows ``done_addr`` holding the finished cell's address, which it does
       not.
     - low
     - The Microarchitecture's sentence stands. ``make proof`` now also compares the serialiser with the one of
       commit 01a763d, with the clock gates' latch model as in the reviewer's comparison, and fails on that fault at
       step 14. ``lasterr`` fails on it from the second pair.
     - ``+test=lasterr``; ``egress_equiv``
   * - R52
     - On build 9, ``done_addr`` missed hold at the fast corner from ``b_addr_q`` and could not take a delay on its
       shared net, because its setup came from ``out_ready`` through the enable (study H1). Its D pin is now driven by
       ``b_addr_q`` alone, so the hold path loses the select, while the setup path now starts at a register.
     - low
     - None needed: with about a cycle of setup, the hold repair can put its delay at the endpoint's own pin. The
       comment above ``repair_hold_branches`` no longer uses ``done_addr`` as its example.
     - signoff's hold at FF and setup at SS into ``u_egress.done_addr`` on the next routed slice (none yet)

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R53
     - Back-pressure in step with the scrub decisions stops the scrubber. At the reset interval, with a read offered
       in every cycle, ``out_ready`` is low for one cycle right after a scrub read is decided and again 256 cycles
       later, in every 516 cycles (0.4% of cycles). A drop in the four cycles after a decision loses that result and
       with it the group, and the deferral that follows adds exactly the window that keeps the next decisions in step
       with the pattern. A throw-away bench run decided no group in 200,006 cycles (388 results lost) with egress at
       508 bits per cycle, and a column-parity flip in row 100 stayed unrepaired until the drops stopped. At
       interval 4 one drop in every 24 cycles (a group scan and one deferred window) left 20 of its 24 phases with no group
       decided in 8,000 cycles, although the period is longer than a group scan. The Specification (Scrubbing and
       correction) says that egress traffic can delay the scrubber but not stop it, and the Microarchitecture (Open
       points) limits the hold-back to stalls that recur within every group scan.
     - high
     - Fixed in the RTL without a place for scrub data. A scrub read waits while the check register holds a cell
       that the serialiser does not take, so a stall loses one scan or one re-read at most. After a group's second
       loss, its reads wait until no egress cell can reach the check register before their slot 2 and cannot be
       lost, so a group needs three scans at most. The Specification (Scrubbing and correction) gives the bound.
     - ``+test=scrublock``: one drop in 24 cycles at interval 4 from each of 24 phases against a restart, and a
       column-parity flip at most three groups ahead repaired within 496 cycles of the restart and four more for
       each stall cycle (worst 302). ``+test=scrublock256``: five drops in every 2,864 cycles at interval 256, which
       cost groups 0 to 2 two scans each, and a flip in each repaired within 3,196, 6,364 and 9,532 cycles of the
       first scrub read and four more for each stall cycle (2,881, 6,007 and 9,133). A throw-away copy of the
       scrubber without the guard fails both.
   * - R54
     - The clear of the AXI4-Lite handshake registers reaches their synchronous fanout at no defined time against
       the CSR edge. ``aw_ready_q`` and ``w_ready_q`` enable the loads of ``aw_word_q``, ``w_data_q``, ``w_strb_q``,
       ``aw_full_q`` and ``w_full_q``, which run on the reset copy for two more CSR edges. Take FAIL_MASK written
       with 0x3, so that ``aw_word_q`` holds word 2 and ``w_data_q`` 0x3, and then a write of 0 to IRQ_ENABLE
       (word 9) whose two handshakes come at a CSR edge in whose capture window ``s_axi_aresetn`` falls. Each of
       those flops loads or keeps its value on its own. With the address bits kept, data bit 0 kept, data bit 1
       loaded and both full flags set, the next edge writes 0x1 to FAIL_MASK, and the core sees it for one CSR cycle
       before the reset copy clears it. A throw-away bench run with that skew modelled (the reset 20 ps before the
       edge, the address flops and data bit 0 seeing the clear 50 ps before the other flops) read FAIL_MASK 0x1 in
       the CSR cycle after the edge. That is the example of the Specification (Resets), which the Interface (Resets)
       says cannot happen. In the core, ``in_ready_q`` and ``rd_ready_q`` feed ``beat_q``, ``held_q``, the
       ingress port register's clock gate and the read list the same way, but those are reset two edges later.
     - medium
     - No register but a port copy takes the clear now. The AXI4-Lite handshake registers take the reset copy, and
       their outputs are gated with the clear. ``in_ready`` and ``rd_ready`` come from port copies that only the pins
       read. ``write_go`` and with it every register write and clear pulse is held off while the CSR synchroniser's
       first copy is low.
     - ``make check-reset-domains``, which lists 22 registers (120 bits) behind the clears of the earlier structure
       and passes with three listed exceptions; no gate-level run with the reset inside a capture window
   * - R55
     - A write whose handshakes end in the CSR cycle before ``s_axi_aresetn`` falls still lands, with no response.
       In a throw-away bench run with CORR_COUNT at 1, a write to CORR_COUNT took both handshakes at one CSR edge and
       ``s_axi_aresetn`` fell 0.3 ns later. ``s_axi_bvalid`` never rose, the clear pulse went out at the next edge and
       CORR_COUNT read 0 after the reset. Before the reset copy, that edge reset the CSR registers and dropped the
       write. A write to FAIL_MASK, CTRL or INJECT lands the same way and holds for two CSR cycles, so the core sees
       a third value and not only the old or the reset one (Interface, Resets). A counter or IRQ_STATUS clear, and an
       injection that a commit takes in those cycles, outlast the CSR reset that the Interface says abandons the
       transfer.
     - low
     - The write cannot be dropped at that edge without sampling the reset asynchronously again. The Interface
       (Resets) now says that a write whose handshakes completed before the assertion can take effect without a
       response, and that the core sees the old value, that written value or the reset value.
     - reading; the bench has no run with a write's handshakes just before ``s_axi_aresetn`` falls
   * - R56
     - ``in_ready``, ``rd_ready`` and ``out_valid`` now fall at any time against the clock of a neighbour that keeps
       running, under ``rst_n`` alone, ``pll_rst`` or a loss of lock. For some assertion times the fall lands in the
       setup and hold window of the neighbour's capture flop, which can then go metastable, and a sender may count a
       beat as taken in one part of its logic and not in another. The Integration notes (Port budgets) still say that
       every output leaves from a register, after the reference edge and with no hold time needed, and give no rule
       for capturing the fall. The time from the reset pins or the PLL's ``LOCK`` to the three pins is bounded by no
       constraint either: the timer does not time through clear arcs (``sta_preset_clear_arcs_enabled`` reads 0 and
       neither the SDC nor signoff sets it), so the statement that a neighbour may see a transfer only in the cycle
       of the assertion (Integration notes, Resets and their order) rests on no figure.
     - medium
     - The Integration notes (Port budgets) now say that the fall is not timed, can come at any time against a
       neighbour's clock and can leave its capture register metastable in that cycle, whose transfer belongs to the
       discarded traffic. The fall has no bound in the SDC yet (listed in the open items).
     - reading; a timing report from ``rst_n`` and ``u_pll/LOCK`` through the clears to the three pins with clear
       arcs timed (not run)
   * - R57
     - ``scrubstall`` allows 2,600 cycles from the commit and drives stalls of one to four cycles only, while the
       Specification (Scrubbing and correction) gives 1,348 cycles at interval 4 from the later of the stall's end
       and the flip, for a stall of any length. A change that doubled the scrubber's delay would pass it. The RTL
       meets the figure: in 240 throw-away trials over two seeds, with stalls of 1 to 100 cycles in every phase and a
       column-parity flip made after the stall or a flip of any stored word made before it, the worst repair took
       1,305 cycles from the commit and 1,229 from the stall's end, and no scrub read or re-read decided after a
       stall ended was lost.
     - low
     - Fixed in the bench. ``scrubstall`` is held to the Specification's 1,364 cycles at interval 4 from the later
       of the stall's end and the flip, with stalls of 1 to 4 cycles from every window phase and of 5 to 100 cycles
       starting and ending in every phase, and the column-parity flip made before the stall or at its end.
     - ``+test=scrubstall`` (worst repair 1,299 cycles)
   * - R58
     - A CSR write can take effect although ``s_axi_aresetn`` fell before its handshake and the master never saw
       the handshake complete. ``aw_ready_q`` and ``w_ready_q`` no longer see the clear, so they take AW and W at
       the first CSR edge after the assertion while the gated ``s_axi_awready`` and ``s_axi_wready`` are already
       low at the pins. ``early_n`` stops the write only if the first copy of the CSR synchroniser took the chain's
       fall at that edge. When the assertion falls in the copy's capture window and the copy resolves to 1,
       ``write_go`` performs the write at the next edge. In a throw-away bench run, FAIL_MASK held 0x1 and a write
       of 0x2 to FAIL_MASK was presented for edge E in three orders (AW at E - 1 and W at E, W at E - 1 and AW at
       E, both at E). ``s_axi_aresetn`` fell 20 ps before E, and the copy was held at 1 for that one cycle. The
       master saw a ready output low 12 ps before E, yet FAIL_MASK held 0x2 inside from E + 1 until the reset copy
       cleared it. With the copy taking 0, or the fall in mid-cycle, no such write landed. The Interface (Resets)
       says that no other write than one completed before the assertion takes effect, the Specification (Resets)
       and the comment in ``pbuf_csr`` say that the first copy stops every write from the first edge after the
       assertion so that a half-loaded write never lands, and the Integration notes (Port budgets) say that a
       transfer in that cycle is discarded. If the master's own reset moves its AW or W signals inside that edge's
       capture window, the write that lands can be half loaded. The run did not model that.
     - low
     - Stated, not changed. Gating the outputs with the first copy alone would hold them high until the first CSR
       edge after the assertion, against the Interface's rule that they fall at once. The Interface (Resets), the
       Specification (Resets), the Integration notes (Port budgets) and the comment in ``pbuf_csr`` now say that a
       write presented at the first CSR edge after an assertion that falls just before it can still land with the
       value presented. The half-loaded case with a master whose own reset moves its signals in that window stays
       open.
     - a bench run with ``s_axi_aresetn`` falling just before a handshake edge and each outcome of the first copy
       forced (not in the bench)
   * - R59
     - The exception list of ``make check-reset-domains`` lets ``u_clocking.u_csr_rst_sync.copy1_q`` pass with the
       reason given for the core synchroniser's copy: besides the second copy it feeds only the clear's AND gate,
       whose other input is low whenever the copy can be metastable. The CSR copy now also drives ``early_n`` into
       ``write_go``, and through it the enables of every configuration register, the clear pulses, the INJECT
       token, ``aw_full_q``, ``w_full_q`` and ``b_valid_q``. The other inputs of ``write_go`` are high when a
       write's handshakes ended at that edge (R58). The check stops at the copy. A throw-away run with an empty
       exception list reports the copy only as a capture of ``stage2_q``, so nothing reports that fanout. The
       Specification (Resets) states it correctly, with a CSR cycle less the write enable's logic to settle.
     - low
     - The CSR copy has its own reason in the exception list, naming ``write_go``.
     - reading; ``make check-reset-domains``
   * - R60
     - The Microarchitecture (Scrubber, and Open points) says that a result is lost when ``out_ready`` falls in the
       cycle of the read's decision or one of the three after it. A result is also lost when ``out_ready`` fell
       earlier and is still low in those cycles. In a stall on a last beat in B, register A is empty, so the cell
       in the check register is taken during the stall, and the next scrub read is not deferred. In throw-away runs
       at interval 4 with ``out_ready`` low at random in 10% to 60% of cycles, 257 of 2,516 lost results had
       ``out_ready`` low from before their decision. One, decided in cycle 7,542, had ``out_ready`` low from the
       cycle before. Every lost result had ``out_ready`` low, with ``out_valid`` high, in one of the four cycles,
       as the Specification (Scrubbing and correction) says.
     - low
     - The Microarchitecture (Scrubber, and Open points) now says that ``out_ready`` is low, with ``out_valid``
       high, in one of those cycles.
     - reading
   * - R61
     - After a loss of lock the core registers take two steps from where the clock stopped, and the ingress took
       beats on ``in_ready_q``, not on the port copy that the pin shows. With INJECT armed, three beats of a cell
       for row A taken and ``pll_rst`` high for 4 to 6 ``ref_clk`` cycles, a beat 0 of row B that the neighbour
       offered while the PLL was unlocked was taken at the first edge after lock as A's fourth beat. That commit
       reached the scrubber at the second edge and took the INJECT token, and the CSR cleared ARM before the core
       reset at the third edge. In the 6 of 12 trials that stop the CSR clock high, INJECT read ARM 0 before row B
       was committed, and row B returned with no flip and ``out_error`` low. Read requests and egress transfers were
       taken the same way on registers other than those behind the pins.
     - high
     - A beat, a read request and an egress transfer are taken on the registers that drive ``in_ready``,
       ``rd_ready`` and ``out_valid``, so none is taken while a pin shows no handshake. The handshake state behind
       them can take the clear in part at the assertion edge. The core reset clears it two edges later, and only
       the ingress's one-bit flag of a taken beat reaches the INJECT token in that time. ``make check-reset-domains``
       lists that state with its reasons.
     - ``relock`` (fails on the RTL before the change in the 6 trials with the CSR clock stopped high);
       ``make check-reset-domains``; ``make proof`` (the egress against its reference with ``out_ready`` gated by
       the clear)
