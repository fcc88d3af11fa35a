# nemours_rbn build and checks

CONFIG       = signoff/nemours_rbn.toml
SIGNOFF     ?= signoff
SIGNOFF_OUT  = build/signoff
PYTHON      ?= python3

# Commit of the trial-netlist RTL, against which every later RTL change must
# give identical per-cycle traces
TRIAL_COMMIT ?= e94db5c

include tools/tools.mk

.PHONY: bench bench-mutants coverage trace-compare model-compare ci

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Per-cycle traces against the trial-netlist RTL and the model
trace-compare:
	tb/trace/trace_compare.sh $(TRIAL_COMMIT) tests/cases/sustained.stim

model-compare: trace-compare
	$(PYTHON) model/compare_trace.py build/trace/work.trace

# Synthesis, placement, equivalence, the early constraint check and the
# floorplan check come from the tool include
ci: bench-mutants trace-compare model-compare place check-floorplan test-check-floorplan equiv early scan-shift test-scan-shift xcheck test-xcheck
