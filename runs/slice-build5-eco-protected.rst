ECO stage with protected hold repair and a plain detailed route, on build 5's routed database
=============================================================================================

Study E2. The release build (clean-checkout build 5) ended its ECO stage at -267.8 ps of setup at SS and with
1,864 markers in signoff's routing check, against the router's own 219. Two causes were read from its
databases:

- **Hold repair at one corner spoiled setup at the other.** The func-mode fast session put five HB4xp67 cells
  (100 to 164 ps each at SS) on the configuration path from ``u_csr.cfg_scrub_interval`` to ``u_scrub.wait_q``
  for 13.4 ps of hold at FF, and the shift-mode fast session put one HB4xp67 (134 ps at SS) on the ``out_ready``
  port net, ahead of every select copy. The sessions left out endpoints whose own slow setup could not pay for
  the delay, but not nets that such endpoints share with others, and the delay scale of the settings (3.0) was
  not passed to them.
- **The route session held every untouched net as special wiring.** The router then judged its new wires
  against special wiring, not as it judges regular wiring; with the wiring given back, signoff's checker found
  1,416 corner-spacing markers on M2 to M5 that the router had not counted.

Commit 2311f38 changed both: the func slow session writes the nets whose drivers have under 100 ps of setup
slack (21,803 here), the later hold repairs (func fast, shift slow, shift fast) hold those nets dont_touch and
take only HB1xp67 and HB2xp67, with the settings' delay scale; and the route session runs the detailed router on
the slice as it is, every net regular.

How it was run
--------------

Build 5's partition and slice stages (``build/bank``, ``build/slice``) were copied into a checkout at commit
2311f38, and the ECO scripts run one after the other as ``flow/slice/eco.mk`` runs them, from build 5's
``6_final.odb`` and ``6_final.spef``, on 7 threads. The clock trim session gave build 5's result again. The
checks after extraction compare with build 5's own figures before its ECO. Signoff ran afterwards with
``--only routing,lvs,slack,electrical,clocks`` (SIGNOFF PARTIAL; drc separately, below).

Sessions
--------

.. list-table::
   :header-rows: 1

   * - session
     - result (estimates on legal places)
   * - func, slow
     - setup -255.9 to -154.0 ps (TNS -85.3 to -4.5 ns), 134 to 27 slew pins, as in build 5; 1,340 cells
       added, resized or moved; 21,803 nets with under 100 ps of setup slack written
   * - func, fast
     - hold -13.4 ps (TNS -132.0) to -13.4 ps (TNS -61.5); 34 hold cells; 8 endpoints left for their slow
       setup, all write-data pins of ``u_rowpar.u_store.u_parity_1.u_mem`` (14.8 to 30.1 ps of setup at SS
       against 4.0 to 5.5 ps of hold short at FF)
   * - shift, slow
     - hold -5.6 ps to 0.0 ps; 6 cells
   * - shift, fast
     - hold -13.4 ps (TNS -522.2) to -13.4 ps (TNS -61.5), the same 8 endpoints left; 142 cells
   * - route
     - 1,509 cells and 2,883 nets changed; legalisation moved none; 18,825 more nets within 0.5 um of a
       changed cell; 19,210 nets routed again; detailed route 5,052 s on 7 threads (build 5's held-net route:
       2,629 s on 10), 9 passes: 22,414, 1,648, 882, 404, 355, 319, 296, 280, 236 violations

The router's 236: 218 lie within 2 um of a partition's pin edge (x 129 to 133 and 229 to 233 um): 103 M6
spacing, 49 M6 shorts, the rest shorts and end-of-line rules on M2 to M5 beside the pins.

After extraction
----------------

