# ============================================================================
# scan.tcl  Lane scan flops, chains by location and scan_en tree
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage $stage_dir/4_place.odb SS
read_lane_sdc constraints/trc_lane_flow.sdc
set_flow_rc

set block      [ord::get_db_block]
set database   [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# With SE low, SDFHx* stores D and drives QN exactly as DFFHQNx* does, so
# each flop is swapped in place pin for pin and the function is unchanged.
# With SE high it stores SI and QN drives its inverse, so every chain link
# inverts.
set scan_net   [[$block findBTerm scan_en] getNet]
set flops      {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set scan_flops {}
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
    [$scan_flop findITerm SE] connect $scan_net
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus PLACED
    lappend scan_flops $scan_flop
}
puts "scan flops swapped: [llength $scan_flops]"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The flops are cut into one strip per chain, west to east, of equal count,
# matching the west-to-east order of the scan pins. Each chain runs south
# through the west half of its strip and back north through the east half,
# so it starts and ends beside the north edge that carries the pins.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set chain_count [llength [get_ports {scan_in[*]}]]
if {$chain_count != [llength [get_ports {scan_out[*]}]]} {
    error "scan_in and scan_out differ in width"
}

set located {}
foreach inst $scan_flops {
    lassign [centre_of $inst] x y
    lappend located [list $x $y $inst]
}
set located [lsort -integer -index 0 $located]

set flop_count [llength $located]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $located $first $last]
    set half  [expr {([llength $strip] + 1) / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $south $north] {
        lappend order [lindex $entry 2]
    }
    lappend chains $order
}

# Buffers at the scan pins drive the chain heads and the outputs
set port_buffer [$database findMaster BUFx2[vt_suffix $vt_logic]]
set tie_nets    {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set in_box   [$in_port getBBox]
    set buffer   [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$in_port getNet]
    set link     [new_net "scan_chain_${chain}_head"]
    [$buffer findITerm Y] connect $link
    place_near $buffer [$in_box xMin] [expr {[[$block getCoreArea] yMax] - 2 * round($row_height * $dbu)}]

    foreach flop $order {
        [$flop findITerm SI] connect $link
        set link [output_net $flop QN]
    }

    # The RTL ties scan_out low; its port buffer now takes the chain tail
    set out_net  [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver   ""
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set tie_net  [[$driver findITerm A] getNet]
    if {$tie_net ne "NULL" && $tie_net ni $tie_nets} {
        lappend tie_nets $tie_net
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $link
}

# Tie cells left without a load go
foreach net $tie_nets {
    set loads 0
    set ties {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend ties [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------------
set map_file   [expr {[info exists ::env(CHAIN_MAP)] ? $::env(CHAIN_MAP) : "$stage_dir/trc_lane_chains.txt"}]
file mkdir [file dirname $map_file]
set channel [open $map_file w]
puts $channel "# Generated by flow/trc_lane/scan.tcl from the placed lane; do not edit."
puts $channel "# Every chain is clocked by the lane clock (clk_core, or clk_shift in shift)"
puts $channel "# and has no lockup latch. Each SDFH flop inverts, so scan_out\[i\] gives"
puts $channel "# the bit shifted in at scan_in\[i\] inverted once per flop of chain i."
puts $channel "#"
puts $channel [format "# %-6s %-12s %-13s %s" chain input output flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $channel [format "# %-6d %-12s %-13s %d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        [llength [lindex $chains $chain]]]
}
puts $channel "#"
puts $channel [format "%-6s %-9s %s" chain position flop]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop [lindex $chains $chain] {
        puts $channel [format "%-6d %-9d %s" $chain $position [$flop getName]]
        incr position
    }
}
close $channel

set lengths {}
foreach order $chains {
    lappend lengths [llength $order]
}
puts "chains: $chain_count, flops [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], map $map_file"

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# scan_en reaches every flop and clock gate, about 3,900 pins. The sinks are
# cut by alternate bisection into clusters, each with a buffer at its
# centre, level after level, so the tree is balanced by location.
proc partition {items groups} {
    if {$groups <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set low_groups [expr {$groups / 2}]
    set low_count  [expr {round(double([llength $items]) * $low_groups / $groups)}]
    return [concat \
        [partition [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
        [partition [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]]
}

proc buffer_level {items fanout master prefix} {
    set groups  [expr {([llength $items] + $fanout - 1) / $fanout}]
    set drivers {}
    set index   0
    foreach group [partition $items $groups] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [odb::dbInst_create $::block $master "${prefix}_$index"]
        set net    [new_net "${prefix}_net_$index"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set term [lindex $item 2]
            $term disconnect
            $term connect $net
        }
        place_near $buffer $x $y
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $drivers
}

set sinks {}
foreach term [$scan_net getITerms] {
    lassign [centre_of [$term getInst]] x y
    lappend sinks [list $x $y $term]
}
set sink_count [llength $sinks]

set tree_levels [list \
    [list BUFx4f[vt_suffix $vt_logic]  32 scan_enable_leaf] \
    [list BUFx8[vt_suffix $vt_logic]   12 scan_enable_branch] \
    [list BUFx12f[vt_suffix $vt_logic] 16 scan_enable_root]]
foreach level $tree_levels {
    lassign $level master_name fanout prefix
    set sinks [buffer_level $sinks $fanout [$database findMaster $master_name] $prefix]
    puts "scan_en level $prefix: [llength $sinks] buffers"
}
foreach item $sinks {
    [lindex $item 2] connect $scan_net
}
puts "scan_en tree: $sink_count sinks"
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_lane_figures $report_dir/scan_repair_design.txt
report_lane_timing $report_dir/scan_repair_design_timing.txt

repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose
check_lane_macros

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_lane_figures $report_dir/scan.txt
report_lane_timing $report_dir/scan_timing.txt
sta::redirect_file_begin $report_dir/scan_enable.txt
report_checks -from [get_ports scan_en] -path_delay max -digits 1 -fields {slew cap fanout}
sta::redirect_file_end
check_slvt_share

write_db $stage_dir/4_2_scan.odb
