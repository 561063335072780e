# ============================================================================
# Makefile  Build of the lane and top partitions
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR    ?= build
FLOW_DIR     := flow
YOSYS        ?= yosys
OPENROAD     ?= openroad

export FLOW_HOME BUILD_DIR FLOW_DIR

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of its inputs' names and contents and is rewritten
# only when that hash changes, so a fresh checkout with new file dates reuses
# the databases in build/.
define content_stamp
	@mkdir -p $(dir $(1))
	@for file in $(2); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	@hash=$$( { echo '$(2) $(3)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then echo $$hash > $(1); echo "stamp $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The kit's Liberty files are read in place for OpenROAD, but Yosys and ABC
# read plain text, so each corner's files are unzipped under build/lib, and
# each flavor's logic cells at SS are joined into one library for ABC.
LIB_STAMP := $(BUILD_DIR)/lib/.unzipped

$(LIB_STAMP):
	@mkdir -p $(BUILD_DIR)/lib
	@for source in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	    name=$$(basename $$source | sed -E 's/_nldm_[0-9]+\.lib(\.gz)?$$/.lib/'); \
	    zcat -f $$source > $(BUILD_DIR)/lib/$$name; \
	done
	@for vt in RVT LVT SLVT; do \
	    python3 $(FLOW_DIR)/merge_liberty.py $(BUILD_DIR)/lib/asap7sc7p5t_LOGIC_$${vt}_SS.lib \
	        $(foreach group,INVBUF SIMPLE AO OA,$(BUILD_DIR)/lib/asap7sc7p5t_$(group)_$${vt}_SS.lib); \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
LANE         := trc_lane
LANE_DIR     := $(BUILD_DIR)/$(LANE)
LANE_LOGS    := $(LANE_DIR)/logs
LANE_REPORTS := $(LANE_DIR)/reports
LANE_SCRIPTS := $(FLOW_DIR)/$(LANE)

# RTL of the lane: the design file's list, else every source but the top's own
TOP_ONLY_RTL := trc_top trc_tap_fifo trc_sync trc_reset_sync trc_pixel_route \
                trc_config_decode trc_coverage_split trc_halo_exchange \
                trc_defect_merge trc_shift_stagger trc_sync_fifo
LANE_RTL_DIR ?= rtl
ifneq ($(wildcard designs/$(LANE).json),)
LANE_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LANE).json"))["files"]))')
else
LANE_RTL     ?= $(LANE_RTL_DIR)/trc_pkg.sv $(filter-out $(LANE_RTL_DIR)/trc_pkg.sv \
                $(foreach name,$(TOP_ONLY_RTL),$(LANE_RTL_DIR)/$(name).sv), \
                $(sort $(wildcard $(LANE_RTL_DIR)/*.sv)))
endif

LANE_SDC     := constraints/$(LANE)_common.sdc constraints/$(LANE)_flow.sdc constraints/$(LANE)_func.sdc \
                constraints/$(LANE)_capture.sdc constraints/$(LANE)_shift.sdc
LANE_COMMON  := $(FLOW_DIR)/common.tcl $(LANE_SCRIPTS)/lane.tcl

LANE_ENV      = STAGE_DIR=$(LANE_DIR) REPORT_DIR=$(LANE_REPORTS) LOG_DIR=$(LANE_LOGS)

# Run one stage with its log; the tools' exit status fails the target
define lane_openroad
	@mkdir -p $(LANE_LOGS) $(LANE_REPORTS)
	@echo "lane $(1): $(LANE_SCRIPTS)/$(1).tcl"
	@start=$$(date +%s); \
	$(LANE_ENV) $(2) $(OPENROAD) -no_init -no_splash -exit $(LANE_SCRIPTS)/$(1).tcl \
	    > $(LANE_LOGS)/$(1)$(3).log 2>&1 || { tail -20 $(LANE_LOGS)/$(1)$(3).log; exit 1; }; \
	echo "lane $(1)$(3): $$(( $$(date +%s) - start )) s"
endef

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-scan lane-cts lane-route lane-eco lane-final lane-abstract \
        ci-lane lane-clean

# Synthesis
$(LANE_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$@,$(LANE_RTL) $(LANE_SCRIPTS)/synth.tcl $(LANE_SCRIPTS)/abc_delay.script $(FLOW_DIR)/common.tcl,$(PLATFORM_DIR))

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/1_synth.stamp $(LIB_STAMP)
	@mkdir -p $(LANE_LOGS) $(LANE_REPORTS)
	@echo "lane synth: $(LANE_SCRIPTS)/synth.tcl"
	@start=$$(date +%s); \
	$(LANE_ENV) RTL_FILES="$(LANE_RTL)" $(YOSYS) -q -l $(LANE_LOGS)/synth.log -c $(LANE_SCRIPTS)/synth.tcl \
	    > /dev/null 2>&1 || { tail -20 $(LANE_LOGS)/synth.log; exit 1; }; \
	echo "lane synth: $$(( $$(date +%s) - start )) s"
	@grep -E "cells$$|Chip area" $(LANE_REPORTS)/synth_stat_cells.txt

lane-synth: $(LANE_DIR)/1_synth.v

# Floorplan
$(LANE_DIR)/2_floorplan.stamp: $(LANE_DIR)/1_synth.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/1_synth.stamp $(LANE_SCRIPTS)/floorplan.tcl $(LANE_COMMON) $(LANE_SDC))

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_floorplan.stamp $(LANE_DIR)/1_synth.v
	$(call lane_openroad,floorplan)

lane-floorplan: $(LANE_DIR)/2_floorplan.odb

# Power grid
$(LANE_DIR)/3_pdn.stamp: $(LANE_DIR)/2_floorplan.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/2_floorplan.stamp $(LANE_SCRIPTS)/pdn.tcl $(LANE_COMMON))

$(LANE_DIR)/3_pdn.odb: $(LANE_DIR)/3_pdn.stamp $(LANE_DIR)/2_floorplan.odb
	$(call lane_openroad,pdn)

lane-pdn: $(LANE_DIR)/3_pdn.odb

# Placement: global placement alone for CI, then repair and legalization
$(LANE_DIR)/4_place.stamp: $(LANE_DIR)/3_pdn.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/3_pdn.stamp $(LANE_SCRIPTS)/global_place.tcl $(LANE_SCRIPTS)/place.tcl $(LANE_COMMON) $(LANE_SDC))

$(LANE_DIR)/4_1_global_place.odb: $(LANE_DIR)/4_place.stamp $(LANE_DIR)/3_pdn.odb
	$(call lane_openroad,global_place)

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/4_1_global_place.odb
	$(call lane_openroad,place)

# Copy with scan flops swapped in, for the timing they will cost
$(LANE_DIR)/4_place_scan.stamp: $(LANE_DIR)/4_place.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/4_place.stamp $(LANE_SCRIPTS)/place_scan.tcl)

$(LANE_DIR)/4_place_scan.odb: $(LANE_DIR)/4_place_scan.stamp $(LANE_DIR)/4_place.odb
	$(call lane_openroad,place_scan)

lane-place: $(LANE_DIR)/4_place.odb $(LANE_DIR)/4_place_scan.odb

# Scan: SDFH flops, chains stitched by location, scan_en tree
LANE_CHAIN_MAP := doc/scan/$(LANE)_chains.txt

$(LANE_DIR)/4_2_scan.stamp: $(LANE_DIR)/4_place.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/4_place.stamp $(LANE_SCRIPTS)/scan.tcl $(LANE_COMMON) $(LANE_SDC))

$(LANE_DIR)/4_2_scan.odb: $(LANE_DIR)/4_2_scan.stamp $(LANE_DIR)/4_place.odb
	$(call lane_openroad,scan,CHAIN_MAP=$(LANE_CHAIN_MAP))

lane-scan: $(LANE_DIR)/4_2_scan.odb

# Clock tree with timing repair at SS and FF
$(LANE_DIR)/5_cts.stamp: $(LANE_DIR)/4_2_scan.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/4_2_scan.stamp $(LANE_SCRIPTS)/cts.tcl $(LANE_COMMON) $(LANE_SDC))

$(LANE_DIR)/5_cts.odb: $(LANE_DIR)/5_cts.stamp $(LANE_DIR)/4_2_scan.odb
	$(call lane_openroad,cts)

lane-cts: $(LANE_DIR)/5_cts.odb

# Global route, judged before detailed routing
$(LANE_DIR)/6_1_global_route.stamp: $(LANE_DIR)/5_cts.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/5_cts.stamp $(LANE_SCRIPTS)/global_route.tcl $(LANE_COMMON) $(LANE_SDC))

$(LANE_DIR)/6_1_global_route.odb: $(LANE_DIR)/6_1_global_route.stamp $(LANE_DIR)/5_cts.odb
	$(call lane_openroad,global_route)

# Detailed route
$(LANE_DIR)/6_2_route.stamp: $(LANE_DIR)/6_1_global_route.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/6_1_global_route.stamp $(LANE_SCRIPTS)/route.tcl $(LANE_COMMON))

$(LANE_DIR)/6_2_route.odb: $(LANE_DIR)/6_2_route.stamp $(LANE_DIR)/6_1_global_route.odb
	$(call lane_openroad,route)

lane-route: $(LANE_DIR)/6_2_route.odb

# Timing ECO on the routed database: extraction in a session of its own,
# then repair and routing of the changed nets
$(LANE_DIR)/6_3_eco.stamp: $(LANE_DIR)/6_2_route.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/6_2_route.stamp $(LANE_SCRIPTS)/eco_extract.tcl $(LANE_SCRIPTS)/eco.tcl $(LANE_COMMON) $(LANE_SDC))

$(LANE_DIR)/6_3_eco.odb: $(LANE_DIR)/6_3_eco.stamp $(LANE_DIR)/6_2_route.odb
	$(call lane_openroad,eco_extract)
	$(call lane_openroad,eco)

lane-eco: $(LANE_DIR)/6_3_eco.odb

# Fill, final database, DEF, netlist and GDS
$(LANE_DIR)/6_final.stamp: $(LANE_DIR)/6_3_eco.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/6_3_eco.stamp $(LANE_SCRIPTS)/final.tcl $(LANE_SCRIPTS)/final_vt.tcl $(LANE_SCRIPTS)/stream.py $(LANE_COMMON) $(LANE_SDC))

# The threshold swaps for the last misses follow in a session of their own
$(LANE_DIR)/6_final.odb: $(LANE_DIR)/6_final.stamp $(LANE_DIR)/6_3_eco.odb
	$(call lane_openroad,final)
	$(call lane_openroad,final_vt)

$(LANE_DIR)/final.gds: $(LANE_DIR)/6_final.odb
	@echo "lane stream: $(LANE_SCRIPTS)/stream.py"
	@start=$$(date +%s); \
	klayout -b -r $(LANE_SCRIPTS)/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=$(LANE) \
	    -rd def_file=$(LANE_DIR)/6_final.def -rd gds_file=$@ \
	    > $(LANE_LOGS)/stream.log 2>&1 || { tail -20 $(LANE_LOGS)/stream.log; rm -f $@; exit 1; }; \
	echo "lane stream: $$(( $$(date +%s) - start )) s"

lane-final: $(LANE_DIR)/final.gds

# Abstract and timing views for the top
$(LANE_DIR)/7_abstract.stamp: $(LANE_DIR)/6_final.stamp FORCE
	$(call content_stamp,$@,$(LANE_DIR)/6_final.stamp $(LANE_SCRIPTS)/abstract.tcl $(LANE_SCRIPTS)/timing_model.tcl $(LANE_COMMON) $(LANE_SDC))

$(LANE_DIR)/$(LANE).lef: $(LANE_DIR)/7_abstract.stamp $(LANE_DIR)/6_final.odb
	$(call lane_openroad,abstract)
	$(call lane_openroad,timing_model,VIEW_CORNER=SS)
	@mv $(LANE_LOGS)/timing_model.log $(LANE_LOGS)/timing_model_SS.log
	$(call lane_openroad,timing_model,VIEW_CORNER=FF)
	@mv $(LANE_LOGS)/timing_model.log $(LANE_LOGS)/timing_model_FF.log
	$(call lane_openroad,timing_model,VIEW_CORNER=TT)
	@mv $(LANE_LOGS)/timing_model.log $(LANE_LOGS)/timing_model_TT.log

lane-abstract: $(LANE_DIR)/$(LANE).lef

# Constraints of each mode with the port budgets resolved on the final lane
LANE_MODE_SDC := $(foreach mode,func capture shift,$(LANE_DIR)/views/$(LANE)_$(mode).sdc)

$(LANE_DIR)/views/$(LANE)_%.sdc: $(LANE_DIR)/7_abstract.stamp $(LANE_DIR)/6_final.odb $(LANE_SCRIPTS)/mode_sdc.tcl
	$(call lane_openroad,mode_sdc,VIEW_MODE=$*,_$*)

# Hand-off views of the lane in one folder
HANDOFF_DIR  := $(BUILD_DIR)/handoff

.PHONY: lane-handoff
lane-handoff: $(LANE_DIR)/final.gds $(LANE_DIR)/$(LANE).lef $(LANE_MODE_SDC)
	@mkdir -p $(HANDOFF_DIR)/$(LANE)
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/$(LANE)/$(LANE).gds
	cp $(LANE_DIR)/$(LANE).lef $(foreach corner,SS TT FF,$(LANE_DIR)/$(LANE)_$(corner).lib) $(LANE_MODE_SDC) $(HANDOFF_DIR)/$(LANE)/
	cp $(LANE_DIR)/6_final.v $(HANDOFF_DIR)/$(LANE)/$(LANE).v
	cp $(LANE_DIR)/6_final.spef $(HANDOFF_DIR)/$(LANE)/$(LANE).spef
	@ls -l $(HANDOFF_DIR)/$(LANE)

# CI: synthesis through global placement with every check
ci-lane: $(LANE_DIR)/4_1_global_place.odb

lane-clean:
	rm -rf $(LANE_DIR)

# ----------------------------------------------------------------------------
# Top partition
# ----------------------------------------------------------------------------
-include $(FLOW_DIR)/trc_top.mk

# Hand-off views of the top: abstract, one timing view a corner, each
# session with one corner loaded, and the resolved constraints of each mode
TOP_VIEW_SCRIPTS := $(TOP_SCRIPTS)/abstract.tcl $(TOP_SCRIPTS)/timing_model.tcl $(TOP_SCRIPTS)/mode_sdc.tcl
TOP_MODE_SDC     := $(foreach mode,func capture shift,$(TOP_DIR)/views/$(TOP)_$(mode).sdc)

$(TOP_DIR)/7_abstract.stamp: $(TOP_DIR)/6_final.stamp FORCE
	$(call content_stamp,$@,$(TOP_DIR)/6_final.stamp $(TOP_VIEW_SCRIPTS) $(TOP_COMMON) $(TOP_SDC))

$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/7_abstract.stamp $(TOP_DIR)/6_final.odb
	$(call top_openroad,abstract)
	$(call top_openroad,timing_model,VIEW_CORNER=SS)
	@mv $(TOP_LOGS)/timing_model.log $(TOP_LOGS)/timing_model_SS.log
	$(call top_openroad,timing_model,VIEW_CORNER=FF)
	@mv $(TOP_LOGS)/timing_model.log $(TOP_LOGS)/timing_model_FF.log
	$(call top_openroad,timing_model,VIEW_CORNER=TT)
	@mv $(TOP_LOGS)/timing_model.log $(TOP_LOGS)/timing_model_TT.log

$(TOP_DIR)/views/$(TOP)_%.sdc: $(TOP_DIR)/7_abstract.stamp $(TOP_DIR)/6_final.odb
	$(call top_openroad,mode_sdc,VIEW_MODE=$*,_$*)

.PHONY: top-abstract top-handoff handoff
top-abstract: $(TOP_DIR)/$(TOP).lef

top-handoff: $(TOP_DIR)/final.gds $(TOP_DIR)/$(TOP).lef $(TOP_MODE_SDC)
	@mkdir -p $(HANDOFF_DIR)/$(TOP)
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	cp $(TOP_DIR)/$(TOP).lef $(foreach corner,SS TT FF,$(TOP_DIR)/$(TOP)_$(corner).lib) $(TOP_MODE_SDC) $(HANDOFF_DIR)/$(TOP)/
	cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP)/$(TOP).v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP)/$(TOP).spef
	@ls -l $(HANDOFF_DIR)/$(TOP)

handoff: lane-handoff top-handoff

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
-include $(FLOW_DIR)/checks.mk
-include $(FLOW_DIR)/scan_checks.mk
-include $(FLOW_DIR)/ir.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is built to GDS and its views, then judged by the signoff
# command, the lane first since the top's run needs the lane's verdict. Each
# run writes build/signoff/NAME. The project's own checks follow; make -k
# runs them all even when one fails.
SIGNOFF       ?= signoff
OWN_CHECKS    := four-state flat-timing clock-insertion scan-en-window slvt-share \
                 check-chains-lane check-chains-top shift-sim-lane shift-sim-top \
                 ir-lane ir-top ir-flat

.PHONY: signoff signoff-lane signoff-top own-checks four-state

signoff-lane: lane-final lane-abstract
	$(SIGNOFF) run signoff/$(LANE).toml -j 4

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/$(TOP).toml -j 4

four-state:
	scripts/four_state.sh

own-checks: $(OWN_CHECKS)

signoff: signoff-lane signoff-top handoff own-checks

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# The pictures in doc/pictures are generated here from the placed databases.
doc/pictures/%_placed.png: $(BUILD_DIR)/%/4_place.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py
	@mkdir -p $(BUILD_DIR)/pictures doc/pictures
	PICTURE_DB=$< PICTURE_DUMP=$(BUILD_DIR)/pictures/$*.txt $(OPENROAD) -no_init -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/pictures/$*.log 2>&1
	python3 $(FLOW_DIR)/picture.py $(BUILD_DIR)/pictures/$*.txt $@ "$* placed"

# Routed layouts from their GDS, metals only
doc/pictures/%_final.png: $(BUILD_DIR)/%/final.gds $(FLOW_DIR)/gds_picture.py
	@mkdir -p doc/pictures
	$${PYTHON_EXE:-python3} $(FLOW_DIR)/gds_picture.py $< $@ 1600 $(if $(filter trc_top,$*),520,1020)

# Static IR maps of both workloads
doc/pictures/ir_%.png: $(BUILD_DIR)/ir/%/ir_map.png
	cp $< $@

IR_PICTURES := $(foreach level,lane top flat,$(foreach load,dense shift,doc/pictures/ir_$(level)_$(load).png))

pictures: doc/pictures/trc_lane_placed.png doc/pictures/trc_top_placed.png \
          doc/pictures/trc_lane_final.png doc/pictures/trc_top_final.png $(IR_PICTURES)
