import json
import re
import sys

GRAY_BOUND_NS = 8.0

log_path, crossings_path = sys.argv[1], sys.argv[2]
log = open(log_path).read()
nets = json.load(open(crossings_path))

faults = []
routed = log.split("Routing complete")[-1] if "Routing complete" in log else None
if routed is None:
    sys.exit("check_crossings: no routed timing in " + log_path)
pairs = re.findall(r"Max delay posedge (\S+)\s+-> posedge (\S+)\s*: ([\d.]+) ns", routed)
print(f"{'from':40s} {'to':40s} {'max ns':>7s}")
for source, target, delay in pairs:
    delay = float(delay)
    flag = ""
    if delay > GRAY_BOUND_NS:
        flag = "  OVER"
        faults.append(f"{source} -> {target} {delay} ns")
    print(f"{source:40s} {target:40s} {delay:7.2f}{flag}")

gray = {name: net for name, net in nets.items() if "_gray" in name}
if not gray:
    faults.append("no gray-pointer nets found in the routed design")
worst = 0.0
for name, net in gray.items():
    for user in net["users"]:
        worst = max(worst, user["delay_ns"])
        if user["delay_ns"] > GRAY_BOUND_NS:
            faults.append(f"gray net {name} to {user['cell']} routes in {user['delay_ns']} ns")
print(f"{len(gray)} gray-pointer nets, worst routed net delay {worst:.2f} ns (bound {GRAY_BOUND_NS} ns)")

for fault in faults:
    print("FAIL", fault)
sys.exit(1 if faults else 0)
