Build 10: the word select's copies, hold branches and output buffers
====================================================================

Build 10 is the first routed slice with the next-beat word selected by sixteen copies of ``b_load`` (design review
R41 to R44), the ECO's hold repair on the hold path's own branch (study H1), a buffer at every output pin that logic
drives, and the PLL band's ends closed during the ECO route.

How it was run
--------------

``make NUM_CORES=12 signoff`` in the main checkout from synthesis, on the content of commit 01a763d (started 23:47),
which also makes the slice's ECO check one part of ``make signoff`` that runs to its verdict, not a gate that stops it;
the partition was taken as built and signed off again (SIGNOFF PASS, 29 checks). A first run of build 10, before the
copies' next value let the transfer select last (commit 065a4b6), had reached detailed placement at -14.2 ps with
``out_ready`` to the copies worst; it was stopped there.

The ECO route stopped in its second optimisation pass, 50 minutes in, on a pin with no access point:

::

    [ERROR DRT-1231] Pin u_egress.a_data_q\[479\]$_DFF_P_/SI does not have access point
    Error: eco_route.tcl, 201 DRT-1231

The pin's net had not been touched by the ECO. The ECO route now destroys the wires of the nets at such a pin's cell
and routes again (commit 9f73f12), and ``make NUM_CORES=12 signoff`` was started again at that commit, resuming at
the ECO route with every earlier stage taken as built. The second run stopped on the same pin at the same point of
its second optimisation pass, about an hour in, destroyed the wires of the four nets at that cell and started its
detailed route again:

::

    [ERROR DRT-1231] Pin u_egress.a_data_q\[479\]$_DFF_P_/SI does not have access point
    eco route: DRT-1231 in attempt 1, wires of 4 nets at 1 pins destroyed
    [INFO DRT-0195] Start 0th optimization iteration.

The same pin at the same point in both runs suggests a cause in the ECO route's own setup rather than in the changed
cells: it clears the preferred access points of every pin before the route, and a pin of a net that keeps its wires
may then have none when a later pass rips that net up. This was not tested.

The second attempt passed the point of the stop and ended after 7,416 s of detailed routing with 843 router
violations (build 9's ECO route: 57): 311 on M2, 236 on M3, 155 on M6, among them 259 metal spacing, 208
end-of-line keep-out, 144 shorts and 132 left for recheck. The make was stopped there, because build 11's changes had
been merged into the checkout meanwhile and its next step would have signed off build 10's database against build
11's RTL. Build 10 has no sign-off; its ECO database is kept outside the repository for a sign-off by hand at its own
commit.

The slice's sign-off run had started four minutes before the stop, with build 11's RTL already in the checkout, and
was stopped with it. Its checks that read only the ECO database and the SDC (which did not change) are build 10's,
the others are not:

- slack: setup -98.7 ps at SS in func mode (82 endpoints, TNS -2.07 ns), worst ``u_check.mask_q[0]`` to
  ``u_egress.a_data_q[146]``, the next-beat word's class that study S1 addresses; output setup -13.5 ps on 4
  ``out_data`` ports (``sel_q[14]`` to ``out_data[477]``), where build 9 had -52.7 ps on the three control ports;
  hold -4.8 ps at SS in shift mode on 2 endpoints (``rd_addr[0]`` to ``u_sched.rd_fifo_q[1][0]``) and no hold
  miss at FF or TT, where build 9 had -15.9 ps (study H1's branch cells at work);
- electrical: 15 slew pins at SS, worst 0.447 ns at ``place13774/A``;
- structure failed on 521 combinational loops and 521 nets with fighting drivers, ``out_data``, ``in_ready`` and
  ``irq`` among them. The output buffers of build 10 moved each port to a new net and left the logic on the old
  net, which kept the port's name; the netlist writer names a port's net after the port, so the written netlist
  joined each buffer's input to its output. The buffers now keep the port on its net and move the logic to a new
  one (commit 411c5a8; a netlist written after the change shows ``port_buffer_out_data_0_`` from
  ``out_data_0__logic`` to ``out_data[0]``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 43,536 cells
   * - detailed placement, SS
     - setup -1.9 ps (TNS -4.3 ps), ideal clocks
   * - tree, SS after repair
     - setup -39.3 ps (TNS -824.4 ps); -226.8 ps before repair
   * - global route, slow session
     - setup -92.8 ps (TNS -3,368.4 ps) before repair, -83.5 ps (TNS -4,019.6 ps) after, hold -2.1 ps at SS;
       overflow 7, on ``pll_rst``'s net in the PLL's band
   * - global route, fast session
     - hold -0.7 ps at FF after repair
   * - detailed route
     - 122 router violations (86 metal spacing, 20 shorts, 16 end-of-line and cut spacing; 66 on M6, 40 on M5)
   * - ECO clock stage
     - 4 field groups moved, +4 delay buffers (worst field register -48.6 to -34.8 ps from the mean at SS)
   * - ECO func slow session
     - setup -98.6 ps (TNS -6,260.9 ps) before repair, worst ``u_egress.select_q[1]`` to ``b_data_q[484]``;
       -44.6 ps (TNS -738.4 ps) after, worst ``out_ready`` to ``u_egress.b_load_copy_q[14]``
   * - ECO func fast, shift slow and shift fast sessions
     - no setup or hold miss; 3 slew pins at SS
   * - ECO route, first run
     - stopped by DRT-1231 (above)
   * - ECO route, second run
     - stopped by DRT-1231 again, routed again from the start: 843 router violations

The copies' class that design review R41 feared is the worst left after the ECO's setup repair on its estimates
(``out_ready`` to ``b_load_copy_q[14]``, -44.6 ps); before it, the worst was the next-beat word's select
``select_q[1]`` to ``b_data_q[484]``. Build 9's ECO func slow session read -119.3 ps before repair and -114.5 ps after.
