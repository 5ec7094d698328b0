# Scan shift, unknown control outputs after reset, the reset release
# assertions and the spare cells of the ECO and metal layouts, beside the
# sign-off checks

include tools/checks-sim.mk

CHECKS_DIR := $(BUILD)/checks

# Kit simulation models, read where they lie. They cover RVT only, so the
# other flavours get generated shells around the RVT models.
KIT_VERILOG := $(PLATFORM_DIR)/verilog
CELL_MODELS := $(addprefix $(KIT_VERILOG)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SRAM_MODEL := $(KIT_VERILOG)/fakeram_256x128.v
CELL_FLAVOURS := $(CHECKS_DIR)/cell_flavours.v

# Layout stages checked, each with build/STAGE/yelm_vlsu.v and .def, and the
# database whose rule brings the stage up to date. Placement is always
# checked, later stages once the flow has written both files.
LATER_STAGES := cts route hold
LAYOUT_STAGES ?= place $(foreach stage,$(LATER_STAGES),$(if $(and $(wildcard $(BUILD)/$(stage)/$(DESIGN_TOP).v),$(wildcard \
	$(BUILD)/$(stage)/$(DESIGN_TOP).def)),$(stage)))
LAYOUT_DB_place ?= $(PLACE_DB)
LAYOUT_DB_cts ?= $(CTS_DB)
LAYOUT_DB_route ?= $(ROUTE_DB)
LAYOUT_DB_hold ?= $(HOLD_DB)

$(CELL_FLAVOURS): scripts/cell_flavours.py
	@mkdir -p $(@D)
	@python3 scripts/cell_flavours.py $@ L,SL $(CELL_MODELS) > /dev/null

# $(1): design files, $(2): testbench, $(3): include folder or nothing,
# $(4): SRAM model in place of the kit's, or nothing
# The ECO revision's bench and reference model take the guard from a define.
sim_file_list = printf '%s\n' $(if $(filter eco metal,$(REVISION)),+define+ECO_REVISION) $(CELL_MODELS) $(or $(4),$(SRAM_MODEL)) $(CELL_FLAVOURS) $(1) $(if $(3),+incdir+$(3)) $(2)

.PHONY: scan-shift scan-shift-case xcheck xcheck-case reset-checks reset-checks-case

# Scan shift

# $(1): stage. The chains come from the stage's DEF and the netlist is simulated.
define scan_shift_stage
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(CELL_FLAVOURS) $(LAYOUT_DB_$(1))
	@mkdir -p $(CHECKS_DIR)/scan_shift/$(1)
	@python3 scripts/scan_chains.py $(BUILD)/$(1)/$(DESIGN_TOP).def $(CHECKS_DIR)/scan_shift/$(1)/chains.svh \
		$(CHECKS_DIR)/scan_shift/$(1)/chains.txt $(CELL_MODELS) $(SRAM_MODEL) > /dev/null
	@$(call sim_file_list,$(BUILD)/$(1)/$(DESIGN_TOP).v,tests/scan_shift_tb.sv,$(CHECKS_DIR)/scan_shift/$(1)) \
		> $(CHECKS_DIR)/scan_shift/$(1)/files.f
	@$(call SIM_RUN,$(CHECKS_DIR)/scan_shift/$(1)/files.f,scan_shift_tb,$(CHECKS_DIR)/scan_shift/$(1)/sim.log); \
		status=$$$$?; \
		grep -E '^(chain .*FAIL|SCAN SHIFT)' $(CHECKS_DIR)/scan_shift/$(1)/sim.log | sed 's/^/scan-shift $(1): /'; \
		if [ $$$$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift/$(1)/sim.log; then \
			echo "scan-shift $(1): FAIL (exit $$$$status, see $(CHECKS_DIR)/scan_shift/$(1)/sim.log)"; exit 1; \
		fi
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call scan_shift_stage,$(stage))))

scan-shift: $(addprefix scan-shift-,$(LAYOUT_STAGES))

