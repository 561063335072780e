# ============================================================================
# final.tcl  Top fill, final views and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

# The slew ECO unless make names another source
# (TOP_FINAL_SOURCE in flow/trc_top.mk)
set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_10_eco_slew"}]
load_stage_corners $stage_dir/$final_source.odb {SS FF}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: they carry nothing but the M1 rails, so they cannot
# break spacing to the routed wires as decap cells can. Each gap takes the
# flavor of its neighbors' implant.
set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER[vt_suffix $vt] FILLERxp5[vt_suffix $vt]
}
# The clock root's rows (floorplan.tcl) stay blocked around the root
# buffer through the ECO stages. Their blockages go before the fill, since
# the filler keeps out of them, and the root buffer's n-well then reaches
# no tap (sign-off's well check on the root rebuild's final: one n-well
# without a tap at 362.664, 223.2225 um).
set root_boxes {}
foreach row [[ord::get_db_block] getRows] {
    if {[string match *_root [$row getName]]} {
        lappend root_boxes [$row getBBox]
    }
}
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    foreach row_box $root_boxes {
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
            && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            odb::dbBlockage_destroy $blockage
            incr lifted
            break
        }
    }
}
puts "clock root rows: [llength $root_boxes], blockages lifted for the fill: $lifted"
filler_placement $fillers

# global_connect skips dont_touch cells (ODB-0383), and the stagger muxes'
# regional copies, created dont_touch by the tree stage, would keep their
# supply pins on no net (17 of them on the build of f5ea9dc). The mark is
# lifted while the supplies are connected, and every supply pin is then
# required to be on a net.
set kept_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_insts $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept_insts {
    $inst setDoNotTouch 1
}
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unpowered [$inst getName]/[[$term getMTerm] getName]
        }
    }
}
if {[llength $unpowered]} {
    error "[llength $unpowered] supply pins on no net, first [lrange $unpowered 0 4]"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches from the database.
write_db      $stage_dir/6_final.odb
write_def     $stage_dir/6_final.def
write_verilog -remove_cells $fillers $stage_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners.
set clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $stage_dir/6_final.spef
}
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_func.sdc

report_top_figures $report_dir/final.txt
report_top_timing $report_dir/final_timing.txt
report_top_corners $report_dir/final_corners.txt
report_top_clock $report_dir/final_clock.txt
