#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Icarus check for unknown top outputs after reset
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
CELLS=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
WORK=${FOUR_STATE_WORK:-$ROOT/build/four_state}

cd "$ROOT"
mkdir -p "$WORK"

# Sources
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("designs/trc_top.json"))["files"]))')
MODELS="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv"
CELL_MODELS="$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v $CELLS/asap7sc7p5t_AO_RVT_TT_201020.v $CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# Build
# The kit's cell models draw Icarus notes on their timing blocks, which are
# not used here, so only real errors are shown.
if ! iverilog -g2012 -s four_state_tb -o "$WORK/four_state.vvp" \
       $RTL tb/four_state_tb.sv $MODELS $CELL_MODELS > "$WORK/build.log" 2>&1; then
  grep -v "sorry:" "$WORK/build.log"
  echo "FAIL build"
  exit 1
fi

# Cases
# Each case names its plusargs and the verdict that it must give. The case
# without reset must fail, which shows that the check sees unknown values.
failures=0

run_case() {
  local name=$1
  local expected=$2
  local plusargs=$3
  local log="$WORK/$name.log"
  local verdict

  vvp -n "$WORK/four_state.vvp" +unknown_memory $plusargs > "$log" 2>&1
  if grep -q "^FOUR STATE PASS" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi

  if [ "$verdict" = "$expected" ]; then
    echo "PASS $name: simulation gave $verdict as expected"
  else
    echo "FAIL $name: simulation gave $verdict, expected $expected (see $log)"
    failures=$((failures + 1))
  fi
  grep -E "^  |^outputs|^FOUR STATE" "$log" | sed 's/^/    /'
}

run_case both_resets      PASS ""
run_case reset_never_held FAIL "+skip_reset"
run_case test_mode_parked PASS "+test_mode_parked"

if [ "$failures" -ne 0 ]; then
  echo "FOUR STATE CHECK FAIL"
  exit 1
fi
echo "FOUR STATE CHECK PASS"
