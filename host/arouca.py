#!/usr/bin/env python3
import argparse
import os
import runpy
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import config  # noqa: E402
import protocol  # noqa: E402
import registers  # noqa: E402
import session  # noqa: E402
import transport  # noqa: E402

USAGE = """commands:
  status                                  identification, PLL locks, links, resets, SDRAM, trace
  read NAME [expect V | expect >=V | expect F=V ...]
                                          register, counter or ECC count by name, COUNTER[i] or address
  write NAME VALUE | write NAME F=V ...    register write, whole or by fields
  registers                               every readable register but the counters
  counters [NAME ...]                     every counter, or the ones named
  ecc                                     ECC_COUNT of every memory kind
  reset show [expect NAME ...] | reset set NAME ... | reset clear
                                          software reset bits: core sdram tx rx0 rx1 rx2 rx3 all
  mem load FILE ADDRESS                   host memory from a binary file
  mem dump ADDRESS LENGTH FILE [expect FILE]
  setup FILE                              ports, MRs and QPs from a description file
  qp QP rearm|error|reset [epsn=E] [port=P]
  gate | gate open UNIT ... | gate close UNIT ...
                                          units: parser0..3 builder0..3 parser builder atomic trace all
  mdio read PHY REGISTER [expect VALUE] | mdio write PHY REGISTER VALUE
  trace start|stop code=C [qp=Q] [streams=header,ring,scheduler]
  trace mask [header=M] [ring=M] [scheduler=M] | trace filter qp=Q | trace filter off
  trace arm [at-once] [stop-on-event] [count=N] | trace disarm
  trace status | trace download FILE [length=N] | trace decode FILE [ARGUMENTS]
  wait MICROSECONDS | wait NAME V|>=V|F=V ... within MICROSECONDS
                                          a pause, or reads until the register holds the value
  testbench STEP                          in a script, hands step STEP to the simulation testbench
  script FILE --commands OUT.hex          write a script's command stream for the testbench
  script FILE --replies IN.hex            check the replies that the testbench wrote back
"""


class Failure(Exception):
    pass


class WaitFailure(Failure):
    pass


def number(text):
    try:
        return int(text.replace("_", ""), 0)
    except ValueError:
        raise Failure(f"'{text}' is not a number")


def settings(words):
    values = {}
    for word in words:
        key, equals, text = word.partition("=")
        if not equals:
            raise Failure(f"'{word}' is not a key=value setting")
        values[key] = number(text)
    return values


def split_expect(words):
    if "expect" in words:
        position = words.index("expect")
        return words[:position], words[position + 1:]
    return words, None


class Context:

    def __init__(self, host, input_dir=".", output_dir=".", quiet=False):
        self.host = host
        self.input_dir = input_dir
        self.output_dir = output_dir
        self.quiet = quiet
        self.checks = 0
        self.failures = []

    def say(self, text):
        if not self.quiet:
            print(text)

    def input_path(self, path):
        return os.path.join(self.input_dir, path)

    def output_path(self, path):
        return os.path.join(self.output_dir, path)

    def check(self, condition, text):
        if self.host.recording:
            return
        self.checks += 1
        if not condition:
            raise Failure(text)


def show(register, value):
    if value is None:
        return f"{register.name} (not yet read)"
    line = f"{register.name} = {value:#010x}"
    if register.fields:
        line += "  " + " ".join(f"{name}={field:#x}" for name, field in register.decode(value).items())
    return line


def expect_value(context, register, value, expected):
    if not expected:
        raise Failure("expect needs a value or field=value settings")
    if len(expected) == 1 and expected[0].startswith(">="):
        least = number(expected[0][2:])
        if value is not None:
            context.check(value >= least, f"{register.name} = {value:#x}, expected at least {least:#x}")
        return
    if len(expected) == 1 and "=" not in expected[0]:
        wanted = number(expected[0])
        if value is not None:
            context.check(value == wanted, f"{register.name} = {value:#x}, expected {wanted:#x}")
        return
    wanted_fields = settings(expected)
    for name in wanted_fields:
        if name not in register.fields:
            raise Failure(f"{register.name} has no field {name}")
    if value is None:
        return
    fields = register.decode(value)
    for name, wanted in wanted_fields.items():
        context.check(fields[name] == wanted, f"{register.name}.{name} = {fields[name]:#x}, expected {wanted:#x}")


