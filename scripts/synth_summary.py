#!/usr/bin/env python3
# Synthesis cell counts
import re
import sys

MARKER = "=== summary ==="
SLVT_LIMIT_PCT = 25.0

path = sys.argv[1]
text = open(path).read().split(MARKER)[0]

# Read the cell lines that follow each module's cell total
cells = {}
in_cells = False
for line in text.splitlines():
    if re.match(r"^\s+\d+\s+\S+\s+cells$", line):
        in_cells = True
        continue
    match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
    if in_cells and match:
        cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    else:
        in_cells = False

area = 0.0
for line in text.splitlines():
    match = re.match(r"^\s+Chip area for (?:top )?module .*: ([\d.]+)", line)
    if match:
        area = float(match.group(1))

flavours = {"L": 0, "R": 0, "SL": 0}
macros = {}
for name, count in cells.items():
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
    if match:
        flavours[match.group(1)] += count
    else:
        macros[name] = count
standard = sum(flavours.values())
flops = sum(count for name, count in cells.items() if re.match(r"(DFF|SDF|ASYNC)", name))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
slvt_pct = 100.0 * flavours["SL"] / standard if standard else 0.0

lines = [
    MARKER,
    f"standard_cells {standard}",
    f"flops {flops}",
    f"clock_gates {gates}",
    f"lvt {flavours['L']}",
    f"rvt {flavours['R']}",
    f"slvt {flavours['SL']}",
    f"slvt_pct {slvt_pct:.1f}",
    f"cell_area_um2 {area:.1f}",
]
lines += [f"macro {name} {count}" for name, count in sorted(macros.items())]
with open(path, "w") as stat:
    stat.write(text.rstrip("\n") + "\n\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
if slvt_pct > SLVT_LIMIT_PCT:
    print(f"synth: SLVT is {slvt_pct:.1f}% of the cells, above {SLVT_LIMIT_PCT:.0f}%")
    sys.exit(1)
