#!/usr/bin/env bash
# ============================================================================
# clock_insertion.sh  Insertion check fails on delayed lane clocks
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

scratch=$(mktemp -d "${TMPDIR:-/tmp}/clock_insertion_fault.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------
# Written from the placed top, which has neither tree nor SPEF yet
cat > "$scratch/write_top.tcl" <<TCL
read_db build/trc_top/4_place.odb
write_verilog $scratch/trc_top.v
TCL
if ! openroad -no_init -no_splash -exit "$scratch/write_top.tcl" > "$scratch/write_top.log" 2>&1; then
    echo "FAIL fault clock_insertion: no top netlist from build/trc_top/4_place.odb"
    tail -20 "$scratch/write_top.log"
    exit 1
fi

# Every lane's clk_core pin feeds its stagger mux through 24 buffers, some
# 400 ps at SS. The top's clock nets are ideal in this run, so the buffers
# stand inside the lane, where they put every sink past the insertion limit.
lane_netlist=${LANE_NETLIST:-build/trc_lane/6_final.v}
python3 - "$lane_netlist" "$scratch/trc_lane_delayed_clock.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"^ *\S+ \\u_clock_mux\.u_select +\(\.A1\((clk_core)\)", text, re.M)
if not match:
    sys.exit("no clk_core input of the lane's stagger mux")
stages = 24
cells = [f" wire fault_clock_{stage};\n" for stage in range(stages)]
for stage in range(stages):
    driver = "clk_core" if stage == 0 else f"fault_clock_{stage - 1}"
    cells.append(f" BUFx2_ASAP7_75t_R fault_clock_buffer_{stage} (.A({driver}), .Y(fault_clock_{stage}));\n")
text = (text[:match.start()] + "".join(cells) + text[match.start():match.start(1)]
        + f"fault_clock_{stages - 1}" + text[match.end(1):])
open(sys.argv[2], "w").write(text)
PY
if [ ! -s "$scratch/trc_lane_delayed_clock.v" ]; then
    echo "FAIL fault clock_insertion: no lane netlist with delayed clock"
    exit 1
fi

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
TOP_NETLIST="$scratch/trc_top.v" LANE_NETLIST="$scratch/trc_lane_delayed_clock.v" TOP_SPEF="$scratch/missing.spef" \
    ALLOW_NO_TOP_SPEF=1 TOP_CLOCK_IDEAL=1 CHECK_REPORT_DIR="$scratch/report" \
    timeout 1800 sta -no_splash -threads 4 -exit scripts/clock_insertion.tcl > "$scratch/check.log" 2>&1
status=$?
line=$(grep -E -m1 "^FAIL clock insertion insertion delay, port to any sink" "$scratch/check.log")
if [ "$status" -ne 0 ] && [ -n "$line" ]; then
    echo "PASS fault clock_insertion/delayed_lane_clock: $line"
    grep -E "^(WARN|FAIL) clock insertion lane, pin to a sink" "$scratch/check.log" | sed 's/^/    /'
    exit 0
fi
echo "FAIL fault clock_insertion/delayed_lane_clock: exit status $status, no FAIL line for the insertion delay"
tail -30 "$scratch/check.log"
exit 1
