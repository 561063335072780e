# ============================================================================
# abstract.tcl  Lane abstract LEF for the top
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage $stage_dir/6_final.odb SS
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
