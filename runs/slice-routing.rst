Slice G: clock tree, routing and GDS
====================================

Run slice G takes the slice from synthesis to GDS on the views of partition E. It is the first slice run past
global route. Its clock-tree stage was run four times before this one, and each of those ended at the tree report.
What they showed decided the stage as it now stands.

Clock gates and port enables
----------------------------

The first tree, on the slice as frozen, missed setup by 577 ps at the enable of a clock gate::

    out_ready (in)                                  1554.2
    u_egress.u_data_gate.u_icg_clone_1/ENA          2118.9
    u_egress.u_data_gate.u_icg_clone_1/CLK  clock network delay  704.8   (registers at 907 ps)

A gate's enable is checked at the gate's own clock pin, which its subtree puts ahead of its registers. The egress
serialiser's gates took ``out_ready``, which arrives 470 ps into the cycle from the east edge, and the ingress port
register's gate took ``in_valid``, 380 ps into the cycle from the west edge. Two steps followed:

* The RTL was changed (the one change after freeze, with this report as its reason). The serialiser's gates open on
  registered state alone, ``out_ready`` only selects the ``out_data`` register's load, and the ingress port register
  loads whenever ``in_ready`` is high. The bench passes on the new RTL (16 of 16 items, coverage and mutants pass in
  signoff).
* The clock-tree stage splits each gate that drives only registers into clones of at most 64 registers (161
  clones), so that a gate's clock pin stands less than one subtree ahead of its registers.

Register groups
---------------

After the tree builder, the register groups (the registers behind each gate, and the ungated ones) arrived between
671 and 837 ps at the slow corner. Each group earlier than the 90th percentile gets delay buffers at its gate's
clock pin, all groups in one round, four rounds at most: 196 buffers, after which the gated groups lie 23 ps
before to 80 ps after the top's mean. Two tries did worse and were dropped:

* The tree builder puts chains of 18 delay buffers (about 400 ps) on its branches when it balances its gate tree
  against its register tree. With them taken out, the groups spread from 417 to 848 ps, the batch balance put in
  2,030 buffers, and after legalisation the top's registers were at 1,279 ps. The chains stay.
* A first batch balance measured each group against the moving mean and did not settle in three rounds.

The delay lines of the SRAMs now start at the SRAM's clock pin rather than at the centre of the macro, which had put
an 80 um wire into the first buffer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS
   * - tree built, before repair
     - 50,722
     - -233.7 ps
     - -215.9 ns
     - -81.7 ps (slow)
   * - setup and hold repair at the slow corner
     - 50,722
     - -188.6 ps
     - -202.9 ns
     - +9.8 ps (slow)
   * - hold repair at the fast corner
     - 53,509
     -
     -
     - +9.8 ps (fast)
   * - global route, repaired (slow session)
     - 53,646
     - -193.7 ps
     - -249.8 ns
     - -14.0 ps (slow)
   * - global route, hold repaired (fast session)
     - 54,175
     -
     -
     - -6.7 ps before repair (fast)

At the slow corner the top's registers have a mean arrival of 836 ps and the partition clock pins 427 ps, with
404.8 ps of insertion in the partition's view, so the partitions' registers sit 4.6 ps before the top's. The CSR
registers are 17.6 ps before the core registers.

Where setup fails
-----------------

After the tree's repair, 2,553 endpoints missed setup at the slow corner. The largest groups:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - ``u_egress.out_data[*]`` (from ``out_ready``)
     - 512
     - -171.7 ps
   * - ``u_ingress.wr_data[*]``
     - 503
     - -132.8 ps
   * - ``u_rowpar.u_store.acc_q[*]``
     - 483
     - -115.9 ps
   * - row-parity SRAM write data
     - 436
     - -125.3 ps
   * - ``u_ingress.g_parity[*].word_q[*]``, ``parity_acc_q[*]``
     - 309
     - -96.7 ps
   * - ``u_ingress.in_data_q[*]`` (from ``in_data``)
     - 125
     - -152.3 ps

