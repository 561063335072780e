#!/bin/bash
# ============================================================================
# ir.sh  IR check against a grid without bumps and a cut grid
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
source_dir=${IR_DIR:-build/ir}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

for input in lane/network_VDD.txt lane/network_VSS.txt lane/instances.txt \
             top/network_VDD.txt top/network_VSS.txt top/instances.txt \
             power/dense/top.txt power/dense/u_lane0.txt; do
    if [ ! -f "$source_dir/$input" ]; then
        echo "FAIL fault ir: missing $source_dir/$input (run make ir-top first)"
        exit 1
    fi
done

# Expect the solver to fail with the given message
expect_failure() {
    local level=$1 message=$2
    output=$(python3 flow/ir/ir_solve.py "$level" dense --ir-dir "$scratch" 2>&1)
    status=$?
    echo "$output" | grep "^FAIL"
    if [ $status -eq 0 ] || ! echo "$output" | grep -q "^FAIL ir $level dense: .*$message"; then
        echo "FAIL fault ir: $level did not fail with '$message'"
        exit 1
    fi
}

mkdir -p "$scratch/lane" "$scratch/top" "$scratch/power"
cp "$source_dir"/lane/*.txt "$scratch/lane"
cp -r "$source_dir/power/dense" "$scratch/power"

# Top mesh with every bump removed
grep -v "^bump" "$source_dir/top/network_VDD.txt" > "$scratch/top/network_VDD.txt"
grep -v "^bump" "$source_dir/top/network_VSS.txt" > "$scratch/top/network_VSS.txt"
cp "$source_dir/top/instances.txt" "$scratch/top"
expect_failure top "no supply point"

# Lane grid cut between its M5 straps and its M6 supply pins
for net in VDD VSS; do
    grep -v "^via M5 M6" "$source_dir/lane/network_$net.txt" > "$scratch/lane/network_$net.txt"
done
expect_failure lane "load on wires that reach no supply point"

echo "PASS fault ir"
