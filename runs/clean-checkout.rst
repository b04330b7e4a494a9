Sign-off from a clean checkout
==============================

``make signoff`` builds both levels from synthesis and runs the sign-off command at each, then the project's own
checks. We ran it in a fresh clone with an empty build folder, on 6 threads for the partition and 10 for the
slice (``NUM_CORES``).

Partition
---------

The partition was built from commit 5a7058b, whose partition flow is unchanged since run partition F. Its
figures, views and sign-off equal run F's: the three Liberty views are identical byte for byte, and only the GDS
differs, in its time stamps.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 37
   * - floorplan
     - 8
   * - power grid
     - 28
   * - placement
     - 57
   * - detailed placement
     - 24
   * - clock tree, hold repair
     - 97
   * - global and detailed route
     - 1,710
   * - final
     - 44
   * - ECO
     - 1,034
   * - GDS
     - 6
   * - timing views (three corners)
     - 57
   * - total
     - 3,102
   * - ``signoff run signoff/pbuf_bank.toml``
     - 564

.. code-block:: text

    PASS  slack        36 of 36 items passed, 59 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  drc          3 of 3 items passed, 468 s
    PASS  gatesim      24 of 24 items passed, 564 s
    SIGNOFF PASS pbuf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +14.9 ps and hold +5.9 ps, as in run F.

Slice
-----

Three slice builds were started in this checkout, each from the floorplan after a change of the pin split. The
first two were stopped after their global route; the third, with 144 inputs in each strip and 244 in the channel,
was the first port-field build whose global route ended without overflow to speak of.

.. list-table::
   :header-rows: 1

   * - commit
     - west pins (south strip, channel, north strip)
     - clock tree, setup at SS
     - global-route overflow
     - where
   * - a7028ed to f093ee7
     - 160, 244, 128
     - -54.6 ps, TNS -1.3 ns
     - 10,183
     - 8,999 at the south-west field
   * - f46fa0a
     - 128, 276, 128
     - -45.6 ps, TNS -2.3 ns
     - 8,386
     - 8,264 at the channel's west field
   * - 03c5cb6
     - 144, 244, 144
     - -49.2 ps, TNS -1.7 ns
     - 47 (first global route, 7 min 58 s)
     - 33 in the west field, the rest in the spine

Synthesis took about a minute, floorplan and power grid 3 minutes, placement 18 minutes on 10 threads, the clock-tree
stage with its four repairs 30 minutes, and the first global route 10 min 28 s. In both stopped builds the overflow
sat next to the west pins in a band with more inputs than the north strip's 128 or the channel's 244, where the
routes spilled over the partitions' corners.

In build 3 the global route's own parasitics gave -740.4 ps of setup at the slow corner before the stage's repairs
(TNS -34.8 ns), on ``out_ready`` to the south strip's select copies: the net from the channel field to the strip
field runs about 400 um (79.7 fF) behind one BUFx6f, with 807.4 ps at the copy's XNOR. West inputs stood at
-159.7 ps and east outputs at -98.8 ps. The global-route stage repairs slew, capacitance and hold but not setup.

.. code-block:: text

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_egress.sel_q[3]$_SDFF_PN0_
         5   79.7   37.7   39.8 1452.8 v rebuffer25483/Y (BUFx6f_ASAP7_75t_R)
         1    1.5   64.9  807.4 2260.3 v _66034_/Y (XNOR2x2_ASAP7_75t_L)
                                 -740.4   slack (VIOLATED)

After the stage's slew, capacitance and hold repairs the slow corner stood at -354.0 ps (TNS -34.7 ns), with
``out_ready`` to the strip copies now behind four field repeaters (each 67 to 79 ps, the net crossing the partition on
M7) and the west inputs at -139.3 ps:

