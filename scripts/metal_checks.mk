# The ECO check in metal-only mode on small layouts: a base, a metal-only ECO
# of it, and that ECO with one planted fault each. The base against itself
# and the ECO must pass. Each fault must fail exactly the items listed for it
# (case:item:pattern, a dot for each space), and each of them must name the
# cell, net, layer or file. Every run reads its own patch description,
# patch_<layout or case>.json, which the missing_patch case lacks; a run
# without --patch must fail too.
METAL_CASE_DIR := $(BUILD)/metal/cases/metal_bad
METAL_CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
METAL_CASE_FAULTS := added_cell:cells:extra_buffer removed_filler:cells:FILLER_0_3 resized_cell:cells:logic_inv \
	moved_cell:cells:logic_nand turned_cell:cells:TAP_TAPCELL_ROW_0 renamed_spare:cells:spare_stall_inv0 \
	moved_clock_wire:clock_wires:clock_leaf_net moved_supply_strap:supply:VDD wire_on_m8:masks:M8 \
	flop_in_chain:scan_chains:extra_flop flop_in_chain:cells:extra_flop flop_in_chain:clock_wires:clock_leaf_net \
	gated_spare_flop:flop_clock:spare_stall_flop1.is.off.an.ungated \
	spare_flop_feeds_logic:flop_clock:spare_bridge_flop0.is.off.an.ungated.clk_core.leaf..on.dma_leaf_net \
	unlisted_spare_flop:flop_clock:spare_stall_flop3.is.taken.but.not.in.the.patch \
	unlisted_flop_feeds_logic:flop_clock:spare_bridge_flop0.left.its.base.tie.*neither.lists.it \
	listed_flop_on_tie:flop_clock:spare_stall_flop3.is.listed.but.its.data.input.is.not.moved \
	listed_gate:flop_clock:spare_stall_inv0.is.listed.but.not.a.scan.flop \
	old_patch_format:patch:patch_old_patch_format.json.is.no.metal.patch.description old_patch_format:flop_clock:not.judged \
	garbled_patch:patch:patch_garbled_patch.json.could.not.be.read garbled_patch:flop_clock:not.judged \
	missing_patch:patch:patch_missing_patch.json.could.not.be.read missing_patch:flop_clock:not.judged
METAL_CASES := $(sort $(foreach fault,$(METAL_CASE_FAULTS),$(word 1,$(subst :, ,$(fault)))))
metal_case_check = python3 scripts/check_eco.py --metal-only --base $(METAL_CASE_DIR)/base.def --eco $(1) \
	--lef $(METAL_CHECK_LEFS) $(if $(3),--patch $(3)) > $(2) 2>&1

