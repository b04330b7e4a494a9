Build 15: the relock mend laid out once
=======================================

Build 15 lays out the RTL with the relock mend (commit ae1affc): the ingress, the read port and the egress take a
transfer on the registers that drive ``in_ready``, ``rd_ready`` and ``out_valid``, so that none is taken while a pin
shows no handshake, also in the two edges after a relock (design review R61). Only top modules changed, so the
partition was copied in as built (run partition F) and its stamps matched. The slice ran from synthesis in a clone of
the main checkout on 12 threads: ``make slice-detail`` at commit e28a415 (the same RTL and flow scripts as ae1affc),
``make slice-cts`` and ``make slice-final`` at commit 93f1e95, ``make slice-eco-layout`` at commit 2b441e8, and ``make
signoff`` at commit ba79f95. Each later commit changed only documents or scripts of stages that had not yet run, so
each stage ran on the scripts of the final commit.

Changes in this build
---------------------

Four flow changes went in with the mend. The last two were tried on build 14's databases first.

The divider's clock (commit aa66c6b). In build 14 the tree stage's divider balance took no delay buffer, and the
divider's clock pin hung on ``core_clk`` itself, about 105 um north of the mux, at 134.0 ps of slew at TT in signoff.
A BUFx8 beside the mux now drives that wire to the divider and the CSR mux's test-mode input. In build 15 the divider
stands 40.5 ps after its aim of 450 ps ahead of the registers' mean, which brings it nearer the mean in shift mode,
where signoff's port skew limit is 0.5 ns.

The global route's constraints (commit 1a86be8). Both global-route sessions read the SDC after the first global
route's parasitics, so that the port budgets count from a reference register chosen on routed-wire arrivals.

Late port registers at the ECO clock stage (commit 22da641). A port register with no clock gate that stands more than
35 ps from the registers' mean at SS moves to the free leaf within 30 um whose registers stand nearest the mean. On
build 14's routed database it moved the scan-chain tail ``u_scrub.wait_q[8]`` and ``wait_q[7]`` (+68.4 ps, signoff's
port skew failure) to a leaf at +6.1 ps. In build 15 no free port register stood more than 35 ps from the mean, so it
moved none.

Endpoint delay cells in the ECO shift sessions (commit 93f1e95). The cell at a hold endpoint's own data pin is now the
smallest hold cell whose Liberty delay at the session's corner brings the endpoint to +2 ps, where the func setup
slack pays its delay at SS. The kit's Liberty gives HB1xp67 to HB4xp67 about twice their fast-corner delay at SS,
where the former rule took three times the need. On build 14's shift sessions the fast one went from -26.8 ps to
clean with one HB3xp67 on ``out_ready`` to ``u_egress.valid_sel_a_q``. In build 15 the hold repairs left no such
endpoint, so it placed none.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, SS unless named
     - build 15
     - build 14
   * - synthesis, then detailed placement (ideal clocks)
     - 43,566 cells, then 50,705 placed; setup -2.1 ps
     - 43,050, then 49,935; -1.0 ps
   * - tree stage: register groups' means, then setup after its repair
     - 312.9 to 573.6 ps (target 529.9 ps); -76.4 ps, TNS -1.46 ns
     - 405.5 to 670.1 ps; -46.4 ps, TNS -0.88 ns
   * - slow global route, before and after repair; overflow
     - -96.8 and -105.8 ps (TNS -7.61 ns); 10
     - -107.6 and -143.6 ps; 5
   * - fast global route after repair, hold at FF
     - -17.7 ps
     -
   * - detailed route
     - 133 router violations, 2 signal shorts at the east partitions' pin edge
     - 142, 9 signal shorts there
   * - routed, extracted, func
     - setup -115.5 ps (TNS -15.49 ns), hold -17.1 ps at FF
     - -136.1 ps (TNS -10.83 ns)

