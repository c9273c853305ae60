#!/bin/sh
# ============================================================================
# pin_faults.sh
# Planted LPF faults that the pin check must reject
# ============================================================================
# Usage: flow/pin_faults.sh <lpf> <outdir> <pin check command...>

set -eu

lpf=$1
outdir=$2
shift 2
mkdir -p "$outdir"

missed=0
stopped=0
plant() {
    name=$1
    expression=$2
    shift 2
    copy="$outdir/$name.lpf"
    sed -e "$expression" "$lpf" > "$copy"
    if cmp -s "$lpf" "$copy"; then
        echo "pin faults: $name left the LPF unchanged"
        missed=1
        return
    fi
    # A check that stops before its fault count has not rejected the copy
    if "$@" "$copy" > "$outdir/$name.log" 2>&1; then
        echo "pin faults: $name passed the check"
        missed=1
    elif grep -q -E "^check-pins: [0-9]+ fault\(s\) in " "$outdir/$name.log"; then
        echo "pin faults: $name rejected: $(grep -m1 FAIL "$outdir/$name.log")"
    else
        echo "pin faults: $name ERROR, the check stopped before its verdict: $(tail -1 "$outdir/$name.log")"
        stopped=1
    fi
}

# ---- One fault per copy ----
plant no_site       '/LOCATE COMP "mdc"/d'                                         "$@"
plant no_io_type    's/IOBUF PORT "phy_int_n"     IO_TYPE=LVCMOS33/IOBUF PORT "phy_int_n"    /' "$@"
plant bad_ball      's/SITE "D5";/SITE "A1";/'                                     "$@"
plant bank_vccio    's/BANK 7 VCCIO 2.5 V/BANK 7 VCCIO 3.3 V/'                     "$@"
plant lvds_out_cd   's/"fe_ref_p\[0\]"   SITE "K5"/"fe_ref_p[0]"   SITE "C4"/'    "$@"
plant clock_no_pclk 's/"rgmii_rxc"     SITE "D13"/"rgmii_rxc"     SITE "B19"/'    "$@"
plant duplicate     's/"flash_mosi"    SITE "AE2"/"flash_mosi"    SITE "AA2"/'    "$@"
plant lvds_pair_n   's/"fe_lane_p\[5\]"  SITE "K3"/"fe_lane_p[5]"  SITE "L3"/'    "$@"

[ $stopped -eq 0 ] || exit 2
exit $missed
