#!/usr/bin/env bash
# usage: tb/top/run.sh verilator|icarus fpga|asic TEST OUT [PLUSARGS...]
#        tb/top/run.sh verilator|icarus models OUT
set -uo pipefail
simulator=$1
face=$2

build() {
    local top=$1 out=$2
    shift 2
    mkdir -p "$out"
    if [ "$simulator" = icarus ]; then
        iverilog -g2012 ${IVERILOG_FLAGS:-} -Irtl/include -Itb -Itb/top -s "$top" -o "$out/sim.vvp" "$@" > "$out/build.log" 2>&1
    else
        # one model per set of sources and flags, shared by the runs of one
        # build folder, so that runs started together build it once
        local key cache
        key=$( (cat "$@" rtl/include/*.vh tb/top/*.vh flow/large_objects.mk; echo "$top ${VERILATOR_FLAGS:-}") | sha256sum | cut -c1-16)
        mkdir -p "$out"
        cache="$(cd "$(dirname "$out")" && pwd)/verilator-$top-$key"
        mkdir -p "$cache"
        (
            flock 9
            [ -x "$cache/obj/sim" ] && exit 0
            verilator --binary --timing -j "${VERILATOR_JOBS:-4}" ${VERILATOR_FLAGS:-} -MAKEFLAGS "-f$PWD/flow/large_objects.mk" \
                -Wno-fatal -Wno-lint -Wno-style \
                --timescale 1ns/1ps -Irtl/include -Itb -Itb/top --top-module "$top" -Mdir "$cache/obj" -o sim "$@" \
                > "$cache/build.log" 2>&1
        ) 9> "$cache/lock"
        local status=$?
        cp "$cache/build.log" "$out/build.log" 2>/dev/null
        rm -rf "$out/obj" && ln -s "$cache/obj" "$out/obj"
        [ "$status" -eq 0 ] && [ -x "$out/obj/sim" ]
    fi || { tail -30 "$out/build.log"; echo "$top: build failed"; return 1; }
}

simulate() {
    local out=$1
    shift
    if [ "$simulator" = icarus ]; then
        timeout "${SIM_TIMEOUT:-3600}" vvp -n "$out/sim.vvp" "$@" > "$out/sim.log" 2>&1
    else
        timeout "${SIM_TIMEOUT:-3600}" "$out/obj/sim" "$@" > "$out/sim.log" 2>&1
    fi
    local status=$?
    grep -E "^FAIL|ERROR|GRAY STEP VIOLATION" "$out/sim.log" | head -20
    tail -4 "$out/sim.log"
    if grep -q "GRAY STEP VIOLATION" "$out/sim.log"; then
        echo "$out: gray pointer stepped by more than one bit"
        return 1
    fi
    python3 scripts/check_closing.py "$out/sim.log" "$status"
}

if [ "$face" = models ]; then
    out=$3
    failed=0
    build phy_model_tb "$out/phy" tb/models/rgmii_phy_model.v tb/top/phy_model_tb.v && simulate "$out/phy" || failed=1
    build usb_model_tb "$out/usb" tb/models/usb_fifo_model.v tb/top/usb_model_tb.v && simulate "$out/usb" || failed=1
    build monitor_tb "$out/monitor" tb/top/core_monitor.v tb/top/monitor_tb.v && simulate "$out/monitor" || failed=1
    exit $failed
fi

test=$3
out=$4
shift 4

# host_script replays the command stream that the host program writes for its
# bring-up script, or for HOST_SCRIPT, and the program then checks the replies.
# With HOST_EXPECT_FAIL the check must fail and name that text.
script=${HOST_SCRIPT:-tests/cases/host_bringup.script}
if [ "$test" = host_script ]; then
    mkdir -p "$out"
    python3 host/arouca.py script "$script" --commands "$out/host_commands.hex" || exit 1
    set -- "+host_commands=$out/host_commands.hex" "+host_replies=$out/host_replies.hex" "$@"
fi

files=$(sed -e 's/#.*//' "flow/files_$face.f" flow/files_tb.f | xargs)
build tb_top "$out" $files || exit 1
simulate "$out" "+test=$test" "+events=$out/events.log" "$@" || exit 1

if [ "$test" = host_script ]; then
    python3 host/arouca.py script "$script" --replies "$out/host_replies.hex" --output "$out" > "$out/host_check.log" 2>&1
    status=$?
    grep "^FAIL" "$out/host_check.log" | head -20
    tail -n 2 "$out/host_check.log"
    if [ -n "${HOST_EXPECT_FAIL:-}" ]; then
        if [ "$status" -ne 0 ] && grep -q "^FAIL.*$HOST_EXPECT_FAIL" "$out/host_check.log"; then
            echo "host script $script fails as expected"
            exit 0
        fi
        echo "host script $script was expected to fail on '$HOST_EXPECT_FAIL'"
        exit 1
    fi
    exit $status
fi
