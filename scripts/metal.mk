# Metal-only ECO revision: the ECO revision's patch mapped onto the spare
# cells of the base layout, written as a description for the layout stage
# and as a patched netlist

METAL_DIR := $(BUILD)/metal
METAL_PATCH_DIR := $(METAL_DIR)/patch
METAL_BASE := $(BUILD)/final/$(DESIGN_TOP)
METAL_ECO_PATCH := $(BUILD)/eco/patch/patch.json
METAL_ECO_NETLIST := $(BUILD)/eco/synth/$(DESIGN_TOP).v
METAL_DESCRIPTION := $(METAL_PATCH_DIR)/metal.json
METAL_NETLIST := $(METAL_PATCH_DIR)/netlist.v
METAL_PROOF_NETLIST := $(METAL_PATCH_DIR)/netlist_registers.v

# The guard's registers go on the arbiter site's spare flops, beside the
# counter's logic; the stall site's flops take the mask's copies
# (METAL_COPIES). The ECO layout had them on the stall site's flops, so the
# metal revision's scan order differs from the ECO revision's there.
METAL_FLOPS := u_dma_bridge.dma_req_force=spare_arbiter_flop3 'u_dma_bridge.wait_count[0]=spare_arbiter_flop1' \
	'u_dma_bridge.wait_count[1]=spare_arbiter_flop2' 'u_dma_bridge.wait_count[2]=spare_arbiter_flop0'
METAL_RUN = python3 scripts/metal_patch.py --base $(METAL_BASE).v --eco $(METAL_ECO_NETLIST) --lib $(SLOW_LIBS) $(SRAM_LIB)

# The DMA request's valid register drives seven loads from a x1 output; a
# second tap 35 um away at the arbiter site slowed it by 54 ps on a routed
# metal layout, so the patch reads only its inverted copy
METAL_UNLOADED := 'u_dma_bridge.dma_req_valid$$_DFFE_PP_/QN'

# Slack by moved net on a routed metal layout, to weigh the placement of the
# spares by (make metal-routed-slack writes it from the current layout). It
# is left out: taken from the first split layout it lost 58 ps there.
METAL_ROUTED_SLACK :=

# The estimate ranks the eighty mappings on placement wires and missed the
# routed figure by 170 ps, so the mapping is the one judged on routed
# layouts; METAL_MAPPING= ranks them all again
METAL_MAPPING := masked/aoi-oai/default/spares

# Register copies: each free spare flop named here holds the patch's value of
# a base net (or of the mask) a clock early, from the registers' next values,
# and takes every load of that net (specification, Metal-only ECO revision)
METAL_COPIES := mask=spare_stall_flop0 !mask=spare_stall_flop1 mask2=spare_stall_flop2

# The pending nets: every load takes the masked net, so that no net after
# them needs a mask of its own
METAL_TAKE_ALL := _14972_ _15099_ _13614_

# Masked pending nets whose mask moves onto their driver's early inputs
METAL_PUSH_MASK := _14972_ _15099_ _13614_ _16425_
METAL_PUSH_COPY_FEEDERS := 1

# The ECO patch's masked inputs of the last pending net's driver: each load
# gets its own gates
METAL_PUSH_DIRECT :=

# ps that each pushed gate already on a source net counts against it
METAL_PUSH_LOAD_PS := 0

# A held output whose base net is already low in the forced cycle becomes
# that net OR the forced cycle's value
METAL_OR_FORM := 1

# 1: no register output takes a load of the patch where a logic net carries
# its value. Off: in K14 it moved bit 3's select onto a later buffer chain
# and lost 115 ps; the pushed masks keep their own rule (no flop output)
METAL_UNLOAD_FLOPS := 0

# A spare buffer follows a gate whose estimated output transition at SS is
# over this (ps): K12's bit-3 select NAND2, estimated at 266 ps, reached
# 366 ps routed, over the 320 ps limit
METAL_MAX_SLEW_PS := 180

# Trials of run K16, off in the released metal revision (runs/k16_metal_views.rst).
# 1: readers of the inverted mask copy at other sites than its own read the
# mask copy's output through an inverter there (K16c)
METAL_SPLIT_COPIES := 0