# The check must reject a placed netlist with one chain cut (the bits stop at
# the cut) and one with two flops of a chain swapped (same length, so only
# the flops' contents show it). The DEF stays as laid out.
SCAN_CASE_DIR := $(CHECKS_DIR)/scan_shift_case

define scan_shift_damage
	@mkdir -p $(SCAN_CASE_DIR)/$(1)
	@python3 scripts/damage_scan.py $(PLACE_DIR)/$(DESIGN_TOP).def $(PLACE_DIR)/$(DESIGN_TOP).v \
		$(SCAN_CASE_DIR)/$(1)/$(DESIGN_TOP).v $(1) $(2) -- $(CELL_MODELS) $(SRAM_MODEL)
	@$(call sim_file_list,$(SCAN_CASE_DIR)/$(1)/$(DESIGN_TOP).v,tests/scan_shift_tb.sv,$(CHECKS_DIR)/scan_shift/place) \
		> $(SCAN_CASE_DIR)/$(1)/files.f
	@$(call SIM_RUN,$(SCAN_CASE_DIR)/$(1)/files.f,scan_shift_tb,$(SCAN_CASE_DIR)/$(1)/sim.log); \
		status=$$?; \
		grep -E '^(chain .*FAIL|SCAN SHIFT)' $(SCAN_CASE_DIR)/$(1)/sim.log | sed 's/^/scan-shift-case $(1): /'; \
		if [ $$status -eq 0 ]; then echo "scan-shift-case: the $(1) netlist passed"; exit 1; fi; \
		grep -Eq '$($(3))' $(SCAN_CASE_DIR)/$(1)/sim.log || { echo "scan-shift-case: the $(1) fault was not reported as planted"; exit 1; }
endef

SCAN_CUT_REPORT := ^chain  5 .*FAIL \([1-9][0-9]* wrong bits at scan_out
SCAN_SWAP_REPORT := ^chain 14 .*FAIL \(0 wrong bits at scan_out, [1-9][0-9]* flops

scan-shift-case: scan-shift-place
	$(call scan_shift_damage,cut,5 268,SCAN_CUT_REPORT)
	$(call scan_shift_damage,swap,14 100 300,SCAN_SWAP_REPORT)
	@echo "scan-shift-case: the cut chain and the swapped flops were both rejected"

# Unknown control outputs after reset

XCHECK_DIR := $(CHECKS_DIR)/xcheck

# $(1): name, $(2): design files, $(3): prerequisite
define xcheck_run
.PHONY: xcheck-$(1)
xcheck-$(1): $(CELL_FLAVOURS) $(3)
	@mkdir -p $(XCHECK_DIR)/$(1)
	@$(call sim_file_list,$(2),tests/xcheck_tb.sv) > $(XCHECK_DIR)/$(1)/files.f
	@$(call SIM_RUN,$(XCHECK_DIR)/$(1)/files.f,xcheck_tb,$(XCHECK_DIR)/$(1)/sim.log); \
		status=$$$$?; \
		grep -E '^(XCHECK|.* unknown in |traffic:)' $(XCHECK_DIR)/$(1)/sim.log | sed 's/^/xcheck $(1): /'; \
		if [ $$$$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1)/sim.log; then \
			echo "xcheck $(1): FAIL (exit $$$$status, see $(XCHECK_DIR)/$(1)/sim.log)"; exit 1; \
		fi
endef

$(eval $(call xcheck_run,rtl,$(RTL_FILES),$(RTL_FILES)))
$(eval $(call xcheck_run,synth,$(SYNTH_NETLIST),$(SYNTH_NETLIST)))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call xcheck_run,$(stage),$(BUILD)/$(stage)/$(DESIGN_TOP).v,$(LAYOUT_DB_$(stage)))))

xcheck: xcheck-rtl xcheck-synth $(addprefix xcheck-,$(LAYOUT_STAGES))