.. code-block:: text

    Startpoint: in_data[46] (input port clocked by core_clk)
                   633.7  633.7   clock network delay (propagated)      (reference register, late)
       1.3   44.2  114.7 1131.4 v hold30149/Y (HB4xp67_ASAP7_75t_R)
       1.1   40.3  120.4 1251.7 v hold26986/Y (HB4xp67_ASAP7_75t_R)
       1.0   38.7  117.6 1369.3 v hold26175/Y (HB4xp67_ASAP7_75t_R)
       0.8   36.0  114.9 1484.3 v hold26987/Y (HB4xp67_ASAP7_75t_R)
                   504.1 1445.1   clock network delay (propagated)      (in_data_q[46], early)
                         -139.3   slack (VIOLATED)

Two things show here. First, an HB4xp67 with about 40 ps of input slew gives 115 to 120 ps at the slow corner,
against about 40 ps at the fast one, so the fast and shift hold repairs' scale of 2.0 between the corners is too
small by half, and they put four delay cells on inputs whose slow setup could not pay for them. Second, the south
strip's west register stands about 61 ps ahead of the registers' mean (591.5 ps) on the global route's parasitics,
past the port registers' limit of 47 ps, where the clock-tree stage's placement estimate put its group 18 ps ahead of
a mean of 554.8 ps. The global route added about 37 ps to the mean and not to the field branch, so the balance,
which runs on placement estimates, does not hold once the clock nets are routed.

Build 4, on a new machine
-------------------------

The machine was replaced between sessions, so every stage ran again from a fresh clone. The partition was built at
commit f934a31 on 6 threads and is identical to run F (setup +14.9 ps, hold +5.9 ps, 23,078 cells). Its sign-off,
run on the new machine's tools with the bench that drives random data on idle inputs, passed in 762 s (SIGNOFF
PASS, 28 checks). ``make signoff`` was then started in the same checkout at commit b39a3d1 on 12 threads, which
reused the partition's stages, since their inputs had not changed.

.. list-table::
   :header-rows: 1

   * - stage (slice)
     - time
     - setup at SS (ps)
     - notes
   * - synthesis
     - 1 min 36 s
     -
     -
   * - floorplan, power grid
     - 3 min 41 s
     -
     -
   * - placement
     - 25 min
     -
     -
   * - detailed placement
     - 9 min 50 s
     - -38.5 (TNS -1.0 ns)
     - ideal clocks
   * - clock tree, slow session
     - 19 min 17 s
     - -49.2 (TNS -1.7 ns)
     - -165.5 ps before the stage's repairs
   * - clock tree, fast and shift hold sessions
     - 4 min 34 s
     -
     - 2,994 hold cells at FF, hold -6.9 ps at FF after
   * - global route, slow session
     - 48 min 43 s
     - -347.7 (TNS -35.3 ns)
     - -896.6 ps before the repairs; first route 7 units of overflow, 683 after the repairs

The first global route at commit b39a3d1 treated the partitions as core cells to open M7 over them, and was stopped
after 35 minutes with 15,433 units of overflow at the partitions' pin edges (see the record of the slice's global
route). The stages from global route on were started again at commit 3c897b6 with the partitions as blocks; the
partition's sign-off ran beside the first 13 minutes of that global route.

The hold delay cells' slow-to-fast ratio of 3 kept the west inputs off the slow path: they stood at -150.2 ps after the
global-route repairs with no delay cell on the worst (-139.3 ps with four in build 3), because the global route
itself now costs them their margin. ``out_ready`` to the south strip's select copies was again the worst path:

.. code-block:: text

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_egress.sel_q[3]$_SDFF_PN0_
                      636.2  636.2   clock network delay (propagated)
                      470.0 1106.2 v input external delay
         1    2.5   63.2  135.6 1261.7 v hold27614/Y (HB4xp67_ASAP7_75t_R)
         1   21.7   23.6   37.9 1459.1 v wire30220/Y (BUFx16f_ASAP7_75t_R)
         1   19.1   26.9   79.5 1538.6 v wire30219/Y (BUFx16f_ASAP7_75t_R)
         1   16.5   19.2   64.0 1602.7 v wire30218/Y (BUFx12f_ASAP7_75t_R)
         5   26.4   27.1   79.1 1681.8 v wire30217/Y (BUFx12f_ASAP7_75t_R)
                      560.0 1501.0   clock network delay (propagated)
                            -347.7   slack (VIOLATED)

