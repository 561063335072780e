# ============================================================================
# trc_top_capture.sdc  Top capture mode at the core and link clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 943    [get_ports clk_core]
create_clock -name clk_link -period 1666.7 [get_ports clk_link]

# Capture cycle: test logic on, flops load their functional data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs only in shift. The tester holds it low in this mode, which
# stops the stagger counter and the shift-select registers.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Stagger muxes
# ----------------------------------------------------------------------------
# shift_select is low in this mode. It is held at the select inputs of every
# top clock mux, so that only clk_core and clk_link pass through them.
set_case_analysis 0 [get_pins -hierarchical *_clock_mux*u_select/B2]
set_case_analysis 0 [get_pins -hierarchical *_clock_mux*u_select_invert/A]

source constraints/trc_top_common.sdc
