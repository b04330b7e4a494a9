Trial F1: registers of their own for out_valid, out_last and out_error
=======================================================================

On build 9's sign-off the three control outputs missed setup by up to 52.7 ps at SS: their A and B flags and the
select copy that chooses between them have other loads in the spine, so the port-register placement leaves them
there, about 120 um from the pins (``u_egress.b_error_q`` at 180, 230 um, then 77 ps of unbuffered wire into the
channel's east field). Commit 3d88062 gave each of the three ports a register of its own beside its pin, loaded with
the port's next value from the next-value terms of the flags; a review (design review R45 to R49) found no functional
fault and flagged ``out_ready``'s new path into them as the open risk. Commit 205c271 took ``out_ready`` off
``done_addr``'s enables.

The branch with both, with study S1's closed M2 and M3 along the east bands, was synthesised, placed and globally
routed with ``make NUM_CORES=4 build/slice/7_global_route_slow.odb`` in a separate checkout (commit e042f05), against
study S1's run of build 10's netlist with the same layers.

.. list-table::
   :header-rows: 1

   * - slow global route before repair
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - build 10's netlist, M2 and M3 closed (study S1)
     - -43.0
     - -1,838
     - ``out_ready`` to ``u_egress.done_addr[1]``
   * - port flag registers and ``done_addr``, M2 and M3 closed
     - -203.7
     - -7,530
     - ``out_ready`` to ``u_egress.sel_q[2]``

``transfer`` is formed from ``out_valid`` and ``out_ready``. With the port registers, the valid in it became the
select of the spine's flags, and synthesis merged that select and the AND into one OA211x2, which the placer put in
the spine at 182.8, 230.0 um. ``out_ready`` then ran 167 um from its pin at 362.2, 196.0 um to its first buffer
(111.5 ps, 44.7 fF), and ``transfer`` came back to the east fields through four buffers:

::

    470.0 1093.1 v input external delay
    111.5 1204.6 v out_ready (in)
     62.9 1267.6 v wire5929/Y (BUFx16f_ASAP7_75t_L)
     80.9 1348.4 v _68310_/Y (OA211x2_ASAP7_75t_L)
     47.3 1395.7 v rebuffer21567/Y (BUFx12f_ASAP7_75t_L)
     75.1 1470.9 v place16208/Y (BUFx12f_ASAP7_75t_L)
     25.3 1496.2 v place16207/Y (BUFx16f_ASAP7_75t_L)
     27.8 1524.0 v rebuffer21740/Y (BUFx16f_ASAP7_75t_L)
     90.6 1614.5 ^ _68341_/Y (XNOR2x2_ASAP7_75t_L)
     24.1 1638.6 ^ _68342_/Y (AND2x2_ASAP7_75t_L)
                            -203.7   slack (VIOLATED)

Forming ``transfer`` from the port register instead would keep its gate at the pin, but the port registers' next
values depend on ``transfer`` through the spine's flags, so ``out_ready`` would then cross to the spine and back
within its 471 ps. A port register whose two candidate next values (with and without a transfer) are formed in the
spine a cycle ahead, with ``transfer`` choosing at the register, as the ``b_load`` copies do, would avoid both. It
was written later on a branch that is not in this repository, and was neither reviewed nor placed. Build 10 met
output setup on the three ports (its output setup misses were on 4 ``out_data`` ports), so that form was not taken
further.

The port flag registers are taken out again; ``done_addr`` loaded in every cycle stays. The output setup of the
three ports stays open. Not run: the repaired global route and anything later of this trial.
