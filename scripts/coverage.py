import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

RTL_FOLDERS = ("rtl/core/", "rtl/proto/", "rtl/common/", "rtl/wrap/fpga/")
RECORD = re.compile(r"C '.*' \d+")


def fail(message):
    sys.exit(f"coverage: {message}")


def rtl_files(file_list):
    names = []
    for line in open(file_list):
        name = line.split("#")[0].strip()
        if name.startswith(RTL_FOLDERS):
            names.append(os.path.normpath(name))
    return names


def procedural(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    return re.search(r"\b(always|initial)\b", text) is not None


INSERT = re.compile(r'__vlCoverInsert\(&\(vlSymsp->__Vcoverage\[\d+\]\), \w+, "([^"]*)", (\d+), (\d+), '
                    r'"[^"]*", "([^"]*)", "([^"]*)", "([^"]*)"\)')


def declared_points(model):
    """Points of the Verilator model, one per source position, with instances merged as in its output."""
    points = set()
    for name in sorted(os.listdir(model)) if os.path.isdir(model) else []:
        if name.endswith(".cpp"):
            points |= set(INSERT.findall(open(os.path.join(model, name)).read()))
    if not points:
        fail(f"no Verilator model with coverage in {model}, so the coverage file cannot be checked against it")
    return points


def read_points(path):
    """Every line of the coverage file must be a header or a whole point record."""
    data = open(path).read()
    if not data.startswith("# SystemC::Coverage-3\n"):
        fail(f"{path} does not start with the coverage header")
    if not data.endswith("\n"):
        fail(f"{path} ends in the middle of a line, so it is cut short")
    points = set()
    for number, line in enumerate(data.splitlines()[1:], start=2):
        if not RECORD.fullmatch(line):
            fail(f"{path}:{number}: unparsed line")
        fields = dict(field.split("\x02", 1) for field in line[3:line.rindex("'")].split("\x01") if field)
        points.add((fields.get("f", ""), fields.get("l", ""), fields.get("n", ""),
                    fields.get("page", ""), fields.get("o", ""), fields.get("S", "")))
    if not points:
        fail(f"{path} holds no coverage points")
    return points


def read_info(path):
    """Line counts per source file from an lcov info file."""
    files = {}
    current = None
    for number, line in enumerate(open(path), start=1):
        line = line.rstrip("\n")
        key, _, value = line.partition(":")
        if line == "end_of_record":
            current = None
        elif key == "SF":
            current = files.setdefault(os.path.normpath(value), {})
        elif key == "DA" and current is not None:
            fields = value.split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line")
            lineno, count = int(fields[0]), int(fields[1])
            current[lineno] = max(current.get(lineno, 0), count)
        elif key in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
            continue
        else:
            fail(f"{path}:{number}: unparsed line")
    return files


parser = argparse.ArgumentParser()
parser.add_argument("coverage_file")
parser.add_argument("--filelist", default="flow/files_fpga.f")
parser.add_argument("--minimum", type=float, default=90.0)
parser.add_argument("--model", help="Verilator build folder, by default obj beside the coverage file")
parser.add_argument("--info", help="keep the lcov info file here")
args = parser.parse_args()

if shutil.which("verilator_coverage") is None:
    fail("verilator_coverage is not installed")
if not os.path.isfile(args.coverage_file):
    fail(f"{args.coverage_file} is missing")
points = read_points(args.coverage_file)
declared = declared_points(args.model or os.path.join(os.path.dirname(args.coverage_file), "obj"))
if points != declared:
    fail(f"{args.coverage_file} holds {len(points)} points, of which {len(points - declared)} are unknown "
         f"to the model, and lacks {len(declared - points)} of the model's {len(declared)}")

with tempfile.TemporaryDirectory() as work:
    info = args.info or os.path.join(work, "coverage.info")
    result = subprocess.run(["verilator_coverage", "--write-info", info, args.coverage_file],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(info):
        fail(f"verilator_coverage failed: {(result.stderr or result.stdout).strip()[-400:]}")
    measured = read_info(info)

expected = rtl_files(args.filelist)
if not expected:
    fail(f"no RTL files in {args.filelist}")

rows = []
unmeasured = []
for name in expected:
    lines = measured.get(name)
    if lines is None:
        rows.append((name, 0, 0))
        if procedural(name):
            unmeasured.append(name)
    else:
        rows.append((name, len(lines), sum(1 for count in lines.values() if count > 0)))

others = sorted(name for name in measured if name not in expected)
found = sum(row[1] for row in rows)
hit = sum(row[2] for row in rows)

width = max(len(row[0]) for row in rows)
print(f"{'file':{width}s} {'lines':>6s} {'hit':>6s} {'cover':>7s}")
for name, lines, covered in rows:
    share = f"{100.0 * covered / lines:6.1f}%" if lines else "      -"
    print(f"{name:{width}s} {lines:6d} {covered:6d} {share}")
for folder in RTL_FOLDERS:
    inside = [row for row in rows if row[0].startswith(folder)]
    lines = sum(row[1] for row in inside)
    covered = sum(row[2] for row in inside)
    share = f"{100.0 * covered / lines:6.1f}%" if lines else "      -"
    print(f"{folder:{width}s} {lines:6d} {covered:6d} {share}")
total = 100.0 * hit / found if found else 0.0
print(f"{'total':{width}s} {found:6d} {hit:6d} {total:6.1f}%")
print(f"coverage: {len(points)} points read, {len(others)} testbench and model files left out")
print(f"coverage: {sum(1 for row in rows if not row[1])} RTL files without coverage points")

if unmeasured:
    fail("no coverage points for " + ", ".join(unmeasured) + ", which hold always or initial blocks")
if not found:
    fail("no RTL lines measured")
if total < args.minimum:
    fail(f"line coverage {total:.1f}% is below {args.minimum:.0f}%")
print(f"coverage: {total:.1f}% of {found} RTL lines, target {args.minimum:.0f}%")
