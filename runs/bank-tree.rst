Partition clock tree with its own trunk (run partition F)
=========================================================

The partition's tree gave about 510 ps of clock insertion at the slow corner, and the slice's tree balances the
top's registers against it. We read where that delay went on partition E's placement, tried the changes that the
reading justified one at a time at the clock-tree stage, and then built partition F from the clock-tree stage to
GDS with the chosen one (``make bank-gds bank-views NUM_CORES=8``, 40 minutes).

Reading of the old tree
-----------------------

At the slow corner, with clock wires estimated on M5 (the routed partition E read 467 ps mean against 470 ps on
that estimate):

.. list-table::
   :header-rows: 1

   * - part
     - delay (ps)
   * - clock pin to root gate: the tree builder moved the root gate to the middle of the partition, 128 um of wire
       from the pin
     - 65
   * - root gate (ICGx2)
     - 70
   * - trunk to the seven register-level gates, shared with a macro tree to the six SRAMs spread over the block:
       three buffers and a dummy load
     - 168
   * - the gate
     - 39
   * - each gate's subtree: four levels, leaves of about six registers, 483 dummy loads
     - 150 to 170

Fix
---

The root gate stays beside the clock pin, where placement put it, and drives three buffers beside it: a BUFx16f
for the register-level gates, a BUFx12f for its own registers and a BUFx12f for the SRAMs. The tree builder builds
only below those and below each gate (``-clk_nets``), with leaf clusters of at most 16 registers within 30 um. The
trunk buffers go back beside the root gate after the tree is built, since the tree builder moves a net's driver to
the middle of its sinks. Delay buffers ahead of the earlier trunk buffer, and one buffer beside each SRAM's clock
pin, balance the branches that the tree builder does not. Hold repair after the tree now estimates clock wires on
M5 as the tree does. On the platform's thin-layer estimate the trunk read 76 ps of skew, and hold repair added 8,427
buffers, which cost 84 ps of setup.

Studies at the clock-tree stage on partition E's placement (4 threads each, slow corner, M5 estimate):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion min / mean / max (ps)
     - skew (ps)
     - clock cells
     - hold buffers
   * - base
     - partition E's flow
     - 466 / 511 / 543
     - 77
     - 1,216
     - 3,579
   * - v1
     - root gate ICGx5
     - 459 / 503 / 536
     - 77
     - 1,216
     - 3,573
   * - v4
     - leaf clusters 16 within 30 um
     - 451 / 468 / 490
     - 38
     - 369
     - 3,361
   * - v5
     - BUFx24 root and trunk buffers
     - 467 / 488 / 519
     - 52
     - 647
     - 4,680
   * - v10
     - trunk beside the root gate and v4
     - 303 / 319 / 338
     - 35
     - 349
     - 8,427
   * - v10h
     - v10 with hold repair on the M5 estimate
     - 303 / 319 / 338
     - 35
     - 349
     - 3,697

Partition F
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - partition E
     - partition F
   * - clock tree: setup WNS, slow (ps)
     - -82.0
     - -1.0
   * - global route: setup WNS, slow / hold WNS, fast (ps)
     - 18.9 / 5.7
     - 41.8 / 2.5
   * - ECO: setup WNS, slow / hold WNS, fast (ps)
     - 11.5 / 3.8
     - 14.9 / 5.9
   * - read-modify-write slack, slow (ps)
     - 248.5
     - 254.6
   * - cells
     - 24,245
     - 23,078
   * - router violations at the end
     - 0
     - 0

The project's clock-tree report (``checks/layout/clock_tree.tcl``, routed database with its SPEF) on both runs, func
mode, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - partition E
     - partition F
   * - register latency from the clock pin (ps)
     - 472.6 to 535.0
     - 307.3 to 350.5
   * - register skew (ps)
     - 62.4
     - 43.2
   * - common to all registers (ps)
     - 111.3, root gate output
     - 63.2, root gate output
   * - common to a pair of register groups, median (ps)
     - 192.7
     - 108.6
   * - mean register insertion (ps)
     - 506.7
     - 325.4
   * - derated share, 5% of the uncommon insertion on each side (ps)
     - 31.4
     - 21.7

The figures of the studies are from the partition's own stage timing, and the table of partition F from its stage
reports and the clock-tree report. Sign-off of partition F is recorded in the run table.

Sign-off
--------

``signoff run signoff/pbuf_bank.toml`` on partition F passed every check but ``record``, whose figures were still
partition E's (cell area 3,407.6 against 3,565.2 um2). A second whole run with ``--record`` gave SIGNOFF PASS (28
checks passed; frozen, antenna, rebuilt, levels and faults not applicable) and wrote partition F's figures to
``runs/signoff.csv``.
