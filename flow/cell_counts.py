import re
import sys

# Cells and flops by module, from the cell usage report of a run that kept the units.
rows = []
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (\S+) ===", line)
    if heading:
        module = heading.group(1)
        rows.append([module, 0, 0, 0.0])
        continue
    entry = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
    if entry and module:
        count, area, name = int(entry.group(1)), float(entry.group(2)), entry.group(3)
        if name == "cells":
            rows[-1][1] = count
            rows[-1][3] = area
        elif name.startswith(("DFF", "SDF")):
            rows[-1][2] += count

print(f"{'module':32} {'cells':>8} {'flops':>8} {'area_um2':>10}")
for module, cells, flops, area in sorted(rows, key=lambda row: -row[1]):
    print(f"{module:32} {cells:8} {flops:8} {area:10.1f}")
