#!/usr/bin/env bash
# ============================================================================
# shift_sim.sh  Gate-level scan shift and capture simulation
# ============================================================================

set -u

usage() {
  echo "usage: $0 lane LANE_NETLIST LANE_MAP"
  echo "       $0 top TOP_NETLIST TOP_MAP LANE_NETLIST LANE_MAP"
  exit 2
}

fail() {
  echo "FAIL $*"
  echo "SHIFT SIMULATION FAIL"
  exit 1
}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
LEVEL=${1:-}

case "$LEVEL" in
  lane)
    [ $# -eq 3 ] || usage
    LANE_NETLIST=$2
    LANE_MAP=$3
    NETLISTS="$LANE_NETLIST"
    MAP_FILES="$LANE_MAP"
    MAPS="--level lane --lane-map $LANE_MAP --lane-netlist $LANE_NETLIST"
    DEFINES=""
    ;;
  top)
    [ $# -eq 5 ] || usage
    TOP_NETLIST=$2
    TOP_MAP=$3
    LANE_NETLIST=$4
    LANE_MAP=$5
    NETLISTS="$TOP_NETLIST $LANE_NETLIST"
    MAP_FILES="$TOP_MAP $LANE_MAP"
    MAPS="--level top --top-map $TOP_MAP --top-netlist $TOP_NETLIST --lane-map $LANE_MAP --lane-netlist $LANE_NETLIST"
    DEFINES="+define+SHIFT_TOP"
    ;;
  *)
    usage
    ;;
esac

CELLS=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
WORK=${SHIFT_SIM_WORK:-$ROOT/build/shift_sim/$LEVEL}
SEED=${SHIFT_SEED:-1}
RUN_LIMIT=${SHIFT_RUN_LIMIT:-1800}
BUILD_LIMIT=${SHIFT_BUILD_LIMIT:-5400}

cd "$ROOT"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
TB_SOURCES="rtl/trc_pkg.sv rtl/trc_sync.sv rtl/trc_clock_gate.sv rtl/trc_shift_stagger.sv"
MODELS="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv"
HARNESS="tb/shift/shift_tb.sv tb/shift/shift_state.cpp tb/shift/cell_models.py tb/shift/shift_check.py scripts/check_chains.py"
for file in $NETLISTS $MAP_FILES $TB_SOURCES $MODELS $HARNESS; do
  [ -f "$file" ] || fail "missing input $file"
done
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
mkdir -p "$WORK" || fail "cannot create $WORK"

# Scan ports of the level
WIDTH=$(python3 -c 'import re, sys; text = open(sys.argv[1]).read(); m = re.search(r"localparam int LANE_SCAN_CHAINS = (\d+);", text); t = re.search(r"localparam int TOP_SCAN_CHAINS  = (\d+);", text); k = int(m.group(1)); print(k if sys.argv[2] == "lane" else 8 * k + int(t.group(1)))' rtl/trc_pkg.sv "$LEVEL") \
  || fail "cannot read the scan widths from rtl/trc_pkg.sv"

# ----------------------------------------------------------------------------
# Chains and cell models
# ----------------------------------------------------------------------------
# The bench's own clock gate wrapper instantiates a kit cell that a netlist
# whose tree swapped every gate may no longer hold, so its cells count too.
python3 tb/shift/cell_models.py --kit "$CELLS" --output "$WORK/cells.v" $NETLISTS $TB_SOURCES || fail "cell models"
LONGEST=$(python3 tb/shift/shift_check.py $MAPS --width "$WIDTH" --phases "$WORK/chains.hex" --longest) \
  || { echo "$LONGEST"; fail "chain description"; }
SHIFT_COUNT=$((LONGEST + 4))
echo "chains: $WIDTH ports, longest $LONGEST flops, $SHIFT_COUNT pulses a load"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A build is reused while the hash of its sources and command stays.
# The lane stays one class, so the top's eight copies share its code, and
# Verilator's data-flow pass is left out, as it took about a quarter of the
# lane's verilation time.
printf '`verilator_config\nno_inline -module "trc_lane"\n' > "$WORK/lane.vlt"
SOURCES="$WORK/lane.vlt $TB_SOURCES $WORK/cells.v $MODELS $NETLISTS tb/shift/shift_tb.sv tb/shift/shift_state.cpp"
BUILD_COMMAND="verilator --binary --timing -j 4 -fno-dfg --stats -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
  --top-module shift_tb $DEFINES -Mdir $WORK/obj -o shift_sim $SOURCES"
STAMP=$( { echo "$BUILD_COMMAND"; cat $SOURCES; } | sha256sum | cut -d' ' -f1)
if [ ! -x "$WORK/obj/shift_sim" ] || [ "$(cat "$WORK/build.stamp" 2>/dev/null)" != "$STAMP" ]; then
  rm -f "$WORK/build.stamp"
  start=$(date +%s)
  timeout "$BUILD_LIMIT" $BUILD_COMMAND > "$WORK/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q "^%Error" "$WORK/build.log"; then
    grep -m 20 "^%Error" "$WORK/build.log"
    tail -5 "$WORK/build.log"
    fail "verilator build (status $status, see $WORK/build.log)"
  fi
  echo "$STAMP" > "$WORK/build.stamp"
  echo "build: $(( $(date +%s) - start )) s"
fi
if grep -q "^%Warning" "$WORK/build.log"; then
  echo "build warnings: $(grep -c '^%Warning' "$WORK/build.log") (see $WORK/build.log)"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
simulate() {
  local name=$1
  local done_line=$2
  shift 2
  local start=$(date +%s)
  timeout "$RUN_LIMIT" "$WORK/obj/shift_sim" "$@" > "$WORK/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^$done_line" "$WORK/$name.out"; then
    grep -m 10 "FAIL\|Error\|error" "$WORK/$name.out"
    fail "run $name (status $status, see $WORK/$name.out)"
  fi
  echo "run $name: $(( $(date +%s) - start )) s $(grep -m 1 'state recorded' "$WORK/$name.out")"
}

COMMON="+seed=$SEED +shift_count=$SHIFT_COUNT +chains=$WORK/chains.hex ${SHIFT_SIM_PLUSARGS:-}"

# Load, capture and unload from a random initial state
simulate random "SHIFT DONE" $COMMON +log="$WORK/scan_random.log" \
  +state_seed=$((SEED + 1000)) +state_out="$WORK/state_before.txt"

# Loaded state written directly into the flops, then one clk_core edge
python3 tb/shift/shift_check.py $MAPS --width "$WIDTH" --log "$WORK/scan_random.log" \
  --state-before "$WORK/state_before.txt" --deposit "$WORK/deposit.txt" || fail "deposit"
simulate deposit "DEPOSIT DONE" +deposit +state_in="$WORK/deposit.txt" +state_out="$WORK/state_after.txt"

# Same patterns from the inverse of every initial state element
simulate inverted "SHIFT DONE" $COMMON +log="$WORK/scan_inverted.log" \
  +state_seed=$((SEED + 1000)) +state_invert=1

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
python3 tb/shift/shift_check.py $MAPS --width "$WIDTH" --log "$WORK/scan_random.log" \
  --state-before "$WORK/state_before.txt" --state-after "$WORK/state_after.txt" \
  --log-inverted "$WORK/scan_inverted.log"
