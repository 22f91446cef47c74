import struct

import protocol


class FakeDevice:

    def __init__(self, table):
        self.table = table
        self.values = {register.address: register.reset or 0 for register in table}
        self.memory = {}
        self.resets = 0
        self.write_status = 0
        self.log = []

    def answer(self, data):
        replies = bytearray()
        position = 0
        while position < len(data):
            code = data[position]
            length = {protocol.REG_WRITE: 7, protocol.REG_READ: 3, protocol.MEM_WRITE: 9,
                      protocol.MEM_READ: 5, protocol.SET_RESET: 2, protocol.GET_RESET: 1}.get(code, 1)
            command = bytes(data[position:position + length])
            position += length
            replies += self.execute(command)
        return bytes(replies)

    def execute(self, command):
        code = command[0]
        if code == protocol.REG_WRITE:
            address, value = struct.unpack(">HI", command[1:])
            self.log.append(("write", address, value))
            register = self.table.by_address.get(address & ~3)
            if register and register.access != "RO":
                self.values[register.address] = value & register.mask
            return bytes([code, self.write_status])
        if code == protocol.REG_READ:
            (address,) = struct.unpack(">H", command[1:])
            register = self.table.by_address.get(address & ~3)
            value = self.values[register.address] if register and register.access != "WO" else 0
            return bytes([code]) + struct.pack(">I", value)
        if code == protocol.MEM_WRITE:
            address, value = struct.unpack(">II", command[1:])
            if address % 4 or address >= protocol.MEMORY_LIMIT:
                return bytes([code, 1])
            self.memory[address] = value
            return bytes([code, 0])
        if code == protocol.MEM_READ:
            (address,) = struct.unpack(">I", command[1:])
            if address % 4 or address >= protocol.MEMORY_LIMIT:
                return bytes([code, 1]) + bytes(4)
            return bytes([code, 0]) + struct.pack(">I", self.memory.get(address, 0))
        if code == protocol.SET_RESET:
            self.resets = command[1] & 0x7F
            return bytes([code])
        if code == protocol.GET_RESET:
            return bytes([code, self.resets])
        return bytes([protocol.UNKNOWN])


class FakeTransport:
    recording = False

    # each command takes COMMAND_US of the simulated clock that now() reads
    COMMAND_US = 50

    def __init__(self, device):
        self.device = device
        self.pauses = []
        self.clock = 0

    def exchange(self, commands):
        replies = []
        for command in commands:
            replies.append(self.device.answer(command.data))
            self.clock += self.COMMAND_US
        return replies

    def pause(self, microseconds):
        self.pauses.append(microseconds)
        self.clock += microseconds

    def now(self):
        return self.clock

    def step(self, number):
        pass

    def close(self):
        pass


# replies to a command stream, with a poll read once and, when its value is not
# there, ending the stream after the time-out as the testbench does
def replay_commands(path, device):
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    replies = bytearray()
    data = bytearray()
    position = 0
    while position < len(words) and words[position] != 0xFF000000:
        word = words[position]
        position += 1
        if word >> 24 in (0x10, 0x00):
            data.append(word & 0xFF)
        elif word >> 24 == 0x03:
            replies += device.answer(bytes(data))
            data = bytearray()
            operands = bytes(operand & 0xFF for operand in words[position:position + 11])
            position += 11
            at_least = operands[0]
            mask, value = struct.unpack(">II", operands[3:11])
            reply = device.answer(bytes([protocol.REG_READ]) + operands[1:3])
            read = struct.unpack(">I", reply[1:5])[0]
            met = (read & mask) >= value if at_least else (read & mask) == value
            replies += reply + struct.pack(">I", 0 if met else (word & 0xFFFFFF) + 1)
            if not met:
                return "".join(f"{byte:02x}\n" for byte in replies)
    replies += device.answer(bytes(data))
    return "".join(f"{byte:02x}\n" for byte in replies)
