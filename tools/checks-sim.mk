# Simulator commands of the project's own checks, included by scripts/checks.mk

SIM_TOOL := poppy

# Four-state simulation, so registers and memories start unknown. The kit's
# cell models run without their specify blocks (zero delay, no timing checks).
SIM_OPTIONS := --seed 1 -nospecify

# $(1): file list, $(2): testbench top, $(3): log, $(4): plusargs or nothing
SIM_RUN = $(SIM_TOOL) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(4) > $(3) 2>&1

# Log lines of an $error, $fatal or failed assertion. Such a line also makes
# the run exit 1.
SIM_ERROR_REPORT := ^(ERROR|FATAL):
