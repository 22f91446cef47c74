#!/usr/bin/env python3
import argparse
import sys

from trace_events import COMMAND_OF, TIME_OFFSET, Failure, load_log, load_trace


def port_map(events):
    ports = {}
    for event in events:
        if event.layout == "header" and event.fields["source"] < 4:
            ports[event.qp] = event.fields["source"]
    return ports


def compare(events, log):
    problems = []
    first = events[0].time - TIME_OFFSET
    last = events[-1].time - TIME_OFFSET
    ports = port_map(events)

    def inside(cycle):
        return first <= cycle <= last

    def by_cycle(what, keyed, entries, fields):
        seen = set()
        for entry in entries:
            event = keyed.get(entry["cycle"])
            if event is None:
                problems.append("log line %d: %s of qp %d in cycle %d is not in the trace"
                                % (entry["line"], what, entry["qp"], entry["cycle"]))
                continue
            seen.add(entry["cycle"])
            expected, found = fields(event, entry)
            if expected != found:
                problems.append("log line %d: %s %s, trace offset %d has %s"
                                % (entry["line"], what, found, event.offset, event.line().strip()))
        for cycle in sorted(set(keyed) - seen):
            problems.append("trace offset %d: no %s in the log for %s"
                            % (keyed[cycle].offset, what, keyed[cycle].line().strip()))

    # headers from the parsers, in the same cycle
    def header_fields(event, entry):
        return ((event.fields["source"], event.fields["kind"], event.qp, event.psn),
                (entry["port"], entry["type"], entry["qp"], entry["psn"]))

    by_cycle("header (port, kind, qp, psn)",
             {event.time - TIME_OFFSET: event for event in events
              if event.layout == "header" and event.fields["source"] < 4},
             [entry for entry in log if entry["kind"] == "hdr" and inside(entry["cycle"])], header_fields)

    # decisions that send a command, two cycles before it
    def command_fields(event, entry):
        expected = (COMMAND_OF[event.name], event.qp, event.fields["syndrome"])
        found = (entry["type"], entry["qp"], entry["syndrome"])
        if entry["type"] in (1, 2, 3):
            expected += (event.fields["seq"],)
            found += (entry["seq"],)
        if event.name != "seq_nak":
            expected += (event.psn,)
            found += (entry["psn"],)
        return expected, found

    by_cycle("command (kind, qp, syndrome, seq, psn)",
             {event.time - TIME_OFFSET + 2: event for event in events
              if event.layout == "decision" and event.name in COMMAND_OF},
             [entry for entry in log if entry["kind"] == "cmd" and inside(entry["cycle"] - 2)], command_fields)

    # duplicate commands against the scheduler's cursor events, in order per QP
    cursors = {}
    for event in events:
        if event.layout == "cursor":
            cursors.setdefault(event.qp, []).append(event)
    for entry in (entry for entry in log if entry["kind"] == "cmd" and entry["type"] == 3 and inside(entry["cycle"] - 2)):
        queue = cursors.get(entry["qp"], [])
        if not queue:
            problems.append("log line %d: duplicate command of qp %d psn %06x has no rewind or drop in the trace"
                            % (entry["line"], entry["qp"], entry["psn"]))
            continue
        event = queue.pop(0)
        if (event.psn, event.fields["seq"]) != (entry["psn"], entry["seq"]) or \
                event.time - TIME_OFFSET < entry["cycle"] + 2:
            problems.append("log line %d: duplicate command psn %06x seq %d in cycle %d, trace offset %d has %s"
                            % (entry["line"], entry["psn"], entry["seq"], entry["cycle"], event.offset,
                               event.line().strip()))
    for queue in cursors.values():
        for event in queue:
            problems.append("trace offset %d: cursor event with no duplicate command in the log: %s"
                            % (event.offset, event.line().strip()))

    # packet commands in order per QP; the scheduler's event queue delays the
    # trace record by a load-dependent amount, so cycles are not compared
    packets = {}
    for event in events:
        if event.layout == "packet":
            packets.setdefault(event.qp, []).append(event)
    for entry in (entry for entry in log if entry["kind"] == "pkt" and inside(entry["cycle"])):
        queue = packets.get(entry["qp"], [])
        if not queue:
            problems.append("log line %d: packet kind %d of qp %d psn %06x is not in the trace"
                            % (entry["line"], entry["type"], entry["qp"], entry["psn"]))
            continue
        event = queue.pop(0)
        expected = (event.code - 0x20, event.fields["slot"], event.psn, event.fields["len"], ports.get(event.qp))
        found = (entry["type"], entry["slot"], entry["psn"], entry["len"], entry["port"])
        if expected != found:
            problems.append("log line %d: packet (kind, slot, psn, len, port) %s, trace offset %d has %s"
                            % (entry["line"], found, event.offset, event.line().strip()))
    for queue in packets.values():
        for event in queue:
            problems.append("trace offset %d: packet with no log line: %s" % (event.offset, event.line().strip()))

    # atomic commands in the cycle of their issue
    def atomic_fields(event, entry):
        return ((event.fields["op"], event.qp, event.fields["seq"], event.fields["addr"]),
                (entry["op"], entry["qp"], entry["seq"], entry["addr"]))

    by_cycle("atomic command (op, qp, seq, addr)",
             {event.time - event.fields["delay"] - TIME_OFFSET: event for event in events if event.layout == "atomic"},
             [entry for entry in log if entry["kind"] == "atm" and inside(entry["cycle"])], atomic_fields)

    # fetch requests in order; the log has the cycle in which the memory bridge
    # took the request, which is its issue cycle or later
    fetches = [event for event in events if event.layout == "fetch"]
    taken = [entry for entry in log if entry["kind"] == "fetch" and inside(entry["cycle"])]
    for event, entry in zip(fetches, taken):
        issue = event.time - event.fields["delay"] - TIME_OFFSET
        expected = (event.fields["beat"] << 4, event.fields["beats"], event.fields["row"], event.fields["slot"],
                    event.fields["port"])
        found = (entry["addr"], entry["beats"], entry["row"], entry["slot"], entry["port"])
        if expected != found or entry["cycle"] < issue:
            problems.append("log line %d: fetch (addr, beats, row, slot, port) %s taken in cycle %d, trace offset "
                            "%d has %s issued in cycle %d" % (entry["line"], found, entry["cycle"], event.offset,
                                                             event.line().strip(), issue))
    for event in fetches[len(taken):]:
        problems.append("trace offset %d: fetch request with no log line: %s" % (event.offset, event.line().strip()))
    for entry in taken[len(fetches):]:
        problems.append("log line %d: fetch of port %d is not in the trace" % (entry["line"], entry["port"]))

    counts = {}
    for event in events:
        counts[event.layout] = counts.get(event.layout, 0) + 1
    return problems, counts


