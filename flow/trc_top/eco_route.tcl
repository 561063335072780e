# ============================================================================
# eco_route.tcl  Detailed route of every ECO pass on the top
# ============================================================================
# The router builds every signal wire again from the recover pass's global
# route. Routing only the changed nets and their row neighbours stopped
# twice, once on a register pin with no access point (DRT-1231) on a net
# that the ECO had not changed, and once in the retry of the same session
# (DRT-0206); see run record top_closure. A whole route from the guides
# runs in a session of its own and takes as long as the route stage.

source $::env(FLOW_DIR)/trc_top/top.tcl

set source 6_4_eco_recover
set result 6_5_eco_route
set corners {SS FF}

load_stage_corners $stage_dir/$source.odb $corners
set clock_tree_built 1
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO route: wires cleared on $cleared nets"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_thread_count 8
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_layer-$top_max_layer
detailed_route \
    -output_drc           $report_dir/eco_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
set_thread_count $threads

set violations 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
    set channel [open $report_dir/eco_route_drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
puts "router violations after the ECO route: $violations"
if {$violations > 0} {
    write_db $stage_dir/${result}_violations.odb
    error "the ECO route left $violations violations, see $report_dir/eco_route_drc.rpt"
}
write_db $stage_dir/$result.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Extraction last, since it drops the router's patches in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$result.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/$result.spef
}
report_top_figures $report_dir/eco_route.txt
report_top_timing $report_dir/eco_route_timing.txt
report_top_corners $report_dir/eco_route_corners.txt
report_top_clock $report_dir/eco_route_clock.txt
