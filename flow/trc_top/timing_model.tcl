# ============================================================================
# timing_model.tcl  Top Liberty view at one corner
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)

load_stage $stage_dir/6_final.odb $corner
set clock_tree_built 1
read_spef $stage_dir/6_final.spef
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_func.sdc

# The inputs are driven ideally here, because write_timing_model would add
# the SDC's driving cell to every arc of the view.
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib
