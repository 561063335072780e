#!/usr/bin/env bash
# ============================================================================
# bench.sh  Testbench fails on RTL with a one-line fault
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"

scratch=$(mktemp -d "${TMPDIR:-/tmp}/bench_fault.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
failed=0

# Build the bench on a copy of the RTL with one line replaced, run one test
# and expect BENCH FAIL with a line matching the pattern
expect_fail() {
    local name=$1 file=$2 line_number=$3 old=$4 new=$5 test=$6 pattern=$7
    local copy="$scratch/$name"
    local files status line

    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! grep -qF -- "$old" <(sed -n "${line_number}p" "$copy/rtl/$file"); then
        echo "FAIL fault bench/$name: line $line_number of rtl/$file does not hold '$old'"
        failed=1
        return
    fi
    python3 - "$copy/rtl/$file" "$line_number" "$old" "$new" <<'PY'
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
lines[number - 1] = lines[number - 1].replace(old, new, 1)
open(path, "w").write("\n".join(lines))
PY

    files=$(python3 -c "import json; print(' '.join(json.load(open('designs/trc_top.json'))['files']))")
    files=${files//rtl\//$copy/rtl/}
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 3 \
            --top-module trc_top_tb $files tb/models/*.sv tb/trc_top_tb.sv \
            -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
            -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
            -Mdir "$copy/obj" -o bench > "$copy/build.log" 2>&1; then
        echo "FAIL fault bench/$name: the bench does not build"
        tail -20 "$copy/build.log" | sed 's/^/    /'
        failed=1
        return
    fi

    timeout 120 "$copy/obj/bench" +test="$test" +period_ns=0.943 > "$copy/run.log" 2>&1
    status=$?
    line=$(grep -E -m1 "$pattern" "$copy/run.log")
    if grep -q "BENCH FAIL" "$copy/run.log" && [ -n "$line" ]; then
        echo "PASS fault bench/$name: $line"
    else
        echo "FAIL fault bench/$name: exit status $status, no BENCH FAIL with a line matching '$pattern'"
        tail -20 "$copy/run.log" | sed 's/^/    /'
        failed=1
    fi
}

# ----------------------------------------------------------------------------
# Held solve of column 0 waits one slot early
# ----------------------------------------------------------------------------
# The left-halo condition moves from the slot of column 1 to that of column 0
expect_fail held_solve_early trc_lane_input.sv 252 "(column_next != 9'd1)" "(column_next != 9'd0)" halo \
    "ERROR .*lane 5 had not accepted row 3 column 0 of frame 0"

# ----------------------------------------------------------------------------
# Row 0 waits for room in the record FIFO
# ----------------------------------------------------------------------------
expect_fail row0_needs_credit trc_lane_input.sv 253 "(~target_valid | credit_available)" "(credit_available)" \
    backpressure "ERROR .*lane 0 accepted [0-9]+ pixels of frame 4 with its record FIFO full, not 514"

# ----------------------------------------------------------------------------
# Kernel holding register loses one bit
# ----------------------------------------------------------------------------
# Bit 12 of part 3 (coefficient 6) reads as zero in every kernel word written
expect_fail kernel_bit_lost trc_lane_config.sv 122 "= part_data;" \
    "= (index == 3) ? (part_data & ~32'h0000_1000) : part_data;" memory \
    "ERROR .*lane [0-7] record [0-9]+ of frame 5"

# ----------------------------------------------------------------------------
# TOLERANCE loses its reset value
# ----------------------------------------------------------------------------
# The frame after the last core reset writes no TOLERANCE, so every lane keeps the low tolerance of the frame before it
expect_fail tolerance_unreset trc_lane_config.sv 49 "tolerance <= TOLERANCE_RESET;" ";" reset_core \
    "ERROR .*lane [0-7] sent an unexpected record"

exit $failed
