import contextlib
import io
import os
import select
import sys
import tempfile
import threading
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)

import arouca  # noqa: E402
import config  # noqa: E402
import protocol  # noqa: E402
import registers  # noqa: E402
import session  # noqa: E402
import transport  # noqa: E402
from fake_device import FakeDevice, FakeTransport, replay_commands  # noqa: E402

TABLE = registers.load()


def fake_host():
    device = FakeDevice(TABLE)
    return session.Host(FakeTransport(device), TABLE), device


class Encoding(unittest.TestCase):
    def test_register_commands_are_big_endian(self):
        self.assertEqual(protocol.register_write(0x0208, 0x0000_0105).data, bytes.fromhex("01 0208 00000105"))
        self.assertEqual(protocol.register_read(0x0A1C).data, bytes.fromhex("02 0a1c"))

    def test_memory_commands(self):
        self.assertEqual(protocol.memory_write(0x7000010, 0x44332211).data, bytes.fromhex("03 07000010 44332211"))
        self.assertEqual(protocol.memory_read(0x0000004).data, bytes.fromhex("04 00000004"))
        for address in (0x2, 1 << 27):
            with self.assertRaises(protocol.ProtocolError):
                protocol.memory_read(address)

    def test_memory_words_are_little_endian(self):
        data = bytes([0x11, 0x22, 0x33, 0x44, 0xA0, 0xB0, 0xC0, 0xD0])
        self.assertEqual(protocol.words_from_bytes(data), [0x44332211, 0xD0C0B0A0])
        self.assertEqual(protocol.bytes_from_words([0x44332211, 0xD0C0B0A0]), data)
        with self.assertRaises(protocol.ProtocolError):
            protocol.words_from_bytes(b"\x01\x02\x03")

    def test_reset_bits(self):
        self.assertEqual(protocol.reset_mask(["core", "rx3"]), 0x41)
        self.assertEqual(protocol.reset_mask(["all"]), 0x7F)
        self.assertEqual(protocol.set_reset(0x02).data, b"\x05\x02")
        self.assertEqual(protocol.reset_names(0x0A), ["sdram", "rx0"])
        with self.assertRaises(protocol.ProtocolError):
            protocol.reset_mask(["host"])

    def test_replies(self):
        read = protocol.register_read(0)
        self.assertEqual(protocol.parse_reply(read, bytes.fromhex("02 41524e31")).data, 0x41524E31)
        memory = protocol.memory_read(0x40)
        reply = protocol.parse_reply(memory, bytes.fromhex("04 01 00000000"))
        self.assertEqual((reply.status, reply.data), (1, 0))
        for raw in (bytes.fromhex("01 00"), bytes.fromhex("ee"), bytes.fromhex("02 0000")):
            with self.assertRaises(protocol.ProtocolError):
                protocol.parse_reply(read, raw)


class Table(unittest.TestCase):
    def test_lookup(self):
        self.assertEqual(TABLE.find("qpc_go").address, 0x0208)
        self.assertEqual(TABLE.find("COUNTER[52]").name, "headers_accepted")
        self.assertEqual(TABLE.find("ECC_COUNT[7]").name, "ecc_aging_stamps")
        self.assertEqual(TABLE.find("0x0624").name, "TRACE_POINTER")
        self.assertEqual(TABLE.find("PORT_IP[2]").address, 0x0128)
        with self.assertRaises(registers.TableError):
            TABLE.find("COUNTER[82]")

    def test_fields(self):
        register = TABLE.find("MDIO_CMD")
        word = register.encode({"phy": 1, "register": 0, "data": 0x1140})
        self.assertEqual(word, 0x1140_0020)
        self.assertEqual(register.decode(word)["data"], 0x1140)
        with self.assertRaises(registers.TableError):
            register.encode({"phy": 32})
        with self.assertRaises(registers.TableError):
            register.encode({"speed": 1})

    def test_every_counter_has_a_name(self):
        self.assertEqual(len(TABLE.counters()), 85)
        self.assertEqual(len(TABLE.ecc_counts()), 8)


