# ============================================================================
# timing_model.tcl  Lane Liberty view at one corner
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output. The SDC leaves the input driver out here.
set corner $::env(VIEW_CORNER)
set ::lane_timing_view 1

# The view is written from the final database and its extracted parasitics,
# so that its clock arcs carry the routed lane's insertion delay.
load_stage $stage_dir/6_final.odb $corner
set clock_tree_built 1
read_lane_sdc constraints/trc_lane_flow.sdc
read_spef $stage_dir/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib
