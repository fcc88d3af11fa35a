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

# Layout picture of the final design for the README
LAYOUT_IMAGE = doc/images/layout.png
LAYOUT_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: layout-image
layout-image: $(FLOW_RESULTS)/6_final.def
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE=build/images/layout_full.png \
	  $(OPENROAD) -exit -no_init flow/draw_layout.tcl > build/images/draw.log 2>&1
	convert build/images/layout_full.png -resize 640x640 -colors 64 $(LAYOUT_IMAGE)

# Hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC
.PHONY: handoff
handoff: final views

# Full sign-off from a clean checkout: the layout, the views, the project's
# own checks, then the sign-off command on every check
.PHONY: signoff feed-points-check
feed-points-check: $(FLOW_RESULTS)/6_final.def
	mkdir -p build/signoff
	$(PYTHON) flow/feed_points.py $< --output build/signoff/feed_points.toml
	cmp build/signoff/feed_points.toml signoff/nemours_rbn.power.toml \
	  || { echo "signoff/nemours_rbn.power.toml is stale: regenerate it with flow/feed_points.py"; exit 1; }

signoff: handoff feed-points-check clock-report check-topmetal2 test-check-topmetal2 \
	check-floorplan test-check-floorplan scan-shift test-scan-shift xcheck test-xcheck trace-compare model-compare
	$(SIGNOFF) run $(CONFIG)
