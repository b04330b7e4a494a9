Budgets
=======

The data-bank partition (``pbuf_bank``) is hardened once and placed four times, with its pin field facing the middle
of the spine. Every partition input is driven by a top register that stands beside the pin field, and every output
is captured by one, so a path that crosses the partition edge is split between the top's short hop at the pins and
the partition's own wiring. The budgets below give each side its share of the 941 ps core clock period. They are
written into ``constraints/pbuf_bank.sdc`` and held by the partition's signoff configuration.

Budgets
-------

Delays count from the partition's mean clock arrival at its registers (``at_mean_arrival``), so the tree's insertion
delay inside the partition does not enter the figures. Minimum delays are 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - ``func`` (``core_clk``, 941 ps)
     - ``shift`` (``scan_clk``, 10 ns)
   * - ``rst_n``, ``slot``, other ``cmd_*``, ``wr_data``
     - input
     - 60%, 565 ps
     - 60%, 6.0 ns
   * - ``bank_act``, ``cmd_stage``, ``cmd_correct``
     - input
     - 20%, 188 ps
     - 20%, 2.0 ns
   * - ``rd_data``, ``col_err``, ``wq_full``
     - output
     - 60%, 565 ps
     - 60%, 6.0 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input
     - 60%, 565 ps
     - 60%, 6.0 ns
   * - ``scan_out``
     - output
     - 60%, 565 ps
     - 60%, 6.0 ns

Each input is driven by a ``BUFx4_ASAP7_75t_R``, the clock pin included, and each output drives 5 fF, which is one
top register or buffer input with about 20 um of wire.

Derivation
----------

The top's part of an input path is a register beside the pin field and a short hop to the pin. At the slow corner an
``SDFHx1`` takes about 92 ps from clock to output, one buffer into the 5 fF load about 30 ps, and 20 um of wire a few
picoseconds. The two trees will not be balanced exactly, and we allow 30 ps of skew between the top's port registers
and the partition's mean, inside the port-register limit that signoff holds on ASAP7 (5% of the period or 30 ps,
whichever is larger, so 47 ps at 941 ps). With 5% OCV on top of that, the top needs about 160 ps, or 17% of the
period.

The partition's part was measured on the detailed placement with ``WQ_DEPTH`` 3 (run D of the placement record), with
ideal clocks, and includes the capturing register's setup time. With ``WQ_DEPTH`` 2 (run E) the worst input and output
paths have 115 and 72 ps to spare, against 27 and 40 ps below.

.. list-table::
   :header-rows: 1

   * - path
     - partition's part
   * - ``wr_data`` to the staging and correction registers
     - 130 ps
   * - ``cmd_*`` to the command registers
     - 146 ps
   * - ``bank_act`` to the root clock gate's enable check
     - 249 ps
   * - ``rst_n`` to the registers it resets (over 4,000 loads)
     - 321 ps
   * - read output register to ``rd_data``
     - 308 ps

The synchronous reset is the longest input, because it reaches every register of the partition through one buffer
tree. The read data is the longest output, because the placer puts the read output registers between the beat SRAMs
and the pins.

With the 28 ps setup uncertainty, both sides of the longest path together need about 160 + 321 = 481 ps of the
913 ps that remain, which leaves about 430 ps. We leave most of it with the top, because the top is placed later and
its wires are less known: the ingress broadcast and the check stage, which gathers 2,048 bits from four pin fields,
share the middle of the spine. The outside therefore gets 60% (565 ps) and the partition 40% (376 ps, or 348 ps
after uncertainty). The partition met these at placement with 27 ps to spare on its inputs (the reset) and 40 ps on
its outputs.

The reset and the read data are the tight ones. A later stage that moves the read output registers further from the
pin field, or lengthens the reset tree, has to buy the time back inside the partition, not with a larger budget.

Clock gate enables
~~~~~~~~~~~~~~~~~~

Three inputs end at a clock gate's enable check rather than at a register: ``bank_act`` at the root gate, and
``cmd_stage`` and ``cmd_correct`` at the gates of the staging and correction registers. A gate's clock pin is
reached before the registers it feeds by the part of the tree below it. On the partition's clock tree (run
"partition clock tree") the root gate is clocked about 77 ps after the ``clk`` pin and the register-level gates
about 250 ps after it, while the registers' mean arrival is about 520 ps at the slow corner. Counted from that
mean, as every budget is, the check at a register-level gate therefore closes about 270 ps early, and the one at
the root gate about 440 ps early, on top of the gate's own setup time of 60 to 80 ps.

At 35%, the first figure we planned for ``bank_act``, the root gate missed by 136 ps and the staging gates by
66 ps after global routing. These three inputs therefore get 20% (188 ps). The top launches each from a register
beside the pin field, which takes about 160 ps at the slow corner, so 20% is what the top can deliver and
leaves the partition 941 - 188 - 440 - 28 - 60 = 225 ps for the root gate's enable logic.

Scan shift
~~~~~~~~~~

In ``shift`` the same shares are taken of the 10 ns scan clock. The slice's own test ports have 4 ns each way, so a
scan input that passes through the top's wiring reaches the partition well inside 6 ns, and the partition's last
scan flop drives ``scan_out`` with 4 ns to spare for the top's wiring to its port.

What is not covered
-------------------

These figures come from one placement with ideal clocks, before the clock tree and routing. They are to be checked
again after the partition's clock tree is built (the root gate's check above rests on an estimate of the insertion
delay) and against the top's first placement. Hold has no budget of its own beyond the 0 ps minimum, which is
pessimistic at both edges because each top register adds at least its clock-to-output delay.
