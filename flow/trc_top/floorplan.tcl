# ============================================================================
# floorplan.tcl  Die, lane placement, channels and pins of the top
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

read_top_views SS
read_verilog $stage_dir/1_synth.v
link_design $design
set_dont_use $top_dont_use
read_top_sdc constraints/trc_top_func.sdc

# ----------------------------------------------------------------------------
# Die from the lane size
# ----------------------------------------------------------------------------
# Four lanes per row with a channel between neighbors and one at each end,
# two rows facing across the spine. Every channel is at most 12 um. Channel
# widths are taken 0.1 um under the limit, because place_macro moves each
# lane by up to a few tracks to align its pins with the top's tracks.
set channel_limit 12.0
set dbu           [[ord::get_db_block] getDbUnitsPerMicron]
set lane_master   [[lindex [lane_instances] 0] getMaster]
set lane_width    [expr {[$lane_master getWidth]  / double($dbu)}]
set lane_height   [expr {[$lane_master getHeight] / double($dbu)}]

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

set channel_target [expr {$channel_limit - 0.1}]
set edge_channel  [expr {floor($channel_target / $site_width) * $site_width}]
set gap_channel   [expr {$channel_target - $site_width}]
set columns       4

set column_x {}
set x $edge_channel
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x $x
    set x [snap_up [expr {$x + $lane_width + $gap_channel}] $site_width]
}
set die_width [expr {[lindex $column_x end] + $lane_width + $edge_channel}]

# The die holds whole rows. The north lanes are flush with the north edge,
# and the south lanes stand one row above the south edge, because the rails
# of a row on that edge lose their vias and that row is left out. The spine
# is what is left between the rows of lanes.
set south_y       $row_height
set die_rows      [expr {1 + int(floor((2 * $lane_height + $channel_limit) / $row_height))}]
set die_height    [expr {$die_rows * $row_height}]
set north_y       [expr {$die_height - $lane_height}]
set spine_rows    [expr {$die_rows - 1 - 2 * int(ceil($lane_height / $row_height))}]

puts [format "lane %.3f x %.3f um, die %.3f x %.3f um, %d full rows in the spine" \
    $lane_width $lane_height $die_width $die_height $spine_rows]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# South row: lanes 0 to 3 from west to east in R0. North row: lanes 4 to 7
# from east to west in R180, so that both rows face the spine and every pair
# of neighbors is adjacent.
foreach lane [lane_instances] {
    set number [lane_number $lane]
    if {$number < $columns} {
        set location    [list [lindex $column_x $number] $south_y]
        set orientation R0
    } else {
        set location    [list [lindex $column_x [expr {2 * $columns - 1 - $number}]] $north_y]
        set orientation R180
    }
    place_macro -macro_name [$lane getName] -location $location -orientation $orientation

    # LOCKED is the database's name for DEF FIXED
    $lane setPlacementStatus LOCKED
}

dict for {name width} [channel_widths] {
    puts [format "channel %-16s %7.3f um" $name $width]
    if {$width > $channel_limit + 1e-6} {
        error "channel $name is $width um, over the $channel_limit um limit"
    }
}

# Top cells stay in the channels
foreach lane [lane_instances] {
    set box [$lane getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The row on the south edge is removed. The legalizer counts a block's rows
# from the lowest row that exists, so the south lanes start on the first
# remaining row. A lane flush with the die edge would be read one row
# higher than it stands, over the spine's first row, and fail its padding
# check.
#
# The spine's rows next to the lanes are removed too. Their outer rails lie
# on the lane edge, where the spine's M5 straps stop short of them, so
# cells there would draw their current along 18 nm rails from the gaps.
set south_top   [expr {$south_y + $lane_height}]
set empty_rows  [lmap y [list 0 $south_top [expr {$north_y - $row_height}]] {expr {round($y * $dbu)}}]
foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] in $empty_rows} {
        odb::dbRow_destroy $row
    }
}

