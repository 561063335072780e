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
# Every switching port gets a buffer. The test controls are held by case
# analysis in this mode, which buffer_ports skips, so they get theirs by
# insert_buffer.
#
# Ports on the north and south edges stand over lanes, where no cell can be
# placed. Left to the placer, such a port's buffer ended up at the mouth of
# the nearest gap, and its net ran along the die edge in the strip above
# the lanes' obstructions, which overflowed for the coverage ports (run
# record top_global_route); without a buffer, sign-off counted 130 ports
# that meet logic directly (record top_eco_route). Each such buffer now
# stands at its lane's spine edge, at the port's x, where the net's loads
# are, and stays there through global placement: the port's net drops
# straight across the lane on M7 to it.
set block [ord::get_db_block]
set die_box [$block getDieArea]
set middle [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set over_lane {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > [$die_box yMin] && [$box yMax] < [$die_box yMax]} continue
    foreach lane [lane_instances] {
        set span [$lane getBBox]
        if {[$box xMin] >= [$span xMin] && [$box xMax] <= [$span xMax]} {
            lappend over_lane [list $bterm $span]
            break
        }
    }
}
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx2[vt_suffix $vt_logic] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
# A port that buffer_ports passes over (a clock, or one with no load) keeps
# its net as it is, and is named.
set held {}
set passed {}
foreach entry $over_lane {
    lassign $entry bterm span
    set net [$bterm getNet]
    set terms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $terms] != 1 || ![string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        lappend passed [$bterm getName]
        continue
    }
    set buffer [[lindex $terms 0] getInst]
    set box [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    if {[$span yMax] < $middle} {
        set y [$span yMax]
    } else {
        set y [expr {[$span yMin] - [[$buffer getMaster] getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend held $buffer
}
puts "ports over lanes: [llength $over_lane]; buffers held at the lanes' spine edges: [llength $held]; passed over: [llength $passed] $passed"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The channels are mostly empty, so the target density keeps each unit's
# cells together instead of spreading them along the whole spine. The
# spine between lanes 1 and 6 overflowed in global routing where the
# coverage FIFOs of four lanes met, so the placer also spreads cells by
# its routing estimate, and the density is 0.45: at 0.55 that part of the
# spine still overflowed after 20 congestion iterations (run record
# top_global_route).
global_placement -density 0.45 -timing_driven -routability_driven
foreach buffer $held {
    $buffer setPlacementStatus PLACED
}
write_db $stage_dir/4_1_global_place.odb

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Each tie cell drives only nearby pins, since one tie net spanned the die
# from lane 7 to lane 0 with a 9 ns slew. The wrappers' cells are let go
# for this: repair_tie_fanout passes over pins of dont_touch cells, and the
# four shift phase gates' test enables then shared one tie cell 270 um
# away, at a 0.53 ns slew (run record top_closure).
set wrapper_cells [get_cells -hierarchical {*u_gate *u_select *u_select_invert}]
unset_dont_touch $wrapper_cells
repair_tie_fanout -separation 5 $tie_low_cell/L
repair_tie_fanout -separation 5 $tie_high_cell/H
set_dont_touch $wrapper_cells
estimate_parasitics -placement
repair_design
# The global placer leaves some port buffers in the cell-free outer ends of
# the gaps, up to 60 um from a legal row, beyond the legalizer's default
# reach
detailed_placement -max_displacement {500 150}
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
