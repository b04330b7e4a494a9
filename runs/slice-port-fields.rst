Slice port fields (studies K1 to K4)
====================================

In run slice I every west and east port ran about 131 um along a strip or the channel from its pin to the first
cell, which gave the input setup (-204.4 ps), the output setup (-139.6 ps), the shift-mode hold on ``in_data`` and
most of the slew pins. The port-path studies on run I's netlist then fixed the port registers beside the spine's
corners, which left the select copies' paths at about -85 ps after global route. These studies put rows at the west
and east ends of the north and south strips and the channel (the port fields) and fix the port registers there,
beside their pins (``flow/slice/port_registers.tcl``). Each ran in a build of its own from the synthesis that
``make`` gives for its RTL, on 5 or 6 threads, and was judged at placement and at the clock tree.

Runs
----

.. list-table::
   :header-rows: 1

   * - study
     - what changed
     - detailed placement, setup WNS / TNS at SS (ps)
     - worst paths
   * - spine corners (run I's netlist with the two-register serialiser, the study before these)
     - port registers beside the spine's corners
     - -96.0 / -870.6
     - 42 endpoints from the select copies to ``out_data``
   * - K1, same netlist
     - rows across the whole width of each band, soft blockages between the fields, fields 16 um (west) and 40 um
       (east)
     - -194.3 / -5,104.8
     - 33 endpoints from ``sel_q[0]``, which also served the handshake, to a 32-bit group whose pins the pin order
       had split between the south strip and the channel
   * - K2
     - rows in the fields only; one next-beat word for A and B; a seventeenth select copy for the handshake; pins
       in whole 32-bit groups to a band; fields 28 and 44 um; partition E's views
     - -42.4 / -834.4
     - the check register through the syndrome and the next-beat select to A and B (49 endpoints)
   * - K3
     - K2 on partition F's views, with the partition trunk on the top's trunk and the field-aware clones
     - -40.3 / -1,087.1
     - as K2
   * - K4
     - K3 with a 40 um west field and the cloned free-register buffers in the group balance
     - -37.9 / -1,001.9
     - as K2

K1's rows in the stretch between a field and the spine had no supply but the rails' two ends, 116 um apart, and
their routing would have taken the M2 to M6 tracks that carry the buses, so from K2 on the stretches hold no rows and
a driver at either end takes a net across (116 um of M4 is about 2.4 kohm and 22 fF). K2's east bands also carry only
512 data wires, because A and B take one next-beat word (design review R20 to R24).

Clock tree
----------

With the port registers at the die edges, the clock tree decides the ports. In K2 the clock-tree stage's setup
repair ended at -155.1 ps (TNS -8.3 ns) and the fast-corner hold repair failed to legalise its buffers in the
south-west field (DPL-0036, 28 um field). The reports before repair showed three causes.

* Clock-gate clones among their registers in the east fields. The egress enables ``a_load`` and ``b_load`` had to
  reach them over about 400 um of spine and band, and missed the gates' check by 280.7 ps, with 663 ps of slew at
  the last enable pin. From K3 on, a clone whose registers stand in a port field is placed at the spine's edge
  beside that field, so only its gated clock crosses the band.
* The select copies in the south-east field were clocked about 220 ps ahead of the port registers' mean arrival
  (``out_ready`` to ``sel_q[4]`` -250.8 ps in K3). The tree builder's clock-net repair had cloned their group
  buffer (``clone_1_clock_free_2``), and the group balance matched only ``clock_free_*``, so those registers were in
  no group and got no delay. K4 matches the clones too.
* Input hold. The port budgets count from the mean arrival at the port registers, and with about 600 ps of insertion
  the 5% derates alone open about 60 ps between that mean and a port register at the slow corner. K3 needed
  103.2 ps of delay on ``in_data[204]`` at SS before repair. The fast-corner buffers for 514 inputs need a wider
  west field, 40 um from K4 on.

K3's tree stage, on partition F's views: partition insertion 278.0 ps in the view (404.8 ps for partition E), top
register groups from 462.3 to 646.7 ps before balance against a target of 593.5 ps, registers' mean 600.1 ps (670.2
ps in K2), and the partitions put 3 delay buffers ahead of their trunk where K2's top had needed 4.

