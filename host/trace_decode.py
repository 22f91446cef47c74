#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

REGION_BASE = 0x7000000
REGION_BYTES = 1 << 24
RECORD_BYTES = 16
TIME_BITS = 38

STREAMS = ("header", "ring", "sched", "trace")

DEFAULT_DEFS = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "include" / "arouca_defs.vh"

# data fields of each record layout as (name, low bit, width); every other
# data bit must be zero, and so must QP and PSN where the layout says so
LAYOUTS = {
    "header": ([("kind", 0, 3), ("source", 3, 3), ("op", 6, 3)], True, True),
    "decision": ([("seq", 0, 4), ("tail", 4, 4), ("answered", 8, 4), ("syndrome", 12, 8)], True, True),
    "aged": ([("stamp", 20, 16), ("slot", 36, 3), ("port", 39, 2)], True, False),
    "fetch": ([("beat", 0, 23), ("beats", 23, 6), ("row", 29, 7), ("slot", 36, 3), ("port", 39, 2),
               ("command", 41, 1), ("delay", 44, 4)], True, False),
    "atomic": ([("addr", 0, 32), ("seq", 32, 4), ("op", 36, 1), ("delay", 44, 4)], True, False),
    "packet": ([("len", 0, 11), ("slot", 16, 3)], True, True),
    "cursor": ([("index", 0, 16), ("seq", 16, 4)], True, True),
    "gap": ([("count", 0, 48)], False, False),
    "pad": ([], False, False),
}

# fields printed in hex, with their digits
HEX_FIELDS = {"syndrome": 2, "beat": 6, "addr": 8}

# stream and layout of every trace code define
CODES = {
    "TRC_HEADER": (0, "header"),
    "TRC_FETCH": (0, "fetch"),
    "TRC_ATOMIC_COMMAND": (0, "atomic"),
    "TRC_DROP": (1, "decision"),
    "TRC_NEW_READ": (1, "decision"),
    "TRC_NEW_ATOMIC": (1, "decision"),
    "TRC_DUP_MATCH": (1, "decision"),
    "TRC_DUP_NO_MATCH": (1, "decision"),
    "TRC_SEQ_NAK": (1, "decision"),
    "TRC_GAP_DROP": (1, "decision"),
    "TRC_INVALID_NAK": (1, "decision"),
    "TRC_ACCESS_NAK": (1, "decision"),
    "TRC_REARM": (1, "decision"),
    "TRC_SET_ERROR": (1, "decision"),
    "TRC_RESET": (1, "decision"),
    "TRC_NO_OPERATION": (1, "decision"),
    "TRC_AGED": (1, "aged"),
    "TRC_READ_FIRST": (2, "packet"),
    "TRC_READ_MIDDLE": (2, "packet"),
    "TRC_READ_LAST": (2, "packet"),
    "TRC_READ_ONLY": (2, "packet"),
    "TRC_ACK": (2, "packet"),
    "TRC_ATOMIC_ACK": (2, "packet"),
    "TRC_REWIND": (2, "cursor"),
    "TRC_DUP_DROPPED": (2, "cursor"),
    "TRC_GAP": (3, "gap"),
    "TRC_PAD": (3, "pad"),
}


class DecodeError(Exception):
    pass


class Event:
    __slots__ = ("offset", "time", "stream", "code", "name", "layout", "qp", "psn", "fields")

    def __init__(self, offset, time, stream, code, name, layout, qp, psn, fields):
        self.offset = offset
        self.time = time
        self.stream = stream
        self.code = code
        self.name = name
        self.layout = layout
        self.qp = qp
        self.psn = psn
        self.fields = fields

    def line(self):
        text = "%12d %-6s %02x %-15s" % (self.time, STREAMS[self.stream], self.code, self.name)
        if self.layout == "gap":
            return text + " count=%d" % self.fields["count"]
        if self.layout == "pad":
            return text.rstrip()
        text += " qp=%d" % self.qp
        if LAYOUTS[self.layout][2]:
            text += " psn=%06x" % self.psn
        for key, value in self.fields.items():
            text += " %s=%s" % (key, ("%0*x" % (HEX_FIELDS[key], value)) if key in HEX_FIELDS else value)
        if "delay" in self.fields:
            text += " issued=%d" % ((self.time - self.fields["delay"]) % (1 << 38))
        return text


def load_codes(path=None):
    """Map (stream, code) to (name, layout) from the TRC_ defines of the RTL."""
    path = pathlib.Path(path) if path else DEFAULT_DEFS
    try:
        text = path.read_text()
    except OSError as error:
        raise DecodeError("cannot read the code defines: %s" % error)
    found = {}
    for name, value in re.findall(r"^`define\s+(TRC_\w+)\s+8'h([0-9a-fA-F]+)", text, re.M):
        found[name] = int(value, 16)
    missing = sorted(set(CODES) - set(found))
    unknown = sorted(set(found) - set(CODES))
    if missing or unknown:
        raise DecodeError("code defines of %s do not match the decoder: missing %s, unknown %s"
                          % (path, missing or "none", unknown or "none"))
    table = {}
    for name, code in found.items():
        stream, layout = CODES[name]
        key = (stream, code)
        if key in table:
            raise DecodeError("%s and %s share code %02x of stream %d" % (table[key][0], name, code, stream))
        table[key] = (name[4:].lower(), layout)
    return table


