import os
import select
import time

import protocol

END = 0xFF000000
COMMAND_BYTE = 0x10000000
PAUSE = 0x01000000
STEP = 0x02000000
POLL = 0x03000000

# a poll's reply: the last register read reply, then the time waited in us
POLL_REPLY = protocol.REPLY_LENGTH[protocol.REG_READ] + 4


class TransportError(Exception):
    pass


class FileTransport:

    recording = False

    def __init__(self, write_path, read_path=None, timeout=2.0):
        self.timeout = timeout
        if read_path is None or read_path == write_path:
            self.write_fd = self.read_fd = os.open(write_path, os.O_RDWR)
        else:
            self.write_fd = os.open(write_path, os.O_WRONLY)
            self.read_fd = os.open(read_path, os.O_RDONLY)

    def exchange(self, commands):
        data = b"".join(command.data for command in commands)
        while data:
            written = os.write(self.write_fd, data)
            data = data[written:]
        return [self.receive(command.reply_length) for command in commands]

    def receive(self, count):
        data = b""
        while len(data) < count:
            ready, _, _ = select.select([self.read_fd], [], [], self.timeout)
            if not ready:
                raise TransportError(f"no reply byte within {self.timeout} s")
            chunk = os.read(self.read_fd, count - len(data))
            if not chunk:
                raise TransportError("the device closed")
            data += chunk
        return data

    def pause(self, microseconds):
        time.sleep(microseconds * 1e-6)

    def now(self):
        return time.monotonic() * 1e6

    def step(self, number):
        raise TransportError("testbench steps exist only in a script run against the simulation")

    def close(self):
        os.close(self.write_fd)
        if self.read_fd != self.write_fd:
            os.close(self.read_fd)


# A script's command stream for the testbench, one 32-bit hex word a line: a
# command byte (0x100000cc), an operand byte (0x000000bb), a pause of n us once
# every reply is in (0x01nnnnnn), testbench step n once every reply is in
# (0x02nnnnnn), a poll of up to n us once every reply is in (0x03nnnnnn, then
# eleven operand bytes: kind, register address, mask and value), and 0xff000000
# at the end. Replies are not known yet, so each command is given a reply of zeros.
class RecordTransport:

    recording = True

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.commands = 0

    def exchange(self, commands):
        replies = []
        for command in commands:
            if command.note:
                self.lines.append(f"// {command.note}")
            self.lines.append(f"{COMMAND_BYTE | command.code:08x}")
            self.lines.extend(f"{byte:08x}" for byte in command.data[1:])
            self.commands += 1
            replies.append(bytes([command.code]) + bytes(command.reply_length - 1))
        return replies

    def pause(self, microseconds):
        if not 0 <= microseconds < 1 << 24:
            raise TransportError(f"pause of {microseconds} us does not fit 24 bits")
        self.lines.append(f"{PAUSE | microseconds:08x}")

    def step(self, number):
        self.lines.append(f"{STEP | number:08x}")

    def poll(self, command, at_least, mask, value, timeout):
        if not 0 <= timeout < 1 << 24:
            raise TransportError(f"time-out of {timeout} us does not fit 24 bits")
        if command.note:
            self.lines.append(f"// {command.note}")
        self.lines.append(f"{POLL | timeout:08x}")
        operands = bytes([int(at_least)]) + command.data[1:3] + mask.to_bytes(4, "big") + value.to_bytes(4, "big")
        self.lines.extend(f"{byte:08x}" for byte in operands)
        self.commands += 1
        return bytes([command.code]) + bytes(command.reply_length - 1), 0

    def close(self):
        self.lines.append(f"{END:08x}")
        with open(self.path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")


class ReplayTransport:

    recording = False

    def __init__(self, path):
        self.data = bytearray()
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                text = line.split("//")[0].strip()
                if not text:
                    continue
                try:
                    value = int(text, 16)
                except ValueError:
                    raise TransportError(f"{path}:{number}: '{text}' is not a hex byte")
                if not 0 <= value <= 0xFF or "x" in text.lower():
                    raise TransportError(f"{path}:{number}: '{text}' is not a reply byte")
                self.data.append(value)
        self.position = 0

    def exchange(self, commands):
        replies = []
        for command in commands:
            end = self.position + command.reply_length
            if end > len(self.data):
                raise TransportError(f"the reply file ends before the reply to the {protocol.NAMES[command.code]}")
            replies.append(bytes(self.data[self.position:end]))
            self.position = end
        return replies

    def pause(self, microseconds):
        pass

    def step(self, number):
        pass

    def poll(self, command, at_least, mask, value, timeout):
        end = self.position + POLL_REPLY
        if end > len(self.data):
            raise TransportError(f"the reply file ends before the reply to the wait on {command.note}")
        raw = bytes(self.data[self.position:end - 4])
        waited = int.from_bytes(self.data[end - 4:end], "big")
        self.position = end
        return raw, waited

    def left_over(self):
        return len(self.data) - self.position

    def close(self):
        pass
