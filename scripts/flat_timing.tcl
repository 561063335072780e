# ============================================================================
# flat_timing.tcl  Flat setup and hold of top and lanes
# ============================================================================
# Run from the repository root with sta, one mode and one corner a session.

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc warn {message} {
    puts "WARN $message"
    lappend ::warnings $message
}

set warnings {}

# The insertion check loads the design through this file under its own name
if {![info exists check]} {
    set check "flat timing"
    set default_report_dir build/checks/flat_timing
}

if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
    fail "$check: FLOW_HOME does not name the flow with the ASAP7 platform"
}
source flow/common.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set mode         [input FLAT_MODE        func]
set corner       [input FLAT_CORNER      SS]
set top_netlist  [input TOP_NETLIST      build/trc_top/6_final.v]
set top_spef     [input TOP_SPEF         build/trc_top/6_final.spef]
set lane_netlist [input LANE_NETLIST     build/trc_lane/6_final.v]
set lane_spef    [input LANE_SPEF        build/trc_lane/6_final.spef]
set report_dir   [input CHECK_REPORT_DIR $default_report_dir]
set top_sdc      constraints/trc_top_$mode.sdc

if {$mode ni {func capture shift}} {
    fail "$check: unknown mode '$mode', expected func, capture or shift"
}
if {$corner ni {SS FF}} {
    fail "$check: unknown corner '$corner', expected SS or FF"
}
foreach file [list $top_netlist $lane_netlist $lane_spef $top_sdc {*}$liberty($corner)] {
    if {![file readable $file]} {
        fail "$check $mode $corner: missing input $file"
    }
}

# A run without the top's parasitics times the top's wires as zero, so it
# is allowed only on request and is marked on every result line.
set development [expr {![file readable $top_spef]}]
if {$development} {
    if {[input ALLOW_NO_TOP_SPEF 0] ne "1"} {
        fail "$check $mode $corner: top SPEF $top_spef is missing (ALLOW_NO_TOP_SPEF=1 for a development run)"
    }
    warn "DEVELOPMENT RUN: no top SPEF, the top's nets carry no parasitics"
}

# Ideal top clocks stand in for the top's tree before it is built
set ideal_top_clocks [expr {[input TOP_CLOCK_IDEAL 0] eq "1"}]
if {$ideal_top_clocks && !$development} {
    fail "$check $mode $corner: TOP_CLOCK_IDEAL=1 is for development runs without a top SPEF only"
}
if {$ideal_top_clocks} {
    warn "DEVELOPMENT RUN: top clock nets and cells are ideal, lane trees are propagated"
}

file mkdir $report_dir
set run_name flat_timing_${mode}_$corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The SRAMs' views are typical only and are read for every corner. The
# kit's Liberty warnings on output-port timing groups are left out.
suppress_msg 1212
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design trc_top

