# ============================================================================
# eco_slew.tcl  Slew ECO of the top on the routed database
# ============================================================================
# Repairs the signal nets whose slew is over the Liberty limit at any
# corner on the extracted parasitics of the clock ECO
# (eco_slew_extract.tcl); the post-route ECO's repeaters serve only
# two-pin nets, and on a two-pin net the rule below puts its repeater
# where the post-route ECO's would. Its list and changes are one session:
#
#   far loads  every load of such a net whose slew is over far_share of
#              the limit at some corner
#   groups     far loads within group_reach (um, Manhattan) of another
#              far load of the group
#   repeater   one buffer (BUFx4f, LVT, as the post-route ECO's) for each
#              group, half way between the net's driver and the group's
#              centre, which drives the group's loads; the net keeps its
#              driver and its other loads
#
# A point over a lane moves to the lane's edge toward the spine, and
# legalization moves only the new cells. The changed nets lose their wires
# and are routed again globally, then in detail; every other net keeps its
# wires. The stage fails on an unparsed slew line, a net without a single
# driver, a failed legalization, a missing router report, and any
# violation the router leaves (after writing the database). make runs it
# again with the net of a pin that the router found without an access
# point routed again (flow/trc_top.mk), as for the clock ECO.

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

set source      6_9_eco_clock
set result      6_10_eco_slew
set prefix      eco_slew
set spef        $stage_dir/6_10_eco_slew_source.spef
set clear_file  $stage_dir/6_10_eco_slew_clear.txt
set drc_report  $report_dir/eco_slew_drc.rpt
set summary     $report_dir/eco_slew.txt
set corners     {SS TT FF}

set far_share   0.8
set group_reach 60.0

load_stage_corners $stage_dir/$source.odb $corners
set clock_tree_built 1
if {![file exists $spef]} {
    error "ECO slew: the parasitics $spef are missing"
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set repeater_master [$db findMaster BUFx4f[vt_suffix $vt_logic]]
if {$repeater_master eq "NULL"} {
    error "ECO slew: the repeater master is missing from the libraries"
}

set report [open $summary w]
puts $report "Slew ECO on $source with [file tail $spef], corners $corners (flow/trc_top/eco_slew.tcl)"

proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The timer's pins of a net by their database pins
proc slews_of {net} {
    set slews [dict create]
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        dict set slews [sta::sta_to_db_pin $pin] [expr {$slew eq "" ? 0.0 : $slew}]
    }
    return $slews
}

# ----------------------------------------------------------------------------
# Nets over the slew limit
# ----------------------------------------------------------------------------
# The timer's own report at every corner; every violator line is parsed or
# the stage fails. The limit of each pin comes from its line.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set limits [dict create]
set nets   [dict create]
foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name limit]} {
        error "ECO slew: unparsed slew line: $line"
    }
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
    if {$pin eq ""} {
        puts $report "over the limit at $pin_name: not a cell pin, not repaired here"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "ECO slew: pin $pin_name over the slew limit is on no net"
    }
    set name [get_full_name $net]
    dict set nets $name [list [sta::sta_to_db_net $net] $net]
    # The report and the timer's properties share the time unit (ps)
    if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
        dict set limits $name $limit
    }
}
puts $report "nets over the slew limit: [dict size $nets]"

# ----------------------------------------------------------------------------
# Far loads, groups and repeaters
# ----------------------------------------------------------------------------
# The incremental global route starts before the changes, as in the clock
# ECO
set_top_global_routing
set_top_horizontal_reserve
set_top_clock_layers
set incremental_bounds [list -congestion_iterations 20 -allow_congestion]
global_route -start_incremental {*}$incremental_bounds

