set -uo pipefail
build=${BUILD:-build}
mkdir -p "$build/ci"
export BUILD=$build
passed=0
failed=0

job() {
    local name=$1 budget=$2
    shift 2
    local start=$SECONDS
    if timeout "$budget" "$@" > "$build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s of $budget s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s of $budget s)"
        tail -25 "$build/ci/$name.log" | sed 's/^/    /'
    fi
}

# synthesis and packing beside the simulations
( passed=0; failed=0; job synth 1200 make synth BUILD="$build" && job pack 300 make pack BUILD="$build"
  echo "$passed $failed" > "$build/ci/synth.result" ) > "$build/ci/synth.summary" 2>&1 &
synth_pid=$!

job lint 300 make lint
job unit 900 make unit BUILD="$build"
( passed=0; failed=0; job sim-fpga 1200 make sim-fpga BUILD="$build"; echo "$passed $failed" > "$build/ci/fpga.result" ) \
    > "$build/ci/fpga.summary" 2>&1 &
fpga_pid=$!
job sim-asic 1200 make sim-asic BUILD="$build"
wait "$fpga_pid"
cat "$build/ci/fpga.summary"
read fpga_passed fpga_failed < "$build/ci/fpga.result"
passed=$((passed + fpga_passed))
failed=$((failed + fpga_failed))
job events 60 make events BUILD="$build"
job mutants 900 make mutants BUILD="$build"

wait "$synth_pid"
cat "$build/ci/synth.summary"
read synth_passed synth_failed < "$build/ci/synth.result"
passed=$((passed + synth_passed))
failed=$((failed + synth_failed))

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
