import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "host"))

import trace_decode  # noqa: E402

# a trace record's TIME is the core monitor's cycle of the same event plus this
TIME_OFFSET = 0

# decisions that send a scheduler command, with the command kind
COMMAND_OF = {
    "new_read": 1,
    "new_atomic": 2,
    "dup_match": 3,
    "seq_nak": 4,
    "invalid_nak": 4,
    "access_nak": 4,
    "rearm": 5,
    "set_error": 6,
    "reset": 6,
}

LOG_LINES = {
    "release": re.compile(r"^0 release (\d+)$"),
    "hdr": re.compile(r"^(\d+) hdr port=(\d) kind=(\d) qp=(\d+) psn=([0-9a-f]{6}) va=[0-9a-f]{16} rkey=[0-9a-f]{8} "
                      r"len=\d+ swap=[0-9a-f]{16} cmp=[0-9a-f]{16}$"),
    "cmd": re.compile(r"^(\d+) cmd kind=(\d) qp=(\d+) port=(\d) seq=(\d+) psn=([0-9a-f]{6}) syn=([0-9a-f]{2}) "
                      r"entry=[0-9a-f]{64}$"),
    "atm": re.compile(r"^(\d+) atm op=(\d) qp=(\d+) seq=(\d+) addr=([0-9a-f]{8}) swap=[0-9a-f]{16} cmp=[0-9a-f]{16}$"),
    "fetch": re.compile(r"^(\d+) fetch addr=([0-9a-f]{7}) beats=(\d+) row=(\d+) slot=(\d) port=(\d)$"),
    "pkt": re.compile(r"^(\d+) pkt port=(\d) kind=(\d) slot=(\d) qp=(\d+) psn=([0-9a-f]{6}) len=(\d+) offset=\d+ "
                      r"syn=([0-9a-f]{2}) atomic=[0-9a-f]{16}$"),
}


class Failure(Exception):
    pass


def load_trace(dump, registers=None):
    try:
        status = pointer = None
        if registers:
            status, pointer = trace_decode.read_registers(registers)
        try:
            data = pathlib.Path(dump).read_bytes()
        except OSError as error:
            raise trace_decode.DecodeError("cannot read %s: %s" % (dump, error))
        events = trace_decode.decode(data, status, pointer)
    except trace_decode.DecodeError as error:
        raise Failure(str(error))
    if not events:
        raise Failure("%s holds no trace record" % dump)
    gaps = [event for event in events if event.layout == "gap"]
    if gaps:
        raise Failure("the capture lost %d records (first gap marker at byte offset %d), so its events cannot be "
                      "matched one for one" % (sum(gap.fields["count"] for gap in gaps), gaps[0].offset))
    return events


def load_log(path):
    """Parse a core event log into dicts, keeping the lines after the last core reset release."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    entries = []
    for number, line in enumerate(lines, 1):
        for kind, pattern in LOG_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise Failure("%s line %d is not an event log line: %s" % (path, number, line[:100]))
        groups = match.groups()
        if kind == "release":
            entries = []
            continue
        entry = {"kind": kind, "cycle": int(groups[0]), "line": number}
        if kind == "hdr":
            entry.update(port=int(groups[1]), type=int(groups[2]), qp=int(groups[3]), psn=int(groups[4], 16))
        elif kind == "cmd":
            entry.update(type=int(groups[1]), qp=int(groups[2]), port=int(groups[3]), seq=int(groups[4]),
                         psn=int(groups[5], 16), syndrome=int(groups[6], 16))
        elif kind == "atm":
            entry.update(op=int(groups[1]), qp=int(groups[2]), seq=int(groups[3]), addr=int(groups[4], 16))
        elif kind == "fetch":
            entry.update(addr=int(groups[1], 16), beats=int(groups[2]), row=int(groups[3]), slot=int(groups[4]),
                         port=int(groups[5]))
        elif kind == "pkt":
            entry.update(port=int(groups[1]), type=int(groups[2]), slot=int(groups[3]), qp=int(groups[4]),
                         psn=int(groups[5], 16), len=int(groups[6]), syndrome=int(groups[7], 16))
        entries.append(entry)
    return entries
