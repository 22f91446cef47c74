#!/usr/bin/env bash
set -euo pipefail
out=$1
window=${FOUR_STATE_US:-200}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "four-state: $tool is not installed"; exit 1; }
done

# every output and bidirectional pin of the design is watched
pins=$(sed -n -E 's/^\s*(output|inout)\s+wire\s+(\[[^]]*\]\s*)?(\w+).*/\3/p' rtl/proto/arouca_top.v)
[ -n "$pins" ] || { echo "four-state: no output pins found in rtl/proto/arouca_top.v"; exit 1; }
for pin in $pins; do
    grep -q "flag(\"$pin\"" tb/netlist/xcheck.v || { echo "four-state: pin $pin is not watched"; exit 1; }
done

files=$(sed -e 's/#.*//' flow/files_fpga.f flow/files_tb.f | xargs)
timeout "${BUILD_TIMEOUT:-1800}" iverilog -g2012 -Irtl/include -Itb -Itb/top -s tb_top -s xcheck \
    -o "$out/sim.vvp" $files tb/netlist/xcheck.v > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "four-state: build failed"; exit 1; }

# The smoke test is cut off after the window, so its own time-out is the one
# failure allowed. Any other failure, or a missing line, fails the run.
set +e
timeout "${SIM_TIMEOUT:-3600}" vvp -n "$out/sim.vvp" +test=smoke +max_us=$window +events="$out/events.log" \
    ${PLUSARGS:-} > "$out/sim.log" 2>&1
status=$?
set -e
grep -E "^FAIL|^xcheck" "$out/sim.log" | head -20 || true
tail -4 "$out/sim.log"

awk -v status=$status -v window=$window '
    /^xcheck: armed at / { armed = 1 }
    /^xcheck: [0-9]+ checks, [0-9]+ unknown$/ { summary = 1; checks = $2; unknown = $4 }
    /^FAIL / {
        if ($0 ~ ("test smoke did not finish within " window " us$")) cut = 1
        else { failures++; if (failures <= 5) print "four-state: " $0 }
    }
    /^[0-9]+ passed, [0-9]+ failed$/ { closing = 1; passed = $1; failed = $3 }
    END {
        bad = 0
        if (status == 124) { print "four-state: simulation time-out"; bad = 1 }
        if (!armed) { print "four-state: the design never left reset"; bad = 1 }
        if (!summary) { print "four-state: no xcheck summary line"; bad = 1 }
        else if (unknown > 0 || checks == 0) { print "four-state: " unknown " unknown outputs in " checks " checks"; bad = 1 }
        if (!closing) { print "four-state: no closing passed and failed line"; bad = 1 }
        else if (failed != cut || passed == 0) { print "four-state: " passed " passed, " failed " failed"; bad = 1 }
        if (failures) { print "four-state: " failures " failed checks"; bad = 1 }
        if (!cut && status != 0) { print "four-state: exit status " status; bad = 1 }
        if (!bad) print "four-state: " checks " checks, no unknown output, " passed " passed in " window " us"
        exit bad
    }' "$out/sim.log"