The global route's parasitics moved the port fields' clock groups far from where the tree stage had put them on
the placement's estimate. Mean offset of each field's registers from the registers' mean arrival, in ps:

.. list-table::
   :header-rows: 1

   * - field
     - tree stage, SS
     - tree stage, FF
     - global route, SS
   * - west, south strip
     - -18.0
     - +30.2
     - +121.1
   * - west, channel
     - -29.2
     - +1.3
     - -71.4
   * - west, north strip
     - -7.5
     - -27.0
     - +14.0
   * - east, south strip
     - +24.1
     - +46.8
     - +134.7
   * - east, channel
     - -6.6
     - +6.2
     - -32.3
   * - east, north strip
     - +25.0
     - -14.5
     - +47.4

The clock path to an east south-strip register shows why. The field branch hangs off a net from the spine to the
strip whose estimate runs straight across the partition, while the global route takes it round through the spine
and along the strip: that net's load went from 39.5 to 73.9 fF, and the delay at the repeater it drives from 113.2
to 249.8 ps.

.. code-block:: text

    placement estimate                                        global route
     2   39.5   30.9  123.4  296.3 ^ wire25223/Y (BUFx24)       2   73.9   30.2  108.3  288.0 ^ wire25223/Y
     1    2.6   19.8  113.2  409.5 ^ wire25222/Y (BUFx10)       1    2.6   32.6  249.8  537.8 ^ wire25222/Y
     9   11.1   21.5   31.2  440.7 ^ clone_5_clock_tree_fields/Y  9   12.5   23.8   36.4  574.1 ^ clone_5_clock_tree_fields/Y
                15.2    0.7  625.3 ^ u_egress.a_data_q[100]/CLK             16.6    1.6  768.6 ^ u_egress.a_data_q[100]/CLK

Both worst classes, ``out_ready`` to the strip copies and the strip fields' clocks, come from the one cause:
the global router counts no M7 over the partitions, so a net between the spine and a strip field, or between two
bands, detours where every estimate before global route goes straight. The flow at commit 17a7d44 draws M6 over
the partitions in the slice instead of in the partition's abstract, which opens M7 to the global router and keeps
the partitions' pins open (see the record of the slice's global route). The run here was stopped after its global
route to give the threads to a build of that flow.

Build 5, the release build
--------------------------

The machine and its build folder were kept from the previous session. ``make NUM_CORES=10 signoff`` was started in
a fresh clone at commit da2f86f. Its partition stages were taken as built, except for the abstract and the three
timing views, whose script had changed (the abstract leaves M6 to the slice); the partition's sign-off passed again
(SIGNOFF PASS, 28 checks). The slice was built from its floorplan, since the partition abstract is one of the
floorplan's inputs.

While it ran, the ECO stage was tried on study N1's routed database (see the record of the ECO stage on study N1),
which showed that the stage estimated its repairs at places that legalisation later moved by up to 109 um. Commit
2860002 legalises inside each timing session. Once build 5 reached its ECO stage, ``make signoff`` was stopped and
started again in the same clone at commit b599b54, whose changes against da2f86f touch only the ECO and hand-off
scripts and the records; every stage up to the routed database was taken as built, by content, and the ECO stage
ran from its start.

