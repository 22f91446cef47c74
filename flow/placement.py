import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    cells[name] = [location.x, location.y, cell.type]

with open(os.environ.get("PLACEMENT_OUT", "placement.json"), "w") as handle:
    json.dump(cells, handle)
