Study P1: routing markers at the partitions' pin edges
======================================================

Of the 99 markers of signoff's routing check on study E2's slice, 81 lie at the partitions' pin edges (x 129.9 to
131.2 and 230.9 to 232.0 um). They were read from E2's ECO database (wires decoded from the database, routing
guides, the partition abstract and the slice's drawn M6 obstruction) and counted by cause:

.. list-table::
   :header-rows: 1

   * - cause
     - west
     - east
     - markers
   * - via stack through the partition's M1 to M5 obstruction, with an M2 or M4 jog inside the outline, to or from
       an M7 track over the partition (8 sites)
     - 40
     - 7
     - 47
   * - M6 jog over the partition onto the partition's own VDD or VSS M6 pin
     - 4
     - 0
     - 4
   * - M6 jog through another net's pin cut-out, to reach an M7 track over the pin or the partition
     - 7
     - 20
     - 27
   * - via stack 24 to 36 nm outside the east edge, in the M4 and M5 obstruction's spacing, its pin row taken by
       such a jog
     - 0
     - 3
     - 3

Fifteen nets make 78 of the 81. Each rides an M7 track inside a partition's outline, where the slice has no other
horizontal layer (M2 to M5 in the abstract's obstruction, M6 in the drawn one, M8 and M9 power only), so it can
change track or reach its pin only through an obstruction. For example ``bank_rd_data[551]`` leaves its M6 pin
(130.984 to 131.112, y 185.43), stacks down at x 130.86, runs M2 to 130.28 inside the partition and climbs to M7
track 130.256. Pin access is not the cause: every pin has legal access points, and only one via (on the M4 pin of
``bank_rd_data[576]``) sits on a pin. The global router counts M7 over the partition as capacity; the west pin
column of its grid (x 130.53 to 131.10) lies wholly over the partition, and the M7 straps 0.23 um from each edge
leave two spine M7 tracks beside the pins. In build 5's global route, 18 of the 19 overflowing gcells were at these
edges.

Copies of a window of the slice (the partition beside it whole, the window's cells and nets, block pins where E2's
routes crossed the window edge) were routed with the slice's routing settings and checked with the detailed
router's checker as signoff's routing script runs it, on 2 threads. This is not the ``signoff`` command.

.. list-table::
   :header-rows: 1

   * - copy (window)
     - setting
     - global-route overflow
     - markers at the pin edge
   * - west, x 124 to 140, y 120 to 196 um
     - none
     - 216
     - 82
   * - west
     - M7 obstruction, 2 um strip
     - 239
     - 31
   * - west
     - M7 obstruction, 8 um strip
     - 0
     - 0
   * - west wide, x 112 to 140 um
     - none
     - 175
     - 111
   * - west wide
     - M7 obstruction, 8 um strip
     - 0
     - 0
   * - west wide
     - no M7 global-routing capacity over the 8 um strip
     - 0
     - 0

The spine did not get worse in the copies (8, 13 and 17 markers away from the edge without the setting, 0 to 6
with it). An east window routed clean even without it, so the copies show nothing about the east edge, and they
cover 76 um of one west edge only; the full slice is not shown. Commit c5a9882 takes the last setting into the
slice's routing layers (``flow/slice/route_layers.tcl``), which the global route, the route and the ECO's route
read.