The tree stage's worst path after its repair is ``out_ready`` to the word-select copies ``u_egress.b_load_copy_q``:
the transfer is one AND2x4 that drives everything behind ``out_ready``, and an AO21x2 after it drove 25.3 fF of wire
with 162.8 ps of slew. In build 14 the transfer was merged into an OA21 at each load, with as many gates from the pin
to the long wire. At the slow global route the worst class is the INJECT token's CSR-to-core path into
``u_sched.cmd_inject``, with two HB4xp67 from the tree stage's hold repair (130 ps each), and ``in_valid`` to the
``in_ready`` register (-66.0 ps), whose free group in the west channel field stands ahead of the mean as the west
fields are aimed. Routed, the worst classes are one next-beat word bit (``u_egress.select_q[1]`` to
``u_egress.b_data_q[15]``, -115.5 ps), the ingress gates' enable from ``u_ingress.in_ready_q`` across partition 0
(-97.4 ps, as in build 14), ``out_last`` (-79.7 ps) and ``in_valid`` to ``in_ready`` (-63.9 ps).

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - build 15 before
     - build 15 after
     - build 14 after
   * - clock, slow
     - worst field register -91.8 ps from the mean
     - -33.1 ps; 29 groups moved, 29 delay buffers more; 6 of 6 long leaves split; no port register moved
     - -41.8 ps
   * - func slow, setup
     - -95.4 ps, TNS -14.50 ns, 81 slew pins
     - -84.6 ps, TNS -1.22 ns, 7 slew pins; 44 weak drivers buffered
     - -80.1 ps, TNS -0.75 ns
   * - func fast, hold
     - -41.6 ps
     - clean
     - -12.9 ps
   * - shift slow, hold
     - -9.3 ps
     - clean
     - clean
   * - shift fast, hold
     - -9.5 ps
     - clean
     - -26.8 ps

The func slow session's worst class at its end is ``out_ready`` to the word-select copies in the spine
(``u_egress.b_load_copy_q[14]``, -84.6 ps): their free group stands about 98 ps before the port budget's reference,
and the same registers launch the next-beat word to the strips, whose paths are short of time too, so no clock move
helps both.

ECO route and check
-------------------

The ECO route ended after 39 minutes of detailed routing with 85 router violations (build 14: 583, after a DRT-1231
stop and a retry, which did not recur). 21 of them are shorts: 3 between signal nets at the east partitions' pin edge,
and 18 of ``core_clk`` with the PLL, its obstructions or VSS on M3 to M7 at x 175.8 um. The ECO clock stage's
long-leaf split had taken the divider's net, whose one register sees its slew from the 100 um wire, and moved the
BUFx8 that drives it from the mux to the divider, north of the PLL, with a copy beside it for the CSR mux's test-mode
line. ``core_clk`` then had to reach them from the mux, and the ECO route took it straight over the PLL.

.. list-table::
   :header-rows: 1

   * - ECO check, extracted, func at SS
     - before the ECO
     - after the ECO
   * - setup
     - -115.5 ps, TNS -15.49 ns
     - -81.5 ps, TNS -1.58 ns
   * - slew pins, worst slack
     - 81, -79.8 ps
     - 15, -383.7 ps (the check fails: worse than before)

The worse slew is the constant-one net. Synthesis gives it one TIEHI, and the floorplan keeps it, so it runs to 16
pins from the west channel field to the east one and the north end. The ECO func session's fanout split divided its
pins in two along the die's width and put a BUFx12f at each half's centre; one half took the north end's pins and the
east field's handshake registers, and its buffer in the spine left 0.70 ns of slew at ``u_egress.valid_sel_a_q/SETN``
and ``valid_sel_b_q/SETN``. The check stopped there, so its fast and shift sessions did not run; signoff times those.

Both faults are mended for the next run: the ECO clock stage splits no net with fewer than two registers (commit
30b96cd; rerun on build 15's routed database it splits 5 leaves and leaves the divider's net alone), and the ECO func
slow session gives each tie pin a tie cell of its own before its slew repairs (commit 6968669; on build 15's ECO
clock database it places 15 TIELO and 15 TIEHI cells).

Sign-off
--------

