Integration notes
=================

The slice (``pbuf_slice``) is one hard block, placed once per 400G port and 64 times on the chip. It holds four
copies of the data-bank partition, 30 SRAMs and its own PLL, which makes the 1.0625 GHz core clock from a 156.25 MHz
reference. Ingress and read requests enter on the west edge and egress leaves on the east edge. AXI4-Lite, status,
clocking and resets are on the north edge, and test is on the south edge. What the slice does at its ports is given in
the Interface specification, and the sizes below are derived in the Slice floorplan.

Placing the slice
-----------------

The outline is 362.232 x 393.66 um (1.09:1 tall) and was fixed at RTL freeze. Two columns of two partitions stand
either side of a spine of top logic about 100 um wide, with a channel of about 12 um between the two partitions of a
column and a strip of about 8 um along the north and south edges. The slice is placed R0, the orientation for which
its views and its bump map are written.

The partitions route on M1 to M6. The top routes its signals on M2 to M7 and crosses the partitions on M7 only. M8
and M9 carry power. The abstract obstructs M1 to M8 over the whole slice, and M9 everywhere but on the supply straps,
so the chip routes no signal across the slice and meets its pins at the edges.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - where
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[511:0]``, ``in_addr[7:0]``, ``rd_valid``, ``rd_ready``, ``rd_addr[7:0]``
     - 532
     - M4, M6
     - the south strip, the channel and the north strip
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[511:0]``, ``out_last``, ``out_error``
     - 516
     - M4, M6
     - the same three bands
   * - north
     - ``s_axi_*`` (106 pins), ``s_axi_aresetn``, ``irq``, ``pll_locked``, ``ref_clk``, ``pll_rst``,
       ``pll_cfg[11:0]``, ``rst_n``, ``csr_clk_out``
     - 125
     - M5, M7
     - over the spine, from about x = 134 to 228 um, except about 166 to 196 um beside the PLL
   * - south
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 83
     - M5, M7
     - over the spine, from about x = 134 to 228 um

The partitions fill the west and east edges but for the channel and the two strips, so the west and east pins lie in
those three bands, each kept 0.5 um clear of the partitions. Pins go in bus order with the lowest bits to the south,
whole groups to a band, and each band's pins are spread evenly over its M4 and M6 tracks (0.072 x 0.024 um on M4,
0.072 x 0.032 um on M6, on the die edge). The west inputs go in 16-bit groups with a fixed count for each band. The
east outputs go in 32-bit groups, each band taking about its share of the 911 tracks, which gives the split below
for this outline.

.. list-table::
   :header-rows: 1

   * - band
     - y (um, about)
     - west
     - east
   * - south strip
     - 0.5 to 7.5
     - ``in_data[143:0]`` (144)
     - ``out_data[159:0]`` (160)
   * - channel
     - 191.3 to 202.3
     - ``in_data[255:144]``, the handshakes and addresses of both ports, ``in_data[367:256]`` (244)
     - ``out_data[255:160]``, ``out_valid``, ``out_ready``, ``out_last``, ``out_error``, ``out_data[383:256]`` (228)
   * - north strip
     - 386 to 393.2
     - ``in_data[511:368]`` (144)
     - ``out_data[511:384]`` (128)

The north and south pins are ordered by the pin placer, at least one track apart, and stay 2 um inside the spine's
rows. On the north edge they also keep 2 um clear of the PLL's halo. There are 1,256 signal pins in all.

Keep-outs
~~~~~~~~~

The PLL (``core_pll``, 18 x 22 um, R0) is centred on the spine at its north end, with its 4 um halo against the north
strip, so ``ref_clk`` has a short route from its pin. The halo is a placement blockage all round. A routing
obstruction on M1 to M7 covers the macro and its north, east and west halo, and the south halo stays open as the band
in which the PLL's own nets reach its pins. The chip sees both inside the abstract's obstructions, and no ``VDD`` or
``VSS`` bump lands within 1 um of the halo.

Power grid and bumps
--------------------

