import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "host"))
import registers  # noqa: E402

BIT_RANGE = re.compile(r"\[(\d+)(?::(\d+))?\]")


def bit_ranges(text):
    return sorted((int(high), int(low) if low else int(high)) for high, low in BIT_RANGE.findall(text))


def hex_or_none(value):
    return "none" if value is None else f"{value:#x}"


def read(path):
    with open(os.path.join(ROOT, path)) as source:
        return source.read()


# rtl decode

def verilog_number(text):
    match = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F_]+)", text.strip())
    if not match:
        return int(text)
    return int(match.group(3).replace("_", ""), {"h": 16, "d": 10, "b": 2}[match.group(2)])


def block_after(text, start_pattern):
    start = re.search(start_pattern, text)
    if not start:
        raise LookupError(f"no '{start_pattern}' in reg_bus.v")
    end = text.index("endcase", start.end())
    return text[start.end():end]


def case_arms(block):
    arms = {}
    pieces = re.split(r"^\s*(A_\w+|default)\s*:", block, flags=re.M)
    for label, body in zip(pieces[1::2], pieces[2::2]):
        arms[label] = body
    return arms


def slice_mask(expression):
    match = re.search(r"wdata(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        return 0
    if match.group(1) is None:
        return 0xFFFFFFFF
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) else high
    return ((1 << (high - low + 1)) - 1) << low


def block_condition(text, wire):
    match = re.search(rf"wire\s+{wire}\s*=\s*([^;]+);", text)
    if not match:
        raise LookupError(f"no decode wire {wire} in reg_bus.v")
    terms = []
    for high, low, operator, value in re.findall(r"word\[(\d+):(\d+)\]\s*(==|!=|<)\s*([\w']+)", match.group(1)):
        terms.append((int(high), int(low), operator, value))
    if not terms:
        raise LookupError(f"decode wire {wire} compares no word field")
    return terms


def decodes(terms, word, names):
    for high, low, operator, value in terms:
        field = (word >> low) & ((1 << (high - low + 1)) - 1)
        limit = names[value] if value in names else verilog_number(value)
        if operator == "==" and field != limit:
            return False
        if operator == "!=" and field == limit:
            return False
        if operator == "<" and not field < limit:
            return False
    return True


def rtl_view():
    bus = read("rtl/core/reg_bus.v")
    core = read("rtl/core/engine_core.v")

    view = {}
    for name, value in re.findall(r"localparam \[13:0\] (A_\w+)\s*=\s*([\w']+);", bus):
        view[name] = {"address": 4 * verilog_number(value)}
    if not view:
        raise LookupError("no A_* localparams in reg_bus.v")

    identification = re.search(r"ID_VALUE\s*=\s*([\w']+);", bus)
    view["A_ID"]["reset"] = verilog_number(identification.group(1))

    readable = case_arms(block_after(bus, r"case \(word\)"))
    sequenced = case_arms(block_after(bus, r"S_EXEC:[\s\S]*?case \(word\)"))
    written = case_arms(block_after(bus, r"end else if \(writing\) begin\s*case \(word\)"))

    # reset values by the variable that each write arm assigns
    reset_block = re.search(r"always @\(posedge clk or negedge rst_n\) begin\s*if \(!rst_n\) begin"
                            r"([\s\S]*?)end else if \(writing\)", bus)
    resets = dict(re.findall(r"(\w+)\s*<=\s*([\w']+);", reset_block.group(1)))

    for name, entry in view.items():
        entry["read"] = name in readable
        entry["write"] = name in written or name in sequenced
        if name in written:
            entry["mask"] = 0
            for target, expression in re.findall(r"(\w+)(?:\[[^\]]*\])?\s*<=\s*([^;]+);", written[name]):
                entry["mask"] |= slice_mask(expression)
                if target in resets and entry["read"]:
                    entry.setdefault("reset", 0)
                    entry["reset"] |= verilog_number(resets[target]) & slice_mask(expression)

    parameters = re.search(r"reg_bus #\(\.COUNTERS\((\d+)\), \.ECC_WORDS\((\d+)\)\)", core)
    if not parameters:
        raise LookupError("no reg_bus instance with COUNTERS and ECC_WORDS in engine_core.v")
    counters, ecc_words = int(parameters.group(1)), int(parameters.group(2))

    # reserved counters are the constant groups of the counter concatenation
    concatenation = re.search(r"assign counters = \{([^;]+)\};", core)
    if not concatenation:
        raise LookupError("no counter concatenation in engine_core.v")
    def group_width(name):
        declaration = re.search(rf"wire\s+\[(?:32\*(\d+)-1|(\d+)):0\]\s+{name}\b", core)
        if not declaration:
            raise LookupError(f"counter group {name} has no declaration in engine_core.v")
        if declaration.group(1):
            return int(declaration.group(1))
        return (int(declaration.group(2)) + 1) // 32

    reserved = []
    index = counters
    for item in [part.strip() for part in concatenation.group(1).split(",")]:
        constant = re.fullmatch(r"\{(\d+)\{32'd0\}\}", item)
        count = int(constant.group(1)) if constant else group_width(item)
        index -= count
        if constant:
            reserved.extend(range(index, index + count))
    if index != 0:
        raise LookupError(f"counter groups add up to {counters - index}, not {counters}")

    trace_bits = trace_masks(bus)

    blocks = {
        "port": block_condition(bus, "in_port_block"),
        "trace": block_condition(bus, "in_trace_cfg"),
        "ecc": block_condition(bus, "in_ecc_block"),
    }
    return view, blocks, counters, ecc_words, sorted(reserved), trace_bits


