# ============================================================================
# scan.tcl  Top scan flops, chains by phase and location, scan_en tree
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/scan_common.tcl

load_stage $stage_dir/4_place.odb SS
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc

set block      [ord::get_db_block]
set database   [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set phases     4

# ----------------------------------------------------------------------------
# Phase groups
# ----------------------------------------------------------------------------
# Each top register hangs, through buffers and clock gates, on the output
# of one stagger mux, u_core_clock_muxP or u_link_clock_muxP, and shifts on
# phase P. Registers clocked from scan_clk (the stagger control and the
# scan_en synchronizer) and the reset synchronizers are left out.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -glob [[$driver getMaster] getName] {
            BUF*    { set net [[$driver findITerm A] getNet] }
            ICG*    { set net [[$driver findITerm CLK] getNet] }
            default { return $driver }
        }
    }
}

set excluded_patterns {u_reset_sync.* u_shift_stagger.*}
array set phase_group {0 {} 1 {} 2 {} 3 {}}
set link_flops {}
set excluded {}
foreach inst [$block getInsts] {
    if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set left_out 0
    foreach pattern $excluded_patterns {
        if {[string match $pattern $name]} {
            set left_out 1
        }
    }
    if {$left_out} {
        lappend excluded $name
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "" || ![regexp {^u_(core|link)_clock_mux(\d)\.u_select$} [$root getName] -> domain phase]} {
        error "$name is clocked from neither a stagger mux nor a left-out source"
    }
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        error "$name is a [[$inst getMaster] getName], which has no scan twin"
    }
    lappend phase_group($phase) $inst
    if {$domain eq "link"} {
        dict set link_flops $name 1
    }
}
puts "left out of the chains: [llength $excluded] ([join [lsort $excluded] {, }])"
for {set phase 0} {$phase < $phases} {incr phase} {
    puts "phase $phase: [llength $phase_group($phase)] registers"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# SE joins the net behind the scan_en port buffer, which the tree below
# takes over.
set port_load  [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set scan_net   [[[$port_load getInst] findITerm Y] getNet]
for {set phase 0} {$phase < $phases} {incr phase} {
    set phase_group($phase) [swap_scan_flops $phase_group($phase) $scan_net]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Top chain c uses scan_in and scan_out [8K + c] and shifts on phase c
# modulo 4, so each phase has nine chains. Each phase's flops are ordered
# in one snake over columns 2.16 um wide from west to east, up one column
# and down the next, which follows the spine and the channels between the
# lanes alike. The snake is cut into nine chains of equal count.
set lane_chains  16
set top_chains   [expr {[llength [get_ports {scan_in[*]}]] - 8 * $lane_chains}]
set first_port   [expr {8 * $lane_chains}]
set chains_per_phase [expr {$top_chains / $phases}]
set snake_column [expr {round(2.16 * $dbu)}]

proc phase_snake {flops column_width} {
    set located {}
    foreach inst $flops {
        lassign [centre_of $inst] x y
        set column [expr {$x / $column_width}]
        lappend located [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $located]] {lindex $entry 2}]
}

# The scan ports are timed at clk_core, so a chain starts and ends on a
# register of the core tree: a link register there would put a port on a
# crossing between the two clocks. A chain also may not end on a
# synchronizer's first stage, whose output would then reach a port. The
# nearest register that fits moves to the end concerned.
proc fits_chain_end {flop last} {
    set name [$flop getName]
    if {[dict exists $::link_flops $name]} {
        return 0
    }
    return [expr {!$last || ![string match *first_stage* $name]}]
}

# A strand of link-domain registers, at the spine's west end, gets two
# core-tree registers from its neighbor strand in exchange for two of its
# own, so that both of its ends can sit on the core tree
proc core_positions {strand} {
    set positions {}
    for {set index 0} {$index < [llength $strand]} {incr index} {
        if {[fits_chain_end [lindex $strand $index] 1]} {
            lappend positions $index
        }
    }
    return $positions
}

proc lend_core_registers {strands} {
    for {set strand 0} {$strand < [llength $strands]} {incr strand} {
        set own [lindex $strands $strand]
        while {[llength [core_positions $own]] < 2} {
            set neighbor [expr {$strand + 1 < [llength $strands] ? $strand + 1 : $strand - 1}]
            set other    [lindex $strands $neighbor]
            set spare    [core_positions $other]
            if {[llength $spare] < 3} {
                error "no core-tree register to lend to chain strand $strand"
            }
            set give [lindex $spare [expr {[llength $spare] / 2}]]
            set take 0
            while {[fits_chain_end [lindex $own $take] 1]} {
                incr take
            }
            set lent [lindex $other $give]
            set other [lreplace $other $give $give [lindex $own $take]]
            set own   [lreplace $own $take $take $lent]
            lset strands $neighbor $other
        }
        lset strands $strand $own
    }
    return $strands
}

proc settle_chain_ends {order} {
    if {![fits_chain_end [lindex $order 0] 0]} {
        set index 0
        while {$index < [llength $order] && ![fits_chain_end [lindex $order $index] 0]} {
            incr index
        }
        if {$index == [llength $order]} {
            error "chain holds no register of the core tree"
        }
        set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    }
    if {![fits_chain_end [lindex $order end] 1]} {
        set index [expr {[llength $order] - 1}]
        while {$index > 0 && ![fits_chain_end [lindex $order $index] 1]} {
            incr index -1
        }
        if {$index == 0} {
            error "chain has no register of the core tree to end on"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    return $order
}

array set chains {}
array set chain_phase {}
for {set phase 0} {$phase < $phases} {incr phase} {
    set snake [phase_snake $phase_group($phase) $snake_column]
    set count [llength $snake]
    set strands {}
    for {set strand 0} {$strand < $chains_per_phase} {incr strand} {
        set first [expr {$strand * $count / $chains_per_phase}]
        set last  [expr {($strand + 1) * $count / $chains_per_phase - 1}]
        lappend strands [lrange $snake $first $last]
    }
    set strands [lend_core_registers $strands]
    for {set strand 0} {$strand < $chains_per_phase} {incr strand} {
        set chain [expr {$strand * $phases + $phase}]
        set chains($chain) [settle_chain_ends [lindex $strands $strand]]
        set chain_phase($chain) $phase
    }
}

# The scan ports are timed at clk_core in func with half its period, so
# each top chain's ports stand on the die edge nearest to its head and to
# its tail, right over them: a chain at the west end reached from ports at
# the centre of the south edge missed setup by 135 ps after the clock tree
# (run record top_global_route). The input buffer stands beside the head,
# the output buffer beside the tail. A pin takes the M7 track nearest to
# its flop that keeps two pitches from every other pin on that edge and
# clears the M7 straps (top.tcl).
collect_edge_pins
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc place_chain_pin {name inst} {
    lassign [$inst getLocation] x y
    set edge [expr {$y / double($::dbu) < $::die_height / 2 ? "bottom" : "top"}]
    place_m7_edge_pin $name $edge [expr {$x / double($::dbu)}]
}

set port_buffer [$database findMaster BUFx2[vt_suffix $vt_logic]]
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set port        [expr {$first_port + $chain}]
    set out_net     [[$block findBTerm "scan_out\[$port\]"] getNet]
    set out_buffer  [[lindex [$out_net getITerms] 0] getInst]
    set first_flop  [lindex $chains($chain) 0]
    set last_flop   [lindex $chains($chain) end]
    lassign [$first_flop getLocation] x y
    set head [scan_input_buffer "scan_in\[$port\]" $port_buffer "scan_in_buffer_$port" $x $y]
    set tail [stitch_chain $head $chains($chain)]
    connect_scan_output "scan_out\[$port\]" $tail
    lassign [$last_flop getLocation] x y
    place_near $out_buffer $x $y
    place_chain_pin "scan_in\[$port\]" $first_flop
    place_chain_pin "scan_out\[$port\]" $last_flop
}

# ----------------------------------------------------------------------------
# Chain and phase checks
# ----------------------------------------------------------------------------
# Every chain, lane and top alike, holds at most 300 flops, and the longest
# is at most 10% longer than the shortest. No phase clocks more than 30% of
# the flops. The lane's chains are read from its chain map.
set lane_map     [expr {[info exists ::env(LANE_CHAIN_MAP)] ? $::env(LANE_CHAIN_MAP) : "doc/scan/trc_lane_chains.txt"}]
set lane_lengths {}
set channel [open $lane_map]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^#\s+\d+\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)$} $line -> length]} {
        lappend lane_lengths $length
    }
}
close $channel
if {[llength $lane_lengths] != $lane_chains} {
    error "$lane_map lists [llength $lane_lengths] chains, expected $lane_chains"
}
set lane_flops [expr [join $lane_lengths +]]

set top_lengths {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
    lappend top_lengths [llength $chains($chain)]
}
set all_lengths [concat $lane_lengths $top_lengths]
set longest  [tcl::mathfunc::max {*}$all_lengths]
set shortest [tcl::mathfunc::min {*}$all_lengths]
set spread   [expr {100.0 * ($longest - $shortest) / $shortest}]

set total_flops [expr {8 * $lane_flops}]
for {set phase 0} {$phase < $phases} {incr phase} {
    set total_flops [expr {$total_flops + [llength $phase_group($phase)]}]
}
array set phase_share {}
for {set phase 0} {$phase < $phases} {incr phase} {
    set phase_share($phase) [expr {100.0 * (2 * $lane_flops + [llength $phase_group($phase)]) / $total_flops}]
}

# ----------------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------------
set map_file [expr {[info exists ::env(CHAIN_MAP)] ? $::env(CHAIN_MAP) : "$stage_dir/trc_top_chains.txt"}]
file mkdir [file dirname $map_file]
set channel [open $map_file w]
puts $channel "# Generated by flow/trc_top/scan.tcl from the placed top; do not edit."
puts $channel "# Top chain c runs from scan_in\[[expr {$first_port}] + c\] to scan_out\[[expr {$first_port}] + c\] and shifts on"
puts $channel "# shift_phase(c modulo 4), which also clocks lanes (c modulo 4) and (c modulo 4) + 4."
puts $channel "# Every chain stays inside its phase, so no chain has a lockup latch. Each"
puts $channel "# SDFH flop inverts, so scan_out gives the bit shifted in at scan_in"
puts $channel "# inverted once per flop of the chain."
puts $channel "#"
puts $channel [format "# %-6s %-13s %-14s %-6s %s" chain input output phase flops]
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    puts $channel [format "# %-6d %-13s %-14s %-6d %d" $chain "scan_in\[$port\]" "scan_out\[$port\]" \
        $chain_phase($chain) [llength $chains($chain)]]
}
puts $channel "#"
puts $channel "# Lockup latches: none."
puts $channel "#"
puts $channel "# Flops left out of the chains: the reset synchronizers, the scan_en"
puts $channel "# synchronizer and the stagger control."
foreach name [lsort $excluded] {
    puts $channel "# excluded $name"
}
puts $channel "#"
puts $channel [format "# %-6s %-6s %-10s %-10s %s" phase lanes lane_flops top_flops share_pct]
for {set phase 0} {$phase < $phases} {incr phase} {
    puts $channel [format "# %-6d %-6s %-10d %-10d %.1f" $phase "$phase,[expr {$phase + 4}]" \
        [expr {2 * $lane_flops}] [llength $phase_group($phase)] $phase_share($phase)]
}
puts $channel "#"
puts $channel [format "%-6s %-9s %s" chain position flop]
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set position 0
    foreach flop $chains($chain) {
        puts $channel [format "%-6d %-9d %s" $chain $position [$flop getName]]
        incr position
    }
}
close $channel

