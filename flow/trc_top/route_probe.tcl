# ============================================================================
# route_probe.tcl  Short global route of a top database for congestion
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

# Two congestion iterations show where the router overflows within minutes,
# where the full stage takes most of an hour
load_stage $::env(PROBE_DB) SS
set_top_global_routing
set_top_horizontal_reserve
set_top_clock_layers

set lanes [open $report_dir/route_probe_lanes.txt w]
foreach lane [lane_instances] {
    set box [$lane getBBox]
    puts $lanes [format "%s %.3f %.3f %.3f %.3f" [$lane getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $lanes

global_route -congestion_iterations 2 -allow_congestion -verbose \
    -congestion_report_file $report_dir/route_probe_congestion.rpt
