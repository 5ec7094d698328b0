# The README's test command: function checks, the flow through global
# placement, equivalence, early sign-off and the floorplan rules.
.PHONY: check
check:
	scripts/run_checks.sh
