import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys


def file_list(face):
    names = []
    for line in open(f"flow/files_{face}.f"):
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names


def closing_line(text):
    found = re.findall(r"^\s*(?:\w+: )?(\d+) passed, (\d+) failed", text, re.M)
    return tuple(map(int, found[-1])) if found else None


def run(job):
    bench, simulator, face, build = job
    name = os.path.basename(bench)[:-2]
    out = os.path.join(build, f"{name}-{simulator}-{face}")
    os.makedirs(out, exist_ok=True)
    support = sorted(set(glob.glob("tb/unit/*.v")) - set(glob.glob("tb/unit/*_tb.v")))
    sources = file_list(face) + sorted(glob.glob("tb/models/*.v")) + support + [bench]
    if simulator == "icarus":
        build_cmd = ["iverilog", "-g2012", "-Irtl/include", "-Itb", "-s", name, "-o", f"{out}/sim"] + sources
        run_cmd = ["vvp", "-n", f"{out}/sim"]
    else:
        large = "-f" + os.path.abspath("flow/large_objects.mk")
        build_cmd = ["verilator", "--binary", "--timing", "-j", "2", "-MAKEFLAGS", large,
                     "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--timescale", "1ns/1ps", "-Irtl/include", "-Itb", "--top-module", name,
                     "-Mdir", f"{out}/obj", "-o", "sim"] + sources
        run_cmd = [f"{out}/obj/sim"]
    built = subprocess.run(build_cmd, capture_output=True, text=True)
    if built.returncode != 0:
        return name, simulator, face, False, "build failed: " + (built.stderr or built.stdout)[-800:]
    try:
        ran = subprocess.run(run_cmd, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return name, simulator, face, False, "time-out"
    log = ran.stdout + ran.stderr
    open(f"{out}/sim.log", "w").write(log)
    counts = closing_line(log)
    if counts is None:
        return name, simulator, face, False, "no closing line"
    passed, failed = counts
    good = ran.returncode == 0 and failed == 0 and passed > 0
    return name, simulator, face, good, f"{passed} passed, {failed} failed, exit {ran.returncode}"


parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/unit")
parser.add_argument("benches", nargs="*")
args = parser.parse_args()

benches = args.benches or sorted(glob.glob("tb/unit/*_tb.v"))
if not benches:
    sys.exit("run_units: no unit testbenches found")
jobs = [(bench, "icarus", face, args.build) for bench in benches for face in ("fpga", "asic")]
jobs += [(bench, "verilator", "fpga", args.build) for bench in benches]

failures = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=12) as pool:
    for name, simulator, face, good, detail in pool.map(run, jobs):
        print(f"{'PASS' if good else 'FAIL'} {name:24s} {simulator:9s} {face:4s} {detail}")
        failures += 0 if good else 1
print(f"units: {len(jobs) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
