#!/usr/bin/env bash
set -euo pipefail
out=$1
json=${NETLIST_JSON:-build/synth/arouca.json}
models=${NETLIST_MODELS:-tb/netlist/ecp5_models.v}
mkdir -p "$out"

for tool in yosys yosys-config verilator python3; do
    command -v $tool > /dev/null || { echo "netlist-smoke: $tool is not installed"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_sim.v" ] || { echo "netlist-smoke: no ECP5 cell models in $cells"; exit 1; }
[ -f "$json" ] || { echo "netlist-smoke: $json is missing, run make synth"; exit 1; }

flags="--binary --timing -j ${JOBS:-8} -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Irtl/include"
library="-DNO_INCLUDES -I$cells -v $cells/cells_sim.v"

# Only the installed copy of a module may be dropped as a duplicate, so that
# every model of tb/netlist is the one simulated.
check_duplicates() {
    if grep "^%Warning-MODDUP:" "$1" | grep -v ": $cells/"; then
        echo "netlist-smoke: a model was dropped in favour of another copy"
        return 1
    fi
}

# Last line of each time step, so that the order of zero-time events does
# not matter.
settle() {
    awk '/^[0-9]+ [0-9a-fxz ]+$/ { if (!($1 in last)) order[n++] = $1; last[$1] = $0 }
         END { for (i = 0; i < n; i++) print last[order[i]] }'
}

compare() {
    local name=$1 top=$2 reference=$3 primitive=$4
    local dir=$out/$name
    mkdir -p "$dir"
    verilator $flags --top-module $top -Mdir "$dir/reference" -o sim $reference \
        > "$dir/reference.log" 2>&1 || { tail -20 "$dir/reference.log"; return 1; }
    verilator $flags $library --top-module $top -Mdir "$dir/primitive" -o sim $primitive \
        > "$dir/primitive.log" 2>&1 || { tail -20 "$dir/primitive.log"; return 1; }
    check_duplicates "$dir/primitive.log"
    "$dir/reference/sim" > "$dir/reference.out"
    "$dir/primitive/sim" > "$dir/primitive.out"
    settle < "$dir/reference.out" > "$dir/reference.trace"
    settle < "$dir/primitive.out" > "$dir/primitive.trace"
    if [ ! -s "$dir/reference.trace" ] || ! diff -q "$dir/reference.trace" "$dir/primitive.trace" > /dev/null; then
        diff "$dir/reference.trace" "$dir/primitive.trace" | head -6 | cut -c1-160 || true
        echo "netlist-smoke: $name differs from the reference"
        return 1
    fi
    echo "netlist-smoke: $name matches the reference, $(wc -l < "$dir/reference.trace") steps"
}

# netlist of the whole design
tb_files=$(sed -e 's/#.*//' flow/files_tb.f | xargs)
yosys -q -l "$out/yosys.log" \
    -p "read_json $json" \
    -p "rename arouca_top arouca_netlist" \
    -p "write_verilog -noattr $out/netlist.v" > /dev/null
# The model comparisons below still run when the netlist cannot be
# simulated, and the flow fails after them.
ready=yes
python3 tb/netlist/prepare.py "$json" --models "$models" --library "$cells/cells_sim.v" \
    --testbench $tb_files tb/top/*.vh --define NETLIST --shell "$out/shell.v" || ready=no

# clock and I/O primitive models against the behavioural branches
compare primitives models_tb \
    "rtl/common/cdc.v rtl/proto/clock_reset.v rtl/proto/io_cells.v tb/netlist/models_tb.v" \
    "-DSYNTHESIS rtl/common/cdc.v rtl/proto/clock_reset.v rtl/proto/io_cells.v $models tb/netlist/models_tb.v"

# block RAM model against the RTL memories, through synth_ecp5
ram_rtl="rtl/common/cdc.v rtl/core/secded72.v rtl/core/secded72_correct.v rtl/core/secded72_read.v
         rtl/wrap/fpga/sram_ecc.v tb/netlist/ram_check.v"
mkdir -p "$out/ram"
yosys -q -l "$out/ram/yosys.log" \
    -p "read_verilog -DSYNTHESIS -Irtl/include $(echo $ram_rtl)" \
    -p "synth_ecp5 -top ram_check -nowidelut -nodsp" \
    -p "select -assert-min 1 t:DP16KD" \
    -p "write_verilog -noattr $out/ram/netlist.v" > /dev/null
compare ram ram_check_tb \
    "$ram_rtl tb/netlist/ram_check_tb.v" \
    "$out/ram/netlist.v $models tb/netlist/ram_check_tb.v"

# smoke test on the netlist
[ $ready = yes ] || { echo "netlist-smoke: prepare failed, so the smoke test cannot run on the netlist"; exit 1; }
# Built without optimization: Verilator groups the netlist's 200 files into
# a few large ones, which took over an hour at -Os, for runs of minutes.
verilator $flags $library -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    -DNETLIST -Itb -Itb/top --top-module tb_top -Mdir "$out/obj" -o sim \
    "$out/netlist.v" "$out/shell.v" "$models" $tb_files > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
check_duplicates "$out/build.log"

if [ "${NETLIST_SMOKE:-yes}" = yes ]; then
    set +e
    timeout "${SIM_TIMEOUT:-14400}" "$out/obj/sim" +test=smoke > "$out/sim.log" 2>&1
    status=$?
    set -e
    tail -15 "$out/sim.log"
    python3 scripts/check_closing.py "$out/sim.log" "$status"
fi

# pipeline distances on the netlist, read back from its trace, against an RTL run of the same test
reference=${NETLIST_REFERENCE:-$out/rtl-trace-cycles}
if [ ! -f "$reference/trace.bin" ]; then
    IVERILOG_FLAGS=-DTB_SDRAM_INIT_CYCLES=12500 \
        bash tb/top/run.sh icarus fpga trace_cycles "$reference" +trace_dump="$reference/trace.bin"
fi
issues=$(sed -n 's/^core: .*, \([0-9]*\) issue checks, .*/\1/p' "$reference/sim.log")
atomics=$(sed -n 's/^core: .*, \([0-9]*\) atomic checks, .*/\1/p' "$reference/sim.log")
[ -n "$issues" ] && [ -n "$atomics" ] || { echo "netlist-smoke: no issue or atomic count in $reference/sim.log"; exit 1; }
set +e
timeout "${SIM_TIMEOUT:-14400}" "$out/obj/sim" +test=trace_cycles +trace_dump="$out/trace.bin" \
    > "$out/trace-cycles.log" 2>&1
status=$?
set -e
tail -6 "$out/trace-cycles.log"
verdict=0
python3 scripts/check_closing.py "$out/trace-cycles.log" "$status" || verdict=1
python3 scripts/check_trace_cycles.py "$out/trace.bin" --issues "$issues" --atomics "$atomics" || verdict=1
python3 scripts/compare_trace.py "$out/trace.bin" "$reference/events.log" --write-log "$out/events.log" || verdict=1
exit $verdict
