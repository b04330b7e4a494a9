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
