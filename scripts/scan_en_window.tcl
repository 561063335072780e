# ============================================================================
# scan_en_window.tcl  The scan_en fall window of the shift mode, flat
# ============================================================================
# Run from the repository root with sta, one corner a session. The design is
# loaded as for flat timing in the shift mode, with the top's constraints,
# which let scan_en fall 0.5 to 1.0 ns after a scan_clk edge (Integration
# Notes, section 5). The top's shift mode holds scan_en at 1 on the lane
# pins, because the lane views time it against clk_core alone; here the
# lanes are flat, so that hold is lifted and scan_en is timed from the port
# to every scan enable inside the lanes as well as in the top.
#
# Judged: hold from scan_en to every endpoint it reaches (the scan enables
# and the logic that scan_en holds), per lane and for the top, and hold and
# setup from scan_en to the four phase gate enables. Reported without a
# verdict: setup from scan_en to the registers, which the closed phase
# gates leave without a clock edge after the fall, and the setup and hold
# of the gate enables from the stagger control's gate_state.

set check              "scan_en window"
set default_report_dir build/checks/scan_en_window
set flat_load_only     1
set ::env(FLAT_MODE)   shift
if {![info exists ::env(FLAT_CORNER)] || $::env(FLAT_CORNER) eq ""} {
    set ::env(FLAT_CORNER) SS
}
source scripts/flat_timing.tcl

if {$development} {
    fail "$check $corner: the window is judged on the routed top only"
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# The constraints leave the window's reference in scan_en_window. An early
# bound given in SCAN_EN_EARLY_PS replaces theirs, to see the check fail.
if {![info exists scan_en_window]} {
    fail "$check $corner: $top_sdc gives no scan_en_window"
}
set scan_en_port [get_ports scan_en]
set early_override [input SCAN_EN_EARLY_PS ""]
if {$early_override ne ""} {
    if {![string is double -strict $early_override]} {
        fail "$check $corner: SCAN_EN_EARLY_PS '$early_override' is not a number"
    }
    set_input_delay {*}$scan_en_window -min $early_override $scan_en_port
    warn "early bound of the window set to $early_override ps by SCAN_EN_EARLY_PS"
}

set lane_pins [get_pins [lmap lane $lane_instances {string cat $lane /scan_en}]]
if {[llength $lane_pins] != 8} {
    fail "$check $corner: [llength $lane_pins] lane scan_en pins, expected 8"
}
unset_case_analysis $lane_pins

# ----------------------------------------------------------------------------
# Phase gates
# ----------------------------------------------------------------------------
set gate_enables {}
for {set phase 0} {$phase < 4} {incr phase} {
    set pin [get_pins -hierarchical "*u_phase_gate$phase*/ENA"]
    if {[llength $pin] != 1} {
        fail "$check $corner: [llength $pin] enable pins of phase gate $phase, expected 1"
    }
    dict set gate_enables $phase $pin
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
sta::worst_slack_cmd max

# Worst slack of the paths given by the arguments over every path group
# (one group for each capturing clock), in ps, or "none"
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set rows {}
set failed 0

proc row {name side value judged} {
    global rows failed
    if {$judged && $value eq "none"} {
        lappend rows [list $name $side $value FAIL]
        incr failed
        return
    }
    set verdict [expr {!$judged ? "-" : ($value < 0 ? "FAIL" : "PASS")}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    lappend rows [list $name $side $value $verdict]
}

# Hold at every endpoint behind each lane pin, and in the top
foreach lane $lane_instances {
    row "scan_en to $lane" hold [worst -from $scan_en_port -through [get_pins $lane/scan_en] -path_delay min] 1
}
set top_endpoints {}
foreach pin [all_registers -data_pins] {
    if {[lsearch -exact $lane_instances [lindex [split [get_full_name $pin] /] 0]] < 0} {
        lappend top_endpoints $pin
    }
}
row "scan_en to top registers" hold [worst -from $scan_en_port -to $top_endpoints -path_delay min] 1
row "scan_en, any endpoint" hold [worst -from $scan_en_port -path_delay min] 1

# The phase gates close on the fall: hold after the phase-3 edge, setup
# ahead of the next phase-0 edge
dict for {phase pin} $gate_enables {
    row "scan_en to phase gate $phase" hold [worst -from $scan_en_port -to $pin -path_delay min] 1
    row "scan_en to phase gate $phase" setup [worst -from $scan_en_port -to $pin -path_delay max] 1
}

# Reported only
row "scan_en to registers" setup [worst -from $scan_en_port -to [all_registers -data_pins] -path_delay max] 0
set gate_state [get_pins -hierarchical "*gate_state*/CLK"]
if {[llength $gate_state] != 1} {
    fail "$check $corner: [llength $gate_state] gate_state register clock pins, expected 1"
}
set gate_pins [dict values $gate_enables]
row "gate_state to the gate enables" setup [worst -from $gate_state -to $gate_pins -path_delay max] 0
row "gate_state to the gate enables" hold [worst -from $gate_state -to $gate_pins -path_delay min] 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set run_name scan_en_window_$corner
set paths_file $report_dir/${run_name}_paths.txt
sta::redirect_file_begin $paths_file
puts "scan_en window, shift mode, corner $corner, lane scan_en pins timed"
puts "Top netlist $top_netlist, top SPEF $top_spef"
puts "Lane netlist $lane_netlist, lane SPEF $lane_spef"
foreach message $warnings {
    puts "WARN $message"
}
puts ""
report_checks -from $scan_en_port -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -from $scan_en_port -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
foreach phase {0 3} {
    report_checks -from $scan_en_port -to [dict get $gate_enables $phase] -path_delay [expr {$phase ? "min" : "max"}] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

set summary_file $report_dir/${run_name}.txt
set channel [open $summary_file w]
puts $channel [format "%-36s %-6s %-6s %10s  %s" check corner side slack_ps verdict]
foreach item $rows {
    lassign $item name side value verdict
    set shown [expr {$value eq "none" ? "none" : [format %.1f $value]}]
    puts $channel [format "%-36s %-6s %-6s %10s  %s" $name $corner $side $shown $verdict]
    if {$verdict ne "-"} {
        puts [format "%s scan_en window %-2s %-36s %-5s %8s ps" $verdict $corner $name $side $shown]
    } else {
        puts [format "INFO scan_en window %-2s %-36s %-5s %8s ps (not judged)" $corner $name $side $shown]
    }
}
foreach message $warnings {
    puts $channel "WARN $message"
}
close $channel
puts "summary: $summary_file"
puts "paths: $paths_file"

if {$failed} {
    exit 1
}
