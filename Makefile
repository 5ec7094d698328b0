# Build of the yelm_vlsu block. Tool commands come from tools/tools.mk.

DESIGN_TOP := yelm_vlsu
NUM_THREADS ?= 8
PYTHON_EXE ?= python3

BUILD ?= build

# Revision: base, eco for the functional ECO, metal for the same function
# on the base's spare cells, or 1ghz for the speed grade. The ECO revision
# builds from a patched copy of the RTL into a folder of its own.
REVISION ?= base
ifeq ($(REVISION),base)
REVISION_BUILD := $(BUILD)
DESIGN_JSON := design.json
else ifeq ($(REVISION),eco)
REVISION_BUILD := $(BUILD)/eco
DESIGN_JSON := eco/design.json
else ifeq ($(REVISION),metal)
REVISION_BUILD := $(BUILD)/metal
DESIGN_JSON := eco/design.json
else ifeq ($(REVISION),1ghz)
# The 1 GHz speed grade: the ECO revision's RTL, laid out anew in the base's
# outline and pins (scripts/grade.mk). Its constraints win over the plain
# assignments below.
REVISION_BUILD := $(BUILD)/1ghz
DESIGN_JSON := design_1ghz.json
override FUNC_SDC := constraints/func_1ghz.sdc
override SHIFT_SDC := constraints/shift_1ghz.sdc
else
$(error REVISION must be base, eco, metal or 1ghz, not $(REVISION))
endif

# The metal revision has the ECO revision's RTL and takes its synthesis
SYNTH_DIR := $(if $(filter metal,$(REVISION)),$(BUILD)/eco/synth,$(REVISION_BUILD)/synth)
FLOORPLAN_DIR := $(REVISION_BUILD)/floorplan
SCAN_DIR := $(REVISION_BUILD)/scan
PLACE_DIR := $(REVISION_BUILD)/place
CTS_DIR := $(REVISION_BUILD)/cts
GRT_DIR := $(REVISION_BUILD)/grt
ROUTE_DIR := $(REVISION_BUILD)/route
HOLD_DIR := $(REVISION_BUILD)/hold
FINAL_DIR := $(REVISION_BUILD)/final
EQUIV_DIR := $(REVISION_BUILD)/equiv

# Kit views, read where they lie
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_ORDER := RVT LVT SLVT
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,$(VT_ORDER),$(call vt_libs,$(vt),SS))
FAST_LIBS := $(foreach vt,$(VT_ORDER),$(call vt_libs,$(vt),FF))
TYPICAL_LIBS := $(foreach vt,$(VT_ORDER),$(call vt_libs,$(vt),TT))
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(LEF_DIR)/fakeram_256x128.lef

# Sources, in the order that the design description gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# ECO RTL: a copy of rtl/ with the ECO patch applied, remade when either changes
ECO_RTL_DIR := $(BUILD)/eco/rtl
ECO_RTL_STAMP := $(BUILD)/eco/rtl.md5

$(ECO_RTL_STAMP): FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch)

$(ECO_RTL_DIR)/applied: $(ECO_RTL_STAMP)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD)/eco < eco/rtl.patch
	touch $@

$(ECO_RTL_DIR)/%.sv: $(ECO_RTL_DIR)/applied ;

eco-rtl: $(ECO_RTL_DIR)/applied

# The ECO netlist, for the ECO layout stage whatever the revision
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)

eco-synth:
	$(MAKE) REVISION=eco synth

# Only for sizing trials, such as SYNTH_PARAMETERS=PTR_DEPTH=20
SYNTH_PARAMETERS ?=

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin; scan
# flops come in only after the floorplan, and clock gates only from the RTL's
# own wrappers. Flops and latches stay RVT; the clock trees take the LVT
# buffers that flow/settings.tcl lists. The rest is the platform's list
# against pin crowding.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

export DESIGN_TOP NUM_THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS SRAM_LIB TECH_LEF CELL_LEFS SRAM_LEF
export RTL_FILES SYNTH_PARAMETERS DONT_USE_CELLS

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
SCAN_DB := $(SCAN_DIR)/$(DESIGN_TOP).odb
PLACE_DB := $(PLACE_DIR)/$(DESIGN_TOP).odb
CTS_DB := $(CTS_DIR)/$(DESIGN_TOP).odb
GRT_DB := $(GRT_DIR)/$(DESIGN_TOP).odb
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN_TOP).odb
HOLD_DB := $(HOLD_DIR)/$(DESIGN_TOP).odb
FINAL_DB := $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds

