# ============================================================================
# expect_fail.sh  Shared verdict of the fault scripts that run a check
# ============================================================================
# Sourced by a fault script that sets fault_check (its name in the verdict
# lines) and failed=0. The check's run must exit non-zero and write a line
# matching the pattern; otherwise the fault script fails.

expect_fail() {
    local name=$1 pattern=$2 log=$3 status=$4
    local line
    line=$(grep -E -m1 "$pattern" "$log")
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "PASS fault $fault_check/$name: $line"
    else
        echo "FAIL fault $fault_check/$name: exit status $status, no line matching '$pattern'"
        tail -20 "$log" | sed 's/^/    /'
        failed=1
    fi
}
