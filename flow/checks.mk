# ============================================================================
# checks.mk  Flat timing, clock insertion, scan_en window and SLVT share checks
# ============================================================================

STA          ?= sta
CHECK_DIR    := $(BUILD_DIR)/checks

# A flat shift run with the top's tree takes longest, because its
# constraints seek the mean clock arrival over all registers once for each
# scan chain.
CHECK_LIMIT  := 3600

# The scripts read their netlists and parasitics from TOP_NETLIST, TOP_SPEF,
# LANE_NETLIST and LANE_SPEF, given in the environment or on make's command
# line, else from the final files of both levels.

# Run one check with its log. A crash or a time-out fails it like a miss.
define run_check
	@mkdir -p $(dir $(2))
	@echo "check $(1): $(2)"
	@timeout $(CHECK_LIMIT) $(3) > $(2) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|WARN) " $(2); \
	if [ $$status -ne 0 ]; then \
	    grep -q "^FAIL " $(2) || { tail -20 $(2); echo "FAIL $(1): exit status $$status, see $(2)"; }; \
	    exit 1; \
	fi
endef

.PHONY: flat-timing clock-insertion scan-en-window slvt-share

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner, each with 4 threads
FLAT_MODES   := func capture shift
FLAT_CORNERS := SS FF
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: $(LIB_STAMP)
	$(call run_check,flat timing $*,$(CHECK_DIR)/flat_timing/$*.log, \
	    env FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	    CHECK_REPORT_DIR=$(CHECK_DIR)/flat_timing $(STA) -no_splash -threads 4 -exit scripts/flat_timing.tcl)

flat-timing: $(FLAT_RUNS)
	@cat $(foreach run,$(FLAT_RUNS),$(CHECK_DIR)/flat_timing/flat_timing_$(subst -,_,$(run:flat-timing-%=%)).txt)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------
clock-insertion: $(LIB_STAMP)
	$(call run_check,clock insertion,$(CHECK_DIR)/clock_insertion/clock_insertion.log, \
	    env CHECK_REPORT_DIR=$(CHECK_DIR)/clock_insertion $(STA) -no_splash -threads 4 -exit scripts/clock_insertion.tcl)

# ----------------------------------------------------------------------------
# scan_en window
# ----------------------------------------------------------------------------
# The shift mode's scan_en fall window, flat with the lanes' scan enables
# timed, one session a corner
SCAN_EN_RUNS := $(foreach corner,SS FF,scan-en-window-$(corner))

.PHONY: $(SCAN_EN_RUNS)

$(SCAN_EN_RUNS): scan-en-window-%: $(LIB_STAMP)
	$(call run_check,scan_en window $*,$(CHECK_DIR)/scan_en_window/$*.log, \
	    env FLAT_CORNER=$* CHECK_REPORT_DIR=$(CHECK_DIR)/scan_en_window $(STA) -no_splash -threads 4 -exit scripts/scan_en_window.tcl)

scan-en-window: $(SCAN_EN_RUNS)
	@cat $(foreach corner,SS FF,$(CHECK_DIR)/scan_en_window/scan_en_window_$(corner).txt)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
slvt-share:
	$(call run_check,slvt share,$(CHECK_DIR)/slvt_share/slvt_share.log, \
	    python3 scripts/slvt_share.py --report-dir $(CHECK_DIR)/slvt_share)
