# ============================================================================
# eco_clock.tcl  Clock ECO of the top from its change list
# ============================================================================
# Makes the changes of eco_clock_list.tcl on the post-route ECO's routed
# database and routes the changed nets in the existing wiring, as
# eco_post.tcl does:
#
#   swap    the master of a cell in its place; the VT flavours of a cell
#           share its outline and pins, so its wires stay
#   bypass  a delay buffer out of the tree: its loads move to its input
#           net, which loses its wires, and the buffer and its net go
#   hold    a chain of delay buffers (BUFx2, RVT) ahead of a pin or an
#           output port, beside the pin; an output port keeps its net,
#           which the netlist names after it, and the buffers drive it
#
# The stage fails on an unparsed line, a name not in the design, a failed
# legalization, a missing router report, and any violation the router
# leaves (after writing the database, for a look at them). make runs it
# again with the net of a pin that the router found without an access
# point routed again (flow/trc_top.mk), as for the post-route ECO.

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

set source      6_8_eco_post
set result      6_9_eco_clock
set prefix      eco_clock
set list_file   $stage_dir/6_9_eco_clock_list.txt
set clear_file  $stage_dir/6_9_eco_clock_clear.txt
set drc_report  $report_dir/eco_clock_drc.rpt
set summary     $report_dir/eco_clock.txt

load_stage_corners $stage_dir/$source.odb {SS}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set hold_master [$db findMaster BUFx2[vt_suffix $vt_flops]]
if {$hold_master eq "NULL"} {
    error "ECO clock: the delay buffer master is missing from the libraries"
}

# ----------------------------------------------------------------------------
# The list
# ----------------------------------------------------------------------------
if {![file exists $list_file]} {
    error "ECO clock: the list $list_file is missing"
}
set changes {}
set channel [open $list_file]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    if {$kind ni {swap bypass hold} || [llength $line] != [dict get {swap 3 bypass 2 hold 3} $kind]} {
        error "ECO clock: unparsed line in $list_file: $line"
    }
    lappend changes $line
}
close $channel
if {[llength $changes] == 0} {
    puts "ECO clock: no change listed, the database is kept"
    write_db $stage_dir/$result.odb
    set channel [open $summary w]
    puts $channel "Clock ECO on $source (flow/trc_top/eco_clock.tcl): no change listed"
    close $channel
    exit 0
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO clock: instance $name is not in the design"
    }
    return $inst
}

set serial 0
proc new_cell {master x y} {
    set name [format "%s_%d" $::prefix [incr ::serial]]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {} {
    set net [odb::dbNet_create $::block [format "%s_net_%d" $::prefix [incr ::serial]]]
    $net setSigType SIGNAL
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
set counts [dict create swap 0 bypass 0 hold 0]
foreach change $changes {
    lassign $change kind first second
    switch $kind {
        swap {
            set inst   [find_inst $first]
            set master [$db findMaster $second]
            if {$master eq "NULL"} {
                error "ECO clock: master $second is not in the libraries"
            }
            set old [$inst getMaster]
            if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
                error "ECO clock: $second does not share the outline of [$old getName] ($first)"
            }
            # The tree's clock gates are kept from the repair steps (don't
            # touch), which a swap lifts for its own change only
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $master
            $inst setDoNotTouch $touch
        }
        bypass {
            set inst   [find_inst $first]
            set input  [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
                error "ECO clock: $first is not a buffer between two nets"
            }
            set loads {}
            foreach term [$output getITerms] {
                if {![$term isOutputSignal]} { lappend loads $term }
            }
            odb::dbInst_destroy $inst
            # Two neighbours of one chain: the first one's input net is
            # the second one's output, which goes here
            dict unset ::touched [$output getName]
            foreach term $loads {
                $term disconnect
                $term connect $input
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
                    error "ECO clock: port [string range $first 5 end] is not in the design"
                }
                set net [$bterm getNet]
                set box [$bterm getBBox]
            } else {
                set cut  [string last / $first]
                set inst [find_inst [string range $first 0 [expr {$cut - 1}]]]
                set port [$inst findITerm [string range $first [expr {$cut + 1}] end]]
                if {$port eq "NULL"} {
                    error "ECO clock: pin $first is not in the design"
                }
                set net [$port getNet]
                set box [$port getBBox]
            }
            if {$net eq "NULL"} {
                error "ECO clock: pin $first is on no net"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$port eq ""} {
                set source [new_net]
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
                set next [expr {$port eq "" && $index == $second - 1 ? $net : [new_net]}]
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
puts "ECO clock: changes made $counts"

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
            error "ECO clock: pin $pin of $clear_file is on no net"
        }
        touch [$term getNet]
        puts "ECO clock: net [[$term getNet] getName] of $pin routed again"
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
puts "ECO clock: cells added $added, wires cleared on $cleared nets"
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
    error "ECO clock: the router wrote no violation report"
}
source $::env(FLOW_DIR)/trc_top/eco_markers.tcl
set violations [count_violations $drc_report]
puts "ECO clock: router violations after the route: $violations"

set channel [open $summary w]
puts $channel "Clock ECO on $source (flow/trc_top/eco_clock.tcl)"
dict for {kind count} $counts {
    puts $channel [format "%-10s %d" $kind $count]
}
puts $channel [format "%-10s %d" cells_added $added]
puts $channel [format "%-10s %d" nets_cleared $cleared]
puts $channel [format "%-10s %d" router_violations $violations]
close $channel

write_db $stage_dir/$result.odb
if {$violations > 0} {
    error "ECO clock: the router leaves $violations violations ($drc_report)"
}
