# ============================================================================
# clock_insertion.tcl  Flat clk_core insertion delay and skew budget
# ============================================================================
# Run from the repository root with sta. The design is loaded as for flat
# timing, in func at SS with sign-off's 5% late derate.

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit_ps   595.0
set skew_limit_ps        100.0
set trunk_budget_ps      294.0
set lane_budget_ps       268.0
set lane_skew_budget_ps   50.0
set pin_mismatch_ps       20.0
set top_offset_ps         30.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set check              "clock insertion"
set default_report_dir build/checks/clock_insertion
set flat_load_only     1
set ::env(FLAT_MODE)   func
set ::env(FLAT_CORNER) SS
source scripts/flat_timing.tcl

set clock_name clk_core
if {![llength [get_clocks -quiet $clock_name]]} {
    fail "$check: no clock $clock_name in $top_sdc"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival of a pin's given edge of clk_core, in ps, or "" when
# clk_core does not reach it
proc late_arrival {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        lassign $key clock corner transition
        if {$clock eq $::clock_name && $transition eq $edge} {
            return [expr {$time * 1e12}]
        }
    }
    return ""
}

sta::worst_slack_cmd max

# Flop and SRAM clock pins; clock gates drive a clock and are no sinks
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    if {[lsearch -exact $lane_instances $level] < 0} {
        set level top
    }
    set time [late_arrival $pin $edge]
    if {$time eq ""} {
        if {$level ne "top"} {
            dict lappend unclocked $level $name
        }
        continue
    }
    dict lappend sinks $level $time
}

# The top's registers of clk_link and scan_clk are not clk_core sinks, but
# every lane register must be.
dict for {lane names} $unclocked {
    puts "$lane: [llength $names] sinks without $clock_name, first [lindex $names 0]"
}
if {[dict size $unclocked]} {
    fail "$check: lane sinks without $clock_name in [join [dict keys $unclocked] {, }]"
}
foreach level [concat $lane_instances top] {
    if {![dict exists $sinks $level]} {
        fail "$check: $clock_name reaches no flop or SRAM in $level"
    }
}

# Each lane pin's arrival is taken at the cells that its clk_core net feeds
set pin_arrivals {}
foreach lane $lane_instances {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $lane/clk_core] -filter "direction == input"]
    set times {}
    foreach load $loads {
        if {![$load is_leaf]} continue
        set time [late_arrival $load rise]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        fail "$check: $clock_name does not reach the cells behind $lane/clk_core"
    }
    dict set pin_arrivals $lane [tcl::mathfunc::max {*}$times]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set all_times {}
set lane_times {}
dict for {level times} $sinks {
    lappend all_times {*}$times
    if {$level ne "top"} {
        lappend lane_times {*}$times
    }
}
set insertion   [tcl::mathfunc::max {*}$all_times]
set skew        [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
set lane_mean   [mean $lane_times]
set pin_values  [dict values $pin_arrivals]
set trunk       [tcl::mathfunc::max {*}$pin_values]
set mismatch    [expr {$trunk - [tcl::mathfunc::min {*}$pin_values]}]
set top_times   [dict get $sinks top]
set top_offset  [expr {max([tcl::mathfunc::max {*}$top_times] - $lane_mean, $lane_mean - [tcl::mathfunc::min {*}$top_times])}]

set lane_share 0.0
set lane_skew  0.0
set rows {}
foreach lane $lane_instances {
    set times [dict get $sinks $lane]
    set pin   [dict get $pin_arrivals $lane]
    set late  [tcl::mathfunc::max {*}$times]
    set early [tcl::mathfunc::min {*}$times]
    set lane_share [expr {max($lane_share, $late - $pin)}]
    set lane_skew  [expr {max($lane_skew, $late - $early)}]
    lappend rows [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $lane [llength $times] \
        $pin $early [mean $times] $late [expr {$late - $early}] [expr {$late - $pin}]]
}
set early [tcl::mathfunc::min {*}$top_times]
set late  [tcl::mathfunc::max {*}$top_times]
lappend rows [format "%-8s %6d %8s %8.1f %8.1f %8.1f %8.1f %8s" top [llength $top_times] \
    - $early [mean $top_times] $late [expr {$late - $early}] -]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set note [expr {$development ? " (development: [expr {$ideal_top_clocks ? "ideal top clocks, " : ""}]no top SPEF)" : ""}]
set lines {}
lappend lines "Late arrival of $clock_name from its port, func at SS with the 5% late derate, in ps"
lappend lines "Top netlist $top_netlist, top SPEF [expr {$development ? "none" : $top_spef}]"
lappend lines "Lane netlist $lane_netlist, lane SPEF $lane_spef"
foreach message $warnings {
    lappend lines "WARN $message"
}
lappend lines ""
lappend lines [format "%-8s %6s %8s %8s %8s %8s %8s %8s" level sinks pin earliest mean latest skew share]
lappend lines {*}$rows
lappend lines ""
lappend lines [format "%-44s %8s %8s" figure value limit]

set failed 0
proc figure {name value limit binding} {
    upvar lines lines
    lappend lines [format "%-44s %8.1f %8.1f" $name $value $limit]
    if {$value <= $limit} {
        set verdict PASS
    } elseif {$binding} {
        set verdict FAIL
        incr ::failed
    } else {
        set verdict WARN
    }
    puts [format "%s clock insertion %-44s %8.1f ps against %6.1f ps%s" $verdict $name $value $limit $::note]
}

figure "insertion delay, port to any sink"        $insertion  $insertion_limit_ps  1
figure "skew between any two sinks"               $skew       $skew_limit_ps       1
figure "top trunk, port to a lane pin"            $trunk      $trunk_budget_ps     0
figure "lane, pin to a sink"                      $lane_share $lane_budget_ps      0
figure "skew inside a lane"                       $lane_skew  $lane_skew_budget_ps 0
figure "mismatch between lane pins"               $mismatch   $pin_mismatch_ps     0
figure "top registers against the mean lane sink" $top_offset $top_offset_ps       0

file mkdir $report_dir
set report_file $report_dir/clock_insertion.txt
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "report: $report_file"

if {$failed} {
    exit 1
}
