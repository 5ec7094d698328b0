# Functional ECO on the routed base layout: the stage, its timing, the checks
# against the base, and the equivalence of its netlist. The ECO layout is the
# final layout of the ECO revision, so the GDS, clock, shift and hand-off rules
# of the Makefile serve it under REVISION=eco.

ECO_DIR := $(BUILD)/eco
ECO_PATCH := $(ECO_DIR)/patch/patch.json
ECO_BASE_DIR := $(ECO_DIR)/base
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_BASE_DB := $(ECO_BASE_DIR)/$(DESIGN_TOP).odb
ECO_DB := $(ECO_FINAL_DIR)/$(DESIGN_TOP).odb
ECO_EDITS := $(ECO_DIR)/work/edits.tcl
ECO_SCRIPTS := $(FLOW_COMMON) flow/clock.tcl flow/eco.tcl flow/eco_route.tcl flow/run_eco.tcl
BASE_FINAL_DIR := $(BUILD)/final
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Timing of the base and the ECO layout by mode and corner
ECO_REPORTS := func_slow func_fast shift_slow shift_fast
ECO_TIMING := $(foreach layout,$(ECO_BASE_DIR) $(ECO_FINAL_DIR),$(foreach report,$(ECO_REPORTS),$(layout)/reports/$(report)/summary.txt))

.PHONY: eco check-eco check-eco-case eco-scan-shift eco-equiv eco-equiv-base-fails

include tools/checks-equiv.mk

ifeq ($(REVISION),base)

# The base layout is brought up to date first, then the ECO revision is made
eco check-eco eco-scan-shift eco-equiv eco-equiv-base-fails: $(FINAL_DB)
	$(MAKE) REVISION=eco $@

else ifeq ($(REVISION),metal)

eco check-eco eco-scan-shift eco-equiv eco-equiv-base-fails:
	$(MAKE) REVISION=eco $@

else

# The stage works on a copy of the base layout and never writes the base
$(ECO_BASE_DB): $(BASE_FINAL_DIR)/$(DESIGN_TOP).odb
	@mkdir -p $(@D)
	cp $(BASE_FINAL_DIR)/$(DESIGN_TOP).def $(BASE_FINAL_DIR)/$(DESIGN_TOP).v $(BASE_FINAL_DIR)/$(DESIGN_TOP).spef $(@D)/
	cp $< $@

$(ECO_EDITS): $(ECO_PATCH) $(ECO_BASE_DB) scripts/eco_edits.py
	@mkdir -p $(@D)
	python3 scripts/eco_edits.py $(ECO_PATCH) $(ECO_BASE_DIR)/$(DESIGN_TOP).v $@

