Build 7: the global route's protected hold repair, routed
=========================================================

Build 7 is the first slice routed with the global route's fast session that leaves the slow session's
setup-critical nets alone and takes all four delay cells (commit b52d559, probe G7), and the first whose ECO
removes stacked repeaters (commit 95671f1, study E3) and splits nets with many loads that still miss the slew
limit (commit ebc0eff, for study E2's ``scan_en`` branch to the egress hold gate's clones).

How it was run
--------------

``make NUM_CORES=10 signoff`` in the main checkout at commit 5f5f900, its ``build`` folder holding build 5's
stages. The stamps chose the stages: the partition (unchanged) was taken as built and signed off again (SIGNOFF
PASS, 29 checks), and the slice ran from its global route. The ECO scripts were committed while the route ran
(95671f1, a0b452b, ebc0eff) and the ECO stage ran them; the ECO stamps still hold 5f5f900's, so the next ``make``
runs the ECO again.

Global route
------------

The slow session repeated build 5's figures (setup -157.7 ps before its repairs, -134.4 ps and TNS -19.29 ns after,
hold 17.2 ps; 22,098 nets with under 100 ps of setup slack). The fast session repeated probe G7's: 57,365 cells,
setup 178.8 ps and hold -7.1 ps at FF after its repair, and 19 congested gcells in its last global route (13 at x
120 to 130 um, 1 at 170 um, 5 at 230 to 240 um), none at the west edge.

Detailed route
--------------

Nine passes on 10 threads in 53 minutes (peak 23.5 GB): 16,316, 2,263, 1,459, 400, 370, 345, 341, 334 and 301
violations (build 5: 16,298 to 284).

ECO timing sessions (estimates)
-------------------------------

The sessions' own figures, on placement estimates of the nets that they change and the extraction of the rest:

.. list-table::
   :header-rows: 1

   * - session
     - study E2 (build 5's routed database)
     - build 7
   * - func, slow, before
     - setup -255.9 ps (TNS -85.3 ns), 134 slew pins
     - setup -160.3 ps (TNS -28.1 ns), 123 slew pins
   * - func, slow, after
     - setup -154.0 ps (TNS -4.5 ns), 27 slew pins
     - setup -68.5 ps (TNS -0.43 ns), 10 slew pins
   * - func, fast, after
     - hold -13.4 ps, 8 endpoints left for their setup
     - hold 0.0 ps, none left
   * - shift, slow, after
     -
     - hold 0.0 ps (before: -5.4 ps)
   * - shift, fast, after
     - hold -13.4 ps, 8 left
     - hold 0.0 ps (before: -10.2 ps, TNS -641.6 ps), none left

The slow session's first legalisation removed 10 stacked buffers from 5 chains, and its last slew step split one
net. Its worst paths after repair: ``u_check.beats[1970]`` to ``u_egress.a_error_q`` (-68.5 ps, the nonzero
syndrome into the error flag), ``u_check.mask_q[0]`` to ``u_egress.b_data_q[414]`` (-34.4 ps, a path into B
that never loads, see probe C1's record) and to ``a_data_q[414]`` (-31.7 ps), and ``out_ready`` to
``u_egress.done_addr`` (-25.3 ps). Before repair the worst were ``rd_addr[1]`` to ``u_sched.rd_fifo_q[0][1]``
(-160.3 ps), ``u_sched.cmd_addr[0]`` to ``u_ingress.wr_data[277]`` (-124.6 ps, behind the tree stage's
HB4xp67) and ``u_egress.a_valid_q`` to ``a_data_q[8]`` (-123.9 ps).

What failed
-----------

The ECO's route ran out of memory: at 12 minutes into its first optimisation pass (23.5 GB) the kernel killed it,
together with a second slice route that had been started beside it in another checkout (probe C1's, 17.3 GB).
``make signoff`` then went on with the slice's sign-off and the project's checks on the ECO databases of study E2,
which were still in the build folder; those runs were stopped and their results are not build 7's. The target
now skips the slice's sign-off and the checks when the slice's flow fails. Build 7 has no extracted figures after
its ECO and no sign-off verdict; two slice routes do not fit beside each other on this machine's 47 GB.

The routed database before the ECO is in ``runs/slice-build7-routing.png`` (drawn by ``flow/common/picture.tcl``
from ``6_final.odb``).
