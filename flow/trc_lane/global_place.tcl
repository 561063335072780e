# ============================================================================
# global_place.tcl  Lane global placement with the flow's checks
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage $stage_dir/3_pdn.odb SS
read_lane_sdc constraints/trc_lane_flow.sdc
set_flow_rc

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_lane_constraints
check_lane_macros
check_lane_supplies

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer beside its pin, which repair keeps
# because every repair_timing runs with -skip_buffer_removal. The shift clock
# enters the stagger mux unbuffered, as the core clock does, and shift_select,
# held by case analysis here, gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2[vt_suffix $vt_logic]
insert_buffer -net shift_select -buffer_cell BUFx2[vt_suffix $vt_logic] \
    -buffer_name shift_select_buffer -net_name shift_select_buffered

set block      [ord::get_db_block]
set shift_port [$block findBTerm clk_shift]
foreach term [[$shift_port getNet] getITerms] {
    set buffer [$term getInst]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
            $load disconnect
            $load connect [$shift_port getNet]
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The cells take about a third of the free core, so a target density of 0.55
# keeps the solver's clusters tight without crowding the SRAM pin edges.
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_lane_figures $report_dir/global_place.txt
write_db $stage_dir/4_1_global_place.odb
