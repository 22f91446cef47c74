import protocol
import registers

TRACE_BASE = 0x7000000
TRACE_END = 0x8000000
STRIPE = 512
BATCH = 128

TRACE_STATES = {0: "idle", 1: "arming", 2: "armed", 3: "capturing", 4: "stopped"}
STREAMS = {"header": 0, "ring": 1, "scheduler": 2}
POLL_INTERVAL = 1000
MDIO_TIMEOUT = 200
GATE_UNITS = {**{f"parser{p}": 1 << p for p in range(4)}, **{f"builder{p}": 1 << (4 + p) for p in range(4)},
              "parser": 0x00F, "builder": 0x0F0, "atomic": 0x100, "trace": 0x200, "all": 0x3FF}
QP_OPERATIONS = {"rearm": 1, "error": 2, "reset": 3}


class HostError(Exception):
    pass


class WaitTimeout(HostError):
    pass


class Host:
    def __init__(self, transport, table=None, scripted=False):
        self.transport = transport
        self.scripted = scripted
        self.table = table or registers.load()
        self.commands = 0

    @property
    def recording(self):
        return self.transport.recording

    # transfers

    def run(self, commands):
        replies = []
        for start in range(0, len(commands), BATCH):
            batch = commands[start:start + BATCH]
            raw = self.transport.exchange(batch)
            for command, data in zip(batch, raw):
                try:
                    replies.append(protocol.parse_reply(command, data))
                except protocol.ProtocolError as error:
                    raise HostError(f"{command.note or protocol.NAMES[command.code]}: {error}")
            self.commands += len(batch)
        return replies

    def value(self, reply):
        return None if self.recording else reply.data

    def register(self, key):
        try:
            return self.table.find(key)
        except registers.TableError as error:
            raise HostError(str(error))

    def read_many(self, keys):
        registers_read = [self.register(key) for key in keys]
        for register in registers_read:
            if register.access == "WO":
                raise HostError(f"{register.name} is write-only")
        replies = self.run([protocol.register_read(register.address, f"read {register.name}")
                            for register in registers_read])
        return [(register, self.value(reply)) for register, reply in zip(registers_read, replies)]

    def read(self, key):
        return self.read_many([key])[0][1]

    def write_commands(self, writes):
        commands = []
        for key, value in writes:
            register = self.register(key)
            if register.access == "RO":
                raise HostError(f"{register.name} is read-only")
            if value & ~register.mask & 0xFFFFFFFF:
                raise HostError(f"{value:#x} sets bits outside {register.name} ({register.mask:#x})")
            commands.append(protocol.register_write(register.address, value, f"write {register.name} {value:#x}"))
        return commands

    def write_many(self, writes):
        replies = self.run(self.write_commands(writes))
        for (key, value), reply in zip(writes, replies):
            if reply.status != 0:
                raise HostError(f"write of {value:#x} to {self.register(key).name} not in effect "
                                f"(status {reply.status}): a core reset cut it off")

    def write(self, key, value):
        self.write_many([(key, value)])

    def write_fields(self, key, settings):
        register = self.register(key)
        try:
            self.write(register.name, register.encode(settings))
        except registers.TableError as error:
            raise HostError(str(error))

    def wait_for(self, key, mask, value, at_least, timeout):
        # Reads the register until its masked value equals value (or is at least
        # value) or timeout us have passed. Returns the last value read and the
        # time waited, or None for both while recording.
        register = self.register(key)
        if register.access == "WO":
            raise HostError(f"{register.name} is write-only")
        command = protocol.register_read(register.address, f"wait {register.name}")
        if hasattr(self.transport, "poll"):
            raw, waited = self.transport.poll(command, at_least, mask, value, timeout)
            try:
                reply = protocol.parse_reply(command, raw)
            except protocol.ProtocolError as error:
                raise HostError(f"wait on {register.name}: {error}")
            self.commands += 1
            read = self.value(reply)
        else:
            start = self.transport.now()
            while True:
                read = self.run([command])[0].data
                waited = int(self.transport.now() - start)
                if holds(read, mask, value, at_least) or waited >= timeout:
                    break
                self.transport.pause(min(POLL_INTERVAL, timeout - waited))
        if read is None:
            return None, None
        if not holds(read, mask, value, at_least):
            raise WaitTimeout(f"{register.name} = {read:#010x} after {waited} us, waited for "
                              f"{'at least ' if at_least else ''}{value:#x} under mask {mask:#x} "
                              f"within {timeout} us")
        return read, waited

    # resets

    def set_reset(self, bits):
        self.run([protocol.set_reset(bits, f"reset bits {bits:#04x}")])

    def get_reset(self):
        return self.value(self.run([protocol.get_reset("read reset bits")])[0])

    # host memory window

    def memory_load(self, address, data):
        try:
            words = protocol.words_from_bytes(data)
            commands = [protocol.memory_write(address + 4 * index, word, f"memory write {address + 4 * index:#09x}")
                        for index, word in enumerate(words)]
        except protocol.ProtocolError as error:
            raise HostError(str(error))
        for command, reply in zip(commands, self.run(commands)):
            if reply.status != 0:
                raise HostError(f"{command.note}: status {reply.status}")
        return len(words)

    def memory_dump(self, address, length):
        if length == 0:
            return b""
        if length % 4:
            raise HostError(f"length {length} is not a multiple of 4")
        try:
            commands = [protocol.memory_read(address + offset, f"memory read {address + offset:#09x}")
                        for offset in range(0, length, 4)]
        except protocol.ProtocolError as error:
            raise HostError(str(error))
        words = []
        for command, reply in zip(commands, self.run(commands)):
            if reply.status != 0:
                raise HostError(f"{command.note}: status {reply.status}")
            words.append(reply.data)
        return protocol.bytes_from_words(words)

    # connection, MR and QP set-up

    def setup(self, description):
        writes = []
        for port in description.ports:
            writes += [(f"PORT_MAC_HI[{port.index}]", port.mac >> 32),
                       (f"PORT_MAC_LO[{port.index}]", port.mac & 0xFFFFFFFF),
                       (f"PORT_IP[{port.index}]", port.ip)]
        for region in description.regions:
            writes += [("MR_RKEY", region.rkey), ("MR_VA_LO", region.va & 0xFFFFFFFF), ("MR_VA_HI", region.va >> 32),
                       ("MR_LENGTH", region.length), ("MR_PHYS", region.phys), ("MR_ACCESS", region.access),
                       ("MR_GO", region.index | region.enable << 8)]
        for qp in description.qps:
            writes += [("CONN_MAC_HI", qp.mac >> 32), ("CONN_MAC_LO", qp.mac & 0xFFFFFFFF), ("CONN_IP", qp.ip),
                       ("CONN_QPN", qp.qpn), ("CONN_SPORT", qp.sport), ("CONN_GO", qp.index),
                       ("QPC_EPSN", qp.epsn), ("QPC_PORT", qp.port), ("QPC_GO", qp.index | QP_OPERATIONS["rearm"] << 8)]
        self.write_many(writes)
        return len(writes)

    def qp_command(self, qp, operation, epsn=None, port=None):
        writes = []
        if epsn is not None:
            writes.append(("QPC_EPSN", epsn))
        if port is not None:
            writes.append(("QPC_PORT", port))
        writes.append(("QPC_GO", qp | QP_OPERATIONS[operation] << 8))
        self.write_many(writes)

    # clock gates

    def gate(self, units, open_gate):
        current = self.read("GATE_ENABLE")
        if current is None:
            raise HostError("gate open and gate close read GATE_ENABLE first, so a script writes GATE_ENABLE instead")
        mask = 0
        for unit in units:
            if unit not in GATE_UNITS:
                raise HostError(f"no gated unit {unit} (units: {' '.join(GATE_UNITS)})")
            mask |= GATE_UNITS[unit]
        value = current | mask if open_gate else current & ~mask
        self.write("GATE_ENABLE", value)
        return value

    # MDIO

    def mdio_read(self, phy, register):
        self.write_fields("MDIO_CMD", {"phy": phy, "register": register, "read": 1})
        return self.mdio_wait()

    def mdio_write(self, phy, register, value):
        self.write_fields("MDIO_CMD", {"phy": phy, "register": register, "data": value})
        self.mdio_wait()

    def mdio_wait(self):
        # a frame lasts 64 MDC periods, about 31 us
        status, _ = self.wait_for("MDIO_STATUS", 1, 0, False, MDIO_TIMEOUT)
        return None if status is None else status >> 16

    # trace

    def trace_trigger(self, which, code, qp=None, streams=("header", "ring", "scheduler")):
        settings = {"code": code, "streams": 0}
        for stream in streams:
            if stream not in STREAMS:
                raise HostError(f"no trace stream {stream} (streams: {' '.join(STREAMS)})")
            settings["streams"] |= 1 << STREAMS[stream]
        if qp is not None:
            settings.update(qp=qp, match_qp=1)
        self.write_fields(f"TRACE_{which.upper()}", settings)

    def trace_arm(self, at_once=False, stop_on_event=False, count=None):
        writes = [("TRACE_CONTROL", 0)]
        if count is not None:
            writes.append(("TRACE_COUNT", count))
        control = self.register("TRACE_CONTROL").encode({
            "arm": 1, "start_at_once": int(at_once), "stop_on_event": int(stop_on_event),
            "stop_on_count": int(count is not None)})
        writes.append(("TRACE_CONTROL", control))
        self.write_many(writes)

    def trace_stop(self):
        self.write("TRACE_CONTROL", 0)

    def trace_status(self):
        status = self.read("TRACE_STATUS")
        return None if status is None else self.register("TRACE_STATUS").decode(status)

    def trace_download(self, length=None):
        if length is not None:
            return self.memory_dump(TRACE_BASE, length)
        status, pointer = [value for _, value in self.read_many(["TRACE_STATUS", "TRACE_POINTER"])]
        if status is None:
            raise HostError("trace download needs length= in a script, since TRACE_POINTER is not known yet")
        fields = self.register("TRACE_STATUS").decode(status)
        if fields["state"] not in (0, 4) or not fields["drained"]:
            raise HostError(f"trace is {TRACE_STATES.get(fields['state'], fields['state'])} "
                            f"and {'drained' if fields['drained'] else 'not drained'}; stop it and wait for drained")
        return b"".join(self.memory_dump(address, length) for address, length in trace_ranges(fields, pointer))


def holds(read, mask, value, at_least):
    return (read & mask) >= value if at_least else (read & mask) == value


# the stretches of the trace region that hold records, oldest first
def trace_ranges(fields, pointer):
    if fields["wrapped"]:
        return [(pointer, TRACE_END - pointer), (TRACE_BASE, pointer - TRACE_BASE)]
    return [(TRACE_BASE, pointer - TRACE_BASE)]
