"""Slice abstract for chip integration: the M8 and M9 grid of the written abstract as the chip must see it."""

import re
import sys

import klayout.db as db

SUPPLIES = ("VDD", "VSS", "AVDD")
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    sys.exit(f"abstract: {message}")


def nanometres(text):
    return round(float(text) * 1000)


written, adjusted = sys.argv[1:3]
with open(written) as handle:
    lines = handle.read().split("\n")

size = next((re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if " SIZE " in line), None)
if not size:
    fail(f"no SIZE in {written}")
outline = db.Box(0, 0, nanometres(size.group(1)), nanometres(size.group(2)))

# The writer gives each supply its M9 straps and, on M8, the die grid's stubs at the slice edges, and on M1 and M2
# the ends of the port fields' row rails, which reach the west and east edges. The chip feeds the slice from bumps
# over the M9 straps only, so every supply shape below M9 is dropped from the pins, and M1 to M8 stay obstructed.
output = []
strap_region = db.Region()
pin = None
layer = None
for line in lines:
    if match := re.match(r"  PIN (\S+)$", line):
        pin = match.group(1)
        layer = None
    elif re.match(r"  END ", line):
        pin = None
    if pin in SUPPLIES:
        if match := re.match(r"\s+LAYER (\S+) ;", line):
            layer = match.group(1)
        if layer != "M9" and (line.strip().startswith(("LAYER", "RECT"))):
            continue
        if layer == "M9" and (match := re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)):
            strap_region.insert(db.Box(*(nanometres(value) for value in match.groups())))
    output.append(line)

if strap_region.is_empty():
    fail(f"no supply straps on M9 in {written}")

# The writer covers M9 whole, over the straps as well, which would leave the bumps no pin to land on. M9 is
# obstructed everywhere but on the straps, so no chip signal crosses the slice there either.
text = "\n".join(output)
obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obstructions:
    fail(f"no OBS in {written}")
layers = dict(re.findall(r"LAYER (\S+) ;\n\s+RECT\s+([^;]+);", obstructions.group(1)))
for name in OBSTRUCTED:
    if name not in layers:
        fail(f"{name} not obstructed in {written}")
    box = db.Box(*(nanometres(value) for value in layers[name].split()))
    if box != outline:
        fail(f"{name} obstruction {box} is not the outline {outline}")

free = (db.Region(outline) - strap_region.merged()).merged()
rectangles = []
for polygon in free.each():
    for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
        if not piece.is_box():
            fail(f"M9 obstruction piece {piece} is no rectangle")
        corners = piece.bbox()
        values = " ".join(f"{value / 1000:.3f}" for value in (corners.left, corners.bottom, corners.right, corners.top))
        rectangles.append(f"     RECT  {values} ;")
m9 = re.compile(r"(    LAYER M9 ;\n)\s+RECT\s+[^;]+;")
body, replaced = m9.subn(lambda match: match.group(1) + "\n".join(rectangles), obstructions.group(1))
if replaced != 1:
    fail("M9 obstruction not replaced")
text = text.replace(obstructions.group(1), body)

with open(adjusted, "w") as handle:
    handle.write(text)
print(f"abstract: {adjusted}, supplies on {len(strap_region)} M9 straps, M9 obstructed in {len(rectangles)} rectangles")
