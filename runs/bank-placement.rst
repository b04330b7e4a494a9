Placement of the partition
==========================

The partition was taken through global and detailed placement at 941 ps on the 131.3 x 185.8 um outline, four times
on the RTL with ``WQ_DEPTH`` 3, to choose the width of the beat SRAM channels and the placement density. Those runs
used one netlist of 24,351 cells from synthesis, of which 4,245 flops became SDFH scan flops in the floorplan stage
and were stitched into eight chains of 530 or 531 after global placement. Setup repair ran once on the legal
placement, followed by legalisation. Run E repeats D's settings on the RTL with ``WQ_DEPTH`` 2, which is the
partition as it now stands.

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - density
     - cells
     - WNS legal / repaired (ps)
     - TNS repaired (ps)
     - read-modify-write slack (ps)
     - overflow
     - wire (um)
   * - A
     - 20 um
     - 0.62
     - 25,430
     - -49.8 / -3.7
     - -4.6
     - 70.8
     - 0
     - 528,884
   * - B
     - 20 um
     - 0.50
     - 25,613
     - -114.9 / -1.1
     - -2.0
     - 87.4
     - not run
     -
   * - C
     - 22 um
     - 0.50
     - 25,919
     - -119.3 / -2.5
     - -3.0
     - 109.5
     - 309
     - 579,103
   * - D
     - 22 um
     - 0.62
     - 25,285
     - -44.3 / -0.3
     - -0.3
     - 205.8
     - 0
     - 543,158
   * - E (``WQ_DEPTH`` 2)
     - 22 um
     - 0.62
     - 21,720
     - -36.5 / -2.9
     - -2.9
     - 133.8
     - 0
     - 428,409

At density 0.50 the placer spread logic into the lower halves of both beat channels and around the column-parity
SRAMs' pins. That shortened the read-modify-write wires but filled the channel mouths, where the beat SRAMs' 534 wires
a channel turn out of the channel. Run C's global route ended 50 extra iterations with 309 overflows, most of them
between y = 90 and 110 um at the two mouths (M5 168, M3 79). At 0.62 the logic stays in the southern band and the east
strip beside the pins, the channel mouths stay clear, and both A and D routed without overflow. The 22 um channel of
D, which the specification derives from half the vertical tracks of M3 and M5, gave the best slack, so D is the
partition's placement: ``BEAT_CHANNEL_UM`` 22 and ``PLACE_DENSITY`` 0.62.

Run E
-----

.. image:: bank-placement.png

Synthesis gave 20,771 cells (3,712 flops, 8 clock gates, 6 SRAMs, 1,391 buffers from ABC), and the scan flops form
eight chains of 464. From
``build/bank/reports/5_detail.figures``::

    cells                21720.0
    flops                3712.0
    cell_area            3334.1
    macro_area           8730.1
    core_area            23715.2
    utilization          50.9
    setup_wns_slow_ps    -2.9
    setup_tns_slow_ps    -2.9
    hold_wns_fast_ps     -4.6
    rmw_slack_slow_ps    133.8
    input_slack_slow_ps  114.6
    output_slack_slow_ps 72.4

The one failing endpoint is the column check: the scrub address selects the group's word, and a 512-bit compare and
OR tree ends in ``col_err``::

    u_store.scrub_addr_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)      87.9   87.9
    place5623/Y (BUFx5_ASAP7_75t_R)    fanout 26                 107.8  383.0
    ... five OR4/OR5 levels ...
    u_store.col_err$_SDFF_PN0_/D                                         886.1 (required 883.2)

The next paths are the write-queue and correction selects, which steer 512 bits of beat data into the beat SRAMs'
write data, at +3.4 to +19.6 ps. The read-modify-write path into the column-parity SRAMs, with the SRAM delay and
setup under their 10% derate::

    u_store.u_beat_0.u_mem/rd_out[0] (fakeram_256x128)     239.8  239.8
    _31260_/Y (XNOR2x2_ASAP7_75t_R)                        135.2  375.0
    ...
    u_store.u_parity_0.u_mem/wd_in[0] (fakeram7_64x256)     24.4  724.2
    slack                                                          133.8

The macro placement puts the centre of each column-parity SRAM's write-data field 54.5 um (Manhattan) from the
centre of the read-data field of each beat SRAM it covers. The project's floorplan check, which measures from the
column-parity SRAM's pin edge to the nearest beat pin edge, reads 38.4 and 38.5 um, and passes all its items.
Global routing on this placement ended without overflow after 9 extra iterations (M3 at 40% of its resources).

With ``WQ_DEPTH`` 2 the logic takes 3,334 um2, so the placement stands at 50.9%, below the specification's 53%. The
outline was sized for ``WQ_DEPTH`` 3 (53.3%, run D). We keep it: the clock tree, hold repair (about five buffers on
each SRAM input) and routing repair will add to the cells, and the west strip and the south-west corner are still
empty.

Not run or not checked
----------------------

- Hold: the -4.6 ps are input ports with a 0 ps minimum delay into command registers, with ideal clocks. No hold
  repair runs before the clock tree.
- Clock tree, routing, DRC, parasitic extraction and every signoff check except ``--early``, which passed lock,
  placement taps, constrained, exceptions and sdc in both modes on run E.
- The SRAM timing rests on their typical-only views under the 10% derate, so every SRAM figure here is an estimate.
- ``scan_en`` reaches the SE pins through a chain of slew buffers, not a tree.
- Run B's global route was not run.
