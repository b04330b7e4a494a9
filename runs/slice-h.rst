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