# commands

def command_status(context, words):
    host = context.host
    values = dict((register.name, value) for register, value in
                  host.read_many(["ID", "STATUS", "refreshes", "TRACE_STATUS", "TRACE_POINTER"]))
    bits = host.get_reset()
    if host.recording:
        return
    status = host.register("STATUS").decode(values["STATUS"])
    trace = host.register("TRACE_STATUS").decode(values["TRACE_STATUS"])
    context.say(f"ID {values['ID']:#010x} ({'ok' if values['ID'] == 0x41524E31 else 'not the arouca image'})")
    context.say(f"PLL A {'locked' if status['pll_locked'] & 1 else 'not locked'}, "
                f"PLL B {'locked' if status['pll_locked'] & 2 else 'not locked'}")
    context.say("links " + " ".join(f"{port}:{'up' if status['link_up'] >> port & 1 else 'down'}" for port in range(4)))
    context.say(f"resets held: {' '.join(protocol.reset_names(bits)) or 'none'}")
    context.say(f"SDRAM refreshes {values['refreshes']} ({'running' if values['refreshes'] else 'not initialized'})")
    context.say(f"trace {session.TRACE_STATES.get(trace['state'], trace['state'])}, "
                f"{'drained' if trace['drained'] else 'not drained'}, {trace['dropped']} dropped, "
                f"pointer {values['TRACE_POINTER']:#09x}")


def command_read(context, words):
    words, expected = split_expect(words)
    if len(words) != 1:
        raise Failure("read NAME [expect ...]")
    register = context.host.register(words[0])
    value = context.host.read(register.name)
    context.say(show(register, value))
    if expected is not None:
        expect_value(context, register, value, expected)


def command_write(context, words):
    if len(words) < 2:
        raise Failure("write NAME VALUE or write NAME FIELD=VALUE ...")
    if len(words) == 2 and "=" not in words[1]:
        context.host.write(words[0], number(words[1]))
    else:
        context.host.write_fields(words[0], settings(words[1:]))


def command_registers(context, words):
    keys = [register.name for register in context.host.table
            if register.kind == "register" and register.access != "WO"]
    for register, value in context.host.read_many(keys):
        context.say(show(register, value))


def command_counters(context, words):
    table = context.host.table
    keys = words or [register.name for register in table.counters()]
    for register, value in context.host.read_many(keys):
        if value is not None:
            context.say(f"{register.index if register.index is not None else '-':>3} {register.name:<24} {value:>10}  "
                        f"{register.meaning}")


def command_ecc(context, words):
    keys = [register.name for register in context.host.table.ecc_counts()]
    for register, value in context.host.read_many(keys):
        if value is not None:
            fields = register.decode(value)
            context.say(f"{register.index} {register.name:<20} corrected {fields['corrected']:>5}  "
                        f"uncorrectable {fields['uncorrectable']:>5}  {register.meaning}")


def command_reset(context, words):
    host = context.host
    if not words:
        raise Failure("reset show, reset set NAME ..., reset clear")
    try:
        if words[0] == "set":
            host.set_reset(protocol.reset_mask(words[1:]))
        elif words[0] == "clear":
            host.set_reset(0)
        elif words[0] == "show":
            words, expected = split_expect(words[1:])
            bits = host.get_reset()
            if bits is not None:
                context.say(f"reset bits {bits:#04x}: {' '.join(protocol.reset_names(bits)) or 'none'}")
            if expected is not None:
                wanted = protocol.reset_mask([name for name in expected if name != "none"])
                if bits is not None:
                    context.check(bits == wanted, f"reset bits {bits:#04x}, expected {wanted:#04x}")
        else:
            raise Failure(f"reset {words[0]}: show, set or clear")
    except protocol.ProtocolError as error:
        raise Failure(str(error))


