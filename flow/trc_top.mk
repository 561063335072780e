# ============================================================================
# trc_top.mk  Build of the top partition from synthesis to GDS
# ============================================================================

TOP          := trc_top
TOP_DIR      := $(BUILD_DIR)/$(TOP)
TOP_LOGS     := $(TOP_DIR)/logs
TOP_REPORTS  := $(TOP_DIR)/reports
TOP_SCRIPTS  := $(FLOW_DIR)/$(TOP)

# The lane's views come from its own build; another folder can stand in
LANE_VIEW_DIR ?= $(LANE_DIR)
TOP_LANE_VIEWS := $(LANE_VIEW_DIR)/$(LANE).lef $(LANE_VIEW_DIR)/$(LANE)_SS.lib

# Top RTL; the lane enters only through its port list
TOP_UNITS    := trc_pkg trc_clock_gate trc_clock_mux trc_sync trc_reset_sync \
                trc_skid_buffer trc_tap_fifo trc_pixel_route trc_config_decode \
                trc_coverage_fifo trc_coverage_split trc_halo_exchange \
                trc_defect_merge trc_shift_stagger trc_top
TOP_RTL      := $(foreach unit,$(TOP_UNITS),rtl/$(unit).sv)
TOP_LANE_RTL := rtl/$(LANE).sv

TOP_SDC      := constraints/$(TOP)_common.sdc constraints/$(TOP)_func.sdc \
                constraints/$(TOP)_capture.sdc constraints/$(TOP)_shift.sdc

# The stages up to the func ECO read the func constraints alone
TOP_FUNC_SDC := constraints/$(TOP)_common.sdc constraints/$(TOP)_func.sdc
TOP_COMMON   := $(FLOW_DIR)/common.tcl $(TOP_SCRIPTS)/top.tcl

# The final database follows the port skew ECO. TOP_FINAL_SOURCE =
# 6_10_eco_slew names the slew ECO's database, 6_9_eco_clock the clock
# ECO's database,
# 6_8_eco_post the post-route ECO's database,
# 6_7_eco_vt names the threshold pass's database, 6_2_route the routed
# database without any ECO.
TOP_FINAL_SOURCE ?= 6_11_eco_skew

TOP_ENV       = STAGE_DIR=$(TOP_DIR) REPORT_DIR=$(TOP_REPORTS) LOG_DIR=$(TOP_LOGS) LANE_VIEW_DIR=$(LANE_VIEW_DIR)

define top_openroad
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top $(1): $(TOP_SCRIPTS)/$(1).tcl"
	@start=$$(date +%s); \
	$(TOP_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit $(TOP_SCRIPTS)/$(1).tcl \
	    > $(TOP_LOGS)/$(1)$(3).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1)$(3).log; exit 1; }; \
	echo "top $(1)$(3): $$(( $$(date +%s) - start )) s"
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-ir top-scan top-cts top-grt top-route top-eco \
        top-final top-clean

# The lane's timing views come with its abstract (Makefile, lane-abstract)
ifeq ($(LANE_VIEW_DIR),$(LANE_DIR))
$(LANE_DIR)/$(LANE)_%.lib: $(LANE_DIR)/$(LANE).lef
	@test -f $@ || { echo "missing lane view $@"; exit 1; }
endif

# Synthesis
$(TOP_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_LANE_RTL) $(TOP_SCRIPTS)/synth.tcl $(FLOW_DIR)/common.tcl,$(PLATFORM_DIR))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp $(LIB_STAMP)
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top synth: $(TOP_SCRIPTS)/synth.tcl"
	@start=$$(date +%s); \
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" LANE_RTL_FILE=$(TOP_LANE_RTL) \
	    $(YOSYS) -q -l $(TOP_LOGS)/synth.log -c $(TOP_SCRIPTS)/synth.tcl \
	    > /dev/null 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }; \
	echo "top synth: $$(( $$(date +%s) - start )) s"
	@grep -E "cells$$|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -2

top-synth: $(TOP_DIR)/1_synth.v