The slice is fed only by bumps on its own M9 straps, and it expects no chip grid over it. M9 straps 2.0 um wide run
north to south on a 10 um pitch, ``VDD`` centred at x = 2.5 + 10k um and ``VSS`` at x = 7.5 + 10k um. Below them M8
straps 1.5 um wide on a 5 um pitch and M7 straps 0.544 um wide on a 10.88 um pitch carry the current down to the
partitions' M6 pins and to the spine's own M5 and M6 grid. The abstract gives each supply its M9 straps as its pins
and none on M8.

.. list-table::
   :header-rows: 1

   * - net
     - bump centres (um, from the lower left corner)
     - bumps
   * - ``VDD``
     - (22.5 + 50i, 35 + 50j), without the one at (172.5, 385) over the PLL
     - 55
   * - ``VSS``
     - (47.5 + 50i, 10 + 50j), without the one at (197.5, 360) beside the PLL's halo
     - 55
   * - ``AVDD``
     - over the PLL on its ``AVDD`` M9 strap at x = 182.5, fed at y = 362.5 and 372.5
     - 1

Each bump has a 16 um pad. ``flow/slice/bumps.py`` prints the map for the outline, and the signoff configuration of
the slice holds it. Static IR drop is at most 2% per rail from bump to cell at 0.70 V, shared as 0.5% inside each
partition and 1.5% at the top. Any drop above the bumps, in the package and the chip's distribution, is the chip's
own and is not included. In signoff, build 5 (the release) read 1.23% on ``VDD``, 1.65% on ``VSS`` and 0.29% on
``AVDD`` against the top's 1.5%, with the macro power estimates below and the earlier bump rows (both rails' rows
from their columns' offsets, 22.5 and 47.5 um); ``VSS`` was over, worst at 59.4, 387.18 um in the north strip's
west port field, 46 um north of the last ``VSS`` row. With the rows above, signoff's IR check on study E2's
database read 1.25% on ``VDD`` and 1.56% on ``VSS`` (study B1), where the same check with the earlier rows read 1.23%
and 1.64%. ``VSS`` is still over, now worst at 59.45, 197.1 um, the east end of the west channel's port field, where
the earlier rows had a ``VSS`` bump 12 um away and still read 10.3 mV: the channel field's own grid (two M6 strap
pairs in its 12 um, tied to M7 every 10.88 um) is the open cause. The standard-cell power of the slice at full load was 47.261 mW
at the typical corner with the testbench's workload activity, and 4.222 mW when idle, 8.9% (build 5, ``check-power``;
run slice I read 48.195 and 3.920 mW).

PLL supply
----------

The PLL has its own supply net ``AVDD`` at core voltage, with ground on ``VSS``. It draws about 4 mW (estimate), about
5.7 mA. ``AVDD`` is held to the top's 1.5% static drop, so the path from its bump to the PLL's pins may have at most
about 1.8 ohm. The chip must bring ``AVDD`` to that one bump from a supply kept apart from ``VDD``. Inside the slice
``AVDD`` has M8 and M9 straps of its own over the PLL, which drop onto the PLL's M7 supply pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - use
   * - ``ref_clk``
     - north, input
     - 6.4 ns (156.25 MHz)
     - reference of the PLL, and nothing else
   * - ``core_clk``
     - none, from the PLL through the clock mux
     - 941 ps
     - every datapath register and SRAM
   * - ``csr_clk_out``
     - north, output
     - 1.882 ns
     - the CSR clock (core clock divided by two), forwarded to the AXI4-Lite master
   * - ``scan_clk``
     - south, input
     - 10 ns (100 MHz)
     - every register in test mode

``ref_clk`` is asynchronous to every other clock. The AXI4-Lite master must be clocked from ``csr_clk_out``, because
the north-edge budgets count from that pin. ``csr_clk_out`` runs whenever the core clock does, so it stops while the
PLL is held in reset or unlocked, and so does the master's clock. After lock it can stay high for up to four core
cycles before it toggles. In test mode it carries ``scan_clk``.

