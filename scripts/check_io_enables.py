import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--expect-fail", metavar="TEXT",
                    help="pass only if the check fails and every fault names TEXT")
parser.add_argument("packed", help="JSON written by nextpnr-ecp5 after packing")
parser.add_argument("ports", nargs="+", help="bidirectional top-level ports")
args = parser.parse_args()

try:
    design = json.load(open(args.packed))
    top = [module for module in design["modules"].values()
           if module.get("attributes", {}).get("top")] or list(design["modules"].values())
    ports = top[0]["ports"]
    cells = top[0]["cells"]
except (OSError, ValueError, KeyError, IndexError) as error:
    sys.exit(f"check_io_enables: cannot read {args.packed}: {error}")

# who drives and who loads each net bit
drivers = {}
loads = {}
for name, cell in cells.items():
    for pin, bits in cell.get("connections", {}).items():
        direction = cell.get("port_directions", {}).get(pin, "input")
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers.setdefault(bit, []).append((name, pin))
            else:
                loads.setdefault(bit, []).append((name, pin))


def net(cell, pin):
    bits = cell.get("connections", {}).get(pin, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


faults = []
pads = 0
for port in args.ports:
    if port not in ports:
        faults.append(f"{port}: no such top-level port")
        continue
    if ports[port]["direction"] != "inout":
        faults.append(f"{port}: not a bidirectional port")
        continue
    for index, bit in enumerate(ports[port]["bits"]):
        pad = f"{port}[{index}]" if len(ports[port]["bits"]) > 1 else port
        pads += 1
        buffers = [name for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_IO" and net(cell, "B") == bit]
        if len(buffers) != 1:
            faults.append(f"{pad}: {len(buffers)} I/O buffers on the pad")
            continue
        buffer = cells[buffers[0]]
        parameters = buffer.get("parameters", {})
        if parameters.get("DIR") != "BIDIR":
            faults.append(f"{pad}: buffer direction {parameters.get('DIR')}")
            continue

        # the enable must come from the tristate register, not a fabric route
        if net(buffer, "T") is not None:
            source = drivers.get(net(buffer, "T"), [("nothing", "")])[0]
            faults.append(f"{pad}: enable from the fabric ({source[0]} {source[1]})")
            continue
        if parameters.get("TRIMUX_TSREG") != "IOLTO" or net(buffer, "IOLTO") is None:
            faults.append(f"{pad}: buffer enable not taken from its I/O logic")
            continue
        source = drivers.get(net(buffer, "IOLTO"), [])
        if len(source) != 1 or source[0][1] != "IOLTO":
            faults.append(f"{pad}: enable net has no single I/O logic driver")
            continue
        logic = cells[source[0][0]]
        if logic["type"] not in ("IOLOGIC", "SIOLOGIC"):
            faults.append(f"{pad}: enable driven by a {logic['type']}")
            continue
        settings = logic.get("parameters", {})
        if settings.get("TSREG.OUTREGMODE") != "FF":
            faults.append(f"{pad}: tristate register not used ({settings.get('TSREG.OUTREGMODE')})")
            continue
        if settings.get("TSREG.REGSET") != "SET":
            faults.append(f"{pad}: tristate register does not start released")
            continue

        # data from the output register of the same cell
        data = drivers.get(net(buffer, "IOLDO"), []) if net(buffer, "IOLDO") is not None else []
        if [driver[0] for driver in data] != [source[0][0]] or "ODDRX1" not in settings.get("MODE", ""):
            faults.append(f"{pad}: data does not leave the ODDRX1F of the enable's cell")
            continue

for fault in faults:
    print(fault)
print(f"check_io_enables: {pads} pads, {len(faults)} faults")

if args.expect_fail is not None:
    if not faults:
        sys.exit(f"check_io_enables: {args.packed} passed, but it must fail")
    stray = [fault for fault in faults if args.expect_fail not in fault]
    if stray:
        sys.exit(f"check_io_enables: {len(stray)} faults do not name {args.expect_fail}")
    print(f"check_io_enables: {args.packed} fails as expected")
elif faults or pads == 0:
    sys.exit(1)