# Floorplan
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.stamp $(TOP_LANE_VIEWS) FORCE
	$(call content_stamp,$@,$(TOP_DIR)/1_synth.stamp $(TOP_SCRIPTS)/floorplan.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_LANE_VIEWS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp $(TOP_DIR)/1_synth.v
	$(call top_openroad,floorplan)

top-floorplan: $(TOP_DIR)/2_floorplan.odb

# Power grid
$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/2_floorplan.stamp $(TOP_SCRIPTS)/pdn.tcl $(TOP_COMMON))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp $(TOP_DIR)/2_floorplan.odb
	$(call top_openroad,pdn)

top-pdn: $(TOP_DIR)/3_pdn.odb

# Placement
$(TOP_DIR)/4_place.stamp: $(TOP_DIR)/3_pdn.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/3_pdn.stamp $(TOP_SCRIPTS)/place.tcl $(TOP_COMMON) $(TOP_FUNC_SDC))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.stamp $(TOP_DIR)/3_pdn.odb
	$(call top_openroad,place)

top-place: $(TOP_DIR)/4_place.odb

# Static IR of the top under both workloads, with its maps (ir.mk)
top-ir: ir-top

# Scan: SDFH flops, chains by phase and location, scan_en tree
TOP_CHAIN_MAP := doc/scan/$(TOP)_chains.txt

$(TOP_DIR)/4_2_scan.stamp: $(TOP_DIR)/4_place.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/4_place.stamp $(TOP_SCRIPTS)/scan.tcl $(FLOW_DIR)/scan_common.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(LANE_CHAIN_MAP))

$(TOP_DIR)/4_2_scan.odb: $(TOP_DIR)/4_2_scan.stamp $(TOP_DIR)/4_place.odb
	$(call top_openroad,scan,CHAIN_MAP=$(TOP_CHAIN_MAP) LANE_CHAIN_MAP=$(LANE_CHAIN_MAP))

top-scan: $(TOP_DIR)/4_2_scan.odb

# Clock trees: register trees under the stagger muxes, the trunk to the
# lanes and muxes, the shift phases; repair at SS and FF
$(TOP_DIR)/5_cts.stamp: $(TOP_DIR)/4_2_scan.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/4_2_scan.stamp $(TOP_SCRIPTS)/cts.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOP_LANE_VIEWS))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.stamp $(TOP_DIR)/4_2_scan.odb
	$(call top_openroad,cts)

top-cts: $(TOP_DIR)/5_cts.odb

# Global route, judged before detailed routing; repair waits for the ECO
$(TOP_DIR)/6_1_global_route.stamp: $(TOP_DIR)/5_cts.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/5_cts.stamp $(TOP_SCRIPTS)/global_route.tcl $(TOP_SCRIPTS)/routing.tcl $(TOP_COMMON) $(TOP_FUNC_SDC))

$(TOP_DIR)/6_1_global_route.odb: $(TOP_DIR)/6_1_global_route.stamp $(TOP_DIR)/5_cts.odb
	$(call top_openroad,global_route)

top-grt: $(TOP_DIR)/6_1_global_route.odb

# Detailed route
$(TOP_DIR)/6_2_route.stamp: $(TOP_DIR)/6_1_global_route.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_1_global_route.stamp $(TOP_SCRIPTS)/route.tcl $(TOP_COMMON))

$(TOP_DIR)/6_2_route.odb: $(TOP_DIR)/6_2_route.stamp $(TOP_DIR)/6_1_global_route.odb
	$(call top_openroad,route)

top-route: $(TOP_DIR)/6_2_route.odb

# Repair on the routed database with extracted parasitics; the func, shift
# and recover passes place their changes, and one route builds every
# signal wire again from the recover pass's global route
$(TOP_DIR)/6_3_eco.stamp: $(TOP_DIR)/6_2_route.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_2_route.stamp $(TOP_SCRIPTS)/eco_extract.tcl $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/clock_balance.tcl $(TOP_SCRIPTS)/routing.tcl $(TOP_COMMON) $(TOP_FUNC_SDC))

$(TOP_DIR)/6_3_eco.odb: $(TOP_DIR)/6_3_eco.stamp $(TOP_DIR)/6_2_route.odb
	$(call top_openroad,eco_extract)
	$(call top_openroad,eco,ECO_MODE=func,_func)

