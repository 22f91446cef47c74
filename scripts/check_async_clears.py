#!/usr/bin/env python3
import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

# yosys cells by how the check reads them
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux", "$bwmux"}
WHOLE = {"$add", "$sub", "$mul", "$neg", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
         "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
         "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool", "$shift", "$shiftx", "$shl", "$shr", "$sshl", "$sshr",
         "$bmux", "$demux", "$lut", "$sop"}
IGNORED = {"$scopeinfo", "$meminit_v2"}

# flops: clock, asynchronous controls, synchronous reset, inputs
FLOPS = {
    "$dff": ("CLK", (), None, ("D",)),
    "$dffe": ("CLK", (), None, ("D", "EN")),
    "$adff": ("CLK", ("ARST",), None, ("D",)),
    "$adffe": ("CLK", ("ARST",), None, ("D", "EN")),
    "$aldff": ("CLK", ("ALOAD", "AD"), None, ("D",)),
    "$aldffe": ("CLK", ("ALOAD", "AD"), None, ("D", "EN")),
    "$dffsr": ("CLK", ("SET", "CLR"), None, ("D",)),
    "$dffsre": ("CLK", ("SET", "CLR"), None, ("D", "EN")),
    "$sdff": ("CLK", (), "SRST", ("D",)),
    "$sdffe": ("CLK", (), "SRST", ("D", "EN")),
    "$sdffce": ("CLK", (), "SRST", ("D", "EN")),
    "IDDRX1F": ("SCLK", ("RST",), None, ("D",)),
    "ODDRX1F": ("SCLK", ("RST",), None, ("D0", "D1")),
    "OFS1P3BX": ("SCLK", ("PD",), None, ("D", "SP")),
    "FD1S3DX": ("CK", ("CD",), None, ("D",)),
}
BITWISE_CONTROLS = {"$dffsr", "$dffsre"}

# vendor cells without state, and clock sources
BUFFERS = {"DCCA", "DELAYG", "BB"}
SOURCES = {"EHXPLLL"}
WIRING = {"$not", "$pos", "$buf", "DCCA"}


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    elif direction == "input":
                        self.sinks[bit].append((name, port, index))
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            source = net.get("attributes", {}).get("src", "")
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                    self.names[bit].append((name, label, source))

    # names in the scope of the cell that drives the bit, and declared as a reg, come first
    def best(self, bit, scope=None):
        if bit not in self.names:
            return ("bit %s" % bit, "bit %s" % bit)
        if scope is None and bit in self.driver:
            scope = cell_scope(self.driver[bit][0])

        def rank(entry):
            name, label, source = entry
            inside = scope is not None and name.startswith(scope + ".") and "." not in name[len(scope) + 1:]
            return (not inside, not declared_reg(source), name.count("."), len(name), name)
        name, label, source = min(self.names[bit], key=rank)
        return (label, name)

    def name(self, bit, scope=None):
        return self.best(bit, scope)[0]

    def register(self, bit):
        return self.best(bit)[1]

    def through_wiring(self, bit):
        while bit in self.driver:
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind not in WIRING or kind == "DCCA" and port != "CLKO":
                break
            source = cell["connections"]["CLKI" if kind == "DCCA" else "A"]
            if index >= len(source) or isinstance(source[index], str):
                break
            bit = source[index]
        return bit


def cell_scope(name):
    plain = name.replace("$flatten\\", "").replace("\\", "")
    if "$" in plain:
        return plain[:plain.index("$")].rstrip(".")
    return plain.rsplit(".", 1)[0] if "." in plain else ""


declarations = {}


def declared_reg(source):
    match = re.match(r"([^:|]+):(\d+)", source)
    if not match:
        return False
    path, line = match.group(1), int(match.group(2))
    if path not in declarations:
        try:
            declarations[path] = (root / path).read_text().splitlines()
        except OSError:
            declarations[path] = []
    lines = declarations[path]
    return line <= len(lines) and re.match(r"\s*reg\b", lines[line - 1]) is not None


def constant(bits):
    return all(isinstance(bit, str) for bit in bits)


