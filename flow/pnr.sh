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
rm -f "$outdir/report.json" "$outdir/fls.config" "$outdir/fls.bit" "$outdir/route_nets.csv" \
    "$outdir/graph.jsonl.gz" "$outdir/sta.txt" "$outdir/crossings.txt"

# ---- Place and route ----
export PLACE_MAP="$outdir/placement.csv"
export ROUTE_NETS="$outdir/route_nets.csv"
export FLOORPLAN_SUMMARY="$outdir/floorplan.csv"
export TIMING_GRAPH="$outdir/graph.jsonl.gz"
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
# image, so router2 is used. Its timing-driven rip-up reroutes the critical
# connections around congestion, but it keeps iterating for as long as a
# connection fails (over 1,000 iterations on run O seed 4), so routing gets a
# time limit, after which the seed is routed again without the rip-up.
# The limit counts from the pre-route hook's placement map, because placement
# alone took over 35 minutes on a loaded machine (run R). The route without
# the rip-up gets a limit too: on a congested seed router2 iterates for as
# long as a wire is overused (seed 1 of runs V and W), and a seed that
# reaches that limit fails as not routed.
ripup_minutes="${PNR_RIPUP_MINUTES:-50}"
route_minutes="${PNR_ROUTE_MINUTES:-60}"
# route OPTION MINUTES STOPFILE
route() {
    rm -f "$PLACE_MAP" "$ROUTE_NETS" "$3"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" --lpf "$lpf" \
        --placer static --router router2 $1 --seed "$seed" \
        $floorplan $threads $extra \
        --pre-route "$here/place_map.py" \
        --post-route "$here/route_nets.py" \
        --report "$outdir/report.json" \
        --placed-svg "$outdir/placed.svg" \
        --textcfg "$outdir/fls.config" \
        --log "$outdir/nextpnr.log" -q &
    pid=$!
    (
        while kill -0 $pid 2>/dev/null; do
            sleep 20
            [ -f "$PLACE_MAP" ] || continue
            [ -f "$ROUTE_NETS" ] && break
            started=$(stat -c %Y "$PLACE_MAP")
            if [ $(( $(date +%s) - started )) -gt $(( $2 * 60 )) ]; then
                touch "$3"
                kill $pid
                break
            fi
        done
    ) &
    watchdog=$!
    wait $pid
    result=$?
    kill $watchdog 2>/dev/null
    return $result
}
rm -f "$outdir/nextpnr_ripup.log"
route --tmg-ripup "$ripup_minutes" "$outdir/ripup_stopped"
status=$?
if [ -f "$outdir/ripup_stopped" ]; then
    mv "$outdir/nextpnr.log" "$outdir/nextpnr_ripup.log"
    route "" "$route_minutes" "$outdir/route_stopped"
    status=$?
    [ -f "$outdir/route_stopped" ] && status=1
fi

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
if [ -f "$outdir/route_stopped" ]; then
    echo "Router: FAIL not routed, the rip-up stopped after $ripup_minutes minutes and the route without it after $route_minutes minutes ($(grep -c 'overused=' "$outdir/nextpnr.log") router iterations, last: $(grep 'overused=' "$outdir/nextpnr.log" | tail -n 1 | sed 's/^Info: *//'))" >> "$outdir/summary.txt"
elif [ -f "$outdir/nextpnr_ripup.log" ]; then
    echo "Router: timing-driven rip-up stopped after $ripup_minutes minutes of routing, figures are from a route without it" >> "$outdir/summary.txt"
fi

# ---- Clock crossings against the bounds of the clock and reset plan ----
# The route hook writes the net list only once routing has finished, so a
# seed without it has no routed crossing figures. The I/O shell has crossings
# of its own and runs with CROSSINGS=off.
if [ "${CROSSINGS:-on}" = off ]; then
    echo "crossings: not run, CROSSINGS=off" >> "$outdir/summary.txt"
elif [ -f "$ROUTE_NETS" ] && [ ! -f "$outdir/route_stopped" ]; then
    python3 "$here/crossings.py" "$outdir/nextpnr.log" > "$outdir/crossings.txt"
    crossings_status=$?
    verdict=$(tail -n 1 "$outdir/crossings.txt")
    case "$verdict" in
        "crossings: PASS"|"crossings: FAIL "*) ;;
        *) verdict="crossings: FAIL no verdict from crossings.py (exit status $crossings_status)" ;;
    esac
    echo "$verdict" >> "$outdir/summary.txt"
    if [ "$verdict" != "crossings: PASS" ] || [ $crossings_status -ne 0 ]; then
        [ $status -eq 0 ] && status=1
    fi
else
    echo "crossings: not run, the route did not finish" >> "$outdir/summary.txt"
fi

# ---- Every endpoint of each clock, from the routed graph ----
# nextpnr prints one path per clock. The slack list is for finding the next
# fixes and does not decide the run, which report.py does from nextpnr.
if [ -f "$outdir/graph.jsonl.gz" ]; then
    for target in "$@"; do
        period=$(python3 -c "print(1000.0 / float('${target##*:}'))")
        python3 "$here/sta.py" "$outdir/graph.jsonl.gz" --clock "${target%:*}" \
            --period "$period" --paths 5 >> "$outdir/sta.txt" || echo "sta: failed for $target" >> "$outdir/sta.txt"
    done
fi
exit $status