# The check must catch the RTL with the reset of the write skid valid removed
XCHECK_CASE := tests/cases/xcheck_no_reset
XCHECK_CASE_DIR := $(CHECKS_DIR)/xcheck_case

xcheck-case: $(CELL_FLAVOURS)
	@rm -rf $(XCHECK_CASE_DIR) && mkdir -p $(XCHECK_CASE_DIR)/rtl
	@cp rtl/vlsu_dma.sv $(XCHECK_CASE_DIR)/rtl/
	@patch -s -p1 -d $(XCHECK_CASE_DIR) < $(XCHECK_CASE)/vlsu_dma.patch
	@$(call sim_file_list,$(patsubst rtl/vlsu_dma.sv,$(XCHECK_CASE_DIR)/rtl/vlsu_dma.sv,$(RTL_FILES)),tests/xcheck_tb.sv) \
		> $(XCHECK_CASE_DIR)/files.f
	@$(call SIM_RUN,$(XCHECK_CASE_DIR)/files.f,xcheck_tb,$(XCHECK_CASE_DIR)/sim.log); \
		status=$$?; \
		grep -E '^(XCHECK|.* unknown in )' $(XCHECK_CASE_DIR)/sim.log | sed 's/^/xcheck-case: /'; \
		if [ $$status -eq 0 ]; then echo "xcheck-case: the RTL without the reset passed"; exit 1; fi; \
		grep -q '^dma_wr_ready unknown in ' $(XCHECK_CASE_DIR)/sim.log || { echo "xcheck-case: dma_wr_ready was not reported unknown"; exit 1; }; \
		echo "xcheck-case: the missing reset was caught"

# Reset release assertions

# The testbench runs on the RTL with tb/vlsu_reset_checks.sv bound into the
# design. The kit's SRAM model ORs each write into the old word, which starts
# unknown, so loads would return X. These runs take our own SRAM model.
RESET_CHECKS_DIR := $(CHECKS_DIR)/reset_checks
RESET_CHECKS_BENCH := model/vlsu_ref_model.sv tb/yelm_vlsu_tb.sv tb/vlsu_reset_checks.sv
RESET_CHECKS_SRAM := tb/fakeram_256x128.sv
RESET_CHECKS_RUNS := core_reset dma_reset
RESET_CHECKS_SECONDS := 120

# $(1): bench run
define reset_checks_run
.PHONY: reset-checks-$(1)
reset-checks-$(1): $(CELL_FLAVOURS)
	@mkdir -p $(RESET_CHECKS_DIR)/$(1)
	@$(call sim_file_list,$(RTL_FILES),$(RESET_CHECKS_BENCH),,$(RESET_CHECKS_SRAM)) > $(RESET_CHECKS_DIR)/$(1)/files.f
	@timeout $(RESET_CHECKS_SECONDS) $(call SIM_RUN,$(RESET_CHECKS_DIR)/$(1)/files.f,yelm_vlsu_tb,$(RESET_CHECKS_DIR)/$(1)/sim.log,+test=$(1)); \
		status=$$$$?; \
		log=$(RESET_CHECKS_DIR)/$(1)/sim.log; \
		grep -E '^(case reset_release|BENCH)|$(SIM_ERROR_REPORT)' $$$$log | sed 's/^/reset-checks $(1): /'; \
		if [ $$$$status -ne 0 ] || ! grep -q '^BENCH PASS$$$$' $$$$log || grep -Eq '$(SIM_ERROR_REPORT)' $$$$log \
			|| ! grep -Eq '^case reset_release, .*side: .*passed$$$$' $$$$log; then \
			echo "reset-checks $(1): FAIL (exit $$$$status, see $$$$log)"; exit 1; \
		fi
endef

$(foreach run,$(RESET_CHECKS_RUNS),$(eval $(call reset_checks_run,$(run))))

reset-checks: $(addprefix reset-checks-,$(RESET_CHECKS_RUNS))

