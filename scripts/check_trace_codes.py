#!/usr/bin/env python3
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "host"))

import trace_decode  # noqa: E402

# validator actions and packet kinds that the RTL adds to a base code
ACTIONS = {
    "ACT_DROP": "TRC_DROP", "ACT_NEW_READ": "TRC_NEW_READ", "ACT_NEW_ATOM": "TRC_NEW_ATOMIC",
    "ACT_DUP_HIT": "TRC_DUP_MATCH", "ACT_DUP_MISS": "TRC_DUP_NO_MATCH", "ACT_SEQ_NAK": "TRC_SEQ_NAK",
    "ACT_GAP_DROP": "TRC_GAP_DROP", "ACT_INVALID": "TRC_INVALID_NAK", "ACT_ACCESS": "TRC_ACCESS_NAK",
    "ACT_REARM": "TRC_REARM", "ACT_ERROR": "TRC_SET_ERROR", "ACT_RESET": "TRC_RESET",
    "ACT_NONE": "TRC_NO_OPERATION",
}
KINDS = {
    "PKT_READ_FIRST": "TRC_READ_FIRST", "PKT_READ_MIDDLE": "TRC_READ_MIDDLE", "PKT_READ_LAST": "TRC_READ_LAST",
    "PKT_READ_ONLY": "TRC_READ_ONLY", "PKT_ACK": "TRC_ACK", "PKT_ATOMIC_ACK": "TRC_ATOMIC_ACK",
}


def read(path):
    try:
        return (root / path).read_text()
    except OSError as error:
        sys.exit("check_trace_codes: cannot read %s: %s" % (path, error))


def main():
    faults = []
    defs = read("rtl/include/arouca_defs.vh")
    defines = {name: int(value, 16) for name, value in
               re.findall(r"^`define\s+(TRC_\w+)\s+8'h([0-9a-fA-F]+)", defs, re.M)}
    kinds = {name: int(value) for name, value in re.findall(r"^`define\s+(PKT_\w+)\s+3'd(\d+)", defs, re.M)}
    actions = {name: int(value) for name, value in
               re.findall(r"localparam \[3:0\] (ACT_\w+)\s*=\s*4'd(\d+);", read("rtl/core/validator.v"))}

    try:
        trace_decode.load_codes()
    except trace_decode.DecodeError as error:
        faults.append(str(error))

    # the trace chapter's code table
    chapter = read("doc/trace.rst")
    rows = re.findall(r"^(TRC_\w+)\s+0x([0-9A-Fa-f]{2})\s+(\d)\s", chapter, re.M)
    if not rows:
        faults.append("the trace chapter has no code table")
    documented = {}
    for name, code, stream in rows:
        documented[name] = int(code, 16)
        if name in trace_decode.CODES and trace_decode.CODES[name][0] != int(stream):
            faults.append("%s: stream %s in the trace chapter, %d in the decoder"
                          % (name, stream, trace_decode.CODES[name][0]))
    for name in sorted(set(defines) | set(documented)):
        if defines.get(name) != documented.get(name):
            faults.append("%s: %s in the defines, %s in the trace chapter"
                          % (name, "%02x" % defines[name] if name in defines else "absent",
                             "%02x" % documented[name] if name in documented else "absent"))

    # codes that the RTL computes from a base
    if set(actions) != set(ACTIONS):
        faults.append("validator actions %s differ from the checked list" % sorted(set(actions) ^ set(ACTIONS)))
    for action, name in ACTIONS.items():
        if action in actions and defines.get("TRC_DROP", 0) + actions[action] != defines.get(name):
            faults.append("%s is TRC_DROP + %d in the validator, not %s" % (action, actions[action], name))
    for kind, name in KINDS.items():
        if kind not in kinds or defines.get("TRC_READ_FIRST", 0) + kinds[kind] != defines.get(name):
            faults.append("%s is not TRC_READ_FIRST plus its packet kind" % name)

    for fault in faults:
        print("check_trace_codes: " + fault)
    print("check_trace_codes: %d codes, %d faults" % (len(defines), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