# Hold repair of the shift mode on the func pass's result
$(TOP_DIR)/6_4_eco_shift.stamp: $(TOP_DIR)/6_3_eco.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_3_eco.stamp $(TOP_SDC))

$(TOP_DIR)/6_4_eco_shift.odb: $(TOP_DIR)/6_4_eco_shift.stamp $(TOP_DIR)/6_3_eco.odb
	$(call top_openroad,eco,ECO_MODE=shift,_shift)

# Func setup and hold again, on a global route of the shift pass's result
$(TOP_DIR)/6_4_eco_recover.stamp: $(TOP_DIR)/6_4_eco_shift.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_4_eco_shift.stamp)

# A guarded setup repair that stops on the incremental global route's edge
# usage asks for a new session without the guard (eco.tcl)
$(TOP_DIR)/6_4_eco_recover.odb: $(TOP_DIR)/6_4_eco_recover.stamp $(TOP_DIR)/6_4_eco_shift.odb
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top eco: $(TOP_SCRIPTS)/eco.tcl (recover)"
	@start=$$(date +%s); log=$(TOP_LOGS)/eco_recover.log; \
	if ! $(TOP_ENV) ECO_MODE=recover $(OPENROAD) -no_init -no_splash -exit $(TOP_SCRIPTS)/eco.tcl > $$log 2>&1; then \
	    if ! grep -q "the pass is to run again without the guard" $$log; then tail -20 $$log; exit 1; fi; \
	    mv $$log $(TOP_LOGS)/eco_recover_guarded.log; \
	    echo "top eco_recover: the guarded setup repair stopped on the global route; again without the guard"; \
	    $(TOP_ENV) ECO_MODE=recover ECO_RECOVER_UNGUARDED=1 $(OPENROAD) -no_init -no_splash -exit \
	        $(TOP_SCRIPTS)/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	fi; \
	echo "top eco_recover: $$(( $$(date +%s) - start )) s"

# Detailed route of every pass's changes
$(TOP_DIR)/6_5_eco_route.stamp: $(TOP_DIR)/6_4_eco_recover.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_4_eco_recover.stamp $(TOP_SCRIPTS)/eco_route.tcl)

$(TOP_DIR)/6_5_eco_route.odb: $(TOP_DIR)/6_5_eco_route.stamp $(TOP_DIR)/6_4_eco_recover.odb
	$(call top_openroad,eco_route)

# The ECO route's last violations: a supply via stack under a marker goes,
# and the cells at any other marker move aside for a new route; the
# router's own check reads every marker's box before the repair and again
# after it, each in a session of its own
$(TOP_DIR)/6_6_eco_drc.stamp: $(TOP_DIR)/6_5_eco_route.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_5_eco_route.stamp $(TOP_SCRIPTS)/eco_drc.tcl $(TOP_SCRIPTS)/eco_drc_check.tcl $(TOP_SCRIPTS)/eco_markers.tcl)

$(TOP_DIR)/6_6_eco_drc.odb: $(TOP_DIR)/6_6_eco_drc.stamp $(TOP_DIR)/6_5_eco_route.odb
	$(call top_openroad,eco_drc_check,ECO_DRC_CHECK_STEP=before,_before)
	$(call eco_route_attempts,eco_drc,,$(TOP_DIR)/6_6_eco_drc_clear.txt,eco_drc)
	$(call top_openroad,eco_drc_check)

# Threshold swaps for the last setup and hold misses on the extracted
# parasitics, with no change of placement or wiring, one corner and mode a
# session: setup at SS, hold at FF, shift-mode hold at FF, setup again at SS
$(TOP_DIR)/6_7_eco_vt.stamp: $(TOP_DIR)/6_6_eco_drc.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_6_eco_drc.stamp $(TOP_SCRIPTS)/eco_vt.tcl)

$(TOP_DIR)/6_7_eco_vt.odb: $(TOP_DIR)/6_7_eco_vt.stamp $(TOP_DIR)/6_6_eco_drc.odb
	$(call top_openroad,eco_vt,ECO_VT_STEP=setup,_setup)
	$(call top_openroad,eco_vt,ECO_VT_STEP=hold,_hold)
	$(call top_openroad,eco_vt,ECO_VT_STEP=shift,_shift)
	$(call top_openroad,eco_vt,ECO_VT_STEP=recheck,_recheck)

