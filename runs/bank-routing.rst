Partition clock tree and routing
================================

The partition was taken from its detailed placement to GDS for the first time, with the new stages ``6_cts``,
``7_route``, ``8_final`` and ``9_eco`` (``make bank-gds``), and then through signoff. Four runs decided the flow:
A, the first tree; B, the first routed database, judged by signoff; C, the rebuild with the faults of A and B
mended and the outline of RTL freeze, judged by signoff; and D, with denser M5 straps and an ECO stage for hold.

Clock tree
----------

The tree builder treats each register-level clock gate as a sink of the root gate's net, builds a subtree below every
gate, and balances the registers that the root gate drives directly with a chain of delay buffers. In run A every
register came out at 450 to 590 ps at the slow corner, and hold repair added over 11,000 buffers and still missed by
133 ps. Three causes were found in the paths:

- The SDC was read before the parasitics were estimated. The port budgets hang on the register nearest the mean
  clock arrival, which the SDC picks as it is read, and without wires it picked one 49 ps early at the fast corner,
  so every input port got 49 ps of false hold requirement. Every stage now estimates or reads parasitics first.
- The delay chain of the root gate's own registers was sized for the tree builder's estimate and came out 57 ps too
  long at the slow corner. ``trim_delay_chains`` (flow/common/clock_balance.tcl) removes buffers from such a chain
  until its registers' mean arrival is nearest that of the rest.
- The scan chains ran by location only, so neighbours on a chain sat on different gates' subtrees, and 2,400 of the
  hold endpoints were scan inputs. The chains now keep each gate's flops together.

With these and a hold margin of 6 ps the endpoints needing hold buffers fell from 4,597 to 2,140, and the buffers
from 7,750 to about 400 (run C: +2.1% of area in the hold step).

The register-level gates are clocked about 270 ps before the registers' mean arrival and the root gate about 440 ps
before it, so ``bank_act``, ``cmd_stage`` and ``cmd_correct``, which end at gate enables, missed by up to 136 ps
at their first budget of 35% and 60%. They now have 20% (Budgets, Clock gate enables).

Signoff of run B
----------------

Run B routed with no violations in the router's own count, but signoff found three faults of the flow:

- Equivalence failed on 2,701 registers and every bench run failed on the final netlist. The scan stitch had moved
  each ``scan_out`` port onto the last flop's output net and left the port's old buffer driving a net named like the
  port, which the netlist writer merges with the port, so the last flop of every chain was tied to the tie-off. A
  stitch of the floorplan database alone, with no placement, already failed equivalence on 13 registers; after the
  fix it passes. The port now keeps its buffer.
- The final stage extracted parasitics before writing the database, and extraction drops the router's patch wires:
  13,043 V1 enclosure and 1,067 corner spacing markers in DRC, and Min_Area markers on M2 to M5 in the routing check.
  The database and DEF are now written first.
- Setup missed by 44 ps at the slow corner after extraction on the SRAM write data, 45 ps worse than the global
  routes' estimate. Setup is repaired at global route with a 50 ps margin.

Signoff of run C
----------------

Run C passed 24 checks, LVS, equivalence, DRC and the netlist benches among them, and failed three:

- ``slack``: -2.7 ps at the slow corner on one endpoint (the write queue's head register into a column-parity
  SRAM's write data), and ``electrical``: 8 pins over the 320 ps slew limit at the slow corner. The new stage
  ``9_eco`` repairs both on the routed database with only the touched nets routed again (run C's ECO: +15.3 ps).
- ``ir``: 0.543% static drop on VDD against the partition's 0.5%, at the root group's delay chain in the middle of
  the partition. The M1 and M2 rails carry the current to the M5 straps, which were 5.4 um apart; they are now
  4.32 um apart (run D). The M6 straps and the supply pins are unchanged, so the slice's view of the partition's
  supplies is the same.

Run D's detailed routing came out with -6.3 ps of hold at the fast corner, so the ECO stage now repairs hold as well,
with both corners loaded (847 nets routed again, no router violation left).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run B
     - run C
     - run D
   * - cells after the tree, hold repaired
     - 23,698
     - 23,647
     - 23,647
   * - utilization after global route (cells and macros over the core)
     - 52.7% of 23,715 um2
     - 52.7% of 23,293 um2
     - 52.7% of 23,293 um2
   * - setup WNS after global route, slow
     - +0.4 ps
     - +17.5 ps
     - +18.9 ps
   * - setup WNS after extraction, slow
     - -44.2 ps
     - -2.7 ps (signoff); +15.3 ps after the ECO
     - -14.0 ps; +11.9 ps after the ECO
   * - hold WNS after extraction, fast
     - +5.5 ps
     - +2.3 ps (signoff); +2.3 ps after the ECO
     - -6.3 ps; +5.0 ps after the ECO
   * - router violations
     - 0
     - 0
     - 0

Utilization is the project's own check (``checks/layout/utilization.tcl``) on run D's ``9_eco.odb``: 52.79% of the
core with cells and macros, outline 131.112 x 182.79 um (1.394:1). The SLVT share is 0% (the flow maps to RVT and
LVT only). The clock tree report (``checks/layout/clock_tree.tcl``) gives register latencies of 447.6 to 532.1 ps
at the slow corner and 251.7 to 309.1 ps at the fast one, with the SRAMs 415.3 to 524.3 ps slow.

.. image:: bank-routing.png
   :width: 320

Run D after the ECO: beat SRAMs along the north, column-parity SRAMs below them, pins on the east edge.

Not checked here: flat timing with the slice, which is not routed; the partition's views were written from run D's
``9_eco`` database, one corner a session.

Partition E: the early port register
------------------------------------

Run D's signoff failed one clocks item::

    port_skew/func/SS/core_clk: 0.054063 ns (at most 0.04705), g_stage[0].beat_q[230]$_DFF_P_/CLK at 0.4109,
    mean 0.465; 1 of 2126 port registers over

That register sat on the level-3 net of its gated tree, beside the leaf buffers, rather than behind one of them.
The ECO stage now measures the slow-corner arrival of every port register (reached from a port through buffers and
inverters only) and puts up to three delay buffers ahead of the clock pin of any that is more than 35 ps early. It
found 2,071 port registers and delayed one, by one BUFx2, from 54.2 ps to 28.1 ps early (the stage's own figure). The
first try named the new cell and its net alike (``clkdelay7146``), which stopped the gate-level bench in signoff's
yosys; the net now has a name of its own.

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - run D
     - run E
   * - port skew, SS / TT / FF
     - 54.1 / 40.2 / 32.0 ps
     - 29.7 / 25.3 / 23.1 ps
   * - setup WNS, func, SS
     - +11.97 ps
     - +8.78 ps
   * - hold WNS, func, FF
     - +5.04 ps
     - +3.79 ps
   * - checks
     - 26 pass, clocks fails
     - 27 pass, SIGNOFF PASS

Setup lost 3.2 ps because the mean arrival rose 2.1 ps. Hold lost 1.25 ps on another path
(``w2_new_bit_q[4]`` to ``g_queue[0].entry_bit_q[4]``), whose clock trunk nets the ECO routed again differently.
The ECO's 6 ps hold margin gave 3.8 ps after extraction. The port-register search finds 2,071 registers where
signoff counts 2,126, so 55 port registers are not examined by it; none of the partition's 3,729 registers was more
than 35 ps early in this run. The scan shift check (8 chains) and the four-state check (RTL and partition
netlist) pass on run E.