def command_mem(context, words):
    host = context.host
    if len(words) == 3 and words[0] == "load":
        with open(context.input_path(words[1]), "rb") as source:
            data = source.read()
        count = host.memory_load(number(words[2]), data)
        context.say(f"{count * 4} bytes written from {number(words[2]):#09x}")
        return
    if words[:1] == ["dump"] and len(words) in (4, 6):
        address, length = number(words[1]), number(words[2])
        data = host.memory_dump(address, length)
        if host.recording:
            return
        with open(context.output_path(words[3]), "wb") as target:
            target.write(data)
        context.say(f"{length} bytes from {address:#09x} written to {words[3]}")
        if len(words) == 6:
            if words[4] != "expect":
                raise Failure("mem dump ADDRESS LENGTH FILE expect FILE")
            with open(context.input_path(words[5]), "rb") as source:
                wanted = source.read()
            mismatch = next((offset for offset in range(max(len(data), len(wanted)))
                             if data[offset:offset + 1] != wanted[offset:offset + 1]), None)
            context.check(mismatch is None, f"memory at {address + (mismatch or 0):#09x} differs from {words[5]}")
        return
    raise Failure("mem load FILE ADDRESS or mem dump ADDRESS LENGTH FILE [expect FILE]")


def command_setup(context, words):
    if len(words) != 1:
        raise Failure("setup FILE")
    path = context.input_path(words[0])
    with open(path) as source:
        try:
            description = config.parse(source.read(), words[0])
        except config.ConfigError as error:
            raise Failure(str(error))
    count = context.host.setup(description)
    context.say(f"{len(description.ports)} ports, {len(description.regions)} MRs and {len(description.qps)} QPs "
                f"set up in {count} register writes")


def command_qp(context, words):
    if len(words) < 2 or words[1] not in session.QP_OPERATIONS:
        raise Failure("qp QP rearm|error|reset [epsn=E] [port=P]")
    options = settings(words[2:])
    unknown = set(options) - {"epsn", "port"}
    if unknown:
        raise Failure(f"qp: no option {' '.join(sorted(unknown))}")
    context.host.qp_command(number(words[0]), words[1], options.get("epsn"), options.get("port"))


def command_gate(context, words):
    host = context.host
    if not words:
        register = host.register("GATE_ENABLE")
        context.say(show(register, host.read(register.name)))
        return
    if words[0] not in ("open", "close") or len(words) < 2:
        raise Failure("gate, gate open UNIT ..., gate close UNIT ...")
    value = host.gate(words[1:], words[0] == "open")
    context.say(f"GATE_ENABLE = {value:#05x}")


def command_mdio(context, words):
    host = context.host
    words, expected = split_expect(words)
    if len(words) == 3 and words[0] == "read":
        value = host.mdio_read(number(words[1]), number(words[2]))
        if value is not None:
            context.say(f"PHY {number(words[1])} register {number(words[2])} = {value:#06x}")
        if expected is not None:
            if len(expected) != 1:
                raise Failure("mdio read PHY REGISTER expect VALUE")
            wanted = number(expected[0])
            if value is not None:
                context.check(value == wanted, f"MDIO read {value:#06x}, expected {wanted:#06x}")
        return
    if len(words) == 4 and words[0] == "write":
        host.mdio_write(number(words[1]), number(words[2]), number(words[3]))
        return
    raise Failure("mdio read PHY REGISTER or mdio write PHY REGISTER VALUE")


