Slice port paths: port registers at the spine corners, a two-register serialiser
==============================================================================

Run slice H missed setup by 192.6 ps at the slow corner, and every repair step left its worst paths alone, because
they were set by the floorplan and the RTL. Two thirds of the west and east port bits enter or leave through the 8 um
strips along the north and south die edges, so the placer put their registers at the centre of the spine, about 200 um
up or down from the corner where the strip meets the spine. Run H's ``in_data[438]`` reached
``u_ingress.in_data_q[438]`` through about 100 fF of wire and pins and six buffers (509 ps). ``out_ready`` arrived
from the east edge and had to reach the load enable of all 512 ``out_data`` registers in the same cycle. The
row-parity store's slot-1 write went through two 512-way selects at the centre (the ingress head select and the
correction select) before its SRAMs at both ends of the spine.

Three studies on run slice I's netlist and flow, each taken to the clock-tree stage on 4 threads in a build of
its own, decided the changes.

Changes
-------

* Port registers. Before global placement, each ``in_data`` register and each egress output register with its
  select logic, for a port in the north or south strip, is fixed beside the spine corner where its strip starts,
  and released for legalisation afterwards (``flow/slice/port_registers.tcl``).
* Two output registers in the serialiser. Beats alternate between A (beats 0 and 2) and B (beats 1 and 3) behind a
  registered select, and a register reloads only after a cycle with its own valid flag low, so ``out_ready``
  reaches only the select and valid flops. The select and the two data selects have sixteen copies each, one for
  every group of 32 port bits (see Check and egress in the microarchitecture).
* The row-parity store registers its write word in the slot-0 cycle.
* The clock-tree stage splits a clock net whose registers see more than 50 ps of slew into two location halves,
  each behind a buffer of its own.

The slice bench passed its twelve runs after each RTL change, with the same figures as before (ingress and egress
512 bits a cycle, read latency 10 cycles). Mutants pass on the RTL as committed, with the copied selects: 28 of 30
caught and 19 of 20 in control logic (``signoff run --only mutants``).

Results
-------

Slow corner, placement estimates. Detailed placement has ideal clocks, the clock-tree stage the built tree.

.. list-table::
   :header-rows: 1

   * - study
     - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - west inputs (ps)
     - east ports (ps)
   * - run I as built
     - detailed placement
     - -49.4
     - -25.6
     - -40.3
     - -48.4
   * - port registers only
     - detailed placement
     - -64.2
     - -30.6
     - +60.1
     - -60.5
   * - run I as built
     - clock tree
     - -168.0
     - -105.6
     - -153.4
     - -72.3
   * - port registers, two output registers with one select, row-parity write word
     - clock tree
     - -89.5
     - -18.1
     - -17.5
     - -89.5
   * - the same with copied selects and split clock leaves
     - clock tree
     - -91.3
     - -3.4
     - -8.2
     - -58.1
   * - run I as built
     - global route, repaired
     - -222.1
     - -103.1
     -
     -
   * - the same with copied selects and split clock leaves
     - global route, repaired
     - -84.9
     - -9.2
     - -75.9
     - -84.9

With the port registers alone, the west inputs gained 100 ps, while the east side lost, because ``out_ready`` then
had to reach output registers at both corners. With a single select flop, every ``out_data`` bit went through a
four-level select tree (165 ps) before its strip. The worst register-to-register paths at the clock-tree stage
went from -124.6 ps (``u_ingress.parity_head_q`` to the row-parity SRAMs' write data) to -39.5 ps
(``u_egress.a_due_q`` to the A registers at the corners), and then to -16.8 ps with the copied selects
(``u_csr.cfg_fail_mask`` to the write bus).

What remains
------------

The worst path at the clock-tree stage is now ``out_ready`` to a select copy::

    clock network delay (propagated)                772.1
    input external delay                            470.0   1242.1
    out_ready (in)                                  139.4   1381.5   41.7 fF from the east edge
    buffer, AND2, buffer, XNOR2, AND2               237.4   1618.9
    capture clock network delay                     636.6
    slack                                                    -91.3

The capture register's clock arrives 135 ps before the reference register's once both derates apply, and the
select's toggle costs an XNOR2 of 106 ps. The output ports keep about 170 ps of strip wire after their last buffer
in the spine, as in run H (``out_data[19]``: 142 ps in the buffer and 40 ps on the wire to the pin).

A setup repair after global route was tried on run I and taken out: with a bound of 600 moves it ran past 1,030
iterations in 23 minutes on the ``out_ready`` paths, and took setup from -231.6 to -202.6 ps but TNS from -115.9 to
-120.1 ns.

After global route the last study misses by 84.9 ps on both sides of the select copies: ``out_ready`` to a copy
(-79.4 ps) and a copy to ``out_data`` (-84.9 ps). On the output side the copy's clock arrives 44 ps after the
reference register's once both derates apply, and the strip wire after the last buffer in the spine is estimated
at 255 ps (42.8 fF), against about 180 ps as routed and extracted in run H. Clocking the copies earlier helps one
side and hurts the other, so the next steps are the strip wires themselves and the copies' toggle logic.

None of these studies was routed. The changes are in the flow for the next slice run.
