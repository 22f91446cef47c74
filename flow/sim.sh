set -euo pipefail
face=$1
test=$2
out=$3
mode=${4:-}
top=${TB_TOP:-tb_top}
mkdir -p "$out"

files="$(sed -e 's/#.*//' flow/files_$face.f flow/files_tb.f | xargs)"
flags="--binary --timing -j ${VERILATOR_JOBS:-4} -MAKEFLAGS -f$PWD/flow/large_objects.mk -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Irtl/include -Itb -Itb/top"
[ "$mode" = coverage ] && flags="$flags --coverage-line"

verilator $flags --top-module "$top" -Mdir "$out/obj" -o sim $files > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

args="+test=$test +events=$out/events.log"
[ "$mode" = coverage ] && args="$args +verilator+coverage+file+$out/coverage.dat"
set +e
timeout "${SIM_TIMEOUT:-1200}" "$out/obj/sim" $args > "$out/sim.log" 2>&1
status=$?
set -e
tail -15 "$out/sim.log"
python3 scripts/check_closing.py "$out/sim.log" "$status"