def read_registers(path):
    values = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise DecodeError("cannot read the registers: %s" % error)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2 or words[0] not in ("TRACE_STATUS", "TRACE_POINTER"):
            raise DecodeError("%s line %d: expected TRACE_STATUS or TRACE_POINTER and a value" % (path, number))
        values[words[0]] = int(words[1], 0)
    if len(values) != 2:
        raise DecodeError("%s: needs both TRACE_STATUS and TRACE_POINTER" % path)
    return values["TRACE_STATUS"], values["TRACE_POINTER"]


def ring_order(data, status=None, pointer=None):
    """Byte ranges of the dump that hold the ring, oldest first.

    Without registers the dump is taken as the ring from its base up to
    TRACE_POINTER. With them, the wrapped bit of TRACE_STATUS decides whether
    the ring runs from the pointer to the top of the region and then from the
    base, or from the base up to the pointer.
    """
    if status is None and pointer is None:
        return [(0, len(data) - len(data) % RECORD_BYTES)]
    if status is None or pointer is None:
        raise DecodeError("TRACE_STATUS and TRACE_POINTER must be given together")
    if not status & 0x8:
        raise DecodeError("TRACE_STATUS %08x is not drained, so the ring may still be filling" % status)
    if pointer < REGION_BASE or pointer >= REGION_BASE + REGION_BYTES or pointer % 512:
        raise DecodeError("TRACE_POINTER %07x is not a stripe of the trace region" % pointer)
    end = pointer - REGION_BASE
    if status & 0x10:
        if len(data) < REGION_BYTES:
            raise DecodeError("the ring has wrapped, so the dump must hold the whole region, not %d bytes" % len(data))
        return [(end, REGION_BYTES), (0, end)]
    if len(data) < end:
        raise DecodeError("the dump ends at %d bytes, before TRACE_POINTER at %d" % (len(data), end))
    return [(0, end)]


def decode_record(table, offset, raw):
    value = int.from_bytes(raw, "little")
    data = value & ((1 << 48) - 1)
    psn = (value >> 48) & 0xFFFFFF
    qp = (value >> 72) & 0xFF
    code = (value >> 80) & 0xFF
    stream = (value >> 88) & 0x3
    time = value >> 90
    entry = table.get((stream, code))
    if entry is None:
        raise DecodeError("record at byte offset %d (0x%x): code %02x is not an event of stream %d (%s)"
                          % (offset, offset, code, stream, STREAMS[stream]))
    name, layout = entry
    fields_spec, has_qp, has_psn = LAYOUTS[layout]
    used = 0
    fields = {}
    for key, low, width in fields_spec:
        mask = (1 << width) - 1
        fields[key] = (data >> low) & mask
        used |= mask << low
    if data & ~used or (qp and not has_qp) or (psn and not has_psn):
        raise DecodeError("record at byte offset %d (0x%x): %s has bits set outside its fields (%032x)"
                          % (offset, offset, name, value))
    return Event(offset, time, stream, code, name, layout, qp, psn, fields)


def decode(data, status=None, pointer=None, table=None):
    """Decode a dump into events in time order, pad records left out."""
    if table is None:
        table = load_codes()
    if status is not None and status & 0x20:
        sys.stderr.write("trace_decode: TRACE_STATUS flags an uncorrectable ECC error in a spilled record\n")
    events = []
    last = None
    for start, end in ring_order(data, status, pointer):
        for offset in range(start, end, RECORD_BYTES):
            event = decode_record(table, offset, data[offset:offset + RECORD_BYTES])
            if event.layout == "pad":
                continue
            if last is not None and (event.time - last) % (1 << TIME_BITS) >= 1 << (TIME_BITS - 1):
                raise DecodeError("record at byte offset %d (0x%x): time %d is before the previous record's %d"
                                  % (offset, offset, event.time, last))
            last = event.time
            events.append(event)
    return events


def main(argv=None):
    parser = argparse.ArgumentParser(description="decode a dump of the trace region")
    parser.add_argument("dump", help="binary dump of the trace region from its base, as host memory holds it")
    parser.add_argument("--status", type=lambda text: int(text, 0), help="TRACE_STATUS read after the capture")
    parser.add_argument("--pointer", type=lambda text: int(text, 0), help="TRACE_POINTER read after the capture")
    parser.add_argument("--registers", help="file with the lines TRACE_STATUS value and TRACE_POINTER value")
    parser.add_argument("--defs", help="file of the TRC_ code defines (default rtl/include/arouca_defs.vh)")
    args = parser.parse_args(argv)

    try:
        status, pointer = args.status, args.pointer
        if args.registers:
            status, pointer = read_registers(args.registers)
        try:
            data = pathlib.Path(args.dump).read_bytes()
        except OSError as error:
            raise DecodeError("cannot read the dump: %s" % error)
        events = decode(data, status, pointer, load_codes(args.defs))
    except DecodeError as error:
        sys.stderr.write("trace_decode: %s\n" % error)
        return 1

    gaps = [event for event in events if event.layout == "gap"]
    out = sys.stdout
    for event in events:
        out.write(event.line() + "\n")
    out.write("%d records, %d gap markers counting %d lost\n"
              % (len(events) - len(gaps), len(gaps), sum(event.fields["count"] for event in gaps)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
