# ============================================================================
# top.tcl  Session setup shared by the top's OpenROAD stages
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set design      trc_top
set stage_dir   $::env(STAGE_DIR)
set report_dir  $::env(REPORT_DIR)
set lane_views  $::env(LANE_VIEW_DIR)
set_thread_count $threads
# Detailed routing scales with threads and takes most of the top's run
# time, so its sessions take twelve, fixed so that a run repeats exactly
set route_threads 12

# Cells that only the RTL wrappers place, and the asynchronous reset flop of
# the stagger counter, which the common list bars from mapping
set top_dont_use [lsearch -all -inline -not $dont_use_cells DFFASRHQN*]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_top_views {corner} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::lane_views/trc_lane.lef
    read_top_liberty $corner
}

proc read_top_liberty {corner} {
    foreach lib $::liberty($corner) {
        read_liberty $lib
    }
    read_liberty $::lane_views/trc_lane_$corner.lib
}

proc load_stage {database corner} {
    read_top_liberty $corner
    read_db $database
    set_dont_use $::top_dont_use
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a name in the SDC matches nothing. While the top's
# constraints are read, that warning stops the stage instead.
proc read_top_sdc {file} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "constraint matches nothing: $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {uplevel #0 [list source $file]} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "$file: $result"
    }
}

# ----------------------------------------------------------------------------
# Lanes and channels
# ----------------------------------------------------------------------------
proc lane_instances {} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "trc_lane"} {
            lappend lanes $inst
        }
    }
    return [lsort -command compare_lane_names $lanes]
}

proc compare_lane_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc lane_number {inst} {
    regexp {(\d+)$} [$inst getName] -> number
    return $number
}

