# Metal-only ECO revision, layout: the patch of scripts/metal.mk wired into a
# copy of the routed base database by flow/run_metal.tcl, and the checks of
# the result against the base. The metal layout is the final layout of the
# metal revision, so the GDS, clock, shift and hand-off rules of the Makefile
# serve it under REVISION=metal.

METAL_BASE_DIR := $(METAL_DIR)/base
METAL_FINAL_DIR := $(METAL_DIR)/final
METAL_BASE_DB := $(METAL_BASE_DIR)/$(DESIGN_TOP).odb
METAL_DB := $(METAL_FINAL_DIR)/$(DESIGN_TOP).odb
METAL_SCRIPTS := $(FLOW_COMMON) flow/clock.tcl flow/eco.tcl flow/eco_route.tcl flow/run_metal.tcl
METAL_TIMING := $(foreach layout,$(METAL_BASE_DIR) $(METAL_FINAL_DIR),$(foreach report,$(ECO_REPORTS),$(layout)/reports/$(report)/summary.txt))

# Mode and corner of a report's name, such as func_slow
metal_mode = $(word 1,$(subst _, ,$(1)))
metal_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: metal check-metal metal-scan-shift metal-equiv metal-equiv-base-fails signoff-metal
.PHONY: metal-prove-copies metal-prove-copies-case

ifeq ($(REVISION),metal)

# The stage works on a copy of the base layout and never writes the base
$(METAL_BASE_DB): $(BUILD)/final/$(DESIGN_TOP).odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN_TOP).def $(BUILD)/final/$(DESIGN_TOP).v $(BUILD)/final/$(DESIGN_TOP).spef $(@D)/
	cp $< $@

$(METAL_FINAL_DIR)/inputs.md5: $(METAL_BASE_DB) $(METAL_DESCRIPTION) FORCE
	$(call stamp,$(METAL_BASE_DB) $(METAL_BASE_DIR)/$(DESIGN_TOP).spef $(METAL_DESCRIPTION) $(FUNC_SDC) $(METAL_SCRIPTS) \
		scripts/metal_edits.py tools/tools.mk,"$(NUM_THREADS)" "$(TIMED_CORNERS)")

$(METAL_DB): $(METAL_FINAL_DIR)/inputs.md5
	python3 scripts/metal_edits.py $(METAL_DESCRIPTION) $(METAL_FINAL_DIR)/edits.tcl
	STAGE_IN=$(METAL_BASE_DB) STAGE_SPEF=$(METAL_BASE_DIR)/$(DESIGN_TOP).spef METAL_EDITS=$(METAL_FINAL_DIR)/edits.tcl \
		STAGE_OUT=$(METAL_FINAL_DIR)/$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(METAL_FINAL_DIR)/reports \
		STAGE_CORNERS="$(TIMED_CORNERS)" ECO_ROUTE_CMD="$(PNR_CMD)" $(PNR_CMD) -log $(METAL_FINAL_DIR)/metal.log \
		flow/run_metal.tcl > /dev/null || { tail -5 $(METAL_FINAL_DIR)/metal.log; exit 1; }
	@cat $(METAL_FINAL_DIR)/reports/edits.txt

$(METAL_BASE_DIR)/reports/%/summary.txt: $(METAL_BASE_DB) flow/report_corner.tcl flow/reports.tcl $(FLOW_COMMON)
	STAGE_IN=$(METAL_BASE_DB) STAGE_SPEF=$(METAL_BASE_DIR)/$(DESIGN_TOP).spef SDC_FILE=constraints/$(call metal_mode,$*).sdc \
		REPORT_DIR=$(@D) STAGE_CORNERS=$(call metal_corner,$*) $(PNR_CMD) -log $(METAL_BASE_DIR)/report_$*.log \
		flow/report_corner.tcl > /dev/null || { tail -5 $(METAL_BASE_DIR)/report_$*.log; exit 1; }

$(METAL_FINAL_DIR)/reports/%/summary.txt: $(METAL_DB) flow/report_corner.tcl flow/reports.tcl $(FLOW_COMMON)
	STAGE_IN=$(METAL_DB) STAGE_SPEF=$(METAL_FINAL_DIR)/$(DESIGN_TOP).spef SDC_FILE=constraints/$(call metal_mode,$*).sdc \
		REPORT_DIR=$(@D) STAGE_CORNERS=$(call metal_corner,$*) $(PNR_CMD) -log $(METAL_FINAL_DIR)/report_$*.log \
		flow/report_corner.tcl > /dev/null || { tail -5 $(METAL_FINAL_DIR)/report_$*.log; exit 1; }

