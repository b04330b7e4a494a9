Build 16: the divider's wire with a buffer at each end
======================================================

Build 16 lays out the same RTL as build 15 with three flow changes: a buffer at the divider's end of its clock wire
(commit 1307fc6), and the two ECO mends that build 15b ran but did not route (commits 30b96cd and 6968669). It was
built from synthesis in a clone of the main checkout on 12 threads: the partition with ``make bank-gds bank-views``
and the slice to its detailed placement with ``make slice-cts`` at commit 8e2cdfc, which stopped at the tree stage's
first clock report (the figure script took the divider pin's path as a port name), and ``make signoff`` at commit
add62f6, which mends that script and changes nothing else of the flow. The partition's stamps matched in ``make
signoff``, and the slice ran again from the tree stage.

Changes in this build
---------------------

The divider's clock (commit 1307fc6). In sign-off of the flow at commit 390022a, which leaves the divider's net
unsplit, ``u_clocking.u_div_q/CLK`` took its edge from the 100 um wire that the BUFx8 beside the mux drives north of
the PLL, at 104.99 ps of slew at TT (limit 60 ps). The tree stage now puts a BUFx4 beside the divider's clock pin at
that wire's end; it also drives the CSR mux's test-mode input where that stands within 10 um, as it does here (the
divider at 173.6, 386.8 um, the CSR mux's input at 175.4, 386.8 um, the core mux at 186.0, 289.0 um). The clock figures
of each stage give the divider pin's slew, and the ECO clock stage prints each register clock pin left over 50 ps on
a net of one register.

The ECO clock stage splits no net with fewer than two registers (commit 30b96cd), and the ECO func slow session gives
each tie pin a tie cell of its own (commit 6968669); both are described in the build 15 record.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, SS unless named
     - build 16
     - build 15
   * - synthesis, then detailed placement (ideal clocks)
     - 43,566 cells, then 50,705 placed; setup -2.1 ps
     - the same
   * - tree stage: register groups' means, then setup after its repair
     - 312.9 to 573.6 ps (target 529.9 ps); -76.4 ps, TNS -1.46 ns
     - the same
   * - divider's clock pin slew, SS (FF), on placement estimates
     - 18.4 ps (9.5 ps) after the tree stage, 18.6 ps at the slow global route
     - (no figure; 134.0 ps at TT in build 14's sign-off)
   * - register clock pins over 60 ps, SS, before the ECO clock stage
     - 52 after the tree stage (worst 124.2 ps), 96 at the slow global route (worst 131.9 ps)
     - (no figure)
   * - slow global route, before and after repair; overflow
     - -104.3 and -108.2 ps (TNS -6.15 ns); 9
     - -96.8 and -105.8 ps (TNS -7.61 ns); 10
   * - fast global route, hold at FF before and after repair
     - -31.2 and -17.4 ps
     - -17.7 ps after
   * - detailed route
     - 122 router violations: 87 metal spacing, 21 shorts, 14 others; 1 signal short at the east partitions' pin edge
       (``_01705_`` and ``bank_rd_data[1576]`` on M6 at x 231.0 um), 20 of the PLL's pin nets with obstructions at
       the PLL's south pin band (x 178.6 to 180.6 um, y 355.6 to 359.1 um)
     - 133 router violations, 2 signal shorts at the east partitions' pin edge
   * - routed, extracted, func
     - setup -103.2 ps (TNS -19.03 ns), 88 slew pins; hold -17.2 ps at FF
     - setup -115.5 ps (TNS -15.49 ns), hold -17.1 ps at FF

The tree stage's worst path after its repair and the global route's classes are those of build 15, whose placement
and tree this build repeats up to the divider's end buffer. Routed, the worst path before the ECO is -103.2 ps.

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - build 16 before
     - build 16 after
     - build 15 after
   * - clock, slow
     - worst field register -66.1 ps from the mean
     - +31.1 ps; 30 groups moved, 26 delay buffers more; 2 of 2 long leaves split; no port register moved; no
       register clock pin over 50 ps on a net of one register
     - -33.1 ps; 6 of 6 long leaves split, among them the divider's net
   * - func slow, setup
     - -103.2 ps, TNS -19.03 ns, 88 slew pins
     - -76.4 ps, TNS -1.05 ns, 3 slew pins; 15 TIELO and 15 TIEHI cells placed
     - -84.6 ps, TNS -1.22 ns, 7 slew pins
   * - func fast, hold
     - -17.2 ps
     - clean
     - clean
   * - shift slow, hold
     - -12.9 ps
     - clean
     - clean
   * - shift fast, hold
     - -13.2 ps
     - clean
     - clean

The func slow session's worst path at its end is again ``out_ready`` to the word-select copies in the spine
(``u_egress.b_load_copy_q[14]``, -76.4 ps).

Sign-off
--------

Not run. The ECO route stopped on DRT-1231 in its first attempt (no access point at
``u_egress.b_data_q[29]/SE``) and its retry started the router's passes again (39,423 violations after the retry's
first pass, 30 minutes); it would not have ended in time for the ECO check, the slice's sign-off and the project's
layout checks in this session, so build 16 has no routed ECO database or slice sign-off. The partition's sign-off in
the same ``make signoff`` passed (SIGNOFF PASS, 28 checks).

The divider's clock pin on the routed database before the ECO, read in OpenROAD with the flow's platform and clock
scripts on the final stage's extraction (``6_final.spef``) and the SDC in func mode: 21.6 ps of slew at SS and
11.7 ps at FF (signoff's limit is 60 ps at TT). Its ECO clock stage, which reads the same extraction at SS, found no
register clock pin over 50 ps on a net of one register. That is a reading of this build, not signoff's clocks check.

Picture: ``runs/slice-build16-placement.png`` (detailed placement) and ``runs/slice-build16-routing.png`` (routed,
before the ECO).
