# ============================================================================
# eco_drc_probe.tcl  Router markers for a probe of the ECO DRC stage
# ============================================================================
# Writes two marker reports in the router's format from a top database
# (PROBE_DB) into PROBE_OUT, for eco_drc.tcl through ECO_DRC_SOURCE and
# ECO_DRC_REPORT:
#   edge.rpt  an M6 short inside a lane's outline on the net of a cell
#             within 1 um of that lane's east edge, which sends the cells
#             of that net out of the strip beside the lane
#   tap.rpt   an M2 short over the first tap or end cap with a movable
#             neighbour, on that neighbour's net

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Edge marker
# ----------------------------------------------------------------------------
set reach [expr {round(1.0 * $dbu)}]
set found {}
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} continue
    set lbox [$lane getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set ibox [$inst getBBox]
        if {[$ibox xMin] < [$lbox xMax] || [$ibox xMin] > [$lbox xMax] + $reach} continue
        if {[$ibox yMin] < [$lbox yMin] + 5 * $dbu || [$ibox yMax] > [$lbox yMax] - 5 * $dbu} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$term isOutputSignal]} {
                set found [list $lane $inst $net]
                break
            }
        }
        if {[llength $found]} break
    }
    if {[llength $found]} break
}
if {![llength $found]} {
    error "no movable cell within 1 um of a lane's east edge"
}
lassign $found lane inst net
set x0 [expr {([[$lane getBBox] xMax] - 2.2 * $dbu) / double($dbu)}]
set y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
set channel [open $::env(PROBE_OUT)/edge.rpt w]
puts $channel "violation type: Short"
puts $channel "  srcs: net:[$net getName] obs:[$lane getName]"
puts $channel [format "  bbox = (%.3f, %.3f) - (%.3f, %.3f) on Layer M6" $x0 $y0 [expr {$x0 + 0.05}] [expr {$y0 + 0.05}]]
close $channel
puts "edge marker: net [$net getName] of [$inst getName], [$lane getName]"

# ----------------------------------------------------------------------------
# Tap marker
# ----------------------------------------------------------------------------
set found {}
foreach tap [$block getInsts] {
    if {![string match TAPCELL* [[$tap getMaster] getName]]} continue
    set tbox [$tap getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set ibox [$inst getBBox]
        if {[$ibox yMin] != [$tbox yMin] || abs([$ibox xMin] - [$tbox xMax]) > $dbu / 2} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set found [list $tap $inst $net]
                break
            }
        }
        if {[llength $found]} break
    }
    if {[llength $found]} break
}
if {![llength $found]} {
    error "no tap cell with a movable neighbour"
}
lassign $found tap inst net
set tbox [$tap getBBox]
set channel [open $::env(PROBE_OUT)/tap.rpt w]
puts $channel "violation type: Short"
puts $channel "  srcs: net:[$net getName] net:VSS"
puts $channel [format "  bbox = (%.3f, %.3f) - (%.3f, %.3f) on Layer M2" \
                   [expr {[$tbox xMin] / double($dbu)}] [expr {[$tbox yMin] / double($dbu) + 0.10}] \
                   [expr {[$tbox xMax] / double($dbu)}] [expr {[$tbox yMin] / double($dbu) + 0.14}]]
close $channel
puts "tap marker: [$tap getName], net [$net getName] of [$inst getName]"