def write_log(events, path):
    """Write the part of the core event log that the trace carries."""
    ports = port_map(events)
    lines = []
    for event in events:
        cycle = event.time - TIME_OFFSET
        if event.layout == "header" and event.fields["source"] < 4:
            lines.append((cycle, "%d hdr port=%d kind=%d qp=%d psn=%06x"
                          % (cycle, event.fields["source"], event.fields["kind"], event.qp, event.psn)))
        elif event.layout == "decision" and event.name in COMMAND_OF:
            kind = COMMAND_OF[event.name]
            text = "%d cmd kind=%d qp=%d" % (cycle + 2, kind, event.qp)
            if kind in (1, 2, 3):
                text += " seq=%d" % event.fields["seq"]
            if event.name != "seq_nak":
                text += " psn=%06x" % event.psn
            lines.append((cycle + 2, text + " syn=%02x" % event.fields["syndrome"]))
        elif event.layout == "atomic":
            cycle -= event.fields["delay"]
            lines.append((cycle, "%d atm op=%d qp=%d seq=%d addr=%08x"
                          % (cycle, event.fields["op"], event.qp, event.fields["seq"], event.fields["addr"])))
        elif event.layout == "packet":
            port = ports.get(event.qp)
            lines.append((cycle, "%d pkt port=%s kind=%d slot=%d qp=%d psn=%06x len=%d"
                          % (cycle, "?" if port is None else port, event.code - 0x20, event.fields["slot"],
                             event.qp, event.psn, event.fields["len"])))
    lines.sort(key=lambda item: item[0])
    with open(path, "w") as out:
        for _, text in lines:
            out.write(text + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description="compare a trace dump with a core event log")
    parser.add_argument("dump", help="trace region dump written with +trace_dump")
    parser.add_argument("log", help="core event log written with +events")
    parser.add_argument("--registers", help="TRACE_STATUS and TRACE_POINTER of the dump (default DUMP.regs)")
    parser.add_argument("--write-log", help="also write the trace's part of the event log to this file")
    args = parser.parse_args()

    try:
        events = load_trace(args.dump, args.registers or args.dump + ".regs")
        if args.write_log:
            written = write_log(events, args.write_log)
            print("compare_trace: %d lines of the event log written from the trace to %s" % (written, args.write_log))
        log = load_log(args.log)
        problems, counts = compare(events, log)
    except Failure as error:
        print("compare_trace: %s" % error)
        return 1

    summary = ", ".join("%d %s" % (counts[key], key) for key in sorted(counts))
    if problems:
        for text in problems[:20]:
            print("compare_trace: " + text)
        print("compare_trace: %d unmatched or differing events of %d trace records (%s)"
              % (len(problems), len(events), summary))
        return 1
    print("compare_trace: %d trace records match the event log (%s)" % (len(events), summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
