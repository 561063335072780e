# ============================================================================
# eco_skew.tcl  Port skew ECO of the top from its change list
# ============================================================================
# Makes the changes of eco_skew_list.tcl on the slew ECO's routed database
# and routes the changed nets in the existing wiring, as eco_clock.tcl
# does:
#
#   bypass    a delay buffer of the clock balance out of the tree: its
#             loads move to its input net
#   hold      a chain of delay buffers (BUFx2, RVT) ahead of a pin, beside
#             it; for an output port, the port keeps its net and the
#             net's driver moves ahead of the buffers
#
# The stage fails on an unparsed line, a name not in the design, a failed
# legalization, a missing router report, and any violation the router
# leaves (after writing the database). make runs it again with the net of
# a pin that the router found without an access point routed again
# (flow/trc_top.mk).

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

set source      6_10_eco_slew
set result      6_11_eco_skew
set prefix      eco_skew
set list_file   $stage_dir/6_11_eco_skew_list.txt
set clear_file  $stage_dir/6_11_eco_skew_clear.txt
set drc_report  $report_dir/eco_skew_drc.rpt
set summary     $report_dir/eco_skew.txt

load_stage_corners $stage_dir/$source.odb {SS}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set hold_master [$db findMaster BUFx2[vt_suffix $vt_flops]]
if {$hold_master eq "NULL"} {
    error "ECO skew: the delay buffer master is missing from the libraries"
}

# ----------------------------------------------------------------------------
# The list
# ----------------------------------------------------------------------------
if {![file exists $list_file]} {
    error "ECO skew: the list $list_file is missing"
}
set changes {}
set channel [open $list_file]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    if {$kind ni {bypass hold} || [llength $line] != [dict get {bypass 2 hold 3} $kind]} {
        error "ECO skew: unparsed line in $list_file: $line"
    }
    lappend changes $line
}
close $channel
if {[llength $changes] == 0} {
    puts "ECO skew: no change listed, the database is kept"
    write_db $stage_dir/$result.odb
    set channel [open $summary w]
    puts $channel "Port skew ECO on $source (flow/trc_top/eco_skew.tcl): no change listed"
    close $channel
    exit 0
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO skew: instance $name is not in the design"
    }
    return $inst
}

proc find_pin {name} {
    set cut  [string last / $name]
    set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
    set term [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "ECO skew: pin $name is not on a net of the design"
    }
    return $term
}

set serial 0
proc new_cell {master x y} {
    set name [format "%s_%d" $::prefix [incr ::serial]]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {type} {
    set net [odb::dbNet_create $::block [format "%s_net_%d" $::prefix [incr ::serial]]]
    $net setSigType $type
    return $net
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# Placement snapshot and incremental global route
# ----------------------------------------------------------------------------
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}

set_top_global_routing
set_top_horizontal_reserve
set_top_clock_layers
set incremental_bounds [list -congestion_iterations 20 -allow_congestion]
global_route -start_incremental {*}$incremental_bounds

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set counts [dict create bypass 0 hold 0]
foreach change $changes {
    lassign $change kind first second third
    switch $kind {
        bypass {
            set inst   [find_inst $first]
            set input  [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
                error "ECO skew: $first is not a buffer between two nets"
            }
            set loads {}
            foreach term [$output getITerms] {
                if {![$term isOutputSignal]} { lappend loads $term }
            }
            odb::dbInst_destroy $inst
            # Two neighbours of one chain: the first one's input net is
            # the second one's output, which goes here
            dict unset ::touched [$output getName]
            # The stagger muxes are kept dont_touch, as in clock_balance.tcl:
            # their input pins move with it lifted for the move alone
            foreach term $loads {
                set load [$term getInst]
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $term disconnect
                $term connect $input
                $load setDoNotTouch $kept
            }
            odb::dbNet_destroy $output
            touch $input
        }
        hold {
            set port ""
            if {[string match PORT:* $first]} {
                # The port keeps its net, which bears its name in the
                # netlist; the net's driver and other loads move to a new
                # net ahead of the buffers
                set bterm [$block findBTerm [string range $first 5 end]]
                if {$bterm eq "NULL"} {
                    error "ECO skew: port [string range $first 5 end] is not in the design"
                }
                set net [$bterm getNet]
                set box [$bterm getBBox]
            } else {
                set port [find_pin $first]
                set net  [$port getNet]
                set box  [$port getBBox]
            }
            if {$net eq "NULL"} {
                error "ECO skew: pin $first is on no net"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$port eq ""} {
                set source [new_net SIGNAL]
                foreach term [$net getITerms] {
                    $term disconnect
                    $term connect $source
                }
                set driven $source
                touch $source
            } else {
                set driven $net
            }
            for {set index 0} {$index < $second} {incr index} {
                set cell [new_cell $hold_master $x $y]
                set next [expr {$port eq "" && $index == $second - 1 ? $net : [new_net SIGNAL]}]
                [$cell findITerm A] connect $driven
                [$cell findITerm Y] connect $next
                set driven $next
            }
            if {$port ne ""} {
                $port disconnect
                $port connect $driven
            }
            touch $net
            touch $driven
        }
    }
    dict incr counts $kind
}
puts "ECO skew: changes made $counts"

# Pins that the router found without an access point in an earlier
# attempt of this stage: their nets lose their wires too
if {[file exists $clear_file]} {
    set channel [open $clear_file]
    foreach pin [split [string trim [read $channel]] \n] {
        if {$pin eq ""} continue
        set cut [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$cut - 1}]]]
        set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "ECO skew: pin $pin of $clear_file is on no net"
        }
        touch [$term getNet]
        puts "ECO skew: net [[$term getNet] getName] of $pin routed again"
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        incr added
    }
}
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
set cleared 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO skew: cells added $added, wires cleared on $cleared nets"
global_route -end_incremental {*}$incremental_bounds -verbose

file delete -force $drc_report
set_thread_count $route_threads
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_layer-$top_max_layer
detailed_route \
    -output_drc           $drc_report \
    -drc_report_iter_step 5 \
    -droute_end_iter      20 \
    -verbose 1
set_thread_count $threads
if {![file exists $drc_report]} {
    error "ECO skew: the router wrote no violation report"
}
source $::env(FLOW_DIR)/trc_top/eco_markers.tcl
set violations [count_violations $drc_report]
puts "ECO skew: router violations after the route: $violations"

set channel [open $summary w]
puts $channel "Port skew ECO on $source (flow/trc_top/eco_skew.tcl)"
dict for {kind count} $counts {
    puts $channel [format "%-10s %d" $kind $count]
}
puts $channel [format "%-10s %d" cells_added $added]
puts $channel [format "%-10s %d" nets_cleared $cleared]
puts $channel [format "%-10s %d" router_violations $violations]
close $channel

write_db $stage_dir/$result.odb
if {$violations > 0} {
    error "ECO skew: the router leaves $violations violations ($drc_report)"
}
