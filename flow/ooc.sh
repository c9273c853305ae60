#!/bin/sh
# ============================================================================
# ooc.sh
# Out-of-context synthesis and place and route of one unit
# ============================================================================
# Usage: flow/ooc.sh <top> <outdir> <freq MHz> <source files...>

set -eu

if [ $# -lt 4 ]; then
    echo "usage: $0 <top> <outdir> <freq> <files...>" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)

# ---- Rerun only on changed content ----
# The sources, the primitive models, this flow and the tool binaries decide the
# result, so their bytes make up the stamp.
if [ "${OOC_STAGE:-}" != "run" ]; then
    top=$1
    outdir=$2
    mkdir -p "$outdir"
    inputs=""
    for file in "$@"; do
        [ -f "$file" ] && inputs="$inputs --input $file"
    done
    for file in "$here"/../sim/ecp5/*.v "$here"/ooc.sh "$here"/synth.sh "$here"/abc_check.sh "$here"/report.py \
                $(command -v yosys) $(command -v nextpnr-ecp5); do
        inputs="$inputs --input $file"
    done
    OOC_STAGE=run exec python3 "$here/hashrun.py" --stamp "$outdir/$top.ooc.stamp" \
        --output "$outdir/$top.ooc.txt" $inputs -- "$0" "$@"
fi

top=$1
outdir=$2
freq=$3
shift 3

# ---- Synthesis ----
"$here/synth.sh" "$top" "$outdir" "$@"

# ---- Place and route without I/O ----
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$outdir/$top.json" --freq "$freq" \
    --placer static --seed "${OOC_SEED:-1}" \
    --report "$outdir/$top.ooc.json" \
    --log "$outdir/$top.ooc.log" -q || status=$?

python3 "$here/report.py" --report "$outdir/$top.ooc.json" --log "$outdir/$top.ooc.log" \
    --out "$outdir/$top.ooc.txt" --min-all "$freq" || status=$?
exit $status