Two causes stand behind most of them. The top's clock has about 840 ps of insertion at the slow corner, of which only
the PLL, the mux and the trunk (about 230 ps) are common to two registers in different groups, so the 5% derates
cost each path about 80 ps, against 32 ps of reconvergence credit. The port budgets count from a reference register
and carry its derated latency as well. The second cause is the select nets that fan out to 512 registers
(``correct_target``, ``parity_head_q``), whose buffer trees were left with 30 fF on a BUFx2 and 180 ps slews. The
``out_ready`` path itself spends 137 ps on the port's own wire (41 fF from the east edge to the spine) before any
logic.

Setup repair at global route was tried and cut: it made about 480 moves in 13 minutes (TNS -233.6 ns to -116.9 ns)
without ending, so in run G setup stays as the tree stage repaired it. The next steps are a top tree with less
insertion (an own trunk to the gate groups in place of the tree builder's balancing chains), a setup repair that
is given the time it needs, and buffer trees sized for the 512-way selects.

Global route
------------

Global route leaves 106 units of overflow, all at the PLL's pin-access band: the gcells along the band's edges,
which the band's obstructions cover only in part, count as closed, and the PLL's own nets (``pll_rst``,
``pll_cfg[0]``) jog through them. The incremental router stops on such overflow (GRT-0232), so every repair is
followed by a whole new global route with the overflow allowed, and the detailed router, which sees the true shapes,
takes it from there.

Detailed route
--------------

The router's first pass over the slice left 40,334 violations and its second was at 25,376 after 40 minutes,
most of them end-of-line keep-outs, shorts and spacing on M6 and M7 (iteration 0: 7,761 eolKeepOut and 3,657
shorts on M6, 4,134 eolKeepOut and 1,478 shorts on M7, 1,356 Rect Only on M6). That run was stopped as not
converging within the session. The stage now bounds the router's passes (ROUTE_END_ITERATION, 1 in run G), and run
G's route ended with 20,761 router violations and no antenna violation (the kit has no antenna rules) after
64 minutes on 8 threads. Their cause on M6 and M7, where the partitions' pins and the spine's straps meet the top's
signal routes, is the first thing to find before the router is given its full passes again.

Final stage and what was not run
--------------------------------

The final stage placed 110,747 fill cells of both thresholds and wrote the database, DEF, netlist and SPEF. The
GDS was streamed from the final DEF with the kit's cells and partition E's layout merged (132 MB, no orphan cells;
the SRAMs and the PLL stay empty cells, as allowed by name). Not run on run G: signoff past lock, design, bench, coverage and
mutants (every layout check of the slice), flat timing across both levels, and the slice's own checks (scan, four-state,
PLL halo, SLVT share, utilization, clock tree, idle power). Run G was placed and given its tree on views of the
partition that differ from run E's final views in two clock-tree arcs by 0.4 ps (the ECO's net name was fixed
after the slice had started), and its stages from global route on were run by their scripts outside make.

Trials of the top tree on run G's placement, outside the flow, point to the next structure: the row-parity root gate
cloned beside each of its gates and SRAMs, the trunk buffer held beside the mux, the trunk's loads split into an
early net for those clones and a two-buffer main net, the ungated registers behind BUFx4 groups of 64, and the tree
builder run on those nets only (``-clk_nets``). That gave a group spread of 61 ps straight out of the tree, against
166 ps with the stage as it stands, and put the partition pins at about 300 ps, so the top's registers would sit near
700 ps.

Signoff and the project's checks on run G
-----------------------------------------