class Description(unittest.TestCase):
    def test_parse(self):
        text = ("port 1 mac=02:41:52:4e:00:11 ip=192.168.1.1\n"
                "mr 3 rkey=0x30be0003 va=0x300000000 length=1M phys=0x0200000 access=read+atomic enable=0\n"
                "qp 9 port=1 epsn=0x10 mac=02:00:5e:10:00:1b ip=10.1.0.9 qpn=0x1037 sport=0xc009  # note\n")
        description = config.parse(text)
        self.assertEqual(description.ports[0].mac, 0x0241524E0011)
        self.assertEqual(description.ports[0].ip, 0xC0A80101)
        region = description.regions[0]
        self.assertEqual((region.length, region.access, region.enable), (1 << 20, 3, 0))
        self.assertEqual(description.qps[0].qpn, 0x1037)

    def test_errors(self):
        bad = ["mr 3 rkey=0x30be0004 va=0 length=1 phys=0 access=read",
               "qp 1 port=4 epsn=0 mac=02:00:00:00:00:00 ip=1.2.3.4 qpn=1 sport=1",
               "port 0 mac=02:00:00:00:00 ip=1.2.3.4",
               "port 0 ip=1.2.3.4",
               "qp 256 port=0 epsn=0 mac=02:00:00:00:00:00 ip=1.2.3.4 qpn=1 sport=1",
               "link 0"]
        for line in bad:
            with self.assertRaises(config.ConfigError, msg=line):
                config.parse(line)


class Session(unittest.TestCase):
    def test_memory_round_trip(self):
        host, device = fake_host()
        data = bytes(range(64))
        host.memory_load(0x2000000, data)
        self.assertEqual(device.memory[0x2000000], 0x03020100)
        self.assertEqual(host.memory_dump(0x2000000, 64), data)

    def test_setup_writes(self):
        host, device = fake_host()
        description = config.parse(
            "mr 0 rkey=0x5eed0100 va=0x00007f1234000000 length=16M phys=0x0100000 access=read\n"
            "qp 2 port=2 epsn=0x002100 mac=02:00:5e:10:00:06 ip=10.2.0.2 qpn=0x00100e sport=0xc002\n")
        host.setup(description)
        writes = [(address, value) for _, address, value in device.log]
        self.assertIn((0x0308, 0x00007F12), writes)
        self.assertEqual(writes.index((0x0318, 0x100)), 6)
        self.assertEqual(writes[-4:], [(0x0414, 2), (0x0200, 0x2100), (0x0204, 2), (0x0208, 0x102)])

    def test_write_not_in_effect(self):
        host, device = fake_host()
        device.write_status = 1
        with self.assertRaises(session.HostError):
            host.write("SCRATCH", 5)

    def test_write_checks(self):
        host, _ = fake_host()
        with self.assertRaises(session.HostError):
            host.write("STATUS", 1)
        with self.assertRaises(session.HostError):
            host.write("QPC_PORT", 4)
        with self.assertRaises(session.HostError):
            host.read("MR_GO")

    def test_trace_download(self):
        host, device = fake_host()
        device.values[0x0620] = 0x08
        device.values[0x0624] = 0x7000040
        for offset in range(0, 0x40, 4):
            device.memory[0x7000000 + offset] = 0xAAAA0000 + offset
        data = host.trace_download()
        self.assertEqual(protocol.words_from_bytes(data), [0xAAAA0000 + offset for offset in range(0, 0x40, 4)])

    def test_trace_ranges_after_a_wrap(self):
        wrapped = TABLE.find("TRACE_STATUS").decode(0x18)
        self.assertEqual(session.trace_ranges(wrapped, 0x7FFFE00), [(0x7FFFE00, 0x200), (0x7000000, 0xFFFE00)])
        self.assertEqual(session.trace_ranges(wrapped, 0x7000000), [(0x7000000, 0x1000000), (0x7000000, 0)])

    def test_trace_download_refused_while_capturing(self):
        host, device = fake_host()
        device.values[0x0620] = 0x03
        with self.assertRaises(session.HostError):
            host.trace_download()

    def test_trace_arm(self):
        host, device = fake_host()
        host.trace_trigger("start", 0x1D, qp=4, streams=["ring"])
        host.trace_arm(stop_on_event=True, count=100)
        writes = [(address, value) for _, address, value in device.log]
        self.assertEqual(writes, [(0x0604, 0x0005_041D), (0x0600, 0), (0x060C, 100), (0x0600, 0xD)])

    def test_gate(self):
        host, device = fake_host()
        self.assertEqual(host.gate(["trace", "builder2"], False), 0x3FF & ~0x240)
        self.assertEqual(host.gate(["all"], True), 0x3FF)


