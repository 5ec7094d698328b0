# 1 GHz speed grade, REVISION=1ghz: the ECO revision's RTL synthesized at
# clk_core 1.000 ns and laid out anew in build/1ghz, in the base layout's
# outline, pins and keep-out. The GDS, clock and shift rules of the Makefile
# serve its final layout.

GRADE_DIR := $(BUILD)/1ghz
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks

# The base layout, whose pins the grade takes
GRADE_PINS_DEF := $(BUILD)/final/$(DESIGN_TOP).def

.PHONY: check-pins check-pins-case grade-scan-shift grade-equiv check-spares-grade-case signoff-1ghz swap

ifeq ($(REVISION),1ghz)

# Synthesis reads the ECO RTL
$(SYNTH_DIR)/inputs.md5: $(ECO_RTL_DIR)/applied

$(GRADE_PINS_DEF):
	@echo "1ghz: the grade takes its pins from the base layout, $@, which make final builds"; exit 1

# The grade's flow: the scripts of flow/, those of flow/1ghz in place of the
# files of the same name, and the grade's settings read after the flow's
$(GRADE_FLOW)/sources.md5: FORCE
	$(call stamp,$(sort $(wildcard flow/*.tcl)) $(sort $(wildcard flow/1ghz/*.tcl)))

$(GRADE_FLOW)/assembled: $(GRADE_FLOW)/sources.md5
	rm -f $(GRADE_FLOW)/*.tcl
	cp flow/*.tcl $(GRADE_FLOW)/
	cp $(filter-out flow/1ghz/settings.tcl,$(wildcard flow/1ghz/*.tcl)) $(GRADE_FLOW)/
	cat flow/settings.tcl flow/1ghz/settings.tcl > $(GRADE_FLOW)/settings.tcl
	touch $@

grade_scripts = $(addprefix $(GRADE_FLOW)/,$(notdir $(1)))

# Floorplan, with the pins of the base layout
$(FLOORPLAN_DIR)/inputs.md5: $(SYNTH_NETLIST) $(GRADE_PINS_DEF) $(GRADE_FLOW)/assembled FORCE
	$(call stamp,$(SYNTH_NETLIST) $(GRADE_PINS_DEF) $(FUNC_SDC) $(call grade_scripts,$(FLOORPLAN_SCRIPTS)) tools/tools.mk,"$(NUM_THREADS)")

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.md5
	STAGE_IN=$(SYNTH_NETLIST) STAGE_OUT=$(FLOORPLAN_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) PINS_DEF=$(GRADE_PINS_DEF) \
		$(PNR_CMD) -log $(FLOORPLAN_DIR)/floorplan.log $(GRADE_FLOW)/run_floorplan.tcl > /dev/null \
		|| { tail -5 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DB)

# Scan flops
$(SCAN_DIR)/inputs.md5: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(call grade_scripts,$(SCAN_SCRIPTS)) tools/tools.mk,"$(NUM_THREADS)")

$(SCAN_DB): $(SCAN_DIR)/inputs.md5
	STAGE_IN=$(FLOORPLAN_DB) STAGE_OUT=$(SCAN_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) \
		$(PNR_CMD) -log $(SCAN_DIR)/scan.log $(GRADE_FLOW)/run_scan.tcl > /dev/null

scan: $(SCAN_DB)

# Placement, the spare cells and the chains
$(PLACE_DIR)/inputs.md5: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FUNC_SDC) $(call grade_scripts,$(PLACE_SCRIPTS)) tools/tools.mk,"$(NUM_THREADS)")

$(PLACE_DB): $(PLACE_DIR)/inputs.md5
	STAGE_IN=$(SCAN_DB) STAGE_OUT=$(PLACE_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(PLACE_DIR)/reports \
		$(PNR_CMD) -log $(PLACE_DIR)/place.log $(GRADE_FLOW)/run_place.tcl > /dev/null \
		|| { tail -5 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/reports/summary.txt

place: $(PLACE_DB)

# Clock trees and their repair
$(CTS_DIR)/inputs.md5: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(FUNC_SDC) $(call grade_scripts,$(CTS_SCRIPTS)) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(CTS_DB): $(CTS_DIR)/inputs.md5
	STAGE_IN=$(PLACE_DB) STAGE_OUT=$(CTS_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(CTS_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(CTS_DIR)/cts.log $(GRADE_FLOW)/run_cts.tcl > /dev/null \
		|| { tail -5 $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/reports/summary.txt

cts: $(CTS_DB) $(CTS_DIR)/reports/clocks_slow.txt $(CTS_DIR)/reports/clocks_fast.txt

# Global route, the demand report and the overflow check
$(GRT_DIR)/inputs.md5: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FUNC_SDC) $(call grade_scripts,$(GRT_SCRIPTS)) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(GRT_DB): $(GRT_DIR)/inputs.md5
	STAGE_IN=$(CTS_DB) STAGE_OUT=$(GRT_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(GRT_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(GRT_DIR)/grt.log $(GRADE_FLOW)/run_grt.tcl > /dev/null \
		|| { tail -5 $(GRT_DIR)/grt.log; exit 1; }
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
	$(call stamp,$(GRT_DB) $(FUNC_SDC) $(call grade_scripts,$(ROUTE_SCRIPTS)) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(ROUTE_DB): $(ROUTE_DIR)/inputs.md5
	STAGE_IN=$(GRT_DB) STAGE_GUIDES=$(GRT_DIR)/$(DESIGN_TOP).guide STAGE_OUT=$(ROUTE_DIR)/$(DESIGN_TOP) \
		SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(ROUTE_DIR)/reports STAGE_CORNERS="$(TIMED_CORNERS)" \
		$(PNR_CMD) -log $(ROUTE_DIR)/route.log $(GRADE_FLOW)/run_route.tcl > /dev/null \
		|| { tail -5 $(ROUTE_DIR)/route.log; exit 1; }

route: $(ROUTE_DB)

# Hold on extracted wires
$(HOLD_DIR)/inputs.md5: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(ROUTE_DIR)/$(DESIGN_TOP).clock_trim.tcl $(FUNC_SDC) $(call grade_scripts,$(HOLD_SCRIPTS)) \
		tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(HOLD_DB): $(HOLD_DIR)/inputs.md5
	STAGE_IN=$(ROUTE_DB) STAGE_GUIDES=$(GRT_DIR)/$(DESIGN_TOP).guide STAGE_OUT=$(HOLD_DIR)/$(DESIGN_TOP) \
		SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(HOLD_DIR)/reports STAGE_CORNERS="$(TIMED_CORNERS)" \
		$(PNR_CMD) -log $(HOLD_DIR)/hold.log $(GRADE_FLOW)/run_hold.tcl > /dev/null \
		|| { tail -5 $(HOLD_DIR)/hold.log; exit 1; }
	@cat $(HOLD_DIR)/reports/summary.txt

hold: $(HOLD_DB)

# Threshold swaps for setup on the hold stage's extracted wires
# (flow/1ghz/run_swap.tcl): no cell moves and no wire changes
SWAP_DIR := $(GRADE_DIR)/swap
SWAP_DB := $(SWAP_DIR)/$(DESIGN_TOP).odb
SWAP_SCRIPTS := $(FLOW_COMMON) flow/reports.tcl flow/swap.tcl flow/run_swap.tcl

$(SWAP_DIR)/inputs.md5: $(HOLD_DB) FORCE
	$(call stamp,$(HOLD_DB) $(HOLD_DIR)/$(DESIGN_TOP).clock_trim.tcl $(HOLD_DIR)/$(DESIGN_TOP).spef $(FUNC_SDC) \
		$(call grade_scripts,$(SWAP_SCRIPTS)) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(SWAP_DB): $(SWAP_DIR)/inputs.md5
	STAGE_IN=$(HOLD_DB) STAGE_OUT=$(SWAP_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(SWAP_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(SWAP_DIR)/swap.log $(GRADE_FLOW)/run_swap.tcl > /dev/null \
		|| { tail -5 $(SWAP_DIR)/swap.log; exit 1; }
	@grep '^setup swap' $(SWAP_DIR)/swap.log
	@cat $(SWAP_DIR)/reports/summary.txt

swap: $(SWAP_DB)

# Fill, the final database, DEF and netlist, and timing on extracted wires
$(FINAL_DIR)/inputs.md5: $(SWAP_DB) FORCE
	$(call stamp,$(SWAP_DB) $(SWAP_DIR)/$(DESIGN_TOP).clock_trim.tcl $(FUNC_SDC) $(call grade_scripts,$(FINAL_SCRIPTS)) \
		tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(FINAL_DB): $(FINAL_DIR)/inputs.md5
	STAGE_IN=$(SWAP_DB) STAGE_OUT=$(FINAL_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(FINAL_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" $(PNR_CMD) -log $(FINAL_DIR)/final.log $(GRADE_FLOW)/run_final.tcl > /dev/null \
		|| { tail -5 $(FINAL_DIR)/final.log; exit 1; }
	@cat $(FINAL_DIR)/reports/summary.txt

# Outline, pins, pin order and keep-out of the floorplan, the placement and
# the final layout against the base layout's
check-pins: $(FINAL_DB)
	@mkdir -p $(GRADE_CHECKS_DIR)
	@failed=""; \
	for stage in floorplan place final; do \
		python3 scripts/check_pins.py --reference $(GRADE_PINS_DEF) --def $(GRADE_DIR)/$$stage/$(DESIGN_TOP).def \
			> $(GRADE_CHECKS_DIR)/pins_$$stage.txt 2>&1 || failed="$$failed $$stage"; \
		sed "s/^/check-pins $$stage: /" $(GRADE_CHECKS_DIR)/pins_$$stage.txt; \
	done; \
	test -z "$$failed" || { echo "check-pins: failed at$$failed"; exit 1; }

# Scan shift through every chain of the final layout's netlist
grade-scan-shift: $(CELL_FLAVOURS) $(FINAL_DB)
	@mkdir -p $(GRADE_CHECKS_DIR)/scan_shift
	@python3 scripts/scan_chains.py $(FINAL_DIR)/$(DESIGN_TOP).def $(GRADE_CHECKS_DIR)/scan_shift/chains.svh \
		$(GRADE_CHECKS_DIR)/scan_shift/chains.txt $(CELL_MODELS) $(SRAM_MODEL) > /dev/null
	@$(call sim_file_list,$(FINAL_DIR)/$(DESIGN_TOP).v,tests/scan_shift_tb.sv,$(GRADE_CHECKS_DIR)/scan_shift) \
		> $(GRADE_CHECKS_DIR)/scan_shift/files.f
	@$(call SIM_RUN,$(GRADE_CHECKS_DIR)/scan_shift/files.f,scan_shift_tb,$(GRADE_CHECKS_DIR)/scan_shift/sim.log); \
		status=$$?; \
		grep -E '^(chain .*FAIL|SCAN SHIFT)' $(GRADE_CHECKS_DIR)/scan_shift/sim.log | sed 's/^/grade-scan-shift: /'; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(GRADE_CHECKS_DIR)/scan_shift/sim.log; then \
			echo "grade-scan-shift: FAIL (exit $$status, see $(GRADE_CHECKS_DIR)/scan_shift/sim.log)"; exit 1; \
		fi

# Equivalence of the final layout's netlist with the ECO RTL
$(GRADE_DIR)/equiv_final/inputs.md5: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN_TOP).v $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk,"$(NUM_THREADS)")

$(GRADE_DIR)/equiv_final/passed: $(GRADE_DIR)/equiv_final/inputs.md5
	$(call EQUIV_RUN,$(FINAL_DIR)/$(DESIGN_TOP).v,$(realpath $(BUILD))/1ghz/equiv_final/job)
	touch $@

grade-equiv: $(GRADE_DIR)/equiv_final/passed

# The floorplan check judges the grade's spares by the grade's own table
check-floorplan check-routed: export CHECK_SPARES := flow/1ghz/spares.tcl

# The check must reject a placed layout of the grade with a NOR2x2 in place
# of a pending NAND2x2 and the grant site moved 40 um west, naming both
GRADE_SPARES_CASE_DIR := $(GRADE_DIR)/cases/spares_bad

check-spares-grade-case: $(PLACE_DB)
	@mkdir -p $(GRADE_SPARES_CASE_DIR)
	@CASE_DEF=$(PLACE_DIR)/$(DESIGN_TOP).def CASE_OUT=$(GRADE_SPARES_CASE_DIR)/bad.def \
		$(CHECK_CMD) tests/cases/spares_grade_bad/damage.tcl > $(GRADE_SPARES_CASE_DIR)/damage.log 2>&1 \
		|| { tail -5 $(GRADE_SPARES_CASE_DIR)/damage.log; exit 1; }
	@CHECK_DEF=$(GRADE_SPARES_CASE_DIR)/bad.def CHECK_SETTINGS=flow/settings.tcl CHECK_SPARES=flow/1ghz/spares.tcl CHECK_STAGE=placed \
		$(CHECK_CMD) scripts/check_floorplan.tcl > $(GRADE_SPARES_CASE_DIR)/check.log 2>&1; \
		status=$$?; grep -E '^(FAIL|check_floorplan)' $(GRADE_SPARES_CASE_DIR)/check.log | cut -c1-300; \
		if [ $$status -eq 0 ]; then echo "check-spares-grade-case: the bad layout passed"; exit 1; fi; \
		grep '^FAIL spare_counts ' $(GRADE_SPARES_CASE_DIR)/check.log | grep -q 'missing spare_pending_nand0' \
			|| { echo "check-spares-grade-case: the wrong kind was not caught"; exit 1; }; \
		grep '^FAIL spare_places ' $(GRADE_SPARES_CASE_DIR)/check.log | grep -q 'spare_grant_' \
			|| { echo "check-spares-grade-case: the moved site was not caught"; exit 1; }; \
		echo "check-spares-grade-case: the bad layout was rejected on the wrong kind and the moved site"

else

check-pins grade-scan-shift grade-equiv check-spares-grade-case swap:
	$(MAKE) REVISION=1ghz $@

endif

# The pin check must pass on a copy of the base layout's frame and fail on
# one pin moved by a track, naming it, and on two pins of an edge swapped,
# in their shapes and their order
PINS_CASE_DIR := $(GRADE_DIR)/cases/pins_bad

check-pins-case:
	@test -f $(GRADE_PINS_DEF) || { echo "check-pins-case: no base layout at $(GRADE_PINS_DEF), which make final builds"; exit 1; }
	@mkdir -p $(PINS_CASE_DIR)
	@python3 tests/cases/pins_bad/make_defs.py $(GRADE_PINS_DEF) $(PINS_CASE_DIR) > $(PINS_CASE_DIR).log 2>&1 \
		|| { cat $(PINS_CASE_DIR).log; exit 1; }
	@cat $(PINS_CASE_DIR).log
	@python3 scripts/check_pins.py --reference $(GRADE_PINS_DEF) --def $(PINS_CASE_DIR)/same.def > $(PINS_CASE_DIR)/same.txt 2>&1 \
		|| { cat $(PINS_CASE_DIR)/same.txt; echo "check-pins-case: the unchanged copy failed"; exit 1; }
	@for case in moved swapped; do \
		python3 scripts/check_pins.py --reference $(GRADE_PINS_DEF) --def $(PINS_CASE_DIR)/$$case.def \
			> $(PINS_CASE_DIR)/$$case.txt 2>&1; status=$$?; \
		grep '^FAIL' $(PINS_CASE_DIR)/$$case.txt | cut -c1-200 | sed "s/^/$$case: /"; \
		if [ $$status -eq 0 ]; then echo "check-pins-case: the $$case case passed"; exit 1; fi; \
		for fault in $$(cat $(PINS_CASE_DIR)/$$case.faults); do \
			grep "^FAIL $${fault%%:*} " $(PINS_CASE_DIR)/$$case.txt | grep -qF "$${fault#*:}" \
				|| { echo "check-pins-case: $$case $$fault was not caught"; exit 1; }; \
		done; \
	done; \
	echo "check-pins-case: the copy passed, the moved and the swapped pins were rejected"

# The grade from the base layout: the base layout brought up to date, the
# grade's layout, its own checks (pins against the base layout, the
# floorplan and spare rules, the routed rules, scan shift and equivalence
# with the ECO RTL), then the sign-off command. The stages' stamps hold the
# thread count, so a NUM_THREADS other than the base layout's builds that
# layout again.
GRADE_SIGNOFF_CHECKS := check-pins check-pins-case check-floorplan check-supplies check-spares-grade-case check-routed grade-scan-shift grade-equiv
SIGNOFF_1GHZ_FLAGS ?=

signoff-1ghz:
	$(MAKE) REVISION=base final
	$(MAKE) REVISION=1ghz final
	@failed=""; \
	$(MAKE) -k REVISION=1ghz CHECKS_DIR=$(GRADE_CHECKS_DIR) $(GRADE_SIGNOFF_CHECKS) || failed="$$failed 1ghz-checks"; \
	signoff run signoff/yelm_vlsu_1ghz.toml $(SIGNOFF_1GHZ_FLAGS) || failed="$$failed signoff-1ghz"; \
	if [ -n "$$failed" ]; then echo "signoff-1ghz: failed:$$failed"; exit 1; fi; \
	echo "signoff-1ghz: the 1 GHz grade passed, the project's checks too"