.. list-table::
   :header-rows: 1

   * - stage (slice, 10 threads)
     - time
     - setup at SS (ps)
     - notes
   * - floorplan, power grid
     - 2 min 19 s
     -
     - synthesis taken as built
   * - placement
     - 17 min 49 s
     -
     -
   * - detailed placement
     - 5 min 47 s
     -
     -
   * - clock tree, slow session
     - 11 min 37 s
     - -49.2 (TNS -1.7 ns)
     -
   * - clock tree, fast and shift hold sessions
     - 2 min 54 s
     -
     -
   * - global route, slow session
     - 44 min 34 s
     - -134.4 (TNS -19.3 ns)
     - -157.7 ps before the repairs; every figure equal to study N2's
   * - global route, fast session
     - 52 min 46 s
     -
     - hold -6.9 ps at FF after its repair, which ran past 980 iterations at a positive slack
   * - detailed route
     - 50 min 18 s
     -
     - 8 passes, 284 violations left
   * - final (fill, extraction)
     - 53 s
     -
     -
   * - ECO: clock trim, fast and slow
     - 3 min 7 s
     -
     - 20 field groups moved, 7 delay buffers fewer; worst field register -71.7 ps from the mean before, +33.8 ps
       after (slow, new nets estimated)
   * - ECO: func, slow session
     - 5 min 42 s
     - -255.9 to -154.0 (TNS -85.3 to -4.5 ns), estimates on legal places
     - 134 slew pins to 27; 1,340 cells added, resized or moved
   * - ECO: func fast, shift slow and fast
     - 3 min 25 s
     -
     - hold -13.4 ps (func, FF) and -5.6 ps (shift, SS) to 0.0 ps; the shift fast session added 127 cells
   * - ECO: route
     - 45 min 11 s
     -
     - legalisation moved no cell; 2,890 changed and 18,558 nearby nets routed again (detailed route 2,629 s);
       219 router violations left
   * - ECO: GDS, checks before and after
     - 3 min
     - -267.8 (TNS -20.3 ns) on extraction
     - the check after the ECO failed on its worse WNS, as it must (see below)

The ECO stage on extraction, every mode and corner (the make target stopped at the first failed check, and the
other three were run by hand in the same checkout afterwards):

.. list-table::
   :header-rows: 1

   * - view
     - before (routed database)
     - after the ECO
   * - func, SS
     - setup -255.9 ps (TNS -78.5 ns), 134 slew pins, 1 capacitance pin
     - setup -267.8 ps (TNS -20.3 ns), hold 0.0, 55 slew pins (worst slack -145.4 ps), none over capacitance
   * - func, FF
     - hold -13.4 ps (TNS -118.4 ps), 34 slew pins (worst slack -119.4 ps)
     - hold 0.0, 31 slew pins (worst slack -146.1 ps: the check fails)
   * - shift, SS
     - hold -10.7 ps (TNS -63.3 ps)
     - hold 0.0
   * - shift, FF
     - hold -37.3 ps (TNS -1.25 ns)
     - hold 0.0 (worst slew slack as at func, FF: the check fails)

The ECO took TNS from -78.5 to -20.3 ns and cleared hold in both modes at both corners, but its worst setup path
came out 11.9 ps worse than the routed database's, on ``out_ready`` to the south-east strip's select copies:

.. code-block:: text

    615.5  615.5   clock network delay (propagated)
    470.0 1085.5 v input external delay
     19.9 1105.4 v out_ready (in)
    134.1 1239.5 v hold31011/Y (HB4xp67_ASAP7_75t_R)
     34.6 1274.1 v port_buffer_out_ready/Y (BUFx12f_ASAP7_75t_L)
    ...
     29.5 1445.6 v wire30932/Y (BUFx16f_ASAP7_75t_R)
     31.4 1477.0 v wire30936/Y (BUFx16f_ASAP7_75t_R)
     30.6 1507.7 v wire30937/Y (BUFx16f_ASAP7_75t_R)
     34.5 1542.1 v wire30981/Y (BUFx16f_ASAP7_75t_R)
     90.6 1632.7 v _66034_/Y (XNOR2x2_ASAP7_75t_L)
     25.0 1657.7 v _66035_/Y (AND2x4_ASAP7_75t_L)
          1657.8   data arrival time
    514.1 1455.1   clock network delay (propagated)
          -267.8   slack (VIOLATED)

