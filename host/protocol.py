import struct

REG_WRITE = 0x01
REG_READ = 0x02
MEM_WRITE = 0x03
MEM_READ = 0x04
SET_RESET = 0x05
GET_RESET = 0x06
UNKNOWN = 0xEE

# reply bytes, the command byte included
REPLY_LENGTH = {REG_WRITE: 2, REG_READ: 5, MEM_WRITE: 2, MEM_READ: 6, SET_RESET: 1, GET_RESET: 2}

NAMES = {REG_WRITE: "register write", REG_READ: "register read", MEM_WRITE: "memory write",
         MEM_READ: "memory read", SET_RESET: "reset bits", GET_RESET: "reset bits read"}

MEMORY_LIMIT = 1 << 27

RESET_BITS = {"core": 0, "sdram": 1, "tx": 2, "rx0": 3, "rx1": 4, "rx2": 5, "rx3": 6}


class ProtocolError(Exception):
    pass


class Command:
    def __init__(self, data, note=""):
        self.data = bytes(data)
        self.note = note

    @property
    def code(self):
        return self.data[0]

    @property
    def reply_length(self):
        return REPLY_LENGTH[self.code]

    def __repr__(self):
        return f"Command({self.data.hex()}, {self.note!r})"


class Reply:
    def __init__(self, command, status, data):
        self.command = command
        self.status = status
        self.data = data


def register_write(address, value, note=""):
    return Command(struct.pack(">BHI", REG_WRITE, address, value & 0xFFFFFFFF), note)


def register_read(address, note=""):
    return Command(struct.pack(">BH", REG_READ, address), note)


def check_memory_address(address):
    if address % 4 or not 0 <= address < MEMORY_LIMIT:
        raise ProtocolError(f"memory address {address:#x} is not a multiple of 4 below 2^27")


def memory_write(address, word, note=""):
    check_memory_address(address)
    return Command(struct.pack(">BII", MEM_WRITE, address, word & 0xFFFFFFFF), note)


def memory_read(address, note=""):
    check_memory_address(address)
    return Command(struct.pack(">BI", MEM_READ, address), note)


def set_reset(bits, note=""):
    if not 0 <= bits < 0x80:
        raise ProtocolError(f"reset bits {bits:#x} outside bits 6 to 0")
    return Command(bytes([SET_RESET, bits]), note)


def get_reset(note=""):
    return Command(bytes([GET_RESET]), note)


def reset_mask(names):
    bits = 0
    for name in names:
        if name == "all":
            bits |= 0x7F
        elif name in RESET_BITS:
            bits |= 1 << RESET_BITS[name]
        else:
            raise ProtocolError(f"no reset bit {name} (bits: {' '.join(RESET_BITS)} all)")
    return bits


def reset_names(bits):
    return [name for name, bit in RESET_BITS.items() if bits >> bit & 1]


def parse_reply(command, raw):
    if len(raw) < 1:
        raise ProtocolError(f"no reply to the {NAMES[command.code]}")
    if raw[0] == UNKNOWN:
        raise ProtocolError(f"{NAMES[command.code]} answered as an unknown command (0xEE)")
    if raw[0] != command.code:
        raise ProtocolError(f"reply byte {raw[0]:#04x} to the {NAMES[command.code]} ({command.code:#04x})")
    if len(raw) != command.reply_length:
        raise ProtocolError(f"{NAMES[command.code]} reply of {len(raw)} bytes, expected {command.reply_length}")
    code = command.code
    if code in (REG_WRITE, MEM_WRITE):
        return Reply(code, raw[1], None)
    if code == REG_READ:
        return Reply(code, 0, struct.unpack(">I", raw[1:5])[0])
    if code == MEM_READ:
        return Reply(code, raw[1], struct.unpack(">I", raw[2:6])[0])
    if code == GET_RESET:
        return Reply(code, 0, raw[1])
    return Reply(code, 0, None)


# host memory holds a command's data word little-endian, bits 7 to 0 at the address

def words_from_bytes(data):
    if len(data) % 4:
        raise ProtocolError(f"{len(data)} bytes is not a whole number of 4-byte words")
    return list(struct.unpack(f"<{len(data) // 4}I", data))


def bytes_from_words(words):
    return struct.pack(f"<{len(words)}I", *words)
