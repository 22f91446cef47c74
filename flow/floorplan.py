import json
import os

# Regions bind flip-flops and block RAMs only. LUT names come from the nets
# that synthesis merged them into, which can belong to another unit.
BOUND_TYPES = {"TRELLIS_FF", "DP16KD"}

regions = []
with open(os.environ.get("FLOORPLAN", "constraints/floorplan.tsv")) as handle:
    for line in handle:
        if not line.strip() or line.startswith("#"):
            continue
        name, x0, y0, x1, y1, prefixes = line.rstrip("\n").split("\t")
        ctx.createRectangularRegion(name, int(x0), int(y0), int(x1), int(y1))
        regions.append((name, prefixes.split()))

bound = {name: 0 for name, _ in regions}
for cell_name, cell in ctx.cells:
    if cell.type not in BOUND_TYPES:
        continue
    for name, prefixes in regions:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            bound[name] += 1
            break

for name, count in bound.items():
    print(f"floorplan: region {name} binds {count} cells")
    if count == 0:
        raise SystemExit(f"floorplan: region {name} binds no cell")
if os.environ.get("FLOORPLAN_OUT"):
    with open(os.environ["FLOORPLAN_OUT"], "w") as handle:
        json.dump(bound, handle, indent=1)
