# ============================================================================
# ir.mk  Static IR of lane, top and flat under both workloads
# ============================================================================

IR_DIR       := $(BUILD_DIR)/ir
IR_SCRIPTS   := $(FLOW_DIR)/ir
IR_LOGS      := $(IR_DIR)/logs
VERILATOR    ?= verilator

# The lane's final views and the top's final database with its extracted
# parasitics; another folder of lane views, or another top database, can
# stand in
IR_LANE_VIEWS   ?= $(LANE_DIR)
IR_LANE_DB      ?= $(firstword $(wildcard $(IR_LANE_VIEWS)/6_final.odb) $(IR_LANE_VIEWS)/6_final.def)
IR_LANE_SPEF    ?= $(IR_LANE_VIEWS)/6_final.spef
IR_LANE_NETLIST ?= $(IR_LANE_VIEWS)/6_final.v
IR_TOP_DB       ?= $(TOP_DIR)/6_final.odb
IR_TOP_SPEF     ?= $(TOP_DIR)/6_final.spef

IR_ENV        = FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) STAGE_DIR=$(TOP_DIR) REPORT_DIR=$(IR_DIR)/top \
                LANE_VIEW_DIR=$(LANE_VIEW_DIR)

define ir_openroad
	@mkdir -p $(IR_LOGS)
	@echo "ir $(1): $(IR_SCRIPTS)/$(2).tcl"
	@start=$$(date +%s); \
	$(IR_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit $(IR_SCRIPTS)/$(2).tcl \
	    > $(IR_LOGS)/$(1).log 2>&1 || { tail -20 $(IR_LOGS)/$(1).log; echo "FAIL ir $(1)"; exit 1; }; \
	echo "ir $(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: ir-lane ir-top ir-flat ir-networks ir-activity ir-clean

# ----------------------------------------------------------------------------
# Supply networks
# ----------------------------------------------------------------------------
$(IR_DIR)/lane.stamp: FORCE
	$(call content_stamp,$@,$(IR_LANE_DB) $(IR_SCRIPTS)/network.tcl $(FLOW_DIR)/common.tcl)

$(IR_DIR)/lane/network_VDD.txt: $(IR_DIR)/lane.stamp
	$(call ir_openroad,lane_network,network,IR_LEVEL=lane IR_OUTPUT=$(IR_DIR)/lane IR_DATABASE=$(IR_LANE_DB))

$(IR_DIR)/top.stamp: FORCE
	$(call content_stamp,$@,$(IR_TOP_DB) $(IR_SCRIPTS)/network.tcl $(TOP_COMMON))

$(IR_DIR)/top/network_VDD.txt: $(IR_DIR)/top.stamp
	$(call ir_openroad,top_network,network,IR_LEVEL=top IR_OUTPUT=$(IR_DIR)/top IR_DATABASE=$(IR_TOP_DB))

ir-networks: $(IR_DIR)/lane/network_VDD.txt $(IR_DIR)/top/network_VDD.txt

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Both workloads run on the netlists of the top and of every lane. The
# dense workload is the bench's own run; shift is driven from a program
# of its own, since the bench has no shift run.
IR_VERILATOR := $(VERILATOR) --timescale 1ns/1ps --trace-saif --trace-underscore \
                --trace-max-array 64 --trace-max-width 256 \
                -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
                --x-assign unique --x-initial unique --cc --exe --build -j 4 \
                --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000
IR_SIM_MODELS := $(IR_DIR)/sim/cells.v $(IR_SCRIPTS)/cell_models.sv \
                 tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv
IR_NETLISTS   := $(IR_DIR)/top/trc_top.v $(IR_LANE_NETLIST)

$(IR_DIR)/sim/cells.v: $(LIB_STAMP) $(IR_SCRIPTS)/cell_models.tcl
	@mkdir -p $(dir $@) $(IR_LOGS)
	BUILD_DIR=$(BUILD_DIR) CELL_MODELS=$@ $(YOSYS) -q -l $(IR_LOGS)/cell_models.log -c $(IR_SCRIPTS)/cell_models.tcl \
	    > /dev/null || { echo "FAIL ir cell models"; exit 1; }

$(IR_DIR)/sim.stamp: $(IR_DIR)/top/network_VDD.txt FORCE
	$(call content_stamp,$@,$(IR_NETLISTS) $(IR_SCRIPTS)/activity_main.cpp $(IR_SCRIPTS)/shift_main.cpp \
	    $(IR_SCRIPTS)/cell_models.sv tb/trc_top_tb.sv)

$(IR_DIR)/sim/workload.saif: $(IR_DIR)/sim.stamp $(IR_DIR)/sim/cells.v
	@echo "ir dense activity: bench workload on the netlists"
	@rm -rf $(IR_DIR)/sim/obj
	$(IR_VERILATOR) --timing --Mdir $(IR_DIR)/sim/obj --prefix Vbench --top-module trc_top_tb -o bench \
	    $(IR_SCRIPTS)/activity_main.cpp $(IR_SIM_MODELS) rtl/trc_pkg.sv $(IR_NETLISTS) tb/trc_top_tb.sv \
	    > $(IR_LOGS)/dense_compile.log 2>&1 || { tail -20 $(IR_LOGS)/dense_compile.log; echo "FAIL ir dense compile"; exit 1; }
	$(IR_DIR)/sim/obj/bench +verilator+seed+1 +test=workload +saif=$@.part > $(IR_LOGS)/dense_run.log 2>&1 \
	    && grep -q "^BENCH PASS" $(IR_LOGS)/dense_run.log \
	    || { tail -20 $(IR_LOGS)/dense_run.log; echo "FAIL ir dense activity: the bench did not pass"; exit 1; }
	@mv $@.part $@

$(IR_DIR)/shift_sim/shift.saif: $(IR_DIR)/sim.stamp $(IR_DIR)/sim/cells.v
	@echo "ir shift activity: random-fill shift on the netlists"
	@rm -rf $(IR_DIR)/shift_sim/obj
	@mkdir -p $(IR_DIR)/shift_sim
	$(IR_VERILATOR) --no-timing --Mdir $(IR_DIR)/shift_sim/obj --prefix Vshift --top-module trc_top -o shift \
	    $(IR_SCRIPTS)/shift_main.cpp $(IR_SIM_MODELS) $(IR_NETLISTS) \
	    > $(IR_LOGS)/shift_compile.log 2>&1 || { tail -20 $(IR_LOGS)/shift_compile.log; echo "FAIL ir shift compile"; exit 1; }
	$(IR_DIR)/shift_sim/obj/shift +verilator+seed+1 +verilator+rand+reset+2 +shift_cycles=2000 +saif=$@.part \
	    > $(IR_LOGS)/shift_run.log 2>&1 || { tail -20 $(IR_LOGS)/shift_run.log; echo "FAIL ir shift activity"; exit 1; }
	@mv $@.part $@

ir-activity: $(IR_DIR)/sim/workload.saif $(IR_DIR)/shift_sim/shift.saif

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
IR_DENSE_SAIF := IR_SAIF=$(IR_DIR)/sim/workload.saif IR_SAIF_SCOPE=trc_top_tb/trc_top_tb/dut
IR_SHIFT_SAIF := IR_SAIF=$(IR_DIR)/shift_sim/shift.saif IR_SAIF_SCOPE=trc_top/trc_top
IR_LANE_ENV   := IR_LEVEL=lane IR_DATABASE=$(IR_LANE_DB) IR_SPEF=$(IR_LANE_SPEF)
IR_TOP_ENV    := IR_LEVEL=top IR_DATABASE=$(IR_TOP_DB) IR_SPEF=$(IR_TOP_SPEF)

$(IR_DIR)/power/dense/u_lane0.txt: $(IR_DIR)/lane.stamp $(IR_DIR)/sim/workload.saif $(IR_SCRIPTS)/power.tcl
	$(call ir_openroad,lane_dense_power,power,$(IR_LANE_ENV) IR_WORKLOAD=dense IR_OUTPUT=$(dir $@) $(IR_DENSE_SAIF))

$(IR_DIR)/power/shift/u_lane0.txt: $(IR_DIR)/lane.stamp $(IR_DIR)/shift_sim/shift.saif $(IR_SCRIPTS)/power.tcl
	$(call ir_openroad,lane_shift_power,power,$(IR_LANE_ENV) IR_WORKLOAD=shift IR_OUTPUT=$(dir $@) $(IR_SHIFT_SAIF))

$(IR_DIR)/power/%/top.txt: $(IR_DIR)/top.stamp $(IR_DIR)/power/%/u_lane0.txt $(IR_SCRIPTS)/power.tcl
	$(call ir_openroad,top_$*_power,power,$(IR_TOP_ENV) IR_WORKLOAD=$* IR_OUTPUT=$(dir $@) \
	    $(if $(filter dense,$*),$(IR_DENSE_SAIF),$(IR_SHIFT_SAIF)))

# ----------------------------------------------------------------------------
# Drop and maps
# ----------------------------------------------------------------------------
# Each run writes its summary and map, and fails when a rail is over its
# limit or the run cannot complete. Both workloads of a level run before the
# target fails. The solve is cheap next to its inputs, so it always runs.
ir_run = ( OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 $(IR_SCRIPTS)/ir_solve.py $(1) $(2) --ir-dir $(IR_DIR) > $(IR_LOGS)/$(1)_$(2).log 2>&1; \
           status=$$?; \
           if [ -f $(IR_DIR)/$(1)_$(2)/ir_drop.npz ]; then python3 $(IR_SCRIPTS)/ir_map.py $(IR_DIR)/$(1)_$(2) || status=1; fi; \
           grep -E "^(PASS|FAIL)" $(IR_LOGS)/$(1)_$(2).log || { echo "FAIL ir $(1) $(2): no verdict"; status=1; }; \
           exit $$status )

IR_LANE_INPUTS := $(IR_DIR)/lane/network_VDD.txt
IR_TOP_INPUTS  := $(IR_LANE_INPUTS) $(IR_DIR)/top/network_VDD.txt
IR_LANE_POWER  := $(foreach workload,dense shift,$(IR_DIR)/power/$(workload)/u_lane0.txt)
IR_TOP_POWER   := $(foreach workload,dense shift,$(IR_DIR)/power/$(workload)/top.txt)

ir-lane: $(IR_LANE_INPUTS) $(IR_LANE_POWER)
	@mkdir -p $(IR_LOGS)
	@status=0; $(call ir_run,lane,dense) || status=1; $(call ir_run,lane,shift) || status=1; exit $$status

ir-top: $(IR_TOP_INPUTS) $(IR_LANE_POWER) $(IR_TOP_POWER)
	@mkdir -p $(IR_LOGS)
	@status=0; $(call ir_run,top,dense) || status=1; $(call ir_run,top,shift) || status=1; exit $$status

ir-flat: $(IR_TOP_INPUTS) $(IR_LANE_POWER) $(IR_TOP_POWER)
	@mkdir -p $(IR_LOGS)
	@status=0; $(call ir_run,flat,dense) || status=1; $(call ir_run,flat,shift) || status=1; exit $$status

ir-clean:
	rm -rf $(IR_DIR)
