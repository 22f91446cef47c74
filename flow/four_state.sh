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
timeout "${BUILD_TIMEOUT:-1800}" iverilog -g2012 -Irtl/include -Itb -Itb/top -s tb_top -s xcheck -s start_check \
    -o "$out/sim.vvp" $files tb/netlist/xcheck.v tb/netlist/start_check.v > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "four-state: build failed"; exit 1; }

# The smoke test is cut off after the window, so its own time-out is the one
# failure allowed. Any other failure, or a missing line, fails the run.
set +e
timeout "${SIM_TIMEOUT:-3600}" vvp -n "$out/sim.vvp" +test=smoke +max_us=$window +events="$out/events.log" \
    ${PLUSARGS:-} > "$out/sim.log" 2>&1
status=$?
set -e
grep -E "^FAIL|^xcheck|^start" "$out/sim.log" | head -20 || true
tail -4 "$out/sim.log"

rtl=pass
awk -v status=$status -v window=$window '
    /^xcheck: armed at / { armed = 1 }
    /^xcheck: [0-9]+ checks, [0-9]+ unknown$/ { summary = 1; checks = $2; unknown = $4 }
    /^FAIL / {
        if ($0 ~ ("test smoke did not finish within " window " us$")) cut = 1
        else { failures++; if (failures <= 5) print "four-state: " $0 }
    }
    /^[0-9]+ passed, [0-9]+ failed$/ { closing = 1; passed = $1; failed = $3 }
    /^start: .* before the first edge/ { early++ }
    /^start: a register clock never rose/ { unstarted = 1 }
    /^start: [0-9]+ checks, [0-9]+ at the wrong level/ { started = 1; start_checks = $2; start_wrong = $4 }
    END {
        bad = 0
        if (status == 124) { print "four-state: simulation time-out"; bad = 1 }
        if (!armed) { print "four-state: the design never left reset"; bad = 1 }
        if (!summary) { print "four-state: no xcheck summary line"; bad = 1 }
        else if (unknown > 0 || checks == 0) { print "four-state: " unknown " unknown outputs in " checks " checks"; bad = 1 }
        if (!closing) { print "four-state: no closing passed and failed line"; bad = 1 }
        else if (failed != cut || passed == 0) { print "four-state: " passed " passed, " failed " failed"; bad = 1 }
        if (failures) { print "four-state: " failures " failed checks"; bad = 1 }
        if (!started) { print "four-state: no start check summary line"; bad = 1 }
        else if (early || start_wrong > 0 || start_checks == 0 || unstarted) {
            print "four-state: " early " pins at the wrong level before their first clock edge, in " start_wrong " of " start_checks " checks"; bad = 1 }
        if (!cut && status != 0) { print "four-state: exit status " status; bad = 1 }
        if (!bad) print "four-state: " checks " checks, no unknown output, " passed " passed in " window " us"
        exit bad
    }' "$out/sim.log" || rtl=fail

# The behavioural cells start at the levels the device is expected to load,
# which proves nothing about the cells that synthesis picks. The start check
# is therefore repeated on the synthesized netlist, whose flops start at the
# REGSET values that nextpnr writes into the bitstream. Icarus needs more than
# 30 minutes to build the netlist, so this part runs in Verilator. Its two
# states cost nothing here, because every netlist cell model starts at 0 or 1.
json=${NETLIST_JSON:-$(dirname "$out")/synth/arouca.json}
[ -f "$json" ] || { echo "four-state: $json is missing, run make synth"; exit 1; }
command -v verilator > /dev/null || { echo "four-state: verilator is not installed"; exit 1; }
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out/netlist"
yosys -q -l "$out/netlist/yosys.log" \
    -p "read_json $json" \
    -p "rename arouca_top arouca_netlist" \
    -p "write_verilog -noattr $out/netlist/netlist.v" > /dev/null
tb_files=$(sed -e 's/#.*//' flow/files_tb.f | xargs)
python3 tb/netlist/prepare.py "$json" --models tb/netlist/ecp5_models.v --library "$cells/cells_sim.v" \
    --testbench $tb_files tb/top/*.vh tb/netlist/start_check.v --define NETLIST --shell "$out/netlist/shell.v" \
    > "$out/netlist/prepare.log" || { tail -5 "$out/netlist/prepare.log"; echo "four-state: prepare failed"; exit 1; }

# one top above the testbench and the monitor
echo "module start_top; tb_top tb_top(); start_check start_check(); endmodule" > "$out/netlist/start_top.v"
timeout "${BUILD_TIMEOUT:-3600}" verilator --binary --timing -j "${JOBS:-2}" -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Irtl/include -DNO_INCLUDES -I"$cells" -v "$cells/cells_sim.v" -DNETLIST -Itb -Itb/top \
    --top-module start_top -Mdir "$out/netlist/obj" -o sim "$out/netlist/netlist.v" "$out/netlist/shell.v" \
    tb/netlist/ecp5_models.v $tb_files tb/netlist/start_check.v "$out/netlist/start_top.v" \
    > "$out/netlist/build.log" 2>&1 \
    || { tail -30 "$out/netlist/build.log"; echo "four-state: netlist build failed"; exit 1; }
if grep "^%Warning-MODDUP:" "$out/netlist/build.log" | grep -v ": $cells/"; then
    echo "four-state: a model was dropped in favour of another copy"
    exit 1
fi

set +e
timeout "${SIM_TIMEOUT:-3600}" "$out/netlist/obj/sim" +test=smoke +max_us=${START_US:-3} \
    > "$out/netlist/sim.log" 2>&1
status=$?
set -e
grep "^start" "$out/netlist/sim.log" | head -25 || true

netlist=pass
awk -v status=$status '
    /^start: .* before the first edge/ { early++ }
    /^start: a register clock never rose/ { unstarted = 1 }
    /^start: [0-9]+ checks, [0-9]+ at the wrong level/ { started = 1; checks = $2; wrong = $4 }
    END {
        bad = 0
        if (status == 124) { print "four-state: netlist simulation time-out"; bad = 1 }
        if (!started) { print "four-state: no start check summary line from the netlist"; bad = 1 }
        else if (early || wrong > 0 || checks == 0 || unstarted) {
            print "four-state: netlist, " early " pins at the wrong level before their first clock edge, in " wrong " of " checks " checks"; bad = 1 }
        if (!bad) print "four-state: netlist, " checks " start checks, every pin at its idle level"
        exit bad
    }' "$out/netlist/sim.log" || netlist=fail

[ $rtl = pass ] && [ $netlist = pass ]
