import re
import sys
from collections import defaultdict

# Cells and flops of each unit, with the submodules of an instance counted in the unit that holds them. Macros are
# left out of the cells and the area.
report = open(sys.argv[1]).read()
cells = defaultdict(int)
flops = defaultdict(int)
buffers = defaultdict(int)
area = defaultdict(float)
for block in re.split(r"^=== ", report, flags=re.M)[1:]:
    title = block.split(" ===")[0]
    if "$" not in title:
        continue
    path = title.split("$", 1)[1].split(".")[1:]
    if not path:
        continue
    unit = re.sub(r"\[\d+\]$", "", path[1] if path[0].startswith("g_") and len(path) > 1 else path[0])
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)$", block, flags=re.M):
        if name == "cells":
            cells[unit] += int(count)
            area[unit] += float(cell_area)
        elif name.startswith("fake"):
            cells[unit] -= int(count)
            area[unit] -= float(cell_area)
        elif re.match(r"(DFF|SDF)", name):
            flops[unit] += int(count)
        elif name.startswith("BUF"):
            buffers[unit] += int(count)

print(f"{'unit':21} {'cells':>8} {'buffers':>8} {'flops':>7} {'area um2':>9}")
for unit in sorted(cells, key=lambda name: -cells[name]):
    print(f"{unit:21} {cells[unit]:8} {buffers[unit]:8} {flops[unit]:7} {area[unit]:9.0f}")
print(f"{'total':21} {sum(cells.values()):8} {sum(buffers.values()):8} {sum(flops.values()):7} {sum(area.values()):9.0f}")