# NET=SPARE_FLOP: once the gates are placed, the patch's readers of NET read
# a copy of it on that spare flop (K16f and K16g)
METAL_LATE_COPIES :=

METAL_FAULTS := wrong-pin swapped-flops unmoved-load copy-neighbour
METAL_SESSION = METAL_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" METAL_DEF=$(METAL_BASE).def METAL_SDC=$(FUNC_SDC)

.PHONY: metal-patch metal-patch-case metal-estimate metal-routed-slack

ifeq ($(REVISION),metal)

# The timing sessions read one corner and take no more threads than that needs
$(METAL_PATCH_DIR)/base_timing.txt $(METAL_PATCH_DIR)/estimate_base.txt $(METAL_PATCH_DIR)/estimate_metal.txt: \
	private NUM_THREADS = 4

# Base layout's timing at the loads that the patch moves. The base layout and
# the ECO patch are inputs here, read as they are: metal-patch under another
# revision brings them up to date first.
$(METAL_PATCH_DIR)/timing.md5: FORCE
	$(call stamp,$(METAL_BASE).def $(METAL_BASE).spef $(METAL_ECO_PATCH) $(FUNC_SDC) scripts/metal_timing.tcl,"$(SLOW_LIBS) $(SRAM_LIB)")

$(METAL_PATCH_DIR)/base_timing.txt: $(METAL_PATCH_DIR)/timing.md5
	$(METAL_SESSION) METAL_SPEF=$(METAL_BASE).spef METAL_PATCH=$(METAL_ECO_PATCH) METAL_REPORT=$@.new \
		$(CHECK_CMD) scripts/metal_timing.tcl > $(METAL_PATCH_DIR)/timing.log 2>&1 \
		|| { tail -5 $(METAL_PATCH_DIR)/timing.log; exit 1; }
	@mv $@.new $@

$(METAL_PATCH_DIR)/inputs.md5: FORCE
	$(call stamp,$(METAL_BASE).v $(METAL_BASE).def $(METAL_ECO_NETLIST) $(METAL_ECO_PATCH) scripts/metal_patch.py \
		scripts/eco_patch.py $(METAL_ROUTED_SLACK),"$(SLOW_LIBS) $(SRAM_LIB)" "$(METAL_FLOPS)" "$(METAL_UNLOADED)" "$(METAL_MAPPING)" "$(METAL_COPIES)" \
		"$(METAL_TAKE_ALL)" "$(METAL_OR_FORM)" "$(METAL_PUSH_MASK)" \
		"$(METAL_PUSH_COPY_FEEDERS)" "$(METAL_PUSH_DIRECT)" "$(METAL_PUSH_LOAD_PS)" "$(METAL_UNLOAD_FLOPS)" \
		"$(METAL_MAX_SLEW_PS)" "$(METAL_SPLIT_COPIES)" "$(METAL_LATE_COPIES)")

# Exit 2 of the script is a patch that does not fit the spares: its report
# with the shortfall stays in metal.txt. The layout keeps the spare flops'
# names; the equivalence checker pairs registers by name, so the proof
# reads a copy of the netlist with the four under their registers' names.
METAL_PATCH_ARGS = --def $(METAL_BASE).def --lef $(CELL_LEFS) $(SRAM_LEF) --patch $(METAL_ECO_PATCH) \
	--base-timing $(METAL_PATCH_DIR)/base_timing.txt $(if $(METAL_ROUTED_SLACK),--routed-slack $(METAL_ROUTED_SLACK)) \
	--unloaded $(METAL_UNLOADED) $(if $(METAL_MAPPING),--only '^$(METAL_MAPPING)$$') \
	--flop $(METAL_FLOPS) $(if $(METAL_COPIES),--copy $(METAL_COPIES)) \
	$(if $(METAL_TAKE_ALL),--take-all $(METAL_TAKE_ALL)) $(if $(METAL_PUSH_MASK),--push-mask $(METAL_PUSH_MASK)) \
	--push-copy-feeders $(METAL_PUSH_COPY_FEEDERS) $(if $(METAL_PUSH_DIRECT),--push-direct $(METAL_PUSH_DIRECT)) \
	--push-load-ps $(METAL_PUSH_LOAD_PS) --or-form $(METAL_OR_FORM) --unload-flops $(METAL_UNLOAD_FLOPS) \
	--max-slew-ps $(METAL_MAX_SLEW_PS) --split-copies $(METAL_SPLIT_COPIES) \
	$(if $(METAL_LATE_COPIES),--late-copy $(METAL_LATE_COPIES))

