# Equivalence runs that must fail, included by scripts/eco.mk

# eqcheck writes report.json into the job's folder. A run that is to fail
# must end NOT-EQUIVALENT with at least one refuted compare point; an
# undecided run (exit 2), a crash or a missing report is no such failure.
# $(1): real folder of a job of EQUIV_RUN
define EQUIV_DIFFERS
	@python3 -c 'import json, sys; \
		report = json.load(open("$(1)/report.json")); \
		found = report["comparison"]; \
		print("equivalence: %s, %d differences, %s" % (report["verdict"], found["differences_found"], report["why"])); \
		sys.exit(0 if report["verdict"] == "NOT-EQUIVALENT" and found["difference_kind"] == "refuted" and found["differences_found"] > 0 else 1)'
endef
