# Copy of the routed slice with a foreign net routed on M4 across the PLL's north halo, a second foreign net
# on M2 through its south band, and a buffer moved into the west halo. The PLL halo check must fail on all three.

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["GOOD_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()

pll = block.findInst("u_pll")
box = pll.getBBox()
own = {iterm.getNet().getName() for iterm in pll.getITerms() if iterm.getNet() is not None}
foreign = [net for net in block.getNets()
           if net.getSigType() == "SIGNAL" and net.getName() not in own and len(net.getITerms()) >= 2][:2]


def add_wire(net, layer_name, y):
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire.create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(tech.findLayer(layer_name), "ROUTED")
    encoder.addPoint(box.xMin() - 6 * dbu, y)
    encoder.addPoint(box.xMax() + 6 * dbu, y)
    encoder.end()


add_wire(foreign[0], "M4", box.yMax() + 2 * dbu)
add_wire(foreign[1], "M2", box.yMin() - 2 * dbu)

for inst in block.getInsts():
    if inst.getMaster().getName().startswith("BUFx2_ASAP7_75t"):
        inst.setLocation(box.xMin() - 3 * dbu, box.yMin() + 4 * dbu)
        break

print(f"pll_halo_bad: {foreign[0].getName()} on M4 over the north halo, {foreign[1].getName()} on M2 through the "
      f"south band, {inst.getName()} in the west halo")
odb.write_db(db, os.environ["BAD_ODB"])