class Wait(unittest.TestCase):
    def changing_host(self, address, value, after):
        host, device = fake_host()
        answer = device.answer
        reads = []

        def counted(data):
            if data[0] == protocol.REG_READ:
                reads.append(data)
                if len(reads) > after:
                    device.values[address] = value
            return answer(data)

        device.answer = counted
        return host, device

    def test_wait_until_field_holds(self):
        host, device = self.changing_host(0x0620, 0x0000_000C, 3)
        read, waited = host.wait_for("TRACE_STATUS", 0x7, 0x4, False, 10_000)
        self.assertEqual(read, 0x0000_000C)
        self.assertEqual(waited, 3 * (FakeTransport.COMMAND_US + session.POLL_INTERVAL) + FakeTransport.COMMAND_US)

    def test_wait_at_least(self):
        host, device = self.changing_host(TABLE.find("refreshes").address, 9, 1)
        read, _ = host.wait_for("refreshes", 0xFFFFFFFF, 8, True, 10_000)
        self.assertEqual(read, 9)

    def test_wait_times_out(self):
        host, device = fake_host()
        with self.assertRaises(session.WaitTimeout) as raised:
            host.wait_for("TRACE_STATUS", 0x7, 0x4, False, 3_000)
        self.assertIn("TRACE_STATUS = 0x00000008 after 3", str(raised.exception))
        self.assertIn("within 3000 us", str(raised.exception))

    def test_wait_command(self):
        host, device = fake_host()
        context = arouca.Context(host, quiet=True)
        arouca.run_line(context, ["wait", "STATUS", "pll_locked=0", "within", "100"])
        with self.assertRaises(arouca.WaitFailure) as raised:
            arouca.run_line(context, ["wait", "TRACE_STATUS", "state=4", "drained=1", "within", "2000"])
        self.assertIn("waited for 0xc under mask 0xf", str(raised.exception))
        for words in (["wait", "STATUS", "link=1", "within", "10"], ["wait", "STATUS", "pll_locked=3"],
                      ["wait", "STATUS", "pll_locked=4", "within", "10"]):
            with self.assertRaises(arouca.Failure):
                arouca.run_line(context, words)

    def test_main_exits_non_zero(self):
        to_device = os.pipe()
        from_device = os.pipe()
        device = FakeDevice(TABLE)
        stop = threading.Event()

        def serve():
            while not stop.is_set():
                ready, _, _ = select.select([to_device[0]], [], [], 0.05)
                if ready:
                    os.write(from_device[1], device.answer(os.read(to_device[0], 3)))

        thread = threading.Thread(target=serve)
        thread.start()
        output = io.StringIO()
        try:
            with contextlib.redirect_stderr(output):
                status = arouca.main(["--pipes", f"/dev/fd/{to_device[1]}", f"/dev/fd/{from_device[0]}",
                                      "wait", "TRACE_STATUS", "state=4", "within", "20000"])
        finally:
            stop.set()
            thread.join()
            for fd in to_device + from_device:
                os.close(fd)
        self.assertEqual(status, 1)
        self.assertIn("TRACE_STATUS = 0x00000008 after", output.getvalue())


