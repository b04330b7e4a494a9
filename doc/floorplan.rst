Slice floorplan
===============

The slice is four copies of the data-bank partition in two columns with a spine of top logic between them. Data
enters on the west edge, leaves on the east edge, and meets the partitions at the middle of the spine, where all
four pin fields face each other across about 100 um. The floorplan scripts (``flow/slice/floorplan.tcl``,
``macros.tcl`` and ``pins.tcl``) compute every position below from the macros' own outlines and pins, so a new
partition abstract moves the drawing without edits. This page derives the sizes and margins as drawn.

Outline
-------

The partition outline is 131.112 x 182.79 um (its floorplan settings), fixed at RTL freeze for 53% utilization after
the clock tree and routing (52.8% as built). The slice adds a 100 um spine between the
columns, a channel of at most 12 um between the two partitions of each column, and an 8 um strip along the north
and south edges.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - um
   * - width
     - 2 x 131.112 + 100, rounded up to the 0.054 um site
     - 362.232
   * - height
     - 2 x 182.79 + 12 + 2 x 8, rounded up to the 0.27 um row
     - 393.66
   * - aspect
     - height / width
     - 1.09
   * - channel
     - highest M4 track position at most 12 um above the south row
     - 11.976
   * - south and north strips
     - from the die edge to the partition rows
     - 8.040 and 8.064

The partitions are placed R0 (copy 0, north-west), MX (copy 1, south-west), MY (copy 2, north-east) and R180
(copy 3, south-east), so each pin field sits on the spine edge next to the channel. A mirrored copy's pins must
still land on the top's tracks. The script shifts each copy's origin up to the next position that puts the
partition's M4 pins on the top's M4 tracks, and the north copies then step down by whole M4 pitches until their M6
pins are on the M6 tracks too (48 nm in the present outline). The kit's tracks start 12 nm up on M4 and 16 nm up on
M6, so a copy flipped upside down has its M6 pins 8 nm off any position of the die's M6 grid. The die therefore has
two M6 track patterns: its own above the channel's centre line, and below it one that runs through the south
copies' M6 pins, ending at least a pitch short of the first track above. Run slice G, with pins off the M6 tracks,
left 18,271 router violations on M6, V6 and M7 within 0.2 um of the pin edges.

The PLL's place counts from the north copies' top before that step, because 48 nm lower its halo ended just short of
a row whose tap cells then stood where the grid round the PLL has no rails.

Spine
-----

The spine is the top's only placement region. Its rows run from x = 132.300 to 230.364 um, 18 sites (0.972 um)
short of each partition edge, over the full core height. The core stops two rows (0.54 um) short of the north and
south die edges, because the outermost rails there would lose their vias to the grid.

The pin fields take the spine edges from about 134 to 266 um in y. That leaves about 125 um at each end of the
spine, and each end holds half of the row-parity store.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - place (um, lower left)
     - pins face
   * - beat SRAM 0
     - MY
     - 132.300, 306.576
     - east, into the spine
   * - beat SRAM 1
     - R0
     - 213.644, 306.576
     - west, into the spine
   * - column-parity SRAM 0
     - R0
     - 164.707, 307.776
     - west, towards beat SRAM 0
   * - PLL
     - R0
     - 172.368, 365.536
     - south
   * - beat SRAM 2
     - R180
     - 132.300, 9.048
     - east
   * - beat SRAM 3
     - MX
     - 213.644, 9.048
     - west
   * - column-parity SRAM 1
     - MX
     - 164.707, 45.048
     - west

The beat SRAMs stand upright against the spine edges with 1 um halos, the top one 1 um below the north strip.
The column-parity SRAM that covers a pair stands on the spine's centre line between them. Its pin edge faces the
west beat SRAM across a 15.7 um channel, and the east SRAM's read data reaches it over its back on M5 and above
(the SRAM blocks only M1 to M4). The read-modify-write distance between the field centres is 24.2 um from the west
beat SRAM and 57.5 um from the east one. The south end is the north end mirrored about the channel's centre line,
so both halves of the store are equally far from the check stage at the centre.

