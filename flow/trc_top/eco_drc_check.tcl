# ============================================================================
# eco_drc_check.tcl  The router's check after the ECO route's repair
# ============================================================================
# Step before (ECO_DRC_CHECK_STEP=before), ahead of the repair
# (eco_drc.tcl): the router's own check reads a box around each of the
# ECO route's markers on the ECO route's database. It runs in a session of
# its own, since the router reads a design once a session and the repair's
# detailed route must read the design as repaired. The step after, the
# default, reads the repaired database afresh and checks the same boxes
# again. It fails unless
#   - every marker of the ECO route was seen in the check before repair
#     (else this check could not see it either),
#   - none of them is left, and
#   - every marker left in those boxes was there before repair too.
# The last rule is needed because the router's check reads a few
# min-width and end-of-line markers on M3 in a database read back from
# disk that the router itself did not report at the end of its route
# (three in one box of the route of build A, which passed sign-off's
# DRC); they are listed, not counted as repaired or new.
# Only then is the database written as the stage's result, with its
# parasitics and reports.

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/eco_markers.tcl

set step       [expr {[info exists ::env(ECO_DRC_CHECK_STEP)] ? $::env(ECO_DRC_CHECK_STEP) : "after"}]
set source     6_6_eco_drc_repaired
set result     6_6_eco_drc
set drc_report [expr {[info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : "$report_dir/eco_route_drc.rpt"}]
set corners    {SS FF}

if {$step eq "before"} {
    set source [expr {[info exists ::env(ECO_DRC_SOURCE)] ? $::env(ECO_DRC_SOURCE) : "6_5_eco_route"}]
    read_db $stage_dir/$source.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set markers [read_markers $drc_report]
    set before [check_marker_boxes $markers $report_dir/eco_drc_check_before.rpt]
    puts "ECO DRC check: the router's check reads $before violations around [llength $markers] markers before repair"
    exit 0
} elseif {$step ne "after"} {
    error "ECO DRC check: unknown step $step"
}

load_stage_corners $stage_dir/$source.odb $corners
set clock_tree_built 1
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set markers [read_markers $drc_report]
set count   [llength $markers]
set report  [open $report_dir/eco_drc_check.txt w]
puts $report "ECO route markers: $count"

if {$count} {
    set before [read_marker_boxes $report_dir/eco_drc_check_before.rpt $count]
    check_marker_boxes $markers $report_dir/eco_drc_check_after.rpt
    set after [read_marker_boxes $report_dir/eco_drc_check_after.rpt $count]

    set before_keys [lsort -unique [lmap marker $before {marker_key $marker}]]
    set after_keys  [lsort -unique [lmap marker $after {marker_key $marker}]]
    set failures 0
    foreach marker $markers {
        set key [marker_key $marker]
        if {$key ni $before_keys} {
            puts $report "FAIL not seen before repair: $key"
            incr failures
        } elseif {$key in $after_keys} {
            puts $report "FAIL left after repair: $key"
            incr failures
        } else {
            puts $report "repaired: $key"
        }
    }
    set route_keys [lmap marker $markers {marker_key $marker}]
    foreach key $after_keys {
        if {$key in $route_keys} continue
        if {$key in $before_keys} {
            puts $report "there before repair too, not reported by the router: $key"
        } else {
            puts $report "FAIL new after repair: $key"
            incr failures
        }
    }
    puts $report "failures: $failures"
    close $report
    if {$failures} {
        error "ECO DRC check: $failures failures, see $report_dir/eco_drc_check.txt"
    }
} else {
    puts $report "failures: 0"
    close $report
}
puts "ECO DRC check: passed on $count markers"
write_db $stage_dir/$result.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Extraction last, since it drops the router's patches in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$result.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/$result.spef
}
report_top_figures $report_dir/eco_route.txt
report_top_timing $report_dir/eco_route_timing.txt
report_top_corners $report_dir/eco_route_corners.txt
report_top_clock $report_dir/eco_route_clock.txt