def command_trace(context, words):
    host = context.host
    if not words:
        raise Failure("trace start|stop|mask|filter|arm|disarm|status|download|decode ...")
    action, rest = words[0], words[1:]
    if action in ("start", "stop"):
        options = dict(word.partition("=")[::2] for word in rest)
        if "code" not in options or set(options) - {"code", "qp", "streams"}:
            raise Failure(f"trace {action} code=C [qp=Q] [streams=header,ring,scheduler]")
        streams = options.get("streams", "header,ring,scheduler").split(",")
        qp = number(options["qp"]) if "qp" in options else None
        host.trace_trigger(action, number(options["code"]), qp, streams)
    elif action == "mask":
        masks = settings(rest)
        for stream in masks:
            if stream not in session.STREAMS:
                raise Failure(f"no trace stream {stream}")
        host.write_many([(f"TRACE_MASK_{stream.upper()}", value) for stream, value in masks.items()])
    elif action == "filter":
        if rest == ["off"]:
            host.write("TRACE_FILTER", 0)
        else:
            host.write_fields("TRACE_FILTER", {"qp": settings(rest).get("qp", 0), "enable": 1})
    elif action == "arm":
        flags = [word for word in rest if "=" not in word]
        options = settings([word for word in rest if "=" in word])
        if set(flags) - {"at-once", "stop-on-event"} or set(options) - {"count"}:
            raise Failure("trace arm [at-once] [stop-on-event] [count=N]")
        host.trace_arm("at-once" in flags, "stop-on-event" in flags, options.get("count"))
    elif action == "disarm":
        host.trace_stop()
    elif action == "status":
        rest, expected = split_expect(rest)
        register = host.register("TRACE_STATUS")
        value = host.read(register.name)
        if value is not None:
            fields = register.decode(value)
            context.say(f"trace {session.TRACE_STATES.get(fields['state'], fields['state'])}, "
                        f"{'drained' if fields['drained'] else 'not drained'}, "
                        f"{'wrapped, ' if fields['wrapped'] else ''}{fields['dropped']} dropped"
                        f"{', ECC error' if fields['ecc_error'] else ''}")
        if expected is not None:
            expect_value(context, register, value, expected)
    elif action == "download":
        if not rest or len(rest) > 2:
            raise Failure("trace download FILE [length=N]")
        length = settings(rest[1:]).get("length")
        data = host.trace_download(length)
        if not host.recording:
            with open(context.output_path(rest[0]), "wb") as target:
                target.write(data)
            context.say(f"{len(data) // 16} records written to {rest[0]}")
    elif action == "decode":
        if host.recording:
            return
        decoder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "trace_decode.py")
        if not os.path.exists(decoder):
            raise Failure("the trace decoder host/trace_decode.py is not installed")
        saved = sys.argv
        sys.argv = [decoder] + ([context.output_path(rest[0])] + rest[1:] if rest else [])
        try:
            runpy.run_path(decoder, run_name="__main__")
        finally:
            sys.argv = saved
    else:
        raise Failure(f"trace {action}: start, stop, mask, filter, arm, disarm, status, download or decode")


def wait_condition(register, words):
    if len(words) == 1 and words[0].startswith(">="):
        return 0xFFFFFFFF, number(words[0][2:]), True
    if len(words) == 1 and "=" not in words[0]:
        return 0xFFFFFFFF, number(words[0]), False
    mask = 0
    value = 0
    for name, wanted in settings(words).items():
        if name not in register.fields:
            raise Failure(f"{register.name} has no field {name}")
        high, low = register.fields[name]
        width = (1 << (high - low + 1)) - 1
        if not 0 <= wanted <= width:
            raise Failure(f"{register.name}.{name} = {wanted:#x} does not fit bits {high}:{low}")
        mask |= width << low
        value |= wanted << low
    return mask, value, False


def command_wait(context, words):
    if len(words) == 1:
        context.host.transport.pause(number(words[0]))
        return
    if len(words) < 4 or words[-2] != "within":
        raise Failure("wait MICROSECONDS or wait NAME VALUE|>=VALUE|FIELD=VALUE ... within MICROSECONDS")
    host = context.host
    register = host.register(words[0])
    mask, value, at_least = wait_condition(register, words[1:-2])
    read, waited = host.wait_for(register.name, mask, value, at_least, number(words[-1]))
    if read is not None:
        context.say(f"{show(register, read)}  after {waited} us")


def command_testbench(context, words):
    if len(words) != 1:
        raise Failure("testbench STEP")
    try:
        context.host.transport.step(number(words[0]))
    except transport.TransportError as error:
        raise Failure(str(error))


COMMANDS = {
    "status": command_status, "read": command_read, "write": command_write, "registers": command_registers,
    "counters": command_counters, "ecc": command_ecc, "reset": command_reset, "mem": command_mem,
    "setup": command_setup, "qp": command_qp, "gate": command_gate, "mdio": command_mdio,
    "trace": command_trace, "wait": command_wait, "testbench": command_testbench,
}


