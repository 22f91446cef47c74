import argparse
import json
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def active_text(path, defines, expand=True):
    """A source file with its includes expanded and inactive branches dropped."""
    kept = []
    active = [True]
    for line in strip_comments(open(path).read()).splitlines():
        words = line.split()
        directive = words[0] if words else ""
        if directive == "`ifdef":
            active.append(active[-1] and words[1] in defines)
        elif directive == "`ifndef":
            active.append(active[-1] and words[1] not in defines)
        elif directive == "`else":
            active[-1] = active[-2] and not active[-1]
        elif directive == "`endif":
            active.pop()
        elif not active[-1]:
            continue
        elif directive == "`include":
            if expand:
                kept.append(active_text(os.path.join(os.path.dirname(path), words[1].strip('"')), defines))
        else:
            kept.append(line)
    return "\n".join(kept)


def library_modules(path, defines):
    """Each module of a model file, and whether it has a body or is a black box."""
    found = {}
    pattern = r"((?:\(\*[^*]*\*\)\s*)*)module\s+(\\\S+|\w+)(.*?)\bendmodule"
    for match in re.finditer(pattern, active_text(path, defines), re.S):
        attributes, name, body = match.groups()
        statements = body.split(";", 1)[1] if ";" in body else ""
        behaviour = re.search(r"\b(assign|always|initial|generate)\b|\w+\s+(#\s*\(|\w+\s*\()", statements)
        found.setdefault(name.lstrip("\\"), (path, "blackbox" not in attributes and bool(behaviour)))
    return found


def port_range(bits, offset=0, upto=False):
    if len(bits) == 1 and not offset:
        return ""
    high, low = offset + len(bits) - 1, offset
    return f"[{low}:{high}] " if upto else f"[{high}:{low}] "


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


parser = argparse.ArgumentParser()
parser.add_argument("json")
parser.add_argument("--top", default="arouca_top")
parser.add_argument("--netlist-top", default="arouca_netlist")
parser.add_argument("--models", required=True)
parser.add_argument("--library", required=True)
parser.add_argument("--testbench", nargs="+", required=True)
parser.add_argument("--define", action="append", default=[], help="macro defined in the testbench build")
parser.add_argument("--shell", required=True)
args = parser.parse_args()

try:
    design = json.load(open(args.json))
except (OSError, ValueError) as error:
    sys.exit(f"prepare: cannot read {args.json}: {error}")
top = design["modules"].get(args.top)
if top is None:
    sys.exit(f"prepare: {args.json} has no module {args.top}")

# a model for every cell type
own = library_modules(args.models, set())
installed = library_modules(args.library, {"NO_INCLUDES"})
counts = {}
for cell in top["cells"].values():
    counts[cell["type"]] = counts.get(cell["type"], 0) + 1

missing = []
print(f"{'cell':24s} {'count':>7s}  model")
for kind in sorted(counts):
    if kind == "$scopeinfo":
        source = "none needed, not written to the netlist"
    elif kind in own and own[kind][1]:
        source = args.models + (" (replaces the installed one)" if kind in installed else "")
    elif kind in installed and installed[kind][1]:
        source = installed[kind][0]
    else:
        source = "MISSING" + (" (installed one is a black box)" if kind in installed else "")
        missing.append(kind)
    print(f"{kind:24s} {counts[kind]:7d}  {source}")
problems = []
if missing:
    problems.append(f"no simulation model for {', '.join(missing)}")

# testbench references into the design, rebuilt as scopes of the shell
references = set()
path_pattern = r"\bdut\.((?:[A-Za-z_]\w*(?:\[\d+\])?\.)*[A-Za-z_]\w*)"
for path in args.testbench:
    references |= set(re.findall(path_pattern, active_text(path, set(args.define), expand=False)))
nets = top["netnames"]
absent = sorted(name for name in references if name not in nets)
if absent:
    problems.append("nets referenced by the testbench are not in the netlist:\n  " + "\n  ".join(absent))
tree = {}
for name in sorted(references):
    *scopes, leaf = name.split(".")
    node = tree
    for scope in scopes:
        node = node.setdefault(scope, {})
    node[leaf] = name
if problems:
    sys.exit("\n".join("prepare: " + problem for problem in problems))