def combinational_arcs(cell, port, index):
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BUFFERS or kind in WHOLE:
        outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
        return [bit for p in outputs for bit in connections[p]]
    y = connections["Y"]
    if port == "S" and kind != "$bwmux":
        return list(y)
    if kind == "$pmux" and port == "B":
        index = index % len(y)
    if index >= len(y):
        return []
    # the top bit of a narrower operand may be extended over the rest of Y
    if index == len(connections[port]) - 1:
        return list(y[index:])
    return [y[index]]


def flop_clock(netlist, cell):
    clock_port = FLOPS[cell["type"]][0]
    bits = cell["connections"][clock_port]
    if constant(bits):
        return None
    return netlist.through_wiring(bits[0])


def find_module(source):
    match = re.match(r"([^:|]+):(\d+)", source or "")
    if not match:
        return "?"
    path, line = match.group(1), int(match.group(2))
    try:
        text = (root / path).read_text().splitlines()[:line]
    except OSError:
        return "?"
    for row in reversed(text):
        found = re.match(r"\s*module\s+(\w+)", row)
        if found:
            return found.group(1)
    return "?"


def synthesize(arguments):
    os.makedirs(os.path.dirname(os.path.abspath(arguments.netlist)), exist_ok=True)
    defines = " ".join("-D" + define for define in arguments.define)
    includes = " ".join("-I" + include for include in arguments.include)
    script = ("read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_io.vh +/ecp5/cells_ff.vh; "
              "read_verilog %s %s %s; hierarchy -check -top %s; proc; flatten; memory_collect; "
              "opt_clean; opt_dff; opt_clean; write_json %s"
              % (defines, includes, " ".join(arguments.files), arguments.top, arguments.netlist))
    try:
        run = subprocess.run(["yosys", "-q", "-p", script], cwd=root, capture_output=True, text=True,
                             timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return "yosys did not run: %s" % error
    if run.returncode != 0:
        lines = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line]
        return "yosys failed: %s" % ("; ".join(lines) or "exit status %d" % run.returncode)
    return None


def reset_synchronizers(netlist):
    candidates = {}
    for name, cell in netlist.cells.items():
        if cell["type"] not in ("$adff", "$adffe") or len(cell["connections"]["Q"]) != 1:
            continue
        control = cell["connections"]["ARST"][0]
        clock = flop_clock(netlist, cell)
        data = cell["connections"]["D"][0]
        if isinstance(data, str) or isinstance(control, str) or clock is None:
            continue
        driver = netlist.driver.get(netlist.through_wiring(data))
        if not driver:
            continue
        first = netlist.cells[driver[0]]
        if (first["type"] == "$adff" and first["connections"]["ARST"][0] == control
                and flop_clock(netlist, first) == clock and constant(first["connections"]["D"])):
            candidates[cell["connections"]["Q"][0]] = (name, driver[0], control, clock)

    # a domain's own synchronizer is one whose clear reaches no other synchronizer
    roots = {}
    for output, (name, first, control, clock) in candidates.items():
        seen = set()
        stack = [control]
        foreign = False
        while stack and not foreign:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in candidates:
                foreign = True
                break
            driver = netlist.driver.get(bit)
            if not driver:
                continue
            cell = netlist.cells[driver[0]]
            if cell["type"] in FLOPS or cell["type"] in SOURCES or cell["type"] == "$mem_v2":
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in cell["connections"][port] if not isinstance(b, str))
        if not foreign:
            roots[output] = (name, first, clock)
    return roots