def run_line(context, words):
    if words[0] not in COMMANDS:
        raise Failure(f"no command {words[0]}")
    try:
        COMMANDS[words[0]](context, words[1:])
    except session.WaitTimeout as error:
        raise WaitFailure(str(error))
    except (session.HostError, registers.TableError, protocol.ProtocolError) as error:
        raise Failure(str(error))


# script mode

def script_lines(path):
    with open(path) as source:
        for line_number, line in enumerate(source, start=1):
            words = shlex.split(line, comments=True)
            if words:
                yield line_number, words


def run_script(path, commands_path, replies_path, output_dir):
    input_dir = os.path.dirname(os.path.abspath(path))
    table = registers.load()
    if commands_path:
        stream = transport.RecordTransport(commands_path)
        context = Context(session.Host(stream, table, scripted=True), input_dir, output_dir, quiet=True)
        for line_number, words in script_lines(path):
            if words[0] == "script":
                raise Failure(f"{path}:{line_number}: a script cannot run a script")
            try:
                run_line(context, words)
            except Failure as error:
                raise Failure(f"{path}:{line_number}: {error}")
        stream.close()
        print(f"host script {path}: {stream.commands} commands written to {commands_path}")
        return 0

    try:
        stream = transport.ReplayTransport(replies_path)
    except (OSError, transport.TransportError) as error:
        raise Failure(str(error))
    context = Context(session.Host(stream, table, scripted=True), input_dir, output_dir)
    lines = 0
    for line_number, words in script_lines(path):
        lines += 1
        print(f"> {' '.join(words)}")
        try:
            run_line(context, words)
        except (Failure, transport.TransportError) as error:
            context.failures.append(f"{path}:{line_number}: {error}")
            print(f"FAIL {path}:{line_number}: {error}")
            # the testbench stops the script at a wait that timed out, as the program does
            if isinstance(error, (transport.TransportError, WaitFailure)):
                break
    if stream.left_over():
        context.failures.append(f"{stream.left_over()} reply bytes left after the last command")
        print(f"FAIL {stream.left_over()} reply bytes left after the last command")
    passed = context.host.commands + context.checks - len(context.failures)
    print(f"host script: {lines} lines, {context.host.commands} replies and {context.checks} expectations checked")
    print(f"{max(passed, 0)} passed, {len(context.failures)} failed")
    return 1 if context.failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="arouca.py", formatter_class=argparse.RawDescriptionHelpFormatter, epilog=USAGE,
        description="host program of the arouca prototype image, over the USB FIFO bridge")
    parser.add_argument("--device", default=os.environ.get("AROUCA_DEVICE"),
                        help="device node of the FIFO bridge (or AROUCA_DEVICE)")
    parser.add_argument("--pipes", nargs=2, metavar=("TO_DEVICE", "FROM_DEVICE"),
                        help="a pair of pipes or files in place of the device node")
    parser.add_argument("--timeout", type=float, default=2.0, help="seconds to wait for a reply byte")
    parser.add_argument("words", nargs=argparse.REMAINDER)
    arguments = parser.parse_args(argv)
    words = arguments.words
    if not words:
        parser.print_help()
        return 2

    try:
        if words[0] == "script":
            script = argparse.ArgumentParser(prog="arouca.py script")
            script.add_argument("file")
            mode = script.add_mutually_exclusive_group(required=True)
            mode.add_argument("--commands", help="write the command stream here")
            mode.add_argument("--replies", help="check the replies in this file")
            script.add_argument("--output", default=".", help="folder for the files that the script writes")
            options = script.parse_args(words[1:])
            return run_script(options.file, options.commands, options.replies, options.output)
        if arguments.pipes:
            link = transport.FileTransport(arguments.pipes[0], arguments.pipes[1], arguments.timeout)
        elif arguments.device:
            link = transport.FileTransport(arguments.device, timeout=arguments.timeout)
        else:
            raise Failure("give --device PATH, --pipes TO FROM or AROUCA_DEVICE")
        try:
            run_line(Context(session.Host(link)), words)
        finally:
            link.close()
    except (Failure, transport.TransportError, registers.TableError, OSError) as error:
        print(f"arouca: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
