import re
import sys

log_path, status = sys.argv[1], int(sys.argv[2])
lines = open(log_path).read().splitlines()
closing = [line for line in lines if re.fullmatch(r"(\w+: )?\d+ passed, \d+ failed(, \d+ skipped)?", line.strip())]
if status != 0:
    sys.exit(f"{log_path}: simulator exit status {status}")
if not closing:
    sys.exit(f"{log_path}: no closing 'N passed, N failed' line")
passed, failed = map(int, re.findall(r"(\d+) passed, (\d+) failed", closing[-1])[0])
if failed or not passed:
    sys.exit(f"{log_path}: {closing[-1].strip()}")
print(f"{log_path}: {closing[-1].strip()}")
