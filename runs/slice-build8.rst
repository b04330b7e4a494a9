Build 8: the syndrome register, protected tree-stage hold repair and the egress false paths
==========================================================================================

Build 8 carries every change of probe C1 (the check register's syndrome register, the tree stage's fast hold
repairs kept off setup-critical nets), the ECO's stacked-repeater removal and slow-net split of build 7, and the
false paths into the egress A and B registers from the registers that form only the other register's word (commit
c378251, with the egress proof's new assertions).

How it was run
--------------

``make NUM_CORES=10 signoff`` in the main checkout at commit a2729ed, started at 14:09 with build 7's stages in the
``build`` folder: the RTL and SDC changes ran the slice from synthesis; the partition was taken as built and signed
off again. It had not reached its detailed route when this record was written, and the next ``make signoff``
resumes from its last finished stage.

Figures so far
--------------

.. list-table::
   :header-rows: 1

   * - stage, figure
     - probe C1
     - build 8
   * - synthesis, cells
     - 42,955
     - 42,955
   * - detailed placement, setup WNS and TNS at SS
     - -1.3 ps, -3.1 ps
     - 2.1 ps, 0.0 ps
   * - tree, setup WNS and TNS at SS after repair
     - -53.4 ps, -461.9 ps
     - -55.7 ps, -434.8 ps
   * - tree, hold buffers (slow, fast, shift slow, shift fast)
     - 150, 2,166, 24, 16
     - 170, 2,074, 17, 21
   * - global route, setup WNS and TNS at SS before repair
     - -88.4 ps, -5,669.8 ps
     - -106.6 ps, -9,584.7 ps

The global route's worst paths before repair are the egress registers' data selects: ``u_egress.select_q[3]``
(beat 3's syndrome select, one register for all 512 bits) into ``a_data_q[65]`` (-106.6 ps, a path into A from a
register of B's word, which the false paths do not yet name) and into ``b_data_q[65]`` (-97.3 ps), and
``u_check.mask_q[0]`` into ``a_data_q`` (-80.8 ps). Each select is one register driving 512 bits along the east
edge, where the data selects have sixteen copies.

Build 8 was stopped during its global route's slow session, to take two changes: the false paths into A and B now
also name the syndrome selects of the other register's beats (commit 3e70749; on build 8's tree database no path
is left from ``select_q[3]`` into A or from ``select_q[2]`` into B, while ``select_q[3]`` into B stays timed at
-53.1 ps), and the global route has no M7 capacity beside the partitions' pin edges (commit c5a9882, study P1).
Build 9 (commit c5a9882) was started from synthesis with ``make NUM_CORES=10 signoff`` at 15:24; the next ``make
signoff`` resumes from its last finished stage.

Build 9 reached its global route within the session: setup -1.1 ps (TNS -2.6 ps) at detailed placement, -41.0 ps
(TNS -405.8 ps) after the tree, and -105.1 ps (TNS -5,535.6 ps) at the global route's slow session before repair
(build 8: -106.6 ps, -9,584.7 ps), and -94.6 ps (TNS -3,518.2 ps, hold 17.8 ps) after that session's repair (probe
C1: -83.9 ps, -7,685.2 ps; build 5: -134.4 ps, -19,293.5 ps). Its fast session was running when the session ended.
