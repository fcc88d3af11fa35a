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

# DRC with the kit's extra rules on the final layout
# The everyday configuration leaves the extra rules out, as a release over
# 10,000 cells does. This target writes a copy of it with them turned on and
# runs only the drc check (about an hour on this die). Set DRC_RESULTS to
# check a saved layout.
DRC_FULL_DIR = build/signoff/drc_full_deck
DRC_RESULTS ?= build/flow/results/ihp-sg13g2/nemours_rbn/base

.PHONY: drc-full-deck
drc-full-deck:
	mkdir -p build/config
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > build/config/nemours_rbn.toml
	grep -q '^extra_rules = true$$' build/config/nemours_rbn.toml
	$(SIGNOFF) run build/config/nemours_rbn.toml --only drc -D results=$(DRC_RESULTS) --out $(DRC_FULL_DIR)

# ECO revision: the new arbitration rule
# The base's rtl/ is copied and eco/arbitration.patch applied to the copy;
# the base's files are never changed. The ECO's design description is the
# base's with the copy's files and +eco on every bench run.
ECO_CONFIG = signoff/nemours_rbn_eco.toml
ECO_DIR    = build/eco
ECO_RTL    = $(ECO_DIR)/rtl

$(ECO_RTL)/.patched: $(wildcard rtl/*.v) eco/arbitration.patch
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.v $(ECO_RTL)/
	patch -s -p1 -d $(ECO_DIR) < eco/arbitration.patch
	touch $@

$(ECO_DIR)/design.json: $(ECO_RTL)/.patched design.json eco/design_json.py
	$(PYTHON) eco/design_json.py design.json $(ECO_RTL) $@

.PHONY: eco-rtl eco-bench
eco-rtl: $(ECO_DIR)/design.json

eco-bench: eco-rtl
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench
