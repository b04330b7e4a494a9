Partition outline at the first synthesis
========================================

The first synthesis of ``pbuf_bank`` (ORFS, asap7, slow corner, ``WQ_DEPTH`` 3) gave 24,351 cells, of which six are
the SRAMs and 4,245 are flops. The floorplan was drawn on the planned outline of 126.1 x 177.1 um (core 124.0 x 175.0
um). Before any buffering the floorplan stage reported::

    [INFO IFP-0103] Total instances area:             12118.293 um^2
    [INFO IFP-0104] Effective utilization:                0.559
    scan_swap: 4245 flops swapped, 9 kept
    Design area 12522 um^2 58% utilization.

The plan assumed 3,100 um2 of standard cells with 3,750 scan flops. Synthesis gave about 3,390 um2, and the swap to
SDFH flops added about 360 um2 more, so the partition stood at 57.5% (cells and macros over the core) before
placement repair, against the specification's 53%. Repair and the clock tree only add to that.

We kept the utilization and moved the outline. With about 3,860 um2 of cells at placement and 8,730 um2 of macros,
53% needs a core of 23,750 um2. The new die is 131.328 x 185.76 um (1.41:1 tall), with a 1.08 um margin all round.
Its width is a multiple of the site and of the M5 to M7 pitches, and its height is a multiple of the row height for
which an MX copy keeps M6 pins on track (185.76 - 0.032 is a multiple of the 64 nm pitch). M4 pins of an MX copy land
half a track off, which the slice's pin access has to allow for.

.. list-table::
   :header-rows: 1

   * - outline (die)
     - core um2
     - utilization
     - stage
   * - 126.144 x 177.12 um
     - 21,692
     - 57.5% after the scan swap, before repair
     - floorplan
   * - 131.328 x 185.76 um
     - 23,715
     - 53.3% after repair and setup repair (``WQ_DEPTH`` 3)
     - detailed placement, run D
   * - 131.328 x 185.76 um
     - 23,715
     - 50.9% after repair and setup repair (``WQ_DEPTH`` 2)
     - detailed placement, run E

The RTL later set ``WQ_DEPTH`` to 2, which brings the placement to 50.9% on this outline. The outline stays, with
the room that the clock tree and hold repair will take (Placement of the partition).

The slice outline grows with it, to about 2 x 131.3 + 100 = 363 um by 2 x 185.8 + 12 + 16 = 400 um (1.10:1). Not
checked yet: the slice floorplan on the new partition size.
