#!/usr/bin/env python3
import argparse
import sys

from trace_events import COMMAND_OF, Failure, load_trace

# stamp distances from the header's record: the decision is made in cycle 9,
# the scheduler applies the command in cycle 11, and its event queue presents
# an event two cycles after it was put
DECISION = 9
COMMAND = 11
QUEUE = 2

# fetch requests and atomic commands are issued in cycle 12 and wait at most
# this long for a header-free cycle of stream 0
ISSUE = 12
MAX_DELAY = 12

READ_PACKETS = ("read_first", "read_middle", "read_last", "read_only")

ISSUING = ("new_read", "dup_match", "seq_nak", "invalid_nak", "access_nak")


def put_times(events):
    """Cycle in which the scheduler put each of its trace events, as a range.

    The queue presents one event a cycle, QUEUE cycles after its put at the
    earliest and in put order, so an event presented more than one cycle after
    the one before it was put exactly QUEUE cycles earlier. Otherwise it waited
    behind that one and was put no later than that and no earlier than it.
    """
    ranges = []
    previous = None
    low = None
    for event in events:
        if previous is None or event.time > previous + 1:
            low = event.time - QUEUE
            ranges.append((event, low, low))
        else:
            ranges.append((event, low, event.time - QUEUE))
        previous = event.time
    return ranges


def check(events):
    problems = []
    headers = [event for event in events if event.layout == "header"]
    decisions = {}
    for event in events:
        if event.layout == "decision":
            decisions.setdefault(event.time, []).append(event)

    # every header is decided exactly DECISION cycles after it is accepted
    decided = {}
    for header in headers:
        match = [event for event in decisions.get(header.time + DECISION, []) if event.qp == header.qp]
        if len(match) != 1 or match[0].psn != header.psn:
            problems.append("header at offset %d (time %d, qp %d psn %06x) has no decision %d cycles later"
                            % (header.offset, header.time, header.qp, header.psn, DECISION))
            continue
        decided[header.time] = (header, match[0])
    listed = {decision.offset for _, decision in decided.values()}
    for group in decisions.values():
        for event in group:
            if event.offset not in listed:
                problems.append("decision at offset %d (time %d, qp %d) has no header %d cycles before"
                                % (event.offset, event.time, event.qp, DECISION))

    # scheduler events against the command cycle of their header
    scheduler = [event for event in events if event.stream == 2]
    issued = {}
    for event, low, high in put_times(scheduler):
        owner = None
        for put in range(high, low - 1, -1):
            if put % 2 == 0:
                continue
            entry = decided.get(put - COMMAND)
            if entry and entry[0].qp == event.qp and entry[1].name in ISSUING:
                owner = entry
                break
        if owner is None:
            if low == high and low % 2 == 1:
                problems.append("scheduler event at offset %d (time %d, %s qp %d) was put in odd cycle %d, "
                                "but no issuing header of its QP was accepted %d cycles before"
                                % (event.offset, event.time, event.name, event.qp, low, COMMAND))
            continue
        header, decision = owner
        issued.setdefault(header.time, []).append(event)

    # issue events by the cycle in which they were issued
    by_issue = {"fetch": {}, "atomic": {}}
    for event in events:
        if event.layout not in by_issue:
            continue
        delay = event.fields["delay"]
        if not 1 <= delay <= MAX_DELAY:
            problems.append("%s at offset %d (time %d, qp %d) waited %d cycles, outside 1 to %d"
                            % (event.name, event.offset, event.time, event.qp, delay, MAX_DELAY))
        if event.layout == "atomic" or event.fields["command"]:
            by_issue[event.layout].setdefault(event.time - delay, []).append(event)

    counts = {"issued": {}, "queued": {}, "fetch": 0, "atomic": 0}
    for time, (header, decision) in sorted(decided.items()):
        if decision.name == "new_atomic":
            found = by_issue["atomic"].pop(time + ISSUE, [])
            if len(found) != 1 or found[0].qp != header.qp or found[0].fields["seq"] != decision.fields["seq"]:
                problems.append("new atomic at offset %d (time %d, qp %d psn %06x) has no atomic command of its "
                                "qp and entry issued in cycle %d" % (header.offset, time, header.qp, header.psn, ISSUE))
            else:
                counts["atomic"] += 1
            continue
        if decision.name not in ISSUING:
            continue
        found = issued.get(time, [])
        names = [event.name for event in found]
        if decision.name == "dup_match":
            if not any(event.layout == "cursor" for event in found):
                problems.append("duplicate at offset %d (time %d, qp %d psn %06x) has no rewind or drop put in "
                                "cycle %d" % (header.offset, time, header.qp, header.psn, COMMAND))
                continue
            outcome = "rewind" if "rewind" in names else "dup_dropped"
            sent = [event for event in found if event.layout == "packet"]
            reads = [event for event in sent if event.name in READ_PACKETS and event.fields["len"] > 0]
            if outcome == "rewind" and reads:
                check_fetch(problems, counts, header, reads[0], by_issue["fetch"].pop(time + ISSUE, []))
            key = "%s %s" % (decision.name, outcome)
            if outcome == "dup_dropped" or sent:
                counts["issued"][key] = counts["issued"].get(key, 0) + 1
            else:
                counts["queued"][key] = counts["queued"].get(key, 0) + 1
            continue
        sent = [event for event in found if event.layout == "packet"]
        wrong = [event for event in sent if event.psn != (header.psn if decision.name != "seq_nak" else event.psn)]
        if wrong:
            problems.append("header at offset %d (time %d, qp %d psn %06x) issued psn %06x in cycle 12"
                            % (header.offset, time, header.qp, header.psn, wrong[0].psn))
        reads = [event for event in sent if event.name in READ_PACKETS and event.fields["len"] > 0]
        if reads:
            check_fetch(problems, counts, header, reads[0], by_issue["fetch"].pop(time + ISSUE, []))
        bucket = "issued" if sent else "queued"
        counts[bucket][decision.name] = counts[bucket].get(decision.name, 0) + 1

    # every command fetch and atomic command belongs to a header 12 cycles before
    for layout, what in (("fetch", "fetch request loaded from a command"), ("atomic", "atomic command")):
        for issue, group in sorted(by_issue[layout].items()):
            for event in group:
                problems.append("%s at offset %d (qp %d) was issued in cycle %d, but no header of its QP that "
                                "issues one was accepted %d cycles before"
                                % (what, event.offset, event.qp, issue, ISSUE))
    return problems, counts, len(decided)