FLOW_COMMON := flow/settings.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/pins.tcl \
	flow/taps.tcl flow/power.tcl flow/run_floorplan.tcl
SCAN_SCRIPTS := $(FLOW_COMMON) flow/scan.tcl flow/run_scan.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/pins.tcl flow/scan.tcl flow/spares.tcl flow/reports.tcl flow/run_place.tcl
CTS_SCRIPTS := $(FLOW_COMMON) flow/clock.tcl flow/reports.tcl flow/run_cts.tcl
GRT_SCRIPTS := $(FLOW_COMMON) flow/reports.tcl flow/run_grt.tcl
ROUTE_SCRIPTS := $(FLOW_COMMON) flow/clock.tcl flow/run_route.tcl
HOLD_SCRIPTS := $(FLOW_COMMON) flow/reports.tcl flow/run_hold.tcl
FINAL_SCRIPTS := $(FLOW_COMMON) flow/reports.tcl flow/run_final.tcl

# Stages from the clock tree on time both corners at once
TIMED_CORNERS := slow fast

.PHONY: target-slacks all eco-rtl eco-synth synth floorplan scan place cts grt route hold final gds handoff clocks check-routed check-routed-case signoff equiv check-floorplan check-floorplan-case check-spares-case check-supplies check-supplies-case model clean FORCE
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
$(SYNTH_DIR)/inputs.md5: $(if $(filter eco metal,$(REVISION)),$(ECO_RTL_DIR)/applied) FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,"$(SYNTH_PARAMETERS)" "$(NUM_THREADS)" "$(DONT_USE_CELLS)" "$(SLOW_LIBS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_SDC=$(FUNC_SDC) \
		$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_count.py $@ > $(SYNTH_DIR)/reports/count.txt
	@cat $(SYNTH_DIR)/reports/count.txt

synth: $(SYNTH_NETLIST)

# Layout stages of the base revision. The ECO revision's layout is the base
# database with the ECO patch, so these stages are not built from its RTL.
ifeq ($(REVISION),base)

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

