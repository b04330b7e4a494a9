Integration notes
=================

The slice (``pbuf_slice``) is one hard block of about 352 x 382 um, placed once per 400G port, 64 times on the chip.
It holds four copies of the data-bank partition, 30 SRAMs and its own PLL, which makes the 1.0625 GHz core clock from
the 156.25 MHz reference. Signals route on M1 to M7, and M8 and M9 carry power only. This page gives what the chip
team needs to place, feed, clock, reset and test it. The behaviour at the ports is in the Interface specification.

Placing the slice
-----------------

The slice is placed in its own orientation (R0), which its pin edges assume. Ingress and read requests abut the
upstream pipeline on the west edge, and egress leaves on the east edge across a channel. AXI4-Lite, status, clocking
and resets are on the north edge, and test on the south edge.

The slice uses every layer up to M9, so the chip routes no signal over it. The PLL sits at the north end of the
spine, about midway across the slice, and the ``AVDD`` bump is right above it.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - budget (func)
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[511:0]``, ``in_addr[7:0]``, ``rd_valid``, ``rd_ready``, ``rd_addr[7:0]``
     - 532
     - M4, M6
     - 380 ps input and output delay
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[511:0]``, ``out_last``, ``out_error``
     - 516
     - M4, M6
     - 470 ps output and input delay
   * - north
     - ``s_axi_*`` (106 pins), ``s_axi_aresetn``, ``irq``, ``pll_locked``
     - 109
     - M5, M7
     - 940 ps each way against ``csr_clk_out``
   * - north
     - ``ref_clk``, ``pll_rst``, ``pll_cfg[11:0]``, ``rst_n``, ``csr_clk_out``
     - 16
     - M5, M7
     - asynchronous or static
   * - south
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 83
     - M5, M7
     - 4 ns each way in shift

The west and east pins lie only in the rows of the 12 um channel between the partitions and of the 8 um strips along
the north and south edges, since the partitions fill the rest of those edges. Minimum delays are 0 ps on every port.
Every port is driven from or captured by a register, and there is no path from one port to another. The egress
outputs come from one of two registers through a registered select, so they may glitch within the cycle and must be
sampled on the clock.

Clocks
------

The reference ``ref_clk`` goes only to the PLL and is asynchronous to everything else. The core clock never leaves
the slice. The CSR clock (core clock divided by two) is forwarded on ``csr_clk_out``, and the AXI4-Lite master must
be clocked from it, because the north-edge budgets count from that pin. ``csr_clk_out`` stops while the PLL is in
reset or unlocked, and so does the master's clock.

The ingress, read-request and egress budgets count from the mean core-clock arrival at the slice's port registers.
The slice has no core-clock output, so the chip must give the west and east neighbours a clock aligned with that
arrival, for example by clocking them from this slice's clock domain or by a deskewed source (Design review, R15).
The timing views report the arrival with the other figures.

``scan_clk`` (100 MHz) replaces the core clock through the clock mux while ``test_mode`` is high, and the divider is
bypassed then, so the whole slice shifts on ``scan_clk``.

Resets and their order
----------------------

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - minimum length
     - what it clears
   * - ``pll_rst``
     - high
     - 4 ``ref_clk`` cycles (25.6 ns)
     - the PLL. Lock falls and holds the core reset.
   * - ``rst_n``
     - low
     - 16 core cycles, with the PLL locked
     - the datapath, queues, scrubber, error counters, then every stored cell by the zero sweep
   * - ``s_axi_aresetn``
     - low
     - 8 CSR cycles
     - the AXI4-Lite handshakes and configuration registers

Every reset is asserted asynchronously, and the two logic resets are released synchronously inside the slice, so the
chip only has to meet the minimum lengths. At power-up the order is:

1. Hold ``pll_rst`` high with ``pll_cfg`` static, for at least 25.6 ns with ``ref_clk`` running.
2. Release ``pll_rst``. The PLL locks (102.4 ns in the behavioural model, the clocking team's sheet gives the real
   figure), the core clock and ``csr_clk_out`` start, and ``pll_locked`` rises.