The plan keeps each column-parity SRAM's pins within about 40 um of the pins of the two beat SRAMs it covers, so that
the read-modify-write closes inside its two slots. The floorplan check measures from pin edge to pin edge, and reads
38.4 and 38.5 um in the partition. Between the centres of the pin fields the partition has 54.5 um and the row-parity
store 57.5 um, because a field is tens of microns long. The path is what the distance stands for, and it closes
with 248.5 ps to spare at the slow corner after routing (run partition D). The SRAMs therefore stay where they are,
and the target is held by the pin-edge measure.

The PLL is centred on the spine with its 4 um halo against the north strip. The column-parity SRAM below it is
placed 7 um lower than the halo needs, which leaves an escape gap for the PLL's signal pins between the south halo
and the SRAM. The halo is a placement blockage all round. A routing obstruction on M1 to M7 covers the macro and its
north, east and west halo, and the 4 um band of the south halo stays open for the PLL's own nets.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - where
   * - west
     - ``in_*``, ``rd_*`` (532)
     - M4, M6
     - the south strip, the channel and the north strip
   * - east
     - ``out_*`` (516)
     - M4, M6
     - the same three bands
   * - north
     - ``s_axi_*``, ``irq``, ``pll_locked``, ``ref_clk``, ``pll_rst``, ``pll_cfg``, ``rst_n``, ``csr_clk_out``
     - M5, M7
     - over the spine, clear of the PLL keep-out
   * - south
     - ``scan_*``, ``test_mode``
     - M5, M7
     - over the spine

The partitions reach the west and east die edges, and the top routes only M7 over them, so the west and east
ports can reach the spine only along the three bands. Each band keeps 0.5 um from the partitions. On M4 and M6 the
three bands offer 911 tracks, so the 532 west pins take 58% of them and the 516 east pins 57%. The pins go in bus
order, whole 32-bit groups to a band, with the handshakes and addresses in the middle of the channel, and each band's
pins are spread evenly over its tracks. On the east each band takes its share of the tracks, at most 62% of them in
any band. The west inputs have no select, so they go in 16-bit units: 144 to each strip and 224 with the controls
to the channel. The global router overflowed the west field next to its pins with 160 inputs in the south strip (its
share of the tracks) and with 276 in the channel, but not with 128 in a strip or 244 in the channel (see the record
of the slice's global route and the clean-checkout builds).

Port fields
~~~~~~~~~~~

Each band has rows at its west and east ends, 60 um deep on the west and 44 um on the east, called the port fields.
Before global placement, ``flow/slice/port_registers.tcl`` fixes in them the register of every west input port
(``in_data`` and the others that a port reaches directly) and the registers of ``in_ready`` and ``rd_ready``, and for
every east output the two output registers A and B with the select cell that drives the pin. For ``out_valid`` the
select's registers are its two valid selects, and its flags stay free. The gates that ``out_ready`` drives, which form
the egress handshake, are fixed beside its pin, so that the flags and the select, placed by their loads in the spine,
cannot pull them away. The cells of a field go into its rows in the order of their pins, each row taking an equal
share, so a register sits within a few microns of its pin. These cells fill 13% to 16% of the west field's rows and
47% to 59% of the east field's, which leaves room for the select copies, drivers and the hold delay cells of the west
inputs, two or three a port at the fast corner (studies L1 to L5). The registers are released after global placement
and legalised with the rest.

A port then sees only its pin wire, and the path from the register to the spine, about 70 um of band on the
west and 87 um on the east, has a whole cycle. No rows stand in the stretch between a field and the spine, which
keeps its M2 to M6 tracks for the buses and needs no supply there. A driver at either end takes a net across:
116 um of M4 is about 2.4 kohm and 22 fF with the platform's wire figures. On the east side the global router gets
no M2 or M3 there, because a next-beat word bit routed on M2 has over twice that resistance (study S1).

The east field holds 512 A and 512 B registers, so the egress serialiser gives both one shared next-beat word (see
the microarchitecture), and the east bands carry 512 data wires, as many as before. Each 32-bit group keeps its pins,
its registers and its own select copy in one band.

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes only M7 over a partition, and only vertically, so a net between two bands or between the spine and
a strip field crosses a partition on M7. The partition's abstract obstructs M1 to M5, and the slice draws M6 itself
over each partition, less its signal pins, from the power-grid stage to the end of routing
(``flow/slice/regions.tcl``). With M6 in the abstract, OpenROAD's global router also closed M7 over the whole
partition, because it closes a block one layer above the highest layer that its abstract obstructs. Nets then went
round through the spine, and in clean-checkout build 4 that put ``out_ready`` to the strip select copies at
-347.7 ps and the strip fields' clocks up to 134.7 ps after the registers' mean. The drawn obstructions are taken
out before a database is written for signoff, whose routing check would count the grid's M6 vias onto the
partitions' supply pins against them.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width, pitch (um)
     - where
   * - M1, M2
     - cell rails
     - 0.018, 0.54
     - spine and port field rows
   * - M5
     - VDD, VSS
     - 0.12, 5.4
     - spine and port fields
   * - M6
     - VDD, VSS
     - 0.288, 5.4
     - spine and port fields, from 1 um inside the die edge
   * - M7
     - VDD, VSS
     - 0.544, 10.88
     - whole die, onto the partitions' M6 pins
   * - M8
     - VDD, VSS
     - 1.5, 5.0
     - whole die
   * - M9
     - VDD, VSS
     - 2.0, 10.0
     - whole die, under the bumps

The M5 and M6 straps are fenced into the spine and the port fields while the grid is built, so the stretches of
the channel and strips between them keep those layers for the buses. The SRAMs' M4 supply pins join the M5 straps, and the partitions' M6 pins join M7. The vias
from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, because the default arrays break the
deck's via spacing.

VDD and VSS bumps stand on a 50 um pitch each, VDD at (22.5 + 50i, 35 + 50j) and VSS at (47.5 + 50i,
10 + 50j) um, on the M9 straps of their own net, so that each rail has a row within about 35 um of the north and
the south edge. Signoff takes three feed points on the strap under each 16 um pad. ``flow/slice/bumps.py`` prints
that list for the outline. With both rails' rows at their columns' offsets (22.5 and 47.5 um), the last VSS row
stood 46 um short of the north edge, and the north strip read 1.64% of VSS drop against the top's 1.5% (study
E2); with these rows the same database read 1.56% on VSS and 1.25% on VDD (study B1). VSS is then worst at the east
end of the west channel's port field, whose own grid (two M6 strap pairs in the channel's 12 um) is the open
cause.

