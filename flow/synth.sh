#!/bin/sh
# ============================================================================
# synth.sh
# Yosys synthesis of one top for the LFE5U-85F
# ============================================================================
# Usage: flow/synth.sh [-G name=value ...] <top> <outdir> <source files...>

set -eu

params=""
while [ $# -gt 1 ] && [ "$1" = -G ]; do
    params="$params -G $2"
    shift 2
done
if [ $# -lt 3 ]; then
    echo "usage: $0 [-G name=value ...] <top> <outdir> <files...>" >&2
    exit 2
fi
top=$1
outdir=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$outdir"

# ---- Primitive black boxes ----
# The simulation models give the ports and parameters of the primitives the
# design instantiates. Their localparams would reach the netlist as cell
# parameters that synth_ecp5 rejects, so they are unset again.
models=$(echo "$here"/../sim/ecp5/*.v)
blackbox=""
unset_params=""
for model in $models; do
    name=$(basename "$model" .v)
    blackbox="$blackbox --blackboxed-module $name"
    for param in $(sed -n 's/^[[:space:]]*localparam[[:space:]]\{1,\}\(integer[[:space:]]\{1,\}\)\{0,1\}\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' "$model"); do
        unset_params="$unset_params setparam -unset $param t:$name;"
    done
done

# ---- LUT mapping script ----
# ABC9's default script ends in &mfs, which stops on an assertion on fls_top
# (Abc_LitIsCompl, Lit >= 0). Yosys then reads back the mapping written before
# &mfs and carries on, so the script is set here without &mfs.
abc9_script='+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,{W},{D},{R},-v'

# ---- Synthesis ----
if ! TMPDIR=/tmp yosys -q -l "$outdir/synth.log" -p "
    read_slang $blackbox $params --top $top $models $*;
    hierarchy -top $top;
    $unset_params
    scratchpad -set abc9.script $abc9_script;
    synth_ecp5 -top $top -json $outdir/$top.json;
    tee -q -o $outdir/synth_stat.txt stat;
"
then
    grep -i -m 20 "error" "$outdir/synth.log" >&2
    exit 1
fi

# ---- ABC steps ----
# Yosys only warns when ABC stops, and then reads back whatever ABC wrote
# last, so an assertion, an error or a failed ABC command fails the run and
# removes the netlist. Every ABC run must also end in its own equivalence
# check (&verify).
if grep -n -E "^ABC: .*(Assertion|Aborted|Segmentation fault|[Ee]rror:|cmd error)|^Warning: ABC: execution of command" \
    "$outdir/synth.log" >&2
then
    echo "synth.sh: an ABC step failed, see $outdir/synth.log" >&2
    rm -f "$outdir/$top.json"
    exit 1
fi
abc_runs=$(grep -c "^Running ABC command" "$outdir/synth.log" || true)
abc_verified=$(grep -c "^ABC: Networks are equivalent" "$outdir/synth.log" || true)
if [ "$abc_runs" -ne "$abc_verified" ]; then
    echo "synth.sh: $abc_verified of $abc_runs ABC runs verified equivalent, see $outdir/synth.log" >&2
    rm -f "$outdir/$top.json"
    exit 1
fi

python3 "$here/synth_util.py" "$outdir/synth_stat.txt" > "$outdir/synth_util.txt"
cat "$outdir/synth_util.txt"
