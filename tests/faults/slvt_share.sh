#!/usr/bin/env bash
# ============================================================================
# slvt_share.sh  SLVT share fails on a lane with swapped cells
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d "${TMPDIR:-/tmp}/slvt_share_fault.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The top from the placed database, the lane from its final netlist with
# every third LVT logic cell swapped to SLVT
lane_netlist=${LANE_NETLIST:-build/trc_lane/6_final.v}
cat > "$scratch/write_top.tcl" <<TCL
read_db build/trc_top/4_place.odb
write_verilog $scratch/trc_top.v
TCL
if ! openroad -no_init -no_splash -exit "$scratch/write_top.tcl" > "$scratch/write_top.log" 2>&1; then
    echo "FAIL fault slvt_share: no top netlist from build/trc_top/4_place.odb"
    tail -20 "$scratch/write_top.log"
    exit 1
fi
awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_L / { if (++count % 3 == 0) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
    "$lane_netlist" > "$scratch/trc_lane.v"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
python3 scripts/slvt_share.py --top-netlist "$scratch/trc_top.v" --lane-netlist "$scratch/trc_lane.v" \
    --report-dir "$scratch/report" > "$scratch/check.log" 2>&1
status=$?
line=$(grep -E -m1 "^FAIL slvt share trc_lane +[0-9.]+% of" "$scratch/check.log")
if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "PASS fault slvt_share/swapped_lane: $line"
    exit 0
fi
echo "FAIL fault slvt_share/swapped_lane: exit status $status, no FAIL line for trc_lane"
cat "$scratch/check.log"
exit 1