def trace_masks(bus):
    # bits that the trace configuration words keep, by word from 0x0600 up
    writes = [text for text in re.findall(r"trace\[32\*g \+: 32\]\s*<=\s*([^;]+);", bus) if "wdata" in text]
    if len(writes) != 1:
        raise LookupError(f"{len(writes)} writes of the trace configuration words in reg_bus.v, expected one")
    expression = writes[0].replace(" ", "")
    if expression == "wdata":
        return [0xFFFFFFFF] * 8
    if expression != "wdata&TRACE_BITS[32*g+:32]":
        raise LookupError(f"trace configuration write '{writes[0].strip()}' not understood")
    constant = re.search(r"localparam \[255:0\] TRACE_BITS\s*=\s*\{([^;]+)\};", bus)
    if not constant:
        raise LookupError("no TRACE_BITS localparam in reg_bus.v")
    words = []
    for item in constant.group(1).split(","):
        repeat = re.fullmatch(r"\{(\d+)\{([\w']+)\}\}", item.strip())
        if repeat:
            words += [verilog_number(repeat.group(2))] * int(repeat.group(1))
        else:
            words.append(verilog_number(item.strip()))
    if len(words) != 8:
        raise LookupError(f"TRACE_BITS holds {len(words)} words, not 8")
    return list(reversed(words))


