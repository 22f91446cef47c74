#!/usr/bin/env python3
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "host"))

import trace_decode  # noqa: E402

failures = []


def expect(condition, text):
    print("%s %s" % ("pass" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


def header_record(time, qp, psn):
    value = (time << 90) | (0 << 88) | (0x01 << 80) | (qp << 72) | (psn << 48) | (1 << 3) | 1
    return value.to_bytes(16, "little")


def raises(function, text):
    try:
        function()
    except trace_decode.DecodeError as error:
        return text in str(error)
    return False


# damaged record of the committed case
damaged = root / "tests" / "cases" / "trace_damaged.bin"
run = subprocess.run([sys.executable, str(root / "host" / "trace_decode.py"), str(damaged)],
                     capture_output=True, text=True)
expect(run.returncode == 1 and "byte offset 64 " in run.stderr, "damaged record rejected at byte offset 64")

# a wrapped ring, oldest record at the pointer
records = trace_decode.REGION_BYTES // 16
pointer_record = 32 * 100
region = bytearray(trace_decode.REGION_BYTES)
for index in range(records):
    age = (index - pointer_record) % records
    region[16 * index:16 * index + 16] = header_record(1000 + age, index % 256, age & 0xFFFFFF)
pointer = trace_decode.REGION_BASE + 16 * pointer_record
events = trace_decode.decode(bytes(region), 0x18, pointer)
expect(len(events) == records and events[0].offset == 16 * pointer_record and events[0].time == 1000
       and all(events[n].time == 1000 + n for n in range(len(events))), "wrapped ring put in order from the pointer")

# the same region not wrapped stops at the pointer
events = trace_decode.decode(bytes(region), 0x08, pointer)
expect(len(events) == pointer_record and events[0].offset == 0, "ring up to the pointer")
expect(raises(lambda: trace_decode.decode(bytes(region), 0x08, None), "given together"), "pointer without status")
expect(raises(lambda: trace_decode.decode(bytes(region[:4096]), 0x18, pointer), "whole region"),
       "short dump of a wrapped ring")
expect(raises(lambda: trace_decode.decode(bytes(region), 0x10, pointer), "not drained"), "undrained status")
expect(raises(lambda: trace_decode.decode(bytes(region), 0x18, pointer + 16), "not a stripe"),
       "pointer off a stripe boundary")

# time order, and records made by the unit
backwards = header_record(50, 1, 1) + header_record(40, 1, 2)
expect(raises(lambda: trace_decode.decode(backwards), "byte offset 16 "), "time going back")
gap = ((60 << 90) | (3 << 88) | (0x00 << 80) | 17).to_bytes(16, "little")
pad = ((70 << 90) | (3 << 88) | (0x01 << 80)).to_bytes(16, "little")
events = trace_decode.decode(header_record(50, 1, 1) + gap + pad)
expect(len(events) == 2 and events[1].name == "gap" and events[1].fields["count"] == 17, "gap marker kept, pad left out")
bad_pad = ((70 << 90) | (3 << 88) | (0x01 << 80) | (5 << 72)).to_bytes(16, "little")
expect(raises(lambda: trace_decode.decode(bad_pad), "byte offset 0 "), "pad record with a QP")

# issue events: fields, issue cycle and the zero PSN
fetch_data = (3 << 44) | (1 << 41) | (2 << 39) | (5 << 36) | (9 << 29) | (32 << 23) | 0x12345
fetch = ((100 << 90) | (0x02 << 80) | (7 << 72) | fetch_data).to_bytes(16, "little")
atomic_data = (1 << 44) | (1 << 36) | (4 << 32) | 0x00080040
atomic = ((101 << 90) | (0x03 << 80) | (9 << 72) | atomic_data).to_bytes(16, "little")
events = trace_decode.decode(fetch + atomic)
expect([event.name for event in events] == ["fetch", "atomic_command"], "fetch and atomic command codes of stream 0")
expect(events[0].fields == {"beat": 0x12345, "beats": 32, "row": 9, "slot": 5, "port": 2, "command": 1, "delay": 3}
       and events[0].time - events[0].fields["delay"] == 97, "fetch fields and issue cycle")
expect(events[1].fields == {"addr": 0x80040, "seq": 4, "op": 1, "delay": 1} and events[1].qp == 9,
       "atomic command fields")
expect(events[0].line().endswith(" issued=97") and events[1].line().endswith(" issued=100"),
       "issue cycle printed")
early = ((1 << 90) | (0x03 << 80) | (9 << 72) | (3 << 44)).to_bytes(16, "little")
expect(trace_decode.decode(early)[0].line().endswith(" issued=%d" % ((1 << 38) - 2)), "issue cycle modulo 2^38")
bad_fetch = ((100 << 90) | (0x02 << 80) | (7 << 72) | (1 << 48) | fetch_data).to_bytes(16, "little")
expect(raises(lambda: trace_decode.decode(bad_fetch), "byte offset 0 "), "fetch record with a PSN")
bad_atomic = ((101 << 90) | (0x03 << 80) | (1 << 40) | atomic_data).to_bytes(16, "little")
expect(raises(lambda: trace_decode.decode(bad_atomic), "byte offset 0 "), "atomic record with a bit outside its fields")

print("test_trace_decode: %d failed" % len(failures))
sys.exit(1 if failures else 0)
