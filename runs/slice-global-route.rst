Slice global route with port fields (studies L1 to L5)
=====================================================

Studies K5 and K6 put the port registers in fields at the band ends, and neither global route ended: the router
ran round after round of extra iterations and took the double-spaced rule off one gated clock net a round. We
ran K6's clock-tree database through global route again with a congestion report every four iterations
(``global_route -congestion_report_iter_step 4``) to see where the overflow was, then changed the clock tree and
hold repair and judged each change on K6's placement. Each study started from K6's detailed placement (same
netlist, partition F's views) and ran the clock-tree and global-route stages as the flow runs them, on 4 to 8
threads.

Cause
-----

K6's overflow stood between 52,369 and 61,869 units through the first 16 extra iterations, almost all of it in
the west port field: 16,735 units in the strips' and the channel's horizontal tracks and about 20,000 on routes
that spilled over the partitions' edges, where a top net has no horizontal track. The west field held 6,332 cells
in its 1,680 um2, of which 4,680 were BUFx2 hold buffers, nine on each input on average.

.. code-block:: text

    violation type: Horizontal congestion
        srcs: net:in_data_8__buffered net:in_data[112] net:in_data[127] ... (33 nets)
        comment: capacity:24 usage:34 overflow:10
        bbox = (5.1300, 7.9800) - (5.7000, 8.5500) on Layer -

Three things put them there.

* The register-group balance took a BUFx2 for 20 ps, where it gives 25 to 30 ps at the slow corner, so every long
  line overshot. The ingress groups had six buffers each and came 68 ps (slow) and 83 ps (fast) after the register
  nearest the mean arrival, from which the input budgets count.
* Hold repair had only BUFx2, about 13 ps at the fast corner. The kit's HB4xp67 gives about 34 ps for the same
  area, but the platform bars every ``*xp*`` cell.
* The fast-corner and shift-mode hold repairs run in sessions of their own (a generated clock's latency would mix
  corners otherwise) and saw no slow-corner setup. They put five hold buffers on ``out_ready`` ahead of its fanout,
  which took the far select copies from -61.8 ps to -258.2 ps of setup at the slow corner.

The clones of the field registers' clock gates, placed at the spine's edge since study K3, were all found among
their registers: the tree builder moves a gate that is only PLACED to its sinks. One clone held registers in both
the channel's and the south strip's east fields, and the tree builder cloned it again into the south strip, whose
enable then ran 190 um over the partition (339 ps of slew, -61.1 ps at the gate in study L1).

Changes
-------

.. list-table::
   :header-rows: 1

   * - study
     - change
   * - L1
     - HB1xp67 to HB4xp67 let into hold repair only (``flow/slice/hold_repair.tcl``); the group balance measures
       each round's buffer delay; the fast and shift sessions keep off endpoints whose slow setup would not pay for
       the delay (twice the fast delay); west field groups aimed 20 ps early and the east strips' 20 ps late
   * - L2
     - L1 with the west field's and check registers' gates on the early net, the east clones fixed (FIRM) at the
       spine's edge, and clone groups kept to one band
   * - L3
     - L2 with the field groups aimed from the registers' mean, not the target
   * - L4
     - L1 with clone groups kept to one band, the west field's gates and buffers on a tree of their own, the
       field groups aimed from the registers' mean, and the double-spaced rule taken off the field's clock nets
   * - L5
     - L4 with a trim of every group's line after legalisation, and every clock net on the default rule at
       global route
   * - L6
     - L5 with the clock wires cut into 50 um pieces after the tree (``repair_clock_nets -max_wire_length 50``)
   * - L7
     - L5 with the east field's gates on the fields' own tree too, and each field group's aim corrected by half of
       its band's shift between the corners as measured in L5

Results
-------

.. list-table::
   :header-rows: 1

   * - study
     - hold cells in the west field
     - west groups from the mean (ps, SS)
     - east strip groups from the mean (ps, SS)
     - register mean (ps, SS)
     - setup after the tree (ps, SS)
     - global route
   * - K6
     - 4,680 BUFx2
     - +68 (one register, signoff's reference)
     - 
     - 597.4
     - -61.8
     - 52,369 to 61,869 overflow, not ended
   * - L1
     - 1,480 HB4xp67
     - +12
     - +20
     - 592.3
     - -61.1
     - 4,899 overflow after 8 iterations, not ended
   * - L2
     - not reached
     - -2
     - +54
     - 626.5
     - not reached
     - not run
   * - L3
     - not reached
     - -21
     - +71
     - 663.8
     - not reached
     - not run
   * - L4
     - 1,222 HB4xp67
     - -21 at the balance, +4 after legalisation
     - +18
     - 591.0
     - -53.5
     - 8,659 overflow, 7,763 of it at the south-west field
   * - L5
     - not counted
     - -28 (south -19, channel -34, north -26)
     - +25 to +28
     - 593.7
     - -48.6
     - 2,528 overflow, 2,179 of it at the south-west field
   * - L6
     - not reached
     - -19
     - +44 to +59
     - 661.8
     - -40.4
     - not run
   * - L7
     - not counted
     - -20 (south), -32 (channel), +4 (north)
     - +22 (south), +19 (north)
     - 557.9
     - -47.8
     - not run

L2 and L3 were stopped after the balance. On the early net, the west and check gates deepened the root gates' tree
and raised the target from 596.0 to 640.3 ps (L2) and 680.2 ps (L3), and the east clones fixed at the spine's edge
put their registers 54 to 71 ps after the mean, past the port registers' limit of 47 ps.

Of L1's 4,899 units, about 4,500 came from 14 nets that each cross a partition vertically in a column with no
capacity (320 gcells each): buffer chains that repair_design strung between the fields of two bands. Global route
counts no M7 track over the partitions, though their abstract obstructs only M1 to M6.

L4's global route ended once the field's clock nets had the default rule, after 10 min 41 s, but with 8,659 units
of overflow, 7,763 of them where the south-west field meets the partition's corner (x 0 to 20 um, y 8 to 20 um).
The south strip holds 160 of the west pins against the north strip's 128, and its registers had three delay cells
an input against two in the north.

L5's trim brought the west groups to the aim at the slow corner, but the fast corner moved them by band, because a
branch's long wires keep their delay there while its buffers halve theirs:

.. code-block:: text

    in_data_q, from the registers' mean     slow     fast
    south strip                            -19.1    +15.6
    channel                                -34.2    -15.0
    north strip                            -26.1    -52.8
    a_data_q south strip                   +28.2    +39.0
    sel_q channel (latest)                 +42.0    +46.5

So the south-west field still needed hold delay at the fast corner, and the north-west and the channel's select
copies came close to the port registers' limit of 47 ps.

L7 put the east field's gates on the fields' tree as well and corrected each band's aim by half of L5's shift. The
registers' mean fell from 593.7 to 557.9 ps, but on the new tree the bands moved differently, so L5's shifts no
longer applied, and the south strips' groups stayed later than their aims at the slow corner:

.. code-block:: text

    from the registers' mean (ps)           slow     fast
    in_data_q south / channel / north      -20.0 / -32.3 / +4.1     +28.6 / -1.1 / -20.4
    a_data_q  south / channel / north      +21.6 / +12.5 / +19.2    +43.9 / +14.5 / -18.9

L7's tree stage ended at -47.8 ps (TNS -2.2 ns) with 1,088 hold buffers at the slow corner. Its global route was
not run, since the release build had started from the new pin split by then. L6 cut the clock wires shorter, which
raised every
register's insertion by about 68 ps and put the east field 44 to 59 ps after the mean, so it was dropped.

M7 over the partitions
----------------------

Study L1 found the global router counting no vertical track over the partitions, though their abstract obstructs
only M1 to M6. We traced it on the slice's floorplan database (commit f934a31, a partition abstract written from
the partition's power-grid stage) with three two-cell probe nets: one from the channel's east field at x = 300 um
straight down to the south strip, one up the west side, and one over the middle of a partition. The router sent
the first along the die edge on M3, through the 1.08 um strip that the partition's obstruction leaves open at its
outer edge, and reported the third as overflow:

.. code-block:: text

    violation type: Vertical congestion
    	srcs: net:horiz
    	comment: capacity:0 usage:1 overflow:1
    	bbox = (301.5300, 121.9800) - (302.1000, 122.5500) on Layer -

The derated resources per layer, from the router's own table, show that the closure follows the abstract's
highest obstructed layer and the master's class, not the obstructions themselves:

.. list-table::
   :header-rows: 1

   * - partition abstract as read by the global router
     - M5
     - M6
     - M7
   * - block, obstructions M1 to M6 (as built)
     - 1,145,105
     - 971,666
     - 990,853
   * - block, obstructions M1 to M5
     - 1,145,105
     - 1,677,083
     - 3,009,485
   * - block, obstructions M1 to M4
     - 2,315,197
     - 2,687,557
     - 3,009,485
   * - block, no obstructions
     - 3,736,023
     - 2,687,557
     - 3,009,485
   * - core cell, obstructions M1 to M6
     - 1,151,485
     - 976,236
     - 3,009,485

With the master taken as a core cell, the first probe went straight down on M7 over the partition. The global-route
and ECO-route stages at commit 2a144c3 therefore ran the router with the partitions as core cells, and blocks again
for the legaliser, the detailed router and the database. In the clean-checkout run at commit b39a3d1 (placement and
tree as in build 3, 12 threads) the first global route took 35 minutes and ended with 15,433 units of overflow,
against 47 in build 3 with the partitions as blocks:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719650        277471           38.56%             9 /  1 / 448
    M3             1079919        462545           42.83%             3 / 15 / 742
    M4             1010092        451160           44.67%            10 /  1 / 1166
    M5             1065410        399662           37.51%             2 / 14 / 1108
    M6              853205        218739           25.64%            14 /  5 / 10033
    M7             2649634        204793            7.73%             5 /  8 / 1936
    report_stage 7_global_route_slow: ... setup WNS -377.4 ps slow, TNS -44782.9 ps, hold WNS 11.8 ps slow

Of the overflow, 14,694 units lay over the west partitions within 16 um of their pin edge (x = 115 to 131 um), at
gcells of no capacity, on the partitions' own nets (``bank_rd_data`` and the like, 1,999 nets). A core cell's pins
count as inside its obstruction, which reaches the pin edge, so the router left each pin through the partition. A
block's pins are opened for it. Setup before the repairs (-377.4 ps against -740.4 ps in build 3) shows what the
straight M7 path is worth to ``out_ready``, but the run was stopped, and the stages went back to the partitions as
blocks (commit 3c897b6). The router's own capacity model above a block's highest obstructed layer stays the cause,
and a way round it that keeps the pins open (obstructions drawn in the slice for M1 to M6 and none in the abstract,
or pins reached through a cut-out) is not tried yet.

Study N1: M6 drawn in the slice
-------------------------------

N1 built the slice at commit 17a7d44 from the floorplan, with the partition of run F and its views written again
by the new abstract (M1 to M5 obstructed) and 3,692 M6 obstructions drawn over the partitions at the power-grid
stage, on 12 threads. Placement, detailed placement and the tree stage came out exactly as in clean-checkout build
4 (-38.5 ps at detailed placement, -49.2 ps after the tree stage), so the global route is the first step that
differs.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              845869        228986           27.07%             1 /  0 / 34
    M7             2649634        170922            6.45%             1 /  0 /  1
    Total          7360501       1924072           26.14%             4 /  1 / 43
    report_stage 7_global_route_slow: ... setup WNS -187.4 ps slow, TNS -40663.1 ps, hold WNS 14.8 ps slow

.. list-table::
   :header-rows: 1

   * - on the first global route's parasitics
     - build 4 (partitions as blocks)
     - N1 (M6 drawn in the slice)
   * - overflow
     - 7
     - 43
   * - setup at SS, before the stage's repairs
     - -896.6 ps (``out_ready`` to the strip copies)
     - -187.4 ps (``in_data`` behind three HB4xp67)
   * - ``out_ready`` paths among the worst
     - all
     - none
   * - west field, south strip, from the mean
     - +121.1 ps
     - -62.6 ps
   * - west field, channel
     - -71.4 ps
     - -49.3 ps
   * - west field, north strip
     - +14.0 ps
     - +22.9 ps
   * - east field, south strip
     - +134.7 ps
     - -11.7 ps
   * - east field, channel
     - -32.3 ps
     - -14.1 ps
   * - east field, north strip
     - +47.4 ps
     - +56.2 ps

With M7 open, ``out_ready`` reaches the strip select copies straight across the partitions, and the south strips'
field clocks no longer detour. Three field groups still stand past the port registers' limit of 47 ps at the slow
corner (west south strip -64.8 ps at its worst register, west channel -56.2 ps, east north strip +63.1 ps), which
the ECO stage's trim is for.

The worst paths are now the west inputs, each behind three HB4xp67 cells (about 400 ps at SS) that the tree stage's
fast session added on the placement estimate, when the south-west field stood 30 ps after the mean at the fast corner:

.. code-block:: text

    Startpoint: in_data[108] (input port clocked by core_clk)
                      635.6  635.6   clock network delay (propagated)
                      380.0 1015.6 v input external delay
         1    1.2   42.2  138.8 1199.6 v hold27102/Y (HB4xp67_ASAP7_75t_R)
         1    1.7   51.4  127.7 1327.3 v hold26345/Y (HB4xp67_ASAP7_75t_R)
         1    2.4   61.4  138.1 1465.3 v hold27103/Y (HB4xp67_ASAP7_75t_R)
                      466.0 1407.0   clock network delay (propagated)
                            -187.4   slack (VIOLATED)

The layout of N1 after the global-route stage is in ``runs/slice-n1-global-route.png`` (the drawn M6 obstructions
cover the partitions, in narrow strips across the band of the pin fields, where they run between the pins'
cut-outs).

The flow at commit d8fe8f1 therefore leaves the 1,555 port-field registers out of the tree stage's hold repairs, to
the global-route stage and the ECO, which time routed clock branches. Study N2 runs that flow's tree and
global-route stages on N1's detailed placement. After the stage's repairs N1 stood at -177.4 ps (TNS -35.4 ns, 46
units of overflow), against -347.7 ps in build 4, with the west inputs at -177.4 ps and ``out_ready`` at -161.8 ps.
Its fast-corner session was skipped, and its detailed route was started from the slow session's database with the M6
cut-outs of commit dcb30f5 drawn again, on 8 threads. Its first pass took 19 minutes and left 16,888 violations,
most on M2 and M3; on M6 and V6 it left 239 spacing, 479 short, 221 end-of-line and 112 cut markers,
which the router's later passes work on (run slice G's first pass left 40,334, most on M6 and M7). After its eight
passes
(62 minutes) the router left 286 violations: 182 on M6, of which 121 lie within 0.3 um of the partitions' pin edges
(x = 131.1 and 231.1 um) and 147 name an obstruction, so the drawn cut-outs are still too tight where a wire lands on
a pin (R37 stays open), and the rest are spread over M2 to M5 and V4.

.. code-block:: text

    violation type: Short
    	srcs: obstruction:  net:net17203
    	bbox = (231.2480, 221.9520) - (231.2990, 221.9840) on Layer M6

On its extracted parasitics at the slow corner the routed N1 stands at -153.8 ps (TNS -38.4 ns), hold -20.6 ps (its
fast-corner hold session was skipped), the first routed slice with port fields. The worst paths are ``out_ready``
into the egress state behind one HB4xp67 that the tree stage's fast session put at the port (134.2 ps), and the west
inputs at -151.7 ps, whose tree-stage hold cells study N2 leaves out; the east outputs stand at -34.5 ps. Three field
groups stand past the port registers' limit (east north strip +74.3 ps, west south strip -63.3 ps, west channel
-47.2 ps at their worst registers), for the ECO stage's trim. N1's final and ECO stages were not run. Its routed
layout is in ``runs/slice-n1-routing.png``: the vertical M7 wires
over the partitions are the nets that crossed between bands and to the strip fields.

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    175      0    220      0    121      0     78      0
    EOL                  0    411      0    167      0    168      0     27      0     26      0      0
    Metal Spacing       27    290      0    991      0    534      0     90      0    239      0      0
    Recheck             15   2371      0   1653      0    798      0    357      0    161      0     31
    Short                0   1157     38    409     15    687     44    371     33    479     34     62
    eolKeepOut           0   2802      0    528      0    910      0    162      0    195      0     12

