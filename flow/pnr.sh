set -uo pipefail
seed=$1
out=$2
mkdir -p "$out"

# router1: router2 levelled off near 3,600 overused wires on this design, router1 finishes in about 35 minutes
CROSSINGS_OUT="$out/crossings.json" PLACEMENT_OUT="$out/placement.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "${BUILD:-build}/synth/arouca.json" --lpf constraints/arouca.lpf \
    --placer static --router router1 --seed "$seed" \
    --pre-route flow/placement.py --post-route flow/crossings.py \
    --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/arouca.config" --log "$out/nextpnr.log" \
    2> "$out/nextpnr.stderr"
status=$?

[ -f "$out/placement.json" ] && python3 scripts/placement_png.py "$out/placement.json" "$out/placement.png"
if [ "$status" -ne 0 ]; then
    tail -20 "$out/nextpnr.log"
    python3 scripts/summarize_pnr.py "$out"
    exit 1
fi

ecppack --compress "$out/arouca.config" "$out/arouca.bit"