def check_rtl(table, faults):
    try:
        view, blocks, counters, ecc_words, reserved, trace_bits = rtl_view()
    except (LookupError, AttributeError, OSError) as error:
        faults.append(f"rtl: cannot read the register decode: {error}")
        return []

    by_address = {entry["address"]: (name, entry) for name, entry in view.items()}
    for name, entry in view.items():
        if entry["address"] not in table.by_address:
            faults.append(f"rtl: {name} at {entry['address']:#06x} has no row in the table")

    counter_select = set(range(registers.COUNTER_BASE, registers.COUNTER_BASE + 4 * counters, 4))
    names = {"ECC_LIMIT": ecc_words}
    for register in table:
        where = f"table: {register.name} at {register.address:#06x}"
        word = register.address >> 2
        if register.address in by_address:
            name, entry = by_address[register.address]
            access = {(True, True): "RW", (True, False): "RO", (False, True): "WO"}.get((entry["read"], entry["write"]))
            if access != register.access:
                faults.append(f"{where}: access {register.access}, the RTL decode ({name}) gives {access}")
            if "reset" in entry and entry["reset"] != register.reset:
                faults.append(f"{where}: reset {hex_or_none(register.reset)}, the RTL gives {entry['reset']:#x}")
            if "mask" in entry and entry["mask"] != register.mask:
                faults.append(f"{where}: bits {register.mask:#x}, the RTL stores {entry['mask']:#x}")
        elif decodes(blocks["port"], word, names):
            pass
        elif decodes(blocks["trace"], word, names):
            if register.access != "RW":
                faults.append(f"{where}: access {register.access}, the trace configuration block is RW")
            kept = trace_bits[word & 7]
            if kept != register.mask:
                faults.append(f"{where}: bits {register.mask:#x}, the RTL keeps {kept:#x}")
        elif register.address in counter_select:
            if register.index in reserved:
                faults.append(f"{where}: counter {register.index} is tied to zero in the RTL")
            if register.access != "RO":
                faults.append(f"{where}: counters are RO")
        elif decodes(blocks["ecc"], word, names):
            if register.access != "RO":
                faults.append(f"{where}: ECC counts are RO")
        else:
            faults.append(f"{where}: the RTL decodes no register there")

    for port in range(4):
        for offset in range(0, 16, 4):
            address = 0x0100 + 16 * port + offset
            if decodes(blocks["port"], address >> 2, names) and address not in table.by_address:
                faults.append(f"rtl: port register at {address:#06x} has no row in the table")
    for address in range(0x0600, 0x0620, 4):
        if decodes(blocks["trace"], address >> 2, names) and address not in table.by_address:
            faults.append(f"rtl: trace configuration word at {address:#06x} has no row in the table")
    for index in range(counters):
        address = registers.COUNTER_BASE + 4 * index
        if index not in reserved and address not in table.by_address:
            faults.append(f"rtl: counter {index} has no row in the table")
    for index in range(ecc_words):
        address = registers.ECC_BASE + 4 * index
        if address not in table.by_address:
            faults.append(f"rtl: ECC_COUNT {index} has no row in the table")
    return reserved


# register chapters

def rst_tables(text):
    lines = text.splitlines()
    border = re.compile(r"^=+( +=+)+\s*$")
    tables = []
    number = 0
    while number < len(lines):
        if not border.match(lines[number]):
            number += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[number])]
        rows = []
        borders = 1
        number += 1
        while number < len(lines) and borders < 3:
            line = lines[number]
            if border.match(line):
                borders += 1
            elif line.strip():
                cells = []
                for index, (start, end) in enumerate(spans):
                    stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
                    cells.append(line[start:stop].strip())
                if rows and borders == 2 and not cells[0] and len(rows) > 1:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            number += 1
        tables.append(rows)
    return tables


def expand_port_formula(formula):
    # 6p+1, 24+4p+0 or 52, to {index: port or None}
    formula = formula.replace(" ", "")
    if "p" not in formula:
        return {int(formula): None}
    match = re.fullmatch(r"(?:(\d+)\+)?(\d+)p\+(\d+)", formula)
    if not match:
        raise ValueError(f"index formula {formula}")
    base = int(match.group(1) or 0)
    return {base + int(match.group(2)) * port + int(match.group(3)): port for port in range(4)}


