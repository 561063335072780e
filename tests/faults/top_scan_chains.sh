#!/usr/bin/env bash
# ============================================================================
# top_scan_chains.sh  Top scan stage must stop on unbalanced chains
# ============================================================================
# Lane chains of 280 flops are given beside the top's chains of about 230,
# which breaks the 10% spread, so the scan stage must fail with that line.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
views=${LANE_VIEW_DIR:-$build/lane_views_s1}
placed=$build/trc_top/4_place.odb
for file in "$placed" doc/scan/trc_lane_chains.txt "$views/trc_lane.lef"; do
    [ -f "$file" ] || { echo "FAIL top_scan_chains: $file is missing"; exit 1; }
done

scratch=$(mktemp -d /tmp/top_scan_chains.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
ln -s "$(realpath "$placed")" "$scratch/4_place.odb"
sed -E 's/^(#\s+[0-9]+\s+scan_in\[[0-9]+\]\s+scan_out\[[0-9]+\]\s+)[0-9]+$/\1280/' \
    doc/scan/trc_lane_chains.txt > "$scratch/lane_chains.txt"

STAGE_DIR=$scratch REPORT_DIR=$scratch LANE_VIEW_DIR=$views FLOW_DIR=flow BUILD_DIR=$build \
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} CHAIN_MAP=$scratch/top_chains.txt LANE_CHAIN_MAP=$scratch/lane_chains.txt \
    timeout 600 openroad -no_init -no_splash -exit flow/trc_top/scan.tcl > "$scratch/scan.log" 2>&1
status=$?

if [ $status -ne 0 ] && grep -q "apart, over 10%" "$scratch/scan.log"; then
    grep -m1 "apart, over 10%" "$scratch/scan.log"
    echo "PASS top_scan_chains: the scan stage stopped on the spread"
    exit 0
fi
tail -5 "$scratch/scan.log"
echo "FAIL top_scan_chains: the scan stage did not stop on the spread (exit $status)"
exit 1
