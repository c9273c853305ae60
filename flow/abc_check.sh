#!/bin/sh
# ============================================================================
# abc_check.sh
# Fails a Yosys run in which an ABC step stopped or was not proven equivalent
# ============================================================================
# Usage: flow/abc_check.sh <yosys log> <netlist>
#
# Yosys only warns when ABC stops, and then reads back whatever ABC wrote
# last, so an assertion, an error or a failed ABC command fails the run and
# removes the netlist. Every ABC run must also end in its own equivalence
# check (&verify). A log without any ABC run is a failure too, because then
# the log is not that of a synth_ecp5 run.

set -eu

if [ $# -ne 2 ]; then
    echo "usage: $0 <yosys log> <netlist>" >&2
    exit 2
fi
log=$1
netlist=$2

if [ ! -f "$log" ]; then
    echo "abc_check.sh: no log $log" >&2
    exit 1
fi
if grep -n -E "^ABC: .*(Assertion|Aborted|Segmentation fault|[Ee]rror:|cmd error)|^Warning: ABC: execution of command" \
    "$log" >&2
then
    echo "abc_check.sh: an ABC step failed, see $log" >&2
    rm -f "$netlist"
    exit 1
fi
abc_runs=$(grep -c "^Running ABC command" "$log" || true)
abc_verified=$(grep -c "^ABC: Networks are equivalent" "$log" || true)
if [ "$abc_runs" -eq 0 ] || [ "$abc_runs" -ne "$abc_verified" ]; then
    echo "abc_check.sh: $abc_verified of $abc_runs ABC runs verified equivalent, see $log" >&2
    rm -f "$netlist"
    exit 1
fi
echo "abc_check.sh: $abc_runs ABC runs completed and verified equivalent"
