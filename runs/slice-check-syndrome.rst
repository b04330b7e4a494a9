Probe C1: the check register's syndrome register, and protected hold repair in the tree stage
==============================================================================================

Study E2's second setup class, the check register to the egress A and B registers (-112.7 ps at SS, 259
endpoints), ran from ``u_check.beats`` through three XNOR levels (the row syndrome, about 190 ps at SS), the
reconstruct XOR and the word select, then 190 um to the east strip fields. Flat timing of study E2 gave the
partitions' read data into the check register 310.8 ps of setup slack and the row-parity store's read data 412.3
ps, so the syndrome can be formed ahead of the register at no cost in latency. Commit 3b18ef1 registers the row
syndrome in place of the row-parity word (design review R38 to R40; ``make proof`` shows the outputs unchanged).

Build 7's global route then showed hold cells of the tree stage on setup-critical nets: an HB4xp67 (120 ps at SS)
on ``u_sched.cmd_addr[0]`` ahead of the write-data select (-105.2 ps at ``u_ingress.wr_data``) and another (124
ps) on the configuration path to ``u_scrub.written_q`` (-97.8 ps). The tree stage's fast sessions in both modes
repaired hold with no regard for the slow session's setup. Commit ffacd3a gives them the protection that the global
route's fast session has (the slow session's nets with under 100 ps of setup slack held dont_touch, all four delay
cells).

How it was run
--------------

A clone at commit ffacd3a, its ``build`` folder started with the partition's stages, ``make NUM_CORES=4
slice-global-route``: synthesis and every slice stage to the global route. Study E2's (build 5's) reports of the
same stages are the reference; build 7's global route repeated build 5's.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage, figure
     - build 5
     - probe C1
   * - synthesis, cells (chip area)
     - 42,184 (15,263.6 um2)
     - 42,955 (15,434.8 um2)
   * - detailed placement, setup WNS and TNS at SS
     - -38.5 ps, -1,021.1 ps
     - -1.3 ps, -3.1 ps
   * - detailed placement, buffers
     - 9,875
     - 8,661
   * - tree, setup WNS and TNS at SS after repair
     - -49.2 ps, -1,679.3 ps
     - -53.4 ps, -461.9 ps
   * - tree, hold buffers (slow, fast, shift slow, shift fast)
     - 321, 2,421, 7, 7
     - 150, 2,166, 24, 16
   * - global route, setup WNS and TNS at SS before repair
     - -157.7 ps, -23,141.5 ps
     - -88.4 ps, -5,669.8 ps
   * - global route, setup WNS and TNS at SS after repair
     - -134.4 ps, -19,293.5 ps
     - -83.9 ps, -7,685.2 ps
   * - global route, cells
     - 56,200
     - 55,339

At placement the check register's class is gone; the worst path is ``out_ready`` to a select copy. At the global
route's slow session the worst paths after repair are ``u_csr.cfg_inject_arm`` to ``u_sched.cmd_inject`` (-83.9
ps, behind three HB4xp67 of the tree stage's slow session, whose hold repair is still unprotected), a row-parity
store write (-58.0 ps), B's word into A and A's into B through the shared next-beat word (-56.0 ps, paths that
never load, see below) and an output (-46.3 ps, ``u_egress.sel_q[6]`` to ``out_data[202]``). The first comes from
the tree: the scheduler's injection registers (``u_sched.cmd_inj_bit``) are clocked at 773.6 ps at SS, about 200 ps
after the registers' mean, so the configuration registers clocked by ``csr_clk`` at 556.5 ps missed hold into them by
up to 94.3 ps before the tree stage's slow-session repair, whose delay cells on ``cfg_inject_arm``'s net then cost
the setup into ``u_sched.cmd_inject``.

R38 read on the global route's slow database (before its repairs) with placement-estimated parasitics at SS:
the worst setup into the syndrome register has 132.7 ps (``u_check.syndrome[476]``), into the beat registers
283.9 ps, and the worst hold into either 69.9 ps; the check register's worst path to A has 180.0 ps of setup (study
E2, routed: -112.7 ps).

What is not done
----------------

The false paths into A and B from the registers that form only the other register's word (B's data select copies
into A, A's copies and the check register into B) are written on a branch of their own with the egress proof's new
assertions, and not yet built. The tree stage's slow-session hold repair is not protected.
