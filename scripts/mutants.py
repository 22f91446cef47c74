import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "equivalent"]

OPERATORS = [
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("lt-to-le", r"(?<![<=])<(?![<=])", "<="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("plus-one-to-two", r"\+ 1'b1|\+ 1(?![0-9'])", "+ 2"),
    ("invert-condition", r"if \((?!!)", "if (!"),
    ("swap-io-type", r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    ("drop-frequency", r"^FREQUENCY ", "# FREQUENCY "),
    ("move-site", r'SITE "([A-Z])(\d+)"', None),
    ("drop-assignment", r"^\s*\w[\w\[\]]* <= .*;\s*$", ";"),
]

CHECKS = {
    "rtl/core/rx_parser.v": "python3 scripts/run_units.py --build {build} tb/unit/rx_parser_tb.v",
    "rtl/core/resp_builder.v": "python3 scripts/run_units.py --build {build} tb/unit/resp_builder_tb.v",
    "rtl/core/validator.v": "python3 scripts/run_units.py --build {build} tb/unit/validator_tb.v",
    "rtl/core/scheduler.v": "python3 scripts/run_units.py --build {build} tb/unit/scheduler_tb.v",
    "rtl/core/fetch_engine.v": "python3 scripts/run_units.py --build {build} tb/unit/scheduler_tb.v",
    "rtl/core/atomic_exec.v": "python3 scripts/run_units.py --build {build} tb/unit/atomic_exec_tb.v",
    "rtl/common/cdc.v": "python3 scripts/run_units.py --build {build} tb/unit/cdc_tb.v",
    "constraints/arouca.lpf": "python3 scripts/check_pins.py constraints/arouca.lpf rtl/proto/arouca_top.v",
}


def read_table():
    if not os.path.exists(TABLE):
        return []
    lines = open(TABLE).read().splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        sys.exit(f"mutants: {TABLE} has no header line")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) == len(FIELDS) - 1:
            fields.append("")
        if len(fields) != len(FIELDS):
            sys.exit(f"mutants: unparsed line in {TABLE}: {line}")
        rows.append(dict(zip(FIELDS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("\t".join(FIELDS) + "\n")
        for row in rows:
            handle.write("\t".join(row[field].replace("\t", " ") for field in FIELDS) + "\n")


def mutate_line(text, operator):
    name, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    if name == "move-site":
        match = re.search(pattern, text)
        if not match:
            return None
        return text[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) % 20 + 1}"' + text[match.end():]
    mutated, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    return mutated if count else None


def draw(count, seed, files):
    rows = read_table()
    generator = random.Random(seed)
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    attempts = 0
    added = 0
    while added < count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        lines = open(path).read().splitlines()
        number = generator.randrange(len(lines))
        text = lines[number]
        if text.strip().startswith("//") or text.strip().startswith("#") and "FREQUENCY" not in text:
            continue
        operator = generator.choice(OPERATORS)[0]
        mutated = mutate_line(text, operator)
        if mutated is None or (path, str(number + 1)) in taken:
            continue
        rows.append({"id": str(next_id), "file": path, "line": str(number + 1), "operator": operator,
                     "original": text.strip(), "mutated": mutated.strip(), "check": CHECKS[path],
                     "equivalent": ""})
        taken.add((path, str(number + 1)))
        next_id += 1
        added += 1
    write_table(rows)
    print(f"drew {added} rows into {TABLE}")


def plant(build, row):
    work = os.path.abspath(os.path.join(build, "tree-" + row["id"]))
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(".", work, ignore=shutil.ignore_patterns("build", ".git"))
    path = os.path.join(work, row["file"])
    lines = open(path).read().split("\n")
    number = int(row["line"]) - 1
    if number >= len(lines) or lines[number].strip() != row["original"]:
        # edits above the line move it; a unique copy of it still counts
        matches = [index for index, text in enumerate(lines) if text.strip() == row["original"]]
        if len(matches) != 1:
            shutil.rmtree(work, ignore_errors=True)
            return f"GONE   {row['id']:>3s} {row['file']}:{row['line']} line no longer matches", 1
        number = matches[0]
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = indent + row["mutated"]
    open(path, "w").write("\n".join(lines))

    command = row["check"].format(build=os.path.join(work, "build"))
    try:
        result = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True, timeout=900)
        caught = result.returncode != 0
    except subprocess.TimeoutExpired:
        caught = False
    shutil.rmtree(work, ignore_errors=True)
    report = ""
    if row["equivalent"]:
        verdict = "EQUIV " if not caught else "CAUGHT"
        if caught:
            report = f"       {row['id']:>3s} listed as equivalent but caught: {row['equivalent']}\n"
        missed = 1 if caught else 0
    else:
        verdict = "CAUGHT" if caught else "MISSED"
        missed = 0 if caught else 1
    return report + f"{verdict} {row['id']:>3s} {row['file']}:{row['line']} {row['operator']}: {row['mutated']}", missed


def run(build, only, jobs):
    rows = read_table()
    if len(rows) < 3:
        sys.exit(f"mutants: the table has {len(rows)} rows, at least three are needed")
    if not any(row["file"].startswith("constraints/") for row in rows):
        sys.exit("mutants: no row plants a fault in the constraints")
    chosen = [row for row in rows if not only or row["id"] in only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda row: plant(build, row), chosen))
    missed = 0
    for report, failed in results:
        print(report)
        missed += failed
    print(f"mutants: {len(chosen) - missed} passed, {missed} failed")
    sys.exit(1 if missed or not chosen else 0)


parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/mutants")
parser.add_argument("--draw", type=int, default=0)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--files", nargs="*", default=sorted(CHECKS))
parser.add_argument("--rows", nargs="*", default=[])
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()
if arguments.draw:
    draw(arguments.draw, arguments.seed, arguments.files)
else:
    run(arguments.build, arguments.rows, arguments.jobs)