# Widths of the channels between the lanes and between the lanes and the die
# edge, in um, measured from the placed database
proc channel_widths {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set rows  {}
    foreach inst [lane_instances] {
        set box [$inst getBBox]
        dict lappend rows [expr {[$box yMin] < [$die yCenter] ? "south" : "north"}] \
            [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set widths {}
    foreach row {south north} {
        set boxes [lsort -integer -index 0 [dict get $rows $row]]
        dict set widths "$row west edge" [expr {([lindex $boxes 0 0] - [$die xMin]) / double($dbu)}]
        for {set index 1} {$index < [llength $boxes]} {incr index} {
            dict set widths "$row gap $index" \
                [expr {([lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]) / double($dbu)}]
        }
        dict set widths "$row east edge" [expr {([$die xMax] - [lindex $boxes end 1]) / double($dbu)}]
    }
    set south_top    [tcl::mathfunc::max {*}[lmap box [dict get $rows south] {lindex $box 3}]]
    set north_bottom [tcl::mathfunc::min {*}[lmap box [dict get $rows north] {lindex $box 2}]]
    dict set widths spine [expr {($north_bottom - $south_top) / double($dbu)}]
    return $widths
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc count_cells {} {
    set cells 0
    set slvt 0
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {[string match "*_SL" [$master getName]]} {
            incr slvt
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list $cells $slvt [expr {$area / double($dbu * $dbu)}]]
}

proc report_top_figures {file} {
    lassign [count_cells] cells slvt area
    set channel [open $file w]
    puts $channel [format "%-24s %d" cells $cells]
    puts $channel [format "%-24s %d" slvt_cells $slvt]
    puts $channel [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $channel [format "%-24s %.1f" cell_area_um2 $area]
    puts $channel [format "%-24s %.1f" channel_area_um2 [channel_area]]
    puts $channel [format "%-24s %.1f" channel_utilization_pct [expr {100.0 * $area / [channel_area]}]]
    dict for {name width} [channel_widths] {
        puts $channel [format "%-24s %.3f" "channel [string map {" " _} $name]_um" $width]
    }
    puts $channel [format "%-24s %.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "%-24s %.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    close $channel
    puts [read [open $file]]
}

# Area of the die outside the lanes, in um2
proc channel_area {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area  [expr {double([[$block getDieArea] dx]) * [[$block getDieArea] dy]}]
    foreach inst [lane_instances] {
        set box [$inst getBBox]
        set area [expr {$area - double([$box getDX]) * [$box getDY]}]
    }
    return [expr {$area / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail has its own bumps on a 50 um grid, the VSS grid offset by 25 um
# in x and y from the VDD grid. Both grids together are centred on the die.
set bump_pitch 50.0

proc bump_sites {net} {
    set die    [[ord::get_db_block] getDieArea]
    set width  [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set half   [expr {$::bump_pitch / 2}]
    set columns [expr {int(floor($width  / $half))}]
    set rows    [expr {int(floor($height / $half))}]
    set x0     [expr {($width  - ($columns - 1) * $half) / 2}]
    set y0     [expr {($height - ($rows    - 1) * $half) / 2}]
    set parity [expr {$net eq "VDD" ? 0 : 1}]
    set sites  {}
    for {set column $parity} {$column < $columns} {incr column 2} {
        for {set row $parity} {$row < $rows} {incr row 2} {
            lappend sites [list [expr {$x0 + $column * $half}] [expr {$y0 + $row * $half}]]
        }
    }
    return $sites
}

# ----------------------------------------------------------------------------
# M7 straps and edge pins
# ----------------------------------------------------------------------------
# The grid's M7 straps (pdn.tcl) run in pairs of 0.544 um, 0.544 um apart,
# every 10.8 um, from about 1.4 um above the south edge to about 0.7 um
# under the north edge. pdngen centres the first strap of a pair on the offset.
set m7_strap_width   0.544
set m7_strap_spacing 0.544
set m7_strap_pitch   10.8
set m7_strap_offset  2.7
set m7_track_offset  0.016
set m7_track_pitch   0.064
set edge_pin_length  0.5

# A pin on the north or south edge is a 0.032 um wide M7 shape, and its net
# leaves it straight down its M7 track: on a strap's column the strap's end
# blocks it, and the M6 rails under the edge leave no way round. In the
# routed top of run record top_global_route, 29 pins on strap columns kept
# 83 of the detailed router's violations from the fifth pass on. A track
# qualifies when it stays 0.1 um clear of both straps of the pair.
proc m7_clear_of_straps {x} {
    set low   [expr {$::m7_strap_offset - $::m7_strap_width / 2}]
    set span  [expr {2 * $::m7_strap_width + $::m7_strap_spacing}]
    set clear [expr {0.016 + 0.1}]
    set phase [expr {fmod($x - $low, $::m7_strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $::m7_strap_pitch}]
    }
    return [expr {$phase > $span + $clear && $phase < $::m7_strap_pitch - $clear}]
}

# Tracks taken on each edge, filled by place_m7_edge_pin, or from the
# database by collect_edge_pins
array set edge_pin_tracks {bottom {} top {}}

proc collect_edge_pins {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    array set ::edge_pin_tracks {bottom {} top {}}
    foreach bterm [$block getBTerms] {
        if {[llength [$bterm getBPins]] == 0} continue
        set box [$bterm getBBox]
        if {[$box yMin] == [$die yMin]} {
            lappend ::edge_pin_tracks(bottom) [ord::dbu_to_microns [$box xCenter]]
        } elseif {[$box yMax] == [$die yMax]} {
            lappend ::edge_pin_tracks(top) [ord::dbu_to_microns [$box xCenter]]
        }
    }
}

# Places a port on the M7 track nearest to x on the north or south edge
# that clears the straps and keeps two pitches from every other pin there
proc place_m7_edge_pin {name edge x} {
    set die    [[ord::get_db_block] getDieArea]
    set width  [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set base   [expr {round(($x - $::m7_track_offset) / $::m7_track_pitch)}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach sign {1 -1} {
            set track [expr {($base + $sign * $step) * $::m7_track_pitch + $::m7_track_offset}]
            if {$track < 1.0 || $track > $width - 1.0 || ![m7_clear_of_straps $track]} continue
            set free 1
            foreach other $::edge_pin_tracks($edge) {
                if {abs($other - $track) < 2 * $::m7_track_pitch - 1e-6} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set y [expr {$edge eq "bottom" ? $::edge_pin_length / 2 : $height - $::edge_pin_length / 2}]
                place_pin -pin_name $name -layer M7 -location [list $track $y] \
                    -pin_size [list 0.032 $::edge_pin_length]
                lappend ::edge_pin_tracks($edge) $track
                return $track
            }
        }
    }
    error "no free M7 track on the $edge edge near $x um for $name"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The top routes signals and clocks on M2 to M7 and keeps M8 and M9 for the
# supply mesh. Over a lane only M7 is free, because the lane owns M1 to M6.
set top_min_layer M2
set top_max_layer M7

# Global routing on M2 to M7. When M7 is the router's top layer, the global
# router copies each lane's M6 obstruction onto M7 (a layer blocked above
# and below counts as blocked), so it saw no track over any lane and ran
# the lanes' scan nets on M5 across them: 42,965 overflow on M5 in a probe
# of the legal placement, none with M8 in range (run record
# top_global_route). M8 is therefore in the router's range with all its
# capacity taken away, so that no net is routed there and M7 keeps its
# tracks over the lanes. Every layer below keeps a quarter of its tracks
# for the detailed router but the horizontal ones (routing.tcl). The
# detailed router itself stops at M7.
proc set_top_global_routing {} {
    set_routing_layers -signal $::top_min_layer-M8 -clock $::top_min_layer-M8
    set_global_routing_layer_adjustment $::top_min_layer-$::top_max_layer 0.25
    set_global_routing_layer_adjustment M8 1.0
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Slow and fast corners in one session, for repair of setup and hold together
proc load_stage_corners {database corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::liberty($corner) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::lane_views/trc_lane_$corner.lib
    }
    read_db $database
    set_dont_use $::top_dont_use
}

# Worst setup and hold slack in each corner
proc report_top_corners {file} {
    set channel [open $file w]
    foreach name [sta::scenes] {
        foreach {side label} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $name -sort_by_slack -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format "%.1f" [get_property $path slack]]}]
            puts $channel [format "%-6s %-6s %s" $name $label $slack]
        }
    }
    close $channel
    puts [exec cat $file]
}

proc report_top_timing {file} {
    sta::redirect_file_begin $file
    report_tns -digits 1
    report_wns -digits 1
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pin} -digits 1
    report_checks -path_delay min -group_path_count 10 -digits 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The lane's own insertion from its clk_core pin to its registers, as the
# earliest and latest rising clock tree path of its Liberty view, in ps
proc lane_internal_latency {corner} {
    set channel [open $::lane_views/trc_lane_$corner.lib]
    set text [read $channel]
    close $channel
    set latency {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            error "trc_lane_$corner.lib has no $type on clk_core"
        }
        lappend latency $value
    }
    return $latency
}

# Early and late arrival of a rising clock at one pin, in ps, keyed by
# {clock corner}
proc rising_arrivals {pin} {
    set vertex  [lindex [[get_pins $pin] vertices] 0]
    set found {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock corner edge
            if {$edge ne "rise"} continue
            dict set found [list $clock $corner] $side [expr {$time * 1e12}]
        }
    }
    return $found
}

# Late arrival of each clock at the top's register clock pins, in ps, keyed
# by {clock corner}; the lanes are counted apart
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] eq "trc_lane"} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
                lassign $key clock corner
                dict lappend found [list $clock $corner $side] [expr {$time * 1e12}]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion and skew of every clock at the top's registers, and for
# clk_core the lane pins, the lanes' registers through their Liberty
# latency, the mismatch between lane pins and the offset of the top's
# registers from the mean lane sink
proc report_top_clock {file} {
    set arrivals [register_arrivals]
    set channel [open $file w]
    puts $channel [format "%-14s %-6s %6s %9s %9s %9s %9s %7s" clock corner sinks early_min early_max late_min late_max skew]
    foreach key [lsort [dict keys $arrivals]] {
        lassign $key clock corner side
        if {$side ne "max"} continue
        set late  [dict get $arrivals [list $clock $corner max]]
        set early [dict get $arrivals [list $clock $corner min]]
        puts $channel [format "%-14s %-6s %6d %9.1f %9.1f %9.1f %9.1f %7.1f" $clock $corner [llength $late] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    }

    foreach corner [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 1}]] {
        if {![dict exists $arrivals [list clk_core $corner max]]} continue
        lassign [lane_internal_latency $corner] lane_min lane_max
        set lane_mid [expr {($lane_min + $lane_max) / 2}]
        puts $channel ""
        puts $channel [format "clk_core %s: lane internal latency %.1f to %.1f ps" $corner $lane_min $lane_max]
        puts $channel [format "%-10s %9s %9s %11s" lane pin_early pin_late sink_late_max]
        set pins {}
        set pin_means {}
        set latest_sink 0
        foreach lane [lane_instances] {
            set pin_arrival [dict get [rising_arrivals [$lane getName]/clk_core] [list clk_core $corner]]
            set early [dict get $pin_arrival min]
            set late  [dict get $pin_arrival max]
            lappend pins $late
            lappend pin_means [expr {($early + $late) / 2}]
            set latest_sink [expr {max($latest_sink, $late + $lane_max)}]
            puts $channel [format "%-10s %9.1f %9.1f %11.1f" [$lane getName] $early $late [expr {$late + $lane_max}]]
        }
        set top_late   [dict get $arrivals [list clk_core $corner max]]
        set top_early  [dict get $arrivals [list clk_core $corner min]]
        set lane_sink  [expr {[mean $pin_means] + $lane_mid}]
        set top_mean   [expr {([mean $top_late] + [mean $top_early]) / 2}]
        puts $channel [format "%-34s %7.1f" "lane pin mismatch" [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
        puts $channel [format "%-34s %7.1f" "mean lane sink" $lane_sink]
        puts $channel [format "%-34s %7.1f" "mean top register" $top_mean]
        puts $channel [format "%-34s %7.1f" "top registers from mean lane sink" [expr {$top_mean - $lane_sink}]]
        puts $channel [format "%-34s %7.1f" "flat insertion, latest sink" [expr {max($latest_sink, [tcl::mathfunc::max {*}$top_late])}]]
        puts $channel [format "%-34s %7.1f" "flat skew, late arrivals" \
            [expr {max($latest_sink, [tcl::mathfunc::max {*}$top_late]) - min([tcl::mathfunc::min {*}$pins] + $lane_min, [tcl::mathfunc::min {*}$top_late])}]]
    }
    close $channel
    puts [exec cat $file]
}
