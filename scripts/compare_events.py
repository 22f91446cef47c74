#!/usr/bin/env python3
import sys


def read_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"compare_events: cannot read {path}: {error.strerror}")
        return None
    # a log with nothing but reset releases means the core was never watched
    if not any(len(line.split()) > 1 and line.split()[1] != "release" for line in lines):
        print(f"compare_events: {path} is empty")
        return None
    return lines


def main(argv):
    if len(argv) != 3:
        print("usage: compare_events.py FIRST_LOG SECOND_LOG")
        return 2
    first = read_log(argv[1])
    second = read_log(argv[2])
    if first is None or second is None:
        return 1

    for number, (left, right) in enumerate(zip(first, second), start=1):
        if left != right:
            print(f"compare_events: logs differ at line {number}")
            print(f"  {argv[1]}: {left}")
            print(f"  {argv[2]}: {right}")
            return 1

    if len(first) != len(second):
        shorter, longer = (argv[1], argv[2]) if len(first) < len(second) else (argv[2], argv[1])
        extra = max(first, second, key=len)[min(len(first), len(second))]
        print(f"compare_events: {shorter} ends at line {min(len(first), len(second))}, "
              f"{longer} goes on with: {extra}")
        return 1

    kinds = {}
    for line in first:
        fields = line.split()
        if len(fields) < 2 or not fields[0].isdigit():
            print(f"compare_events: unparsed line: {line}")
            return 1
        kinds[fields[1]] = kinds.get(fields[1], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"compare_events: {len(first)} events identical ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
