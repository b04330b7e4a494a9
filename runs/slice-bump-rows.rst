Study B1: bump rows and the VSS drop
====================================

Study E2's sign-off failed the top's static drop on VSS (1.64% against 1.5%), worst at 59.4, 387.18 um in the
north strip's west port field. Both rails' bump rows had started at their columns' offsets, VDD at y = 22.5 um and
VSS at y = 47.5 um, so the last VSS row stood at 347.5 um, 46 um short of the north edge, while VDD had a row at
372.5 um. We moved the rows, not the columns (the columns must stay on each rail's M9 straps): VDD rows now start
at y = 35 um and VSS rows at y = 10 um, which gives each rail a row within about 35 um of either edge at the same
50 um pitch (``flow/slice/bumps.py``; 55 bumps a rail, one of each left out beside the PLL).

Both maps were run through signoff's IR check alone (``signoff run --only ir``) on study E2's routed database, with
the partitions' power from their own sign-off, on the same checkout apart from the bump list:

.. list-table::
   :header-rows: 1

   * - bump rows
     - VDD
     - VSS
     - worst VSS node
   * - VDD from 22.5 um, VSS from 47.5 um (before)
     - 1.23%
     - 1.64% (11.5 mV)
     - wire28965, 59.4, 387.18 um, north strip's west field
   * - VDD from 35 um, VSS from 10 um
     - 1.25%
     - 1.56% (10.9 mV)
     - wire29113, 59.454, 197.1 um, east end of the west channel's field

Signoff's lines: ``fail drop/VSS: 1.6439 % (at most 1.5), 11.5 mV at wire28965 (59.4, 387.18)`` before and
``fail drop/VSS: 1.562 % (at most 1.5), 10.9 mV at wire29113 (59.454, 197.1)`` after. AVDD read 0.29% in both.

The worst VSS drop in 10 x 6 um bins, before and after: north strip at x 50 um 11.51 and 9.94 mV, west
channel field's east end (x 50 to 60 um, y 192 to 198 um) 10.28 and 10.93 mV, south strip at x 50 um 8.81 mV
before and below the top twelve after. The north strip is mended, but the channel field's east end reads 10.3 mV
even with a VSS bump 12 um from it, so its cause is local: the channel's 12 um carry two M6 strap pairs of the
field grid, tied to M7 every 10.88 um, under the repeaters that drive the nets leaving the field. That grid was
not changed; the VSS row stays open in the pending list.

A first pair of runs without the partitions' sign-off folder counted no partition power (0.072 W on VDD against
0.235 W) and read 0.91% and 1.25%; those figures are not used.
