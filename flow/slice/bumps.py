#!/usr/bin/env python3
"""Print the slice's bump map as signoff power sources: VDD and VSS bumps on a 50 um pitch each, over the
M9 straps of their net, and the AVDD bump over the PLL. Usage: bumps.py DIE_WIDTH DIE_HEIGHT PLL_X PLL_Y

The columns stand on the rails' M9 straps (x = 2.5 + 10k for VDD, 7.5 + 10k for VSS). The rows are set so that
each rail has a row within about 35 um of the north and of the south edge: VDD rows from y = 35 um and VSS rows
from y = 10 um. With both rails' rows from the columns' own offsets (22.5 and 47.5 um), the VSS rows ended 46 um
short of the north edge, and signoff read 1.64% of VSS drop in the north strip against the top's 1.5% (study E2's
database); with these rows the same database read 1.56% on VSS, now worst at the east end of the west channel's
port field, and 1.25% on VDD (study B1)."""

import sys

PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 10.0
VDD_OFFSET = 2.5
VSS_OFFSET = 7.5
VDD_FIRST_ROW = 35.0
VSS_FIRST_ROW = 10.0
PLL_WIDTH = 18.0
PLL_HEIGHT = 22.0
PLL_HALO = 4.0


def main():
    width, height, pll_x, pll_y = (float(value) for value in sys.argv[1:5])
    keepout = (pll_x - PLL_HALO - 1.0, pll_y - PLL_HALO - 1.0,
               pll_x + PLL_WIDTH + PLL_HALO + 1.0, pll_y + PLL_HEIGHT + PLL_HALO + 1.0)
    half = PAD / 2

    def bumps(first_column, first_row):
        found = []
        x = first_column
        while x + half <= width:
            y = first_row
            while y + half <= height:
                clear = x + half < keepout[0] or x - half > keepout[2] or y + half < keepout[1] or y - half > keepout[3]
                if clear:
                    found.append((x, y))
                y += PITCH
            x += PITCH
        return found

    # Three feed points along the strap under each pad
    def sources(net, first_column, first_row):
        points = [(x, y + step) for x, y in bumps(first_column, first_row) for step in (-6.0, 0.0, 6.0)]
        items = [f'["M9", {x:.1f}, {y:.1f}]' for x, y in points]
        rows = [", ".join(items[i:i + 4]) for i in range(0, len(items), 4)]
        return f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]"

    # The PLL's AVDD straps stand on the VDD columns and rows over its body, one every strap pitch. The M9
    # column ends on the PLL grid's last M8 row, so the feed points stay between its first and last row.
    def first_line(start):
        return VDD_OFFSET + STRAP_PITCH * -(-(start + 1.0 - VDD_OFFSET) // STRAP_PITCH)

    avdd = []
    column = first_line(pll_x)
    while column + 0.8 <= pll_x + PLL_WIDTH:
        row = first_line(pll_y)
        while row + 0.8 <= pll_y + PLL_HEIGHT:
            avdd.append(f'["M9", {column:.1f}, {row:.1f}]')
            row += STRAP_PITCH
        column += STRAP_PITCH
    print(sources("VDD", VDD_OFFSET + 2 * STRAP_PITCH, VDD_FIRST_ROW))
    print(sources("VSS", VSS_OFFSET + 4 * STRAP_PITCH, VSS_FIRST_ROW))
    print("sources.AVDD = [" + ", ".join(avdd) + "]")


if __name__ == "__main__":
    main()
