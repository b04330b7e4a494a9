Partition views against flat timing: hold on the read data
===========================================================

Flat timing of run slice I misses hold by 36.7 ps at the slow corner on the partitions' read data into the check
registers (``u_bank_2/rd_data[88]$_DFF_P_`` to ``u_check.beats[1112]$_DFF_P_``), while the top timed against the
partition's Liberty view reads +20.0 ps on the same path. We timed that path both ways at the slow corner in ``func``
mode, on run I's final netlist and SPEF and partition E's ``9_eco`` netlist, SPEF and views.

Cause
-----

The capture side is the same in both. The check register's clock arrives at 833.2 ps, the clock reconvergence credit is
14.1 ps (the two clocks part at the clock mux), and the hold time differs by 0.1 ps. The whole difference lies in the
launch. The top's tree reaches ``u_bank_2/clk`` at 298.1 ps with 130 ps of slew, and the view's clock-to-output arc then
adds 553.3 ps (582.5 ps from the table, under the top's 0.95 early derate), so the data arrives at 851.5 ps. Flat
timing has it at 794.8 ps.

.. list-table::
   :header-rows: 1

   * - part of the 56.7 ps
     - ps
   * - ``set_load 5.0 [all_outputs]`` of the partition SDC stays in every output table of the view, beneath the load
       that the top puts on the pin (582.5 against 552.7 ps without it)
     - +28.2
   * - the view's single arc is the latest path at the cells' largest pin capacitances, and the top's hold check reads
       it too (552.7 against 517.8 ps for the earliest path)
     - +33.2
   * - derates: ``write_timing_model`` ignores ``set_timing_derate``, so the view holds none and the top applies its
       5% once, as flat timing does per cell
     - 0.0
   * - clock slew: the view is written with an ideal clock pin, while the top drives it with 130 ps (196 ps at the
       root gate behind the partition's own wire)
     - -6.4
   * - parasitics at the pin: the view's lumped pin capacitance against the joined wire of both levels
     - +1.6
   * - hold time at the capturing register
     - +0.1

The view's clock tree path arcs (341.1 ps to an SRAM, 468.5 ps to ``rd_data[482]``) carry no derate either. The
timer does not use them, and only the slice's clock-tree stage reads their mean (404.8 ps). The top's tree met that
mean: the read register's clock arrives at 758.0 ps and the check register's at 772.2 ps, midway between early and
late. The other 121 ps of the 135.6 ps between the early launch and the late capture come from the early and late
spread of two 700 ps branches that share only the clock mux. The data path (97.3 ps) cannot cover that.

Fix
---

The view script reads a copy of the partition SDC without the output load, as it already leaves out the driving
cell. A ``set_load 0`` after reading the SDC left every table unchanged, so the line is taken out of the copy. The view script gives every output a second, early arc, lowered by the gap between the latest and earliest
arrival without derates (26.5 to 40.5 ps at the slow corner, 13.8 to 20.1 ps at the fast one). Each arc carries a
Liberty mode of its own, because OpenSTA keeps only the first of two arcs that differ in nothing else. The top then
takes the early arc for hold and the late one for setup. The views check passes on the new views. Input constraints
and the clock tree path arcs are unchanged.

.. list-table::
   :header-rows: 1

   * - hold at the 2,048 check register inputs
     - flat
     - partition E's views
     - new views
   * - slow, worst
     - -36.7 ps
     - +20.0 ps
     - -41.4 ps
   * - slow, failing endpoints
     - 131
     - 0
     - 165 (130 of flat timing's 131)
   * - slow, view minus flat per endpoint
     -
     - +41.4 to +84.7 ps
     - -10.9 to +6.9 ps
   * - fast, worst
     - +3.9 ps
     - +32.2 ps
     - +2.4 ps
   * - setup through the partition outputs, slow
     - +305.1 ps
     - +255.2 ps
     - +313.3 ps

``shift`` mode gives the same figures. With the clock pin written at 130 ps of slew, the new view comes within 1.6 ps
of flat timing on the first path, but it then misses 17 of the flat failures, because the pin slew differs from
partition to partition (125.6 to 186.6 ps). The views therefore stay with an ideal clock pin, which keeps hold about
5 ps pessimistic and setup through the outputs about 8 ps optimistic. The slice's hold repair, timed against the
new views with its 20 ps margin, will see these paths. Setup on them has over 300 ps to spare.

What was not run
----------------

No slice stage or ECO ran with the new views, so the hold buffers they call for are not placed, and flat timing of a
repaired slice was not run. Signoff was not run on the new views.
