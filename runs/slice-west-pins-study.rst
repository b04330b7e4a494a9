Study P2: routing markers at the west channel's input pins
==========================================================

Study E2's routing check left 18 markers at x 3.97 to 5.76 um, y 194.69 to 197.15 um, in the west channel's port
field. None is at a pin (x 0 to 0.072 um) or a tap: they lie a few um in, where the port buffers at each pin and
the first delay cell of each hold chain fill the first 5 um of the channel's 36 rows to 84 to 101%. Signoff's
routing check run on that box alone gave 0 markers on E2's routed database before the ECO (``6_final.odb``) and
exactly these 18 after it (``9_eco.odb``). The ECO's shift-mode hold repair had put 90 HB2xp67 and one BUFx2 into
the window; legalisation set them on the east face of the pile (the 4 to 5 um column from 89% to 97% full, 5 to 6
um from 70% to 93%), and the ECO's route rerouted the 10 nets of the markers inside it.

.. list-table::
   :header-rows: 1

   * - cause
     - markers
   * - two nets landing on one M2 track at a cell abutment (an HB4xp67 output pin off the M3 grid)
     - 10
   * - rerouted wires crossing the pile: an M2 short over a new hold cell's output, and six on M4 at x 3.97 to
       4.46 um on the tracks of the ``in_data[248]`` and ``[249]`` pins
     - 7
   * - spacing to the M3 pad of a VDD strap's via stack
     - 1

A copy of the window routed from scratch, with the cells where the ECO put them, left 0 markers; emulations of the
ECO's partial reroute left 0 to 2, so the copy does not reproduce the 18 and cannot rank fixes. Padding the new
cells made it worse (11). The fix that follows from the cause, placing each new hold cell on a port-field input at
its load rather than at the port before the ECO's legalisation, was made afterwards (see below).
Nearly all of these shift-mode repairs were on ``u_ingress.in_data_q[*]/D``; whether shift mode's budgets there
are right was not read.

The fix: delay cells on port nets moved to their registers
-----------------------------------------------------------

Each ECO session's legalisation (``legalise_changes`` in ``flow/slice/eco_figures.tcl``) now takes every delay
cell that the session added on an input port's net and moves it to the end of that port's chain of delay and
buffer cells, ahead of the register that the chain feeds, then places it on the register's far side from the
port before legalising. The chain keeps its delay; the pile keeps its cells and its wiring, and the route stage
reroutes two short nets a port (commit 90ccfc1).

It was run on build 7's ECO databases (its func database ``9_1_eco_func.odb`` and the func slow session's setup
files), with the shift sessions at both corners on 4 threads:

.. list-table::
   :header-rows: 1

   * - shift sessions on build 7's func database
     - new delay cells on port nets
     - of them at x under 10 um
     - x of the new cells
     - hold after (fast)
   * - before the change (build 7's own fast session)
     - 128 added in all, 125 on input ports
     - 116
     - 0 to 11 um, most 4 to 9 um
     - 0.0 ps
   * - with the change
     - 127 (4 slow, 123 fast), each moved to its chain's end
     - 4 (beside registers that stand at x 6.4 to 7.5 um)
     - 7 to 55 um, each beside its ``in_data_q`` register
     - 0.0 ps (TNS 0), setup with no miss, 0 slew pins at the fast corner

The sessions' log lines: ``eco shift fast, hold: 123 new delay cells on input port nets placed at their
registers, 123 of them moved to the end of their port's delay chain`` and ``legalisation moved 128 of 1557
changed cells, farthest 3.0 um``. Whether the ECO route then leaves the west channel's field clean is shown only
by a routed slice with this stage (build 9, whose ECO runs with it); it was not routed on build 7.