# No top cells in the outer 60 um of each gap between lanes. Cells there,
# drawn by pins over the lanes, reached those pins along the die edge,
# where only the strip outside the lanes' obstructions carries horizontal
# wires, and that strip overflowed (run record top_global_route). Rows
# that reach that far are cut back to the west and east edge channels,
# where the tap FIFOs and the defect outputs stand. The gaps' inner ends
# beside the spine keep their rows for the halo registers.
set gap_keepout  60.0
set block        [ord::get_db_block]
set lane_boxes   [lmap lane [lane_instances] {$lane getBBox}]
set west_end     [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
set east_start   [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set site_dbu     [expr {round($site_width * $dbu)}]
set cut_rows     0
set kept_root_rows 0

# The clock root's rows: the core clock port stands at the middle of the
# north edge, in the gap between lanes 6 and 5, and its root buffer beside
# it (cts.tcl), so that the port's driver sees the buffer's pin and not
# the 107.6 um of port net down to the spine (run record top_clock_eco:
# 63.5 ps at SS from a port over lane 6). Rows 2 to 5 from the north edge
# are kept across that gap; the edge row is left out as on the south
# edge. A placement blockage keeps them empty until the tree stage.
set root_rows    4
set north_boxes  [lmap lane [lane_instances] {
    if {[lane_number $lane] < 4} continue
    $lane getBBox
}]
set die_middle_dbu [expr {round($die_width / 2 * $dbu)}]
set root_gap_low   [tcl::mathfunc::max {*}[lmap box $north_boxes {
    expr {[$box xMax] <= $die_middle_dbu ? [$box xMax] : 0}
}]]
set root_gap_high  [tcl::mathfunc::min {*}[lmap box $north_boxes {
    expr {[$box xMin] >= $die_middle_dbu ? [$box xMin] : 1e12}
}]]
set root_x     [expr {int(ceil(double($root_gap_low) / $site_dbu)) * $site_dbu}]
set root_sites [expr {int(($root_gap_high - $root_x) / $site_dbu)}]
set row_dbu    [expr {round($row_height * $dbu)}]
set die_top    [expr {round($die_height * $dbu)}]
set root_low   [expr {$die_top - (1 + $root_rows) * $row_dbu}]
set root_high  [expr {$die_top - $row_dbu}]
if {$root_sites < 20} {
    error "the central north gap holds $root_sites sites, too few for the clock root"
}
foreach row [$block getRows] {
    set y      [lindex [$row getOrigin] 1]
    set height [[$row getSite] getHeight]
    if {$y >= round($gap_keepout * $dbu) && $y + $height <= round(($die_height - $gap_keepout) * $dbu)} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set east_x [expr {int(ceil(double($east_start) / $site_dbu)) * $site_dbu}]
    set east_sites [expr {int(([[$block getDieArea] xMax] - $east_x) / $site_dbu)}]
    odb::dbRow_create $block ${name}_west $site 0 $y $orient HORIZONTAL [expr {$west_end / $site_dbu}] $site_dbu
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
    if {$y >= $root_low && $y + $height <= $root_high} {
        odb::dbRow_create $block ${name}_root $site $root_x $y $orient HORIZONTAL $root_sites $site_dbu
        incr kept_root_rows
    }
    incr cut_rows
}
puts "rows cut back to the edge channels: $cut_rows"
if {$kept_root_rows != $root_rows} {
    error "clock root rows: $kept_root_rows made, $root_rows planned"
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x 0 -halo_width_y 0

# The clock root's rows are blocked inside their end caps, which the
# legalizer's check wants on rows it may use
set cap_width [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($dbu)}]
set root_box  [list [expr {$root_x / double($dbu) + $cap_width}] [expr {$root_low / double($dbu)}] \
    [expr {($root_x + $root_sites * $site_dbu) / double($dbu) - $cap_width}] [expr {$root_high / double($dbu)}]]
create_blockage -region $root_box
puts [format "clock root rows: %d rows of %d sites at x = %.3f um, y = %.3f to %.3f um, blocked until the tree stage" \
    $root_rows $root_sites [expr {$root_x / double($dbu)}] [lindex $root_box 1] [lindex $root_box 3]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pin placer finds no slots where a lane meets the die edge, so every
# pin is put on a track of its layer directly, spread evenly over its span
# in name order. Layers alternate where an edge has two.
set die_middle  [expr {$die_width / 2}]
set pin_spacing 0.768
set pin_length  0.5
array set track_offset {M4 0.012 M6 0.016 M7 0.016}
array set track_pitch  {M4 0.048 M6 0.064 M7 0.064}

proc place_edge_pins {pins edge low high layers} {
    set count [llength $pins]
    set step  [expr {($high - $low) / $count}]
    set index 0
    foreach pin [lsort -dictionary [lmap port $pins {get_full_name $port}]] {
        set layer    [lindex $layers [expr {$index % [llength $layers]}]]
        set offset   $::track_offset($layer)
        set pitch    $::track_pitch($layer)
        set position [expr {$low + ($index + 0.5) * $step}]
        incr index
        # North and south pins stand on M7 tracks clear of the straps
        if {$edge in {top bottom}} {
            place_m7_edge_pin $pin $edge $position
            continue
        }
        set position [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
        switch $edge {
            left   { set location [list [expr {$::pin_length / 2}] $position]
                     set size     [list $::pin_length 0.032] }
            right  { set location [list [expr {$::die_width - $::pin_length / 2}] $position]
                     set size     [list $::pin_length 0.032] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    }
}

proc centred_span {middle pins} {
    set half [expr {[llength $pins] * $::pin_spacing / 2}]
    return [list [expr {$middle - $half}] [expr {$middle + $half}]]
}

# Each lane's chains over that lane, on the die edge that the lane touches,
# each port at the x of the lane pin that it joins, so that its net runs
# straight across the lane on M7. With the ports spread evenly over the
# lane and a port buffer in the spine, the global router took a jog at the
# die edge and then ran the net on M5 across the lane, where M5 has no
# tracks (run record top_backend_trial, section Global routing). These
# ports are placed first, and take the free track nearest to their lane
# pin that clears the M7 straps.
set lane_chains 16
foreach lane [lane_instances] {
    set number [lane_number $lane]
    set edge   [expr {$number < $columns ? "bottom" : "top"}]
    for {set chain 0} {$chain < $lane_chains} {incr chain} {
        set bit [expr {$number * $lane_chains + $chain}]
        foreach kind {scan_in scan_out} {
            set box [[$lane findITerm "$kind\[$chain\]"] getBBox]
            set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            place_m7_edge_pin "$kind\[$bit\]" $edge $x
        }
    }
}

# The core clock at the middle of the north edge, over the gap beside its
# root rows; coverage and the core reset centred around it
set clock_track [place_m7_edge_pin clk_core top $die_middle]
if {$clock_track * $dbu < $root_gap_low || $clock_track * $dbu > $root_gap_high} {
    error "clk_core stands at x = $clock_track um, outside the gap of its root rows"
}
puts [format "clk_core at x = %.3f um on the north edge" $clock_track]
set north_pins [get_ports {cov_* rst_core_n}]
place_edge_pins $north_pins top {*}[centred_span $die_middle $north_pins] M7

# Test controls and the top's own chains, centred on the south edge
set top_chains  [expr {[llength [get_ports {scan_in[*]}]] - 8 * $lane_chains}]
set south_pins  [get_ports {scan_clk test_mode scan_en}]
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set bit [expr {8 * $lane_chains + $chain}]
    set south_pins [concat $south_pins [get_ports "scan_in\[$bit\] scan_out\[$bit\]"]]
}
place_edge_pins $south_pins bottom {*}[centred_span $die_middle $south_pins] M7

# Taps and the link clock along the whole west edge, defects along the
# whole east edge, on M4 and M6 into the edge channels. Taps 0 to 3 take the
# south half, beside their lanes, and taps 4 to 7 the north half.
set edge_margin 2.0
place_edge_pins [get_ports {tap* clk_link rst_link_n}] left  $edge_margin [expr {$die_height - $edge_margin}] {M4 M6}
place_edge_pins [get_ports {defect_*}]                 right $edge_margin [expr {$die_height - $edge_margin}] {M4 M6}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
write_db $stage_dir/2_floorplan.odb
