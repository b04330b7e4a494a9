First placement of the slice
============================

The top was synthesised from the full RTL with the partitions as black boxes, floorplanned on the partition's
131.3 x 185.8 um outline, and taken through global placement at 941 ps, scan stitching, electrical repair,
detailed placement and one round of setup repair (``make slice BANK_VIEWS=build/slice/dev``). The partition had no
abstract of its own yet, so both runs used a development LEF and Liberty of it made from its pin list and outline
(pins on the east edge in the southern 60 um on M4 and M6, power pins on M6, 210 ps clock to output and 60 ps setup
at the slow corner). Every figure on paths into or out of the partitions rests on that stand-in and is an estimate,
and so is every figure through the SRAMs, whose views are typical only.

Synthesis gave 41,286 cells (9,750 flops), 2.4 times the planned 17,000, with 14,968 um2 of cells and macros.
After scan, repair and detailed placement the top holds about 47,000 cells in 7,550 um2, which fills 26% of the
spine's rows.

Pin bands
---------

Run A let the pin placer put the west and east pins anywhere in the three bands where they can reach the edge.
It filled every M4 and M6 track of the channel first (229 and 172 pins) and put the rest in the strips, so the
channel had no free horizontal track left on those layers. Run B spreads the pins evenly over every track of the
three bands, in bus order with the handshakes in the middle of the channel, and takes 58% of the 914 tracks on the
west edge and 56% on the east. Global routing found no overflow in either run, at a 0.25 layer adjustment.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS legal / repaired (ps)
     - TNS repaired (ps)
     - hold (ps)
     - west inputs / east outputs (ps)
     - into / out of partitions (ps)
     - overflow
     - wire (um)
   * - A: pin placer
     - 46,321
     - -339.8 / -71.1
     - -205.1
     - 13.6
     - 0.4 / 1.9
     - 148.4 / 389.9
     - 0
     - 1,169,330
   * - B: pins spread
     - 46,949
     - -420.4 / -91.8
     - -101.1
     - 16.0
     - 6.1 / 0.6
     - 149.8 / 383.2
     - 0
     - 1,251,236

Run B is kept. It costs 7% more wire, because a third of each bus now reaches the spine through the strips, but
port slack is no worse and the channel keeps 42% of its horizontal tracks for other nets.

Worst path
----------

In both runs the worst path is the column check of the row-parity store, which is a path of the RTL and not of the
floorplan. The SRAM's read data goes through the accumulator XOR and a 512-bit compare into ``col_err`` in one
cycle::

  0.0  ^ u_rowpar.u_store.u_beat_1.u_mem/clk (fakeram_256x128)
  239.8 ^ u_rowpar.u_store.u_beat_1.u_mem/rd_out[25] (fakeram_256x128)
  308.0 v _48922_/Y (XNOR2x2_ASAP7_75t_L)
  ...
  972.3 v u_rowpar.u_store.col_err$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
  -91.8   slack (VIOLATED)

Beat SRAM 1 sits on the far side of its column-parity SRAM, 57.5 um away, and run A's worst path started at a
register of the same compare instead. The logic between the SRAM and the flop takes 732 ps of the 641 ps left after
the SRAM, so no placement closes it, and it needs a register inside the compare. The other failing endpoints miss by
less than 3 ps.

Not run
-------

Clock tree, routing and every signoff check after placement were not run. The early signoff run
(``signoff run signoff/pbuf_slice.toml --early build/slice/5_detail.odb -D bank_views=build/slice/dev``) passed
lock, placement (taps), exceptions, constrained and sdc in both modes. The project's floorplan check passes on all
items but utilization, whose range (at most 75%) does not allow for the four partitions, which alone take 67% of the
die.

.. image:: slice-placement.png
   :width: 400