The stage's own checks (``flow/slice/eco_check.tcl``), before (build 5's routed database) and after:

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - slew pins
     - check
   * - func, slow
     - -255.9 to -132.8
     - -78,480 to -12,598
     - 0.0 to 0.0
     - 0
     - 134 to 45
     - pass
   * - func, fast
     - 0
     - 0
     - -13.4 to -13.9
     - -118.4 to -66.2
     - 34 to 24
     - FAIL: hold WNS and worst slew slack (-119.4 to -133.1 ps)
   * - shift, slow
     - 0
     - 0
     - -10.7 to -8.2
     - -63.3 to -8.7
     - 134 to 45
     - pass
   * - shift, fast
     - 0
     - 0
     - -37.3 to 0.0
     - -1,246.7 to 0.0
     - 34 to 31
     - FAIL: worst slew slack (-119.4 to -146.1 ps)

Build 5's own ECO, for comparison: func slow -267.8 ps (TNS -20,324 ps), hold 0.0 in every view, 55 slew pins.

Signoff (``--only routing,lvs,slack,electrical,clocks``)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - build 5 (release)
     - this study
   * - routing
     - 1,864 markers (1,416 corner spacing), shorts
     - 99 markers, no corner spacing; 20 shorts; 0 opens. 81 lie at the partitions' pin edges (M2 to M6,
       ``bank_rd_data`` bits against the partition, a supply or another net), 18 at the west channel's
       ``in_data`` pins (x 4.2 to 5.8 um, y 194.7 to 197.2 um)
   * - lvs
     - 35 shorts
     - 15 shorts: ``bank_rd_data`` bits to each other, to VDD or VSS and to ``u_ingress.wr_data`` at the
       partition edges; ``in_data[181]`` at the west channel
   * - setup, func, SS
     - -267.8 ps, 585 endpoints, TNS -20.27 ns
     - -132.8 ps, 508 endpoints, TNS -12.54 ns (``out_ready`` to ``u_egress.sel_q[3]``)
   * - output setup, func, SS
     - -20.0 ps, 4 ports
     - -21.3 ps, 7 ports (``u_egress.sel_q[8]`` to ``out_data[284]``)
   * - hold
     - passes everywhere
     - func FF -13.9 ps (8 endpoints, the parity SRAM's write data); shift SS -8.2 ps (2, ``rd_addr[0]`` to
       ``u_sched.rd_fifo_q[1][0]``), TT -5.1 ps (3), FF -13.9 ps (10)
   * - slew
     - 55 pins at SS, worst 0.465 ns
     - 45 pins at SS, worst 0.463 ns at ``place17057/A`` (a next-beat word net from the spine at x 211 um to
       the south-east strip), 11 of them the SE pins of the egress hold gate's clones
   * - port_buffers
     - 509 ports
     - 509 ports
   * - clocks
     - port skew 49.0 ps (7 registers), TT clock slew 78.9 ps at 1 pin
     - port skew 51.6 ps (7 registers, worst ``u_sched.rd_fifo_q[1][5]`` at 620.7 ps, mean 569.1 ps), TT clock
       slew 76.8 ps at ``u_ingress.stage[1]``

Worst setup path after the study (signoff's SS report, func mode): ``out_ready`` arrives 470 ps after the budget
reference (616.1 ps); the port buffer (31.0 ps), a BUFx4 that the func slow session's hold repair placed (41.0
ps), the ``transfer`` AND (29.6 ps), five repeaters of its fan-out in the east channel field (156.9 ps), and the
XNOR at the south-east strip's select copy (90.5 ps, behind about 190 um of wire over partition 3) reach the
copy 132.8 ps late; the copy's clock arrives at 513.9 ps.

