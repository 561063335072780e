# ============================================================================
# global_route.tcl  Top global routing on M2 to M7
# ============================================================================
# The stage routes and reports; it does not repair. Repair with the router
# working incrementally did not finish its first pass over the design rules
# in 15 minutes, since every change reroutes beside the few gcells still
# over capacity (run record top_global_route). Setup and hold are repaired
# on the extracted parasitics of the routed database instead (eco.tcl).

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

load_stage_corners $stage_dir/5_cts.odb {SS FF}
set clock_tree_built 1
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# M1 serves pin access only. The vertical layers keep a quarter of their
# tracks in reserve for the detailed router, as the platform does, and the
# horizontal ones less (routing.tcl).
set_top_global_routing
set_top_horizontal_reserve
set_top_clock_layers
set congestion_file $report_dir/global_route_congestion.rpt
file delete $congestion_file
global_route -congestion_iterations 20 -congestion_report_file $congestion_file -allow_congestion -verbose

# Each congestion iteration takes one to two minutes here, so the stage
# runs 20. It stops on more than 10 overflowing gcells, with the
# congestion report for the markers. Up to 10, each one track over in
# the spine's centre in the probes, are left to the detailed router,
# and their count is written to the report.
set overflowing 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr overflowing
        }
    }
    close $channel
}
set figures [open $report_dir/global_route_overflow.txt w]
puts $figures "overflowing_gcells $overflowing"
close $figures
puts "overflowing gcells after global routing: $overflowing"
if {$overflowing > 10} {
    write_db $stage_dir/6_1_global_route_congested.odb
    error "global routing leaves $overflowing overflowing gcells, see $congestion_file"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_top_figures $report_dir/global_route.txt
report_top_timing $report_dir/global_route_timing.txt
report_top_corners $report_dir/global_route_corners.txt
report_top_clock $report_dir/global_route_clock.txt

write_db $stage_dir/6_1_global_route.odb
