set -euo pipefail
out=$1
mkdir -p "$out"
FILES="$(sed -e 's/#.*//' flow/files_fpga.f | xargs)" OUT="$out" \
    yosys -q -l "$out/yosys.log" -c flow/synth.tcl
python3 scripts/check_synth.py "$out/stat.json" "$out/yosys.log" "$out/arouca.json"
