import re
import sys

import pya

# gds, lef, cell, child, copies and merged are set by klayout -rd.
failures = []

layout = pya.Layout()
layout.read(gds)
tops = [top.name for top in layout.top_cells()]
print(f"gds: {gds.rsplit('/', 1)[-1]} has top cells {tops}, {layout.cells()} cells")
if tops != [cell]:
    failures.append(f"the top cell is {tops}, not {cell}")
    top = layout.cell(cell)
else:
    top = layout.top_cells()[0]

# OUTLINE
# The stream must match the abstract's outline.
with open(lef) as text:
    size = re.search(rf"MACRO {cell}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text.read(), re.S)
if top is None:
    failures.append(f"no cell {cell}")
elif size is None:
    failures.append(f"no SIZE for {cell} in {lef}")
else:
    box = top.dbbox()
    outline = (float(size.group(1)), float(size.group(2)))
    print(f"gds: {cell} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, abstract {outline[0]:.3f} x {outline[1]:.3f} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - outline[0]) > 1e-3 or abs(box.top - outline[1]) > 1e-3:
        failures.append(f"{cell} spans {box}, the abstract {outline[0]} x {outline[1]} um")

# INSTANCES
# The combiner's stream carries the bank's layout under each instance. The
# SRAM cells are empty, since the kit has no layout for them.
if top is not None:
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name == child:
            placed += instance.size()
    print(f"gds: {placed} instances of {child} in {cell}")
    if placed != int(copies):
        failures.append(f"{cell} holds {placed} instances of {child}, not {copies}")
    if merged == "1":
        inner = layout.cell(child)
        if inner is None or inner.is_empty() or inner.bbox().empty():
            failures.append(f"{child} is empty in the stream, so its layout was not merged")
        else:
            print(f"gds: {child} holds {inner.child_instances()} instances")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    print(f"HANDOFF GDS FAIL {cell}: {len(failures)} failures")
    sys.exit(1)
print(f"HANDOFF GDS PASS {cell}")