# Post-route ECO: a change list from the threshold pass's database, one
# corner and mode a session (clock-pin slew at TT, setup and slew at SS,
# hold at FF, shift-mode hold at FF, func setup at SS of the data pins
# that the shift step would delay), then the changes and a route of the
# changed nets in the existing wiring, in two rounds. The router can stop
# on a pin with no access point on a net that the ECO did not change
# (DRT-1231); that net then loses its wires too, in a new session, up to
# six attempts.
# A routed ECO stage run up to six times: each pin that the router found
# without an access point (DRT-1231), or left unreached on a net whose
# wires it broke in rip-up (DRT-0206, pins dumped as INSTTERM lines), has
# its net listed in the clear file ($(3)), whose nets the next attempt
# routes again from their guides. $(1) names the script, $(2) the
# environment, $(4) the log prefix.
define eco_route_attempts
	@rm -f $(3)
	@for attempt in 1 2 3 4 5 6; do \
	    start=$$(date +%s); log=$(TOP_LOGS)/$(4)_$$attempt.log; \
	    if $(TOP_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit $(TOP_SCRIPTS)/$(1).tcl > $$log 2>&1; then \
	        echo "top $(4) (attempt $$attempt): $$(( $$(date +%s) - start )) s"; exit 0; \
	    fi; \
	    pins=$$( { sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log; \
	        if grep -q 'ERROR DRT-0206' $$log; then \
	            sed -n 's|^INSTTERM: (INST/CELL/TERM/NET) \([^ ]*\) [^ ]* \([^ ]*\) .*|\1/\2|p' $$log; \
	        fi; } ); \
	    if [ -z "$$pins" ]; then tail -20 $$log; exit 1; fi; \
	    echo "top $(4) (attempt $$attempt): no access point or a broken route at" "$$(echo "$$pins" | tr '\n' ' ')" "their nets are routed again"; \
	    echo "$$pins" >> $(3); \
	done; \
	echo "top $(4): a pin without access point or a broken route after 6 attempts"; exit 1
endef

define eco_post_round
	$(call top_openroad,eco_post_list,ECO_POST_ROUND=$(1) ECO_POST_STEP=clock,_clock_$(1))
	$(call top_openroad,eco_post_list,ECO_POST_ROUND=$(1) ECO_POST_STEP=setup,_setup_$(1))
	$(call top_openroad,eco_post_list,ECO_POST_ROUND=$(1) ECO_POST_STEP=hold,_hold_$(1))
	$(call top_openroad,eco_post_list,ECO_POST_ROUND=$(1) ECO_POST_STEP=shift,_shift_$(1))
	$(call top_openroad,eco_post_list,ECO_POST_ROUND=$(1) ECO_POST_STEP=confirm,_confirm_$(1))
	$(call eco_route_attempts,eco_post,ECO_POST_ROUND=$(1),$(TOP_DIR)/6_8_eco_post_clear_$(1).txt,eco_post_$(1))
endef

$(TOP_DIR)/6_8_eco_post_1.stamp: $(TOP_DIR)/6_7_eco_vt.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_7_eco_vt.stamp $(TOP_SCRIPTS)/eco_post_list.tcl $(TOP_SCRIPTS)/eco_post.tcl)

$(TOP_DIR)/6_8_eco_post_1.odb: $(TOP_DIR)/6_8_eco_post_1.stamp $(TOP_DIR)/6_7_eco_vt.odb
	$(call eco_post_round,1)

$(TOP_DIR)/6_8_eco_post.stamp: $(TOP_DIR)/6_8_eco_post_1.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_8_eco_post_1.stamp)

$(TOP_DIR)/6_8_eco_post.odb: $(TOP_DIR)/6_8_eco_post.stamp $(TOP_DIR)/6_8_eco_post_1.odb
	$(call eco_post_round,2)

