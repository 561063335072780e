# ============================================================================
# mode_sdc.tcl  Top constraints of one mode, resolved for hand-off
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

# The port budgets are placed against the routed top's mean clock arrival,
# so the mode's SDC is read on the final database and its parasitics and
# written out with every value resolved.
set mode $::env(VIEW_MODE)
load_stage $stage_dir/6_final.odb SS
set clock_tree_built 1
read_spef $stage_dir/6_final.spef
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_$mode.sdc

file mkdir $stage_dir/views
write_sdc -digits 4 $stage_dir/views/${design}_$mode.sdc
