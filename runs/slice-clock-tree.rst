Slice clock tree, first attempts
================================

The slice was placed again on the views of the routed partition (run slice F in the table, setup -0.4 ps and hold
-38.0 ps with ideal clocks). The slice's clock-tree and routing stages (``flow/slice/cts.tcl``, ``cts_fast.tcl``, ``global_route.tcl``,
``global_route_fast.tcl``, ``route.tcl``, ``final.tcl``, with the arrival helpers in ``clocks.tcl``) were written and
run on a slice placed with partition views from a placed partition, whose Liberty has no clock tree path, so the
partition insertion delay counted as 0. These runs tried the structure and the repair sequence, not the final
timing. None of them reached detailed routing.

Structure
---------

The core clock leaves the mux beside the PLL, runs through a trunk buffer down the spine to the tree builder's root
at the centre, which feeds the top's registers, its register-level clock gates and the SRAMs. The four partition
clock pins are kept out of that tree and driven from one buffer at the centre, and a delay line ahead of the earlier
side puts the top's registers at the partitions' mean register arrival (the pin arrival plus the insertion delay in
the partition's view). The CSR divider is clocked from the mux output and a delay line behind the CSR mux puts the
CSR registers with the core registers. Every arrival is measured with one corner loaded, because with two the
timer gave the generated CSR clocks another corner's latency and misplaced the CSR registers by 90 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup WNS, slow
     - hold WNS
   * - tree built, before repair
     - 48,566
     - -354.7 ps
     - -84.7 ps (slow)
   * - setup and hold repair at the slow corner
     - 52,644
     - -247.7 ps
     - +7.5 ps (slow)
   * - hold repair at the fast corner
     - 60,983
     - 
     - -0.3 ps (fast)
   * - global route
     - 60,983
     - -200.8 ps
     - -56.0 ps (slow)

At the slow corner the top's registers arrive at a mean of 823 ps with 739 ps between the earliest and the latest,
the partition clock pins at 825 ps, and the CSR registers 21 ps before the core registers. The hold repair at the
fast corner added 8,339 buffers, and the spine rows went from 26% to 31% full. Global routing then overflowed in its
first setting, and with wider margins it routed but the detailed placement after repair failed (DPL-0036).

What is open
------------

The 739 ps spread of the top's registers is the first thing to bring down: it made the hold repair add more cells
than the top's logic has, and those cells crowd the spine. The runs also need to be made again on the views of the
routed partition (run "partition D"), which give an insertion delay of about 490 ps at the slow corner, so the
delay line moves to the top's side.