Study N2: port-field hold left to the routed stages
---------------------------------------------------

N2 ran the tree and global-route stages of commit d8fe8f1 on N1's detailed placement (tree stage on 4 threads,
global route on 12), with the stage scripts called directly. The tree stage's hold repairs left the 1,555
port-field registers alone and added 1,092 fewer cells than N1's (55,404 against 56,496 after the tree stage's
sessions). The first global route ended with 19 units of overflow.

.. list-table::
   :header-rows: 1

   * - slow corner, global-route stage
     - build 4
     - N1
     - N2
   * - setup before the stage's repairs
     - -896.6 ps
     - -187.4 ps
     - -157.7 ps (TNS -23.1 ns)
   * - setup after the stage's repairs
     - -347.7 ps (TNS -35.3 ns)
     - -177.4 ps (TNS -35.4 ns)
     - -134.4 ps (TNS -19.3 ns)
   * - west inputs after the repairs
     - -150.2 ps
     - -177.4 ps
     - -54.4 ps
   * - east outputs after the repairs
     - -5.8 ps
     - -11.9 ps
     - +8.8 ps
   * - hold after the repairs
     - +20.1 ps
     - +36.8 ps
     - +17.2 ps

The worst path after the repairs is the next-beat word from the check registers to the east field's B registers, whose
last net crosses the channel to the field behind a BUFx6f with 349 ps of slew at the register:

.. code-block:: text

    Startpoint: u_check.beats[1114]$_DFF_P_
    Endpoint: u_egress.b_data_q[90]$_DFF_P_
         2   33.9   42.5   41.6 1389.7 ^ rebuffer25372/Y (BUFx6f_ASAP7_75t_L)
                   349.0  116.3 1506.0 ^ u_egress.b_data_q[90]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            -134.4   slack (VIOLATED)

Before the repairs, ``rd_addr[6]`` into the scheduler's read queue in the spine stood at -157.7 ps behind one HB4xp67
that the tree stage's fast session put at the port, driving 21.6 fF with 517 ps of slew (R29). The field groups stood
where N1's did (west south strip -68.2 ps, west channel -54.3 ps, east north strip +55.8 ps from the mean). N2's
fast-corner session, run afterwards on 6 threads, took hold at FF from -39.6 to -6.9 ps with 1,181 cells, and
left 59 endpoints for their slow setup. N2 was not routed in detail.

What was not run
----------------

No study was routed in detail. L2, L3, L6 and L7 were not taken to global route, and L5's stage after the global
route was stopped. The shifts between the corners were measured on each study's clock-tree database with
placement parasitics, not on a routed one.