class Script(unittest.TestCase):
    SCRIPT = ("read ID expect 0x41524E31\n"
              "wait STATUS pll_locked=0 within 100\n"
              "write SCRATCH 0x1234  # a comment\n"
              "read SCRATCH expect 0x1234\n"
              "reset set core tx\n"
              "reset show expect core tx\n"
              "reset clear\n"
              "wait 40\n"
              "write QPC_GO qp=3 operation=1\n"
              "mem load window.bin 0x100\n"
              "mem dump 0x100 16 dump.bin expect window.bin\n"
              "read TRACE_STATUS expect state=0 drained=1\n"
              "testbench 1\n")

    def run_script(self, folder, corrupt=None):
        script = os.path.join(folder, "test.script")
        with open(script, "w") as stream:
            stream.write(self.SCRIPT)
        with open(os.path.join(folder, "window.bin"), "wb") as stream:
            stream.write(bytes(range(16)))
        commands = os.path.join(folder, "commands.hex")
        replies = os.path.join(folder, "replies.hex")
        with contextlib.redirect_stdout(io.StringIO()):
            self.assertEqual(arouca.main(["script", script, "--commands", commands]), 0)
        text = replay_commands(commands, FakeDevice(TABLE))
        if corrupt:
            text = corrupt(text)
        with open(replies, "w") as stream:
            stream.write(text)
        output = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
            status = arouca.main(["script", script, "--replies", replies, "--output", folder])
        return status, output.getvalue(), commands

    def test_stream(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output, commands = self.run_script(folder)
            self.assertEqual(status, 0, output)
            self.assertIn("0 failed", output)
            with open(commands) as stream:
                words = [line.strip() for line in stream if not line.startswith("//")]
            self.assertEqual(words[:3], ["10000002", "00000000", "00000000"])
            self.assertIn("01000028", words)
            self.assertIn("02000001", words)
            self.assertEqual(words[-1], "ff000000")

    def assert_fails(self, corrupt, text):
        with tempfile.TemporaryDirectory() as folder:
            status, output, _ = self.run_script(folder, corrupt)
        self.assertEqual(status, 1, output)
        self.assertIn(text, output)

    def test_bad_status_fails(self):
        def bad_write(text):
            lines = text.splitlines()
            lines[15] = "01"
            return "\n".join(lines) + "\n"

        self.assert_fails(bad_write, "not in effect")

    def test_wrong_value_fails(self):
        self.assert_fails(lambda text: text.replace("41\n52\n4e\n31", "41\n52\n4e\n30", 1), "expected 0x41524e31")

    def test_short_reply_file_fails(self):
        self.assert_fails(lambda text: "\n".join(text.splitlines()[:-3]) + "\n", "ends before")

    def test_unknown_value_fails(self):
        self.assert_fails(lambda text: text.replace("\n", "\nxx\n", 1), "'xx' is not a hex byte")

    def test_wait_timeout_ends_script(self):
        saved = self.SCRIPT
        self.SCRIPT = saved.replace("wait STATUS pll_locked=0 within 100", "wait STATUS pll_locked=3 within 100")
        try:
            with tempfile.TemporaryDirectory() as folder:
                status, output, commands = self.run_script(folder)
        finally:
            self.SCRIPT = saved
        self.assertEqual(status, 1, output)
        self.assertIn("STATUS = 0x00000000 after 101 us", output)
        self.assertIn("1 failed", output)
        self.assertNotIn("write SCRATCH", output)
        self.assertNotIn("left after", output)


class Pipes(unittest.TestCase):
    def test_pipe_pair(self):
        to_device = os.pipe()
        from_device = os.pipe()
        device = FakeDevice(TABLE)

        def serve():
            data = os.read(to_device[0], 64)
            os.write(from_device[1], device.answer(data))

        thread = threading.Thread(target=serve)
        thread.start()
        link = transport.FileTransport(f"/dev/fd/{to_device[1]}", f"/dev/fd/{from_device[0]}", timeout=5)
        host = session.Host(link, TABLE)
        self.assertEqual(host.read("ID"), 0x41524E31)
        thread.join()
        link.close()
        for fd in to_device + from_device:
            os.close(fd)


if __name__ == "__main__":
    unittest.main()