# Clock trees, SRAM clocks, balance of the two trees, setup and hold repair
$(CTS_DIR)/inputs.md5: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(FUNC_SDC) $(CTS_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(CTS_DB): $(CTS_DIR)/inputs.md5
	STAGE_IN=$(PLACE_DB) STAGE_OUT=$(CTS_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(CTS_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(CTS_DIR)/cts.log flow/run_cts.tcl > /dev/null
	@cat $(CTS_DIR)/reports/summary.txt

cts: $(CTS_DB) $(CTS_DIR)/reports/clocks_slow.txt $(CTS_DIR)/reports/clocks_fast.txt

# Global route and repair on its wires, then the demand over the SRAM
# columns and margins. Detailed routing waits for a route without overflow.
$(GRT_DIR)/inputs.md5: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FUNC_SDC) $(GRT_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(GRT_DB): $(GRT_DIR)/inputs.md5
	STAGE_IN=$(CTS_DB) STAGE_OUT=$(GRT_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(GRT_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(GRT_DIR)/grt.log flow/run_grt.tcl > /dev/null
	@cat $(GRT_DIR)/reports/summary.txt

$(GRT_DIR)/reports/demand.txt: $(GRT_DB) scripts/route_demand.tcl
	DEMAND_DEF=$(GRT_DIR)/$(DESIGN_TOP).def DEMAND_SEGMENTS=$(GRT_DIR)/$(DESIGN_TOP).segments DEMAND_REPORT=$@ \
		$(CHECK_CMD) scripts/route_demand.tcl > $(GRT_DIR)/demand.log 2>&1 || { tail -5 $(GRT_DIR)/demand.log; exit 1; }
	@cat $@

$(GRT_DIR)/overflow.passed: $(GRT_DB) scripts/check_overflow.py
	python3 scripts/check_overflow.py $(GRT_DIR)/grt.log $(GRT_DIR)/reports/congestion.rpt $(GRT_DIR)/$(DESIGN_TOP).def
	@touch $@

grt: $(GRT_DIR)/reports/demand.txt $(GRT_DIR)/overflow.passed

# Detailed route
$(ROUTE_DIR)/inputs.md5: $(GRT_DB) $(GRT_DIR)/overflow.passed $(GRT_DIR)/reports/demand.txt FORCE
	$(call stamp,$(GRT_DB) $(FUNC_SDC) $(ROUTE_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(ROUTE_DB): $(ROUTE_DIR)/inputs.md5
	STAGE_IN=$(GRT_DB) STAGE_GUIDES=$(GRT_DIR)/$(DESIGN_TOP).guide STAGE_OUT=$(ROUTE_DIR)/$(DESIGN_TOP) \
		SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(ROUTE_DIR)/reports STAGE_CORNERS="$(TIMED_CORNERS)" \
		$(PNR_CMD) -log $(ROUTE_DIR)/route.log flow/run_route.tcl > /dev/null

route: $(ROUTE_DB)

# Hold on extracted wires: buffers where the routed layout misses the
# margin, and their nets routed again
$(HOLD_DIR)/inputs.md5: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(ROUTE_DIR)/$(DESIGN_TOP).clock_trim.tcl $(FUNC_SDC) $(HOLD_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(HOLD_DB): $(HOLD_DIR)/inputs.md5
	STAGE_IN=$(ROUTE_DB) STAGE_GUIDES=$(GRT_DIR)/$(DESIGN_TOP).guide STAGE_OUT=$(HOLD_DIR)/$(DESIGN_TOP) \
		SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(HOLD_DIR)/reports STAGE_CORNERS="$(TIMED_CORNERS)" \
		$(PNR_CMD) -log $(HOLD_DIR)/hold.log flow/run_hold.tcl > /dev/null
	@cat $(HOLD_DIR)/reports/summary.txt

hold: $(HOLD_DB)

# Fill, the final database, DEF and netlist, and timing on extracted wires
$(FINAL_DIR)/inputs.md5: $(HOLD_DB) FORCE
	$(call stamp,$(HOLD_DB) $(HOLD_DIR)/$(DESIGN_TOP).clock_trim.tcl $(FUNC_SDC) $(FINAL_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(FINAL_DB): $(FINAL_DIR)/inputs.md5
	STAGE_IN=$(HOLD_DB) STAGE_OUT=$(FINAL_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(FINAL_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(FINAL_DIR)/final.log flow/run_final.tcl > /dev/null
	@cat $(FINAL_DIR)/reports/summary.txt

else ifneq ($(REVISION),1ghz)
floorplan scan place cts grt route hold:
	@echo "$@: the $(REVISION) revision has no layout stage of its own"; exit 1
endif

# GDS: the final DEF streamed with the platform's layer map, cells merged
# from the kit's GDS. The SRAM has no layout in the kit and stays an empty
# cell, which sign-off reads as a black box of its LEF pins.
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(FINAL_GDS): $(FINAL_DB) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --tech $(LAYER_MAP) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(GDS_FILES) --black-box $(basename $(notdir $(SRAM_LEF))) \
		--out $@ > $(FINAL_DIR)/gds.log 2>&1 \
		|| { tail -5 $(FINAL_DIR)/gds.log; exit 1; }

# Scan shift mode on the final layout
$(FINAL_DIR)/reports/shift/summary.txt: $(FINAL_DB) $(SHIFT_SDC) flow/report_shift.tcl
	STAGE_IN=$(FINAL_DB) STAGE_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef SDC_FILE=$(SHIFT_SDC) REPORT_DIR=$(FINAL_DIR)/reports/shift \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(FINAL_DIR)/shift.log flow/report_shift.tcl > /dev/null
	@cat $@

final: $(FINAL_GDS) $(FINAL_DIR)/reports/clocks_slow.txt $(FINAL_DIR)/reports/clocks_fast.txt $(FINAL_DIR)/reports/shift/summary.txt
gds: $(FINAL_GDS)

# Hand-off views for chip integration, from the final database and GDS. Each
# corner's timing model and parasitics come from a session with that corner
# alone. The models are written from the functional constraints with the
# set_driving_cell lines filtered out, since a driver on the clock port would
# be counted into every arc of the model.
HANDOFF_DIR := $(REVISION_BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
handoff_role = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# The sessions are short and take fewer threads than the stages. The setting
# is private, so that the stamps of the stages before still see NUM_THREADS.
HANDOFF_THREADS ?= 4
$(HANDOFF_VIEWS): private NUM_THREADS = $(HANDOFF_THREADS)

$(HANDOFF_DIR)/work/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DB) $(HANDOFF_DIR)/work/model.sdc \
		$(FLOW_COMMON) flow/handoff_corner.tcl
	STAGE_IN=$(FINAL_DB) SDC_FILE=$(HANDOFF_DIR)/work/model.sdc STAGE_CORNERS=$(call handoff_role,$*) \
		HANDOFF_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP)_$* $(PNR_CMD) -log $(HANDOFF_DIR)/work/corner_$*.log \
		flow/handoff_corner.tcl > /dev/null || { tail -5 $(HANDOFF_DIR)/work/corner_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).v &: $(FINAL_DB) $(FLOW_COMMON) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	STAGE_IN=$(FINAL_DB) SDC_FILE=$(FUNC_SDC) HANDOFF_OUT=$(HANDOFF_DIR)/$(DESIGN_TOP) \
		$(PNR_CMD) -log $(HANDOFF_DIR)/work/abstract.log flow/handoff_abstract.tcl > /dev/null \
		|| { tail -5 $(HANDOFF_DIR)/work/abstract.log; exit 1; }

# Each mode's constraints as the revision reads them (the grade has its own)
mode_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

define handoff_sdc_rule
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).sdc: $(call mode_sdc,$(1)) $(FINAL_DB) $(FLOW_COMMON) flow/handoff_constraints.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	STAGE_IN=$(FINAL_DB) SDC_FILE=$$< HANDOFF_OUT=$$@ $(PNR_CMD) -log $(HANDOFF_DIR)/work/constraints_$(1).log \
		flow/handoff_constraints.tcl > /dev/null || { tail -5 $(HANDOFF_DIR)/work/constraints_$(1).log; exit 1; }
endef
$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(mode))))

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS)

# Clock trees at each corner: insertion delay, skew, the balance of the two
# trees, SRAM clocks and the registers on port paths. After the tree the
# wires are estimated, on the final layout they are extracted.
corner_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS)) $(SRAM_LIB)

# A report with failed items is kept and read by check-routed; a report that
# was not written stops the build.
$(CTS_DIR)/reports/clocks_%.txt: $(CTS_DB) scripts/clock_report.tcl
	CLOCK_DEF=$(CTS_DIR)/$(DESIGN_TOP).def CLOCK_SDC=$(FUNC_SDC) CLOCK_SETTINGS=flow/settings.tcl CLOCK_CORNER=$* \
		CLOCK_LIBS="$(call corner_libs,$*)" CLOCK_REPORT=$@.new $(CHECK_CMD) scripts/clock_report.tcl > $(CTS_DIR)/clocks_$*.log 2>&1; \
		test -s $@.new || { tail -5 $(CTS_DIR)/clocks_$*.log; exit 1; }
	@cat $@.new
	@mv $@.new $@

$(FINAL_DIR)/reports/clocks_%.txt: $(FINAL_DB) scripts/clock_report.tcl
	CLOCK_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef \
		CLOCK_CORNER=$* CLOCK_LIBS="$(call corner_libs,$*)" CLOCK_REPORT=$@.new $(CHECK_CMD) scripts/clock_report.tcl \
		> $(FINAL_DIR)/clocks_$*.log 2>&1; test -s $@.new || { tail -5 $(FINAL_DIR)/clocks_$*.log; exit 1; }
	@cat $@.new
	@mv $@.new $@

clocks: $(CTS_DIR)/reports/clocks_slow.txt $(CTS_DIR)/reports/clocks_fast.txt

# Worst setup and hold of each clock and port side on the final layout, one
# session a mode and corner, for the table of targets
SLACK_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FINAL_DIR)/reports/slacks_$(mode)_$(corner).txt))

$(FINAL_DIR)/reports/slacks_%.txt: $(FINAL_DB) $(FUNC_SDC) $(SHIFT_SDC) scripts/target_slacks.tcl
	SLACK_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def SLACK_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef \
		SLACK_SDC=$(call mode_sdc,$(word 1,$(subst _, ,$*))) SLACK_CORNER=$(word 2,$(subst _, ,$*)) \
		SLACK_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" SLACK_REPORT=$@.new \
		$(CHECK_CMD) scripts/target_slacks.tcl > $(FINAL_DIR)/slacks_$*.log 2>&1 || { tail -5 $(FINAL_DIR)/slacks_$*.log; exit 1; }
	@mv $@.new $@
	@cat $@

target-slacks: $(SLACK_REPORTS)

# The routed design held to the layout targets: the floorplan and scan items
# again, then utilization, SLVT share, keep-out and routing layers
check-routed: $(FINAL_DB) $(FINAL_DIR)/reports/clocks_slow.txt $(FINAL_DIR)/reports/clocks_fast.txt
	CHECK_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed \
		$(CHECK_CMD) scripts/check_floorplan.tcl > $(FINAL_DIR)/check.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|info|check_floorplan)' $(FINAL_DIR)/check.log; \
		python3 scripts/check_routed.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --lef $(CELL_LEFS) $(SRAM_LEF); \
		routed=$$?; clocks=0; \
		for corner in slow fast; do \
			grep -q '^clock_report: all items passed' $(FINAL_DIR)/reports/clocks_$$corner.txt || { echo "clock report at $$corner failed"; clocks=1; }; \
		done; \
		test $$status -eq 0 -a $$routed -eq 0 -a $$clocks -eq 0

