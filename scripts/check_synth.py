import argparse
import collections
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stat")
parser.add_argument("log")
parser.add_argument("netlist")
parser.add_argument("--reference", default="flow/synth_reference.tsv")
parser.add_argument("--write-reference", metavar="SOURCE",
                    help="write the unit counts of this netlist as the new reference, SOURCE naming the release")
args = parser.parse_args()

stat = json.load(open(args.stat))
design = stat.get("design")
if design is None or "num_cells_by_type" not in design:
    sys.exit("check_synth: no design cell counts in " + args.stat)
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

UNITS = [f"g_port[{p}]" for p in range(4)] + \
        [f"u_core.g_lane[{p}].u_parser" for p in range(4)] + \
        [f"u_core.g_lane[{p}].u_builder" for p in range(4)] + \
        ["u_core.u_validator", "u_core.u_scheduler", "u_core.u_exec", "u_mem", "u_core.u_trace",
         "u_host", "u_core.u_regs"]
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}

# allowed move from the reference in percent, with EBRs exact
BAND = {"lut4": 10, "ff": 5, "ebr": 0}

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

# names that yosys made up from a neighbouring cell carry no hierarchy
AUTONAME = re.compile(r"_(LUT4|TRELLIS_[A-Z0-9]+|CCU2C|PFUMX|L6MUX21|DP16KD|[IO]DDRX1F|EHXPLLL|DCCA|LUTN)_[A-Z]")


def unit_of(path):
    for unit in UNITS:
        if path == unit or path.startswith(unit + "."):
            return unit
    return None


def attribute(top):
    # Cell names follow a neighbouring net and often name another unit, so a
    # register goes by its source file and logic by the majority of its drivers.
    cells = top["cells"]
    scopes = {name: cell["attributes"].get("module_src", "").split(":")[0]
              for name, cell in cells.items() if cell["type"] == "$scopeinfo"}

    names = collections.defaultdict(list)
    for name, wire in top["netnames"].items():
        if wire.get("hide_name") or AUTONAME.search(name):
            continue
        for bit in wire["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    drivers = {}
    consumers = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "$scopeinfo":
            continue
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    if direction == "output":
                        drivers[bit] = name
                    else:
                        consumers[bit].append(name)

    def scope_prefixes(text):
        found = []
        position = text.find(".")
        while position >= 0:
            if text[:position] in scopes:
                found.append(text[:position])
            position = text.find(".", position + 1)
        return found

    def output_names(cell):
        return [rtl_name for port, direction in cell.get("port_directions", {}).items() if direction == "output"
                for bit in cell["connections"][port] if isinstance(bit, int) for rtl_name in names[bit]]

    label = {}
    ambiguous = {}
    for name, cell in cells.items():
        if cell["type"] == "$scopeinfo" or cell["type"] in COMBINATIONAL:
            continue
        sources = {part.split(":")[0] for part in cell.get("attributes", {}).get("src", "").split("|")
                   if part.startswith("rtl/")}
        references = ([] if AUTONAME.search(name) else [name]) + output_names(cell)
        candidates = {scope for text in references for scope in scope_prefixes(text + ".")}
        matching = [scope for scope in candidates if scopes[scope] in sources]
        if not matching and sources:
            same_module = [scope for scope in scopes if scopes[scope] in sources]

            def common_length(scope):
                return max([len(os.path.commonprefix([scope + ".", text])) for text in references] or [0])

            if same_module:
                best = max(common_length(scope) for scope in same_module)
                matching = [scope for scope in same_module if common_length(scope) == best]
                units = {unit_of(scope) for scope in matching} - {None}
                if len(units) > 1:
                    ambiguous[name] = units
                    continue
        pick = max(matching or candidates, key=lambda scope: (scope.count("."), scope), default=None)
        label[name] = unit_of(pick) if pick else None

    for name, units in sorted(ambiguous.items()):
        seen = {name}
        frontier = [name]
        found = None
        for _ in range(8):
            following = []
            for current in frontier:
                cell = cells[current]
                for port in sorted(cell["connections"]):
                    if cell["port_directions"].get(port) == "output":
                        continue
                    for bit in cell["connections"][port]:
                        if not isinstance(bit, int) or bit not in drivers or len(consumers[bit]) > 64:
                            continue
                        driver = drivers[bit]
                        if driver in seen:
                            continue
                        seen.add(driver)
                        if label.get(driver) in units:
                            found = label[driver]
                            break
                        following.append(driver)
                    if found:
                        break
                if found:
                    break
            if found:
                break
            frontier = following
        label[name] = found

    # combinational cells, iterative to stay clear of the recursion limit
    for start in cells:
        if start in label or cells[start]["type"] == "$scopeinfo":
            continue
        stack = [start]
        while stack:
            current = stack[-1]
            if current in label:
                stack.pop()
                continue
            cell = cells[current]
            inputs = [drivers[bit] for port, direction in cell["port_directions"].items() if direction != "output"
                      for bit in cell["connections"][port]
                      if isinstance(bit, int) and bit in drivers and len(consumers[bit]) <= 64]
            pending = [driver for driver in inputs if driver not in label and driver not in stack]
            if pending:
                stack.extend(pending)
                continue
            votes = collections.Counter(label[driver] for driver in inputs if driver in label and label[driver])
            if not votes:
                votes = collections.Counter(label.get(consumer)
                                            for port, direction in cell["port_directions"].items()
                                            if direction == "output"
                                            for bit in cell["connections"][port] if isinstance(bit, int)
                                            for consumer in consumers[bit] if label.get(consumer))
            label[current] = max(sorted(votes), key=lambda unit: votes[unit]) if votes else None
            stack.pop()

    counts = collections.defaultdict(lambda: {"lut4": 0, "ff": 0, "ebr": 0})
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        entry = counts[label.get(name)]
        entry["lut4"] += WEIGHT.get(kind, 0)
        entry["ff"] += 1 if kind == "TRELLIS_FF" else 0
        entry["ebr"] += 1 if kind == "DP16KD" else 0
    return counts


def read_reference(path):
    reference = {}
    source = None
    if not os.path.isfile(path):
        sys.exit(f"check_synth: no reference table {path}")
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            source = source or line[1:].strip()
            continue
        fields = line.split()
        if not fields or fields[0] == "unit":
            continue
        if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
            sys.exit(f"check_synth: {path}:{number}: expected unit, lut4, ff and ebr")
        reference[fields[0]] = dict(zip(("lut4", "ff", "ebr"), map(int, fields[1:])))
    missing = [unit for unit in UNITS if unit not in reference]
    if missing:
        sys.exit(f"check_synth: {path} has no row for " + ", ".join(missing))
    return reference, source


netlist = json.load(open(args.netlist))
tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"check_synth: {args.netlist}: {len(tops)} top modules")
counts = attribute(tops[0])

