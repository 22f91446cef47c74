import os
import re

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "registers.tsv")
COLUMNS = ["name", "address", "access", "reset", "width", "fields", "meaning"]

COUNTER_BASE = 0x0800
COUNTER_END = 0x0A00
ECC_BASE = 0x0A00
ECC_END = 0x0A20


class TableError(Exception):
    pass


class Register:
    def __init__(self, name, address, access, reset, width, fields, meaning):
        self.name = name
        self.address = address
        self.access = access
        self.reset = reset
        self.width = width
        self.fields = fields
        self.meaning = meaning

    @property
    def kind(self):
        if COUNTER_BASE <= self.address < COUNTER_END:
            return "counter"
        if ECC_BASE <= self.address < ECC_END:
            return "ecc"
        return "register"

    @property
    def index(self):
        if self.kind == "counter":
            return (self.address - COUNTER_BASE) // 4
        if self.kind == "ecc":
            return (self.address - ECC_BASE) // 4
        return None

    @property
    def mask(self):
        if not self.fields:
            return (1 << self.width) - 1
        value = 0
        for high, low in self.fields.values():
            value |= ((1 << (high - low + 1)) - 1) << low
        return value

    def encode(self, settings):
        word = 0
        for name, value in settings.items():
            if name not in self.fields:
                raise TableError(f"{self.name} has no field {name} (fields: {' '.join(self.fields) or 'none'})")
            high, low = self.fields[name]
            if value < 0 or value >= 1 << (high - low + 1):
                raise TableError(f"{self.name}.{name} = {value:#x} does not fit bits {high}:{low}")
            word |= value << low
        return word

    def decode(self, word):
        return {name: (word >> low) & ((1 << (high - low + 1)) - 1)
                for name, (high, low) in self.fields.items()}


def parse_number(text):
    return int(text.replace("_", ""), 0)


def parse_fields(text, where):
    fields = {}
    for item in text.split():
        match = re.fullmatch(r"([a-z_][a-z0-9_]*)=(\d+)(?::(\d+))?", item)
        if not match:
            raise TableError(f"{where}: bad field '{item}'")
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        if high < low:
            raise TableError(f"{where}: field {item} has its bits reversed")
        fields[match.group(1)] = (high, low)
    return fields


def load(path=TABLE):
    registers = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError(f"{path}: the first line must name the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        cells = line.split("\t")
        where = f"{path}:{number}"
        if len(cells) != len(COLUMNS):
            raise TableError(f"{where}: {len(cells)} columns, expected {len(COLUMNS)}")
        name, address, access, reset, width, fields, meaning = cells
        try:
            register = Register(name, parse_number(address), access,
                                parse_number(reset) if reset else None, int(width),
                                parse_fields(fields, where), meaning)
        except ValueError as error:
            raise TableError(f"{where}: {error}")
        registers.append(register)
    return RegisterMap(registers, path)


class RegisterMap:
    def __init__(self, registers, path):
        self.registers = registers
        self.path = path
        self.by_name = {register.name: register for register in registers}
        self.by_name_folded = {register.name.lower(): register for register in registers}
        self.by_address = {register.address: register for register in registers}

    def __iter__(self):
        return iter(self.registers)

    def counters(self):
        return [register for register in self.registers if register.kind == "counter"]

    def ecc_counts(self):
        return [register for register in self.registers if register.kind == "ecc"]

    def find(self, key):
        register = self.by_name.get(key) or self.by_name_folded.get(key.lower())
        if register:
            return register
        match = re.fullmatch(r"(COUNTER|ECC_COUNT)\[(\d+)\]", key.upper())
        if match:
            base = COUNTER_BASE if match.group(1) == "COUNTER" else ECC_BASE
            address = base + 4 * int(match.group(2))
        else:
            try:
                address = parse_number(key)
            except ValueError:
                raise TableError(f"no register named {key}")
        if address in self.by_address:
            return self.by_address[address]
        raise TableError(f"no register at {address:#06x}")