The core clock never leaves the slice, and the west and east budgets count from its mean arrival at the slice's
registers. The chip must therefore clock the upstream pipeline and the egress neighbour in line with that arrival
(Design review, R15). The hand-off SDC names the register nearest the mean at the slow corner as the reference of each
budget. The port registers' clock arrival is held within 5% of the period (47 ps) of that mean (Specification, Clock
plan).

The PLL's lock is reported on ``pll_locked`` and in STATUS.PLL_LOCKED, both in the CSR domain. ``pll_locked`` falls
asynchronously when the PLL loses lock and rises two CSR cycles after lock returns. A loss of lock stops the core and
CSR clocks and acts as a core reset until lock returns. Every stored cell is then lost, and the zero sweep runs again.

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
     - the PLL. Lock falls, and with it the core reset is asserted.
   * - ``rst_n``
     - low
     - 16 core cycles (15.1 ns), with the PLL locked
     - ingress, scheduler, partitions, queues, scrubber, egress, error counters, LAST_ERR and IRQ_STATUS, then every
       stored cell by the zero sweep
   * - ``s_axi_aresetn``
     - low
     - 8 CSR cycles (15.1 ns)
     - the AXI4-Lite handshakes and the configuration registers

``pll_rst`` goes straight to the PLL. The two logic resets are asserted asynchronously and released synchronously
inside the slice, so the chip has only to meet the minimum lengths. The logic runs again from the fifth edge of its
own clock after the reset rises (Interface, Resets). ``in_ready``, ``rd_ready``, ``out_valid`` and the AXI4-Lite
handshake outputs fall as soon as a reset of the logic behind them is asserted, also with the clocks stopped by the
PLL, and stay low until that logic is ready again, so no port accepts a transfer then. Their fall is asynchronous,
so a neighbour may still see a transfer in the cycle in which the reset is asserted, and the slice discards it with
the rest of the traffic in flight.

``pll_cfg`` is static. It must be stable while ``pll_rst`` is high, and the PLL takes it when ``pll_rst`` falls. Both
come from the chip's reference-clock domain. At power-up the order is as follows.

1. Hold ``pll_rst`` high for at least 25.6 ns with ``ref_clk`` running and ``pll_cfg`` stable.
2. Release ``pll_rst``. The PLL locks (102.4 ns in the behavioural model), the core clock and ``csr_clk_out`` start,
   and ``pll_locked`` rises two CSR cycles after lock.
3. ``rst_n`` and ``s_axi_aresetn`` may be released at any time. The core reset is held inside until lock and ends
   five core cycles after it. The CSR reset needs ``csr_clk_out`` running to end.
4. After the core reset the zero sweep takes 1,024 core cycles (0.96 us). When it ends, ``in_ready`` and ``rd_ready``
   rise and STATUS.INIT_DONE reads 1.

From ``pll_rst`` falling to ready takes about 1.07 us, most of it the sweep.

Port budgets
------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and for hold at the fast corner as well, with a
setup uncertainty of 28 ps (PLL jitter included) and a hold uncertainty of 8 ps. Each budget below is the part of the
path outside the slice. Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints, and every output drives
5 fF unless the table gives another load.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - delay each way
     - counts from
     - output load
   * - ingress and read requests (``func``)
     - ``in_valid``, ``in_data``, ``in_addr``, ``rd_valid``, ``rd_addr``
     - ``in_ready``, ``rd_ready``
     - 380 ps
     - mean core-clock arrival
     - 3 fF
   * - egress (``func``)
     - ``out_ready``
     - ``out_valid``, ``out_data``, ``out_last``, ``out_error``
     - 470 ps
     - mean core-clock arrival
     - 10 fF
   * - AXI4-Lite and status (``func``)
     - ``s_axi_*`` inputs
     - ``s_axi_*`` outputs, ``irq``, ``pll_locked``
     - 940 ps
     - ``csr_clk_out``
     - 10 fF
   * - PLL control (``func``)
     - ``pll_cfg``, ``pll_rst``
     -
     - 3.2 ns
     - ``ref_clk``
     -
   * - resets (``func``)
     - ``rst_n``, ``s_axi_aresetn``
     -
     - asynchronous
     -
     -
   * - scan (``shift``)
     - ``scan_in``, ``scan_en``
     - ``scan_out``
     - 4 ns
     - mean ``scan_clk`` arrival
     - 10 fF
   * - tester (``shift``)
     - the functional inputs, ``rst_n``, ``s_axi_aresetn``, ``pll_cfg``, ``pll_rst``
     - the functional outputs
     - 4 ns
     - mean ``scan_clk`` arrival
     -