The failing endpoints at SS in func mode by class (signoff's timing table): ``out_ready`` to the select copies
-132.8 ps (5 endpoints); ``u_check`` to the egress A and B registers in the strips -112.7 ps (259; build 5: -130.8,
266); ``u_sched`` to ``u_ingress.wr_data`` -50.5 ps (151); ``u_rowpar`` to the parity and beat SRAMs -45.8 ps (47);
the egress's own registers to A and B -43.9 ps (12); ``out_ready`` to the other egress event registers -24.0 ps
(11); outputs -21.3 ps (7); the rest within 21 ps.

Probes that changed nothing and were not kept
----------------------------------------------

- **Slew repair in the shift sessions** (commit 64106ac, reverted by cef2b82). The func sessions hold
  ``scan_en`` at 0, so a shift-mode ``repair_design`` was tried for the SE pins. On the study's shift database at
  SS it found 116 nets within its 10% margin and inserted 3 buffers; the count of pins over the limit stayed 27.
- **A maximum wire length.** ``repair_design -max_wire_length 100`` in a func slow session on the study's
  shift database inserted 2,620 buffers on 2,468 nets (the tool warned that under 178 um wire delay grows),
  setup fell from -224.5 to -296.1 ps on estimates, and the 11 SE pins stayed over the limit. The SE net
  (``net25093``: a BUFx24 with 25 ps of output slew, 24 loads within 52 x 74 um, 54.8 fF of wire) reads
  0.414 ns at ``u_egress.u_hold_gate.u_icg_clone_21/SE`` at SS on the study's routed database; neither repair
  touched it. The cause is not read yet.

DRC
---

``signoff run --only drc`` on the study's GDS (its own folder, 2,603 s): 6 markers on the 296 windows that the
deck drew, against build 5's 1,285 on the same windows. Two are M4 spacing (M4.S.2) at the west channel's
``in_data`` pins (4.42 and 4.45, 196.00 um); four are M6 bends (M6.AUX.3) at x 130.03 um, the west partitions'
pin edge (y 124.36, 183.43, 183.46 um and one more). No corner-spacing marker is left.

Full signoff run
----------------

``signoff run signoff/pbuf_slice.toml --record`` on the study's databases, with the pending rows carrying its
figures and the partition's verdict from its own run on the same partition database (SIGNOFF PASS, 28 checks):
SIGNOFF OPEN, 22 checks passed; open: routing, ir (VSS 1.64% at 59.4, 387.18 um, as in build 5), drc, lvs, slack,
clocks, electrical, each with the figures above; ``record`` not applicable under ``--record``, which wrote the study's
figures into ``runs/signoff.csv``.

Project checks
--------------

``make check-layout`` on the study's databases: flat timing FAIL, setup -127.9 ps (func, slow), hold -13.9 ps
(func, fast), -11.2 ps (shift, slow) and -13.9 ps (shift, fast); SLVT share 0% (PASS), utilization 80.4% (PASS),
PLL halo PASS (build 5 had one via of another net in the PLL's south band), clock tree PASS (slow corner core_clk
latency 102.9 to 795.2 ps over all sinks, csr_clk skew 9.8 ps).

The layout picture of the study's routed slice is ``runs/slice-e2-routing.png`` (written by
``flow/common/picture.tcl`` from its ECO database).

What follows
------------

- The router's remaining markers are at the partitions' pin edges (R37) and at the west channel's ``in_data``
  pins: the route stage's own, not the ECO's. Of signoff's 81 markers at the pin edges, 50 are the router's own
  wires on M2 to M5 within about 1 um inside a partition, shorts with the partition's M1 to M5 obstruction (which
  reaches the edge): via stacks down from M6 pins, where the spine's rows start 1 um from the edge (x 132.08 um
  beside the west partitions, 230.15 um beside the east ones). Whether cells in those rows crowd the pins is not
  read yet. The other 31 are M6 shorts and end-of-line rules between the slice's
  nets at the pins. A keep-out beside the pin edges is a floorplan change, not yet tried.
- The parity SRAM's write-data pins need 4 to 14 ps more hold at FF and have 15 to 30 ps of setup at SS. A
  delay cell costs more at SS than it gives at FF (an HB4xp67 gives about 34 ps at FF and took 100 to 164 ps at
  SS on build 5's paths), so a delay cell cannot mend the one without breaking the other; the clocks of
  ``u_rowpar.u_store.acc_q`` and the SRAM, or their placement, are left to try.
- ``out_ready`` to the strip copies: the 41 ps BUFx4 and the repeaters clustered in the channel.
