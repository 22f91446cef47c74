import json
import sys

stat = json.load(open(sys.argv[1]))
design = stat.get("design")
if design is None or "num_cells_by_type" not in design:
    sys.exit("check_synth: no design cell counts in " + sys.argv[1])
cells = design["num_cells_by_type"]

lut4 = cells.get("LUT4", 0)
carry = cells.get("CCU2C", 0)
lutram = cells.get("TRELLIS_DPR16X4", 0)
flops = cells.get("TRELLIS_FF", 0)
ebr = cells.get("DP16KD", 0)
print(f"LUT4 {lut4}, CCU2C {carry} ({2 * carry} LUT4), DPR16X4 {lutram} ({2 * lutram} LUT4), "
      f"logic LUT4 total {lut4 + 2 * carry + 2 * lutram}")
print(f"TRELLIS_FF {flops}, DP16KD {ebr} of 208")

faults = []
for multiplier in ("MULT18X18D", "ALU54B"):
    if cells.get(multiplier, 0):
        faults.append(f"{cells[multiplier]} {multiplier} (the design uses no multipliers)")
if ebr > 208:
    faults.append(f"{ebr} DP16KD exceed the device's 208")
unknown = [name for name in cells if name.startswith("$") and name != "$scopeinfo"]
if unknown:
    faults.append("unmapped cells: " + ", ".join(sorted(unknown)))

log_path = sys.argv[2] if len(sys.argv) > 2 else None
if log_path:
    for line in open(log_path):
        if "failed: return code" in line or line.startswith("ERROR"):
            faults.append("synthesis log: " + line.strip()[:160])

for fault in faults:
    print("FAIL", fault)
sys.exit(1 if faults else 0)