def check_docs(table, reserved_rtl, faults):
    documented = {}
    field_tables = {}
    counter_rows = []
    ecc_rows = []
    reserved_doc = None
    for path in sorted(os.listdir(os.path.join(ROOT, "doc"))):
        if not path.endswith(".rst"):
            continue
        text = read(os.path.join("doc", path))
        match = re.search(r"Indices (\d+) to (\d+) are reserved", text)
        if match:
            reserved_doc = list(range(int(match.group(1)), int(match.group(2)) + 1))
        for rows in rst_tables(text):
            header = rows[0] if rows else []
            if header[:2] == ["Address", "Name"]:
                for row in rows[1:]:
                    documented.setdefault(path, []).append(dict(zip([cell.lower() for cell in header], row)))
            elif header[:2] == ["Index", "Counter"]:
                counter_rows.extend((path, row) for row in rows[1:])
            elif header[:2] == ["Index", "Memories"]:
                ecc_rows.extend((path, row) for row in rows[1:])
            elif header and header[0] in table.by_name and header[1:] == ["Meaning"]:
                field_tables[header[0]] = sorted(range_ for row in rows[1:] for range_ in bit_ranges(row[0]))

    if not documented:
        faults.append("doc: no register table (columns Address, Name) in doc/")
    if not counter_rows:
        faults.append("doc: no counter table (columns Index, Counter) in doc/")
    if not ecc_rows:
        faults.append("doc: no ECC count table (columns Index, Memories) in doc/")
    if reserved_doc is None:
        faults.append("doc: the reserved counter indices are not given")
    elif reserved_doc != reserved_rtl:
        faults.append(f"doc: reserved counters {reserved_doc[0]} to {reserved_doc[-1]}, the RTL ties "
                      f"{reserved_rtl[0] if reserved_rtl else '-'} to {reserved_rtl[-1] if reserved_rtl else '-'} to zero")

    seen = set()
    fields_seen = {}
    for path, rows in documented.items():
        doc_fields = {}
        for row in rows:
            doc_fields[row["name"]] = bit_ranges(row.get("meaning", ""))
        for row in rows:
            expand_documented_row(table, path, row, doc_fields, field_tables, seen, fields_seen, faults)

    # fields are compared with every chapter that gives them
    for name, places in fields_seen.items():
        register = table.by_name[name]
        table_ranges = sorted(register.fields.values())
        given = [(where, ranges) for where, ranges in places if ranges]
        for where, ranges in given:
            if ranges != table_ranges:
                faults.append(f"{where}: fields {ranges}, the table gives {table_ranges} for {name}")
        if not given and register.fields and table_ranges != [(register.width - 1, 0)]:
            faults.append(f"{places[0][0]}: no fields documented, the table gives {table_ranges} for {name}")

    for register in table:
        if register.kind == "register" and register.name not in seen:
            faults.append(f"table: {register.name} at {register.address:#06x} is in no register table of doc/")

    counters_by_index = {register.index: register for register in table.counters()}
    counted = set()
    for path, row in counter_rows:
        try:
            indices = expand_port_formula(row[0])
        except ValueError as error:
            faults.append(f"doc/{path}: counter table: {error}")
            continue
        for index, port in indices.items():
            counted.add(index)
            text = row[1] if port is None else row[1].replace("port p", f"port {port}")
            register = counters_by_index.get(index)
            if register is None:
                faults.append(f"doc/{path}: counter {index} ({text}) has no row in the table")
            elif register.meaning != text:
                faults.append(f"table: counter {index} {register.name} is '{register.meaning}', doc/{path} gives '{text}'")
    for index, register in counters_by_index.items():
        if index not in counted:
            faults.append(f"table: counter {index} {register.name} is not in the counter table of doc/")

    ecc_by_index = {register.index: register for register in table.ecc_counts()}
    listed = set()
    for path, row in ecc_rows:
        index = int(row[0])
        listed.add(index)
        register = ecc_by_index.get(index)
        if register is None:
            faults.append(f"doc/{path}: ECC_COUNT {index} ({row[1]}) has no row in the table")
        elif register.meaning != row[1]:
            faults.append(f"table: ECC_COUNT {index} {register.name} is '{register.meaning}', doc/{path} gives '{row[1]}'")
    for index, register in ecc_by_index.items():
        if index not in listed:
            faults.append(f"table: ECC_COUNT {index} {register.name} is not in the ECC table of doc/")