``hold31011`` is in none of the func sessions' changed cells, nor the shift slow session's, only in the shift fast
session's: that session's hold repair put a delay cell on the ``out_ready`` port net, ahead of every load. The
repair leaves alone the endpoints whose func setup cannot pay for a delay, but a delay cell on a shared net reaches
them all the same. The four BUFx16f stand on the 185 um of partition between the channel's east field and the
strip, and the select copy's clock arrives 101 ps before the port budget's reference register.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/pbuf_slice.toml`` on the ECO database, inside ``make signoff`` at commit b599b54, whose
pending list still named run slice I's figures:

.. code-block:: text

    OPEN  electrical   6 of 13 items passed, 156 s
            fail slew/func/SS: 55 pins over; worst u_egress.u_hold_gate.u_icg_clone_21/SE 0.4654 ns (at most 0.32)
            fail port_buffers: 509 ports meet logic with no buffer or pad between: out_data[0], out_data[100], ...
    OPEN  slack        42 of 45 items passed, 159 s
            fail setup/func/SS: -0.26779 ns (at least 0), out_ready to u_egress.sel_q[3]$_SDFF_PN0_/D; 585 of 24191 endpoints miss, by 20.27 ns in all
            fail output_setup/func/SS: -0.019989 ns (at least 0), u_egress.sel_q[8]$_SDFF_PN0_/QN to out_data[284]; 4 of 585 endpoints miss
            fail setup/func/TT: -0.032422 ns (at least 0), out_ready to u_egress.sel_q[3]$_SDFF_PN0_/D; 13 of 24191 endpoints miss
    FAIL  ir           2 of 3 items passed, 734 s
            fail drop/VSS: 1.6487 % (at most 1.5), 11.5 mV at wire28965 (59.4, 387.18)
    OPEN  clocks       10 of 13 items passed, 771 s
            fail port_skew/func/SS/core_clk: 0.049014 ns (at most 0.04705), u_sched.rd_fifo_q[1][5]$_DFFE_PP_/CLK at 0.6174, mean 0.5683; 7 of 1634 port registers over
            fail slew/func/TT: 78.891 ps (at most 60), u_ingress.stage[1]$_SDFF_PN0_/CLK; 1 of 10342 pins over
    FAIL  lvs          6 of 7 items passed, 774 s
            fail shorts: 35 shorts: in_data[151] to net31029, in_data[200] to in_data_221__buffered, in_data[217] to in_data[249], ...
    FAIL  routing      4 of 27 items passed, 1252 s

Signoff's routing check counted 1,864 markers: 1,416 corner spacing (M2 to M5), 180 end-of-line keep-out and 50
end-of-line spacing on M4, 102 shorts on M2 to M6, and the rest end-of-line and cut spacing; the router's own count
after the ECO's route was 219. Hold passed in both modes at every corner (slack), and size, structure, placement,
grid, design, crossings, coverage, macros, bench, parasitics, corners, rtl, power, equiv, exceptions, constrained,
gatesim, sdc and mutants passed.

The project's checks on the same databases: flat timing FAIL (setup -271.7 ps func slow; hold -3.1 ps shift slow
and -0.3 ps shift fast; func hold +21.6 ps slow and +4.4 ps fast), PLL halo FAIL (one via of another net in the
south band), and PASS for the SLVT share (0%), utilization (1.087:1, 80.4%, channels 11.928 um), the clock-tree
report, scan on both levels (8 and 40 chains, capture with the PLL in reset), four-state on the RTL and both
netlists, and the egress load proof.

With build 5's rows in the pending list, ``signoff run signoff/pbuf_slice.toml --record`` was run again in the same
clone (its own output folder, 37 minutes beside the hand-off): SIGNOFF OPEN, 21 checks passed, routing, ir, drc, lvs,
slack, clocks and electrical open on their rows, with the same figures; it wrote the slice's figures to the run
figures table (``runs/signoff.csv``). ``signoff run signoff/pbuf_bank.toml --release`` in the same clone gave
SIGNOFF PASS, 28 checks. ``make handoff`` ran there to its end in 10 min 45 s on 3 threads, every read-back passing.