$(METAL_DESCRIPTION): $(METAL_PATCH_DIR)/inputs.md5 $(METAL_PATCH_DIR)/base_timing.txt
	$(METAL_RUN) $(METAL_PATCH_ARGS) --out $@ --netlist $(METAL_NETLIST) \
		--registers-netlist $(METAL_PROOF_NETLIST) \
		--report $(METAL_PATCH_DIR)/metal.txt --work $(METAL_PATCH_DIR)/work > $(METAL_PATCH_DIR)/metal.log 2>&1 \
		|| { tail -5 $(METAL_PATCH_DIR)/metal.log; exit 1; }
	@sed -n '/^mapping/,/^Delay/p' $(METAL_PATCH_DIR)/metal.txt

metal-patch: $(METAL_DESCRIPTION)

# Spills and the shortfall (MR-8). With the stall site's NAND2 spares held
# back, the gates that want them must be listed as spills from that site, not
# placed elsewhere in silence; with every spare that can take a NAND2 held
# back at all three sites, the script must end with exit 2 and a SHORTFALL
# line, and write no connection.
METAL_SPILL_CASE := stall:nand
METAL_SHORT_CASE := $(foreach site,arbiter stall bridge,$(foreach kind,nand aoi oai mux,$(site):$(kind)))

.PHONY: metal-shortfall-case
metal-shortfall-case: $(METAL_PATCH_DIR)/inputs.md5 $(METAL_PATCH_DIR)/base_timing.txt
	@mkdir -p $(METAL_PATCH_DIR)/cases/spill $(METAL_PATCH_DIR)/cases/short
	@$(METAL_RUN) $(METAL_PATCH_ARGS) --withhold $(METAL_SPILL_CASE) --out $(METAL_PATCH_DIR)/cases/spill/metal.json \
		--netlist $(METAL_PATCH_DIR)/cases/spill/netlist.v --report $(METAL_PATCH_DIR)/cases/spill/metal.txt \
		--work $(METAL_PATCH_DIR)/cases/spill/work > $(METAL_PATCH_DIR)/cases/spill/metal.log 2>&1; status=$$?; \
		grep '^  SPILL\|^Spills' $(METAL_PATCH_DIR)/cases/spill/metal.txt; \
		test $$status -eq 0 || { tail -5 $(METAL_PATCH_DIR)/cases/spill/metal.log; echo "metal-shortfall-case: the spill run failed"; exit 1; }; \
		grep -q '^  SPILL .* wants stall .* short$$' $(METAL_PATCH_DIR)/cases/spill/metal.txt \
			|| { echo "metal-shortfall-case: no spill from the stall site was reported"; exit 1; }
	@$(METAL_RUN) $(METAL_PATCH_ARGS) --withhold $(METAL_SHORT_CASE) --out $(METAL_PATCH_DIR)/cases/short/metal.json \
		--netlist $(METAL_PATCH_DIR)/cases/short/netlist.v --report $(METAL_PATCH_DIR)/cases/short/metal.txt \
		--work $(METAL_PATCH_DIR)/cases/short/work > $(METAL_PATCH_DIR)/cases/short/metal.log 2>&1; status=$$?; \
		grep '^SHORTFALL' $(METAL_PATCH_DIR)/cases/short/metal.txt; \
		test $$status -eq 2 || { tail -5 $(METAL_PATCH_DIR)/cases/short/metal.log; echo "metal-shortfall-case: the short run ended with $$status, not 2"; exit 1; }; \
		grep -q '^SHORTFALL .*nand' $(METAL_PATCH_DIR)/cases/short/metal.txt \
			|| { echo "metal-shortfall-case: the shortfall does not name the NAND2 gates"; exit 1; }; \
		test ! -e $(METAL_PATCH_DIR)/cases/short/netlist.v || { echo "metal-shortfall-case: a netlist was written"; exit 1; }; \
		echo "metal-shortfall-case: the spill was reported and the shortfall stopped the patch"

