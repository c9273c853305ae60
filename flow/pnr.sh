#!/bin/sh
# ============================================================================
# pnr.sh
# Place, route and pack one seed on the LFE5U-85F-7BG554
# ============================================================================
# Usage: flow/pnr.sh <netlist json> <outdir> <seed> <lpf> [clock targets...]

set -u

if [ $# -lt 4 ]; then
    echo "usage: $0 <json> <outdir> <seed> <lpf> [name:MHz...]" >&2
    exit 2
fi
netlist=$1
outdir=$2
seed=$3
lpf=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$outdir"
rm -f "$outdir/report.json" "$outdir/fls.config" "$outdir/fls.bit" "$outdir/route_nets.csv"

# ---- Place and route ----
export PLACE_MAP="$outdir/placement.csv"
export ROUTE_NETS="$outdir/route_nets.csv"
export FLOORPLAN_SUMMARY="$outdir/floorplan.csv"
floorplan="--pre-place $here/floorplan.py"
[ "${FLOORPLAN:-on}" = off ] && floorplan=""
# The flow check compares a routed result with a recorded one, and one of four
# CI runs of identical inputs routed differently, so that check runs nextpnr
# on one thread.
threads=""
[ -n "${PNR_THREADS:-}" ] && threads="--threads $PNR_THREADS"
# PNR_EXTRA adds nextpnr options for a recorded experiment; the release flow
# leaves it empty.
extra="${PNR_EXTRA:-}"
# router1 still left about 198,000 wires overused after an hour on the full
# image, so router2 is used.
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf "$lpf" \
    --placer static --router router2 --seed "$seed" \
    $floorplan $threads $extra \
    --pre-route "$here/place_map.py" \
    --post-route "$here/route_nets.py" \
    --report "$outdir/report.json" \
    --placed-svg "$outdir/placed.svg" \
    --textcfg "$outdir/fls.config" \
    --log "$outdir/nextpnr.log" -q
status=$?

# ---- Placement map ----
python3 "$here/place_png.py" "$outdir/placement.csv" "$outdir/placement.png"

# ---- Bitstream ----
if [ $status -eq 0 ]; then
    ecppack --compress --input "$outdir/fls.config" --bit "$outdir/fls.bit"
    status=$?
fi

# ---- Report, written even for a failed run ----
python3 "$here/report.py" --report "$outdir/report.json" --log "$outdir/nextpnr.log" \
    --out "$outdir/summary.txt" "$@"
report_status=$?
[ $status -eq 0 ] && status=$report_status
exit $status