3. ``rst_n`` and ``s_axi_aresetn`` may be released at any time. The core reset is held inside until lock. The CSR
   reset needs ``csr_clk_out`` running to be released.
4. After the core reset ends, the zero sweep takes 1,024 core cycles (0.96 us). ``in_ready`` and ``rd_ready`` rise
   and STATUS.INIT_DONE reads 1 when it ends.

From ``pll_rst`` falling to ready takes about 1.07 us. A loss of lock acts as a core reset until lock returns, and
the sweep then runs again.

PLL supply
----------

The PLL has its own supply net ``AVDD`` at core voltage, fed from a dedicated bump directly above it at the north end
of the spine, with ground on ``VSS``. It draws about 4 mW (estimate). ``AVDD`` is held to the same 1.5% static drop as
the top's other rails, so the path from its bump to the PLL's pins has at most about 1.8 ohm. The chip must route
``AVDD`` to that bump only and keep it apart from ``VDD``.

Power grid and bumps
--------------------

The slice's grid is M8 and M9 straps fed by ``VDD`` and ``VSS`` bumps on a 50 um pitch for each net, about 50 bumps
per net over the slice. Static IR drop is at most 2% per rail from bump to cell, shared as 0.5% inside each partition
and 1.5% at the top. Any drop above the bumps (package and chip distribution) is the chip's own and is not included.
The macro estimates are 3 mW per 256x128 SRAM and 2 mW per 64x256, 80 mW on ``VDD`` for the slice. The
standard-cell power comes from the sustained workload run once the netlist exists.

Scan
----

Full scan uses 40 chains, eight at the top (chains 0 to 7) and eight in each partition p (chains 8(p + 1) to 8(p + 1) + 7), on
``scan_in[39:0]`` and ``scan_out[39:0]``. The chains are about 470 flops long in a partition and about 1,150 at the
top, so a load takes about 11.5 us at 100 MHz. Test mode needs ``test_mode`` high, ``scan_clk`` running and
``scan_en`` high for shift. Clock gates take ``scan_en`` as their test enable. In test mode the core, CSR and divider
resets all follow ``rst_n`` alone, past their synchronisers and without delay, so the tester controls every reset
with ``rst_n``. The CSR reset then ignores ``s_axi_aresetn``, and none of the three waits for PLL lock. Only the lock
synchroniser keeps its clear by lock low.

Timing views and budgets
------------------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS and LEF of the slice
     - outline, pins by edge, obstructions on M1 to M8, M9 obstructed but for the supply straps that the bumps land on
     - built by ``make handoff`` from the final databases and read back (KLayout against the LEF)
   * - Liberty of the slice
     - slow, typical and fast corners, each written in a session of its own
     - built, but with no arcs on the data ports: the writer gives arcs only against a clock that enters at a port,
       and the core and CSR clocks start inside the slice at the PLL and the divider. Until that is solved the ports
       are timed from the netlist, SPEF and SDC, or against the budgets below
   * - netlist, SPEF, SDC
     - final netlist, extracted parasitics for each corner, constraints of modes ``func`` and ``shift``
     - built and read back by OpenSTA, one mode and corner a session
   * - partition budgets
     - the partition's signoff configuration, limits and SDC (Budgets)
     - copied into the hand-off
   * - PLL views
     - LEF and Liberty of ``core_pll`` written from the clocking team's sheet, with a note of every figure taken from
       the sheet and every one assumed
     - copied into the hand-off with its note

The timing targets are the slow corner (SS, 0.63 V, 100 C) with 5% OCV for setup, and the fast corner as well for
hold, with a setup uncertainty of 28 ps (PLL jitter included) and a hold uncertainty of 8 ps.

What is not delivered yet
-------------------------

The partition signs off. The slice is routed (run slice I) but not signed off, and its flow has changed since that run,
so the views that ``make handoff`` builds today come from a database that misses setup and hold (README, Status).
The slice is not signed off until both levels and flat timing pass. Open items that touch the chip are
the clock alignment of the west and east neighbours (Design review, R15), the PLL's real lock time and supply current
from the clocking team's sheet, and the final bump map, which follows from the first power-grid run.
