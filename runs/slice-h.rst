Slice H: pins on track, a new top tree, and signoff on the layout
=================================================================

Run slice H takes the slice from synthesis to GDS on partition E's views, by ``make slice-final``, with the
changes that run G's signoff and checks called for. It was started twice. The first start stopped in the detailed
router (DRT-0255, no path to 229 west and east pins): the pin placer had snapped the M6 pins of the north half
onto the south half's M6 track pattern, 8 nm off their own. The pin stage now draws such a pin again on its track,
and the second start, whose figures follow, ran from the floorplan.

Changes from run G
------------------

* Partition pins on track. The north partitions step down 48 nm so that both their M4 and M6 pins lie on the die's
  tracks, and the south half of the die has an M6 track pattern of its own through the flipped partitions' M6 pins
  (see Partitions in the floorplan document). Global route then ended with 2 units of overflow, against 106 in
  run G, all at the PLL's pin band.
* A buffer at each input that met logic directly after placement (147 ports at that stage).
* The top tree of the study on run G's placement: root-gate clones beside each gate and SRAM, a trunk split into an
  early net for them and a two-buffer chain for the rest, the ungated registers in groups of 64 behind a buffer,
  the tree builder on the listed nets only, and the partition pins on a trunk of their own.
* Hold repair in signoff's shift mode at both corners after the tree, which run G missed by 86.8 ps of hold and
  167.4 ps of removal at SS.
* Eight detailed-router passes in place of two.

Clock tree
----------

Before balancing, the 206 register groups arrived between 497.8 and 575.4 ps at the slow corner (run G: 671 to
837 ps). The balance put 170 delay buffers on the early ones, and the top then waited 168.1 ps for the partitions
behind a line of seven buffers. The top's registers arrive at 717.4 ps at SS (run G: 836 ps), the partitions' registers
5.8 ps before them, the CSR registers 24.2 ps before the core's, and the SRAMs within -3.5 to +10.3 ps of the top.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS
   * - tree built, before repair
     - 49,271
     - -282.4 ps
     - -158.9 ns
     - -75.4 ps (slow)
   * - setup and hold repair at the slow corner
     - 49,462
     - -174.6 ps
     - -109.7 ns
     - +10.1 ps (slow)
   * - shift-mode hold repair, slow and fast
     -
     -
     -
     - -144.8 to +6.8 ps (slow), -3.1 to +10.0 ps (fast)
   * - global route, repaired (slow session)
     - 51,457
     - -212.3 ps
     - -110.7 ns
     - +4.2 ps (slow)
   * - global route, hold repaired (fast session)
     - 51,814
     -
     -
     - -4.2 ps (fast)

Run G after the same steps: -188.6 ps and -202.9 ns after the tree's repair, -193.7 ps and -249.8 ns at global
route. TNS halved; the worst path did not move, because it is set by the port paths.

Where setup fails
-----------------

The worst path at global route runs from ``out_ready`` to the ``out_data`` registers::

    clock network delay (propagated)                800.8
    input external delay                            470.0   1270.8
    out_ready (in)                                  136.2   1407.0   38.3 fF of wire from the east edge
    ... seven cells and a long net into clone16416  359.5   1766.5
    capture clock network delay                     685.2
    slack                                                   -205.6

The east and west ports stand on the die's edges, beyond the partitions, so each port net spends about 100 to
140 ps on a wire of about 130 um before it reaches the spine. The port budget's reference register carries its
latency with the late derate (801 ps), and the ``out_data`` register's own clock arrives with the early derate
(685 ps), so the two take 116 ps of the cycle between them. The ``in_data`` inputs and the 512-way selects that
follow them fail the same way. No tree or repair step removes the port wire or the derate on 700 ps of latency.

Detailed route
--------------

The router's eight passes took 2 h 14 min on 8 threads. Violations after each pass: 19,474, 2,643, 1,802, 120, 60,
51, 51, 32 and 32 (run G: 40,334 and 23,374 after its two). The pins on track took the M6, V6 and M7 markers of the
first pass from 20,669 to 454. The 32 left are all M5 spacing between the PLL's own nets (``pll_cfg``, ``pll_rst``,
``ref_clk``, ``pll_clk``, ``pll_lock``) and the routing obstructions that close the PLL's pin band on either side of
each net's lane, which exist in the database only and are not drawn in the layout.

The final stage placed the fill and wrote the database, DEF, netlist and SPEF, and ``make`` streamed the GDS
(130 MB). The stage report on the extracted final database reads setup -192.6 ps and TNS -137.9 ns at the slow
corner, hold +1.7 ps.

Signoff and the project's checks
--------------------------------

Signoff ran on run H's layout in two parts, as for run G: the layout, logic and timing checks (14 minutes on 7
cores) and the DRC deck on 5 cores. Neither is a sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - run H
     - run G
   * - routing
     - 32 markers, all M5 spacing to the PLL band's obstructions
     - 22,847 and 1,628 shorts
   * - lvs
     - pass
     - 378 shorts
   * - drc
     - pass in the windows drawn
     - 16 rules fail
   * - structure
     - pass (the unused AXI4-Lite bits listed)
     - 30 bits not listed
   * - crossings
     - the lock's asynchronous clear of its own synchroniser had no entry; with it listed, ``--only crossings``
       on run H passes
     - entries named a net the netlist lacks
   * - slack, setup at SS
     - -192.6 ps, 1,757 endpoints, TNS -132.8 ns
     - -217.3 ps, 2,859 endpoints, TNS -277.4 ns
   * - slack, hold
     - -7.1 ps at FF (func), -13.7 ps at FF (shift)
     - -11.5 ps at SS (func); removal -167.4 ps and hold -86.8 ps at SS (shift)
   * - clocks
     - slew 109.7 ps at TT at 37 pins; divider flop 0.63 ns early in shift mode
     - slew 133.9 ps at 8 pins; divider flop 0.70 ns early
   * - electrical
     - 255 pins over the slew limit at SS, worst 1.205 ns behind ``rst_n``; every input buffered
     - 277 pins, 28 bare inputs
   * - ir
     - VDD 1.671%, VSS 3.140%, AVDD passes
     - VDD 1.672%, VSS 3.136%, AVDD not judged

Size, placement, macros, grid, parasitics, corners, equiv, rtl, power, sdc, constrained, exceptions and levels
pass. The DRC deck passes in the 296 of 1,480 windows that it drew (50 minutes on 5 cores; run G failed 16 rules
there). In a third part, the bench (16 of 16 items), gatesim on the synthesised and final netlists (24 items) and
the goals (ingress and egress 512 bits a cycle, read latency 10 cycles) pass, in 13 minutes on 4 cores. The project's checks on run H: flat timing fails with setup -213.9 ps (func, slow) and hold -18.1 ps (slow)
and -7.1 ps (fast); SLVT share (0%), utilization (79.7%, channels 11.928 um), PLL halo, clock tree, scan shift
through the 40 chains, the four-state run and idle power (3.90 of 47.57 mW, 8.2%) pass.

.. image:: slice-h-routing.png
   :width: 360

Run H after the final stage.
