ECO stage on study N1's routed database
======================================

The slice's ECO stage had run only on run slice I's routed database, before the port fields, and its clock trim
only on a clock-tree database. Before the clean-checkout build reached it, the stage was run on a copy of study
N1's routed database (``8_route.odb``; N1's flow at commit 17a7d44 with the M6 obstructions drawn over the
partitions), with the final and ECO scripts of commit da2f86f run one after the other as the Makefile runs them, on
4 threads each.

First run: the scripts at commit da2f86f
----------------------------------------

.. list-table::
   :header-rows: 1

   * - session
     - time
     - result
   * - final (fill, extraction)
     - 45 s
     - 23 PLL-band and 3,692 M6 obstructions removed
   * - clock trim, fast then slow
     - 66 s, 95 s
     - 36 field groups measured; 14 moved by one or two delay buffers; worst field register +74.3 ps from the
       registers' mean at the slow corner before, +39.1 ps after (the new nets estimated)
   * - func, slow
     - 3.6 min
     - setup -156.7 ps (TNS -37.4 ns) to -58.2 ps (TNS -4.7 ns) on estimates, hold -24.0 to 0.0 ps, 94 to 10 slew
       pins; 1,119 cells added, resized or moved
   * - func, fast; shift, slow; shift, fast
     - 1 min each
     - hold -17.4, -13.9 and -10.5 ps to 0.0 ps
   * - route
     - 85 min (detailed route 5,015 s)
     - 1,206 cells and 2,314 nets changed; legalisation moved 292 cells, the farthest 109.0 um; 17,089 more nets
       within 0.5 um of a changed cell; 17,294 nets routed again; 227 router violations left
   * - check after extraction, func, slow
     - 40 s
     - FAIL, as it must: 3 figures worse than before the stage

.. code-block:: text

    figure                                   before        after
    slow_setup_wns_ps                        -153.8       -438.1  worse
    slow_setup_tns_ps                      -38416.2     -82186.5  worse
    slow_hold_wns_ps                          -20.6          0.0
    slow_max_slew_pins                         94.0         45.0
    slow_max_slew_worst_slack                -146.9       -305.3  worse

The worst path after the stage ran from ``out_ready`` through a BUFx16f (``wire30713``) that setup repair had put
over the east partition on the net from the channel's east field to the select copies in the south-east strip.
The route stage's legaliser, allowed 140 um in x and only 30 um in y, moved it 109 um west into the spine (to
228.7, 155.8 um), and the five XNOR gates 150 um away in the strip then took 293.7 ps. The timing sessions had
estimated every net at the cells' places before legalisation, so their -58.2 ps never existed on a legal layout.

Of the 227 router violations, 202 lie at the partitions' pin edges facing the spine (x about 131 and 231 um), 89
of them M6 spacing to the drawn obstructions, and 21 on M6 within 15 um of the slice's west edge; the route stage drew those with the cut-outs of commit 5f3cd04 around
wires that N1's route had laid with the narrower ones, so these do not judge the new cut-outs.

Second run: each session legalises its own changes
--------------------------------------------------

Commit 2860002 legalises inside each timing session, after each repair, the cells that it changed (with the
clock trim's delay buffers), holding every other cell, with a reach of 100 um in y so that a repeater over a
partition reaches the strip or the channel on its net's path; the nets of the moved cells are then estimated again
before the next repair and the session's figures. Slew and capacitance are repaired once more after hold. The
sessions were run again from the clock trim's database:

.. code-block:: text

    eco func slow, slew and capacitance: legalisation moved 108 of 125 changed cells, farthest 64.9 um
    eco func slow: setup repair took 120 s
    eco func slow, setup: legalisation moved 21 of 1306 changed cells, farthest 5.6 um
    eco func slow, slew and capacitance after setup: legalisation moved 10 of 1316 changed cells, farthest 44.4 um
    eco func after, slow: setup -84.2 ps (TNS -2651.9), hold 0.0 ps (TNS 0.0), slew 10 pins, cap 0 pins
    eco func fast, slew and capacitance after hold: legalisation moved 1 of 1379 changed cells, farthest 49.0 um
    eco func after, fast: setup 0.0 ps (TNS 0.0), hold 0.0 ps (TNS 0.0), slew 5 pins, cap 0 pins
    eco shift after, slow: setup 0.0 ps (TNS 0.0), hold 0.0 ps (TNS 0.0), slew 15 pins, cap 0 pins
    eco shift after, fast: setup 0.0 ps (TNS 0.0), hold 0.0 ps (TNS 0.0), slew 0 pins, cap 0 pins

The slow session's -84.2 ps is now an estimate on legal places. Its worst path is the same ``out_ready`` net to
the south-east strip's select copies: the XNOR at the strip end takes 164.9 ps behind 185 um of wire across the
partition, where no repeater can stand, and the copy's clock arrives 101 ps before the port budget's reference
register. The fast session's 5 slew pins are that net too (345 ps against 320 ps on the placement estimate, on the
platform's signal layers), a net whose extracted slew before the stage was within the limit. The sessions' own
check first stopped the flow on them; slew and capacitance figures on estimated nets are now reported there and
judged by the check after extraction, which still holds every figure.

The route session of the second run was not run here: it needs about 20 GB, and the clean-checkout build's
detailed route was running beside it. That build's ECO stage is its first test on a routed slice.

The same reach of 30 um in y stands in the global-route stage (``flow/slice/global_route.tcl``), where the
clean-checkout build's legalisation moved a repeater 45.7 um; it was left as it is so that the build in progress
keeps its global route.

Hand-off on this database
-------------------------

``make handoff`` was run to its end on the first run's ECO database, the first time on a slice with port fields.
The views read-back failed on 334 supply shapes on M1 and M2 in the written abstract: the port fields' row rails
reach the west and east edges, and the abstract writer makes their ends pin shapes. Commit 0d9ba3c keeps the supply
pins on M9 only, as the M8 stubs already were, and the layout read-back takes those rails' labels as it takes the
M8 stubs'. Then every read-back passed (timing in both modes at three corners, views, layout, copies), and ``make
handoff-bad`` failed on both damaged views as it must. The Liberty views took 3 to 4 minutes a corner on 3 threads;
the whole hand-off 7 minutes.