if args.write_reference:
    with open(args.reference, "w") as table:
        table.write(f"# {args.write_reference}\n")
        table.write("# written by scripts/check_synth.py --write-reference\n")
        table.write("unit\tlut4\tff\tebr\n")
        for unit in UNITS:
            table.write(f"{unit}\t{counts[unit]['lut4']}\t{counts[unit]['ff']}\t{counts[unit]['ebr']}\n")
    print(f"wrote {args.reference}")

reference, source = read_reference(args.reference)
print()
print(f"units against {source}, band LUT4 {BAND['lut4']}%, FF {BAND['ff']}%, EBR exact")
print(f"{'unit':28s} {'LUT4':>7s} {'ref':>7s} {'move':>7s} {'FF':>6s} {'ref':>6s} {'move':>7s} {'EBR':>4s} {'ref':>4s}")
for unit in UNITS:
    moves = []
    for measure in ("lut4", "ff", "ebr"):
        now, then = counts[unit][measure], reference[unit][measure]
        move = 100.0 * (now - then) / then if then else (0.0 if now == 0 else 100.0)
        moves.append(move)
        if abs(now - then) * 100 > BAND[measure] * then:
            faults.append(f"{unit}: {now} {measure.upper()} against {then} in the reference ({move:+.1f}%)")
    print(f"{unit:28s} {counts[unit]['lut4']:7,d} {reference[unit]['lut4']:7,d} {moves[0]:+6.1f}% "
          f"{counts[unit]['ff']:6,d} {reference[unit]['ff']:6,d} {moves[1]:+6.1f}% "
          f"{counts[unit]['ebr']:4d} {reference[unit]['ebr']:4d}")
print(f"{'no unit':28s} {counts[None]['lut4']:7,d} {'':7s} {'':7s} {counts[None]['ff']:6,d}")

print()
print(f"{'unit':34s} {'count':>5s} {'LUT4':>7s} {'estimate':>8s} {'EBR':>5s} {'estimate':>8s}")
for label_text, count, paths, lut_estimate, ebr_estimate in TABLE:
    lut_sum = sum(counts[path]["lut4"] for path in paths)
    ebr_sum = sum(counts[path]["ebr"] for path in paths)
    print(f"{label_text:34s} {count:5d} {lut_sum:7,d} {lut_estimate:8,d} {ebr_sum:5d} {ebr_estimate:8d}")
total_lut = sum(entry["lut4"] for entry in counts.values())
total_ebr = sum(entry["ebr"] for entry in counts.values())
print(f"{'total':34s} {'':5s} {total_lut:7,d} {sum(row[3] for row in TABLE):8,d} {total_ebr:5d} "
      f"{sum(row[4] for row in TABLE):8d}")
multipliers = sum(1 for cell in tops[0]["cells"].values() if cell["type"] in ("MULT18X18D", "ALU54B"))
print(f"multipliers {multipliers}")
if multipliers:
    faults.append(f"{multipliers} multiplier cells in the netlist (the design uses no multipliers)")

conflicts = []
for line in open(args.log):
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
