# ============================================================================
# eco_vt.tcl  Threshold swaps on the routed top for the last timing misses
# ============================================================================
# The kit's three threshold flavors of a cell share one footprint and one
# pin layout, so a swap between them needs no placement and no routing. A
# cross-session route, which any wiring change would need, routes the
# whole design again (run record top_tree_rebuild), so this pass changes
# no wire. It times the extracted parasitics of the routed database
# (eco_drc_check.tcl) with one corner and one mode a session, as sign-off
# does: with SS and FF in one session the slow corner read -53.2 ps of
# setup on the ECO route of build A where SS alone read +0.9 ps, since a
# generated clock's latency mixes the corners. Four steps (ECO_VT_STEP):
#
#   setup    SS, func: each cell on a path under setup_floor goes to the
#            fastest flavor;
#   hold     FF, func: a cell made faster goes back if a hold path through
#            it is under hold_floor; each cell on a path that misses hold
#            goes to the slowest flavor;
#   shift    FF, shift: a cell made faster goes back if a shift-mode hold
#            path through it is under hold_floor; each cell on a path that
#            misses shift-mode hold goes to the slowest flavor;
#   recheck  SS, func: a cell made slower goes back if a setup path
#            through it is under setup_floor, and setup and hold are
#            reported at the end.
#
# The launching register of a path may swap too; latches, clock gates, the
# cells that drive the clock trees, the lanes and dont_touch cells stay.
# The cells that the shift pass listed on shift-mode hold paths
# (6_4_eco_shift_guard.txt) are never made faster. Each step reads the cell list of the step
# before ($stage_dir/6_7_eco_vt_cells.txt: name, flavor before the pass,
# master now) and writes it again.

source $::env(FLOW_DIR)/trc_top/top.tcl

set step $::env(ECO_VT_STEP)
switch $step {
    setup   { set source 6_6_eco_drc;      set result 6_7_eco_vt_setup; set corner SS; set sdc func }
    hold    { set source 6_7_eco_vt_setup; set result 6_7_eco_vt_hold;  set corner FF; set sdc func }
    shift   { set source 6_7_eco_vt_hold;  set result 6_7_eco_vt_shift; set corner FF; set sdc shift }
    recheck { set source 6_7_eco_vt_shift; set result 6_7_eco_vt;       set corner SS; set sdc func }
    default { error "ECO_VT_STEP is setup, hold, shift or recheck, not $step" }
}
set spef        6_6_eco_drc
set list_file   $stage_dir/6_7_eco_vt_cells.txt
set setup_floor 3.0
set hold_floor  3.0
set rounds      3
set path_limit  2000

load_stage_corners $stage_dir/$source.odb [list $corner]
set clock_tree_built 1
set_flow_rc
read_spef -corner $corner $stage_dir/$spef.spef
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_$sdc.sdc
set block [ord::get_db_block]

# As in eco.tcl: an ICG whose enable is held at 1, as the scan enable
# holds SE in shift, passes no edge in OpenSTA, so such an enable is made
# a don't-care and the registers behind the gate are timed, as sign-off
# times them
proc hold_open_clock_gates {} {
    suppress_msg 1521
    set sources [lmap pin [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $pin}]
    set held {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set name [get_full_name $gate]
        if {"$name/CLK" in $sources} continue
        foreach enable {ENA SE} {
            set pin [get_pins $name/$enable]
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held $pin
            }
        }
    }
    if {[llength $held]} {
        set_logic_dc $held
    }
    puts "clock gate enables held at 1 and made don't-care: [llength $held]"
}
hold_open_clock_gates

# ----------------------------------------------------------------------------
# Cells, flavors and slack
# ----------------------------------------------------------------------------
set rank {R 0 L 1 SL 2}
proc flavor_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
        return [list $stem $flavor]
    }
    return {}
}

proc current_flavor {name} {
    return [lindex [flavor_of [[[[ord::get_db_block] findInst $name] getMaster] getName]] 1]
}

proc swap_to {name flavor} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [flavor_of [[$inst getMaster] getName]] stem old
    if {$old eq $flavor} {
        return ""
    }
    set cells [get_lib_cells -quiet */$stem$flavor]
    if {[llength $cells] == 0} {
        return ""
    }
    replace_cell [get_cells $name] [lindex $cells 0]
    return $old
}