def propagate(netlist, roots):
    origin_index = {output: position for position, output in enumerate(sorted(roots))}
    fixed = {}
    for output, (name, first, clock) in roots.items():
        fixed[name] = 1 << origin_index[output]
        fixed[first] = 1 << origin_index[output]
    clears = collections.defaultdict(int)
    queue = collections.deque()

    def mark(bit, mask):
        if isinstance(bit, str):
            return
        if clears[bit] | mask != clears[bit]:
            clears[bit] |= mask
            queue.append(bit)

    for output in roots:
        mark(output, fixed[roots[output][0]])
        first_output = netlist.cells[roots[output][1]]["connections"]["Q"][0]
        mark(first_output, fixed[roots[output][0]])

    while queue:
        bit = queue.popleft()
        mask = clears[bit]
        for name, port, index in netlist.sinks.get(bit, ()):
            cell = netlist.cells[name]
            kind = cell["type"]
            if name in fixed:
                continue
            if kind in FLOPS:
                if port in FLOPS[kind][1]:
                    outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
                    for output_port in outputs:
                        q = cell["connections"][output_port]
                        for bit_out in ([q[index]] if kind in BITWISE_CONTROLS else q):
                            mark(bit_out, mask)
            elif kind == "$mem_v2":
                read_port_arcs(cell, port, index, mark, mask)
            elif kind in BITWISE or kind in WHOLE or kind in BUFFERS:
                for bit_out in combinational_arcs(cell, port, index):
                    mark(bit_out, mask)
    return clears, origin_index


def memory_ports(cell):
    parameters = cell["parameters"]
    connections = cell["connections"]
    width = int(parameters["WIDTH"], 2)
    abits = int(parameters["ABITS"], 2)
    reads = int(parameters["RD_PORTS"], 2)
    writes = int(parameters["WR_PORTS"], 2)
    clocked = parameters["RD_CLK_ENABLE"][::-1]
    read_ports = []
    for port in range(reads):
        read_ports.append({
            "clocked": clocked[port] == "1",
            "clock": connections["RD_CLK"][port],
            "address": connections["RD_ADDR"][port * abits:(port + 1) * abits],
            "enable": connections["RD_EN"][port:port + 1],
            "reset": connections["RD_ARST"][port:port + 1] + connections["RD_SRST"][port:port + 1],
            "data": connections["RD_DATA"][port * width:(port + 1) * width],
        })
    write_ports = []
    for port in range(writes):
        write_ports.append({
            "clock": connections["WR_CLK"][port],
            "inputs": (connections["WR_EN"][port * width:(port + 1) * width]
                       + connections["WR_ADDR"][port * abits:(port + 1) * abits]
                       + connections["WR_DATA"][port * width:(port + 1) * width]),
        })
    return read_ports, write_ports


def read_port_arcs(cell, port, index, mark, mask):
    if port not in ("RD_ADDR", "RD_ARST"):
        return
    read_ports, _ = memory_ports(cell)
    bit = cell["connections"][port][index]
    for read_port in read_ports:
        if port == "RD_ADDR" and bit in read_port["address"] and not read_port["clocked"]:
            for bit_out in read_port["data"]:
                mark(bit_out, mask)
        if port == "RD_ARST" and bit in read_port["reset"][:1]:
            for bit_out in read_port["data"]:
                mark(bit_out, mask)


def fan_in(netlist, bits, limit=None):
    leaves = []
    seen = set()
    stack = list(bits)
    while stack and (limit is None or len(leaves) < limit):
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        cell = netlist.cells[driver[0]] if driver else None
        if cell is None or cell["type"] in FLOPS or cell["type"] in SOURCES or cell["type"] == "$mem_v2":
            leaves.append(bit)
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(cell["connections"][port])
    return leaves


def flop_output(netlist, bit):
    driver = netlist.driver.get(bit)
    return driver is not None and netlist.cells[driver[0]]["type"] in FLOPS


def offending_flops(netlist, clears, bits, mask):
    found = set()
    for bit in fan_in(netlist, bits):
        if flop_output(netlist, bit) and FLOPS[netlist.cells[netlist.driver[bit][0]]["type"]][1] \
                and clears.get(bit, 0) & mask:
            found.add(netlist.register(bit))
    return found


