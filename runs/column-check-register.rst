Column-check register and the partition's own views
====================================================

Both levels were rebuilt from synthesis after the column check of the store was split by a register inside its
compare, and the slice was placed for the first time on views written from the placed partition in place of the
development stand-in (``make bank``, ``make bank-views`` and ``make slice``, all with ``NUM_CORES=8``).

Cause
-----

Before the change the column check was the worst path of both levels. In the partition the scrub address selected
the group's word and a 512-bit compare and OR tree ended in ``col_err`` at -2.9 ps. At the top the same logic of the
row-parity store ran from the beat SRAM's read data through the accumulator XOR and the compare into ``col_err`` and
missed by 91.8 ps, which no placement could recover. The slice's paths into and out of the partitions also rested on
the development Liberty (210 ps clock to output, 60 ps setup at the slow corner) and not on the partition.

Fix
---

The RTL now registers the compare part way, so ``col_err`` follows one cycle later. The flow gained a
``bank-views`` stage, which writes ``build/bank/views/``: the abstract LEF of ``build/bank/5_detail.odb``
(``write_abstract_lef -bloat_occupied_layers``, every used layer covered, signal pins on M4 and M6, supplies on M6)
and one Liberty for each of the slow, typical and fast corners, each from an OpenROAD session that loads only that
corner. The Liberty is written from the partition SDC with ``BANK_TIMING_VIEW`` set, which leaves out the driving
cell, and keeps the SRAM derates. A last script checks the views against the database (outline 131.328 x 185.760 um,
1,077 signal ports with names and directions in the LEF and in each Liberty as read by OpenSTA, supplies on M6), and
was seen to fail on a damaged copy made by hand (wrong size, VDD on M5, one renamed pin).
Every slice stage now depends on it.

Two faults showed up on the first slice run with the real views (run C below) and were mended in the flow:

- ``write_timing_model`` wrote the partition's unbuffered clock net as its clock tree path (up to 1.6 ns slow),
  while its other arcs came from ideal clocks. OpenSTA at the top subtracts that path from every arc, so setup
  read -965.5 ps and hold -584.1 ps. Since no clock tree is built yet at either level, the views now leave out the
  two clock-tree arcs.
- The slice's merged flow view timed ``scan_en`` into the partitions at one core period. The partition's own flow
  gives it ten (it changes only in shift), and its view carries a 902 ps setup on that pin, so the slice SDC now
  has the same multicycle in the flow view only. Its hold multicycle first counted in launch cycles, which put
  the hold check of the CSR registers 8 ns wrong (run D), and now counts in capture cycles (``-end``).

Results
-------

.. list-table::
   :header-rows: 1

   * - level and run
     - cells
     - utilization
     - WNS / TNS slow (ps)
     - hold fast (ps)
     - overflow
   * - partition, before (run E of the partition placement)
     - 21,720
     - 50.9%
     - -2.9 / -2.9
     - -4.6
     - 0
   * - partition, column-check register
     - 20,931
     - 50.5%
     - +1.8 / 0.0
     - -6.4
     - 0
   * - slice, before (run B, development views)
     - 46,949
     - 79.1%
     - -91.8 / -101.1
     - 16.0
     - 0
   * - slice C, first partition views
     - 46,856
     - 79.1%
     - -965.5 / -111,454
     - -584.1
     - not run
   * - slice D, no clock-tree arcs, scan_en multicycle
     - 45,881
     - 79.0%
     - -5.0 / -16.6
     - -8,080 (SDC fault)
     - not run
   * - slice E, hold multicycle in capture cycles
     - 45,881
     - 79.0%
     - -5.0 / -16.6
     - 2.5
     - 0

Synthesis gave 20,077 cells for the partition (3,729 flops) and 40,164 for the top, against 20,771 and 41,286
before. The partition's read-modify-write slack rose from 133.8 to 299.2 ps, and its worst path is now the column
accumulator, fed from the write-queue head through 512 bits of steering, from ``build/bank/reports/5_detail.timing.rpt``::

    wq_head_q$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)                 99.1   99.1
    place3897/Y (BUFx5_ASAP7_75t_R)    fanout 54                  119.2  327.3
    ...
    u_store.acc_q[121]$_DFF_P_/D                                         868.3 (required 870.0)
    slack                                                                  1.8

``col_err`` is now reached only from the reset input, at +45.7 ps. The partition's input and output slacks fell
from 114.6 and 72.4 ps to 45.7 and 38.6 ps and stay positive. Global routing of the placed partition
(``make bank-congestion``) ended without overflow after 10 extra iterations, with 394,325 um of wire.

.. image:: bank-placement.png

At the top, run E's five failing endpoints miss by 1.1 to 5.0 ps, and none of them is the column check. The
worst is the correction steering of the ingress write data, whose select fans out to 512 bits through a chain of
placement buffers, from ``build/slice/reports/5_detail.timing.rpt``::

    u_scrub.correct_target[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)       88.0   88.0
    place13569/Y (BUFx5_ASAP7_75t_R)    fanout 34                      114.2  339.0
    place13565/Y (BUFx3_ASAP7_75t_R)    fanout 34                      159.4  498.4
    ...
    u_ingress.wr_data[330]$_DFF_P_/D                                          875.6 (required 870.6)
    slack                                                                      -5.0

The others are the row-parity accumulator (-1.3 ps), the egress data register (-1.3 ps) and the ``out_data``
outputs (-1.1 ps). Paths into the partitions now have 330.0 ps of slack and paths out of them 355.6 ps, against
149.8 and 383.2 ps on the development views. Global routing of run E (``make slice-congestion``)
ended without overflow after 3 extra iterations, with 1,136,427 um of wire. The slice's floorplan check (``make check-floorplan-slice``) and the
partition's (``make bank-check``) pass every item.

.. image:: slice-placement.png
   :width: 400

Not run or not checked
----------------------

- Clock tree, routing and every signoff check after placement, at both levels. The early signoff runs
  (``signoff run signoff/pbuf_bank.toml --early build/bank/5_detail.odb --out build/signoff/bank_early`` and
  ``signoff run signoff/pbuf_slice.toml --early build/slice/5_detail.odb --out build/signoff/slice_early``, the
  latter on the partition views of run E) passed lock, placement taps, exceptions, constrained and sdc in both
  modes at both levels (SIGNOFF PARTIAL).
- The views are of the placed partition with ideal clocks. Its clock latency, and hold at the top, are not in them
  until they are written from the routed database with propagated clocks, when the clock-tree arcs must come back.
- Hold at both levels is with ideal clocks and before any hold repair.
- The abstract covers M1 to M6 over the whole core, the pins included, as OpenROAD writes it. The top's routing
  into the pins was not run.
- The views' Liberty gives the partition's cell area (11,873 um2 slow), not its outline.
- The views check's failure on damaged views was run once by hand and has no make target of its own.
