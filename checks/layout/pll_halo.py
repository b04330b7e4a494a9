# PLL halo and routing keep-out of the routed slice.
# openroad -python -exit checks/layout/pll_halo.py with CHECK_ODB set; CHECK_PLL and CHECK_HALO_UM are optional.

import os
import sys

import odb

HALO_UM = float(os.environ.get("CHECK_HALO_UM", "4.0"))
PLL_NAME = os.environ.get("CHECK_PLL", "u_pll")
# Signal routing is kept out below this layer
KEEPOUT_BELOW = "M8"
# A PLL net may touch the keep-out where it lands on its own pin; the wire's end and the via's enclosure stick
# out of the pin shape by less than this
PIN_MARGIN_UM = 0.1


def fail(message):
    print(f"FAIL pll_halo: {message}")
    sys.exit(1)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def main():
    odb_file = os.environ.get("CHECK_ODB", "")
    if not os.access(odb_file, os.R_OK):
        fail(f"cannot read {odb_file!r}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()

    pll = block.findInst(PLL_NAME)
    if pll is None or not pll.isPlaced():
        fail(f"no placed instance {PLL_NAME}")
    box = pll.getBBox()
    macro = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    halo = round(HALO_UM * dbu)
    whole = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
    keepout = (macro[0] - halo, macro[1], macro[2] + halo, macro[3] + halo)
    south_band = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[1])
    limit = tech.findLayer(KEEPOUT_BELOW).getRoutingLevel()

    # Cells: nothing but the PLL may reach into the halo, fill and taps included
    intruders = []
    for inst in block.getInsts():
        if inst.getName() == PLL_NAME:
            continue
        b = inst.getBBox()
        if overlaps((b.xMin(), b.yMin(), b.xMax(), b.yMax()), whole):
            intruders.append(f"{inst.getName()} ({inst.getMaster().getName()})")

    # The PLL's own nets, and the pin shapes where they may touch the keep-out
    margin = round(PIN_MARGIN_UM * dbu)
    own_nets = {}
    for iterm in pll.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        own_nets.setdefault(net.getName(), []).append(
            (pin.xMin() - margin, pin.yMin() - margin, pin.xMax() + margin, pin.yMax() + margin))
    if not own_nets:
        fail(f"{PLL_NAME} has no signal net on its pins")

    # Routed database: every signal net with two or more pins has wires
    signal_nets = 0
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        signal_nets += 1
        if net.getWire() is None and not net.getSWires():
            unrouted.append(net.getName())

    # Signal shapes below the limit layer over the macro and its north, east and west halo, and in the south band
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    over_keepout = []
    foreign_south = []
    own_south = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        shapes = []
        wire = net.getWire()
        if wire is not None:
            path_iterator.begin(wire)
            while path_iterator.getNextPath(path):
                while path_iterator.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        level = via.getBottomLayer().getRoutingLevel()
                        layer_name = via.getName()
                    else:
                        level = shape.getTechLayer().getRoutingLevel()
                        layer_name = shape.getTechLayer().getName()
                    shapes.append((level, layer_name, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    layer = (sbox.getTechVia() or sbox.getBlockVia()).getBottomLayer()
                else:
                    layer = sbox.getTechLayer()
                shapes.append((layer.getRoutingLevel(), layer.getName(),
                               (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
        for level, layer_name, rect in shapes:
            if level >= limit:
                continue
            if overlaps(rect, keepout):
                clipped = (max(rect[0], keepout[0]), max(rect[1], keepout[1]),
                           min(rect[2], keepout[2]), min(rect[3], keepout[3]))
                landing = name in own_nets and any(inside(clipped, pin) for pin in own_nets[name])
                if not landing:
                    over_keepout.append(f"{name} {layer_name} at ({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f})")
            if overlaps(rect, south_band):
                if name in own_nets:
                    own_south.add(name)
                else:
                    foreign_south.append(f"{name} {layer_name} at ({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f})")

    print(f"pll_halo: {PLL_NAME} at ({macro[0] / dbu:.3f}, {macro[1] / dbu:.3f}) to "
          f"({macro[2] / dbu:.3f}, {macro[3] / dbu:.3f}) um, halo {HALO_UM} um, {len(own_nets)} PLL nets")
    print(f"pll_halo: {len(intruders)} cells in the halo {intruders[:5]}")
    print(f"pll_halo: {len(over_keepout)} signal shapes below {KEEPOUT_BELOW} over the PLL and its north, east and west "
          f"halo {over_keepout[:5]}")
    print(f"pll_halo: south band crossed by {len(own_south)} PLL nets and {len(foreign_south)} shapes of other nets "
          f"{foreign_south[:5]}")
    print(f"pll_halo: {signal_nets - len(unrouted)} of {signal_nets} signal nets routed {unrouted[:5]}")

    failures = []
    if intruders:
        failures.append(f"{len(intruders)} cells in the halo")
    if over_keepout:
        failures.append(f"{len(over_keepout)} signal shapes in the routing keep-out")
    if foreign_south:
        failures.append(f"{len(foreign_south)} shapes of other nets in the south band")
    if unrouted:
        failures.append(f"{len(unrouted)} signal nets without wires, so the database is not routed")
    if failures:
        fail(", ".join(failures))
    print(f"PASS pll_halo: no cell in the {HALO_UM} um halo of {PLL_NAME}, no signal below {KEEPOUT_BELOW} over it "
          f"or its north, east and west halo, and only its own {len(own_south)} nets in the south band")


main()
