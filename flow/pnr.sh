set -uo pipefail
seed=$1
out=$2
mkdir -p "$out"

# regions of the floorplan, bound before placement
floorplan=${FLOORPLAN:-constraints/floorplan.tsv}

# router1: router2 levelled off near 3,600 overused wires on this design, router1 finishes in about 35 minutes
FLOORPLAN="$floorplan" FLOORPLAN_OUT="$out/floorplan.json" TIMING_GRAPH_OUT="$out/timing_graph.json" \
CROSSINGS_OUT="$out/crossings.json" PLACEMENT_OUT="$out/placement.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "${BUILD:-build}/synth/arouca.json" --lpf constraints/arouca.lpf \
    --placer static --router router1 --seed "$seed" \
    --pre-place flow/floorplan.py --pre-route flow/placement.py --post-route flow/crossings.py \
    --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/arouca.config" --log "$out/nextpnr.log" \
    2> "$out/nextpnr.stderr"
status=$?

[ -f "$out/placement.json" ] && python3 scripts/placement_png.py "$out/placement.json" "$out/placement.png" "$floorplan"
if [ "$status" -ne 0 ]; then
    tail -20 "$out/nextpnr.log"
    python3 scripts/summarize_pnr.py "$out"
    exit 1
fi

ecppack --compress "$out/arouca.config" "$out/arouca.bit"