# Clock ECO: the flat design's shift-mode hold at FF at lane input pins and
# output ports, and the top registers whose clock arrives after the latest
# lane register, which take it earlier through the tree's own cells
# (eco_clock_list.tcl); the changes routed in the existing wiring. Each
# part has its own stamp: extraction, the flat step, the list steps and
# the changes with their route.
$(TOP_DIR)/6_9_eco_clock_source.stamp: $(TOP_DIR)/6_8_eco_post.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_8_eco_post.stamp $(TOP_SCRIPTS)/eco_clock_extract.tcl)

$(TOP_DIR)/6_9_eco_clock_source.spef: $(TOP_DIR)/6_9_eco_clock_source.stamp $(TOP_DIR)/6_8_eco_post.odb
	$(call top_openroad,eco_clock_extract)

$(TOP_DIR)/6_9_eco_clock_flat.stamp: $(TOP_DIR)/6_9_eco_clock_source.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_9_eco_clock_source.stamp $(TOP_SCRIPTS)/eco_clock_flat.tcl scripts/flat_timing.tcl)

$(TOP_DIR)/6_9_eco_clock_flat.txt: $(TOP_DIR)/6_9_eco_clock_flat.stamp $(TOP_DIR)/6_9_eco_clock_source.spef $(LIB_STAMP)
	@echo "top eco_clock_flat: $(TOP_SCRIPTS)/eco_clock_flat.tcl"
	@start=$$(date +%s); \
	TOP_STAGE_DIR=$(TOP_DIR) TOP_REPORT_DIR=$(TOP_REPORTS) LANE_NETLIST=$(LANE_VIEW_DIR)/6_final.v \
	    LANE_SPEF=$(LANE_VIEW_DIR)/6_final.spef $(STA) -no_splash -threads 4 -exit $(TOP_SCRIPTS)/eco_clock_flat.tcl \
	    > $(TOP_LOGS)/eco_clock_flat.log 2>&1 || { tail -20 $(TOP_LOGS)/eco_clock_flat.log; exit 1; }; \
	echo "top eco_clock_flat: $$(( $$(date +%s) - start )) s"

$(TOP_DIR)/6_9_eco_clock_list.stamp: $(TOP_DIR)/6_9_eco_clock_flat.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_9_eco_clock_flat.stamp $(TOP_SCRIPTS)/eco_clock_list.tcl)

$(TOP_DIR)/6_9_eco_clock_list.txt: $(TOP_DIR)/6_9_eco_clock_list.stamp $(TOP_DIR)/6_9_eco_clock_flat.txt
	$(call top_openroad,eco_clock_list,ECO_CLOCK_STEP=pull,_pull)
	$(call top_openroad,eco_clock_list,ECO_CLOCK_STEP=hold,_hold)
	$(call top_openroad,eco_clock_list,ECO_CLOCK_STEP=shift,_shift)
	$(call top_openroad,eco_clock_list,ECO_CLOCK_STEP=setup,_setup)

$(TOP_DIR)/6_9_eco_clock.stamp: $(TOP_DIR)/6_9_eco_clock_list.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_9_eco_clock_list.stamp $(TOP_SCRIPTS)/eco_clock.tcl)

$(TOP_DIR)/6_9_eco_clock.odb: $(TOP_DIR)/6_9_eco_clock.stamp $(TOP_DIR)/6_9_eco_clock_list.txt
	$(call eco_route_attempts,eco_clock,,$(TOP_DIR)/6_9_eco_clock_clear.txt,eco_clock)

# Slew ECO: nets over the slew limit on the clock ECO's extracted
# parasitics get a repeater for each group of far loads (eco_slew.tcl);
# the extraction has a session of its own
$(TOP_DIR)/6_10_eco_slew_source.stamp: $(TOP_DIR)/6_9_eco_clock.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_9_eco_clock.stamp $(TOP_SCRIPTS)/eco_slew_extract.tcl)

$(TOP_DIR)/6_10_eco_slew_source.spef: $(TOP_DIR)/6_10_eco_slew_source.stamp $(TOP_DIR)/6_9_eco_clock.odb
	$(call top_openroad,eco_slew_extract)

$(TOP_DIR)/6_10_eco_slew.stamp: $(TOP_DIR)/6_10_eco_slew_source.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_10_eco_slew_source.stamp $(TOP_SCRIPTS)/eco_slew.tcl)

