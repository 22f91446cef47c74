import re

ACCESS = {"read": 1, "atomic": 2}
SIZES = {"K": 1 << 10, "M": 1 << 20, "G": 1 << 30}


class ConfigError(Exception):
    pass


class Item:
    def __init__(self, kind, index, **values):
        self.kind = kind
        self.index = index
        self.__dict__.update(values)


class Description:
    def __init__(self):
        self.ports = []
        self.regions = []
        self.qps = []


def number(text):
    match = re.fullmatch(r"(0x[0-9a-fA-F_]+|\d[\d_]*)([KMG]?)", text)
    if not match:
        raise ValueError(f"'{text}' is not a number")
    return int(match.group(1).replace("_", ""), 0) * SIZES.get(match.group(2), 1)


def mac(text):
    parts = text.split(":")
    if len(parts) != 6 or not all(re.fullmatch(r"[0-9a-fA-F]{2}", part) for part in parts):
        raise ValueError(f"'{text}' is not a MAC address")
    return int("".join(parts), 16)


def ip(text):
    parts = text.split(".")
    if len(parts) != 4 or not all(part.isdigit() and int(part) < 256 for part in parts):
        raise ValueError(f"'{text}' is not an IPv4 address")
    value = 0
    for part in parts:
        value = value << 8 | int(part)
    return value


def access(text):
    value = 0
    for name in text.split("+"):
        if name not in ACCESS:
            raise ValueError(f"access '{name}' is neither read nor atomic")
        value |= ACCESS[name]
    return value


def flag(text):
    if text not in ("0", "1", "yes", "no"):
        raise ValueError(f"'{text}' is not 0, 1, yes or no")
    return int(text in ("1", "yes"))


# each kind with its keys, their parsers, and the keys that may be left out
KINDS = {
    "port": ({"mac": mac, "ip": ip}, {}),
    "mr": ({"rkey": number, "va": number, "length": number, "phys": number, "access": access, "enable": flag},
           {"enable": 1}),
    "qp": ({"port": number, "epsn": number, "mac": mac, "ip": ip, "qpn": number, "sport": number}, {}),
}
LIMITS = {"port": 4, "mr": 256, "qp": 256}
WIDTHS = {"va": 64, "length": 32, "phys": 27, "rkey": 32, "port": 2, "epsn": 24, "qpn": 24, "sport": 16}


def parse(text, source="description"):
    description = Description()
    for line_number, line in enumerate(text.splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{source}:{line_number}"
        kind = words[0]
        if kind not in KINDS or len(words) < 2:
            raise ConfigError(f"{where}: a line is 'port N', 'mr N' or 'qp N' followed by key=value settings")
        try:
            index = number(words[1])
        except ValueError as error:
            raise ConfigError(f"{where}: {error}")
        if not 0 <= index < LIMITS[kind]:
            raise ConfigError(f"{where}: {kind} {index} is outside 0 to {LIMITS[kind] - 1}")
        parsers, defaults = KINDS[kind]
        values = dict(defaults)
        for setting in words[2:]:
            key, _, text_value = setting.partition("=")
            if key not in parsers or not text_value:
                raise ConfigError(f"{where}: '{setting}' is not one of {', '.join(k + '=' for k in parsers)}")
            try:
                values[key] = parsers[key](text_value)
            except ValueError as error:
                raise ConfigError(f"{where}: {key}: {error}")
            if key in WIDTHS and values[key] >= 1 << WIDTHS[key]:
                raise ConfigError(f"{where}: {key} {values[key]:#x} does not fit {WIDTHS[key]} bits")
        missing = [key for key in parsers if key not in values]
        if missing:
            raise ConfigError(f"{where}: {kind} {index} needs {', '.join(missing)}")
        if kind == "mr" and values["rkey"] & 0xFF != index:
            raise ConfigError(f"{where}: rkey {values['rkey']:#x} must end in the MR index {index:#04x}")
        {"port": description.ports, "mr": description.regions, "qp": description.qps}[kind].append(
            Item(kind, index, **values))
    return description
