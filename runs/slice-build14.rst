Build 14: the final RTL laid out once
=====================================

Build 14 lays out the RTL with all four port mends (commit 0196007's guarded rescan included, which build 13 lacked)
from synthesis. It ran in a clone of the main checkout with the partition copied in as built (run partition F),
in steps on 12 threads: ``make slice-detail`` at commit a54798c, ``make slice-cts`` and ``make slice-final`` at
commit 80c3c6d, and ``make signoff`` at commit c962f9b, stopped as its ECO route began and started again at commit
a96ca8d, which changes only the ECO route. The commits differ only in the clock-tree and ECO scripts, so each
stage ran on the scripts of the final commit, and the second ``make signoff`` took every earlier stage as built.

Changes tried on build 13's databases first
-------------------------------------------

Four flow changes went in before the stages that use them, each judged on build 13's databases where it could be.

Long clock leaves at the tree stage (commit 80c3c6d). The tree stage split a leaf whose registers see more than
50 ps of clock slew on the placement estimate into two halves, each behind a new buffer, and did so in two rounds.
Build 13 had 30 such leaves two buffer levels deeper than the rest of the tree, among them the scrubber's counters
and ``u_scrub.uncorr_count[8]``, the last register of scan chain 6. Routed, that group stood about 100 ps after the
registers' mean at SS, and signoff's clocks check failed on it (port skew 102.5 ps against 47.05 ps). The late group
also made the INJECT token's CSR-to-core path a hold miss at the global route. A leaf driven by a buffer is now split
by a copy of that buffer on the same input net, so its registers keep the tree's depth. On build 14's placement:

.. list-table::
   :header-rows: 1

   * - tree stage, SS
     - build 13
     - build 14
   * - register groups, earliest and latest mean
     - 335.7 to 643.3 ps
     - 405.5 to 670.1 ps
   * - CSR register skew
     - 96.6 ps
     - 11.3 ps
   * - setup after the stage's repair
     - -75.8 ps, TNS -1.39 ns
     - -46.4 ps, TNS -0.88 ns

The latest group now is another one, still above the groups' target; which group it is was not looked into.

Long clock leaves after routing (commit edf4798). Routed, 13 register clock pins of build 13's CSR leaves stood at
64.5 ps in signoff at the typical corner (limit 60 ps), 63.6 ps in the flow at SS, with a leaf buffer's output slew of
27 ps and 17 ps of wire delay to the pins. The ECO clock stage now splits each leaf whose registers see more than
50 ps on the routed parasitics by a copy of its buffer. On build 13's final database it split 5 leaves. The session's
own estimate could not show the effect, because the first half of each split net keeps its routed parasitics until
the ECO route and extraction.

Weak drivers on failing paths (commit 9ba8abc). Out_ready's handshake AO21x2 drove 25.6 fF of wire across the spine
with a slew of 174 ps, and the repeater at the far end took 92 ps on that slew. The ECO func session at SS now puts a
strong buffer beside each logic gate on a failing path whose output slew is over 100 ps, before and after its setup
repair. A first form also took the clock muxes, whose output is data on the forwarded-clock paths, and read -38.2 ps
from the clock tree's shift alone; clock nets are now left out. On build 13's ECO clock database:

.. list-table::
   :header-rows: 1

   * - ECO func session at SS, on its estimates
     - before
     - after, as built 13
     - after, with the drivers
   * - setup
     - -101.7 ps, TNS -12.46 ns
     - -98.0 ps, TNS -1.55 ns
     - -99.8 ps, TNS -0.86 ns

The worst path left is ``out_ready`` to ``u_egress.sel_q[0]`` in the south strip: 191 um of wire from a BUFx16f in the
channel, across the south-east partition where no repeater can stand, into the copy's XNOR2x2 beside its register
(178.5 ps for wire and gate).

Hold endpoints that both repairs leave (commit 455cd8d). Build 13 kept -14.7 ps of shift-mode hold at FF on
``out_ready`` to ``u_egress.valid_sel_a_q``. The branch repair takes an endpoint's own pin only with 100 ps of func
setup slack, and this one had 96 ps. The ECO shift session now puts a delay cell at the data pin of every endpoint
left, where the endpoint's func setup slack is at least three times the delay needed plus 5 ps. On build 13's shift
slow database the fast session ended clean (before: -17.2 ps; build 13's session: -15.0 ps).

Build 14's stages
-----------------

.. list-table::
   :header-rows: 1

   * - stage (SS setup, FF hold)
     - build 13
     - build 14
   * - synthesis
     - 43,054 cells
     - 43,050 cells
   * - detailed placement, ideal clocks
     - -5.6 ps
     - -1.0 ps (TNS -1.8 ps), 49,935 cells
   * - tree stage after its repair
     - -75.8 ps, TNS -1.39 ns
     - -46.4 ps, TNS -0.88 ns
   * - slow global route before repair
     - -70.0 ps, TNS -6.77 ns, overflow 1
     - -107.6 ps, TNS -3.84 ns, overflow 5
   * - slow global route after repair
     - -78.7 ps, TNS -5.07 ns
     - -143.6 ps, TNS -7.68 ns
   * - fast global route after repair, hold
     - -19.0 ps
     - -1.3 ps, 57,245 cells, 80.3%
   * - detailed route
     - 117 router violations
     - 142 router violations
   * - routed and extracted, func mode (ECO check before the ECO)
     - -101.2 ps, TNS -13.39 ns
     - -136.1 ps, TNS -10.83 ns; hold -16.4 ps

The global-route figures of the port paths are not comparable between builds. The stage reads the SDC before any
parasitics are loaded, so the port budgets' reference register is chosen on the tree stage's wireless timing, and on
the global route's estimate it stood well after the mean: ``out_ready`` counted from a clock arrival of 739.5 ps
against 660.5 ps in build 13 (registers' mean 636.6 and 612.2 ps). Inputs therefore read worse there and outputs
better (east outputs +27.7 ps against -26.3 ps after repair). The ECO sessions and signoff read the SDC after the
extraction.

The worst path of the routed slice is a clock-gating check, ``u_ingress.in_ready_q`` to the enable of the ingress gate
``u_ingress.u_in_gate.u_icg`` in the south-west strip field, -136.1 ps: the enable's repeater chain runs from the
spine to the west channel's end, back across partition 0 to the spine, and along the south strip, with one stage of
251 ps (42.4 fF across the partition) and 270 ps of slew at the gate's enable. The router left 142 violations, 81 of
them at the partitions' pin edges, among them 9 shorts between signal nets on M6 at the east partitions' pin edge
(build 13: 2). The ECO route now routes the nets of such shorts again (commit a96ca8d).

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - build 14 before
     - build 14 after
     - build 13 after
   * - clock, slow
     - worst field register -81.1 ps from the mean
     - -41.8 ps; 29 groups moved, 5 delay buffers fewer; 6 of 7 long leaves split
     - +34.9 ps
   * - func slow, setup
     - -90.6 ps, TNS -10.48 ns, 98 slew pins
     - -80.1 ps, TNS -0.75 ns, 11 slew pins; 28 weak drivers buffered
     - -98.0 ps, TNS -1.55 ns
   * - func fast, hold
     - -16.1 ps
     - -12.9 ps
     - -3.1 ps
   * - shift slow, hold
     - -16.3 ps
     - clean
     - clean
   * - shift fast, hold
     - -26.8 ps
     - -26.8 ps
     - -15.0 ps

After the ECO clock stage the func slow session began at -90.6 ps on that path and repaired it; ``out_ready`` to the
select copies is the worst class at the session's end. Both fast-corner misses left are ``out_ready`` to
``u_egress.valid_sel_a_q``, four gates from the pin, whose clock comes 79 ps after the port budget's reference in
shift mode. Its func setup slack at SS (87.4 ps) does not pay for a delay cell of 31.8 ps at FF, about three times
that at SS, so the endpoint repair of commit 455cd8d left it, as it must.

ECO route and check
-------------------

The ECO route routed 14,849 nets again (the 14 of the shorts among them) and stopped in its second pass on DRT-1231,
this time on a data pin, ``u_check.syndrome[295]/D``. The retry destroyed the four nets at that cell and started the
router's passes again; it ended after 4,479 s of detailed routing with 583 router violations (build 13: 893), 98 of
them shorts, and no antenna violation.

.. list-table::
   :header-rows: 1

   * - ECO check, extracted
     - before the ECO
     - after the ECO
     - build 13 after
   * - func slow, setup
     - -136.1 ps, TNS -10.83 ns, 98 slew pins
     - -95.4 ps, TNS -1.21 ns, 21 slew pins
     - -80.9 ps, TNS -1.46 ns
   * - func fast, hold
     - -16.4 ps, TNS -0.10 ns
     - -18.9 ps (the check fails: worse than before)
     - clean
   * - shift, both corners
     - not run
     - not run
     - shift fast -14.7 ps

``make signoff`` runs the check's sessions in one make, which stopped at the func fast failure, so the shift sessions
of the check did not run; signoff times shift mode itself. The worst setup path after the ECO is a single next-beat
word bit, ``u_egress.select_q[2]`` to ``u_egress.a_data_q[138]``, -95.4 ps, whose last repeater takes 184.1 ps with
the wire into it; the next path reads -49.4 ps. The fast-corner hold miss is ``out_ready`` to
``u_egress.valid_sel_a_q`` again.

The project's checks in the same ``make signoff``: flat timing setup -95.4 ps (func, slow), hold -28.1 ps (func,
fast), -14.4 ps (shift, slow) and -44.5 ps (shift, fast); the PLL halo check fails on one M2 shape of
``clknet_2_2_0_csr_clk_regs`` from (167.940, 379.386) um across the PLL's west halo into the PLL, a CSR clock net that
the ECO clock stage's leaf split rerouted: the split put its new buffer at the centroid of the leaf's far registers,
which the legaliser left at the halo's west edge (167.0 um), and the ECO route reached it over the PLL; utilization,
SLVT share and the clock-tree reports pass. ``make proof`` passes (6 proofs); the scan shift simulation passes through
all 40 chains of the routed slice and partitions (10,400 scan flops at the slice), with the capture in PLL reset; the
four-state simulations of the partition's and the slice's netlists pass (0 unknown control outputs), and idle power is
9.2% of full load (4.269 of 46.485 mW of standard-cell power, limit 15%).

Sign-off
--------

The partition's sign-off in the same run passed (SIGNOFF PASS, 28 checks). The slice's::

    SIGNOFF FAIL pbuf_slice (not signed off): 23 passed; failed: clocks, record; open: routing, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -95.4 ps at SS (109 of 24,331 endpoints, TNS -1.14 ns, ``u_egress.select_q[2]`` to
       ``u_egress.a_data_q[138]``); output setup -39.4 ps on 3 ports (``out_error`` worst); hold on one endpoint,
       ``out_ready`` to ``u_egress.valid_sel_a_q``: -18.9 ps at FF and -7.8 ps at TT in func mode, -34.9 ps at FF,
       -26.1 ps at TT and -6.9 ps at SS in shift mode
   * - clocks
     - fail: port skew 82.7 ps at SS (68.9 at TT, 60.6 at FF) against 47.05 ps on 2 of 1,646 port registers,
       ``u_scrub.wait_q[8]`` worst; clock slew 134.0 ps at TT on one pin, ``u_clocking.u_div_q/CLK``
   * - electrical
     - 21 slew pins at SS, 11 at TT and FF, worst 0.386 ns at ``u_egress.b_data_q[81]/D``
   * - routing
     - 7 shorts and 12 end-of-line markers on M6 at the east partitions' pin edge (x 231.0 to 231.3 um); 2 M2
       shorts of ``clknet_2_2_0_csr_clk_regs`` with the PLL at (181.128, 379.395) um and one M4 spacing marker of
       ``clknet_2_3_0_csr_clk_regs`` beside it
   * - lvs
     - 4 shorts, all at the east partitions' pin edge (the CSR clock net's short is with the PLL's black box, which
       LVS takes as its pins)
   * - record
     - fail: 1,064 excepted endpoints against 1,060 recorded; the 4 endpoints that the egress false paths now also
       cover were not looked into
   * - drc, ir, equiv, rtl, structure, crossings, gatesim, bench, coverage, mutants, grid, power, parasitics,
       corners, sdc, constrained, exceptions, placement, size, macros, levels, goals
     - pass

The two clocks failures are new items, now in ``signoff/pending``. The late scrubber group is the same one as in
build 13 (behind ``clock_free_7``), so the leaf split by buffer copies did not bring it to the mean; its cause was
not found. The divider's slew comes from the tree stage's divider balance: one delay buffer overshot the divider's
lag of 19.4 ps (to -27.3 ps), so the stage took none (build 13: two), and the divider's clock pin now hangs on
``core_clk`` itself, about 105 um of wire from the mux. The PLL short is the ECO clock stage's doing: the leaf split
put its new buffer at the centroid of the leaf's far registers, which lay beside the PLL's west halo.

Picture: ``runs/slice-build14-placement.png`` (detailed placement) and ``runs/slice-build14-routing.png`` (after the
ECO route).

Not run or not checked: the ECO check's shift-mode sessions (above); the record's four new excepted endpoints.

Next
----

- The select copies and the next-beat word still cross a partition from the channel to the strips, 185 to 191 um
  with no repeater; ``out_ready`` needs about 80 ps more than the placement can give. The RTL can register
  ``out_ready`` or move the copies' toggle to the strip side, which is a change of the egress pipeline and needs
  its own review.
- ``u_egress.valid_sel_a_q`` takes the useful skew of its group for setup and then misses hold by up to 34.9 ps;
  its group needs a hold-aware aim in the ECO clock stage, or the register a group of its own.
- The ECO clock stage's leaf split now puts each buffer at the register nearest its half's centroid (commit
  3df6d65). Run again on build 14's routed database, it put the CSR leaf's copy at a register 2.7 um west of the
  PLL's halo; that has not been routed.
- The tree stage's divider balance must keep a buffer beside the divider however small the lag.
- The global-route stage should read the SDC after the global route's parasitics.
- The ECO route's DRT-1231 stop (three builds, second pass each time) is still not understood.
