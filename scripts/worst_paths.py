import argparse
import collections
import json
import os
import sys

UNITS = [
    ("u_core.u_validator.", "validator"),
    ("u_core.u_scheduler.", "scheduler"),
    ("u_core.u_exec.", "executor"),
    ("u_core.u_trace.", "trace"),
    ("u_core.g_lane[", "lanes"),
    ("u_core.u_regs.", "register bus"),
    ("u_core.", "core other"),
    ("g_port[", "ports"),
    ("u_mem.device[0].", "SDRAM A"),
    ("u_mem.device[1].", "SDRAM B"),
    ("u_mem.", "memory bridge"),
    ("u_host.", "host port"),
]

# cell delays in ns, read off the logic steps of nextpnr's critical path
# reports of this design
CLOCK_TO_OUT = {"TRELLIS_FF": 0.40, "DP16KD": 4.40}
LUT_TO_F = 0.18
LUT_TO_OFX = 0.31
MUX_TO_OFX = 0.19
CARRY = 0.07
SETUP = 0.10
WRITE_PORTS = ("WAD", "WD", "WRE", "WCK")
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "top"


def logic_delay(kind, port, output):
    # a LUT output sees only its LUT inputs and the carry, the mux output
    # also its select and the other LUT
    if kind != "TRELLIS_COMB":
        return 0.0 if output.startswith(("WDO", "WADO")) else None
    lut_input = port in ("A", "B", "C", "D")
    if output == "F":
        return LUT_TO_F if lut_input else (CARRY if port == "FCI" else None)
    if output == "FCO":
        return CARRY if lut_input or port == "FCI" else None
    if output == "OFX":
        return LUT_TO_OFX if lut_input else (None if port == "FCI" else MUX_TO_OFX)
    return None


def analyse(run, clock, count):
    graph = json.load(open(os.path.join(run, "timing_graph.json")))
    cells = graph["cells"]
    clock_net = "$glbnet$" + clock

    edges = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    arrival = {}
    for net, (driver, port, users) in graph["nets"].items():
        if net.startswith("$glbnet$"):
            continue
        source = (driver, port)
        outputs[driver].append(port)
        kind, _, _, cell_clock = cells[driver]
        if kind in CLOCK_TO_OUT and cell_clock == clock_net:
            arrival[source] = CLOCK_TO_OUT[kind]
        for cell, user_port, delay in users:
            edges[source].append(((cell, user_port), delay, net))
            inputs[cell].append(user_port)
    for cell, ports in inputs.items():
        if cells[cell][0] not in COMBINATIONAL:
            continue
        for port in ports:
            if port.startswith(WRITE_PORTS):
                continue
            for output in outputs[cell]:
                delay = logic_delay(cells[cell][0], port, output)
                if delay is not None:
                    edges[(cell, port)].append(((cell, output), delay, None))

    # longest arrival over the pins that the clock's launch points reach
    reach = set()
    stack = list(arrival)
    while stack:
        pin = stack.pop()
        if pin in reach:
            continue
        reach.add(pin)
        stack.extend(target for target, _, _ in edges.get(pin, ()))
    waiting = collections.Counter()
    for pin in reach:
        for target, _, _ in edges.get(pin, ()):
            waiting[target] += 1
    queue = collections.deque(pin for pin in reach if waiting[pin] == 0)
    previous = {}
    ordered = 0
    while queue:
        pin = queue.popleft()
        ordered += 1
        for target, delay, net in edges.get(pin, ()):
            value = arrival.get(pin, 0.0) + delay
            if value > arrival.get(target, -1.0):
                arrival[target] = value
                previous[target] = (pin, delay, net)
            waiting[target] -= 1
            if waiting[target] == 0:
                queue.append(target)
    if ordered != len(reach):
        sys.exit(f"worst_paths: {run}: combinational loop, {len(reach) - ordered} pins left unordered")

    ends = []
    for (cell, port), value in arrival.items():
        kind, _, _, cell_clock = cells[cell]
        if cell_clock != clock_net:
            continue
        if kind in CLOCK_TO_OUT and port not in ("Q",) and not port.startswith("DO"):
            ends.append((value + SETUP, (cell, port)))
        elif kind in COMBINATIONAL and port.startswith(WRITE_PORTS):
            ends.append((value + SETUP, (cell, port)))
    if not ends:
        sys.exit(f"worst_paths: {run}: no endpoint of clock {clock}")
    ends.sort(reverse=True)

    paths = []
    for total, pin in ends[:count]:
        nets = []
        steps = []
        node = pin
        while node in previous:
            source, delay, net = previous[node]
            steps.append(f"{delay:5.2f} {'route' if net else 'logic'} {source[0]}.{source[1]} -> {node[0]}.{node[1]}")
            if net is not None:
                nets.append((delay, net, source[0], node[0]))
            node = source
        routing = sum(delay for delay, _, _, _ in nets)
        longest = max(nets, default=(0.0, None, node[0], pin[0]))
        paths.append({
            "ns": round(total, 2),
            "start": node[0], "start_unit": unit_of(node[0]),
            "end": pin[0], "end_unit": unit_of(pin[0]),
            "routing_ns": round(routing, 2),
            "nets": len(nets),
            "longest_ns": round(longest[0], 2),
            "longest_from": cells[longest[2]][1:3],
            "longest_to": cells[longest[3]][1:3],
            "steps": steps[::-1],
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--json")
    parser.add_argument("--detail", action="store_true", help="print every step of the worst path")
    args = parser.parse_args()

    everything = {}
    for run in args.runs:
        paths = analyse(run, args.clock, args.count)
        everything[run] = paths
        reported = "no report"
        report_path = os.path.join(run, "report.json")
        if os.path.exists(report_path):
            fmax = json.load(open(report_path))["fmax"].get("$glbnet$" + args.clock, {})
            reported = f"{fmax.get('achieved', 0):.2f} MHz"
        print(f"{run}: nextpnr {reported}, worst here {paths[0]['ns']} ns ({1000 / paths[0]['ns']:.2f} MHz)")
        for path in paths:
            share = 100 * path["routing_ns"] / path["ns"]
            print(f"  {path['ns']:6.2f} ns {share:3.0f}% routing {path['nets']:2d} nets  "
                  f"{path['start_unit']:>13s} -> {path['end_unit']:<13s} "
                  f"longest {path['longest_ns']:.2f} ns {path['longest_from']} -> {path['longest_to']}  "
                  f"{path['start'][:48]} -> {path['end'][:48]}")

        if args.detail:
            for step in paths[0]["steps"]:
                print("    " + step[:200])

    # classes: the units joined and the flop that starts the path
    classes = collections.Counter()
    for paths in everything.values():
        for path in paths:
            classes[(path["start_unit"], path["end_unit"])] += 1
    print("paths by start and end unit:")
    for (start, end), number in classes.most_common():
        print(f"  {number:3d}  {start} -> {end}")
    starts = collections.Counter(path["start"] for paths in everything.values() for path in paths)
    print("most frequent start flops:")
    for start, number in starts.most_common(8):
        print(f"  {number:3d}  {start}")
    if args.json:
        json.dump(everything, open(args.json, "w"), indent=1)


main()