After the session that built it, run G's layout went through signoff in two runs of its own, on a checkout of the
commit that made it: every layout, logic and timing check in one (``--only``, 16 minutes on 6 cores), and the DRC
deck in the other (75 minutes on 3 cores, 296 of the die's 1,480 windows). The function checks had passed on the RTL
before. Neither run is a sign-off, and the figures are run G's alone.

.. list-table::
   :header-rows: 1

   * - check
     - result on run G
   * - size, placement, equiv, rtl, grid, parasitics, corners, power, macros, constrained, sdc, exceptions, levels
     - pass
   * - structure
     - 15 constant outputs and 15 unread inputs of the AXI4-Lite port were not listed (the register map leaves
       those bits unused); they are now listed with their reason
   * - crossings
     - the PLL lock's entries named a net that the layout netlist does not have (``pll_lock`` for ``u_pll.LOCK``);
       now named by the PLL pin
   * - routing
     - 22,847 violations of the technology LEF's rules, most of them at the partitions' M6 pins, and 1,628 shorts
   * - drc
     - 16 rules fail in the windows checked, 2,864 of them ``M6 may not bend`` at the same pins
   * - lvs
     - 378 shorts between nets (no other item fails)
   * - slack
     - setup -217.3 ps at SS (``out_ready`` to ``u_egress.out_data``, 2,859 endpoints), hold -11.5 ps at SS
       (``in_data`` to ``in_data_q``); in shift mode removal -167.4 ps at SS (``rst_n`` to the core reset
       synchroniser) and hold -86.8 ps at SS (AXI4-Lite inputs to the CSR registers)
   * - clocks
     - clock slew 133.9 ps at TT at 8 pins (limit 60), and the divider flop 0.70 ns before the scan clock's mean
       in shift mode (limit 0.5 ns)
   * - electrical
     - 277 pins over the slew limit at SS, worst 997 ps on the ``rst_n`` net, which met logic with no buffer, as did
       27 more inputs (the PLL's configuration, the resets, AXI4-Lite controls)
   * - ir
     - VDD 1.67% at ``u_bank_2``, VSS 3.14% at the PLL (limit 1.5%); the AVDD feed points lay beyond the end of
       the PLL grid's M9 strap and could not be judged

Of the project's own checks, run on run G's database and netlists with ``make`` and the check variables pointed at
copies of them:

.. list-table::
   :header-rows: 1

   * - check
     - result on run G
   * - scan shift (``check-scan-slice``)
     - pass: 40 chains, 9,760 scan flops, and the capture with the PLL in reset
   * - four-state (``check-four-state-slice``)
     - pass: 1,886 samples of 13 control outputs, none unknown
   * - idle power (``check-power``)
     - pass: idle 4.37 mW against 49.02 mW at full load, 8.9% (limit 15%)
   * - SLVT share, utilization, PLL halo, clock tree
     - pass: 0% SLVT; slice 1.087:1 tall at 79.9%, channels 11.976 um; no cell in the halo and only the PLL's 16
       nets in its band; partition clock pins at 382 to 461 ps (SS) with up to 485 ps of slew
   * - flat timing (``check-flat-timing``)
     - fail: setup -240.9 ps (func, slow), hold -18.0 ps (func, slow), -13.3 ps (func, fast), -154.2 ps (shift,
       slow) and -74.2 ps (shift, fast)

The cause of the router's M6 and M7 violations is the partitions' M6 pins. Placed to put its M4 pins on the die's
tracks, an upright partition had its M6 pins 48 nm off the M6 tracks and a flipped one 8 nm off, so each access to
them bent or shorted at the partition's edge (18,271 of the router's 18,383 markers on M6, V6 and M7 lie within
0.2 um of the two pin edges).
The kit's tracks start 12 nm up on M4 and 16 nm up on M6, so no single track grid serves the pins of an upright and
a flipped copy at once.

.. image:: slice-routing.png
   :width: 360

Run G after the final stage: the four partitions in two columns, the spine between them with the PLL at its north
end and the row-parity SRAMs at both ends, the ingress and egress buses in the middle channels and the north and
south strips.