def check(netlist, faults, with_reset):
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        known = (kind in FLOPS or kind in BITWISE or kind in WHOLE or kind in IGNORED or kind in BUFFERS
                 or kind in SOURCES or kind == "$mem_v2")
        if not known:
            faults.append("cell %s of type %s is not handled" % (name, kind))
    if faults:
        return [], None

    roots = reset_synchronizers(netlist)
    if not roots:
        faults.append("no reset synchronizer found")
        return [], None
    clears, origin_index = propagate(netlist, roots)
    origins = {position: output for output, position in origin_index.items()}
    domain_of = {origin_index[output]: clock for output, (name, first, clock) in roots.items()}

    # domains named as the reset generator names them
    reset_names = {}
    clock_names = {}
    for output, (name, first, clock) in roots.items():
        instance = cell_scope(name)
        reset_names[origin_index[output]] = instance
        clock_names[clock] = netlist.name(clock, instance.rsplit(".", 1)[0] if "." in instance else "")

    def clock_name(clock):
        return clock_names.get(clock) or (netlist.name(clock) if clock is not None else "none")

    def foreign(bit, clock):
        mask = clears.get(bit, 0) if not isinstance(bit, str) else 0
        return mask & ~sum(1 << p for p, c in domain_of.items() if c == clock)

    # every asynchronous control must come from a domain's reset
    root_cells = {name for name, first, clock in roots.values()} | {first for name, first, clock in roots.values()}
    for name, cell in netlist.cells.items():
        if cell["type"] not in FLOPS or name in root_cells:
            continue
        for port in FLOPS[cell["type"]][1]:
            for bit in cell["connections"][port]:
                if not isinstance(bit, str) and not clears.get(bit):
                    q = cell["connections"].get("Q") or cell["connections"].get("Q0")
                    faults.append("asynchronous %s of %s (%s) comes from no domain reset"
                                  % (port, netlist.name(q[0]), netlist.name(bit)))

    def carried(bits):
        mask = 0
        for bit in bits:
            if not isinstance(bit, str):
                mask |= clears.get(bit, 0)
        return mask

    # State, with its clock, the bits of its input logic, and the clears that
    # its own reset carries. A synchronous reset counts only when a domain
    # reset reaches it, since opt_dff takes any signal that forces a constant
    # for one.
    targets = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in FLOPS:
            clock_port, controls, sync_reset, inputs = FLOPS[kind]
            covered = carried(b for port in controls for b in connections[port])
            if sync_reset:
                covered |= carried(connections[sync_reset])
            used = any(not constant(connections[port]) for port in controls)
            if (used or covered) and not with_reset:
                continue
            clock = flop_clock(netlist, cell)
            q = connections.get("Q") or connections.get("Q0") or []
            entries = []
            for port in inputs:
                for index, bit in enumerate(connections[port]):
                    entries.append((port, bit, q[index] if port == "D" and index < len(q) else None))
            targets.append((name, cell, clock, entries, q, covered))
        elif kind == "$mem_v2":
            read_ports, write_ports = memory_ports(cell)
            for write_port in write_ports:
                if isinstance(write_port["clock"], str):
                    continue
                clock = netlist.through_wiring(write_port["clock"])
                targets.append((name, cell, clock, [("write", bit, None) for bit in write_port["inputs"]], [], 0))
            for read_port in read_ports:
                covered = carried(read_port["reset"])
                if read_port["clocked"] and (with_reset or constant(read_port["reset"])):
                    clock = netlist.through_wiring(read_port["clock"])
                    entries = [("read", bit, None) for bit in read_port["address"] + read_port["enable"]]
                    targets.append((name, cell, clock, entries, read_port["data"], covered))

    hits = collections.OrderedDict()
    samples = set()
    for name, cell, clock, entries, q, covered in targets:
        enables = cell["connections"].get("EN", [])
        for port, bit, output in entries:
            mask = foreign(bit, clock) & ~covered
            if not mask:
                continue
            # a flop whose data reads one flop and nothing else is a synchronizer stage
            if port == "D" and not any(foreign(b, clock) & ~covered for b in enables):
                leaves = fan_in(netlist, [bit], 2)
                if len(leaves) == 1 and flop_output(netlist, leaves[0]):
                    samples.add(netlist.register(output))
                    continue
            register = netlist.register(output) if output is not None else (
                netlist.register(q[0]) if q else name)
            if cell["type"] == "$mem_v2":
                register = name
            key = (register, name)
            entry = hits.setdefault(key, {"cell": cell, "clock": clock, "mask": 0, "inputs": [],
                                          "width": len(q) if cell["type"] != "$mem_v2" else None})
            entry["mask"] |= mask
            entry["inputs"].append(bit)

    # one line per register, merged over its cells
    merged = collections.OrderedDict()
    for (register, name), entry in hits.items():
        line = merged.setdefault(register, {"clock": entry["clock"], "mask": 0, "inputs": [], "width": 0,
                                            "source": entry["cell"]["attributes"].get("src", "")})
        line["width"] = None if entry["width"] is None or line["width"] is None else line["width"] + entry["width"]
        line["mask"] |= entry["mask"]
        line["inputs"] += entry["inputs"]

    # A one-bit register takes the clear or not as one decision and cannot
    # split. Two such registers behind the same clear are not compared.
    results = []
    for register, line in merged.items():
        if line["width"] == 1:
            samples.add(register)
            continue
        resets = []
        for position in sorted(origins):
            if line["mask"] >> position & 1:
                resets.append("%s (%s)" % (reset_names[position], clock_name(domain_of[position])))
        flops = sorted(offending_flops(netlist, clears, line["inputs"], line["mask"]))
        source = line["source"].split("|")[0]
        results.append("%s in %s (%s), clock %s: input logic from %s, cleared by %s"
                       % (register, find_module(source), re.sub(r"\.\d+-.*", "", source),
                          clock_name(line["clock"]),
                          ", ".join(flops) or "?", ", ".join(resets)))
    summary = {"resets": sorted("%s (%s)" % (reset_names[p], clock_name(domain_of[p])) for p in reset_names),
               "targets": len(targets), "samples": sorted(samples)}
    return results, summary


