# ============================================================================
# scan_checks.mk  Shift simulation and chain map checks
# ============================================================================

BUILD_DIR          ?= build
LANE_VIEW_DIR      ?= $(BUILD_DIR)/trc_lane

# A top netlist pairs with the lane netlist that the top was built on
LANE_SCAN_NETLIST  ?= $(BUILD_DIR)/trc_lane/6_final.v
TOP_SCAN_NETLIST   ?= $(BUILD_DIR)/trc_top/6_final.v
TOP_LANE_NETLIST   ?= $(LANE_VIEW_DIR)/6_final.v
LANE_SCAN_MAP      ?= doc/scan/trc_lane_chains.txt
TOP_SCAN_MAP       ?= doc/scan/trc_top_chains.txt

.PHONY: shift-sim-lane shift-sim-top check-chains-lane check-chains-top

shift-sim-lane:
	SHIFT_SIM_WORK=$(BUILD_DIR)/shift_sim/lane scripts/shift_sim.sh lane $(LANE_SCAN_NETLIST) $(LANE_SCAN_MAP)

shift-sim-top:
	SHIFT_SIM_WORK=$(BUILD_DIR)/shift_sim/top scripts/shift_sim.sh top $(TOP_SCAN_NETLIST) $(TOP_SCAN_MAP) \
	    $(TOP_LANE_NETLIST) $(LANE_SCAN_MAP)

check-chains-lane:
	python3 scripts/check_chains.py --lane-map $(LANE_SCAN_MAP) --lane-netlist $(LANE_SCAN_NETLIST)

check-chains-top:
	python3 scripts/check_chains.py --lane-map $(LANE_SCAN_MAP) --lane-netlist $(TOP_LANE_NETLIST) \
	    --top-map $(TOP_SCAN_MAP) --top-netlist $(TOP_SCAN_NETLIST)
