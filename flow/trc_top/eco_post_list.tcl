# ============================================================================
# eco_post_list.tcl  Change list for the top's post-route ECO
# ============================================================================
# Reads the threshold pass's database with the extracted parasitics of the
# ECO route, one corner and one mode a session as sign-off times them (a
# generated clock's latency mixes corners in one session: eco_vt.tcl), and
# writes the changes that eco_post.tcl makes to the routed database. Three
# steps (ECO_POST_STEP), each reading the list of the step before:
#
#   clock  TT, func:  each register whose clock pin is over the clock slew
#                     floor gets a delay buffer of its own beside it, which
#                     takes the long wire off its clock pin;
#   setup  SS, func:  a repeater half way along each two-pin signal net
#                     over the slew limit; each register that captures a
#                     setup miss gets its clock later by whole delay
#                     buffers; a register's buffers stay only as far as
#                     the paths it launches keep their margin;
#   hold   FF, func:  fewer delay buffers where the capture register's own
#                     hold would fall under the floor;
#   shift  FF, shift: the same for its shift-mode hold, and delay buffers
#                     ahead of each scan input whose shift-mode hold is
#                     under the floor; a data pin under the floor is
#                     listed for the confirm step;
#   confirm SS, func: each listed data pin keeps its delay buffers where
#                     its func setup keeps the floor with them, and is
#                     left otherwise.
#
# List lines, one change each:
#   repeater NET X Y                     buffer at X Y (um) on NET
#   skew     REGISTER STEPS              STEPS delay buffers ahead of CLK
#   hold     PIN COUNT                   COUNT delay buffers ahead of PIN
#   check    PIN COUNT                   a data pin's hold buffers, before
#                                        the confirm step reads its setup

source $::env(FLOW_DIR)/trc_top/top.tcl

set step $::env(ECO_POST_STEP)
switch $step {
    clock { set corner TT; set sdc func }
    setup { set corner SS; set sdc func }
    hold  { set corner FF; set sdc func }
    shift { set corner FF; set sdc shift }
    confirm { set corner SS; set sdc func }
    default { error "ECO_POST_STEP is clock, setup, hold, shift or confirm, not $step" }
}
# Two rounds (ECO_POST_ROUND): the second starts from the first's routed
# result, whose parasitics its first step extracts
set round [expr {[info exists ::env(ECO_POST_ROUND)] ? $::env(ECO_POST_ROUND) : 1}]
switch $round {
    1 { set source 6_7_eco_vt;     set spef 6_6_eco_drc }
    2 { set source 6_8_eco_post_1; set spef 6_8_eco_post_1 }
    default { error "ECO_POST_ROUND is 1 or 2, not $round" }
}
set list_file   $stage_dir/6_8_eco_post_list_$round.txt
set report_file $report_dir/eco_post_list_${step}_$round.txt

# Floors and steps, ps. A delay buffer (BUFx2, SLVT as in the tree) adds
# 17.4 ps at SS (the clock balance's mean of 40, run record
# top_tree_rebuild). At FF the hold and shift steps measure the mean delay
# of the tree's own delay buffers of that kind, wire included, and count
# 1.2 times it (10.4 ps on the tree rebuild's threshold pass). A scan
# input's delay buffer (BUFx2, RVT, slower than SLVT) counts 10 ps at FF,
# so that the count errs high. The floors leave room for the wiring of the
# new cells, which the route only then builds.
set setup_floor      5.0
set hold_floor       5.0
set skew_step        17.4
set skew_max_steps   3
set launch_margin    10.0
set si_floor         10.0
set si_step          10.0
set si_max_count     4
# A data pin's delay buffer (BUFx2, RVT) counts 30 ps at SS in the confirm
# step, more than it adds, so that the setup check errs safe
set data_step_ss     30.0
# Sign-off's clock-pin slew limit is 60 ps at TT; 5 ps stay for the route
set clock_slew_floor 55.0

