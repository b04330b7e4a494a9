Study H1: hold misses left for setup, repaired on their own branch
==================================================================

Every ECO session at the fast corner leaves alone the hold endpoints whose slow setup cannot pay for a delay, and
holds the slow view's setup-critical nets (under 100 ps) dont_touch while it repairs the rest. On build 9's routed
database that left -15.8 ps of hold (TNS -88.6 ps) in the func fast session and the same in the shift fast one,
on three groups of endpoints: the parity store's write data (``u_rowpar.u_store.u_parity_1.u_mem/wd_in``), the
egress event address (``u_egress.done_addr``) and two bits of ``u_rowpar.addr_q``.

In the first two the hold path and the setup path meet only near the endpoint. ``done_addr`` takes its hold from
``b_addr_q`` and its setup from ``out_ready`` through the enable, and the write data its hold from the store's
``acc_q`` word and its setup from the write selects. ``u_rowpar.addr_q`` has over 300 ps of slow setup, but the net
into its D pin is shared with setup-critical loads, so the protected repair could not touch it, and the unbounded
repair kept adding buffers elsewhere for no gain (the global route's fast session ended at -1.314 ps on it after
153 buffers).

The ECO's fast and shift sessions now end with a pass of their own (``repair_hold_branches`` in
``flow/slice/hold_protect.tcl``). For each hold miss left, it walks the path back from the endpoint and puts one
HB1xp67 or HB2xp67 on the latest input pin whose net is not in the slow view's critical list, or on the endpoint's
own pin where the endpoint has 100 ps of slow setup or more, since that cell delays no other load.

.. list-table::
   :header-rows: 1

   * - func fast session on build 9's ``9_1_eco_func_slow.odb``
     - hold WNS
     - hold TNS
     - branch cells
   * - build 9's own session
     - -15.8 ps
     - -88.6 ps
     - none
   * - branch pass, net rule only
     - -5.2 ps
     - -8.7 ps
     - 6
   * - branch pass with the endpoint rule
     - 0.0 ps
     - 0.0 ps
     - 8

The shift sessions run after the first version on top of it ended at -5.2 ps (TNS -8.7 ps), on the same two
``addr_q`` bits, against build 9's -15.8 ps. The slow-corner cost of each cell is bounded by the rule (an HB2xp67
takes about 60 ps at SS on a pin with at least 100 ps), but no routed database with these cells has been
extracted yet: the ECO route and the sign-off of a build with them are still to come (build 10).
