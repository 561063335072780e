# ============================================================================
# global_route.tcl  Lane global routing on M2 to M6 with repair
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage_corners $stage_dir/5_cts.odb {SS FF}
set clock_tree_built 1
read_lane_sdc constraints/trc_lane_flow.sdc
set_flow_rc

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# M1 serves pin access only. Every layer keeps a quarter of its tracks in
# reserve for the detailed router, as the platform does.
set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_min_layer-$lane_max_layer
set_global_routing_layer_adjustment $lane_min_layer-$lane_max_layer 0.25
set congestion_file $report_dir/global_route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_file -allow_congestion -verbose

# The stage stops on any overflow, with the congestion report for the markers
if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
    write_db $stage_dir/6_1_global_route_congested.odb
    error "global routing overflows, see $congestion_file"
}

estimate_parasitics -global_routing
report_lane_figures $report_dir/global_route_unrepaired.txt
report_lane_corners $report_dir/global_route_unrepaired_corners.txt

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# Hold keeps 10 ps here: the routed lane lost 7 ps of FF hold at the SRAM
# data pins between global route and extraction.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_utilization 70 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_lane_figures $report_dir/global_route.txt
report_lane_timing $report_dir/global_route_timing.txt
report_lane_corners $report_dir/global_route_corners.txt
report_lane_clock $report_dir/global_route_clock.txt
check_slvt_share

write_db $stage_dir/6_1_global_route.odb