# Slacks are in the SDC's unit, ps
proc worst {side} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc worst_through {name side} {
    set paths [find_timing_paths -path_delay $side -through [get_pins $name/*] -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# The cell list: name -> flavor before the pass
set before [dict create]
if {$step ne "setup"} {
    if {![file exists $list_file]} {
        error "ECO (vt $step): the cell list $list_file of the step before is missing"
    }
    set channel [open $list_file]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq "" || [string match #* $line]} continue
        if {[llength $line] != 3} {
            error "ECO (vt $step): unparsed line in $list_file: $line"
        }
        lassign $line name flavor master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO (vt $step): listed cell $name is not in the design"
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "ECO (vt $step): $name is [[$inst getMaster] getName], the list says $master"
        }
        dict set before $name $flavor
    }
    close $channel
}

proc faster_cells {} {
    set names {}
    dict for {name flavor} $::before {
        if {[dict get $::rank [current_flavor $name]] > [dict get $::rank $flavor]} {
            lappend names $name
        }
    }
    return $names
}

proc slower_cells {} {
    set names {}
    dict for {name flavor} $::before {
        if {[dict get $::rank [current_flavor $name]] < [dict get $::rank $flavor]} {
            lappend names $name
        }
    }
    return $names
}

# The instances between a path's startpoint and its endpoint that may swap
set guard_file $stage_dir/6_4_eco_shift_guard.txt
if {![file exists $guard_file]} {
    error "ECO (vt $step): the shift pass's guard list $guard_file is missing"
}
set guarded [dict create]
set channel [open $guard_file]
foreach name [split [string trim [read $channel]] \n] {
    if {[string match #* $name]} continue
    dict set guarded $name 1
}
close $channel

set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

proc path_cells {path_end {slower 0}} {
    global guarded clock_cells
    set path  [$path_end path]
    set start [[$path start_path] pin]
    set end   [$path_end pin]
    set cells {}
    foreach pin [$path pins] {
        if {$pin eq $start} break
        if {$pin eq $end} continue
        if {[$pin is_top_level_port] || [$pin is_hierarchical]} continue
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        set name [$db_inst getName]
        if {[dict exists $clock_cells $name]} continue
        if {!$slower && [dict exists $guarded $name]} continue
        if {[$db_inst isDoNotTouch]} continue
        set master [$db_inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(DHL|DLL|ICG)} [$master getName]]} continue
        if {![llength [flavor_of [$master getName]]]} continue
        lappend cells $name
    }
    return [lsort -unique $cells]
}

proc record {name old} {
    if {![dict exists $::before $name]} {
        dict set ::before $name $old
    }
}

# Cells of the list put back to their old flavor where the worst path of
# one side through them is under floor; returns how many
proc restore_under {names side floor label} {
    set restored 0
    foreach name $names {
        set slack [worst_through $name $side]
        if {$slack < $floor} {
            swap_to $name [dict get $::before $name]
            puts $::report [format "restored %s to %s (%s %.1f ps through it)" $name [dict get $::before $name] $label $slack]
            incr restored
        }
    }
    return $restored
}

# Every cell on a path under slack_max goes to flavor; returns the number
# of endpoints and of cells changed. Slower cells may be guarded ones.
proc swap_on_paths {side slack_max flavor slower} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $::path_limit \
                  -endpoint_path_count 1 -slack_max $slack_max]
    set names {}
    foreach path_end $ends {
        lappend names {*}[path_cells $path_end $slower]
    }
    set changed 0
    foreach name [lsort -unique $names] {
        set old [swap_to $name $flavor]
        if {$old eq ""} continue
        record $name $old
        incr changed
    }
    return [list [llength $ends] $changed]
}

# ----------------------------------------------------------------------------
# The step
# ----------------------------------------------------------------------------
set report [open $report_dir/eco_vt_$step.txt w]
puts $report "step $step at $corner in $sdc mode; before: setup [worst max] ps, hold [worst min] ps"
switch $step {
    setup {
        for {set round 1} {$round <= $rounds} {incr round} {
            lassign [swap_on_paths max $setup_floor SL 0] ends changed
            puts $report "round $round: $ends endpoints under $setup_floor ps, $changed cells to SL; setup [worst max] ps"
            if {$changed == 0} break
        }
    }
    hold {
        set restored [restore_under [faster_cells] min $hold_floor hold]
        lassign [swap_on_paths min 0 R 1] ends changed
        puts $report "restored for hold: $restored; $ends hold misses, $changed cells on them to R"
    }
    shift {
        set restored [restore_under [faster_cells] min $hold_floor "shift-mode hold"]
        lassign [swap_on_paths min 0 R 1] ends changed
        puts $report "restored for shift-mode hold: $restored; $ends shift-mode hold misses, $changed cells on them to R"
    }
    recheck {
        set restored [restore_under [slower_cells] max $setup_floor setup]
        puts $report "restored for setup: $restored"
    }
}
set counts [dict create]
dict for {name flavor} $before {
    set now [current_flavor $name]
    if {$now ne $flavor} {
        dict incr counts "$flavor to $now"
    }
}
foreach key [lsort [dict keys $counts]] {
    puts $report "cells $key: [dict get $counts $key]"
}
puts $report "after: setup [worst max] ps, hold [worst min] ps"
close $report
puts [exec cat $report_dir/eco_vt_$step.txt]

set channel [open $list_file w]
puts $channel "# Cells whose threshold flavor the vt pass changed (flow/trc_top/eco_vt.tcl, after step $step): name, flavor before, master now"
foreach name [lsort [dict keys $before]] {
    puts $channel "$name [dict get $before $name] [[[$block findInst $name] getMaster] getName]"
}
close $channel

write_db $stage_dir/$result.odb