$(ECO_FINAL_DIR)/inputs.md5: $(ECO_BASE_DB) $(ECO_EDITS) FORCE
	$(call stamp,$(ECO_BASE_DB) $(ECO_BASE_DIR)/$(DESIGN_TOP).spef $(ECO_EDITS) $(FUNC_SDC) $(ECO_SCRIPTS) tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(ECO_DB): $(ECO_FINAL_DIR)/inputs.md5
	STAGE_IN=$(ECO_BASE_DB) STAGE_SPEF=$(ECO_BASE_DIR)/$(DESIGN_TOP).spef ECO_EDITS=$(ECO_EDITS) \
		STAGE_OUT=$(ECO_FINAL_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(ECO_FINAL_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" ECO_ROUTE_CMD="$(PNR_CMD)" $(PNR_CMD) -log $(ECO_FINAL_DIR)/eco.log flow/run_eco.tcl > /dev/null \
		|| { tail -5 $(ECO_FINAL_DIR)/eco.log; exit 1; }
	@cat $(ECO_FINAL_DIR)/reports/edits.txt

# One session for each mode and corner, with that corner's libraries alone
eco_mode = $(word 1,$(subst _, ,$(1)))
eco_corner = $(word 2,$(subst _, ,$(1)))

$(ECO_BASE_DIR)/reports/%/summary.txt: $(ECO_BASE_DB) flow/report_corner.tcl flow/reports.tcl $(FLOW_COMMON)
	STAGE_IN=$(ECO_BASE_DB) STAGE_SPEF=$(ECO_BASE_DIR)/$(DESIGN_TOP).spef SDC_FILE=constraints/$(call eco_mode,$*).sdc \
		REPORT_DIR=$(@D) STAGE_CORNERS=$(call eco_corner,$*) $(PNR_CMD) -log $(ECO_BASE_DIR)/report_$*.log \
		flow/report_corner.tcl > /dev/null || { tail -5 $(ECO_BASE_DIR)/report_$*.log; exit 1; }

$(ECO_FINAL_DIR)/reports/%/summary.txt: $(ECO_DB) flow/report_corner.tcl flow/reports.tcl $(FLOW_COMMON)
	STAGE_IN=$(ECO_DB) STAGE_SPEF=$(ECO_FINAL_DIR)/$(DESIGN_TOP).spef SDC_FILE=constraints/$(call eco_mode,$*).sdc \
		REPORT_DIR=$(@D) STAGE_CORNERS=$(call eco_corner,$*) $(PNR_CMD) -log $(ECO_FINAL_DIR)/report_$*.log \
		flow/report_corner.tcl > /dev/null || { tail -5 $(ECO_FINAL_DIR)/report_$*.log; exit 1; }

# Both layouts side by side; an item missing from a summary stops the build
$(ECO_FINAL_DIR)/reports/timing.txt: $(ECO_TIMING)
	@{ printf '%-16s' ''; for report in $(ECO_REPORTS); do printf ' %22s' $$report; done; printf '\n'; \
		printf '%-16s' ''; for report in $(ECO_REPORTS); do printf ' %10s %11s' base eco; done; printf '\n'; \
		for item in wns_ps tns_ps hold_ps hold_tns_ps pointer_loop_ps cells; do \
			printf '%-16s' $$item; \
			for report in $(ECO_REPORTS); do \
				base=$$(awk -v item=$$item '$$1 == item {print $$2}' $(ECO_BASE_DIR)/reports/$$report/summary.txt); \
				eco=$$(awk -v item=$$item '$$1 == item {print $$2}' $(ECO_FINAL_DIR)/reports/$$report/summary.txt); \
				test -n "$$base" -a -n "$$eco" || { echo "no $$item in the $$report summaries" >&2; exit 1; }; \
				printf ' %10s %11s' $$base $$eco; \
			done; printf '\n'; \
		done; } > $@.new
	@mv $@.new $@
	@cat $@

eco: final $(ECO_FINAL_DIR)/reports/timing.txt

# The ECO layout against its base: SRAMs, supply wiring, the instance
# budget, the new flops on ungated base clock leaves and in the chains, and
# the wires of every clock net
check-eco: $(ECO_DB)
	python3 scripts/check_eco.py --base $(ECO_BASE_DIR)/$(DESIGN_TOP).def --eco $(ECO_FINAL_DIR)/$(DESIGN_TOP).def \
		--lef $(CELL_LEFS) $(SRAM_LEF)

# Scan shift through every chain of the ECO layout's netlist
ECO_SCAN_DIR := $(ECO_DIR)/checks/scan_shift
eco-scan-shift: $(CELL_FLAVOURS) $(ECO_DB)
	@mkdir -p $(ECO_SCAN_DIR)
	@python3 scripts/scan_chains.py $(ECO_FINAL_DIR)/$(DESIGN_TOP).def $(ECO_SCAN_DIR)/chains.svh $(ECO_SCAN_DIR)/chains.txt \
		$(CELL_MODELS) $(SRAM_MODEL) > /dev/null
	@$(call sim_file_list,$(ECO_FINAL_DIR)/$(DESIGN_TOP).v,tests/scan_shift_tb.sv,$(ECO_SCAN_DIR)) > $(ECO_SCAN_DIR)/files.f
	@$(call SIM_RUN,$(ECO_SCAN_DIR)/files.f,scan_shift_tb,$(ECO_SCAN_DIR)/sim.log); \
		status=$$?; \
		grep -E '^(chain .*FAIL|SCAN SHIFT)' $(ECO_SCAN_DIR)/sim.log | sed 's/^/eco-scan-shift: /'; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(ECO_SCAN_DIR)/sim.log; then \
			echo "eco-scan-shift: FAIL (exit $$status, see $(ECO_SCAN_DIR)/sim.log)"; exit 1; \
		fi

# Equivalence of the ECO layout's netlist with the ECO RTL, and the same
# netlist against the base RTL, which must fail with differences found
$(ECO_DIR)/equiv_eco/inputs.md5: $(ECO_DB) FORCE
	$(call stamp,$(ECO_FINAL_DIR)/$(DESIGN_TOP).v $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk,"$(NUM_THREADS)")

$(ECO_DIR)/equiv_eco/passed: $(ECO_DIR)/equiv_eco/inputs.md5
	$(call EQUIV_RUN,$(ECO_FINAL_DIR)/$(DESIGN_TOP).v,$(realpath $(BUILD))/eco/equiv_eco/job)
	touch $@

eco-equiv: $(ECO_DIR)/equiv_eco/passed

$(ECO_DIR)/equiv_base/inputs.md5: $(ECO_DB) FORCE
	$(call stamp,$(ECO_FINAL_DIR)/$(DESIGN_TOP).v $(BUILD)/synth/$(DESIGN_TOP).v $(BASE_RTL_FILES) tools/tools.mk,"$(NUM_THREADS)")

# The run's own exit status is not the verdict here: its report must hold
# differences that were found
$(ECO_DIR)/equiv_base/job.done: private SYNTH_DIR := $(BUILD)/synth
$(ECO_DIR)/equiv_base/job.done: private RTL_FILES := $(BASE_RTL_FILES)
$(ECO_DIR)/equiv_base/job.done: $(ECO_DIR)/equiv_base/inputs.md5
	$(call EQUIV_RUN,$(ECO_FINAL_DIR)/$(DESIGN_TOP).v,$(realpath $(BUILD))/eco/equiv_base/job)
	touch $@
.IGNORE: $(ECO_DIR)/equiv_base/job.done

$(ECO_DIR)/equiv_base/failed: $(ECO_DIR)/equiv_base/job.done
	$(call EQUIV_DIFFERS,$(ECO_DIR)/equiv_base/job)
	touch $@

eco-equiv-base-fails: $(ECO_DIR)/equiv_base/failed

endif

# The check must reject an ECO layout with a moved and a turned SRAM, a
# shifted supply strap, 401 added cells, a flop on a new clock buffer, a flop
# behind a clock gate, a moved wire on a clock leaf net and a flop on no chain
ECO_CASE_DIR := $(ECO_DIR)/cases/eco_bad
ECO_CASE_FAULTS := macros supply budget flop_clock:new_flop_on_new_leaf flop_clock:new_flop_behind_gate \
	clock_wires:clock_leaf_net scan_chains
check-eco-case:
	@python3 tests/cases/eco_bad/make_defs.py $(ECO_CASE_DIR)
	@python3 scripts/check_eco.py --base $(ECO_CASE_DIR)/base.def --eco $(ECO_CASE_DIR)/eco.def --lef $(CELL_LEFS) $(SRAM_LEF) \
		> $(ECO_CASE_DIR)/check.log 2>&1; status=$$?; cat $(ECO_CASE_DIR)/check.log; \
		if [ $$status -eq 0 ]; then echo "check-eco-case: the bad ECO layout passed"; exit 1; fi; \
		for fault in $(ECO_CASE_FAULTS); do \
			item=$${fault%%:*}; name=$${fault#*:}; \
			grep -Eq "^FAIL $$item .*$${name#$$item}" $(ECO_CASE_DIR)/check.log \
				|| { echo "check-eco-case: $$fault was not caught"; exit 1; }; \
		done; \
		echo "check-eco-case: the bad ECO layout was rejected on each planted fault"
