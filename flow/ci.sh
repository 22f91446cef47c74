set -uo pipefail
build=${BUILD:-build}
mkdir -p "$build/ci"
rm -f "$build/ci"/*.result
export BUILD=$build

# each job runs under its own time budget and leaves its verdict in ci/NAME.result
job() {
    local name=$1 budget=$2
    shift 2
    local start=$SECONDS
    if timeout "$budget" "$@" > "$build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s of $budget s)" > "$build/ci/$name.result"
    else
        { echo "FAIL $name ($((SECONDS - start)) s of $budget s)"
          tail -25 "$build/ci/$name.log" | sed 's/^/    /'; } > "$build/ci/$name.result"
    fi
}

# synthesis and packing beside the simulations
( job synth 1200 make synth BUILD="$build"
  grep -q "^PASS" "$build/ci/synth.result" && job pack 300 make pack BUILD="$build" ) &
job lint 300 make lint
job host-unit 120 make host-unit
job host-script 900 make host-script BUILD="$build" &
job mutants 1200 make mutants BUILD="$build" &
job sim-fpga 1200 make sim-fpga BUILD="$build" &
job sim-asic 1200 make sim-asic BUILD="$build" &
# Built without optimization: the largest generated file took over 20 minutes
# to compile at -Os on a loaded machine, and the unoptimized model runs the
# smoke test in about five.
job vsim-fpga 1200 env VERILATOR_JOBS=4 \
    VERILATOR_FLAGS="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0" \
    bash tb/top/run.sh verilator fpga smoke "$build/vsim-fpga" &
job trace 900 bash flow/trace_check.sh "$build/trace-cycles" &
job unit 1200 make unit BUILD="$build"
job decode 120 python3 scripts/test_trace_decode.py
wait
job events 60 make events BUILD="$build"
job xevents 60 python3 scripts/compare_events.py "$build/sim-fpga/events.log" "$build/vsim-fpga/events.log"

passed=0
failed=0
for name in lint host-unit host-script unit decode sim-fpga sim-asic events trace vsim-fpga xevents mutants synth pack; do
    if [ ! -f "$build/ci/$name.result" ]; then
        echo "FAIL $name (did not run)"
        failed=$((failed + 1))
        continue
    fi
    cat "$build/ci/$name.result"
    if grep -q "^PASS" "$build/ci/$name.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