def expand_documented_row(table, path, row, doc_fields, field_tables, seen, fields_seen, faults):
    name = row["name"]
    where = f"doc/{path}: {name}"
    access = row.get("access", "")
    meaning = row.get("meaning", "")
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+)(?:\+(\d+)([pi]))?", row["address"].replace(" ", ""))
    if not match:
        faults.append(f"{where}: address '{row['address']}' not understood")
        return
    base = int(match.group(1), 16)

    # indexed rows: ports by p, counters and ECC counts by i
    if match.group(2):
        stride = int(match.group(2))
        if match.group(3) == "p":
            entries = [(f"{name}[{port}]", base + stride * port) for port in range(4)]
        else:
            limits = re.search(r"i from (\d+) to (\d+)", meaning)
            if not limits:
                faults.append(f"{where}: no 'i from A to B' for the indexed row")
                return
            entries = [(None, base + stride * index) for index in range(int(limits.group(1)), int(limits.group(2)) + 1)]
    elif "*" in name:
        addresses = [int(text, 16) for text in re.findall(r"0x[0-9A-Fa-f]+", meaning)] or [base]
        entries = [(name.replace("*", ""), address) for address in addresses]
    else:
        entries = [(name, base)]

    ranges = doc_fields.get(name, [])
    reference = re.fullmatch(r"as (\w+)", meaning.strip())
    if reference:
        ranges = doc_fields.get(reference.group(1), [])

    for expected, address in entries:
        register = table.by_address.get(address)
        if register is None:
            if expected is None:
                continue
            faults.append(f"{where}: no row at {address:#06x} in the table")
            continue
        if expected is None or expected.endswith("_"):
            if expected and not register.name.startswith(expected):
                faults.append(f"{where}: the table has {register.name} at {address:#06x}")
        elif register.name != expected:
            faults.append(f"{where}: the table has {register.name} at {address:#06x}, not {expected}")
            continue
        seen.add(register.name)
        if access and register.access != access:
            faults.append(f"{where}: access {access}, the table gives {register.access} for {register.name}")
        if "reset" in row:
            documented_reset = int(row["reset"], 0) if row["reset"] else None
            if documented_reset != register.reset:
                faults.append(f"{where}: reset {row['reset'] or 'none'}, the table gives {hex_or_none(register.reset)}")
        fields_seen.setdefault(register.name, []).append((where, field_tables.get(register.name) or ranges))


def check_table(table, faults):
    addresses = {}
    for register in table:
        where = f"table: {register.name}"
        if register.access not in ("RO", "RW", "WO"):
            faults.append(f"{where}: access {register.access}")
        if register.address % 4 or not 0 <= register.address < 0x10000:
            faults.append(f"{where}: address {register.address:#x} is not a word address of the bus")
        if register.address in addresses:
            faults.append(f"{where}: address {register.address:#06x} also holds {addresses[register.address]}")
        addresses[register.address] = register.name
        if not 1 <= register.width <= 32:
            faults.append(f"{where}: width {register.width}")
        used = 0
        for field, (high, low) in register.fields.items():
            bits = ((1 << (high - low + 1)) - 1) << low
            if high >= register.width:
                faults.append(f"{where}: field {field} lies above the width of {register.width} bits")
            if used & bits:
                faults.append(f"{where}: field {field} overlaps another")
            used |= bits
    if len(table.by_name) != len(table.registers):
        faults.append("table: a name is used twice")


def main():
    parser = argparse.ArgumentParser(description="compare the register table with the RTL decode and the register chapters")
    parser.add_argument("--table", default=registers.TABLE)
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails with a fault that names TEXT")
    arguments = parser.parse_args()

    faults = []
    try:
        table = registers.load(arguments.table)
    except (registers.TableError, OSError) as error:
        faults.append(str(error))
        table = None
    if table:
        check_table(table, faults)
        reserved = check_rtl(table, faults)
        check_docs(table, reserved, faults)

    for fault in faults:
        print(fault)
    name = os.path.relpath(os.path.abspath(arguments.table), ROOT)
    if arguments.expect_fail:
        if any(arguments.expect_fail in fault for fault in faults):
            print(f"check_registers: {name} fails as expected ({len(faults)} faults)")
            return 0
        print(f"check_registers: {name} was expected to fail on {arguments.expect_fail}")
        return 1
    if faults:
        print(f"check_registers: {name}: {len(faults)} faults")
        return 1
    print(f"check_registers: {name}: {len(table.registers)} rows agree with the RTL and doc/")
    return 0


if __name__ == "__main__":
    sys.exit(main())
