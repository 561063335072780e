# ============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets of both levels
# ============================================================================
# Run from the repository root with openroad. Each database or netlist can be
# named by an environment variable of the same name as its default below.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set lane_utilization_pct   53.0
set utilization_margin_pct  2.0
set keep_out_min_um         1.0
set flush_max_um            1.0
set back_to_back_max_um     4.0
set channel_max_um         12.0
set lane_pin_layer         M5
set lane_top_layer         M6
set top_top_layer          M7
set chain_max_flops        300
set chain_spread_pct       10.0
set phase_max_pct          30.0
set lanes                  8
set phases                 4

proc input {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set lane_floorplan [input LANE_FLOORPLAN build/trc_lane/2_floorplan.odb]
set lane_placed    [input LANE_PLACED    build/trc_lane/4_place.odb]
set lane_netlist   [input LANE_NETLIST   build/trc_lane/1_synth.v]
set top_floorplan  [input TOP_FLOORPLAN  build/trc_top/2_floorplan.odb]
set top_netlist    [input TOP_NETLIST    build/trc_top/1_synth.v]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set passed 0
set failed 0
set opened 0

# Misses listed in signoff/pending under check_floorplan/ITEM stay open
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^check_floorplan/(\S+)\s+(.*)$} $line unused item reason]} {
            dict set pending $item $reason
        }
    }
    close $channel
}

proc result {name ok text} {
    if {$ok && [dict exists $::pending $name]} {
        incr ::failed
        puts [format "FAIL %-28s %s, but signoff/pending still lists it" $name $text]
    } elseif {$ok} {
        incr ::passed
        puts [format "PASS %-28s %s" $name $text]
    } elseif {[dict exists $::pending $name]} {
        incr ::opened
        puts [format "OPEN %-28s %s" $name $text]
    } else {
        incr ::failed
        puts [format "FAIL %-28s %s" $name $text]
    }
}

proc open_database {path} {
    if {![file exists $path]} {
        return ""
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return $database
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
    return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
                 [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc area_um2 {block master} {
    return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# Mean position of a macro's signal pins, which tells the edge they face
proc pin_centre {block inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box_um $block [$iterm getBBox]] x0 y0 x1 y1
        set x [expr {$x + ($x0 + $x1) / 2.0}]
        set y [expr {$y + ($y0 + $y1) / 2.0}]
        incr count
    }
    return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

proc pin_edge {block inst} {
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    lassign [pin_centre $block $inst] x y
    set offsets [dict create west [expr {($x0 + $x1) / 2.0 - $x}] east [expr {$x - ($x0 + $x1) / 2.0}] \
                             south [expr {($y0 + $y1) / 2.0 - $y}] north [expr {$y - ($y0 + $y1) / 2.0}]]
    return [lindex [lsort -stride 2 -index 1 -real -decreasing $offsets] 0]
}

# Keep-out: a halo on every side, or no placement row within the minimum
proc has_keep_out {block inst} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        return [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= \
                      $::keep_out_min_um * [$block getDbUnitsPerMicron]}]
    }
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    set margin [expr {$::keep_out_min_um - 0.001}]
    foreach row [$block getRows] {
        lassign [box_um $block [$row getBBox]] r0 s0 r1 s1
        if {$r0 < $x1 + $margin && $r1 > $x0 - $margin && $s0 < $y1 + $margin && $s1 > $y0 - $margin} {
            return 0
        }
    }
    return 1
}

# Edge of the die that a port's pin shapes touch, with their layers
proc port_place {block bterm} {
    lassign [box_um $block [$block getDieArea]] d0 e0 d1 e1
    set edges {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $block $box] x0 y0 x1 y1
            lappend layers [[$box getTechLayer] getName]
            if {abs($y1 - $e1) < 0.01} { lappend edges north }
            if {abs($y0 - $e0) < 0.01} { lappend edges south }
            if {abs($x0 - $d0) < 0.01} { lappend edges west }
            if {abs($x1 - $d1) < 0.01} { lappend edges east }
        }
    }
    return [list [lsort -unique $edges] [lsort -unique $layers]]
}

proc signal_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports $bterm
        }
    }
    return $ports
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set flow_settings [interp create]
$flow_settings eval [list array set ::env [array get ::env]]
$flow_settings eval {proc set_wire_rc args {}}
$flow_settings eval [list source flow/common.tcl]

if {[$flow_settings eval {info exists lane_max_layer}]} {
    set value [$flow_settings eval {set lane_max_layer}]
    result "lane/routing_layer" [expr {$value eq $lane_top_layer}] "the flow routes up to $value, the target is $lane_top_layer"
} else {
    result "lane/routing_layer" 0 "flow/common.tcl sets no lane_max_layer"
}