# The routed check must reject a layout with SLVT over its share, a cell and
# a wire in the keep-out and a signal on M8
ROUTED_CASE_DIR := tests/cases/routed_bad
check-routed-case:
	@mkdir -p $(BUILD)/cases
	@python3 scripts/check_routed.py --def $(ROUTED_CASE_DIR)/bad.def --lef $(CELL_LEFS) $(SRAM_LEF) \
		> $(BUILD)/cases/routed_bad.log 2>&1; status=$$?; cat $(BUILD)/cases/routed_bad.log; \
		if [ $$status -eq 0 ]; then echo "check-routed-case: the bad layout passed"; exit 1; fi; \
		for item in slvt_share keepout_cells routing_layers keepout_metal; do \
			grep -q "^FAIL $$item " $(BUILD)/cases/routed_bad.log || { echo "check-routed-case: $$item was not caught"; exit 1; }; \
		done; \
		echo "check-routed-case: the bad layout was rejected on each planted fault"

# Sign-off of the three revisions: each layout built and held to the project's
# own checks, then the command on the base, the ECO and the metal revision
# (make signoff-metal, scripts/metal_layout.mk). SIGNOFF_FLAGS=--record
# writes the figures of every run to runs/signoff.csv, SIGNOFF_ECO_FLAGS and
# SIGNOFF_METAL_FLAGS those of one revision's run alone.
SIGNOFF_FLAGS ?=
SIGNOFF_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_METAL_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_CHECKS_DIR := $(BUILD)/eco/checks