def check_fetch(problems, counts, header, packet, found):
    """The read packet put in cycle 11 must have its first fetch request issued in cycle 12."""
    port = header.fields["source"]
    good = [event for event in found if event.qp == header.qp and event.fields["port"] == port and
            event.fields["slot"] == packet.fields["slot"] and event.fields["row"] == 0]
    if len(found) != 1 or len(good) != 1:
        problems.append("header at offset %d (time %d, qp %d psn %06x) loaded a read packet in cycle %d but has no "
                        "fetch request of its port and slot issued in cycle %d"
                        % (header.offset, header.time, header.qp, header.psn, COMMAND, ISSUE))
    else:
        counts["fetch"] += 1


def main():
    parser = argparse.ArgumentParser(description="check the pipeline distances in a trace dump")
    parser.add_argument("dump", help="trace region dump written with +trace_dump")
    parser.add_argument("--registers", help="TRACE_STATUS and TRACE_POINTER of the dump (default DUMP.regs)")
    parser.add_argument("--issues", type=int, help="headers that the core monitor saw issue in cycle 12 in the "
                                                   "same test")
    parser.add_argument("--atomics", type=int, help="atomic commands that the core monitor saw in cycle 12 in the "
                                                    "same test")
    args = parser.parse_args()

    try:
        events = load_trace(args.dump, args.registers or args.dump + ".regs")
    except Failure as error:
        print("check_trace_cycles: %s" % error)
        return 1
    problems, counts, headers = check(events)

    issued = sum(counts["issued"].values())
    for bucket in ("issued", "queued"):
        text = ", ".join("%d %s" % (counts[bucket][key], key) for key in sorted(counts[bucket])) or "none"
        print("check_trace_cycles: %s in cycle 12: %s" % ("issued" if bucket == "issued" else "not issued", text))
    for name in ("new_read", "dup_match rewind", "seq_nak"):
        if not counts["issued"].get(name):
            problems.append("no %s issued in cycle 12 in the capture, so that path is not checked" % name)
    if args.issues is not None and issued - counts["issued"].get("dup_match dup_dropped", 0) != args.issues:
        problems.append("%d headers issued in cycle 12 with a packet, the core monitor counted %d"
                        % (issued - counts["issued"].get("dup_match dup_dropped", 0), args.issues))
    print("check_trace_cycles: issued in cycle 12: %d fetch requests from a command, %d atomic commands"
          % (counts["fetch"], counts["atomic"]))
    for key, what in (("fetch", "fetch request"), ("atomic", "atomic command")):
        if not counts[key]:
            problems.append("no %s checked in cycle 12 in the capture, so that path is not checked" % what)
    if args.atomics is not None and counts["atomic"] != args.atomics:
        problems.append("%d atomic commands issued in cycle 12, the core monitor counted %d"
                        % (counts["atomic"], args.atomics))
    if problems:
        for text in problems[:20]:
            print("check_trace_cycles: " + text)
        print("check_trace_cycles: %d faults in %d headers" % (len(problems), headers))
        return 1
    print("check_trace_cycles: %d headers decided %d cycles after acceptance, %d issued in cycle 12, %d fetch "
          "requests and %d atomic commands in cycle 12" % (headers, DECISION, issued, counts["fetch"], counts["atomic"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