lines = [f"module {args.top} #(", "    parameter SDRAM_INIT_CYCLES = 0", ") ("]
ports = list(top["ports"].items())
for index, (name, port) in enumerate(ports):
    width = port_range(port["bits"], port.get("offset", 0), port.get("upto", 0))
    comma = "," if index + 1 < len(ports) else ""
    lines.append(f"    {port['direction']:6s} wire {width}{name}{comma}")
lines.append(");")
lines.append(f"    {args.netlist_top} netlist (")
for index, (name, port) in enumerate(ports):
    comma = "," if index + 1 < len(ports) else ""
    lines.append(f"        .{name}({name}){comma}")
lines.append("    );")


def width_of(name):
    net = nets[name]
    return port_range(net["bits"], net.get("offset", 0), net.get("upto", 0))


# A tap is a copy of a netlist net. A force on it would not reach the netlist,
# so any difference between the two stops the run.
def drive(pad, leaf, source):
    lines.append(f"{pad}assign {leaf} = netlist.{escaped(source)};")
    lines.append(f"{pad}always @({leaf} or netlist.{escaped(source)}) #0.001")
    lines.append(f"{pad}    if ({leaf} !== netlist.{escaped(source)})")
    lines.append(f'{pad}        $fatal(1, "%m.{leaf}: forced, but the netlist net {source} is not");')


def split(component):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", component)
    return (found.group(1), int(found.group(2))) if found else (component, None)


loops = 0


def emit(node, depth):
    global loops
    pad = "    " * depth
    groups = {}
    for component in node:
        base, index = split(component)
        groups.setdefault(base, {})[index] = node[component]
    for base in sorted(groups):
        entries = groups[base]
        if None in entries:
            if len(entries) > 1:
                sys.exit(f"prepare: {base} is referenced both with and without an index")
            value = entries[None]
            if isinstance(value, dict):
                lines.append(f"{pad}if (1) begin : {base}")
                emit(value, depth + 1)
                lines.append(f"{pad}end")
            else:
                lines.append(f"{pad}wire {width_of(value)}{base};")
                drive(pad, base, value)
            continue
        # a generate loop, with each referenced index filled in by its own branch
        loops += 1
        index_name = f"index_{loops}"
        lines.append(f"{pad}for ({index_name} = 0; {index_name} <= {max(entries)}; "
                     f"{index_name} = {index_name} + 1) begin : {base}")
        children = {}
        for index, value in sorted(entries.items()):
            if not isinstance(value, dict):
                sys.exit(f"prepare: {base}[{index}] is referenced as a net, which the shell does not rebuild")
            for child, subtree in value.items():
                if split(child)[1] is not None:
                    sys.exit(f"prepare: nested generate loops under {base} are not rebuilt")
                children.setdefault(child, {})[index] = subtree
        inner = pad + "    "
        for child in sorted(children):
            per_index = children[child]
            if all(isinstance(value, str) for value in per_index.values()):
                widest = max(per_index.values(), key=lambda name: len(nets[name]["bits"]))
                lines.append(f"{inner}wire {width_of(widest)}{child};")
                for index, value in sorted(per_index.items()):
                    lines.append(f"{inner}if ({index_name} == {index}) begin")
                    drive(inner + "    ", child, value)
                    lines.append(f"{inner}end")
            elif all(isinstance(value, dict) for value in per_index.values()):
                keyword = "if"
                for index, subtree in sorted(per_index.items()):
                    lines.append(f"{inner}{keyword} ({index_name} == {index}) begin : {child}")
                    emit(subtree, depth + 2)
                    lines.append(f"{inner}end")
                    keyword = "else if"
            else:
                sys.exit(f"prepare: {base}[].{child} is both a net and a scope")
        lines.append(f"{pad}end")


if tree:
    body_start = len(lines)
    lines.append("    generate")
    emit(tree, 2)
    lines.append("    endgenerate")
    if loops:
        lines.insert(body_start, "    genvar " + ", ".join(f"index_{n + 1}" for n in range(loops)) + ";")
lines.append("endmodule")
open(args.shell, "w").write("\n".join(lines) + "\n")
print(f"prepare: shell {args.shell} with {len(ports)} ports and {len(references)} testbench taps")
