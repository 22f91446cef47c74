import re
import sys

log = open(sys.argv[1]).read()
if "ERROR" in log:
    print("\n".join(line for line in log.splitlines() if "ERROR" in line))
    sys.exit("check_pack: nextpnr reported an error")

usage = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log)
if not usage:
    sys.exit("check_pack: no utilisation table in " + sys.argv[1])
for cell, used, available, percent in usage:
    print(f"{cell:16s} {used:>6s} / {available:>6s} {percent:>3s}%")
    if int(used) > int(available):
        sys.exit(f"check_pack: {cell} over capacity")
