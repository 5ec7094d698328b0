# Build of the yelm_vlsu block. Tool commands come from tools/tools.mk.

DESIGN_TOP := yelm_vlsu
NUM_THREADS ?= 8

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
SCAN_DIR := $(BUILD)/scan
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equiv

# Kit views, read where they lie
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_ORDER := RVT LVT SLVT
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,$(VT_ORDER),$(call vt_libs,$(vt)))
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(LEF_DIR)/fakeram_256x128.lef

# Sources, in the order that the design description gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# Only for sizing trials, such as SYNTH_PARAMETERS=PTR_DEPTH=20
SYNTH_PARAMETERS ?=

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin; scan
# flops come in only after the floorplan, and clock gates only from the RTL's
# own wrappers. Flops and latches stay RVT, as do the clock buffers. The rest
# is the platform's list against pin crowding.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

export DESIGN_TOP NUM_THREADS PLATFORM_DIR SLOW_LIBS SRAM_LIB TECH_LEF CELL_LEFS SRAM_LEF
export RTL_FILES SYNTH_PARAMETERS DONT_USE_CELLS

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
SCAN_DB := $(SCAN_DIR)/$(DESIGN_TOP).odb
PLACE_DB := $(PLACE_DIR)/$(DESIGN_TOP).odb

FLOW_COMMON := flow/settings.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/pins.tcl \
	flow/taps.tcl flow/power.tcl flow/run_floorplan.tcl
SCAN_SCRIPTS := $(FLOW_COMMON) flow/scan.tcl flow/run_scan.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/pins.tcl flow/scan.tcl flow/reports.tcl flow/run_place.tcl

.PHONY: all synth floorplan scan place equiv check-floorplan check-floorplan-case model clean FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps: a stage reruns only when the sums of its inputs or its
# settings change, whatever the files' dates say.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.md5: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,"$(SYNTH_PARAMETERS)" "$(NUM_THREADS)" "$(DONT_USE_CELLS)" "$(SLOW_LIBS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_SDC=$(FUNC_SDC) \
		$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_count.py $@ > $(SYNTH_DIR)/reports/count.txt
	@cat $(SYNTH_DIR)/reports/count.txt

synth: $(SYNTH_NETLIST)

# Floorplan: outline, macros, keep-out, pins, taps and power grid
$(FLOORPLAN_DIR)/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)")

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.md5
	STAGE_IN=$(SYNTH_NETLIST) STAGE_OUT=$(FLOORPLAN_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) \
		$(PNR_CMD) -log $(FLOORPLAN_DIR)/floorplan.log flow/run_floorplan.tcl > /dev/null

floorplan: $(FLOORPLAN_DB)

# Scan flops swapped in after the floorplan
$(SCAN_DIR)/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SCAN_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)")

$(SCAN_DB): $(SCAN_DIR)/inputs.md5
	STAGE_IN=$(FLOORPLAN_DB) STAGE_OUT=$(SCAN_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) \
		$(PNR_CMD) -log $(SCAN_DIR)/scan.log flow/run_scan.tcl > /dev/null

scan: $(SCAN_DB)

# Global placement, port buffers and the timing report at the slow corner
$(PLACE_DIR)/inputs.md5: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FUNC_SDC) $(PLACE_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)")

$(PLACE_DB): $(PLACE_DIR)/inputs.md5
	STAGE_IN=$(SCAN_DB) STAGE_OUT=$(PLACE_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(PLACE_DIR)/reports \
		$(PNR_CMD) -log $(PLACE_DIR)/place.log flow/run_place.tcl > /dev/null
	@cat $(PLACE_DIR)/reports/summary.txt

place: $(PLACE_DB)

# Equivalence of the placed netlist with the RTL, scan held off
$(EQUIV_DIR)/inputs.md5: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DIR)/$(DESIGN_TOP).v $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk,"$(NUM_THREADS)")

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.md5
	$(call EQUIV_RUN,$(PLACE_DIR)/$(DESIGN_TOP).v,$(realpath $(BUILD))/equiv/job)
	touch $@

equiv: $(EQUIV_DIR)/passed

# Floorplan and scan targets, held against the floorplan and the placed design
check-floorplan: $(PLACE_DB)
	CHECK_DEF=$(FLOORPLAN_DIR)/$(DESIGN_TOP).def CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=floorplan \
		$(CHECK_CMD) scripts/check_floorplan.tcl > $(FLOORPLAN_DIR)/check.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|info|check_floorplan)' $(FLOORPLAN_DIR)/check.log; \
		CHECK_DEF=$(PLACE_DIR)/$(DESIGN_TOP).def CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed \
		$(CHECK_CMD) scripts/check_floorplan.tcl > $(PLACE_DIR)/check.log 2>&1; \
		placed=$$?; grep -E '^(pass|FAIL|info|check_floorplan)' $(PLACE_DIR)/check.log; \
		test $$status -eq 0 -a $$placed -eq 0

# The check must reject a floorplan with a turned SRAM, an SRAM facing away
# from its channel, a core pin on the east edge and signals allowed on M8
CASE_DIR := tests/cases/floorplan_bad
check-floorplan-case:
	@mkdir -p $(BUILD)/cases
	@CHECK_DEF=$(CASE_DIR)/bad.def CHECK_SETTINGS=$(CASE_DIR)/settings.tcl CHECK_STAGE=floorplan \
		$(CHECK_CMD) scripts/check_floorplan.tcl > $(BUILD)/cases/floorplan_bad.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(BUILD)/cases/floorplan_bad.log; \
		if [ $$status -eq 0 ]; then echo "check-floorplan-case: the bad floorplan passed"; exit 1; fi; \
		for item in macros pin_sides routing_layers; do \
			grep -q "^FAIL $$item " $(BUILD)/cases/floorplan_bad.log || { echo "check-floorplan-case: $$item was not caught"; exit 1; }; \
		done; \
		echo "check-floorplan-case: the bad floorplan was rejected on each planted fault"

include scripts/checks.mk

model:
	$(MAKE) -C model

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(EQUIV_DIR)

include scripts/ci.mk
