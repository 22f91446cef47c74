#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

DEVICE_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
PHY_BANKS = {0, 1}
PACKAGE_PINS = 205
USED_PINS = 188

# clock targets from the requirements, in MHz
PORT_CLOCKS = {
    "clk25": 25.0,
    "usb_clk": 60.0,
    "rgmii_rxc[0]": 125.0,
    "rgmii_rxc[1]": 125.0,
    "rgmii_rxc[2]": 125.0,
    "rgmii_rxc[3]": 125.0,
}
NET_CLOCKS = {
    "tx_clk": 125.0,
    "core_clk": 50.0,
    "sdram_clk": 125.0,
    "sdram_clk_shift": 125.0,
}
RECEIVE_CLOCK_SITES = {"PCLKT0_0", "PCLKT0_1", "PCLKT1_0", "PCLKT1_1"}

VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3}
ATTRIBUTES = {
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
}

faults = []


def fault(text):
    faults.append(text)


def read_lpf(path):
    locate = {}
    iobuf = {}
    port_freq = {}
    net_freq = {}
    text = open(path).read()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{os.path.basename(path)}:{number}"
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;', line)
        if match:
            name, site = match.groups()
            locate.setdefault(name, []).append((site, where))
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)\s*;', line)
        if match:
            name, rest = match.groups()
            settings = dict(item.split("=") for item in rest.split())
            if name in iobuf:
                fault(f"{where}: second IOBUF for {name}")
            iobuf[name] = (settings, where)
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if match:
            kind, name, value = match.groups()
            table = port_freq if kind == "PORT" else net_freq
            if name in table:
                fault(f"{where}: second FREQUENCY for {name}")
            table[name] = (float(value), where)
            continue
        fault(f"{where}: cannot parse: {line}")
    return locate, iobuf, port_freq, net_freq


