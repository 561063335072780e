# ============================================================================
# abstract.tcl  Top abstract LEF for the chip
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

load_stage $stage_dir/6_final.odb SS
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