$(TOP_DIR)/6_10_eco_slew.odb: $(TOP_DIR)/6_10_eco_slew.stamp $(TOP_DIR)/6_10_eco_slew_source.spef
	$(call eco_route_attempts,eco_slew,,$(TOP_DIR)/6_10_eco_slew_clear.txt,eco_slew)

# Port skew ECO: a register on a port path of clk_core too far from the
# mean arrival on the slew ECO's extracted parasitics takes its clock
# earlier by delay buffers of the clock balance taken out ahead of its
# stagger mux; the paths that its registers launch and that then fall
# under the hold floor at FF, in the func and capture modes, get delay
# buffers, and so does every endpoint under it at SS in all three modes;
# setup behind each bypass and at each delay-buffered pin is checked in
# every mode (eco_skew_list.tcl, eco_skew.tcl)
$(TOP_DIR)/6_11_eco_skew_source.stamp: $(TOP_DIR)/6_10_eco_slew.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_10_eco_slew.stamp $(TOP_SCRIPTS)/eco_skew_extract.tcl)

$(TOP_DIR)/6_11_eco_skew_source.spef: $(TOP_DIR)/6_11_eco_skew_source.stamp $(TOP_DIR)/6_10_eco_slew.odb
	$(call top_openroad,eco_skew_extract)

$(TOP_DIR)/6_11_eco_skew.stamp: $(TOP_DIR)/6_11_eco_skew_source.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_11_eco_skew_source.stamp $(TOP_SCRIPTS)/eco_skew_list.tcl $(TOP_SCRIPTS)/eco_skew.tcl)

$(TOP_DIR)/6_11_eco_skew.odb: $(TOP_DIR)/6_11_eco_skew.stamp $(TOP_DIR)/6_11_eco_skew_source.spef
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=bypass,_bypass)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=hold ECO_SKEW_MODE=func,_hold_func)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=hold ECO_SKEW_MODE=capture,_hold_capture)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=hold_slow ECO_SKEW_MODE=func,_hold_slow_func)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=hold_slow ECO_SKEW_MODE=capture,_hold_slow_capture)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=hold_slow ECO_SKEW_MODE=shift,_hold_slow_shift)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=check ECO_SKEW_MODE=func,_check_func)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=check ECO_SKEW_MODE=capture,_check_capture)
	$(call top_openroad,eco_skew_list,ECO_SKEW_STEP=check ECO_SKEW_MODE=shift,_check_shift)
	$(call eco_route_attempts,eco_skew,,$(TOP_DIR)/6_11_eco_skew_clear.txt,eco_skew)

top-eco: $(TOP_DIR)/6_11_eco_skew.odb

# Fill, final database, DEF, netlist and parasitics, then the GDS with the
# lane's layout merged in
TOP_LANE_GDS := $(LANE_VIEW_DIR)/final.gds


$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/$(TOP_FINAL_SOURCE).stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/$(TOP_FINAL_SOURCE).stamp $(TOP_SCRIPTS)/final.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb
	$(call top_openroad,final,FINAL_SOURCE=$(TOP_FINAL_SOURCE))

$(TOP_DIR)/final.gds: $(TOP_DIR)/6_final.odb $(TOP_SCRIPTS)/stream.py $(TOP_LANE_GDS) $(LANE_VIEW_DIR)/$(LANE).lef
	@echo "top stream: $(TOP_SCRIPTS)/stream.py"
	@start=$$(date +%s); \
	klayout -b -r $(TOP_SCRIPTS)/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=$(TOP) \
	    -rd def_file=$(TOP_DIR)/6_final.def -rd lane_lef=$(LANE_VIEW_DIR)/$(LANE).lef \
	    -rd lane_gds=$(TOP_LANE_GDS) -rd gds_file=$@ \
	    > $(TOP_LOGS)/stream.log 2>&1 || { tail -20 $(TOP_LOGS)/stream.log; rm -f $@; exit 1; }; \
	echo "top stream: $$(( $$(date +%s) - start )) s"

top-final: $(TOP_DIR)/final.gds

top-clean:
	rm -rf $(TOP_DIR)