K4 then reached the end of the clock-tree stage's slow corner at -58.2 ps and TNS -6.1 ns, against -155.1 ps and
-8.3 ns in K2. The registers' mean arrival at SS fell to 538.0 ps (670.2 ps in K2, 804.3 ps in run I) and 12 register
clock pins were over 60 ps at the slow corner's estimate (35 in K2). No port path is among the worst any more:

.. code-block:: text

    -58.2  u_rowpar.w2_active_q        -> u_rowpar.u_store.u_beat_3.u_mem   (SRAM clocked 18 to 58 ps early)
    -51.8  u_rowpar.w2_bit_q[4]        -> u_rowpar.u_store.u_beat_3.u_mem
    -47.4  u_check.beats[392]          -> u_egress.a_data_q[392]            (syndrome, next-beat select, band)
    -18.7  u_egress.sel_q[16]          -> out_error
    +39.6  in_valid                    -> u_ingress.commit_addr[6]

Its fast-corner hold repair then added 6,535 buffers for 4,203 endpoints and again failed to legalise them in the
south-west field (DPL-0036, 51 cells). After the slow corner's repair that field was already 67% full with 824 hold
buffers for its 160 inputs, about five a port: the west field's registers are clocked later than the port
registers' mean arrival, from which the input budgets count, and the derates on about 540 ps of insertion add to
that. The SRAM delay lines are also measured before the last legalisation and repair, which left the SRAMs early.

K5 widened the west field to 60 um (``WEST_FIELD_UM``, a study setting not in the flow at this landing). Its
fast-corner hold repair then legalised: 7,000 or so hold buffers in all, 64,302 cells after the tree. The slow
corner's repair ended at -85.2 ps and TNS -9.8 ns, again on the check register through the next-beat word into A
and B, with the registers' mean arrival at 605.0 ps (the group target rose from 551.1 to 596.0 ps) and 26 register
clock pins over 60 ps at the slow corner's estimate. Its global route then ran many rounds of extra iterations
against overflow, and disabled the non-default rule on the ingress gates' clock nets, which cross the west bands.

K6 took K5's placement through the clock-tree stage with the check registers' groups aimed 80 ps ahead of the top's
other groups (``CHECK_CLOCK_ADVANCE_PS``). The check registers take the partitions' read data, whose hold now shows
about 41 ps short at SS on partition F's early arcs, and feed the next-beat word. The slow corner's repair ended at
-61.8 ps and TNS -2.3 ns (K5: -85.2 ps and -9.8 ns) with 431 fewer cells, and the next-beat path left the list of
worst paths:

.. code-block:: text

    -61.8  out_ready            -> u_egress.sel_q[0]      (south-east field, 190 um from the pin in the channel)
    -55.9  out_ready            -> u_egress.sel_q[2]
    -15.4  u_egress.sel_q[16]   -> out_error

The global route of K5, run again alone on its clock-tree database with five extra iterations a round, disabled the
non-default rule of gated clock nets one at a time, round after round: the ingress gates' clones, whose gated clocks
cross the west bands from the spine's edge, the egress B gates' clones across the east bands, and the check stage's
clones at the centre.

K6's own global route (8 threads) was stopped after 41 minutes and 82 extra iterations against overflow, with the
non-default rule taken off four of the ingress gates' clock nets, which cross the west bands. The band-crossing gated
clocks with double-spaced wires are the next thing to take out of the bands: a clone in the field with its enable
registered there, or no non-default rule on those nets.

What was not run
----------------

No study reached the end of global route. No spine-corner build of K2's netlist was made, so the
two placements are compared on run I's netlist at detailed placement only (spine corners against K1).