# The top's stages set their layers in the top's session setup, which needs
# the database, so the setting is read from the file's text
set channel [open flow/trc_top/top.tcl]
set top_setup [read $channel]
close $channel
if {[regexp -line {^set top_max_layer\s+(\S+)\s*$} $top_setup -> value]} {
    result "top/routing_layer" [expr {$value eq $top_top_layer}] "the flow routes up to $value, the target is $top_top_layer"
} else {
    result "top/routing_layer" 0 "flow/trc_top/top.tcl sets no top_max_layer"
}
interp delete $flow_settings

# ----------------------------------------------------------------------------
# Lane utilization
# ----------------------------------------------------------------------------
# Counted on the floorplan database, whose cells are still the synthesized
# netlist, before taps, scan, buffering and the clock tree.
set database [open_database $lane_floorplan]
if {$database eq ""} {
    result lane/utilization 0 "$lane_floorplan is not built"
} else {
    set block [[$database getChip] getBlock]
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_um2 $block $master]}]
        } elseif {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + [area_um2 $block $master]}]
        }
    }
    lassign [box_um $block [$block getCoreArea]] x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    result lane/utilization [expr {abs($utilization - $lane_utilization_pct) <= $utilization_margin_pct}] \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), the target is %.0f +- %.0f%%" \
             $utilization $cell_area $macro_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
             $lane_utilization_pct $utilization_margin_pct]
    odb::dbDatabase_destroy $database
}

