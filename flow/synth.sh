set -euo pipefail
out=$1
mkdir -p "$out"
# one thread: with more, synthesis of this design stopped progressing in three
# of five runs of one netlist, its worker threads spinning in an opt pass
FILES="$(sed -e 's/#.*//' flow/files_fpga.f | xargs)" OUT="$out" YOSYS_MAX_THREADS=1 \
    yosys -q -l "$out/yosys.log" -c flow/synth.tcl
python3 scripts/check_synth.py "$out/stat.json" "$out/yosys.log" "$out/arouca.json"
