Study E3: stacked repeaters on nets across a partition
======================================================

Study E2's worst setup path, ``out_ready`` to the south-east select copy ``u_egress.sel_q[3]`` (-132.8 ps at SS),
crosses the south-east partition from the channel's east field to the strip, about 190 um with no row under it.
Its cells, read from study E2's ECO database:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - place (um)
     - delay at SS (ps)
   * - ``port_buffer_out_ready``
     - BUFx12f
     - 361.2, 196.0
     - 31.0
   * - ``hold30106``
     - BUFx4
     - 351.6, 196.0
     - 41.0
   * - ``_66007_`` (transfer)
     - AND2x4
     - 341.2, 196.0
     - 29.6
   * - ``place18414``
     - BUFx6f
     - 337.6, 195.8
     - 26.6
   * - ``place18413``, ``rebuffer25483``, ``wire30932``, ``wire30936``, ``wire30937``
     - BUFx16f, BUFx6f, three BUFx16f
     - all within 336.9 to 343.3, 192.0 to 198.2
     - 25.0, 19.5, 29.5, 31.1, 30.7
   * - ``wire30972``
     - BUFx16f
     - 343.3, 199.3
     - 34.6 (drives the 190 um wire, 30.3 fF)
   * - ``_66034_``, ``_66035_``
     - XNOR2x2, AND2x4
     - 337.2, 6.2 and 338.5, 4.3
     - 90.5, 25.0

Five single-load buffers stand in a chain within 7 um of each other, 136 ps together, each driving 1.2 to 3.1 fF.
The names give their origin: placement's and the setup repair's, then three from the ECO's slew repairs. The
estimate of a net that crosses a partition reads it far slower than its route on the upper layers, so
``repair_design`` buffers it along its Steiner path over the partition, and the ECO's legalisation takes each new
buffer back to the nearest rows, at the channel's end. The north copies, fed by another branch of the same tree
without such a chain, had 42.4 to 45.7 ps of slack on the same run.

How it was run
--------------

OpenROAD on study E2's ECO database and SPEF, the ECO's own session setup (the slow corner, ``func`` mode, the
slice SDC), one session at each corner. The chain's first five buffers were taken out by odb and the last one
connected to the head's net, whose parasitics were then estimated from placement. A scan of the whole database
(single-load non-clock buffers whose load is a buffer within 10 um) found 181 such pairs and four chains of three or
more: this one (six), and three of three.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - study E2
     - chain removed
   * - ``out_ready`` to ``u_egress.sel_q[3]``, SS
     - -132.8 ps
     - -2.6 ps
   * - the same, head ``place18414`` sized to BUFx16f
     -
     - -1.8 ps
   * - the same, head sized to BUFx24
     -
     - -18.7 ps
   * - all four chains removed (11 buffers): setup WNS, SS
     - -132.8 ps
     - -112.7 ps (the next class, check register to the egress A and B registers)
   * - setup TNS, SS
     - -12,597.6 ps
     - -11,956.3 ps
   * - hold WNS and TNS, FF
     - -13.9 ps, -66.2 ps
     - -13.9 ps, -66.2 ps
   * - ``out_ready`` to the south-east select copies, hold at FF
     -
     - 65.5 to 67.1 ps

The slew on the head's net and on ``wire30972``'s stayed at 21 to 26 ps. Without the chain, the 41 ps of
``hold30106`` (a hold cell of the global route's fast session, which commit b52d559 keeps off such nets) is the
rest of the miss.

What changed
------------

Commit 95671f1 makes every legalisation of the slice's ECO sessions take such chains out (``remove_stacked_buffers``
in ``flow/slice/eco_figures.tcl``): a chain of three or more single-load buffers, each within 10 um of the next,
keeps only its last buffer. Hold buffers, clock nets, dont_touch nets and special nets are left alone. Run twice
on study E2's database, the second pass found nothing. No routed slice has been built with it yet.

Not checked: the shift mode, and the extracted result after a route of the changed nets.
