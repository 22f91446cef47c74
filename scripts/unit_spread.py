"""Spread of each unit in a placement: cells, the 10th to 90th percentile of x and y, and EBRs by row.

Usage: unit_spread.py PLACEMENT_JSON

PLACEMENT_JSON is the record that flow/placement.py writes before routing (cell name to x, y and cell type).
A cell belongs to the unit whose instance path its name starts with. The table is printed as
reStructuredText for the floorplan chapter.
"""
import json
import re
import sys

UNITS = [
    ("RGMII ports and speed bridges", [r"g_port\["]),
    ("response builders", [r"u_core\.g_lane\[\d\]\.u_builder"]),
    ("receive parsers", [r"u_core\.g_lane\[\d\]\.u_parser"]),
    ("scheduler and fetch engine", [r"u_core\.u_scheduler\."]),
    ("validator, rings and tables", [r"u_core\.u_validator\."]),
    ("atomic executor", [r"u_core\.u_exec\."]),
    ("trace unit", [r"u_core\.u_trace\."]),
    ("register bus", [r"u_core\.u_regs\."]),
    ("host port", [r"u_host\."]),
    ("SDRAM bridge, core side", [r"u_mem\.front\."]),
    ("SDRAM device A", [r"u_mem\.device\[0\]\."]),
    ("SDRAM device B", [r"u_mem\.device\[1\]\."]),
]
REST = "clocks, resets, I/O and the rest"
EBR_ROWS = (22, 46, 70, 82)


def unit_of(name):
    for unit, patterns in UNITS:
        if any(re.match(pattern, name) for pattern in patterns):
            return unit
    return REST


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * (len(values) - 1) + 0.5))]


placed = json.load(open(sys.argv[1]))
if not placed:
    sys.exit("unit_spread: no placed cells")
cells = {}
ebrs = {}
for name, (x, y, kind) in placed.items():
    unit = unit_of(name)
    cells.setdefault(unit, []).append((x, y))
    if kind == "DP16KD":
        if y not in EBR_ROWS:
            sys.exit(f"unit_spread: EBR {name} in row {y}, not an EBR row")
        ebrs.setdefault(unit, {}).setdefault(y, 0)
        ebrs[unit][y] += 1

rows = []
for unit in [u for u, _ in UNITS] + [REST]:
    if unit not in cells:
        sys.exit(f"unit_spread: no cell of unit {unit}")
    xs = [x for x, _ in cells[unit]]
    ys = [y for _, y in cells[unit]]
    rows.append((unit, f"{len(xs):,}", f"{percentile(xs, 0.1)} to {percentile(xs, 0.9)}",
                 f"{percentile(ys, 0.1)} to {percentile(ys, 0.9)}",
                 ", ".join(f"{n} in row {y}" for y, n in sorted(ebrs.get(unit, {}).items()))))

head = ("Unit", "Cells", "x", "y", "EBRs by row")
widths = [max(len(r[i]) for r in rows + [head]) for i in range(5)]
rule = " ".join("=" * w for w in widths)
print(rule)
print(" ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
print(rule)
for r in rows:
    print(" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
print(rule)
print(f"{len(placed):,} placed cells")