The partition's sign-off in the same run passed (SIGNOFF PASS, 28 checks). The slice's::

    SIGNOFF FAIL pbuf_slice (not signed off): 22 passed; failed: ir, drc, clocks; open: routing, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -81.5 ps at SS (59 of 24,328 endpoints, TNS -1.43 ns, ``u_check.mask_q[0]`` to
       ``u_egress.a_data_q[15]``); output setup -39.3 ps on 18 ports (``out_last`` worst); hold -22.7 ps at FF in
       func mode (25 endpoints) and -17.3 ps at FF in shift mode, ``u_csr.cfg_inject_bit[8]`` to
       ``u_sched.pend_inj_bit_q[0][17]``
   * - clocks
     - every item passes (port skew and the divider's clock slew within their limits); the check fails because the
       pending row ``pbuf_slice:clocks`` had nothing left to cover, and the row is removed
   * - electrical
     - 15 slew pins at SS, 7 at TT and FF, worst 0.704 ns at ``u_egress.valid_sel_a_q/SETN`` (the constant-one net)
   * - routing
     - 9 end-of-line and 7 short markers on M6 at the east partitions' pin edge (x 231.0 to 231.3 um); shorts of
       ``core_clk`` with the PLL on M3 to M7 and one M7 spacing marker at x 175.8 um
   * - drc
     - fail: 2 markers of M7.AUX.3 (M7 may not bend) at (175.81, 380.59) um, ``core_clk`` over the PLL
   * - lvs
     - 3 shorts: VSS to ``core_clk`` over the PLL, ``_02187_`` to ``net17133``, and ``bank_rd_data[1070]`` to
       ``[1117]`` to ``[1171]`` at the east partitions' pin edge
   * - ir
     - fail: VSS 1.55% (limit 1.5%), 10.9 mV at ``hold24415`` at (0.297, 392.04) um, an HB4xp67 that the global-route
       stage's hold repair put on ``in_data[385]`` in the die's north-west corner, about 50 um from the nearest VSS
       bump; VDD and AVDD pass
   * - record
     - pass (114 figures), with the excepted endpoints recorded again at 1,062 before the run (commit ba79f95)
   * - equiv, rtl, structure, crossings, gatesim, bench, coverage, mutants, grid, power, parasitics, corners, sdc,
       constrained, exceptions, placement, size, macros, levels, goals
     - pass

The hold miss is a CSR-to-core path that the ECO's fast session read as clean on its estimates of the changed nets.
The IR miss is new to this build: builds 9 and 14 passed with the same grid and bumps, and no cell of theirs stood
in that corner.

The project's checks in the same ``make signoff``: flat timing setup -81.5 ps (func, slow), hold -22.7 ps (func,
fast), -3.4 ps (shift, slow) and -17.3 ps (shift, fast); the PLL halo check fails on 17 shapes of ``core_clk`` over
the PLL and 1 in its south band; utilization, SLVT share (0%) and the clock-tree reports pass. ``make proof`` passes
(6 proofs); the scan shift simulation passes through all 40 chains of the routed slice and partitions (10,399 scan
flops at the slice), with the capture in PLL reset; the four-state simulations of the RTL and of both netlists pass (0
unknown control outputs), and idle power is 9.1% of full load (4.250 of 46.662 mW of standard-cell power, limit 15%).

Picture: ``runs/slice-build15-placement.png`` (detailed placement) and ``runs/slice-build15-routing.png`` (after the
ECO route).

Not run or not checked: the ECO check's fast and shift sessions (above).

Build 15b, the ECO stage again on build 15's routed database with both mends (commit 6968669, 12 threads), was
stopped unfinished. Its sessions ran: the clock stage split 5 leaves and left the divider's net alone, the func slow
session placed 15 TIELO and 15 TIEHI cells and ended at -79.0 ps (TNS -1.08 ns, 7 slew pins) on its estimates, and
every hold session ended clean. Its ECO route stopped on DRT-1231 in its first pass (no access point at
``u_ingress.g_parity[0].word_q[372]/SI``), and the retry started the router's passes again, which would not have
ended in time for sign-off in this session; it was stopped there, so build 15b has no routed database or sign-off.

Next
----

- Lay out the two ECO mends (commits 30b96cd and 6968669) on build 15's routed database and sign off again.
- The next-beat word and ``out_ready`` still cross a partition between the channel and the strips, with the
  word-select copies in the spine clocked about 98 ps before the port budget's reference; their input and output
  paths are both short of time, so the RTL answer of the build 14 record (a registered ``out_ready`` or the copies'
  toggle on the strip side) still stands.
- The INJECT bit's CSR-to-core hold at FF needs the ECO's fast session to see it, or a hold margin on those paths.
- The north-west corner's hold buffer on ``in_data[385]`` and the VSS drop there.