# Each assertion must fire on a copy of the RTL with one reset fault planted
# from tests/cases: stall_q cleared while only the first core reset register
# is high, the DMA write ready register reset by the last DMA stage alone,
# and the bridge's core_in_reset taken from the last core stage alone. Both
# runs are simulated on each copy, and the named run must report the
# assertion's message.
RESET_CASE_DIR := $(CHECKS_DIR)/reset_checks_case
RESET_STALL_CASE_MESSAGE := core_stall low with the core reset registers at 011
RESET_READY_CASE_MESSAGE := DMA ready high with the DMA reset registers at 01
RESET_BRIDGE_CASE_MESSAGE := DMA ready high with the core reset registers at 000

# $(1): case, $(2): patched file, $(3): run, $(4): message
define reset_checks_damage
	@rm -rf $(RESET_CASE_DIR)/$(1) && mkdir -p $(RESET_CASE_DIR)/$(1)
	@cp -r rtl $(RESET_CASE_DIR)/$(1)/rtl
	@patch -s -p1 --fuzz=0 -d $(RESET_CASE_DIR)/$(1) < tests/cases/$(1)/$(2).patch
	@$(call sim_file_list,$(addprefix $(RESET_CASE_DIR)/$(1)/,$(RTL_FILES)),$(RESET_CHECKS_BENCH),,$(RESET_CHECKS_SRAM)) \
		> $(RESET_CASE_DIR)/$(1)/files.f
	@for run in $(RESET_CHECKS_RUNS); do \
		log=$(RESET_CASE_DIR)/$(1)/$$run.log; \
		timeout $(RESET_CHECKS_SECONDS) $(call SIM_RUN,$(RESET_CASE_DIR)/$(1)/files.f,yelm_vlsu_tb,$$log,+test=$$run); \
		status=$$?; \
		echo "reset-checks-case $(1) $$run: exit $$status, $$(grep -Ec '$(SIM_ERROR_REPORT)' $$log) errors reported"; \
		grep -Em1 '$(SIM_ERROR_REPORT)' $$log | sed "s/^/reset-checks-case $(1) $$run: first /"; \
	done
	@grep -Eq '$(SIM_ERROR_REPORT).*$(4)$$' $(RESET_CASE_DIR)/$(1)/$(3).log \
		|| { echo "reset-checks-case: the $(1) fault did not fire \"$(4)\" in the $(3) run"; exit 1; }
endef

reset-checks-case: $(CELL_FLAVOURS)
	$(call reset_checks_damage,reset_stall_first_only,vlsu_issue,core_reset,$(RESET_STALL_CASE_MESSAGE))
	$(call reset_checks_damage,reset_ready_last_only,vlsu_dma,dma_reset,$(RESET_READY_CASE_MESSAGE))
	$(call reset_checks_damage,reset_core_in_reset_last_only,vlsu_dma_bridge,core_reset,$(RESET_BRIDGE_CASE_MESSAGE))
	@echo "reset-checks-case: each planted reset fault fired its assertion"

# Spare cells on the ECO layout

# The ECO stage takes spare flops over under its registers' names and lists
# each in its edits report. The ECO layout's check reads that list and the
# base DEF that the stage started from.
ifeq ($(REVISION),eco)
check-routed: private export CHECK_SPARES_TAKEN = $(ECO_FINAL_DIR)/reports/edits.txt
check-routed: private export CHECK_SPARES_BASE = $(ECO_BASE_DIR)/$(DESIGN_TOP).def
endif

# The check must reject a copy of the ECO layout with a bridge spare flop
# renamed without a line on the list, and with the registers on three taken
# stall spares moved 2 um, hung on another leaf and moved in the chains. It
# must also reject the ECO layout itself against a list without the line of
# one taken spare.
SPARES_ECO_CASE_DIR := $(BUILD)/eco/cases/spares_eco_bad
SPARES_ECO_DAMAGED_FAULTS := spare_counts:spare_bridge_flop1 spare_places:spare_stall_flop3 spare_clocks:spare_stall_flop1 \
	spare_chains:spare_stall_flop2
