import json
import re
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

# every unit keeps at least a quarter of the LUT4 that the customer's table
# estimates, so that a unit emptied by synthesis fails; cells are counted by
# the instance path that their names start with
UNITS = [(f"g_port[{p}]", 2400) for p in range(4)] + \
        [(f"u_core.g_lane[{p}].u_parser", 2000) for p in range(4)] + \
        [(f"u_core.g_lane[{p}].u_builder", 2200) for p in range(4)] + \
        [("u_core.u_validator", 9500), ("u_core.u_scheduler", 4500), ("u_core.u_exec", 1800),
         ("u_mem", 4400), ("u_core.u_trace", 4000), ("u_host u_core.u_regs", 3500)]
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}

# the customer's table, LUT4 and EBR summed over each unit's instances
TABLE = [
    ("RGMII MAC with speed bridges", 4, [f"g_port[{p}]" for p in range(4)], 9600, 16),
    ("receive parser, ICRC check", 4, [f"u_core.g_lane[{p}].u_parser" for p in range(4)], 8000, 4),
    ("response builder", 4, [f"u_core.g_lane[{p}].u_builder" for p in range(4)], 8800, 16),
    ("validator, rings, tables", 1, ["u_core.u_validator"], 9500, 80),
    ("scheduler and fetch engine", 1, ["u_core.u_scheduler"], 4500, 4),
    ("atomic executor", 1, ["u_core.u_exec"], 1800, 1),
    ("SDRAM controllers, translation", 2, ["u_mem"], 4400, 8),
    ("trace capture and trigger", 1, ["u_core.u_trace"], 4000, 24),
    ("host port and register bus", 1, ["u_host", "u_core.u_regs"], 3500, 2),
]


def inside(name, path):
    return name.startswith(path + ".") or name.startswith(path + "_")


netlist_path = sys.argv[3] if len(sys.argv) > 3 else None
if netlist_path:
    netlist = json.load(open(netlist_path))
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        faults.append(f"{netlist_path}: {len(tops)} top modules")
    else:
        used = {}
        table_lut = [0] * len(TABLE)
        table_ebr = [0] * len(TABLE)
        rest_lut = rest_ebr = 0
        for name, cell in tops[0]["cells"].items():
            weight = WEIGHT.get(cell["type"], 0)
            for paths, _ in UNITS:
                if any(inside(name, path) for path in paths.split()):
                    used[paths] = used.get(paths, 0) + weight
            ebr = 1 if cell["type"] == "DP16KD" else 0
            for row, (_, _, paths, _, _) in enumerate(TABLE):
                if any(inside(name, path) for path in paths):
                    table_lut[row] += weight
                    table_ebr[row] += ebr
                    break
            else:
                rest_lut += weight
                rest_ebr += ebr
        for paths, estimate in UNITS:
            count = used.get(paths, 0)
            if 4 * count < estimate:
                faults.append(f"{paths}: {count} LUT4, under a quarter of the estimated {estimate}")

        # Cells whose names carry no instance path (mostly LUTs that the
        # mapper made from logic of several units) are shown on their own line.
        print()
        print(f"{'unit':34s} {'count':>5s} {'LUT4':>7s} {'estimate':>8s} {'EBR':>5s} {'estimate':>8s}")
        for row, (label, count, _, lut_estimate, ebr_estimate) in enumerate(TABLE):
            print(f"{label:34s} {count:5d} {table_lut[row]:7,d} {lut_estimate:8,d} {table_ebr[row]:5d} {ebr_estimate:8d}")
        print(f"{'clocks, pins, unnamed cells':34s} {'':5s} {rest_lut:7,d} {'':8s} {rest_ebr:5d}")
        total_lut = sum(table_lut) + rest_lut
        total_ebr = sum(table_ebr) + rest_ebr
        print(f"{'total':34s} {'':5s} {total_lut:7,d} {sum(row[3] for row in TABLE):8,d} {total_ebr:5d} "
              f"{sum(row[4] for row in TABLE):8d}")
        multipliers = sum(1 for cell in tops[0]["cells"].values() if cell["type"] in ("MULT18X18D", "ALU54B"))
        print(f"multipliers {multipliers}")
        if multipliers:
            faults.append(f"{multipliers} multiplier cells in the netlist (the design uses no multipliers)")

log_path = sys.argv[2] if len(sys.argv) > 2 else None
conflicts = []
if log_path:
    for line in open(log_path):
        if "failed: return code" in line or line.startswith("ERROR"):
            faults.append("synthesis log: " + line.strip()[:160])
        # two processes driving one signal synthesize to whichever driver wins
        elif "multiple conflicting drivers" in line or "Drivers conflicting with a constant" in line \
                or "Latch inferred" in line:
            conflicts.append(line.strip())
        elif conflicts and conflicts[-1].endswith("driver:") and line.startswith("    port "):
            conflicts[-1] += " " + line.split(" of cell ")[-1].strip()

signals = sorted(set(re.sub(r" ?\[[\d:]+\]'?:?$", "", conflict.replace("Warning: ", "").split("' from process")[0])
                     for conflict in conflicts))
faults += ["synthesis log: " + signal[:160] for signal in signals]

for fault in faults:
    print("FAIL", fault)
sys.exit(1 if faults else 0)
