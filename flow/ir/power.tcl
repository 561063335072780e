# ============================================================================
# power.tcl  Instance power of one level under one workload
# ============================================================================

set level      $::env(IR_LEVEL)
set workload   $::env(IR_WORKLOAD)
set output_dir $::env(IR_OUTPUT)
if {$level eq "top"} {
    source $::env(FLOW_DIR)/trc_top/top.tcl
} else {
    source $::env(FLOW_DIR)/common.tcl
}
set_thread_count $threads
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The lane comes from its final database or DEF with its extracted
# parasitics. The top's wires are estimated from placement until it has a
# routed database with parasitics.
set database $::env(IR_DATABASE)
set mode     [expr {$workload eq "dense" ? "func" : "shift"}]
if {$level eq "lane"} {
    foreach lib $liberty(SS) {
        read_liberty $lib
    }
    if {[file extension $database] eq ".def"} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $database
    } else {
        read_db $database
    }
    read_spef $::env(IR_SPEF)
    source constraints/trc_lane_$mode.sdc
    set cells [get_cells *]
} else {
    load_stage $database SS
    if {$::env(IR_SPEF) ne ""} {
        read_spef $::env(IR_SPEF)
    } else {
        set_flow_rc
        estimate_parasitics -placement
    }
    read_top_sdc constraints/trc_top_$mode.sdc
    set cells [get_cells -filter "ref_name != trc_lane"]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Every pin of every cell takes its toggle count and high time from a
# gate-level run of the workload: the bench's workload for the dense
# pattern, or random-fill shift with every clock gate forced on. Each lane
# instance has its own activity in either run.
proc annotate {scope} {
    sta::redirect_string_begin
    read_saif -scope $scope $::env(IR_SAIF)
    set message [sta::redirect_string_end]
    puts $message
    if {![regexp {Annotated (\d+) pin activities} $message -> count] || $count == 0} {
        error "no pin activity found under $scope in $::env(IR_SAIF)"
    }
}

proc write_power {cells file} {
    report_power -instances $cells -digits 9 > $file
    report_power > [file rootname $file].total
}

set scope $::env(IR_SAIF_SCOPE)
if {$level eq "lane"} {
    for {set lane 0} {$lane < 8} {incr lane} {
        annotate $scope/u_lane$lane
        write_power $cells $output_dir/u_lane$lane.txt
    }
} else {
    annotate $scope
    write_power $cells $output_dir/top.txt
}