set figures [open $report_dir/scan_chains.txt w]
puts $figures [format "%-28s %d" top_chains $top_chains]
puts $figures [format "%-28s %d" top_chain_min_flops [tcl::mathfunc::min {*}$top_lengths]]
puts $figures [format "%-28s %d" top_chain_max_flops [tcl::mathfunc::max {*}$top_lengths]]
puts $figures [format "%-28s %d" lane_chain_min_flops [tcl::mathfunc::min {*}$lane_lengths]]
puts $figures [format "%-28s %d" lane_chain_max_flops [tcl::mathfunc::max {*}$lane_lengths]]
puts $figures [format "%-28s %.1f" chain_spread_pct $spread]
puts $figures [format "%-28s %d" lockup_latches 0]
puts $figures [format "%-28s %d" flops_all_levels $total_flops]
for {set phase 0} {$phase < $phases} {incr phase} {
    puts $figures [format "%-28s %.1f" phase${phase}_share_pct $phase_share($phase)]
}
close $figures
puts [exec cat $report_dir/scan_chains.txt]

if {$longest > 300} {
    error "a chain holds $longest flops, over 300"
}
if {$spread > 10.0} {
    error [format "chains hold %d to %d flops, %.1f%% apart, over 10%%" $shortest $longest $spread]
}
for {set phase 0} {$phase < $phases} {incr phase} {
    if {$phase_share($phase) > 30.0} {
        error [format "phase %d clocks %.1f%% of the flops, over 30%%" $phase $phase_share($phase)]
    }
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# About 8,700 pins, the lanes' scan_en pins among them
build_scan_enable_tree $scan_net [list \
    [list BUFx4f[vt_suffix $vt_logic]  32 scan_enable_leaf] \
    [list BUFx8[vt_suffix $vt_logic]   12 scan_enable_branch] \
    [list BUFx12f[vt_suffix $vt_logic] 16 scan_enable_root]]
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/scan_setup_paths.txt
report_top_figures $report_dir/scan_figures.txt

write_db $stage_dir/4_2_scan.odb
