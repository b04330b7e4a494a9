Build 6: protected hold repair in the global route's fast session
=================================================================

Build 6 took the protected hold repair of study E2's ECO (flow/slice/hold_protect.tcl) one stage earlier, into
the global route's fast session, and gave the global route's legaliser the ECO's reach of 100 um in y (both in
commit 2311f38). In clean-checkout build 5 that session had put an HB4xp67 on ``out_ready``'s buffered net, ahead
of every select copy (the 41 ps BUFx4 on study E2's worst path, after the ECO's setup repair resized it).

How it was run
--------------

A clone at commit 2311f38, its ``build`` folder started with build 5's partition and slice stages, so that every
stage up to the clock tree was taken as built by its inputs' content. ``make NUM_CORES=8 slice-final`` ran the
global route's two sessions; ``make NUM_CORES=12 slice-eco`` then ran the detailed route, the final stage and the
ECO's four timing sessions, and was stopped before the ECO's route.

Global route
------------

The slow session equalled build 5's figure for figure (setup -157.7 ps before its repairs, -134.4 ps after, the
same endpoint slacks file): the legaliser's farthest move was 45.7 um with either reach, at the same wire length.

.. list-table::
   :header-rows: 1

   * - fast session
     - build 5
     - build 6
   * - nets held dont_touch (under 100 ps of setup)
     - none
     - 22,098
   * - hold at FF after its repair
     - -6.9 ps
     - -5.3 ps
   * - cells
     - 57,381
     - 57,434
   * - congested gcells in its last global route
     - 17
     - 630, 528 of them within 12 um of the west edge
   * - hold cells within 10 um of the west edge (routed database)
     - 750 HB4xp67
     - 426 HB2xp67 and 332 HB4xp67

Within the west channel's field (x under 20 um, y 190 to 203 um) both databases hold the same cells and nets (649
and 650 cells, 869 and 870 nets, 89.0 and 84.1 um2), and ``in_data`` pins and their first cells stand as close as in
build 5 (for example ``in_data[149]``: pin at y 191.6 um, its hold cell at 194.4 um). The overflow is the global
router's: in_data nets of the field take gcells over the west partitions at y 157 to 231 um, whose capacity is 0. Why
the HB2xp67 field congests the router and the HB4xp67 field did not is not read yet.

Detailed route
--------------

Nine passes, on 12 threads: 21,742, 4,470, 2,722, 1,341, 1,248, 1,216, 1,175, 1,153 and 1,105 violations (build 5,
on 10 threads: 16,298 to 284). Of the 1,105, 557 lie within 10 um of the west edge (shorts of in_data nets with the
M6 obstructions over the west partitions), 480 at the partitions' pin edges and 68 elsewhere; build 5 had none at
the west edge, 225 at the pin edges.

ECO timing sessions (estimates)
-------------------------------

.. list-table::
   :header-rows: 1

   * - session
     - study E2 (build 5's routed database)
     - build 6
   * - func, slow, before
     - setup -255.9 ps (TNS -85.3 ns), 134 slew pins
     - setup -171.6 ps (TNS -30.6 ns), hold -2.9 ps, 131 slew pins
   * - func, slow, after
     - setup -154.0 ps (TNS -4.5 ns), 27 slew pins
     - setup -137.7 ps (TNS -5.6 ns), 12 slew pins
   * - func, fast, after
     - hold -13.4 ps (TNS -61.5), 8 endpoints left for their setup
     - hold -6.0 ps (TNS -37.3), 6 left
   * - shift, fast, after
     - hold -13.4 ps (TNS -61.5), 8 left
     - hold -4.9 ps (TNS -14.4), 5 left

Probe G7: all four delay cells
------------------------------

The fast session alone, again from build 6's slow-session database (equal to build 5's), with the same 22,098
nets held dont_touch but all four delay cells let in, and the legaliser reach of 30 um in y (4 threads, 56 min):

.. list-table::
   :header-rows: 1

   * - fast session
     - build 5
     - build 6
     - probe G7
   * - congested gcells in its last global route
     - 17
     - 630 (528 at the west edge)
     - 19 (none at the west edge)
   * - hold cells within 10 um of the west edge
     - 750 HB4xp67
     - 426 HB2xp67, 332 HB4xp67
     - 750 HB4xp67
   * - hold at FF after its repair
     - -6.9 ps
     - -5.3 ps
     - -7.1 ps
   * - cells
     - 57,381
     - 57,434
     - 57,365
   * - loads of ``out_ready``'s buffered net
     - an HB4xp67 hold cell among them
     - no hold cell
     - no hold cell

So the congestion came with the smaller delay cells at the west pin field, not with the protection. The global
route's fast session now holds the setup-critical nets and keeps all four cells (commit b52d559,
``repair_hold_protected_all_cells`` in ``flow/slice/hold_protect.tcl``); its detailed route, ECO and signoff have
not run yet.

Verdict
-------

Timing came out better at every step that was measured, and the routing worse: the detailed route's 557 new
violations at the west edge would have gone into the ECO's route and signoff. The global route stage went back to
build 5's (commit 809865b), so that the flow keeps the route that signoff reads clean at the west edge; the ECO keeps
its protected hold repair. The ECO's route, extraction and signoff were not run on build 6. Probe G7 above then
judged the protected repair with all four delay cells at the global route's congestion report, and the flow took
it.
