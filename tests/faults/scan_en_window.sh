#!/usr/bin/env bash
# ============================================================================
# scan_en_window.sh  The scan_en window check fails on a fall at the edge
# ============================================================================
# Needs the final databases of both levels. A window whose early bound is
# 0 ps lets scan_en fall at the phase-3 edge itself, which the scan enables
# behind the phase trees cannot hold; the check must fail on hold. A missing
# top SPEF must stop it.

set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

scratch=$(mktemp -d "${TMPDIR:-/tmp}/scan_en_window_fault.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
failed=0
fault_check=scan_en_window
source tests/faults/expect_fail.sh

# ----------------------------------------------------------------------------
# Missing top SPEF
# ----------------------------------------------------------------------------
TOP_SPEF="$scratch/missing.spef" CHECK_REPORT_DIR="$scratch/missing_spef" FLAT_CORNER=SS \
    timeout 600 sta -no_splash -threads 4 -exit scripts/scan_en_window.tcl > "$scratch/missing_spef.log" 2>&1
expect_fail missing_spef "^FAIL scan_en window shift SS: top SPEF .*missing.spef is missing" \
    "$scratch/missing_spef.log" $?

# ----------------------------------------------------------------------------
# scan_en falling at the phase-3 edge
# ----------------------------------------------------------------------------
SCAN_EN_EARLY_PS=0 CHECK_REPORT_DIR="$scratch/early" FLAT_CORNER=SS \
    timeout 3600 sta -no_splash -threads 4 -exit scripts/scan_en_window.tcl > "$scratch/early.log" 2>&1
expect_fail early "^FAIL scan_en window SS .* hold +-[0-9.]+ ps" "$scratch/early.log" $?

exit $failed