# Both layouts side by side; an item missing from a summary stops the build
$(METAL_FINAL_DIR)/reports/timing.txt: $(METAL_TIMING)
	@{ printf '%-16s' ''; for report in $(ECO_REPORTS); do printf ' %22s' $$report; done; printf '\n'; \
		printf '%-16s' ''; for report in $(ECO_REPORTS); do printf ' %10s %11s' base metal; done; printf '\n'; \
		for item in wns_ps tns_ps hold_ps hold_tns_ps pointer_loop_ps cells; do \
			printf '%-16s' $$item; \
			for report in $(ECO_REPORTS); do \
				base=$$(awk -v item=$$item '$$1 == item {print $$2}' $(METAL_BASE_DIR)/reports/$$report/summary.txt); \
				metal=$$(awk -v item=$$item '$$1 == item {print $$2}' $(METAL_FINAL_DIR)/reports/$$report/summary.txt); \
				test -n "$$base" -a -n "$$metal" || { echo "no $$item in the $$report summaries" >&2; exit 1; }; \
				printf ' %10s %11s' $$base $$metal; \
			done; printf '\n'; \
		done; } > $@.new
	@mv $@.new $@
	@cat $@

metal: final $(METAL_FINAL_DIR)/reports/timing.txt

# The metal layout against its base: every cell as it was, fillers
# included, SRAMs, supply and clock wiring unchanged, the chains as in the
# base, the spare flops that take registers on ungated leaves, and the masks
# that changed
check-metal: $(METAL_DB)
	python3 scripts/check_eco.py --metal-only --base $(METAL_BASE_DIR)/$(DESIGN_TOP).def \
		--eco $(METAL_FINAL_DIR)/$(DESIGN_TOP).def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --patch $(METAL_DESCRIPTION)

# Scan shift through every chain of the metal layout's netlist
METAL_SCAN_DIR := $(METAL_DIR)/checks/scan_shift
metal-scan-shift: $(CELL_FLAVOURS) $(METAL_DB)
	@mkdir -p $(METAL_SCAN_DIR)
	@python3 scripts/scan_chains.py $(METAL_FINAL_DIR)/$(DESIGN_TOP).def $(METAL_SCAN_DIR)/chains.svh $(METAL_SCAN_DIR)/chains.txt \
		$(CELL_MODELS) $(SRAM_MODEL) > /dev/null
	@$(call sim_file_list,$(METAL_FINAL_DIR)/$(DESIGN_TOP).v,tests/scan_shift_tb.sv,$(METAL_SCAN_DIR)) > $(METAL_SCAN_DIR)/files.f
	@$(call SIM_RUN,$(METAL_SCAN_DIR)/files.f,scan_shift_tb,$(METAL_SCAN_DIR)/sim.log); \
		status=$$?; \
		grep -E '^(chain .*FAIL|SCAN SHIFT)' $(METAL_SCAN_DIR)/sim.log | sed 's/^/metal-scan-shift: /'; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(METAL_SCAN_DIR)/sim.log; then \
			echo "metal-scan-shift: FAIL (exit $$status, see $(METAL_SCAN_DIR)/sim.log)"; exit 1; \
		fi

# Equivalence of the metal layout's netlist with the ECO RTL, and the same
# netlist against the base RTL, which must fail with differences found. Both
# read a copy of the netlist with the four spare flops under the names of
# the registers that they took, from the patch's list.
METAL_EQUIV_NETLIST := $(METAL_DIR)/equiv_netlist.v

$(METAL_EQUIV_NETLIST): $(METAL_DB) $(METAL_DESCRIPTION) scripts/metal_register_names.py
	python3 scripts/metal_register_names.py $(METAL_DESCRIPTION) $(METAL_FINAL_DIR)/$(DESIGN_TOP).v $@