def read_top(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"\bmodule\s+arouca_top\b\s*(?:#\s*\((.*?)\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"check_pins: no arouca_top port list in {path}")
    ports = {}
    directions = {}
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        decl = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", item)
        if not decl:
            fault(f"{os.path.basename(path)}: cannot parse port: {item}")
            continue
        direction, high, low, name = decl.groups()
        if high is None:
            bits = [name]
        else:
            high, low = int(high), int(low)
            step = 1 if high >= low else -1
            bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
        for bit in bits:
            ports[bit] = direction
        directions[name] = direction
    return ports, text


def read_package(path):
    data = json.load(open(path))
    if PACKAGE not in data["packages"]:
        sys.exit(f"check_pins: {PACKAGE} missing from {path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, loc in data["packages"][PACKAGE].items():
        info = meta.get((loc["row"], loc["col"], loc["pio"]))
        if info is None:
            sys.exit(f"check_pins: no bank data for {pin} in {path}")
        pins[pin] = (info["bank"], info.get("function", ""))
    return pins


def read_pad_logic(iodb_path, package_pins):
    # nextpnr writes the input delay of every I/O logic cell it uses, and ecppack
    # stops on a pad tile whose database has no I/O logic bits (the bank 8 WRITEN
    # pad, SPICB0). Only pads whose buffer and logic share a tile are looked at.
    database = os.path.dirname(os.path.dirname(iodb_path))
    grid_path = os.path.join(os.path.dirname(iodb_path), "tilegrid.json")
    if not os.path.exists(grid_path):
        sys.exit(f"check_pins: {grid_path} not found")
    tiles = {}
    for name, tile in json.load(open(grid_path)).items():
        match = re.fullmatch(r"\w+_R(\d+)C(\d+):\w+", name)
        if match:
            tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(tile["type"])
    data = json.load(open(iodb_path))["packages"][PACKAGE]
    bits_cache = {}
    found = {}
    for pin in package_pins:
        loc = data[pin]
        for tile_type in tiles.get((loc["row"], loc["col"]), []):
            if tile_type not in bits_cache:
                bits_path = os.path.join(database, "tiledata", tile_type, "bits.db")
                if not os.path.exists(bits_path):
                    sys.exit(f"check_pins: {bits_path} not found")
                bits_cache[tile_type] = open(bits_path).read()
            if "PIC" in tile_type and f"PIO{loc['pio']}.BASE_TYPE" in bits_cache[tile_type]:
                found[pin] = (tile_type, f"IOLOGIC{loc['pio']}.DELAY.DEL_VALUE" in bits_cache[tile_type])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("top")
    parser.add_argument("--iodb", default=DEVICE_DB)
    args = parser.parse_args()

    for path in (args.lpf, args.top, args.iodb):
        if not os.path.exists(path):
            sys.exit(f"check_pins: {path} not found")

    locate, iobuf, port_freq, net_freq = read_lpf(args.lpf)
    ports, top_text = read_top(args.top)
    pins = read_package(args.iodb)

    print(f"package {PACKAGE}: {len(pins)} user pins in banks {sorted({b for b, _ in pins.values()})}")
    print(f"top level: {len(ports)} port bits, LPF: {len(locate)} LOCATE, {len(iobuf)} IOBUF, "
          f"{len(port_freq)} FREQUENCY PORT, {len(net_freq)} FREQUENCY NET")
    if len(pins) != PACKAGE_PINS:
        fault(f"package has {len(pins)} user pins, expected {PACKAGE_PINS}")

    # one LOCATE and one IO_TYPE per port bit, nothing for other names
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            fault(f"{name} is constrained but is no top-level port bit")
    site_of = {}
    for bit in sorted(ports):
        entries = locate.get(bit, [])
        if len(entries) != 1:
            fault(f"{bit} has {len(entries)} LOCATE constraints")
            continue
        site_of[bit] = entries[0][0]
        if bit not in iobuf or "IO_TYPE" not in iobuf[bit][0]:
            fault(f"{bit} has no IO_TYPE")
    print(f"checked one LOCATE and an IO_TYPE for each of {len(ports)} port bits")

    # pins exist and are used once
    users = {}
    for bit, site in site_of.items():
        if site not in pins:
            fault(f"{bit} on {site}, which is not a {PACKAGE} user pin")
        users.setdefault(site, []).append(bit)
    for site, names in sorted(users.items()):
        if len(names) > 1:
            fault(f"pin {site} used by {', '.join(names)}")
    print(f"checked {len(users)} distinct pins against the package")

    # every used pad has the I/O logic bits that the bitstream writer sets
    pad_logic = read_pad_logic(args.iodb, [site for site in users if site in pins])
    for site, (tile_type, present) in sorted(pad_logic.items()):
        if not present:
            fault(f"pin {site} ({', '.join(users[site])}) sits in a {tile_type} tile without I/O logic delay bits")
    print(f"checked the I/O logic bits of {len(pad_logic)} pads whose buffer and logic share a tile")

    # I/O standards and one VCCIO per bank
    bank_vccio = {}
    for bit, site in sorted(site_of.items()):
        if bit not in iobuf or site not in pins:
            continue
        settings, where = iobuf[bit]
        iotype = settings.get("IO_TYPE")
        if iotype not in VCCIO:
            fault(f"{where}: {bit} has IO_TYPE {iotype}, expected one of {sorted(VCCIO)}")
            continue
        for key, value in settings.items():
            if key == "IO_TYPE":
                continue
            if key not in ATTRIBUTES or value not in ATTRIBUTES[key]:
                fault(f"{where}: {bit} has {key}={value}")
        if ports[bit] == "input" and "DRIVE" in settings:
            fault(f"{where}: input {bit} has a DRIVE setting")
        bank = pins[site][0]
        bank_vccio.setdefault(bank, {}).setdefault(VCCIO[iotype], []).append(bit)
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            detail = "; ".join(f"{v} V: {', '.join(sorted(names)[:3])}" for v, names in sorted(levels.items()))
            fault(f"bank {bank} mixes VCCIO levels ({detail})")
        for level, names in levels.items():
            if level == 2.5 and bank not in PHY_BANKS:
                fault(f"bank {bank} carries 2.5 V outside the PHY banks")
            if level == 3.3 and bank in PHY_BANKS:
                fault(f"PHY bank {bank} carries 3.3 V signals ({', '.join(sorted(names)[:3])})")
        print(f"bank {bank}: " + ", ".join(f"{len(n)} pins at {v} V" for v, n in sorted(levels.items())))
    for bit, site in site_of.items():
        phy = bit.startswith("rgmii_") or bit.startswith("phy_")
        if phy and site in pins and pins[site][0] not in PHY_BANKS:
            fault(f"PHY signal {bit} on {site} outside banks 0 and 1")

    # clocks: every clock input on a dedicated clock pin, every clock constrained
    clock_inputs = sorted(bit for bit, d in ports.items() if d == "input" and re.search(r"clk|rxc", bit))
    for bit in clock_inputs:
        if bit not in PORT_CLOCKS:
            fault(f"clock input {bit} has no target frequency in this script")
    for name, target in sorted(PORT_CLOCKS.items()):
        if name not in ports:
            fault(f"clock {name} is no top-level input")
            continue
        if name not in port_freq:
            fault(f"clock port {name} has no FREQUENCY constraint")
        elif abs(port_freq[name][0] - target) > 1e-6:
            fault(f"{port_freq[name][1]}: {name} at {port_freq[name][0]} MHz, expected {target}")
        site = site_of.get(name)
        function = pins.get(site, (None, ""))[1] if site else ""
        if name.startswith("rgmii_rxc"):
            if function not in RECEIVE_CLOCK_SITES:
                fault(f"receive clock {name} on {site} ({function or 'no clock function'})")
        elif not re.search(r"PCLKT|GPLL\dT", function):
            fault(f"clock {name} on {site} ({function or 'no clock function'}), not a PCLK or GPLL input")
    for name in port_freq:
        if name not in PORT_CLOCKS:
            fault(f"FREQUENCY PORT {name} is no known clock input")
    print(f"checked {len(PORT_CLOCKS)} clock inputs on dedicated clock pins with FREQUENCY PORT")

    instance = re.search(r"\bclock_reset\s+\w+\s*\((.*?)\);", top_text, re.S)
    if not instance:
        fault("no clock_reset instance in the top level")
        generated = {}
    else:
        generated = dict(re.findall(r"\.(\w*clk\w*)\s*\(\s*(\w+)\s*\)", instance.group(1)))
    for pin_name, net in sorted(generated.items()):
        if pin_name in ("clk25", "rx_clk", "host_clk"):
            continue
        if net not in NET_CLOCKS:
            fault(f"clock_reset output {pin_name} drives {net}, which has no target frequency in this script")
    for name, target in sorted(NET_CLOCKS.items()):
        if name not in net_freq:
            fault(f"clock net {name} has no FREQUENCY NET constraint")
        elif abs(net_freq[name][0] - target) > 1e-6:
            fault(f"{net_freq[name][1]}: {name} at {net_freq[name][0]} MHz, expected {target}")
        if name not in generated.values():
            fault(f"clock net {name} is not driven by clock_reset in the top level")
    for name in net_freq:
        if name not in NET_CLOCKS:
            fault(f"FREQUENCY NET {name} is no known clock net")
    print(f"checked {len(NET_CLOCKS)} PLL output nets with FREQUENCY NET")

    # totals
    used = len(set(site_of.values()))
    spare = len(pins) - used
    print(f"pins used {used}, spare {spare} of {len(pins)}")
    if used != USED_PINS or spare != PACKAGE_PINS - USED_PINS:
        fault(f"pins used {used} and spare {spare}, expected {USED_PINS} and {PACKAGE_PINS - USED_PINS}")

    for text in faults:
        print("FAIL", text)
    print(f"check_pins: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
