# ============================================================================
# place.tcl  Lane electrical repair, legalization and placed timing
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage $stage_dir/4_1_global_place.odb SS
read_lane_sdc constraints/trc_lane_flow.sdc
set_flow_rc

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_lane_macros

estimate_parasitics -placement
report_lane_figures $report_dir/place_repair_design.txt
report_lane_timing $report_dir/place_repair_design_timing.txt

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Sizing, buffering and moves to SLVT on the critical paths, held below 28%
# of the cells by the share check
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_lane_figures $report_dir/place.txt
report_lane_timing $report_dir/place_timing.txt
check_slvt_share

write_db $stage_dir/4_place.odb