# ----------------------------------------------------------------------------
# Lane macros and pins
# ----------------------------------------------------------------------------
set database [open_database $lane_placed]
if {$database eq ""} {
    result lane/placed 0 "$lane_placed is not built"
} else {
    set block [[$database getChip] getBlock]
    lassign [box_um $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    lassign [box_um $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

    # Keep-outs
    set line_buffers {}
    set rear_macros  {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        result lane/keep_out/[$inst getName] [has_keep_out $block $inst] \
            "$master keeps cells at least $keep_out_min_um um away"
        if {$master eq "fakeram_256x128"} {
            lappend line_buffers $inst
        } else {
            lappend rear_macros $inst
        }
    }

    # Line buffers at the short ends, pins facing inward
    set ends {}
    foreach inst $line_buffers {
        lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
        set edge [pin_edge $block $inst]
        if {abs($x0 - $core_x0) <= $flush_max_um} {
            dict set ends west $inst
            result lane/line_buffer_west [expr {$edge eq "east"}] "[$inst getName] flush west, pins face $edge"
        } elseif {abs($x1 - $core_x1) <= $flush_max_um} {
            dict set ends east $inst
            result lane/line_buffer_east [expr {$edge eq "west"}] "[$inst getName] flush east, pins face $edge"
        }
    }
    result lane/line_buffer_ends [expr {[dict size $ends] == 2 && [llength $line_buffers] == 2}] \
        "[llength $line_buffers] line buffers, [dict size $ends] flush with a short end of the core"

    # Kernel bank and forward-model store back to back at the far long edge
    set rear_ok [expr {[llength $rear_macros] == 2}]
    set rear_text "[llength $rear_macros] rear macros"
    if {$rear_ok} {
        set rear_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rear_macros]
        lassign $rear_macros left right
        lassign [box_um $block [$left getBBox]]  l0 m0 l1 m1
        lassign [box_um $block [$right getBBox]] r0 s0 r1 s1
        set gap [expr {$r0 - $l1}]
        set left_edge  [pin_edge $block $left]
        set right_edge [pin_edge $block $right]
        set flush [expr {abs($m0 - $core_y0) <= $flush_max_um && abs($s0 - $core_y0) <= $flush_max_um}]
        set rear_ok [expr {$flush && $gap >= 0 && $gap <= $back_to_back_max_um && $left_edge eq "west" && $right_edge eq "east"}]
        set rear_text [format "%s and %s %s the south edge, %.2f um apart, pins face %s and %s" \
                           [$left getName] [$right getName] [expr {$flush ? "flush with" : "away from"}] \
                           $gap $left_edge $right_edge]
    }
    result lane/rear_macros $rear_ok $rear_text

    # Ports on the spine-facing north edge, halo ports at their ends
    set misplaced {}
    set width [expr {$die_x1 - $die_x0}]
    foreach bterm [signal_ports $block] {
        set name [$bterm getName]
        lassign [port_place $block $bterm] edges layers
        if {$edges ne "north" || $layers ne $lane_pin_layer} {
            lappend misplaced "$name ($edges $layers)"
            continue
        }
        lassign [box_um $block [$bterm getBBox]] x0 y0 x1 y1
        set share [expr {(($x0 + $x1) / 2.0 - $die_x0) / $width}]
        if {([string match halo_left* $name] && $share > 1.0 / 3) ||
            ([string match halo_right* $name] && $share < 2.0 / 3) ||
            ($name eq "clk_core" && abs($share - 0.5) > 1.0 / 6)} {
            lappend misplaced [format "%s (at %.0f%% of the edge)" $name [expr {100.0 * $share}]]
        }
    }
    result lane/pins [expr {[llength $misplaced] == 0}] \
        [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 4]" : "every signal pin on the north edge on $lane_pin_layer"}]
    odb::dbDatabase_destroy $database
}

# ----------------------------------------------------------------------------
# Top channels, lane order and pins
# ----------------------------------------------------------------------------
# The top is checked once its floorplan is built, which CI does not do.
set database [open_database $top_floorplan]
if {$database eq ""} {
    puts "SKIP top floorplan                  $top_floorplan is not built"
} else {
    set block [[$database getChip] getBlock]
    lassign [box_um $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

    # Lanes 0 to 3 south from west to east in R0, 4 to 7 north from east to west in R180
    set boxes {}
    set order_ok 1
    for {set index 0} {$index < $lanes} {incr index} {
        set inst [$block findInst u_lane$index]
        if {$inst eq "NULL"} {
            set order_ok 0
            continue
        }
        dict set boxes $index [box_um $block [$inst getBBox]]
        set wanted [expr {$index < $lanes / 2 ? "R0" : "R180"}]
        if {[$inst getOrient] ne $wanted} {
            set order_ok 0
        }
    }
    if {$order_ok} {
        for {set index 0} {$index < $lanes / 2 - 1} {incr index} {
            set south_next [expr {[lindex [dict get $boxes [expr {$index + 1}]] 0] > [lindex [dict get $boxes $index] 0]}]
            set north_next [expr {[lindex [dict get $boxes [expr {$index + 5}]] 0] < [lindex [dict get $boxes [expr {$index + 4}]] 0]}]
            set above      [expr {[lindex [dict get $boxes [expr {$index + 4}]] 1] > [lindex [dict get $boxes $index] 3]}]
            set order_ok   [expr {$order_ok && $south_next && $north_next && $above}]
        }
    }
    result top/lane_order $order_ok "eight lanes in two mirrored rows facing the spine"

    if {$order_ok} {
        set south {}
        set north {}
        for {set index 0} {$index < $lanes / 2} {incr index} {
            lappend south [dict get $boxes $index]
            lappend north [dict get $boxes [expr {$lanes - 1 - $index}]]
        }
        set channels {}
        foreach row [list $south $north] {
            dict set channels "[expr {$row eq $south ? "south" : "north"}] row west" [expr {[lindex $row 0 0] - $die_x0}]
            dict set channels "[expr {$row eq $south ? "south" : "north"}] row east" [expr {$die_x1 - [lindex $row end 2]}]
            for {set index 0} {$index < [llength $row] - 1} {incr index} {
                dict set channels "gap [expr {$row eq $south ? $index : 7 - $index}]" \
                    [expr {[lindex $row [expr {$index + 1}] 0] - [lindex $row $index 2]}]
            }
        }
        set spine_low  [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]
        set spine_high [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
        dict set channels spine        [expr {$spine_high - $spine_low}]
        dict set channels "south edge" [expr {[tcl::mathfunc::min {*}[lmap box $south {lindex $box 1}]] - $die_y0}]
        dict set channels "north edge" [expr {$die_y1 - [tcl::mathfunc::max {*}[lmap box $north {lindex $box 3}]]}]
        set widest [lindex [lsort -stride 2 -index 1 -real -decreasing $channels] 1]
        result top/channels [expr {$widest <= $channel_max_um}] \
            [format "widest %.2f um (spine %.2f um), the limit is %.0f um" $widest [dict get $channels spine] $channel_max_um]
    }

    # Pin edges and layers
    set misplaced {}
    foreach bterm [signal_ports $block] {
        set name [$bterm getName]
        lassign [port_place $block $bterm] edges layers
        switch -glob -- $name {
            tap*       -
            clk_link   -
            rst_link_n { set edge_ok [expr {$edges eq "west"}];  set layer_ok [expr {[lsearch -not -all -inline $layers {M[46]}] eq ""}] }
            cov_*      -
            clk_core   -
            rst_core_n { set edge_ok [expr {$edges eq "north"}]; set layer_ok [expr {$layers eq "M7"}] }
            defect_*   { set edge_ok [expr {$edges eq "east"}];  set layer_ok [expr {[lsearch -not -all -inline $layers {M[46]}] eq ""}] }
            scan_clk   -
            test_mode  -
            scan_en    { set edge_ok [expr {$edges eq "south"}]; set layer_ok [expr {$layers eq "M7"}] }
            scan_*     { set edge_ok [expr {$edges in {north south}}]; set layer_ok [expr {$layers eq "M7"}] }
            default    { set edge_ok 0; set layer_ok 0 }
        }
        if {!($edge_ok && $layer_ok)} {
            lappend misplaced "$name ($edges $layers)"
        }
    }
    result top/pins [expr {[llength $misplaced] == 0}] \
        [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 4]" : "every signal pin on its edge and layer"}]
    odb::dbDatabase_destroy $database
}

# ----------------------------------------------------------------------------
# Scan chains and phases
# ----------------------------------------------------------------------------
# Chain lengths are estimated from the synthesized flops, spread evenly over
# each level's chains. The reset synchronizers and the stagger control are
# left out of the chains.
proc netlist_flops {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set flops {}
    foreach {match cell name pins} [regexp -all -inline {\m((?:DFF|SDF)\w*)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
        regexp {\.CLK\(([^)]*)\)} $pins unused clock
        lappend flops [list [string trimleft $name \\] $cell [string trim $clock]]
    }
    return [list $flops $text]
}

proc package_value {name} {
    set channel [open rtl/trc_pkg.sv]
    set text [read $channel]
    close $channel
    regexp "$name\\s*=\\s*(\\d+)" $text unused value
    return $value
}

set lane_chains [package_value LANE_SCAN_CHAINS]
set top_chains  [package_value TOP_SCAN_CHAINS]

if {![file exists $lane_netlist]} {
    result scan/lane_chains 0 "$lane_netlist is not built"
} else {
    set lane_flops [llength [lindex [netlist_flops $lane_netlist] 0]]
    set lane_longest [expr {($lane_flops + $lane_chains - 1) / $lane_chains}]
    result scan/lane_chains [expr {$lane_longest <= $chain_max_flops}] \
        "$lane_flops flops over $lane_chains chains, $lane_longest in the longest, the limit is $chain_max_flops"

    if {![file exists $top_netlist]} {
        puts "SKIP scan/top                      $top_netlist is not built"
    } else {
        lassign [netlist_flops $top_netlist] flops text
        set top_total [llength $flops]
        set top_scanned 0
        array set group {0 0 1 0 2 0 3 0}

        # Each register group hangs on the output net of its stagger mux,
        # directly or through clock gates
        set mux_nets {}
        foreach {match name net} [regexp -all -inline {u_(?:core|link)_clock_mux(\d)\S*\s*\([^;]*?\.Y\(([^)]*)\)} $text] {
            dict set mux_nets [string trim $net] $name
        }
        set gate_nets {}
        foreach {match pins} [regexp -all -inline {\mICG\w*\s+(?:\\\S+|\w+)\s*\(([^;]*)\);} $text] {
            regexp {\.CLK\(([^)]*)\)} $pins unused source
            regexp {\.GCLK\(([^)]*)\)} $pins unused gated
            dict set gate_nets [string trim $gated] [string trim $source]
        }
        foreach flop $flops {
            lassign $flop name cell clock
            if {![string match *u_reset_sync* $name] && ![string match *u_shift_stagger* $name]} {
                incr top_scanned
            }
            while {![dict exists $mux_nets $clock] && [dict exists $gate_nets $clock]} {
                set clock [dict get $gate_nets $clock]
            }
            if {[dict exists $mux_nets $clock]} {
                incr group([dict get $mux_nets $clock])
            }
        }
        set top_longest  [expr {($top_scanned + $top_chains - 1) / $top_chains}]
        set top_shortest [expr {$top_scanned / $top_chains}]
        result scan/top_chains [expr {$top_longest <= $chain_max_flops}] \
            "$top_scanned scanned flops over $top_chains chains, $top_longest in the longest"

        set longest  [expr {max($lane_longest, $top_longest)}]
        set shortest [expr {min($lane_flops / $lane_chains, $top_shortest)}]
        result scan/chain_spread [expr {$longest <= (1.0 + $chain_spread_pct / 100.0) * $shortest}] \
            [format "chains hold %d to %d flops, %.1f%% apart, the limit is %.0f%%" $shortest $longest \
                 [expr {100.0 * ($longest - $shortest) / max($shortest, 1)}] $chain_spread_pct]

        # Phase P clocks lanes P and P+4 and top group P
        set total [expr {$lanes * $lane_flops + $top_total}]
        set worst 0.0
        set shares {}
        for {set phase 0} {$phase < $phases} {incr phase} {
            set share [expr {100.0 * (2 * $lane_flops + $group($phase)) / $total}]
            lappend shares [format "%.1f" $share]
            set worst [expr {max($worst, $share)}]
        }
        result scan/phase_share [expr {$worst <= $phase_max_pct}] \
            "phases clock $shares% of $total flops, the limit is $phase_max_pct%"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $opened open, $failed failed"
if {$failed > 0} {
    puts "FLOORPLAN FAIL"
    exit 1
}
puts [expr {$opened > 0 ? "FLOORPLAN OPEN" : "FLOORPLAN PASS"}]