SPARES_ECO_UNLISTED := spare_stall_flop0

# $(1): case, $(2): DEF, $(3): list of taken spares, $(4): faults as item:spare
define spares_eco_case
	@CHECK_DEF=$(2) CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed CHECK_SPARES_TAKEN=$(3) \
		CHECK_SPARES_BASE=$(ECO_BASE_DIR)/$(DESIGN_TOP).def $(CHECK_CMD) scripts/check_floorplan.tcl \
		> $(SPARES_ECO_CASE_DIR)/$(1).log 2>&1; \
		status=$$?; grep -E '^(FAIL|check_floorplan)' $(SPARES_ECO_CASE_DIR)/$(1).log | sed 's/^/$(1): /'; \
		if [ $$status -eq 0 ]; then echo "check-spares-eco-case: the $(1) layout passed"; exit 1; fi; \
		for fault in $(4); do \
			grep "^FAIL $${fault%%:*} " $(SPARES_ECO_CASE_DIR)/$(1).log | grep -Eq "$${fault#*:}([^0-9]|$$)" \
				|| { echo "check-spares-eco-case: $(1) $$fault was not caught"; exit 1; }; \
		done
endef

.PHONY: check-spares-eco-case

ifeq ($(REVISION),base)
check-spares-eco-case: $(FINAL_DB)
	$(MAKE) REVISION=eco $@
else
check-spares-eco-case: $(FINAL_DB)
	@mkdir -p $(SPARES_ECO_CASE_DIR)
	@CASE_DEF=$(ECO_FINAL_DIR)/$(DESIGN_TOP).def CASE_TAKEN=$(ECO_FINAL_DIR)/reports/edits.txt \
		CASE_OUT=$(SPARES_ECO_CASE_DIR)/$(DESIGN_TOP).def $(CHECK_CMD) tests/cases/spares_eco_bad/damage.tcl \
		> $(SPARES_ECO_CASE_DIR)/damage.log 2>&1 || { tail -5 $(SPARES_ECO_CASE_DIR)/damage.log; exit 1; }
	$(call spares_eco_case,damaged,$(SPARES_ECO_CASE_DIR)/$(DESIGN_TOP).def,$(ECO_FINAL_DIR)/reports/edits.txt,$(SPARES_ECO_DAMAGED_FAULTS))
	@grep -q ': spare $(SPARES_ECO_UNLISTED) at ' $(ECO_FINAL_DIR)/reports/edits.txt \
		|| { echo "check-spares-eco-case: $(SPARES_ECO_UNLISTED) is not on the list"; exit 1; }
	@grep -v ': spare $(SPARES_ECO_UNLISTED) at ' $(ECO_FINAL_DIR)/reports/edits.txt > $(SPARES_ECO_CASE_DIR)/edits.txt
	$(call spares_eco_case,unlisted,$(ECO_FINAL_DIR)/$(DESIGN_TOP).def,$(SPARES_ECO_CASE_DIR)/edits.txt,spare_counts:$(SPARES_ECO_UNLISTED))
	@echo "check-spares-eco-case: the damaged ECO layout and the list short of a line were rejected on each planted fault"
endif

# Spare cells on the metal layout

# The metal patch keeps the spares' names and lists the spares it takes in
# its description. The metal layout's check reads that list and the base DEF
# that the stage started from.
ifeq ($(REVISION),metal)
check-routed: private export CHECK_SPARES_PATCH = $(METAL_DESCRIPTION)
check-routed: private export CHECK_SPARES_BASE = $(METAL_BASE_DIR)/$(DESIGN_TOP).def
endif