load_stage_corners $stage_dir/$source.odb [list $corner]
set clock_tree_built 1
set_flow_rc
if {$round > 1 && $step eq "clock"} {
    # The kit has one set of extraction rules, which serves every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/$spef.spef
}
read_spef -corner $corner $stage_dir/$spef.spef
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_$sdc.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# As in eco_vt.tcl: an ICG enable held at 1 becomes a don't-care, so that
# the registers behind the gate are timed as sign-off times them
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

set report [open $report_file w]
puts $report "Post-route ECO list, round $round, step $step ($corner, $sdc), on $source with $spef.spef (flow/trc_top/eco_post_list.tcl)"

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc db_inst_of {name} {
    return [sta::sta_to_db_inst [get_cells $name]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Worst slack of one side at a pin, or 1e9 without a path; in ps
proc worst_at {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    set slack [get_property [lindex $paths 0] slack]
    # An unconstrained path reads an infinite slack
    if {![string is double -strict $slack] || $slack > 1e9 || $slack != $slack} {
        return 1e9
    }
    return $slack
}

# ----------------------------------------------------------------------------
# The list
# ----------------------------------------------------------------------------
set changes {}
if {$step ne "clock"} {
    if {![file exists $list_file]} {
        error "ECO post ($step): the list $list_file of the step before is missing"
    }
    set channel [open $list_file]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq "" || [string match #* $line]} continue
        if {[lindex $line 0] ni {repeater skew hold check} || [llength $line] != [dict get {repeater 4 skew 3 hold 3 check 3} [lindex $line 0]]} {
            error "ECO post ($step): unparsed line in $list_file: $line"
        }
        lappend changes $line
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Step clock: clock pins over the slew floor at TT
# ----------------------------------------------------------------------------
# A register beside the tree's own buffers on a branch net takes the
# branch's long wire as its slew; a buffer of its own beside it takes
# that wire on its input instead.
if {$step eq "clock"} {
    set seen [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_slew_floor} continue
        set pin_name [get_full_name $pin]
        set slew [format %.1f $slew]
        set register [sta::sta_to_db_inst [$pin instance]]
        if {![is_register $register] || [dict exists $seen [$register getName]]} continue
        dict set seen [$register getName] 1
        lappend changes [list skew [$register getName] 1]
        puts $report "clock slew $slew ps at $pin_name: a delay buffer beside it"
    }
}

# ----------------------------------------------------------------------------
# Step setup: moved clock pins, slew, setup misses
# ----------------------------------------------------------------------------
if {$step eq "setup"} {
    # Delay buffers of the step before, by register
    set steps_of [dict create]
    set kept {}
    foreach change $changes {
        if {[lindex $change 0] eq "skew"} {
            dict set steps_of [lindex $change 1] [lindex $change 2]
        } else {
            lappend kept $change
        }
    }
    set changes $kept

    # Slew: the Liberty limits at SS, as sign-off reads them, from the
    # timer's own report; every violator line is parsed or the step fails
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set slew_nets [dict create]
    foreach line [split $text \n] {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            error "ECO post ($step): unparsed slew line: $line"
        }
        set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
        if {$pin eq ""} {
            puts $report "slew over the limit at $pin_name: not a cell pin, not repaired here"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set slew_nets [get_full_name $net] 1
    }
    puts $report "nets over the slew limit: [dict size $slew_nets]"
    foreach name [dict keys $slew_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [sta::sta_to_db_net [get_nets $name]]
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts $report "slew over the limit on clock net $name: left to the clock steps"
            continue
        }
        set terms [$net getITerms]
        if {[llength $terms] != 2 || [llength [$net getBTerms]] != 0} {
            puts $report "slew over the limit on $name with [llength $terms] pins: not repaired here"
            continue
        }
        set points [lmap term $terms {term_centre $term}]
        set x [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2.0}]
        set y [expr {([lindex $points 0 1] + [lindex $points 1 1]) / 2.0}]
        lappend changes [list repeater [$net getName] [format %.2f $x] [format %.2f $y]]
        puts $report [format "repeater on %s at %.1f %.1f um (%.0f um between its pins)" \
                          [$net getName] $x $y [distance {*}$points]]
    }

    # Setup misses: the capture register's clock later by whole steps
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $setup_floor]
    puts $report "endpoints under $setup_floor ps of setup: [llength $ends]"
    # A new search frees the path ends of the last one: endpoints first
    set endpoints {}
    foreach path_end $ends {
        set pin [$path_end pin]
        lappend endpoints [list $pin [get_property $path_end slack]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint pin slack
        if {[$pin is_top_level_port]} {
            puts $report "setup [format %.1f $slack] ps at port [get_full_name $pin]: not repaired here"
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_register $inst]} {
            puts $report "setup [format %.1f $slack] ps at [get_full_name $pin]: not a register, not repaired here"
            continue
        }
        set name [$inst getName]
        set need [expr {min($skew_max_steps, int(ceil(($setup_floor - $slack) / $skew_step)))}]
        if {[dict exists $steps_of $name]} {
            set need [expr {max($need, [dict get $steps_of $name])}]
        }
        dict set steps_of $name $need
        puts $report [format "%s: setup %.1f ps: %d steps asked" $name $slack $need]
    }

    # The paths each register launches keep launch_margin
    dict for {name need} $steps_of {
        set launch [worst_at max -from [get_pins $name/CLK]]
        set allowed [expr {int(floor(($launch - $launch_margin) / $skew_step))}]
        set steps [expr {min($need, $allowed)}]
        puts $report [format "%s: %d steps asked, paths it launches %.1f ps: %d steps" \
                          $name $need $launch [expr {max($steps, 0)}]]
        if {$steps <= 0} {
            dict unset steps_of $name
        } else {
            dict set steps_of $name $steps
        }
    }
    dict for {name steps} $steps_of {
        lappend changes [list skew $name $steps]
    }
}

