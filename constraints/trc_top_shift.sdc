# ============================================================================
# trc_top_shift.sdc  Top scan shift on the four staggered phases
# ============================================================================

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 2000 [get_ports scan_clk]

# Shift: test logic on
set_case_analysis 1 [get_ports test_mode]

# The tester parks the functional clocks low through shift
set_case_analysis 0 [get_ports {clk_core clk_link}]

# ----------------------------------------------------------------------------
# Stagger muxes
# ----------------------------------------------------------------------------
# shift_select is high through shift. It is held at the select inputs of
# every top clock mux, so that only the shift phases pass through them.
set_case_analysis 1 [get_pins -hierarchical *_clock_mux*u_select/B2]
set_case_analysis 1 [get_pins -hierarchical *_clock_mux*u_select_invert/A]

# ----------------------------------------------------------------------------
# Shift phases
# ----------------------------------------------------------------------------
# The Johnson counter divides scan_clk by four. Phase P is high from
# 2P to 2P + 4 ns, so it rises on scan_clk edge 1 + 2P and falls on edge
# 5 + 2P.
for {set phase 0} {$phase < 4} {incr phase} {
    set gate_clock  [get_pins -hierarchical "*u_phase_gate$phase*/CLK"]
    set first_edge  [expr {1 + 2 * $phase}]

    # Phase clock on its gate's clock pin, behind the counter, so that the
    # gate enable is timed against the phase edges. The gate passes it on.
    create_generated_clock -name shift_phase$phase -source [get_ports scan_clk] \
        -edges [list $first_edge [expr {$first_edge + 4}] [expr {$first_edge + 8}]] $gate_clock
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The lane views time scan_en against clk_core alone, which is parked here,
# so scan_en is held high at the lane pins, as in the lane's own shift mode.
set_case_analysis 1 [get_pins u_lane*/scan_en]

source constraints/trc_top_common.sdc

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------
# scan_en falls while the phases run, 0.5 to 1.0 ns after the phase-3 edge
# of a group, and reaches the phase gate enables without a synchronizer.
# The early bound keeps the hold of the phase-3 scan enables and of gate 3,
# which take that edge after the phase tree's insertion, and the late bound
# the setup of gate 0 at the next edge. Timed against every scan_clk edge,
# the early bound also covers the other phases.
set scan_en_window [at_mean_arrival scan_clk]
set_input_delay {*}$scan_en_window -max 1000 [get_ports scan_en]
set_input_delay {*}$scan_en_window -min 500  [get_ports scan_en]
