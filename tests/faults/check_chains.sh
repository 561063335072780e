#!/usr/bin/env bash
# ============================================================================
# check_chains.sh  Chain map check on an edited map and netlist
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

failures=0

# Runs the check and expects it to fail with the given message
expect_failure() {
  local name=$1
  local message=$2
  shift 2
  python3 "$ROOT/scripts/check_chains.py" "$@" > "$SCRATCH/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -F -- "$message" "$SCRATCH/$name.log"; then
    echo "PASS $name: the check failed as expected"
    grep -m 2 "^FAIL" "$SCRATCH/$name.log" | sed 's/^/    /'
  else
    echo "FAIL $name: exit status $status, expected a failure with '$message'"
    sed 's/^/    /' "$SCRATCH/$name.log" | tail -8
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Map with two flops of chain 3 swapped
# ----------------------------------------------------------------------------
python3 - "$MAP" "$SCRATCH/swapped_map.txt" <<'EOF'
import sys

source, output = sys.argv[1:]
lines = open(source).read().splitlines()
rows = {}
for number, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "3" and fields[1] in ("10", "11"):
        rows[fields[1]] = (number, fields[2])
(first_line, first), (second_line, second) = rows["10"], rows["11"]
lines[first_line] = f"{'3':<6} {'10':<9} {second}"
lines[second_line] = f"{'3':<6} {'11':<9} {first}"
open(output, "w").write("\n".join(lines) + "\n")
EOF
expect_failure swapped_map "lane chain 3 position 10: netlist has" \
  --lane-map "$SCRATCH/swapped_map.txt" --lane-netlist "$NETLIST"

# ----------------------------------------------------------------------------
# Netlist with chain 5's flop at position 20 taken off its chain
# ----------------------------------------------------------------------------
FLOP=$(awk '$1 == "5" && $2 == "20" { print $3 }' "$MAP" | sed 's/\\//g')
PREVIOUS=$(awk '$1 == "5" && $2 == "19" { print $3 }' "$MAP" | sed 's/\\//g')
python3 - "$NETLIST" "$SCRATCH/off_chain.v" "$FLOP" <<'EOF'
import re
import sys

netlist, output, flop = sys.argv[1:]
text = open(netlist).read()
name = re.escape("\\" + flop if not re.match(r"^\w+$", flop) else flop)
pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
edited, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"flop {flop} not found")
open(output, "w").write(edited)
EOF
if [ $? -ne 0 ]; then
  echo "FAIL cannot build the netlist with $FLOP off its chain"
  exit 1
fi
expect_failure off_chain "chain lane 5 breaks after $PREVIOUS" \
  --lane-map "$MAP" --lane-netlist "$SCRATCH/off_chain.v"

if [ $failures -ne 0 ]; then
  exit 1
fi
exit 0
