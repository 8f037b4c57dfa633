import re
import sys

import pya

# Globals from klayout -rd: gds (the view), lef (the block's abstract)
lef_text = open(lef).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M)
lef_pins = set(re.findall(r"^\s*PIN (\S+)", lef_text, re.M))
if not size or not lef_pins:
    sys.exit(f"read_back_gds: no SIZE or no PIN in {lef}")
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
failures = []
if tops != ["hle"]:
    failures.append(f"top cells {tops}, expected hle alone")
top = layout.cell("hle")

# OUTLINE
box = top.dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    failures.append(f"shapes reach outside the {width} x {height} um outline: {box}")
if box.width() < 0.99 * width or box.height() < 0.99 * height:
    failures.append(f"layout spans {box.width():.3f} x {box.height():.3f} um of the {width} x {height} um outline")

# CELLS
# The stream keeps the cells as instances, fill and taps among them.
counts = {"FILLER": 0, "DECAP": 0, "TAPCELL": 0, "fake": 0, "other": 0}
for instance in top.each_inst():
    name = instance.cell.name
    kind = next((prefix for prefix in ("FILLER", "DECAP", "TAPCELL", "fake") if name.startswith(prefix)), "other")
    counts[kind] += instance.size()
for kind in ("FILLER", "TAPCELL", "other"):
    if not counts[kind]:
        failures.append(f"no {kind} cell instances")
if counts["fake"] != 15:
    failures.append(f"{counts['fake']} macro instances, expected 15")

# PIN LABELS
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(lef_pins - labels)
if missing:
    failures.append(f"{len(missing)} LEF pins without a label in the GDS, first {missing[:5]}")

print(f"read_back_gds: {gds}: top hle, {box.width():.3f} x {box.height():.3f} um, "
      + ", ".join(f"{kind} {count}" for kind, count in counts.items())
      + f", {len(labels)} labels for {len(lef_pins)} LEF pins")
for failure in failures:
    print(f"read_back_gds: FAIL {failure}")
sys.exit(1 if failures else 0)
