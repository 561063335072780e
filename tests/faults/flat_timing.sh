#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing fails on a missing SPEF or lane clock
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

scratch=$(mktemp -d "${TMPDIR:-/tmp}/flat_timing_fault.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
failed=0
fault_check=flat_timing
source tests/faults/expect_fail.sh

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------
# Written from the placed top, which has neither tree nor SPEF yet
cat > "$scratch/write_top.tcl" <<TCL
read_db build/trc_top/4_place.odb
write_verilog $scratch/trc_top.v
TCL
if ! openroad -no_init -no_splash -exit "$scratch/write_top.tcl" > "$scratch/write_top.log" 2>&1; then
    echo "FAIL fault flat_timing: no top netlist from build/trc_top/4_place.odb"
    tail -20 "$scratch/write_top.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Missing top SPEF
# ----------------------------------------------------------------------------
TOP_NETLIST="$scratch/trc_top.v" TOP_SPEF="$scratch/missing.spef" CHECK_REPORT_DIR="$scratch/missing_spef" \
    timeout 600 sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$scratch/missing_spef.log" 2>&1
expect_fail missing_spef "^FAIL flat timing func SS: top SPEF .*missing.spef is missing" "$scratch/missing_spef.log" $?

# ----------------------------------------------------------------------------
# Lane without clock
# ----------------------------------------------------------------------------
# Lane 3 loses the net on its clk_core pin, so its registers go unclocked
python3 - "$scratch/trc_top.v" "$scratch/trc_top_open_clock.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(trc_lane u_lane3 \(.*?)\.clk_core\([^)]*\)", r"\1.clk_core()", text, count=1, flags=re.S)
if count != 1:
    sys.exit("no clk_core connection of u_lane3")
open(sys.argv[2], "w").write(text)
PY
if [ ! -s "$scratch/trc_top_open_clock.v" ]; then
    echo "FAIL fault flat_timing: no top netlist with an open lane clock"
    exit 1
fi
TOP_NETLIST="$scratch/trc_top_open_clock.v" TOP_SPEF="$scratch/missing.spef" ALLOW_NO_TOP_SPEF=1 TOP_CLOCK_IDEAL=1 \
    CHECK_REPORT_DIR="$scratch/open_clock" \
    timeout 1800 sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$scratch/open_clock.log" 2>&1
expect_fail open_clock "^FAIL flat timing func SS: [0-9]+ lane registers see no active clock edge" \
    "$scratch/open_clock.log" $?

exit $failed