# Both layouts are built first. A failed check of the project's own does not
# stop the others or the command's runs, but fails the target at the end.
signoff: final
	@failed=""; \
	$(MAKE) -k check-routed check-floorplan check-supplies scan-shift xcheck reset-checks || failed="$$failed base-checks"; \
	$(MAKE) REVISION=eco eco || failed="$$failed eco"; \
	$(MAKE) -k REVISION=eco check-eco check-routed check-spares-eco-case eco-scan-shift eco-equiv eco-equiv-base-fails || failed="$$failed eco-checks"; \
	$(MAKE) -k REVISION=eco CHECKS_DIR=$(ECO_CHECKS_DIR) xcheck-rtl xcheck-synth reset-checks || failed="$$failed eco-simulations"; \
	signoff run signoff/yelm_vlsu.toml $(SIGNOFF_FLAGS) || failed="$$failed signoff-base"; \
	signoff run signoff/yelm_vlsu.toml -D revision=eco $(SIGNOFF_ECO_FLAGS) || failed="$$failed signoff-eco"; \
	$(MAKE) signoff-metal SIGNOFF_METAL_FLAGS="$(SIGNOFF_METAL_FLAGS)" || failed="$$failed metal"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the three revisions passed, the project's checks too"

# Equivalence of a netlist with the RTL, scan held off: the placed netlist in
# the base revision, and the synthesized netlist of the ECO RTL, which has no
# layout stages of its own
EQUIV_STAGE ?= $(if $(filter base,$(REVISION)),place,synth)
EQUIV_NETLIST := $(REVISION_BUILD)/$(EQUIV_STAGE)/$(DESIGN_TOP).v
EQUIV_AFTER_synth := $(SYNTH_NETLIST)
EQUIV_AFTER_place := $(PLACE_DB)

