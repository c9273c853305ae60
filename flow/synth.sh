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
# An ABC step that stopped or was not proven equivalent fails the run.
"$here/abc_check.sh" "$outdir/synth.log" "$outdir/$top.json" >/dev/null

python3 "$here/synth_util.py" "$outdir/synth_stat.txt" > "$outdir/synth_util.txt"
cat "$outdir/synth_util.txt"