$(METAL_DIR)/equiv_eco/inputs.md5: $(METAL_EQUIV_NETLIST) FORCE
	$(call stamp,$(METAL_EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk,"$(NUM_THREADS)")

$(METAL_DIR)/equiv_eco/passed: $(METAL_DIR)/equiv_eco/inputs.md5
	$(call EQUIV_RUN,$(METAL_EQUIV_NETLIST),$(realpath $(BUILD))/metal/equiv_eco/job)
	touch $@

metal-equiv: $(METAL_DIR)/equiv_eco/passed

$(METAL_DIR)/equiv_base/inputs.md5: $(METAL_EQUIV_NETLIST) FORCE
	$(call stamp,$(METAL_EQUIV_NETLIST) $(BUILD)/synth/$(DESIGN_TOP).v $(BASE_RTL_FILES) tools/tools.mk,"$(NUM_THREADS)")

$(METAL_DIR)/equiv_base/job.done: private SYNTH_DIR := $(BUILD)/synth
$(METAL_DIR)/equiv_base/job.done: private RTL_FILES := $(BASE_RTL_FILES)
$(METAL_DIR)/equiv_base/job.done: $(METAL_DIR)/equiv_base/inputs.md5
	$(call EQUIV_RUN,$(METAL_EQUIV_NETLIST),$(realpath $(BUILD))/metal/equiv_base/job)
	touch $@
.IGNORE: $(METAL_DIR)/equiv_base/job.done

$(METAL_DIR)/equiv_base/failed: $(METAL_DIR)/equiv_base/job.done
	$(call EQUIV_DIFFERS,$(METAL_DIR)/equiv_base/job)
	touch $@

metal-equiv-base-fails: $(METAL_DIR)/equiv_base/failed

# Register copies, each proved on the metal layout's netlist with the kit's
# cell models: after a clock edge with scan_en low in the cycle before, the
# copy's QN equals its reference on the registers' new outputs, from any
# state and inputs, reset or not. An undecided or timed-out proof fails, and
# so does a copy whose data input is not on the description's net.
METAL_COPIES_DIR := $(METAL_DIR)/checks/copies
METAL_COPIES_CASE_DIR := $(METAL_DIR)/checks/copies_case
METAL_COPY_PROOF = python3 scripts/metal_copy_proof.py --description $(METAL_DESCRIPTION) --models $(CELL_MODELS) \
	--jobs 4 --timeout 1200

metal-prove-copies: $(METAL_DB) $(METAL_DESCRIPTION)
	@$(METAL_COPY_PROOF) --netlist $(METAL_FINAL_DIR)/$(DESIGN_TOP).v --work $(METAL_COPIES_DIR) \
		--report $(METAL_DIR)/checks/copies.txt

# The proof must reject three copies planted wrong, each on the copy's own
# line: a data input on a neighbouring net, written from the description
# into the patched base netlist (a counterexample and the net); a data input
# that is right except after a reset edge, written into a copy of the
# layout's netlist under its own net name (a counterexample alone); and a
# data input through a buffer, right in function but on a net that the
# description does not give (the net alone)
COPY_PLANT = python3 tests/cases/copies_bad/plant.py --description $(METAL_DESCRIPTION) \
	--netlist $(METAL_FINAL_DIR)/$(DESIGN_TOP).v --models $(CELL_MODELS)
COPY_REJECTED_NEIGHBOUR := counterexample: [^;]*; data input on [^ ]*, the description gives [^ ]*$$
COPY_REJECTED_RESET := counterexample: [^;]*$$
COPY_REJECTED_BUFFERED := proved; data input on [^ ]*, the description gives [^ ]*$$

# $(1): case folder with netlist.v and plant.log, $(2): prove the planted copy
# alone, or nothing, $(3): end of that copy's line
define metal_copies_case
	@folder=$(METAL_COPIES_CASE_DIR)/$(1); \
	copy=$$(sed -n 's/^\(metal_patch\|plant\): planted the data input of \([^ ]*\) .*/\2/p' $$folder/plant.log); \
	if [ -z "$$copy" ] || [ ! -s $$folder/netlist.v ]; then \
		cat $$folder/plant.log; echo "metal-prove-copies-case: $(1): no netlist with a planted copy"; exit 1; \
	fi; \
	grep -h 'planted' $$folder/plant.log | cut -c1-240 | sed 's/^/$(1): /'; \
	$(METAL_COPY_PROOF) --netlist $$folder/netlist.v --work $$folder/work --report $$folder/copies.txt \
		$(if $(2),--only $$copy) > $$folder/proof.log 2>&1; status=$$?; \
	grep -v '^#' $$folder/copies.txt 2>/dev/null | sed 's/^/$(1): /'; \
	if [ $$status -eq 0 ]; then echo "metal-prove-copies-case: $(1): every copy was proved, $$copy too"; exit 1; fi; \
	grep -Eq "^$$copy .* FAILED .* $(3)" $$folder/copies.txt \
		|| { tail -3 $$folder/proof.log; echo "metal-prove-copies-case: $(1): $$copy was not rejected as planted"; exit 1; }; \
	if grep -v '^#' $$folder/copies.txt | grep -v "^$$copy " | grep -q ' FAILED '; then \
		echo "metal-prove-copies-case: $(1): a copy that was not planted failed"; exit 1; \
	fi
endef

metal-prove-copies-case: $(METAL_DB) $(METAL_DESCRIPTION)
	@rm -rf $(METAL_COPIES_CASE_DIR) && mkdir -p $(addprefix $(METAL_COPIES_CASE_DIR)/,neighbour reset_only buffered)
	@$(METAL_RUN) --check $(METAL_DESCRIPTION) --fault copy-neighbour --netlist $(METAL_COPIES_CASE_DIR)/neighbour/netlist.v \
		> $(METAL_COPIES_CASE_DIR)/neighbour/plant.log 2>&1 || true
	$(call metal_copies_case,neighbour,,$(COPY_REJECTED_NEIGHBOUR))
	@$(COPY_PLANT) --kind reset-only --out $(METAL_COPIES_CASE_DIR)/reset_only/netlist.v \
		> $(METAL_COPIES_CASE_DIR)/reset_only/plant.log 2>&1 || true
	$(call metal_copies_case,reset_only,,$(COPY_REJECTED_RESET))
	@$(COPY_PLANT) --kind buffered --out $(METAL_COPIES_CASE_DIR)/buffered/netlist.v \
		> $(METAL_COPIES_CASE_DIR)/buffered/plant.log 2>&1 || true
	$(call metal_copies_case,buffered,only,$(COPY_REJECTED_BUFFERED))
	@echo "metal-prove-copies-case: the proof rejected each planted copy"

# Unknown control outputs after reset, on the metal layout's netlist
$(eval $(call xcheck_run,metal,$(METAL_FINAL_DIR)/$(DESIGN_TOP).v,$(METAL_DB)))

else

# The base layout and the ECO patch are brought up to date first
metal check-metal metal-scan-shift metal-equiv metal-equiv-base-fails xcheck-metal: $(BUILD)/final/$(DESIGN_TOP).odb
	$(MAKE) REVISION=eco eco-patch
	$(MAKE) REVISION=metal $@

metal-prove-copies metal-prove-copies-case: $(BUILD)/final/$(DESIGN_TOP).odb
	$(MAKE) REVISION=eco eco-patch
	$(MAKE) REVISION=metal $@

endif

# The metal revision from the base layout: its stage, its own checks (the
# metal-only ECO check, the routed and spare rules with the patch's spares
# counted as used, scan shift, equivalence both ways with the register copies
# replaced by their references, the copies' proofs and their failing case,
# unknown values after reset
# on its netlist, the reset release assertions on the ECO RTL that it
# implements, the patch's own failing cases, spills and shortfall, and the
# masks from the GDS), then the sign-off command. make signoff runs it after
# the base and ECO revisions.
METAL_SIGNOFF_CHECKS := check-metal check-routed metal-scan-shift metal-equiv metal-prove-copies \
	metal-prove-copies-case metal-equiv-base-fails xcheck-metal reset-checks check-spares-metal-case \
	metal-patch-case metal-shortfall-case metal-masks-gds
METAL_CHECKS_DIR := $(METAL_DIR)/checks
SIGNOFF_METAL_FLAGS ?=

signoff-metal: $(BUILD)/final/$(DESIGN_TOP).odb
	@failed=""; \
	$(MAKE) REVISION=eco eco-patch || failed="$$failed eco-patch"; \
	$(MAKE) REVISION=base gds || failed="$$failed base-gds"; \
	$(MAKE) REVISION=metal metal || failed="$$failed metal"; \
	$(MAKE) -k REVISION=metal CHECKS_DIR=$(METAL_CHECKS_DIR) $(METAL_SIGNOFF_CHECKS) || failed="$$failed metal-checks"; \
	signoff run signoff/yelm_vlsu.toml -D revision=metal $(SIGNOFF_METAL_FLAGS) || failed="$$failed signoff-metal"; \
	if [ -n "$$failed" ]; then echo "signoff-metal: failed:$$failed"; exit 1; fi; \
	echo "signoff-metal: the metal revision passed, the project's checks too"
