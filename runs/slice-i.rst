Slice I: the wider top grid, the PLL band cleared, and one whole signoff run
===========================================================================

Run slice I takes the slice from the PDN stage to GDS on partition E's views, by ``make slice-final`` on 10 threads,
with the top grid of the IR study on run G, the final stage that removes the PLL band's obstructions, and the fixes
that run H's signoff asked for. Its RTL and netlist are run H's. Signoff then ran once, whole, on its layout.

Changes from run H
------------------

* The top grid: M8 1.5 um on a 5 um pitch, M9 2.0 um, M7 shifted to 1.05 um, and the PLL's grid on the die grid's
  strap positions (see Power grid in the floorplan).
* The final stage removes the 23 routing obstructions that close the PLL's pin band beside each lane, once the
  router is done. They exist in the database only, and run H's 32 router markers were spacing to them.
* The test-mode net is repaired with its case analysis lifted. The flow's view holds ``test_mode`` at 0, repair left
  the constant net alone, and in run H it ran 390 um from the south edge to the clock muxes with 1.2 ns of slew.
  Run H's record took those pins for the reset logic behind ``rst_n``. Four buffers now carry it.
* A delay line of seven buffers at the divider flop's clock pin puts it 450 ps ahead of the top's mean, and the CSR
  line shrank from 13 buffers to 7.
* Global route repairs slew with a 25% margin on slew and capacitance.
* Hold repair keeps a margin of 20 ps in place of 10 ps.
* The tree builder was given 20 um leaf clusters. This changed nothing: the register groups came out as
  in run H, to the tenth of a picosecond (206 groups from 497.8 to 575.4 ps, 170 balancing buffers).

The first start of the global-route stage also carried a setup repair after global route, bounded at 600 moves.
It ran past 1,030 iterations in 23 minutes on the ``out_ready`` paths and took setup from -231.6 to -202.6 ps but TNS
from -115.9 to -120.1 ns, so it was stopped and taken out, and the stage ran again as in run H.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS
   * - clock tree, repaired
     - 49,718
     - -168.0 ps
     - -105.6 ns
     - +19.2 ps (slow)
   * - shift-mode hold repair
     -
     -
     -
     - +17.4 ps (slow), +20.0 ps (fast)
   * - global route, repaired
     - 54,172
     - -222.1 ps
     - -103.1 ns
     - +10.7 ps (slow)
   * - global route, hold repaired at the fast corner
     - 54,549
     -
     -
     - +5.3 ps (fast)
   * - final, extracted
     - 54,549
     - -204.4 ps
     - -156.1 ns
     - -2.4 ps (slow), -0.2 ps (fast)

The router's nine passes took 1 h 56 min on 10 threads (run H: 2 h 14 min on 8). Violations after each pass:
20,272, 2,657, 1,756, 127, 65, 52, 52, 32 and 32, the last 32 all M5 spacing to the PLL band's obstructions, as in
run H. The final stage then removed the obstructions, and signoff's routing check finds no violation.

The routed stage reports of runs H and I wrote the slow corner's figures under the fast corner's name, and the fast
corner's report never ran. The partition's view script left the global ``corner`` at fast. Both reports of run I
were made again by hand on the final database after the fix, and are the figures above.

Signoff
-------

One whole run, ``signoff run signoff/pbuf_slice.toml -j 12``, from run I's checkout, with the pending list as it
stood for run H. The figures below are that run's.

.. list-table::
   :header-rows: 1

   * - check
     - run I
     - run H
   * - routing
     - no violation; fails only because the pending row for run H's markers had nothing left to cover
     - 32 markers at the PLL band
   * - ir
     - passes on VDD, VSS and AVDD; fails only because of its stale pending row
     - VDD 1.671%, VSS 3.140%
   * - slack, setup at SS
     - -204.4 ps (``in_data[475]`` to ``u_ingress.in_data_q``), 2,020 endpoints, TNS -150.7 ns
     - -192.6 ps, 1,757 endpoints, TNS -132.8 ns
   * - slack, output setup at SS
     - -139.6 ps (``out_data[37]``), 148 ports
     - -138.6 ps
   * - slack, hold
     - -2.4 ps at SS and -0.2 ps at FF (func); -37.2 ps at SS, -20.9 ps at TT and -10.2 ps at FF in shift mode, all
       on ``in_data`` into its port registers
     - -7.1 ps at FF (func), -13.7 ps at FF (shift)
   * - clocks
     - slew 114.7 ps at TT at 16 pins; the divider flop passes in shift mode
     - slew 109.7 ps at 37 pins; divider flop 0.63 ns early
   * - electrical
     - 130 pins over the slew limit at SS, worst 0.452 ns at a repeater (``wire3959/A``)
     - 255 pins, worst 1.205 ns on the test-mode net
   * - lvs, gatesim, bench, coverage, equiv, rtl, crossings, structure, grid, power, sdc and the rest
     - pass
     - pass

The DRC deck passed in the 296 of 1,480 windows that it drew (its 258 rules; markers of 17 rules that stock blocks
break too are not judged). Mutants caught 27 of 30 and 19 of 20 in control logic, and coverage reached 99.8% of lines
and 99.4% of branches. The run took 32 minutes on 12 workers. Its verdict was SIGNOFF FAIL: the rows for run H's
routing markers and IR drop had nothing left to cover, the lock was not compared (the checkout had no lock folder
beside it), and the slice had no recorded figures. With the pending list brought up to date, a second whole run
followed, with ``--record``: SIGNOFF OPEN, 26 checks passed, and slack, clocks and electrical open on their pending
rows (35 minutes).

The project's checks on run I: flat timing fails with setup -214.2 ps (func, slow) and hold -36.7 ps (slow, the
partitions' read data into ``u_check.beats``), -0.2 ps (func, fast) and -7.0 ps (shift, fast). Scan shift through the
40 chains with the capture in PLL reset, the four-state run, SLVT (0%), utilization (79.9%, channels 11.928 um), PLL
halo and the clock tree pass, and idle power is 8.1% of full load (3.920 of 48.195 mW of standard-cell power).

What failed or was not checked
------------------------------

Setup is still set by the port paths, which run I did not change. The flat hold misses are new: the check
registers' clocks arrive about 135 ps after the partitions' output registers' at the slow corner once both derates
apply, which the top's own hold repair, timed against the partition's Liberty view, does not see. The shift-mode
hold misses on ``in_data`` are new as well. None was repaired by ECO.
