# ============================================================================
# place_scan.tcl  Placed timing with scan flops swapped in
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage $stage_dir/4_place.odb SS
read_lane_sdc constraints/trc_lane_func.sdc
set_flow_rc

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Each DFFHQNx* becomes the SDFHx* of its drive and flavor, in place. Until
# the chains are stitched, SI takes the flop's own QN, which loads QN as the
# next chain link will, and SE joins the scan_en port. The functional mode's
# constraints hold scan_en low, as sign-off times that mode.
set block      [ord::get_db_block]
set database   [ord::get_db]
set scan_net   [[$block findBTerm scan_en] getNet]
set flops      {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set scan_master [$database findMaster [regsub {^DFFHQN} $master SDFH]]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    [$scan_flop findITerm SE] connect $scan_net
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus PLACED
}
global_connect
puts "scan flops swapped: [llength $flops]"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_lane_figures $report_dir/place_scan.txt
report_lane_timing $report_dir/place_scan_timing.txt

# What setup repair recovers of the scan flops' cost
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_lane_figures $report_dir/place_scan_repaired.txt
report_lane_timing $report_dir/place_scan_repaired_timing.txt

write_db $stage_dir/4_place_scan.odb
