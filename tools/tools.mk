# Tool commands and options, included by the Makefile at the root.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, from the layout scripts in flow/
PNR_CMD = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_THREADS) -exit

# The router's own options beyond OpenROAD's, which the layout scripts take
# from the environment. Its tree builder spends skew on timing up to a tenth
# of the period unless it is bounded (ps).
PNR_CTS_OPTIONS := -max_skew 25
export PNR_CTS_OPTIONS

# Its detailed router gives up on a route whose violation count falls
# slowly, unless it has a time limit, which it then spends on new starts
# while they gain (s). Without one, a route with crowded M6 over column 1
# stopped at 1,624 violations after four and a half minutes.
PNR_DRT_OPTIONS := -droute_time_limit 2400
export PNR_DRT_OPTIONS

# The router's own shell, for checks that read its database, which plain
# OpenROAD cannot read
DB_CHECK_CMD = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_THREADS) -exit

# Plain OpenROAD for reading a database without the router's own commands
CHECK_CMD = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

# Equivalence of the last layout netlist with the RTL. The checker refuses
# paths through a symbolic link, so the job runs in the real build folder.
define EQUIV_JOB
input_paths:
  - ['ref/reference.v', 'ref/reference.v.boxes']
  - ['net/netlist.v', 'ref/reference.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(SRAM_LIB)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_dma]
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: 3600
threads: $(NUM_THREADS)
report_json: 'report.json'
log_file: 'equiv.log'
endef
export EQUIV_JOB

# $(1): netlist of the layout flow, $(2): real folder of the job
define EQUIV_RUN
	rm -rf $(2) && mkdir -p $(2)/ref $(2)/net
	cp -r $(SYNTH_DIR)/stages $(2)/stages
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) --lib "$(SLOW_LIBS) $(SRAM_LIB)" $(foreach p,$(SYNTH_PARAMETERS),-G $(p)) \
		--remove-port scan_out --threads $(NUM_THREADS) -o $(2)/ref/reference.v --findings $(2)/ref/findings.txt $(RTL_FILES)
	python3 scripts/drop_output.py $(1) scan_out $(2)/net/netlist.v
	printf '%s\n' "$$EQUIV_JOB" > $(2)/job.yaml
	cd $(2) && $(EQUIV_TOOL) --config job.yaml
endef
