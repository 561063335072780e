# ============================================================================
# place.tcl  Placement of the top's cells in the channels
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

load_stage $stage_dir/3_pdn.odb SS
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc

# The wrappers' clock gates and clock muxes keep their cells and sizes
foreach inst [get_cells -hierarchical {*u_gate *u_select *u_select_invert}] {
    set_dont_touch $inst
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer beside its pin. The test controls are
# held by case analysis in this mode, which buffer_ports skips.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx2[vt_suffix $vt_logic] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The channels are mostly empty, so the target density keeps each unit's
# cells together instead of spreading them along the whole spine.
global_placement -density 0.55 -timing_driven
write_db $stage_dir/4_1_global_place.odb

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Each tie cell drives only nearby pins, since one tie net spanned the die
# from lane 7 to lane 0 with a 9 ns slew
repair_tie_fanout -separation 5 $tie_low_cell/L
repair_tie_fanout -separation 5 $tie_high_cell/H
estimate_parasitics -placement
repair_design
detailed_placement
write_db $stage_dir/4_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_setup_ends.txt
report_worst_slack -max -digits 1
report_tns -digits 1
sta::redirect_file_begin $report_dir/place_cell_usage.txt
report_cell_usage
sta::redirect_file_end
report_top_figures $report_dir/place_figures.txt

# Legality last, so that a failure leaves the database and reports to inspect
check_placement -verbose