set lane_boxes [lmap lane [lane_instances] {$lane getBBox}]
set die        [$block getDieArea]
set middle     [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# A point over a lane moves to the lane's edge toward the spine
proc off_lanes {point} {
    lassign $point x y
    foreach box $::lane_boxes {
        set x0 [expr {[$box xMin] / double($::dbu)}]
        set x1 [expr {[$box xMax] / double($::dbu)}]
        set y0 [expr {[$box yMin] / double($::dbu)}]
        set y1 [expr {[$box yMax] / double($::dbu)}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set y [expr {$y1 < $::middle ? $y1 : $y0}]
    }
    return [list $x $y]
}

set serial 0
set touched [dict create]
set changes {}
dict for {name nets_of} $nets {
    lassign $nets_of net sta_net
    if {[$net getSigType] eq "CLOCK"} {
        puts $report "over the limit on clock net $name: not repaired here"
        continue
    }
    set drivers {}
    set loads   {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers $term
        } else {
            lappend loads $term
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
        puts $report "over the limit on $name with [llength $drivers] drivers and [llength [$net getBTerms]] ports: not repaired here"
        continue
    }
    set pin_count [expr {[llength $loads] + 1}]
    set floor [expr {$far_share * [dict get $limits $name]}]
    set slews [slews_of $sta_net]
    set far {}
    foreach term $loads {
        if {![dict exists $slews $term]} {
            error "ECO slew: the timer has no pin for [[$term getInst] getName]/[[$term getMTerm] getName] on $name"
        }
        set slew [dict get $slews $term]
        if {$slew > $floor} {
            lappend far [list $term [term_centre $term] $slew]
        }
    }
    # Groups by single linkage within group_reach
    set groups {}
    foreach load $far {
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {[distance [lindex $member 1] [lindex $load 1]] <= $group_reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        lappend joined $load
        set groups [concat $rest [list $joined]]
    }
    if {[llength $groups] == 0} {
        error "ECO slew: $name is over the slew limit, but no load is over [format %.0f $floor] ps"
    }
    set driver_point [term_centre [lindex $drivers 0]]
    puts $report [format "%s: %d pins, driver %s at %.1f %.1f um, %d loads over %.0f ps in %d groups" \
                      $name $pin_count [[[lindex $drivers 0] getInst] getName] {*}$driver_point \
                      [llength $far] $floor [llength $groups]]
    foreach group $groups {
        set x 0.0
        set y 0.0
        set worst 0.0
        foreach member $group {
            set x [expr {$x + [lindex $member 1 0]}]
            set y [expr {$y + [lindex $member 1 1]}]
            set worst [expr {max($worst, [lindex $member 2])}]
        }
        set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set point  [off_lanes [list [expr {([lindex $driver_point 0] + [lindex $centre 0]) / 2.0}] \
                                    [expr {([lindex $driver_point 1] + [lindex $centre 1]) / 2.0}]]]
        set cell [odb::dbInst_create $block $repeater_master [format "%s_repeater_%d" $prefix [incr serial]]]
        $cell setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block [format "%s_net_%d" $prefix $serial]]
        $output setSigType SIGNAL
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        foreach member $group {
            set term [lindex $member 0]
            $term disconnect
            $term connect $output
        }
        dict set touched [$net getName] $net
        dict set touched [$output getName] $output
        lappend changes [$cell getName]
        puts $report [format "  %s at %.1f %.1f um drives %d loads about %.1f %.1f um, worst slew %.1f ps" \
                          [$cell getName] {*}$point [llength $group] {*}$centre $worst]
    }
}
puts $report "repeaters: [llength $changes]"
puts "ECO slew: repeaters [llength $changes]"

if {[llength $changes] == 0} {
    close $report
    puts "ECO slew: no change, the database is kept"
    write_db $stage_dir/$result.odb
    exit 0
}

# Pins that the router found without an access point in an earlier
# attempt of this stage: their nets lose their wires too
if {[file exists $clear_file]} {
    set channel [open $clear_file]
    foreach pin [split [string trim [read $channel]] \n] {
        if {$pin eq ""} continue
        set cut  [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO slew: instance of $pin of $clear_file is not in the design"
        }
        set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "ECO slew: pin $pin of $clear_file is on no net"
        }
        dict set touched [[$term getNet] getName] [$term getNet]
        puts $report "net [[$term getNet] getName] of $pin routed again"
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $changes && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach name $changes {
    set inst [$block findInst $name]
    puts $report [format "  %s legalized at %.3f %.3f um" $name \
                      {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}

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
puts "ECO slew: wires cleared on $cleared nets"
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
    error "ECO slew: the router wrote no violation report"
}
source $::env(FLOW_DIR)/trc_top/eco_markers.tcl
set violations [count_violations $drc_report]
puts "ECO slew: router violations after the route: $violations"
puts $report [format "%-18s %d" nets_cleared $cleared]
puts $report [format "%-18s %d" router_violations $violations]
close $report

write_db $stage_dir/$result.odb
if {$violations > 0} {
    error "ECO slew: the router leaves $violations violations ($drc_report)"
}
