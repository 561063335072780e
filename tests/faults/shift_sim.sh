#!/usr/bin/env bash
# ============================================================================
# shift_sim.sh  Shift simulation of a lane with two scan inputs swapped
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=${1:-$ROOT/build/trc_lane/6_final.v}
MAP=${2:-$ROOT/doc/scan/trc_lane_chains.txt}
SCRATCH=$(mktemp -d)
trap 'rm -rf "$SCRATCH"' EXIT

for file in "$NETLIST" "$MAP"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing input $file"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Netlist with the SI pins of chain 2 and chain 7 at position 50 swapped
# ----------------------------------------------------------------------------
FIRST=$(awk '$1 == "2" && $2 == "50" { print $3 }' "$MAP" | sed 's/\\//g')
SECOND=$(awk '$1 == "7" && $2 == "50" { print $3 }' "$MAP" | sed 's/\\//g')
python3 - "$NETLIST" "$SCRATCH/swapped.v" "$FIRST" "$SECOND" <<'EOF'
import re
import sys

netlist, output, first, second = sys.argv[1:]
text = open(netlist).read()


def pattern(flop):
    name = re.escape(flop if re.match(r"^\w+$", flop) else "\\" + flop)
    return re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)


first_net = pattern(first).search(text)
second_net = pattern(second).search(text)
if not first_net or not second_net:
    sys.exit("flops not found")
text = pattern(first).sub(lambda match: match.group(1) + second_net.group(2) + match.group(3), text, count=1)
text = pattern(second).sub(lambda match: match.group(1) + first_net.group(2) + match.group(3), text, count=1)
open(output, "w").write(text)
EOF
if [ $? -ne 0 ]; then
  echo "FAIL cannot build the netlist with $FIRST and $SECOND swapped"
  exit 1
fi

# ----------------------------------------------------------------------------
# The simulation must fail on the swapped chains
# ----------------------------------------------------------------------------
MESSAGE="lane chain 2: "
SHIFT_SIM_WORK="$SCRATCH/work" "$ROOT/scripts/shift_sim.sh" lane "$SCRATCH/swapped.v" "$MAP" > "$SCRATCH/run.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q -F "FAIL $MESSAGE" "$SCRATCH/run.log" && grep -q "^SHIFT SIMULATION FAIL" "$SCRATCH/run.log"; then
  echo "PASS swapped_si: the shift simulation failed as expected"
  grep "^FAIL" "$SCRATCH/run.log" | head -4 | sed 's/^/    /'
else
  echo "FAIL swapped_si: exit status $status, expected a failure with '$MESSAGE'"
  tail -12 "$SCRATCH/run.log" | sed 's/^/    /'
  exit 1
fi

# ----------------------------------------------------------------------------
# The scan_en check must fail with clk_core running through a shift
# ----------------------------------------------------------------------------
MESSAGE="clk_core edge"
SHIFT_SIM_PLUSARGS=+core_in_shift SHIFT_SIM_WORK="$SCRATCH/work" "$ROOT/scripts/shift_sim.sh" lane "$NETLIST" "$MAP" \
  > "$SCRATCH/core.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q -F "$MESSAGE" "$SCRATCH/core.log"; then
  echo "PASS core_in_shift: the scan_en check failed as expected"
  grep -m 2 -F "$MESSAGE" "$SCRATCH/core.log" | sed 's/^/    /'
  exit 0
fi
echo "FAIL core_in_shift: exit status $status, expected a failure with '$MESSAGE'"
tail -12 "$SCRATCH/core.log" | sed 's/^/    /'
exit 1
