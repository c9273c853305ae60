#!/usr/bin/env bash
# ============================================================================
# run_model.sh
# Generate, compile and run one Murphi model
# ============================================================================

set -u

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  echo "usage: run_model.sh MODEL OUTDIR [SWITCH[,SWITCH...] [pass]]" >&2
  exit 1
fi

model=$1
outdir=$2
switch=${3:-}
expect=${4:-error}
limit=300
case $expect in error|pass) ;; *) echo "run_model: the fourth argument must be pass" >&2; exit 1 ;; esac

fail() {
  echo "run_model: $(basename "$model") ${switch:+($switch false) }FAIL: $*" >&2
  exit 1
}

command -v rumur >/dev/null || fail "rumur not found"
command -v cc >/dev/null || fail "cc not found"
command -v timeout >/dev/null || fail "timeout not found"
[ -f "$model" ] || fail "no such model"
mkdir -p "$outdir" || fail "cannot create $outdir"

# ---- Variant source ---------------------------------------------------------

name=$(basename "$model" .m)
source=$model
if [ -n "$switch" ]; then
  name=${name}_${switch//,/_}
  source=$outdir/$name.m
  cp "$model" "$source"
  for one in ${switch//,/ }; do
    sed -i -E "s/^( *$one *: *)true;/\1false;/" "$source"
    [ "$(grep -cE "^ *$one *: *false;" "$source")" = 1 ] || fail "switch $one not found"
  done
fi

# ---- Build ------------------------------------------------------------------

threads=${MURPHI_THREADS:-0}
rumur --quiet --threads "$threads" --output "$outdir/$name.c" "$source" || fail "rumur failed"
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread || fail "cc failed"

# ---- Run --------------------------------------------------------------------

log=$outdir/$name.log
start=$(date +%s)
timeout $limit "$outdir/$name" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
[ $code = 124 ] && fail "time-out after $limit s"

status=$(grep -A2 '^Status:' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
[ -n "$status" ] || fail "no status in $log"
[ -n "$explored" ] || fail "no state count in $log"

# ---- Verdict ----------------------------------------------------------------

if [ -z "$switch" ] || [ "$expect" = pass ]; then
  missed=$(grep -E '^[[:space:]]*cover ".*" not hit' "$log" | sed 's/^[[:space:]]*//' | paste -sd ' ')
  [ -z "$missed" ] || fail "case not reached: $missed"
  [ "$status" = "No error found." ] || fail "$status ($(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//'))"
  [ $code = 0 ] || fail "verifier exit code $code"
  covers=$(grep -cE '^[[:space:]]*cover ".*" hit [0-9]+ times' "$log")
  echo "$(basename "$model")${switch:+ with $switch false}: pass, $explored, $covers cases reached, wall $seconds s"
else
  case $status in
    *"error(s) found."*) ;;
    *) fail "expected a counterexample, got: $status" ;;
  esac
  [ $code != 0 ] || fail "verifier exit code 0 with an error"
  reason=$(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^.*: //')
  steps=$(grep -cE '^(Rule|Startstate) ' "$log")
  echo "$(basename "$model") with $switch false: counterexample, $steps steps: $reason"
fi