# ----------------------------------------------------------------------------
# Steps hold and shift: the capture registers' own hold
# ----------------------------------------------------------------------------
if {$step in {hold shift}} {
    # Measured in the func mode, whose clock_core tree holds the delay
    # buffers; the shift step reads the hold step's figure
    set step_file $stage_dir/6_8_eco_post_step_ff_$round.txt
    if {$step eq "hold"} {
        set sum 0.0
        set count 0
        foreach cell [get_cells -quiet clock_delay_*] {
            if {[get_property $cell ref_name] ne "BUFx2[vt_suffix $vt_fast]"} continue
            set input  [get_property [get_pins [get_full_name $cell]/A] arrival_max_rise]
            set output [get_property [get_pins [get_full_name $cell]/Y] arrival_max_rise]
            if {![string is double -strict $input] || ![string is double -strict $output]} continue
            set delay [expr {$output - $input}]
            if {$delay <= 0 || $delay > 100} continue
            set sum [expr {$sum + $delay}]
            incr count
        }
        if {$count < 10} {
            error "ECO post ($step): only $count of the tree's delay buffers timed at $corner"
        }
        set skew_step_ff [expr {1.2 * $sum / $count}]
        puts $report [format "delay buffer at %s: mean %.1f ps over %d, counted as %.1f ps" \
                          $corner [expr {$sum / $count}] $count $skew_step_ff]
        set channel [open $step_file w]
        puts $channel $skew_step_ff
        close $channel
    } else {
        if {![file exists $step_file]} {
            error "ECO post ($step): the hold step's delay figure $step_file is missing"
        }
        set skew_step_ff [string trim [read [open $step_file]]]
        if {![string is double -strict $skew_step_ff] || $skew_step_ff <= 0} {
            error "ECO post ($step): unparsed delay figure in $step_file"
        }
        puts $report [format "delay buffer at %s: counted as %.1f ps (step hold)" $corner $skew_step_ff]
    }
    # A register's own hold limits its delay buffers at the data input.
    # At the scan input, which takes a register output straight in, delay
    # buffers ahead of it restore the hold that the later clock takes.
    set kept {}
    set si_counts [dict create]
    foreach change $changes {
        lassign $change kind name amount
        if {$kind eq "hold"} {
            dict set si_counts $name $amount
            continue
        }
        if {$kind eq "skew"} {
            set hold [worst_at min -to [get_pins $name/D]]
            set allowed [expr {int(floor(($hold - $hold_floor) / $skew_step_ff))}]
            set steps [expr {min($amount, $allowed)}]
            puts $report [format "%s: %d steps asked, %s hold %.1f ps at D: %d steps" $name $amount $sdc $hold [expr {max($steps, 0)}]]
            if {$steps <= 0} continue
            set change [list skew $name $steps]
            set si [get_pins -quiet $name/SI]
            if {$si ne ""} {
                set si_hold [worst_at min -to $si]
                set needed [expr {$steps * $skew_step_ff + $hold_floor}]
                if {$si_hold < $needed} {
                    set count [expr {min($si_max_count, int(ceil(($needed - $si_hold) / $si_step)))}]
                    set pin $name/SI
                    if {![dict exists $si_counts $pin] || [dict get $si_counts $pin] < $count} {
                        dict set si_counts $pin $count
                    }
                    puts $report [format "%s: %s hold %.1f ps at SI under %.1f ps: %d delay buffers ahead of SI" \
                                      $name $sdc $si_hold $needed $count]
                }
            }
        }
        lappend kept $change
    }
    dict for {pin count} $si_counts {
        lappend kept [list hold $pin $count]
    }
    set changes $kept
}

