Study S1: the next-beat word's runs along the east bands
=========================================================

The next-beat word leaves the spine for the east port fields, where registers A and B stand beside their pins.
For the groups in the north and south strips it runs about 160 um down the spine and 90 to 130 um along the strip,
where no row stands between the spine and the field. On build 9's routed slice the last buffer on
``u_check.mask_q[0]`` to ``u_egress.a_data_q[146]`` stood 55 um up the spine beside the beat SRAM, and the
net from it to the field took 135 ps (sign-off -60.9 ps at SS).

Two changes were tried on build 10's netlist, each judged at the slow global route before repair against build 10's
own global route (``make signoff`` in the main checkout, same netlist).

Relays. A BUFx12f placed in the spine's corner rows at each strip (``strip_relay_*``, 277 nets, 274 left after
repair) splits every spine-to-strip-field net before placement repair, so that repair sees a spine half and a strip
half. Placement and the tree were rerun on four threads. The relay did not speed the strip half: on the worst path
the relay drove its two loads (22.7 fF) in 92.8 ps and the wire added 50 ps, a slew of 153 ps at the register.

M2 and M3 closed along the east bands. The global router had put some of those runs on M2, whose resistance is 2.3
times M4's and 3.9 times M6's in the platform's figures: in build 10's global route the guides of the net into
``a_data_q[83]`` run 119 um on M2 and those into ``a_data_q[1]`` 102 um, while ``a_data_q[81]``'s run on M6 and
``a_data_q[82]``'s on M4. ``flow/slice/route_layers.tcl`` now sets the global router's
M2 and M3 capacity to zero in each band between the east partitions' edge and the east port field, where no cell
stands. These nets then take M4 to M7, and the detailed router follows the guides.

.. list-table::
   :header-rows: 1

   * - build 10's netlist, slow global route before repair
     - WNS (ps)
     - TNS (ps)
     - overflow
     - worst path
   * - build 10 as built
     - -92.8
     - -3,368
     - 7
     - ``u_egress.a_due_copy_q[2]`` to ``a_data_q[81]``
   * - relays
     - -95.4
     - -3,784
     - not read
     - ``u_check.mask_q[0]`` to ``a_data_q[83]``, through a relay
   * - relays, M2 and M3 closed
     - -54.5
     - -2,098
     - not read
     - not read
   * - M2 and M3 closed
     - -43.0
     - -1,838
     - 8
     - ``out_ready`` to ``u_egress.done_addr[1]``

After the stage's slew and hold repairs the closed layers read -68.2 ps (TNS -1,912 ps, hold +14.2 ps at SS)
against build 10's -83.5 ps (TNS -4,020 ps, hold -2.1 ps).

With M2 and M3 closed the next-beat word leaves the worst paths, and ``out_ready`` to ``done_addr`` leads (taken off
its enable in the RTL since). The port groups moved by up to 10 ps either way (east outputs -16.8 to -27.0 ps,
west inputs +15.5 to +6.6 ps), within what a new global route moves them. The relays are not kept.

Not run: the repaired global route with relays, detailed routing and extraction of either change. Build 11, which
merged the closed layers, was never built on its own; builds 12 to 14 are the first with them.