# The check must pass on the patch and fail on each planted fault: a spare
# input on the wrong net, two spare flops' data inputs swapped and a load
# left on its old net
metal-patch-case: $(METAL_DESCRIPTION)
	@mkdir -p $(METAL_PATCH_DIR)/cases
	@$(METAL_RUN) --check $< --netlist $(METAL_PATCH_DIR)/cases/none.v > $(METAL_PATCH_DIR)/cases/none.log 2>&1 \
		|| { cat $(METAL_PATCH_DIR)/cases/none.log; echo "metal-patch-case: the patch itself fails its check"; exit 1; }
	@for fault in $(METAL_FAULTS); do \
		$(METAL_RUN) --check $< --fault $$fault --netlist $(METAL_PATCH_DIR)/cases/$$fault.v \
			> $(METAL_PATCH_DIR)/cases/$$fault.log 2>&1; status=$$?; \
		grep '^metal_patch: \(planted\|check\|error\)' $(METAL_PATCH_DIR)/cases/$$fault.log | cut -c1-160; \
		if [ $$status -eq 0 ]; then echo "metal-patch-case: $$fault was not caught"; exit 1; fi; \
		grep -q '^metal_patch: \(check FAILED\|error: \)' $(METAL_PATCH_DIR)/cases/$$fault.log \
			|| { echo "metal-patch-case: $$fault ended without a check verdict"; exit 1; }; \
	done; \
	echo "metal-patch-case: the check rejected each planted fault"

# Setup at SS with wires estimated from placement, on the base layout and
# on the base with the patch's connections, for the specification's figures
$(METAL_PATCH_DIR)/estimate_%.txt: $(METAL_DESCRIPTION) scripts/metal_estimate.tcl
	$(METAL_SESSION) METAL_PATCH=$< METAL_APPLY=$(if $(filter metal,$*),1,0) METAL_REPORT=$@ \
		$(CHECK_CMD) scripts/metal_estimate.tcl > $(METAL_PATCH_DIR)/estimate_$*.log 2>&1 \
		|| { tail -5 $(METAL_PATCH_DIR)/estimate_$*.log; exit 1; }

# Slack of each moved net on the current metal layout, for a next mapping
# (METAL_ROUTED_SLACK=build/metal/routed_slack.txt takes it)
$(METAL_DIR)/routed_slack.txt: $(METAL_DIR)/final/$(DESIGN_TOP).odb scripts/metal_timing.tcl
	METAL_LIBS="$(SLOW_LIBS) $(SRAM_LIB)" METAL_DEF=$(METAL_DIR)/final/$(DESIGN_TOP).def METAL_SDC=$(FUNC_SDC) \
		METAL_SPEF=$(METAL_DIR)/final/$(DESIGN_TOP).spef METAL_PATCH=$(METAL_DESCRIPTION) METAL_REPORT=$@.new \
		$(CHECK_CMD) scripts/metal_timing.tcl > $(METAL_DIR)/routed_slack.log 2>&1 \
		|| { tail -5 $(METAL_DIR)/routed_slack.log; exit 1; }
	@{ echo "# Written by make metal-routed-slack (scripts/metal_timing.tcl) on the metal layout of $$(md5sum < $(METAL_DESCRIPTION) | cut -c1-12)"; \
		cat $@.new; } > $@
	@rm $@.new
	@cat $@

metal-routed-slack: $(METAL_DIR)/routed_slack.txt

metal-estimate: $(METAL_PATCH_DIR)/estimate_base.txt $(METAL_PATCH_DIR)/estimate_metal.txt
	@echo "base:"; cat $(METAL_PATCH_DIR)/estimate_base.txt; echo "with the metal patch:"; cat $(METAL_PATCH_DIR)/estimate_metal.txt

else

# The base layout and the ECO patch are brought up to date first
metal-patch metal-patch-case metal-shortfall-case metal-estimate metal-routed-slack: $(BUILD)/final/$(DESIGN_TOP).odb
	$(MAKE) REVISION=eco eco-patch
	$(MAKE) REVISION=metal $@

endif