set lane_instances [lsort [lmap cell [get_cells -filter "ref_name == trc_lane" *] {get_full_name $cell}]]
if {[llength $lane_instances] != 8} {
    fail "$check $mode $corner: [llength $lane_instances] trc_lane instances in $top_netlist, expected 8"
}
foreach lane $lane_instances {
    if {![llength [get_cells -quiet $lane/*]]} {
        fail "$check $mode $corner: $lane has no cells, trc_lane is not defined by $lane_netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves both corners.
if {!$development} {
    read_spef $top_spef
}
foreach lane $lane_instances {
    read_spef -path $lane $lane_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The routed top has its tree, so port budgets count from the mean register
# arrival as in sign-off. In the flat design that mean takes in the lanes'
# registers too.
set clock_tree_built [expr {!$development}]

# OpenSTA only warns when a name in the SDC matches nothing. Here that
# warning stops the run instead.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        fail "$::check $::mode $::corner: constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
}
source $top_sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so their delays get 10% each way, as
# in the lane's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
if {[llength $sram_cells] != 3} {
    fail "$check $mode $corner: SRAM views missing, found [llength $sram_cells] of 3"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# as SE is in shift, which leaves every register behind it untimed. Such an
# enable is made a don't-care, so the gate passes both edges of its clock.
# The phase gates, whose clock pins are clock sources, stay as constrained.
suppress_msg 1521
set clock_sources [lmap pin [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $pin}]
set held_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    if {"$name/CLK" in $clock_sources} continue
    foreach enable {ENA SE} {
        set pin [get_pins $name/$enable]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held_enables $pin
        }
    }
}
if {[llength $held_enables]} {
    set_logic_dc $held_enables
}
puts "clock gate enables held at 1 and made don't-care: [llength $held_enables]"

# ----------------------------------------------------------------------------
# Ideal top clocks
# ----------------------------------------------------------------------------
# Every net and cell arc of the top's clock network, from each clock source
# to the lane pins and the top's register clock pins, is given zero delay,
# and every cell output in it a slew of 20 ps, about that of a tree's leaf
# buffer. Ports keep their driving cell's slew. The lanes' own trees below
# their pins keep their extracted delays.
set ideal_slew 20

proc idealize_top_clocks {slew} {
    set top [sta::top_instance]
    set queue {}
    foreach clock [all_clocks] {
        lappend queue {*}[get_property $clock sources]
    }
    set seen {}
    set arcs 0
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        if {[dict exists $seen $driver]} continue
        dict set seen $driver 1
        set_assigned_transition $slew $driver
        set edges [[lindex [$driver vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire"} continue
            set load [$edge to_pin]
            set_assigned_delay -net -from $driver -to $load 0
            incr arcs
            if {[[$load instance] parent] ne $top} continue
            set cell_edges [[lindex [$load vertices] 0] out_edge_iterator]
            while {[$cell_edges has_next]} {
                set cell_edge [$cell_edges next]
                if {[$cell_edge role] ne "combinational"} continue
                set output [$cell_edge to_pin]
                set_assigned_delay -cell -from $load -to $output 0
                incr arcs
                lappend queue $output
            }
            $cell_edges finish
        }
        $edges finish
    }
    return $arcs
}

if {$ideal_top_clocks} {
    puts "ideal top clock arcs: [idealize_top_clocks $ideal_slew]"
}

if {[info exists flat_load_only]} {
    return
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
# Every lane register must see its active clock edge. A lane whose clock pin
# lost its net, or a register behind a gate that passes no edge, would
# otherwise drop out of the figures below without a warning.
sta::worst_slack_cmd max
set blind {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set lane [lindex [split $name /] 0]
    if {[lsearch -exact $lane_instances $lane] < 0} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set clocked 0
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        if {[lindex $key 2] eq $edge} {
            set clocked 1
        }
    }
    if {!$clocked} {
        dict lappend blind $lane $name
    }
}
set blind_count 0
dict for {lane names} $blind {
    incr blind_count [llength $names]
    puts "$lane: [llength $names] registers without a clock edge, first [lindex $names 0]"
}
if {$blind_count} {
    fail "$check $mode $corner: $blind_count lane registers see no active clock edge"
}

# Unclocked and unconstrained items of the top's own logic belong to its
# own sign-off and are listed only. The clock gate enables made don't-care
# above keep no gating check, since the mode holds them constant.
set held_names {}
foreach pin $held_enables {
    dict set held_names [get_full_name $pin] 1
}
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
set setup_file $report_dir/${run_name}_check_setup.txt
set channel [open $setup_file w]
puts $channel $setup_report
close $channel

set lane_items 0
set top_items 0
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ } $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line unused item]} {
        fail "$check $mode $corner: unparsed check_setup line '$line'"
    }
    if {[dict exists $held_names $item]} {
        continue
    }
    if {[lsearch -exact $lane_instances [lindex [split $item /] 0]] >= 0} {
        incr lane_items
    } else {
        incr top_items
    }
}
if {$top_items} {
    puts "check_setup: $top_items items in the top's own logic, see $setup_file"
}
if {$lane_items} {
    puts [join [lrange [split $setup_report "\n"] 0 20] "\n"]
    fail "$check $mode $corner: $lane_items unclocked or unconstrained items inside the lanes, see $setup_file"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup includes recovery and clock-gating setup, hold includes removal and
# clock-gating hold.
set figures {}
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20 || $worst < -1e20} {
        fail "$check $mode $corner: no $check paths were timed"
    }
    dict set figures $check wns [sta::time_sta_ui $worst]
    dict set figures $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    dict set figures $check endpoints [sta::endpoint_violation_count $side]
}

# Paths between registers alone, which port budgets do not move
foreach {side check} {max setup min hold} {
    set slacks [lmap path [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] \
        -group_path_count 1] {get_property $path slack}]
    dict set figures $check registers [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

set paths_file $report_dir/${run_name}_paths.txt
sta::redirect_file_begin $paths_file
puts "Flat timing, mode $mode, corner $corner"
puts "Top netlist $top_netlist, top SPEF [expr {$development ? "none" : $top_spef}]"
puts "Lane netlist $lane_netlist, lane SPEF $lane_spef"
foreach message $warnings {
    puts "WARN $message"
}
puts ""
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set note [expr {$development ? " (development: [expr {$ideal_top_clocks ? "ideal top clocks, " : ""}]no top SPEF)" : ""}]
set summary_file $report_dir/${run_name}.txt
set channel [open $summary_file w]
puts $channel [format "%-8s %-6s %-6s %10s %12s %10s %16s" mode corner check wns_ps tns_ps failing register_wns_ps]
set failed 0
foreach check {setup hold} {
    set wns [dict get $figures $check wns]
    set tns [dict get $figures $check tns]
    set endpoints [dict get $figures $check endpoints]
    set registers [dict get $figures $check registers]
    if {$registers ne "none"} {
        set registers [format %.1f $registers]
    }
    puts $channel [format "%-8s %-6s %-6s %10.1f %12.1f %10d %16s" $mode $corner $check $wns $tns $endpoints $registers]
    set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
    if {$wns < 0} {
        incr failed
    }
    puts [format "%s flat timing %-7s %s %-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints, between registers %s ps%s" \
        $verdict $mode $corner $check $wns $tns $endpoints $registers $note]
}
foreach message $warnings {
    puts $channel "WARN $message"
}
close $channel
puts "paths: $paths_file"

if {$failed} {
    exit 1
}