$(EQUIV_DIR)/inputs.md5: $(EQUIV_AFTER_$(EQUIV_STAGE)) FORCE
	$(call stamp,$(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk,"$(NUM_THREADS)")

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.md5
	$(call EQUIV_RUN,$(EQUIV_NETLIST),$(realpath $(BUILD))$(if $(filter eco,$(REVISION)),/eco)$(if $(filter 1ghz,$(REVISION)),/1ghz)/equiv/job)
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
# from its channel, an SRAM with its pins half a track off the M4 tracks, a
# core pin on the east edge and signals allowed on M8
CASE_DIR := tests/cases/floorplan_bad
check-floorplan-case:
	@mkdir -p $(BUILD)/cases
	@CHECK_DEF=$(CASE_DIR)/bad.def CHECK_SETTINGS=$(CASE_DIR)/settings.tcl CHECK_STAGE=floorplan \
		$(CHECK_CMD) scripts/check_floorplan.tcl > $(BUILD)/cases/floorplan_bad.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(BUILD)/cases/floorplan_bad.log; \
		if [ $$status -eq 0 ]; then echo "check-floorplan-case: the bad floorplan passed"; exit 1; fi; \
		for item in macros macro_pins pin_sides routing_layers; do \
			grep -q "^FAIL $$item " $(BUILD)/cases/floorplan_bad.log || { echo "check-floorplan-case: $$item was not caught"; exit 1; }; \
		done; \
		echo "check-floorplan-case: the bad floorplan was rejected on each planted fault"

# The check must reject a placed layout with an arbiter spare gate removed,
# a stall spare flop on clk_dma, a bridge spare flop out of its chain and a
# bridge spare gate moved 40 um off its site
SPARES_CASE_DIR := tests/cases/spares_bad
check-spares-case: $(PLACE_DB)
	@mkdir -p $(BUILD)/cases
	@CASE_DEF=$(PLACE_DIR)/$(DESIGN_TOP).def CASE_OUT=$(BUILD)/cases/spares_bad.def \
		$(CHECK_CMD) $(SPARES_CASE_DIR)/damage.tcl > $(BUILD)/cases/spares_damage.log 2>&1 \
		|| { tail -5 $(BUILD)/cases/spares_damage.log; exit 1; }
	@CHECK_DEF=$(BUILD)/cases/spares_bad.def CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed \
		$(CHECK_CMD) scripts/check_floorplan.tcl > $(BUILD)/cases/spares_bad.log 2>&1; \
		status=$$?; grep -E '^(FAIL|check_floorplan)' $(BUILD)/cases/spares_bad.log; \
		if [ $$status -eq 0 ]; then echo "check-spares-case: the bad layout passed"; exit 1; fi; \
		for item in spare_counts spare_clocks spare_chains spare_places; do \
			grep -q "^FAIL $$item " $(BUILD)/cases/spares_bad.log || { echo "check-spares-case: $$item was not caught"; exit 1; }; \
		done; \
		echo "check-spares-case: the bad layout was rejected on each planted fault"

# Supply connections on the placed database: every supply pin of every
# instance on VDD or VSS by its kind. The router's database is read, since a
# DEF names the supplies by wildcard.
check-supplies: $(PLACE_DB)
	@CHECK_DB=$(PLACE_DB) $(DB_CHECK_CMD) scripts/check_supplies.tcl > $(PLACE_DIR)/supplies.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|info)' $(PLACE_DIR)/supplies.log; \
		test $$status -eq 0 && grep -q '^pass supplies ' $(PLACE_DIR)/supplies.log