.PHONY: check-metal-case
check-metal-case:
	@python3 tests/cases/metal_bad/make_defs.py $(METAL_CASE_DIR)
	@for layout in base metal; do \
		$(call metal_case_check,$(METAL_CASE_DIR)/$$layout.def,$(METAL_CASE_DIR)/check_$$layout.log,$(METAL_CASE_DIR)/patch_$$layout.json) \
			|| { cat $(METAL_CASE_DIR)/check_$$layout.log; echo "check-metal-case: the $$layout layout did not pass"; exit 1; }; \
	done; \
	grep '^pass flop_clock' $(METAL_CASE_DIR)/check_metal.log; \
	grep '^info masks' $(METAL_CASE_DIR)/check_metal.log; \
	echo "check-metal-case: the base against itself and its metal-only ECO passed"
	@log=$(METAL_CASE_DIR)/check_no_patch.log; \
	$(call metal_case_check,$(METAL_CASE_DIR)/metal.def,$$log,); status=$$?; \
	grep '^FAIL' $$log | sed "s/^/no_patch: /"; \
	if [ $$status -eq 0 ]; then echo "check-metal-case: the run without --patch passed"; exit 1; fi; \
	grep -q '^FAIL patch .*no --patch' $$log || { echo "check-metal-case: the run without --patch did not fail on it"; exit 1; }
	@for case in $(METAL_CASES); do \
		log=$(METAL_CASE_DIR)/check_$$case.log; \
		$(call metal_case_check,$(METAL_CASE_DIR)/bad_$$case.def,$$log,$(METAL_CASE_DIR)/patch_$$case.json); status=$$?; \
		grep '^FAIL' $$log | sed "s/^/$$case: /"; \
		if [ $$status -eq 0 ]; then echo "check-metal-case: $$case passed"; exit 1; fi; \
		if grep -q '^Traceback' $$log; then cat $$log; echo "check-metal-case: $$case crashed"; exit 1; fi; \
		expected=""; \
		for fault in $(METAL_CASE_FAULTS); do \
			test "$${fault%%:*}" = "$$case" || continue; \
			item=$${fault#*:}; name=$${item#*:}; item=$${item%%:*}; \
			grep -Eq "^FAIL $$item .*$$name" $$log || { echo "check-metal-case: $$case did not fail $$item on $$name"; exit 1; }; \
			expected="$$expected $$item"; \
		done; \
		failed=$$(awk '$$1 == "FAIL" {print $$2}' $$log | sort -u | tr '\n' ' '); \
		wanted=$$(printf '%s\n' $$expected | sort -u | tr '\n' ' '); \
		test "$$failed" = "$$wanted" || { echo "check-metal-case: $$case failed $$failed where $$wanted was planted"; exit 1; }; \
	done; \
	echo "check-metal-case: each bad metal-only layout or patch description was rejected by the items of its planted fault"

# The masks that the metal revision changes, from the GDS files: every layer
# of the base and metal GDS compared by XOR of the flattened top cells. A
# change on a layer outside the ones that the metal-only ECO check allows, or
# a layer that the kit does not name, fails. Neither GDS is rebuilt here.
METAL_MASK_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
METAL_MASKS_THREADS ?= 4
masks_gds_check = $(PYTHON_EXE) scripts/check_masks_gds.py --base $(1) --revised $(2) --tech $(LAYER_MAP) \
	--allowed $(METAL_MASK_LAYERS) --threads $(METAL_MASKS_THREADS) $(3) > $(4) 2>&1

.PHONY: metal-masks-gds metal-masks-gds-case
# The kit's technology puts the DEF's placement blockages on a layer named
# PLACEMENT_BLK without a number, and the GDS of scripts/merge_gds.py carries
# them on 31/0: that layer is named here, and it may not change either
METAL_MASKS_NAMED := 31/0=PLACEMENT_BLK

metal-masks-gds:
	@mkdir -p $(METAL_DIR)/checks
	@$(call masks_gds_check,$(BUILD)/final/$(DESIGN_TOP).gds,$(METAL_DIR)/final/$(DESIGN_TOP).gds,--name $(METAL_MASKS_NAMED),$(METAL_DIR)/checks/masks_gds.txt); \
		status=$$?; cat $(METAL_DIR)/checks/masks_gds.txt; exit $$status

# The same check on small GDS files: the base against itself and a metal-only
# change of it must pass, with the masks listed, and each planted shape
# (case:layer) must fail on its layer alone. A missing file must fail too.
# Small tiles cut the shapes, so the counts also show that the pieces join.
MASKS_CASE_DIR := $(BUILD)/metal/cases/masks_gds
MASKS_CASE_CHANGED := M2 V1 V2 M3
MASKS_CASE_FAULTS := active:11/0 v7:75/0 unnamed:31/0 label:40/2 missing:bad_missing.gds

metal-masks-gds-case:
	@rm -rf $(MASKS_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/masks_gds/make_gds.py $(MASKS_CASE_DIR)
	@for layout in base metal; do \
		log=$(MASKS_CASE_DIR)/check_$$layout.log; \
		$(call masks_gds_check,$(MASKS_CASE_DIR)/base.gds,$(MASKS_CASE_DIR)/$$layout.gds,--tile 3,$$log) \
			|| { cat $$log; echo "metal-masks-gds-case: the $$layout layout did not pass"; exit 1; }; \
		grep '^masks_gds:' $$log | sed "s/^/$$layout: /"; \
	done; \
	grep -q '^masks_gds: PASS, masks changed: $(MASKS_CASE_CHANGED) (' $(MASKS_CASE_DIR)/check_metal.log \
		|| { echo "metal-masks-gds-case: the metal layout did not change exactly $(MASKS_CASE_CHANGED)"; exit 1; }
	@for fault in $(MASKS_CASE_FAULTS); do \
		case=$${fault%%:*}; layer=$${fault#*:}; log=$(MASKS_CASE_DIR)/check_$$case.log; \
		$(call masks_gds_check,$(MASKS_CASE_DIR)/base.gds,$(MASKS_CASE_DIR)/bad_$$case.gds,--tile 3,$$log); status=$$?; \
		grep '^FAIL' $$log | sed "s/^/$$case: /"; \
		if [ $$status -eq 0 ]; then echo "metal-masks-gds-case: $$case passed"; exit 1; fi; \
		grep -q "^FAIL masks_gds .*$$layer" $$log || { echo "metal-masks-gds-case: $$case did not fail on $$layer"; exit 1; }; \
		if grep '^FAIL' $$log | grep -vq "$$layer"; then echo "metal-masks-gds-case: $$case failed on more than $$layer"; exit 1; fi; \
	done; \
	echo "metal-masks-gds-case: each planted shape and the missing file failed on its own layer or file"