# The check must reject a copy of the metal layout with the first listed
# spare gate removed, the next one on the master of another kind, a spare
# gate off the list wired to a patch net and the first listed spare flop on
# another clock leaf, and the metal layout itself against a copy of the
# description without its first spare gate. The planted spares are taken
# from the description as it is, and each case must fail exactly the items
# of its faults, each naming its spare.
SPARES_METAL_CASE_DIR := $(BUILD)/metal/cases/spares_metal_bad

# $(1): case, $(2): DEF, $(3): description, $(4): file of faults as item:spare
define spares_metal_case
	@CHECK_DEF=$(2) CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed CHECK_SPARES_PATCH=$(3) \
		CHECK_SPARES_BASE=$(METAL_BASE_DIR)/$(DESIGN_TOP).def $(CHECK_CMD) scripts/check_floorplan.tcl \
		> $(SPARES_METAL_CASE_DIR)/$(1).log 2>&1; \
		status=$$?; grep -E '^(FAIL|check_floorplan)' $(SPARES_METAL_CASE_DIR)/$(1).log | sed 's/^/$(1): /'; \
		if [ $$status -eq 0 ]; then echo "check-spares-metal-case: the $(1) layout passed"; exit 1; fi; \
		faults=$$(cat $(4)); \
		test -n "$$faults" || { echo "check-spares-metal-case: no faults planted in $(1)"; exit 1; }; \
		for fault in $$faults; do \
			grep "^FAIL $${fault%%:*} " $(SPARES_METAL_CASE_DIR)/$(1).log | grep -Eq "$${fault#*:}([^0-9]|$$)" \
				|| { echo "check-spares-metal-case: $(1) $$fault was not caught"; exit 1; }; \
		done; \
		failed=$$(awk '$$1 == "FAIL" {print $$2}' $(SPARES_METAL_CASE_DIR)/$(1).log | sort -u | tr '\n' ' '); \
		wanted=$$(for fault in $$faults; do echo $${fault%%:*}; done | sort -u | tr '\n' ' '); \
		test "$$failed" = "$$wanted" || { echo "check-spares-metal-case: $(1) failed $$failed where $$wanted was planted"; exit 1; }
endef

.PHONY: check-spares-metal-case

ifeq ($(REVISION),metal)
check-spares-metal-case: $(FINAL_DB)
	@rm -rf $(SPARES_METAL_CASE_DIR) && mkdir -p $(SPARES_METAL_CASE_DIR)
	@CASE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def CASE_PATCH=$(METAL_DESCRIPTION) CASE_OUT=$(SPARES_METAL_CASE_DIR)/$(DESIGN_TOP).def \
		CASE_FAULTS=$(SPARES_METAL_CASE_DIR)/damaged.faults $(CHECK_CMD) tests/cases/spares_metal_bad/damage.tcl \
		> $(SPARES_METAL_CASE_DIR)/damage.log 2>&1 || { tail -5 $(SPARES_METAL_CASE_DIR)/damage.log; exit 1; }
	$(call spares_metal_case,damaged,$(SPARES_METAL_CASE_DIR)/$(DESIGN_TOP).def,$(METAL_DESCRIPTION),$(SPARES_METAL_CASE_DIR)/damaged.faults)
	@spare=$$(python3 tests/cases/spares_metal_bad/unlist.py $(METAL_DESCRIPTION) $(SPARES_METAL_CASE_DIR)/metal.json) \
		|| exit 1; echo "spare_counts:$$spare" > $(SPARES_METAL_CASE_DIR)/unlisted.faults
	$(call spares_metal_case,unlisted,$(FINAL_DIR)/$(DESIGN_TOP).def,$(SPARES_METAL_CASE_DIR)/metal.json,$(SPARES_METAL_CASE_DIR)/unlisted.faults)
	@echo "check-spares-metal-case: the damaged metal layout and the description short of a spare were rejected on each planted fault"
else
check-spares-metal-case: $(BUILD)/final/$(DESIGN_TOP).odb
	$(MAKE) REVISION=eco eco-patch
	$(MAKE) REVISION=metal $@
endif