The PLL has a grid of its own over its body. Its M8 and M9 straps lie on the die grid's strap positions, which count
from the core's corner, AVDD on the VDD ones and VSS on the VSS ones, and drop onto the PLL's M7 supply pins. Its M9
columns start with VSS, so the PLL's ground leaves on two columns. The die grid's straps stop 1 um beyond the PLL's
halo, and the PLL grid's VSS straps are bridged across that gap to the die grid's straps in line with them, on M9
above and below and on M8 to the left and right. The AVDD bump sits over the PLL, on its AVDD M9 strap. The routing
obstruction over the PLL is lifted while its grid is built and put back afterwards.

The M7 straps start 1.05 um from the core's corner, so that each partition's centre column has a strap of each net
within 1.9 um. With M8 at 1.5 um on a 5 um pitch, M9 at 2.0 um (the deck's widest) and the PLL grid as above, a study
on run slice G's layout, whose supply wiring was rebuilt by this grid, read 1.30% on VDD and 1.28% on VSS in signoff's
static drop, against 1.67% and 3.14% with run G's own grid. Routed with this grid, run slice I read 1.24% on VDD,
1.28% on VSS and 0.29% on AVDD in signoff, against the top's share of 1.5%, and the DRC deck passed in the 296 windows
that it drew. Build 5, the first routed slice with port fields, read 1.23% on VDD, 1.65% on VSS and 0.29% on AVDD:
VSS is over the top's share, worst at 59.4, 387.18 um in the north strip's west port field; its cause is open.

Scan
----

Scan flops replace the plain ones at the floorplan, so placement sees their size. The divider flop that makes
``csr_clk`` is put back to its plain cell and kept out of the chains. The top's flops form eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, stitched along a Hilbert curve after global placement. The chains 8 to 39
run through the partitions as the RTL connects them, copy p taking chains 8(p + 1) to 8(p + 1) + 7.