def main():
    parser = argparse.ArgumentParser(description="registers without reset against asynchronous clears "
                                                 "from other clock domains' resets")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="JSON netlist written here")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--with-reset", action="store_true",
                        help="check registers with a reset too, against the clears that their reset does not carry")
    parser.add_argument("--expect-hits", type=int, metavar="COUNT",
                        help="with --expect-fail, the number of registers that the check must name")
    parser.add_argument("--verbose", action="store_true",
                        help="list the domain resets found and the synchronizer stages passed over")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails and every register that it names contains TEXT")
    arguments = parser.parse_args()
    label = arguments.top

    faults = []
    error = synthesize(arguments)
    hits = []
    if error:
        faults.append(error)
    else:
        try:
            with open(arguments.netlist) as handle:
                design = json.load(handle)
            module = design["modules"][arguments.top]
        except (OSError, ValueError, KeyError) as error:
            faults.append("netlist %s not read: %s" % (arguments.netlist, error))
        else:
            hits, summary = check(Netlist(module), faults, arguments.with_reset)
            if summary:
                print("check_async_clears: %s: %d state elements checked against %d domain resets"
                      % (label, summary["targets"], len(summary["resets"])))
                if arguments.verbose:
                    for reset in summary["resets"]:
                        print("check_async_clears: %s: domain reset %s" % (label, reset))
                    for sample in summary["samples"]:
                        print("check_async_clears: %s: synchronizer stage %s" % (label, sample))

    for fault in faults:
        print("check_async_clears: %s: %s" % (label, fault))
    for hit in hits:
        print("check_async_clears: %s: %s" % (label, hit))
    if arguments.expect_fail:
        named = all(arguments.expect_fail in hit.split(" ")[0] for hit in hits)
        counted = arguments.expect_hits is None or len(hits) == arguments.expect_hits
        if hits and not faults and named and counted:
            print("check_async_clears: %s fails as expected (%d registers)" % (label, len(hits)))
            return 0
        print("check_async_clears: %s was expected to fail on %s registers named %s alone"
              % (label, arguments.expect_hits or "some", arguments.expect_fail))
        return 1
    if faults:
        print("check_async_clears: %s: the check did not complete" % label)
        return 1
    if hits:
        print("check_async_clears: %s: %d registers take an asynchronous clear from another domain's reset "
              "through their input logic" % (label, len(hits)))
        return 1
    print("check_async_clears: %s: no register takes an asynchronous clear from another domain's reset "
          "through its input logic" % label)
    return 0


if __name__ == "__main__":
    sys.exit(main())
