"""Read-back of the hand-off GDS by KLayout: top cell, outline and pin labels against the hand-off LEF, and the
partition's layout merged in."""

import os
import re
import sys

import klayout.db as db

# Cells that stay empty: the kit ships no SRAM layout, and the PLL is a black box
EMPTY_ALLOWED = re.compile(r"fakeram.*|core_pll$")
# Supply labels that the abstract leaves out: on the die grid's M8 stubs at the slice edges, and on M1 and M2 at
# the ends of the port fields' row rails, which reach the west and east edges
OFF_ABSTRACT = {(supply, metal) for supply in ("VDD", "VSS") for metal in ("M1", "M2", "M8")}


def nanometres(value):
    return round(float(value) * 1000)


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"\n\s+SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        shapes = pins.setdefault(name, {})
        layer = None
        for line in body.split("\n"):
            if match := re.match(r"\s+LAYER (\S+) ;", line):
                layer = match.group(1)
            elif match := re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
                shapes.setdefault(layer, []).append(db.Box(*(nanometres(value) for value in match.groups())))
    return db.Box(0, 0, nanometres(size.group(1)), nanometres(size.group(2))), pins


def label_layers(technology):
    with open(technology) as handle:
        text = handle.read()
    return {int(layer): name for name, layer in re.findall(r"'(M\d)\.LABEL : (\d+)/2'", text)}


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            counts[str(layout.get_info(index))] = count
    return counts, cell.child_instances()


def check(gds, lef, bank_gds, technology):
    problems = []
    outline, pins = read_lef(lef)
    layout = db.Layout()
    layout.read(gds)
    nm = layout.dbu * 1000
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["pbuf_slice"]:
        return [f"top cells {tops}"], 0, 0
    top = layout.top_cell()
    box = top.bbox()
    bbox = db.Box(round(box.left * nm), round(box.bottom * nm), round(box.right * nm), round(box.top * nm))
    if bbox != outline:
        problems.append(f"top cell box {bbox} nm, LEF outline {outline} nm")

    # Pin labels: every LEF pin labelled within one of its shapes, and no label of another name
    layers = label_layers(technology)
    labelled = set()
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 2 or info.layer not in layers:
            continue
        metal = layers[info.layer]
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels += 1
            text = shape.text
            name = text.string
            point = db.Point(round(text.x * nm), round(text.y * nm))
            if name not in pins:
                problems.append(f"label {name} on {metal} is no LEF pin")
            elif metal in pins[name]:
                if any(rect.contains(point) for rect in pins[name][metal]):
                    labelled.add(name)
                else:
                    problems.append(f"label {name} on {metal} outside its LEF pin")
            elif (name, metal) not in OFF_ABSTRACT:
                problems.append(f"label {name} on {metal}, where its LEF pin has no shape")
    for name in sorted(set(pins) - labelled):
        problems.append(f"LEF pin {name} has no label in the layout")

    # Black boxes only where allowed, and the partition as its own GDS has it
    for cell in layout.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            problems.append(f"cell {cell.name} is empty")
    bank = layout.cell("pbuf_bank")
    partition = db.Layout()
    partition.read(bank_gds)
    if bank is None or bank.is_empty():
        problems.append("no partition layout in the slice GDS")
    elif partition.cell("pbuf_bank") is None:
        problems.append(f"no cell pbuf_bank in {bank_gds}")
    elif own_shapes(layout, bank) != own_shapes(partition, partition.cell("pbuf_bank")):
        problems.append(f"pbuf_bank in the slice GDS differs from {bank_gds}")
    return problems, len(pins), labels


def main():
    gds, lef, bank_gds = sys.argv[1:4]
    technology = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
    try:
        result = check(gds, lef, bank_gds, technology)
    except Exception as error:
        print(f"FAIL handoff layout: {error}")
        return 1
    problems, pins, labels = result
    if problems:
        print(f"FAIL handoff layout: {len(problems)} problems")
        for problem in problems[:20]:
            print(f"  {problem}")
        return 1
    print(f"PASS handoff layout: top cell pbuf_slice on the LEF outline, {labels} labels on the {pins} LEF pins,"
          " partition layout merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
