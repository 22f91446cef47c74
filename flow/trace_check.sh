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