# The check must reject a placed database with one input port buffer's VDD
# pin open, and one with a scan flop's VSS pin open, naming the pin
SUPPLIES_CASE_DIR := tests/cases/supplies_bad
check-supplies-case: $(PLACE_DB)
	@mkdir -p $(BUILD)/cases
	@for pin in VDD VSS; do \
		CASE_DB=$(PLACE_DB) CASE_PIN=$$pin CASE_OUT=$(BUILD)/cases/supplies_$$pin.odb \
			$(DB_CHECK_CMD) $(SUPPLIES_CASE_DIR)/damage.tcl > $(BUILD)/cases/supplies_damage_$$pin.log 2>&1 \
			|| { tail -5 $(BUILD)/cases/supplies_damage_$$pin.log; exit 1; }; \
		damaged=$$(sed -n 's/^damaged //p' $(BUILD)/cases/supplies_damage_$$pin.log); \
		test -n "$$damaged" || { echo "check-supplies-case: no $$pin pin was damaged"; exit 1; }; \
		CHECK_DB=$(BUILD)/cases/supplies_$$pin.odb $(DB_CHECK_CMD) scripts/check_supplies.tcl \
			> $(BUILD)/cases/supplies_bad_$$pin.log 2>&1; \
		status=$$?; grep -E '^(FAIL|info)' $(BUILD)/cases/supplies_bad_$$pin.log; \
		if [ $$status -eq 0 ]; then echo "check-supplies-case: the open $$pin pin passed"; exit 1; fi; \
		grep -q '^FAIL supplies ' $(BUILD)/cases/supplies_bad_$$pin.log \
			|| { echo "check-supplies-case: no FAIL line for the open $$pin pin"; exit 1; }; \
		grep -qF "info supplies       $$damaged open" $(BUILD)/cases/supplies_bad_$$pin.log \
			|| { echo "check-supplies-case: $$damaged was not named"; exit 1; }; \
	done; \
	echo "check-supplies-case: each open supply pin was rejected and named"

include scripts/checks.mk
include scripts/mutants.mk scripts/picture.mk

# ECO patch: the ECO netlist matched to the routed base netlist by function,
# and the logic without a match copied into the base. Both revisions take the
# base's own final layout, never FINAL_DIR, which is the ECO layout under
# REVISION=eco.
ECO_PATCH_DIR := $(BUILD)/eco/patch
ECO_PATCH_BASE := $(BUILD)/final/$(DESIGN_TOP)
ECO_PATCH_RUN = python3 scripts/eco_patch.py --base $(ECO_PATCH_BASE).v --eco $(ECO_SYNTH_NETLIST) --lib $(SLOW_LIBS) $(SRAM_LIB)

.PHONY: eco-patch eco-patch-case

ifeq ($(REVISION),base)

eco-patch eco-patch-case: $(FINAL_DB)
	$(MAKE) REVISION=eco $@

else

$(ECO_PATCH_DIR)/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_PATCH_BASE).v $(ECO_PATCH_BASE).def $(ECO_SYNTH_NETLIST) scripts/eco_patch.py,"$(SLOW_LIBS) $(SRAM_LIB)")

$(ECO_PATCH_DIR)/patch.json: $(ECO_PATCH_DIR)/inputs.md5
	$(ECO_PATCH_RUN) --def $(ECO_PATCH_BASE).def --out $@ --report $(ECO_PATCH_DIR)/patch.txt --verbose \
		> $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -5 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	@sed -n '/^new gates/,/^self-check/p' $(ECO_PATCH_DIR)/patch.txt

eco-patch: $(ECO_PATCH_DIR)/patch.json

# The patch check must pass on the patch and fail on each planted fault: a
# load left on its old net, a gate of the wrong kind, two new registers
# swapped and a new register left out
eco-patch-case: $(ECO_PATCH_DIR)/patch.json
	@$(ECO_PATCH_RUN) --check $< > $(ECO_PATCH_DIR)/case_none.log 2>&1 \
		|| { cat $(ECO_PATCH_DIR)/case_none.log; echo "eco-patch-case: the patch itself fails its check"; exit 1; }
	@for fault in unmoved-load wrong-master swapped-flops missing-flop; do \
		$(ECO_PATCH_RUN) --check $< --plant $$fault > $(ECO_PATCH_DIR)/case_$$fault.log 2>&1; status=$$?; \
		tail -1 $(ECO_PATCH_DIR)/case_$$fault.log; \
		if [ $$status -eq 0 ]; then echo "eco-patch-case: $$fault was not caught"; exit 1; fi; \
		grep -q '^eco_patch: \(check FAILED\|error: \)' $(ECO_PATCH_DIR)/case_$$fault.log \
			|| { echo "eco-patch-case: $$fault ended without a check verdict"; exit 1; }; \
	done; \
	echo "eco-patch-case: the check rejected each planted fault"

endif

include scripts/eco.mk
include scripts/metal.mk scripts/metal_layout.mk

model:
	$(MAKE) -C model

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(GRT_DIR) $(ROUTE_DIR) $(HOLD_DIR) $(FINAL_DIR) $(EQUIV_DIR)

include scripts/ci.mk
include scripts/metal_checks.mk
include scripts/grade.mk
