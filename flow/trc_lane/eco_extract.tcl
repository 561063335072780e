# ============================================================================
# eco_extract.tcl  Lane parasitics of the routed database for the ECO
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO reads the SPEF.
load_stage_corners $stage_dir/6_2_route.odb {SS FF}
set clock_tree_built 1
read_lane_sdc constraints/trc_lane_flow.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_2_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $stage_dir/6_2_route.spef
}

report_lane_figures $report_dir/route.txt
report_lane_timing $report_dir/route_timing.txt
report_lane_corners $report_dir/route_corners.txt
