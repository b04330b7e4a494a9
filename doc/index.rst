Ahvaz-PBUF
==========

Ahvaz-PBUF is the packet buffer slice of one 400G port of a 25.6 Tb/s switch, in ASAP7 at 1.0625 GHz. It stores 256
cells of 256 bytes, takes one 512-bit beat per cycle in and sends one out, and protects every stored bit with row
and column parity. A cell is striped across four identical data-bank partitions. The top holds the row-parity store,
which can rebuild a failed partition, and a scrubber that finds and repairs single flipped bits in the background.
The slice makes its own core clock with a PLL and is controlled over AXI4-Lite.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   protocol
   floorplan
   budgets
   integration
   design_review