# Scan inputs, and data pins fed from input ports, under the floor of
# shift-mode hold
if {$step eq "shift"} {
    set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $si_floor]
    puts $report "endpoints under $si_floor ps of shift-mode hold: [llength $ends]"
    foreach path_end $ends {
        set pin [$path_end pin]
        set slack [get_property $path_end slack]
        set full [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            puts $report [format "shift-mode hold %.1f ps at %s: an output port, not repaired here" $slack $full]
            continue
        }
        # A delay buffer ahead of a data pin also delays its func paths: the
        # confirm step reads their setup before it is kept
        set kind hold
        if {[get_property $pin lib_pin_name] ne "SI"} {
            set kind check
        }
        set count [expr {min($si_max_count, int(ceil(($si_floor - $slack) / $si_step)))}]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]/[get_property $pin lib_pin_name]
        set index [lsearch -exact -index 1 $changes $name]
        if {$index >= 0 && [lindex $changes $index 0] in {hold check}} {
            set count [expr {max($count, [lindex $changes $index 2])}]
            set changes [lreplace $changes $index $index [list $kind $name $count]]
        } else {
            lappend changes [list $kind $name $count]
        }
        if {$kind eq "hold"} {
            puts $report [format "%s: shift-mode hold %.1f ps, %d delay buffers" $full $slack $count]
        } else {
            puts $report [format "%s: shift-mode hold %.1f ps, %d delay buffers if its func setup allows" $full $slack $count]
        }
    }
}

# Data pins of the shift step: kept where the func setup at SS keeps the
# floor with the delay buffers
if {$step eq "confirm"} {
    set kept {}
    foreach change $changes {
        lassign $change kind name count
        if {$kind ne "check"} {
            lappend kept $change
            continue
        }
        set setup [worst_at max -to [get_pins $name]]
        set needed [expr {$count * $data_step_ss + $setup_floor}]
        if {$setup >= $needed} {
            lappend kept [list hold $name $count]
            puts $report [format "%s: func setup %s ps at SS, %d delay buffers kept" $name \
                              [expr {$setup >= 1e9 ? "unconstrained" : [format %.1f $setup]}] $count]
        } else {
            puts $report [format "%s: func setup %.1f ps at SS under %.1f ps, left without delay buffers" $name $setup $needed]
        }
    }
    set changes $kept
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
set channel [open $list_file w]
puts $channel "# Post-route ECO changes, round $round, after step $step (flow/trc_top/eco_post_list.tcl)"
foreach change $changes {
    puts $channel $change
}
close $channel
set counts [dict create repeater 0 skew 0 hold 0 check 0]
foreach change $changes {
    dict incr counts [lindex $change 0]
}
puts $report "changes after round $round, step $step: $counts"
close $report
puts [read [open $report_file]]
