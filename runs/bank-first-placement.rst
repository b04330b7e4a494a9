First placement of the partition
================================

Scan enable in the flow's timing view
-------------------------------------

The flow times one merged view in which ``test_mode`` and ``scan_en`` are free, so that the paths between scan flops
get hold repair at the core period. The first global placement reported::

    [INFO GPL-0106] Timing-driven: worst slack -1.0046123e-09

and the placed design showed the cause: ``scan_en`` reaches all 4,245 SE pins through a chain of 24 slew buffers
(``load_slew*``), 1.29 ns after its 565 ps input delay, for -1,014 ps of slack and -1,848 ns of TNS. That path is real
only in ``shift``, where the scan clock has ten core periods. The flow view of the SDC now gives paths from
``scan_en`` ten cycles for setup, with hold at the launching edge, and sign-off's modes do not see that exception. With
it the worst slack at global placement was -46 ps, on the write-queue select into the beat SRAMs' write data.

Gain-based buffering (``repair_design -buffer_gain``) would build a tree in place of the chain, but this OpenROAD marks
it deprecated and then stopped with EST-0104, so the chain stays. In ``shift``, after its 6 ns input delay, it still
leaves about 2.6 ns.

End caps inside macro halos
---------------------------

Detailed placement then failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (348).
    [ERROR DPL-0033] detailed placement checks failed.

The 348 cells were end caps in the rows between the two column-parity SRAMs, where a hard placement blockage had been
drawn over the gap, and after that was removed one more end cap stood inside a macro halo drawn as a hard blockage
whose edge did not match the rows that the tap step had cut. The halos are now instance halos of the same width as the
row cut, and row pieces shorter than 8 um are dropped, which removes the rows between the two column-parity SRAMs.
Detailed placement then passed ``check_placement``.