The minimum delay is 0 ps on every port, so the slice meets hold with nothing outside its pins. A neighbour that
drives a slice input must have its data at the pin within the input delay of the reference edge, its clock skew to
that edge included, and must not change it before that edge. A neighbour that captures a slice output has the output
delay for its wire, skew and setup, and may need no hold time after the edge. Every input is captured by a register
and every output leaves from one, and no path runs from one port to another, except the asynchronous assertion of
``rst_n``, ``s_axi_aresetn`` and (through the PLL's lock) ``pll_rst``, which takes the handshake outputs low through
the reset synchronisers (the registers behind ``in_ready``, ``rd_ready`` and ``out_valid`` are cleared, and the
AXI4-Lite handshake outputs are gated with the CSR reset's clear). That fall is not timed and can come at any time
against a neighbour's clock, so a neighbour's capture register can go metastable in that cycle, and the transfer
belongs to the traffic that the reset discards, except an AXI4-Lite write presented at the first CSR edge after the
assertion, which can still take effect (Interface, Resets). The egress outputs come from one of two registers through
a select that is itself a register, so they may glitch within the cycle and must be sampled on the clock.

Scan
----

Full scan uses 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to 7 are the top's, and chains
8(p + 1) to 8(p + 1) + 7 run through partition p.

.. list-table::
   :header-rows: 1

   * - chains
     - length (flops)
     - from
   * - 0 to 7 (top)
     - 1,220 each, 9,760 scan flops in the top
     - run slice G's scan check (record Slice G: clock tree, routing and GDS)
   * - 8 to 39 (eight per partition)
     - 464 each
     - run E of the partition's placement (record Placement of the partition)

The plan gave about 1,150 and 470 (Specification, Scan). The top's chains set the shift time, 1,220 cycles or about
12.2 us per load at 100 MHz on run slice G, and the lengths follow the flop count of each build.

In functional operation ``test_mode`` and ``scan_en`` must be held low. For test, ``test_mode`` is held high, which
selects ``scan_clk`` in place of the core clock and bypasses the divider, so every register shifts and captures on
``scan_clk``. ``scan_en`` high shifts. It is also the test enable of every clock gate, and it is timed with its own
4 ns budget in the ``shift`` mode together with shift and capture. The tester holds the PLL in reset
(``pll_rst`` high), so ``pll_locked`` reads 0. In test mode ``rst_n`` alone drives the core, CSR and divider resets,
past their synchronisers and without delay, so the tester controls every reset with ``rst_n``, and
``s_axi_aresetn`` and the PLL lock have no effect. Registers with an asynchronous clear have no scan twin in ASAP7 and
are not on the chains: the flops of the four synchronisers' chains, the registers behind ``in_ready`` and
``rd_ready``, and the two valid selects of ``out_valid``. The divider flop is not on them
either. The scan shift simulation with a capture in PLL reset passes on run slice I (``check-scan-slice``), which had
the earlier reset structure.

Estimates
---------

The figures below are estimates, and so is every figure computed from them.

* The SRAMs have typical-only Liberty views, derated by 10% in timing, which turns the 218 ps access time into 240 ps
  and the 50 ps setup into 55 ps. Every timing figure on a path through an SRAM rests on them.
* The PLL's LEF and Liberty were written from the clocking team's data sheet, and the figures that the sheet does not
  give (pin shapes, pin capacitance, the ``LOCK`` arc, jitter inside the 28 ps uncertainty) are assumed. The PLL's
  delays are derated by 10%. Its lock time of 102.4 ns is the behavioural model's, so the 1.07 us from ``pll_rst``
  falling to ready is an estimate too.
* The macro power is taken as 3 mW per 256x128 SRAM and 2 mW per 64x256 SRAM, 80 mW on ``VDD`` for the slice, and
  4 mW on ``AVDD`` for the PLL. The IR figures above rest on them.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff`` from the slice's final database (the ECO stage's, which
``make signoff`` builds) and the partition's views. It stops if one of them is missing, and it writes the hand-off
note, with the source database, the commit and every read-back line, only once every view has been read back by a
tool that consumes it.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - read back
   * - ``gds/pbuf_slice.gds``
     - layout with the partitions' layout merged in. The SRAM and PLL cells are empty, since the kit has no SRAM
       layout and the PLL is a black box.
     - KLayout: one top cell on the LEF outline, every LEF pin labelled inside its shape and no other label, no
       empty cell but the SRAMs and the PLL, and the partition cell equal to the partition's own GDS
   * - ``lef/pbuf_slice.lef``
     - outline, signal pins by edge on M4 to M7, ``VDD``, ``VSS`` and ``AVDD`` on the M9 straps, M1 to M8 obstructed
       whole and M9 but for the straps
     - every pin checked on its edge and layers as the abstract is written, then read by OpenROAD and held to the
       netlist's ports, and by KLayout against the GDS
   * - ``lib/pbuf_slice_{slow,typical,fast}.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), functional mode, each written in a session of its
       own
     - read by OpenROAD's timer, with every netlist port a pin of its direction
   * - ``netlist/pbuf_slice.v``
     - without fill, decap and tap cells, the partitions as ``pbuf_bank`` and the PLL as ``core_pll``
     - read by OpenSTA with each SPEF and SDC below
   * - ``spef/pbuf_slice_{slow,typical,fast}.spef``
     - the extracted parasitics. The kit has one extraction corner, so the three files are the same.
     - OpenSTA, one mode and corner a session, failing on any warning, with every loaded driver annotated and a
       constrained path for setup and hold
   * - ``sdc/pbuf_slice_{func,shift}.sdc``
     - the constraints of each mode as OpenSTA reads them on the routed slice, each budget naming its reference
       register
     - as the SPEF
   * - ``pll/``
     - LEF and Liberty (SS, TT, FF) of ``core_pll``
     - compared with their sources and read by OpenROAD
   * - ``budgets/``
     - the partition's signoff configuration, its limits and its SDC (Budgets)
     - compared with their sources, and the configuration parsed as TOML

``make handoff-bad`` must see the layout read-back fail on a GDS cut short and on a LEF without ``out_last``. The
views were built, and every read-back passed, on run slice I's routed database, on study N1's ECO database, and on
build 5's, the release (10 min 45 s on 3 threads). On N1 the views read-back first failed on 334 supply shapes on M1
and M2 in the abstract, the ends of the port fields' row rails at the west and east edges; the abstract now gives the
supplies on M9 only.

The slice Liberty carries the pins, their capacitances and the arcs of ``ref_clk``, but no arcs on the data ports.
The core and CSR clocks start inside the slice, at the PLL and the divider, and the timing-model writer gives arcs
only against a clock that enters at a port. Until that changes, the ports are timed with the netlist, SPEF and SDC,
or against the budgets above.

Open items
----------

The slice is not signed off. The README gives the sign-off verdict of both levels in its opening and its Status
section, and ``signoff/pending`` lists every open miss with its latest figure and cause. Neither is repeated here,
since both change with each run. Beyond those, three items concern the chip:

* the alignment of the neighbours' clock with the slice's core clock (Design review, R15),
* the PLL's real lock time, supply current and pin data, which are to come from the clocking team's sheet,
* arcs on the data ports in the slice Liberty.
