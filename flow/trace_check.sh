set -uo pipefail
out=$1
simulator=${SIMULATOR:-icarus}

bash tb/top/run.sh "$simulator" fpga trace_cycles "$out" +trace_dump="$out/trace.bin" || exit 1
python3 scripts/compare_trace.py "$out/trace.bin" "$out/events.log" || exit 1
issues=$(sed -n 's/^core: .*, \([0-9]*\) issue checks, .*/\1/p' "$out/sim.log")
atomics=$(sed -n 's/^core: .*, \([0-9]*\) atomic checks, .*/\1/p' "$out/sim.log")
[ -n "$issues" ] && [ -n "$atomics" ] || { echo "trace_check: no issue or atomic count in $out/sim.log"; exit 1; }
python3 scripts/check_trace_cycles.py "$out/trace.bin" --issues "$issues" --atomics "$atomics" || exit 1

# one packet length changed in a copy of the log must be caught
line=$(grep -n " pkt " "$out/events.log" | sed -n 10p | cut -d: -f1)
sed -e "${line}s/ len=\([0-9]*\)/ len=1\1/" "$out/events.log" > "$out/events-bad.log"
if python3 scripts/compare_trace.py "$out/trace.bin" "$out/events-bad.log"; then
    echo "trace_check: a changed packet length was not caught"
    exit 1
fi
echo "trace_check: the changed packet length of log line $line was caught"

# a fetch request and an atomic command each issued a cycle late must be caught
for code in 2 3; do
    python3 - "$out/trace.bin" "$out/late-$code.bin" "$code" <<'PY' || exit 1
import sys
data = bytearray(open(sys.argv[1], "rb").read())
code = int(sys.argv[3])
for offset in range(0, len(data) - 15, 16):
    value = int.from_bytes(data[offset:offset + 16], "little")
    if (value >> 88) & 3 == 0 and (value >> 80) & 0xFF == code and (code == 3 or value >> 41 & 1):
        value -= 1 << 44
        data[offset:offset + 16] = value.to_bytes(16, "little")
        open(sys.argv[2], "wb").write(data)
        sys.exit(0)
sys.exit("trace_check: no record of code %d to move" % code)
PY
    cp "$out/trace.bin.regs" "$out/late-$code.bin.regs"
    if python3 scripts/check_trace_cycles.py "$out/late-$code.bin" --issues "$issues" --atomics "$atomics" \
            > "$out/late-$code.log"; then
        echo "trace_check: a record of code $code issued a cycle late was not caught"
        exit 1
    fi
    grep -m1 " has no " "$out/late-$code.log" || { echo "trace_check: code $code failed without a missing issue"; exit 1; }
done
