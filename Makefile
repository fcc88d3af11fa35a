# nemours_rbn build and checks

CONFIG       = signoff/nemours_rbn.toml
SIGNOFF     ?= signoff
SIGNOFF_OUT  = build/signoff

# Options of the full sign-off runs, such as --release or --record
SIGNOFF_FLAGS ?=
PYTHON      ?= python3

# Commit of the trial-netlist RTL, against which every later RTL change must
# give identical per-cycle traces
TRIAL_COMMIT ?= e94db5c

include keys.mk
include tools/tools.mk

.PHONY: bench bench-mutants coverage trace-compare model-compare test-content-keys ci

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

# Show that a stage follows the content of its inputs and not their dates,
# and that a missing input stops make
test-content-keys:
	tests/content_keys.sh build/keys_test

# Synthesis, placement, equivalence, the early constraint check and the
# floorplan check come from the tool include
ci: test-content-keys bench-mutants eco-bench-mutants test-eco-bench trace-compare model-compare eco-model-compare test-eco-model-compare \
	grade-bench grade-model-compare test-grade-trace-compare place check-floorplan test-check-floorplan equiv early scan-shift test-scan-shift xcheck test-xcheck \
	compact-place check-compact-outline test-check-compact-outline check-floorplan-compact test-check-floorplan-compact \
	px1024-bench test-px1024-bench px1024-trace-compare test-px1024-trace-compare px1024-model-compare \
	test-px1024-model-compare px1024-place check-px1024-outline test-check-px1024-outline

# Layout picture of the final design for the README
LAYOUT_IMAGE = doc/images/layout.png
LAYOUT_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS) RM_IHPSG13_1P_1024x64_c2_bm_bist,$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: layout-image layout-image-grade
layout-image: $(FLOW_RESULTS)/6_final.def
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$< IMAGE=build/images/layout_full.png \
	  $(OPENROAD) -exit -no_init flow/draw_layout.tcl > build/images/draw.log 2>&1
	convert build/images/layout_full.png -resize 640x640 -colors 64 $(LAYOUT_IMAGE)

# The same picture of the 133 MHz grade's layout
layout-image-grade:
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(GRADE_RESULTS)/6_final.def \
	  IMAGE=build/images/layout_133_full.png $(OPENROAD) -exit -no_init flow/draw_layout.tcl > build/images/draw_133.log 2>&1
	convert build/images/layout_133_full.png -resize 640x640 -colors 64 doc/images/layout_133.png

# Hand-off views of each revision: GDS, LEF abstract, Liberty per corner,
# netlist, SPEF per corner, SDC per mode and a copy of the revision's RTL
.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco handoff-grade

handoff-base: views-base $(KEY_ROOT)/base/views/rtl.copied

handoff-eco: eco-rtl views-eco $(KEY_ROOT)/eco/views/rtl.copied

# Copy the base's RTL
$(KEY_ROOT)/base/views/rtl.key: FORCE
	+$(call content_key,$(wildcard rtl/*.v),)

$(KEY_ROOT)/base/views/rtl.copied: $(KEY_ROOT)/base/views/rtl.key
	rm -rf $(VIEWS_ROOT)/base/rtl
	mkdir -p $(VIEWS_ROOT)/base/rtl
	cp rtl/*.v $(VIEWS_ROOT)/base/rtl/
	touch $@

# Feed points of a final DEF against the committed power sources
# $(1) is the DEF, $(2) the file written from it and $(3) the committed file.
define check_feed_points
	mkdir -p build/signoff
	$(PYTHON) flow/feed_points.py $(1) --output $(2)
	cmp $(2) $(3) || { echo "$(3) is stale: regenerate it with flow/feed_points.py"; exit 1; }
endef

# Hand-off views and own checks of a configuration laid out in a recursive
# make of its own: each runs the base's target in that make. $(1) is the
# targets' suffix, $(2) the prefix of the configuration's _MAKE, _INPUTS,
# _RESULTS and _VIEWS variables, $(3) its sign-off run and $(4) the folder
# of its RTL copy, which goes with its views.
define CONFIG_WRAPPERS
.PHONY: handoff-$(1) views-check-$(1) clock-report-$(1) check-topmetal2-$(1) check-floorplan-$(1) \
	xcheck-$(1) equiv-$(1) scan-shift-$(1) timing-budget-$(1) layout-image-$(1)
handoff-$(1): $$($(2)_INPUTS)
	$$($(2)_MAKE) views-base
	rm -rf $$($(2)_VIEWS)/rtl
	mkdir -p $$($(2)_VIEWS)/rtl
	cp $(4)/*.v $$($(2)_VIEWS)/rtl/

views-check-$(1): handoff-$(1)
	$$($(2)_MAKE) views-check-base

clock-report-$(1) check-topmetal2-$(1) check-floorplan-$(1): %-$(1): $$($(2)_INPUTS)
	$$($(2)_MAKE) $$*

xcheck-$(1): $$($(2)_INPUTS)
	$$($(2)_MAKE) xcheck DFT_BUILD=$$(CURDIR)/build/dft_$(1)

equiv-$(1): $$($(2)_INPUTS)
	$$($(2)_MAKE) equiv EQUIV_ODB=$$(CURDIR)/$$($(2)_RESULTS)/6_final.odb

scan-shift-$(1): $$($(2)_INPUTS)
	$$($(2)_MAKE) scan-shift SCAN_ODB=$$(CURDIR)/$$($(2)_RESULTS)/6_final.odb DFT_BUILD=$$(CURDIR)/build/dft_$(1)

timing-budget-$(1):
	$$(MAKE) --no-print-directory timing-budget SIGNOFF_RUN=build/signoff/$(3) $$($(2)_MACROS)

layout-image-$(1):
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$$(LAYOUT_LEFS)" DEF_FILE=$$($(2)_RESULTS)/6_final.def \
	  IMAGE=build/images/layout_$(1)_full.png $$(OPENROAD) -exit -no_init flow/draw_layout.tcl > build/images/draw_$(1).log 2>&1
	convert build/images/layout_$(1)_full.png -resize 640x640 -colors 64 doc/images/layout_$(1).png
endef

# Full sign-off from a clean checkout: the layout, the views, the project's
# own checks, then the sign-off command on every check
.PHONY: signoff feed-points-check
feed-points-check: $(FLOW_RESULTS)/6_final.def
	$(call check_feed_points,$<,build/signoff/feed_points.toml,signoff/nemours_rbn.power.toml)

# The six configurations are signed off in two phases, and each run goes on
# when one before it fails, so that one call gives every verdict. First the
# layouts and views are built side by side: the base's and then the ECO's,
# whose stage starts from the base's routed database, and beside them the
# grade's, the lower-power revision's and both derivatives', each needing only
# the base's placement and the ECO's or the lower-power revision's RTL and
# traces. Then the own checks and sign-off runs go in three chains of two, the
# base and the ECO, the grade and the compact derivative, the lower-power
# revision and the 1024-pixel derivative: a sign-off run takes about 5 GB,
# and six at once ran out of this machine's 47 GB. Each configuration's
# output but the base's and the ECO's goes to a log of its own.
.PHONY: signoff-base signoff-eco
GRADE_SIGNOFF_LOG   = $(SIGNOFF_OUT)/signoff-grade.log
LP_SIGNOFF_LOG      = $(SIGNOFF_OUT)/signoff-lp.log
COMPACT_SIGNOFF_LOG = $(SIGNOFF_OUT)/signoff-compact.log
PX_SIGNOFF_LOG      = $(SIGNOFF_OUT)/signoff-px1024.log

# The compact derivative shares the lower-power revision's RTL copy, its
# traces and its design file, which are made before the parallel runs start.
signoff:
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/3_place.def $(ECO_DIR)/design.json $(ECO_TRACE)/eco/.traced \
	  $(LP_DIR)/design.json $(LP_TRACE)/.traced $(PX_DIR)/design.json
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory handoff-grade > $(GRADE_SIGNOFF_LOG) 2>&1 & \
	$(MAKE) --no-print-directory handoff-lp > $(LP_SIGNOFF_LOG) 2>&1 & \
	$(MAKE) --no-print-directory handoff-compact > $(COMPACT_SIGNOFF_LOG) 2>&1 & \
	$(MAKE) --no-print-directory handoff-px1024 > $(PX_SIGNOFF_LOG) 2>&1 & \
	$(MAKE) --no-print-directory handoff-base handoff-eco; \
	wait
	status=0; \
	{ $(MAKE) --no-print-directory signoff-grade >> $(GRADE_SIGNOFF_LOG) 2>&1; echo $$? > $(GRADE_SIGNOFF_LOG).status; \
	  $(MAKE) --no-print-directory signoff-compact >> $(COMPACT_SIGNOFF_LOG) 2>&1; echo $$? > $(COMPACT_SIGNOFF_LOG).status; } & \
	{ $(MAKE) --no-print-directory signoff-lp >> $(LP_SIGNOFF_LOG) 2>&1; echo $$? > $(LP_SIGNOFF_LOG).status; \
	  $(MAKE) --no-print-directory signoff-px1024 >> $(PX_SIGNOFF_LOG) 2>&1; echo $$? > $(PX_SIGNOFF_LOG).status; } & \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	wait; \
	for log in $(GRADE_SIGNOFF_LOG) $(LP_SIGNOFF_LOG) $(COMPACT_SIGNOFF_LOG) $(PX_SIGNOFF_LOG); do \
	  echo "=== $$log"; \
	  grep -E "^(PASS|FAIL|SIGNOFF|figures)" $$log; \
	  [ "$$(cat $$log.status)" = 0 ] || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# The scan shift reads the final database, which the make that parsed this
# file may not have seen yet, so it is named here.
signoff-base: handoff-base views-check-base test-views-check feed-points-check clock-report test-clock-report \
	check-topmetal2 test-check-topmetal2 check-floorplan test-check-floorplan \
	xcheck test-xcheck trace-compare model-compare
	$(MAKE) --no-print-directory scan-shift test-scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory timing-budget test-timing-budget

signoff-eco: handoff-eco views-check-eco eco-equiv eco-scan-shift eco-supply-check test-eco-supply-check \
	test-eco-bench eco-model-compare test-eco-model-compare
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# DRC with the kit's extra rules on the final layout
# The everyday configuration leaves the extra rules out, as a release over
# 10,000 cells does. This target writes a copy of it with them turned on and
# runs only the drc check (about an hour on this die). Set DRC_RESULTS to
# check a saved layout.
DRC_CONFIG  ?= $(CONFIG)
DRC_RESULTS ?= build/flow/results/ihp-sg13g2/nemours_rbn/base
DRC_FULL_DIR = build/signoff/drc_full_deck_$(basename $(notdir $(DRC_CONFIG)))

.PHONY: drc-full-deck
drc-full-deck:
	mkdir -p build/config
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_CONFIG) > build/config/$(notdir $(DRC_CONFIG))
	grep -q '^extra_rules = true$$' build/config/$(notdir $(DRC_CONFIG))
	$(SIGNOFF) run build/config/$(notdir $(DRC_CONFIG)) --only drc -D results=$(DRC_RESULTS) --out $(DRC_FULL_DIR)

# ECO revision: the new arbitration rule
# The base's rtl/ and bench files are copied and eco/arbitration.patch and
# eco/bench.patch applied to the copies; the base's files are never changed.
# The ECO's design description is the base's with the copies' files and +eco
# on every bench run.
ECO_CONFIG = signoff/nemours_rbn_eco.toml
ECO_DIR    = build/eco
ECO_RTL    = $(ECO_DIR)/rtl
ECO_TB     = $(ECO_DIR)/tb

# Patch a fresh copy in a staging folder and move over only the files whose
# text changed, so that a copy with the same text keeps its date
ECO_STAGE = $(ECO_DIR)/stage
ECO_KEYS  = $(ECO_DIR)/keys
define patch_copy
	rm -rf $(ECO_STAGE)/$(1)
	mkdir -p $(ECO_STAGE)/$(1) $(ECO_DIR)/$(1)
	cp $(2) $(ECO_STAGE)/$(1)/
	patch -s -p1 -d $(ECO_STAGE) < $(3)
	for file in $(ECO_STAGE)/$(1)/*; do \
	  cmp -s $$file $(ECO_DIR)/$(1)/$${file##*/} || cp $$file $(ECO_DIR)/$(1)/; \
	done
	touch $(ECO_DIR)/$(1)/.patched
endef

$(ECO_KEYS)/rtl.key: FORCE
	+$(call content_key,$(wildcard rtl/*.v) eco/arbitration.patch,)

$(ECO_KEYS)/tb.key: FORCE
	+$(call content_key,$(wildcard tb/*.sv) eco/bench.patch,)

$(ECO_KEYS)/design.key: FORCE
	+$(call content_key,design.json eco/design_json.py,)

$(ECO_RTL)/.patched: $(ECO_KEYS)/rtl.key
	$(call patch_copy,rtl,rtl/*.v,eco/arbitration.patch)

$(ECO_TB)/.patched: $(ECO_KEYS)/tb.key
	$(call patch_copy,tb,tb/*.sv,eco/bench.patch)

$(ECO_DIR)/design.json: $(ECO_RTL)/.patched $(ECO_TB)/.patched $(ECO_KEYS)/design.key
	$(PYTHON) eco/design_json.py design.json $(ECO_RTL) $(ECO_TB) $@

# Copy the ECO's RTL for its hand-off
$(KEY_ROOT)/eco/views/rtl.copied: $(ECO_RTL)/.patched
	rm -rf $(VIEWS_ROOT)/eco/rtl
	mkdir -p $(VIEWS_ROOT)/eco/rtl $(@D)
	cp $(ECO_RTL)/*.v $(VIEWS_ROOT)/eco/rtl/
	touch $@

.PHONY: eco-rtl eco-bench eco-bench-mutants test-eco-bench eco-model-compare test-eco-model-compare eco-trace-diff
eco-rtl: $(ECO_DIR)/design.json

eco-bench: eco-rtl
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

eco-bench-mutants: eco-rtl
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco_mutants

# Show that the ECO's arbitration test passes on the ECO's RTL and fails on
# the base's
ECO_BENCH_CHECK  = $(ECO_TB)/check
ECO_BENCH_MODELS = tb/cells/sg13g2_slgcp_1.v \
	$(addprefix /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
ECO_BENCH_RUN    = +test=eco_arbitration +eco +period_ns=8.695 +max_errors=50

test-eco-bench: eco-rtl
	rm -rf $(ECO_BENCH_CHECK)
	mkdir -p $(ECO_BENCH_CHECK)
	$(SIMULATE) check
	for revision in eco base; do \
	  rtl=$(ECO_RTL); [ $$revision = base ] && rtl=rtl; \
	  echo "building the ECO bench on $$rtl"; \
	  $(SIMULATE) build --define FUNCTIONAL tb_nemours_rbn $(ECO_BENCH_CHECK)/obj_$$revision \
	    $(ECO_TB)/rbn_ref_pkg.sv $(ECO_TB)/tb_nemours_rbn.sv $$rtl/*.v $(ECO_BENCH_MODELS) \
	    > $(ECO_BENCH_CHECK)/build_$$revision.log 2>&1 \
	    || { tail -20 $(ECO_BENCH_CHECK)/build_$$revision.log; exit 1; }; \
	  $(SIMULATE) run $(ECO_BENCH_CHECK)/obj_$$revision/tb_nemours_rbn $(ECO_BENCH_RUN) \
	    > $(ECO_BENCH_CHECK)/run_$$revision.log 2>&1; \
	  grep -E '^(ERROR|BENCH)' $(ECO_BENCH_CHECK)/run_$$revision.log | head -8; \
	done
	grep -qx 'BENCH PASS' $(ECO_BENCH_CHECK)/run_eco.log && ! grep -q '^ERROR' $(ECO_BENCH_CHECK)/run_eco.log \
	  || { echo "the arbitration test did not pass on the ECO's RTL"; exit 1; }
	grep -q '^BENCH FAIL' $(ECO_BENCH_CHECK)/run_base.log \
	  && grep -q '^ERROR \[eco_arbitration\].*must win' $(ECO_BENCH_CHECK)/run_base.log \
	  && grep -q '^ERROR \[eco_arbitration\] .*persistent pair' $(ECO_BENCH_CHECK)/run_base.log \
	  || { echo "the arbitration test did not fail on the base's RTL"; exit 1; }
	@echo "the arbitration test passed on the ECO's RTL and failed on the base's, as it must"

# Per-cycle traces of both revisions on stimuli with conflicts, the ECO's
# against the model with the ECO's rule
ECO_TRACE   = build/trace_eco
ECO_STIMULI = tests/cases/conflicts.stim tests/cases/sustained.stim
ECO_TRACE_INPUTS = $(ECO_STIMULI) tb/trace/tb_trace.sv tb/trace/trace_compare.sh $(SIMULATE)

$(ECO_TRACE)/keys/eco.key: FORCE
	+$(call content_key,$(ECO_TRACE_INPUTS),)

$(ECO_TRACE)/keys/base.key: FORCE
	+$(call content_key,$(wildcard rtl/*.v) $(ECO_TRACE_INPUTS),)

$(ECO_TRACE)/eco/.traced: $(ECO_RTL)/.patched $(ECO_TRACE)/keys/eco.key
	tb/trace/trace_compare.sh --rtl $(ECO_RTL) --build $(ECO_TRACE)/eco --trace-only $(ECO_STIMULI)
	touch $@

$(ECO_TRACE)/base/.traced: $(ECO_TRACE)/keys/base.key
	tb/trace/trace_compare.sh --rtl rtl --build $(ECO_TRACE)/base --trace-only $(ECO_STIMULI)
	touch $@

eco-model-compare: $(ECO_TRACE)/eco/.traced
	for stimulus in $(basename $(notdir $(ECO_STIMULI))); do \
	  $(PYTHON) model/compare_trace.py --rule eco $(ECO_TRACE)/eco/$$stimulus.trace || exit 1; \
	done

# Run the model comparison on a trace that must fail it
# $(1) is the trace, $(2) the log, $(3) the comparison's options and $(4)
# what to say if it passes.
define compare_must_fail
	$(PYTHON) model/compare_trace.py $(3) --limit 4 $(1) > $(2); \
	  status=$$?; tail -n 8 $(2); \
	  [ $$status -eq 1 ] && grep -Eq '^FAIL: [0-9]+ cycles compared, [1-9][0-9]* mismatches' $(2) \
	  || { echo "$(4)"; exit 1; }
endef

# Show that the comparison fails on the base's trace
test-eco-model-compare: $(ECO_TRACE)/base/.traced
	$(call compare_must_fail,$(ECO_TRACE)/base/conflicts.trace,$(ECO_TRACE)/base/compare_eco.log,--rule eco,the comparison with the ECO's rule did not fail on the base's trace)
	@echo "the comparison with the ECO's rule failed on the base's trace, as it must"

# Where the two revisions' traces part
eco-trace-diff: $(ECO_TRACE)/base/.traced $(ECO_TRACE)/eco/.traced
	for stimulus in $(basename $(notdir $(ECO_STIMULI))); do \
	  $(PYTHON) tb/trace/trace_diff.py $(ECO_TRACE)/base/$$stimulus.trace $(ECO_TRACE)/eco/$$stimulus.trace \
	    > $(ECO_TRACE)/$$stimulus.diff.txt || { cat $(ECO_TRACE)/$$stimulus.diff.txt; exit 1; }; \
	  cat $(ECO_TRACE)/$$stimulus.diff.txt; \
	done

include tools/eco.mk

# Hold the ECO's supply nets and macros to the base's layout
ECO_BASE_DEF = $(BASE_RESULTS)/6_final.def
ECO_DEF      = $(ECO_RESULTS)/6_final.def

.PHONY: eco-supply-check test-eco-supply-check
eco-supply-check: $(ECO_DEF)
	$(PYTHON) flow/check_supply.py $(ECO_BASE_DEF) $(ECO_DEF)

# Show that the supply check fails on a moved stripe and a mirrored SRAM
test-eco-supply-check: $(ECO_DEF)
	mkdir -p $(ECO_DIR)/supply_test
	$(PYTHON) tests/cases/shift_supply.py $(ECO_DEF) $(ECO_DIR)/supply_test/changed.def
	if $(PYTHON) flow/check_supply.py $(ECO_BASE_DEF) $(ECO_DIR)/supply_test/changed.def; then \
	  echo "check passed a moved stripe and a mirrored SRAM"; exit 1; fi
	@echo "check failed on a moved stripe and a mirrored SRAM, as it must"

# Timing budget of the signed-off layout
# Each mode and corner is timed in a session of its own on the DEF, the
# parasitics and the report of one sign-off run, and every session stops if
# its worst slacks differ from that run's. Set SIGNOFF_RUN to read another
# run's folder.
SIGNOFF_RUN    ?= build/signoff/nemours_rbn
TIMING_DIR      = build/timing/$(notdir $(SIGNOFF_RUN))
TIMING_CORNERS  = slow_1p08V_125C fast_1p32V_m40C
TIMING_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
TIMING_REPORTS  = $(foreach session,$(TIMING_SESSIONS),$(TIMING_DIR)/$(session).log)
TIMING_ENV      = SIGNOFF_RUN=$(SIGNOFF_RUN) ROOT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" TIMING_OUT=$(TIMING_DIR)

TIMING_INPUTS   = flow/timing_budget.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc $(SIGNOFF_RUN)/report.json

$(TIMING_DIR)/budget.key: FORCE
	+$(call content_key,$(TIMING_INPUTS),OPENROAD PLATFORM_DIR SRAM_DIR SRAM_MACROS)

$(TIMING_DIR)/%.log: $(TIMING_DIR)/budget.key
	mkdir -p $(TIMING_DIR)
	$(TIMING_ENV) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/timing_budget.tcl > $@.tmp 2>&1 \
	  || { grep -v "^\[" $@.tmp | tail -20; exit 1; }
	mv $@.tmp $@

.PHONY: timing-budget test-timing-budget
timing-budget: $(TIMING_REPORTS)
	@for report in $(TIMING_REPORTS); do grep -v "^\[" $$report; echo; done

# Show that a session stops on parasitics that are not sign-off's
# The slow corner is read with the fast corner's wires, whose worst setup
# slack is not sign-off's.
test-timing-budget: $(SIGNOFF_RUN)/report.json
	mkdir -p $(TIMING_DIR)/tests
	if $(TIMING_ENV) TIMING_OUT=$(TIMING_DIR)/tests TIMING_MODE=func TIMING_CORNER=slow_1p08V_125C \
	  TIMING_SPEF=$(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef \
	  $(OPENROAD) -no_splash -threads 1 -exit flow/timing_budget.tcl > $(TIMING_DIR)/tests/wrong_spef.log 2>&1; then \
	  echo "timing budget passed on the fast corner's wires"; exit 1; fi
	grep "^FAIL worst setup slack differs" $(TIMING_DIR)/tests/wrong_spef.log
	@echo "timing budget stopped on the fast corner's wires, as it must"

# 133 MHz grade
# The grade's RTL is the ECO's RTL, and its bench is the ECO's. A trial of
# RTL changes names a patch in GRADE_PATCH, which is applied to a copy. The
# constraints are the shared ones, read after constraints/grade_133.sdc.
GRADE_CONFIG = signoff/nemours_rbn_133.toml
GRADE_DIR    = build/grade
GRADE_PATCH ?=
GRADE_PIPELINE = $(if $(GRADE_PATCH),trial,released)
GRADE_RTL    = $(if $(GRADE_PATCH),$(GRADE_DIR)/rtl,$(ECO_RTL))
GRADE_STAGE  = $(GRADE_DIR)/stage
GRADE_PERIOD = 7.5
GRADE_SDC    = constraints/grade_133.sdc

$(GRADE_DIR)/rtl/.patched: $(ECO_RTL)/.patched $(GRADE_PATCH)
	rm -rf $(GRADE_STAGE)
	mkdir -p $(GRADE_STAGE)/rtl $(GRADE_DIR)/rtl
	cp $(ECO_RTL)/*.v $(GRADE_STAGE)/rtl/
	patch -s -p1 -d $(GRADE_STAGE) < $(GRADE_PATCH)
	for file in $(GRADE_STAGE)/rtl/*; do \
	  cmp -s $$file $(GRADE_DIR)/rtl/$${file##*/} || cp $$file $(GRADE_DIR)/rtl/; \
	done
	touch $@

# Write the design description on every call, since GRADE_PATCH can change
# between calls, and keep the file where its text is the same
.PHONY: grade-design-json
grade-design-json: $(GRADE_RTL)/.patched $(ECO_DIR)/design.json grade/design_json.py
	mkdir -p $(GRADE_DIR)
	$(PYTHON) grade/design_json.py $(ECO_DIR)/design.json $(GRADE_RTL) $(GRADE_PERIOD) $(GRADE_DIR)/design.json.new
	cmp -s $(GRADE_DIR)/design.json.new $(GRADE_DIR)/design.json || mv $(GRADE_DIR)/design.json.new $(GRADE_DIR)/design.json
	rm -f $(GRADE_DIR)/design.json.new

.PHONY: grade-rtl grade-bench grade-bench-mutants
grade-rtl: grade-design-json

grade-bench: grade-rtl
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/grade_bench

grade-bench-mutants: grade-rtl
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/grade_mutants

# Endpoints of a signed-off layout that fail at the grade's periods
# The layout is timed at the slow corner on its sign-off run's DEF and wires,
# once at its own periods and once with the grade's constraints.
GRADE_ENDPOINTS_RUN ?= build/signoff/nemours_rbn
GRADE_ENDPOINTS_DIR  = $(GRADE_DIR)/endpoints/$(notdir $(GRADE_ENDPOINTS_RUN))
GRADE_ENDPOINTS_ENV  = SIGNOFF_RUN=$(GRADE_ENDPOINTS_RUN) ROOT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" GRADE_PERIOD=$(GRADE_PERIOD)

.PHONY: grade-endpoints
grade-endpoints: $(GRADE_ENDPOINTS_RUN)/report.json flow/grade_endpoints.tcl flow/grade_endpoints.py
	mkdir -p $(GRADE_ENDPOINTS_DIR)
	$(GRADE_ENDPOINTS_ENV) GRADE_SDC=$(CURDIR)/$(GRADE_SDC) GRADE_OUTPUT=$(GRADE_ENDPOINTS_DIR)/grade.txt \
	  $(OPENROAD) -no_splash -threads 4 -exit flow/grade_endpoints.tcl > $(GRADE_ENDPOINTS_DIR)/grade.log 2>&1 \
	  || { tail -20 $(GRADE_ENDPOINTS_DIR)/grade.log; exit 1; }
	$(GRADE_ENDPOINTS_ENV) GRADE_SDC= GRADE_OUTPUT=$(GRADE_ENDPOINTS_DIR)/bars.txt \
	  $(OPENROAD) -no_splash -threads 4 -exit flow/grade_endpoints.tcl > $(GRADE_ENDPOINTS_DIR)/bars.log 2>&1 \
	  || { tail -20 $(GRADE_ENDPOINTS_DIR)/bars.log; exit 1; }
	grep -h -E "^(clk period|Worst|Endpoints)" $(GRADE_ENDPOINTS_DIR)/grade.log $(GRADE_ENDPOINTS_DIR)/bars.log
	$(PYTHON) flow/grade_endpoints.py $(GRADE_ENDPOINTS_DIR)/grade.txt

# Layout of the grade
# A recursive make runs the base's flow on the grade's RTL, with the grade's
# constraints, the base's synthesized area for the outline, the base's pin
# places and the grade's own settings.
GRADE_FLOW        = $(GRADE_DIR)/flow
GRADE_RESULTS     = $(GRADE_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
GRADE_CONSTRAINTS = $(CURDIR)/$(GRADE_DIR)/constraints
GRADE_RTL_FILES   = $(addprefix $(GRADE_RTL)/,$(notdir $(RTL_FILES)))
GRADE_SETTINGS    = SRAM_CLOCK_LEAD=0.8 PIN_PLACES=$(FLOW_RESULTS)/3_2_place_iop.tcl
GRADE_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_BUILD=$(CURDIR)/$(GRADE_FLOW) \
	RTL_FILES="$(abspath $(GRADE_RTL_FILES))" CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) \
	SYNTH_AREA=$(SYNTH_DIR)/area.txt $(GRADE_SETTINGS)

# Read each mode's constraints after the grade's periods
$(GRADE_CONSTRAINTS)/%.sdc: constraints/%.sdc $(GRADE_SDC)
	mkdir -p $(@D)
	{ echo "# Generated by make from $(GRADE_SDC) and $<"; cat $(GRADE_SDC) $<; } > $@

$(GRADE_CONSTRAINTS)/flow.sdc: $(GRADE_CONSTRAINTS)/func.sdc

GRADE_INPUTS = $(GRADE_RTL)/.patched $(SYNTH_NETLIST) $(FLOW_RESULTS)/3_place.odb \
	$(addprefix $(GRADE_CONSTRAINTS)/,func.sdc flow.sdc shift.sdc)

.PHONY: grade-synth grade-place grade-cts grade-grt grade-final
grade-synth grade-place grade-cts grade-grt grade-final: grade-%: $(GRADE_INPUTS)
	$(GRADE_MAKE) $*

$(GRADE_RESULTS)/6_final.def: $(GRADE_INPUTS)
	$(GRADE_MAKE) final

# Hold the grade to the base's place in the chip floorplan

.PHONY: check-grade-outline test-check-outline
# The base's placed layout already holds its final pins, outline, keep-out
# and TopMetal1 straps, so the grade's check need not wait for the base's
# route.
check-grade-outline: $(GRADE_RESULTS)/6_final.def $(FLOW_RESULTS)/3_place.def
	$(PYTHON) flow/check_outline.py $(FLOW_RESULTS)/3_place.def $(GRADE_RESULTS)/6_final.def

# Show that the check fails on two event pins that trade places, and on a
# mirrored SRAM (the copy's moved Metal5 stripe is the supply check's, not
# this one's)
test-check-outline: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(GRADE_DIR)/outline_test
	$(PYTHON) tests/cases/swap_pins.py $< $(GRADE_DIR)/outline_test/swapped.def evt0_valid evt1_valid
	if $(PYTHON) flow/check_outline.py $< $(GRADE_DIR)/outline_test/swapped.def > $(GRADE_DIR)/outline_test/check.log; then \
	  cat $(GRADE_DIR)/outline_test/check.log; echo "check passed two pins that traded places"; exit 1; fi
	grep "^FAIL" $(GRADE_DIR)/outline_test/check.log
	grep -q "^FAIL pin order on the west edge" $(GRADE_DIR)/outline_test/check.log
	@echo "check failed on two pins that traded places, as it must"
	$(PYTHON) tests/cases/shift_supply.py $< $(GRADE_DIR)/outline_test/shifted.def
	if $(PYTHON) flow/check_outline.py $< $(GRADE_DIR)/outline_test/shifted.def > $(GRADE_DIR)/outline_test/shifted.log; then \
	  cat $(GRADE_DIR)/outline_test/shifted.log; echo "check passed a mirrored SRAM"; exit 1; fi
	grep "^FAIL" $(GRADE_DIR)/outline_test/shifted.log
	grep -q "^FAIL SRAM names, places and orientations" $(GRADE_DIR)/outline_test/shifted.log
	@echo "check failed on a mirrored SRAM, as it must"

# Per-cycle traces of the grade
# The grade's RTL is traced on the ECO's stimuli and compared with the model
# at the grade's latency, and with the ECO's traces of the same stimuli.
GRADE_TRACE      = $(GRADE_DIR)/trace_$(GRADE_PIPELINE)
GRADE_TRACE_TEST = $(GRADE_TRACE)/test

$(GRADE_TRACE)/.traced: $(GRADE_RTL)/.patched $(ECO_TRACE_INPUTS)
	tb/trace/trace_compare.sh --rtl $(GRADE_RTL) --build $(GRADE_TRACE) --trace-only $(ECO_STIMULI)
	touch $@

.PHONY: grade-model-compare test-grade-trace-compare grade-trace-diff
grade-model-compare: $(GRADE_TRACE)/.traced
	for stimulus in $(basename $(notdir $(ECO_STIMULI))); do \
	  $(PYTHON) model/compare_trace.py --rule eco --pipeline $(GRADE_PIPELINE) $(GRADE_TRACE)/$$stimulus.trace || exit 1; \
	done

# Show that the comparison fails on one changed map word
# The copy of the trace adds or takes 1 from the first map update that is
# not 0, as a wrong weight would.
test-grade-trace-compare: $(GRADE_TRACE)/.traced
	rm -rf $(GRADE_TRACE_TEST)
	mkdir -p $(GRADE_TRACE_TEST)
	awk 'BEGIN { digits = "0123456789abcdef" } \
	  !done && $$1 == "W" && $$3 ~ /^bank/ && $$5 != "00000000" { \
	    last = index(digits, substr($$5, 8, 1)) - 1; \
	    $$5 = substr($$5, 1, 7) substr(digits, (last % 2 ? last - 1 : last + 1) + 1, 1); done = 1 } \
	  { print }' $(GRADE_TRACE)/conflicts.trace > $(GRADE_TRACE_TEST)/changed_word.trace
	diff $(GRADE_TRACE)/conflicts.trace $(GRADE_TRACE_TEST)/changed_word.trace > $(GRADE_TRACE_TEST)/changed_word.diff; \
	  cat $(GRADE_TRACE_TEST)/changed_word.diff; \
	  [ $$(grep -c '^[<>] W [0-9]* bank' $(GRADE_TRACE_TEST)/changed_word.diff) -eq 2 ] \
	  && [ $$(grep -c '^[<>]' $(GRADE_TRACE_TEST)/changed_word.diff) -eq 2 ] \
	  || { echo "the copy does not differ from the trace in exactly one map word"; exit 1; }
	$(call compare_must_fail,$(GRADE_TRACE_TEST)/changed_word.trace,$(GRADE_TRACE_TEST)/compare.log,--rule eco --pipeline $(GRADE_PIPELINE),the comparison at the grade's latency did not fail on a changed map word)
	grep -q ' bank_write: ' $(GRADE_TRACE_TEST)/compare.log \
	  || { echo "the comparison at the grade's latency did not fail on the changed map word"; exit 1; }
	@echo "the comparison at the grade's latency failed on a changed map word, as it must"

# Where the grade's traces part from the ECO's
# Every kind of event is paired in order between the two traces and its moves
# in cycles are listed, then the map, the readout stream and the counts of
# both. The target fails only where the model disagrees with either trace,
# because a source with gaps can pair its events otherwise in the grade.
grade-trace-diff: $(ECO_TRACE)/eco/.traced $(GRADE_TRACE)/.traced
	status=0; \
	for stimulus in $(basename $(notdir $(ECO_STIMULI))); do \
	  $(PYTHON) tb/trace/trace_diff.py --first-rule eco --second-rule eco --second-pipeline $(GRADE_PIPELINE) --moves \
	    $(ECO_TRACE)/eco/$$stimulus.trace $(GRADE_TRACE)/$$stimulus.trace \
	    > $(GRADE_TRACE)/$$stimulus.diff.txt || status=1; \
	  cat $(GRADE_TRACE)/$$stimulus.diff.txt; \
	done; \
	exit $$status

# Hand-off views and own checks of the grade
# Each runs the base's target in the grade's recursive make, on the grade's
# layout and constraints.
GRADE_VIEWS = $(GRADE_FLOW)/views/base

.PHONY: handoff-grade views-check-grade clock-report-grade check-topmetal2-grade check-floorplan-grade \
	xcheck-grade equiv-grade scan-shift-grade timing-budget-grade
handoff-grade: $(GRADE_INPUTS)
	$(GRADE_MAKE) views-base
	rm -rf $(GRADE_VIEWS)/rtl
	mkdir -p $(GRADE_VIEWS)/rtl
	cp $(GRADE_RTL)/*.v $(GRADE_VIEWS)/rtl/

views-check-grade: handoff-grade
	$(GRADE_MAKE) views-check-base

# The lead ranges are the grade's (specification, SRAM clock lead at 7.5 ns).
# Its plan set no limit on the register and gate clock-pin slew, which is
# reported only.
clock-report-grade: handoff-grade
	$(GRADE_MAKE) clock-report CLOCK_LEAD_SLOW="0.63 2.45" CLOCK_LEAD_FAST="0.14 2.03" CLOCK_TREE_SLEW_LIMIT=none

check-topmetal2-grade check-floorplan-grade: %-grade: $(GRADE_INPUTS)
	$(GRADE_MAKE) $*

xcheck-grade: $(GRADE_INPUTS)
	$(GRADE_MAKE) xcheck DFT_BUILD=$(CURDIR)/build/dft_grade

equiv-grade: $(GRADE_INPUTS)
	$(GRADE_MAKE) equiv EQUIV_ODB=$(CURDIR)/$(GRADE_RESULTS)/6_final.odb

scan-shift-grade: $(GRADE_INPUTS)
	$(GRADE_MAKE) scan-shift SCAN_ODB=$(CURDIR)/$(GRADE_RESULTS)/6_final.odb DFT_BUILD=$(CURDIR)/build/dft_grade

timing-budget-grade:
	$(MAKE) --no-print-directory timing-budget SIGNOFF_RUN=build/signoff/nemours_rbn_133 CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS)

# Sign-off of the grade, after its views and the project's own checks
.PHONY: signoff-grade
signoff-grade: handoff-grade views-check-grade check-grade-outline test-check-outline clock-report-grade \
	check-topmetal2-grade check-floorplan-grade xcheck-grade equiv-grade scan-shift-grade \
	grade-model-compare test-grade-trace-compare grade-design-json
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory timing-budget-grade

# Lower-power revision
# The revision's RTL is the ECO's RTL with lp/power.patch applied to a copy,
# and its bench is the ECO's. Its constraints are the shared ones at 115 MHz.
LP_CONFIG = signoff/nemours_rbn_lp.toml
LP_DIR    = build/lp
LP_PATCH  = lp/power.patch
LP_RTL    = $(LP_DIR)/rtl
LP_STAGE  = $(LP_DIR)/stage

$(LP_DIR)/keys/rtl.key: FORCE
	+$(call content_key,$(LP_PATCH),)

# Patch a copy of an RTL folder in a staging folder and move over only the
# files whose text changed, so that a copy with the same text keeps its date.
# $(1) is the source folder, $(2) the patch, $(3) the staging folder and $(4)
# the copy.
define patch_rtl
	rm -rf $(3)
	mkdir -p $(3)/rtl $(4)
	cp $(1)/*.v $(3)/rtl/
	patch -s -p1 -d $(3) < $(2)
	for file in $(3)/rtl/*; do \
	  cmp -s $$file $(4)/$${file##*/} || cp $$file $(4)/; \
	done
	touch $(4)/.patched
endef

$(LP_RTL)/.patched: $(ECO_RTL)/.patched $(LP_DIR)/keys/rtl.key
	$(call patch_rtl,$(ECO_RTL),$(LP_PATCH),$(LP_STAGE),$(LP_RTL))

$(LP_DIR)/design.json: $(LP_RTL)/.patched $(ECO_DIR)/design.json grade/design_json.py
	$(PYTHON) grade/design_json.py $(ECO_DIR)/design.json $(LP_RTL) $@

.PHONY: lp-rtl lp-bench lp-bench-mutants
lp-rtl: $(LP_DIR)/design.json

lp-bench: lp-rtl
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/lp_bench

lp-bench-mutants: lp-rtl
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/lp_mutants

# Per-cycle traces of the revision
# Both stimuli are traced on the revision's RTL and must equal the ECO's
# traces byte for byte; the model comparison follows the ECO's rule.
LP_TRACE      = $(LP_DIR)/trace
LP_TRACE_TEST = $(LP_TRACE)/test

$(LP_TRACE)/.traced: $(LP_RTL)/.patched $(ECO_TRACE)/keys/eco.key
	tb/trace/trace_compare.sh --rtl $(LP_RTL) --build $(LP_TRACE) --trace-only $(ECO_STIMULI)
	touch $@

.PHONY: lp-trace-compare test-lp-trace-compare lp-model-compare
lp-trace-compare: $(LP_TRACE)/.traced $(ECO_TRACE)/eco/.traced
	for stimulus in $(basename $(notdir $(ECO_STIMULI))); do \
	  cmp $(ECO_TRACE)/eco/$$stimulus.trace $(LP_TRACE)/$$stimulus.trace \
	  || { $(PYTHON) tb/trace/trace_diff.py $(ECO_TRACE)/eco/$$stimulus.trace $(LP_TRACE)/$$stimulus.trace | head -40; exit 1; }; \
	  echo "$$stimulus: the revision's trace equals the ECO's, $$(grep -c '^C ' $(LP_TRACE)/$$stimulus.trace) cycles"; \
	done

# Copy a sustained trace with one changed line into a test folder
# The copy drops evt0_ready for one cycle in which it was high. $(1) is the
# trace's folder and $(2) the test folder.
define trace_one_line_changed
	rm -rf $(2)
	mkdir -p $(2)
	awk '!done && $$1 == "C" && $$7 == "1" { $$7 = "0"; done = 1 } { print }' \
	  $(1)/sustained.trace > $(2)/sustained.trace
	[ $$(diff $(1)/sustained.trace $(2)/sustained.trace | grep -c '^[<>]') -eq 2 ] \
	  || { echo "the copy does not differ from the trace in exactly one line"; exit 1; }
endef

# Show that the comparison fails on a trace with one changed line
test-lp-trace-compare: $(LP_TRACE)/.traced $(ECO_TRACE)/eco/.traced
	$(call trace_one_line_changed,$(LP_TRACE),$(LP_TRACE_TEST))
	if cmp $(ECO_TRACE)/eco/sustained.trace $(LP_TRACE_TEST)/sustained.trace; then \
	  echo "the comparison passed a trace with one changed line"; exit 1; fi
	@echo "the comparison with the ECO's trace failed on one changed line, as it must"

lp-model-compare: $(LP_TRACE)/.traced
	for stimulus in $(basename $(notdir $(ECO_STIMULI))); do \
	  $(PYTHON) model/compare_trace.py --rule eco $(LP_TRACE)/$$stimulus.trace || exit 1; \
	done

# Layout of the revision
# A recursive make runs the base's flow on the revision's RTL with the shared
# constraints, the base's synthesized area for the outline, the base's pin
# places and the revision's own clock tree settings.
LP_FLOW        = $(LP_DIR)/flow
LP_RESULTS     = $(LP_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
LP_RTL_FILES   = $(addprefix $(LP_RTL)/,$(notdir $(RTL_FILES)))
LP_SETTINGS   ?= PIN_PLACES=$(FLOW_RESULTS)/3_2_place_iop.tcl CTS_ROOT_BUFFER=sg13g2_buf_8 CTS_LOAD_RATIO=1.0 \
	CTS_MAX_SINK_SLEW=0.12
LP_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_BUILD=$(CURDIR)/$(LP_FLOW) \
	RTL_FILES="$(abspath $(LP_RTL_FILES))" SYNTH_AREA=$(SYNTH_DIR)/area.txt $(LP_SETTINGS)
LP_INPUTS = $(LP_RTL)/.patched $(SYNTH_NETLIST) $(FLOW_RESULTS)/3_place.odb

.PHONY: lp-synth lp-place lp-cts lp-grt lp-final
lp-synth lp-place lp-cts lp-grt lp-final: lp-%: $(LP_INPUTS)
	$(LP_MAKE) $*

$(LP_RESULTS)/6_final.def: $(LP_INPUTS)
	$(LP_MAKE) final

# Hold the revision to the base's place in the chip floorplan
.PHONY: check-lp-outline
check-lp-outline: $(LP_RESULTS)/6_final.def $(FLOW_RESULTS)/3_place.def
	$(PYTHON) flow/check_outline.py $(FLOW_RESULTS)/3_place.def $(LP_RESULTS)/6_final.def

# Hand-off views and own checks of the revision
# Each runs the base's target in the revision's recursive make.
LP_VIEWS = $(LP_FLOW)/views/base

$(eval $(call CONFIG_WRAPPERS,lp,LP,nemours_rbn_lp,$(LP_RTL)))

# Sign-off of the revision, after its views and the project's own checks
.PHONY: signoff-lp
signoff-lp: handoff-lp views-check-lp check-lp-outline clock-report-lp check-topmetal2-lp check-floorplan-lp \
	xcheck-lp equiv-lp scan-shift-lp lp-trace-compare test-lp-trace-compare lp-model-compare lp-rtl \
	lp-ctrl-gates-proof lp-rtl-equiv
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory timing-budget-lp
	$(MAKE) --no-print-directory power-report test-power-report POWER_NAME=nemours_rbn_lp

# Power breakdown of a sign-off run
# By group, unit and cell, the flops' clocked and loaded shares, and the
# clock tree by level, cell and part. Set POWER_NAME to read another run.
POWER_NAME ?= nemours_rbn_eco
POWER_RUN  ?= $(SIGNOFF_OUT)/$(POWER_NAME)
POWER_DIR   = build/power
POWER_TEST  = $(POWER_DIR)/test_$(POWER_NAME)

.PHONY: power-report test-power-report
power-report:
	mkdir -p $(POWER_DIR)
	$(PYTHON) flow/power_report.py $(POWER_RUN) --output $(POWER_DIR)/$(POWER_NAME).txt

# Show that the breakdown fails on a missing activity file and on a
# truncated per-instance table
test-power-report:
	rm -rf $(POWER_TEST)
	mkdir -p $(POWER_TEST)/power $(POWER_TEST)/activity $(POWER_TEST)/layout
	cp $(POWER_RUN)/report.json $(POWER_TEST)/
	cp $(POWER_RUN)/power/power.tcl $(POWER_RUN)/power/*.lib $(POWER_RUN)/power/instances.tsv $(POWER_TEST)/power/
	cp $(POWER_RUN)/layout/final.v $(POWER_RUN)/layout/final.def $(POWER_TEST)/layout/
	if $(PYTHON) flow/power_report.py $(POWER_TEST) > $(POWER_TEST)/missing.log; then \
	  cat $(POWER_TEST)/missing.log; echo "breakdown passed a run without its activity file"; exit 1; fi
	grep "^FAIL" $(POWER_TEST)/missing.log
	grep -q "^FAIL missing file .*/activity/activity.tcl" $(POWER_TEST)/missing.log
	cp $(POWER_RUN)/activity/activity.tcl $(POWER_TEST)/activity/
	$(PYTHON) tests/cases/truncate_power.py $(POWER_RUN)/power/instances.tsv $(POWER_TEST)/power/instances.tsv
	if $(PYTHON) flow/power_report.py $(POWER_TEST) > $(POWER_TEST)/short.log; then \
	  cat $(POWER_TEST)/short.log; echo "breakdown passed a truncated instances.tsv"; exit 1; fi
	grep "^FAIL" $(POWER_TEST)/short.log
	grep -q "^FAIL instance .* has no power row" $(POWER_TEST)/short.log
	@echo "breakdown failed on a missing activity file and a truncated instances.tsv, as it must"

# Register file gates against the control phase
# The revision's register file groups pass only ctrl_clk edges, and divider
# is low at the clk edge after each of them, so their enables may take two
# clk periods from ctrl_clk (constraints, register file gates). The proof
# runs on the revision's clock and reset unit, and a copy whose settings gate
# lacks divider must fail it.
LP_FORMAL = $(LP_DIR)/formal

define ctrl_gates_proof
	rm -rf $(LP_FORMAL)/$(1)
	mkdir -p $(LP_FORMAL)/$(1)
	cp tests/formal/ctrl_gates.sv tests/formal/ctrl_gates.sby $(LP_RTL)/rbn_reset_sync.v $(LP_FORMAL)/$(1)/
	cp $(2) $(LP_FORMAL)/$(1)/rbn_clock_reset.v
	cd $(LP_FORMAL)/$(1) && { sby -f ctrl_gates.sby > sby.log 2>&1; echo $$? > status; }
	tail -n 3 $(LP_FORMAL)/$(1)/sby.log
endef

.PHONY: lp-ctrl-gates-proof test-lp-ctrl-gates-proof
lp-ctrl-gates-proof: $(LP_RTL)/.patched
	$(call ctrl_gates_proof,prove,$(LP_RTL)/rbn_clock_reset.v)
	grep -q "DONE (PASS" $(LP_FORMAL)/prove/sby.log && [ "$$(cat $(LP_FORMAL)/prove/status)" = 0 ] \
	  || { echo "the register file gates were not proved to pass only ctrl_clk edges"; exit 1; }

test-lp-ctrl-gates-proof: $(LP_RTL)/.patched
	mkdir -p $(LP_FORMAL)
	sed 's/\.enable(divider & settings_write)/.enable(settings_write)/' $(LP_RTL)/rbn_clock_reset.v > $(LP_FORMAL)/no_divider.v
	! cmp -s $(LP_RTL)/rbn_clock_reset.v $(LP_FORMAL)/no_divider.v || { echo "the copy is not changed"; exit 1; }
	$(call ctrl_gates_proof,no_divider,$(LP_FORMAL)/no_divider.v)
	grep -q "DONE (FAIL" $(LP_FORMAL)/no_divider/sby.log \
	  || { echo "the proof did not fail on a settings gate without divider"; exit 1; }
	@echo "the proof failed on a settings gate without divider, as it must"

# The revision's RTL against the ECO's, clock gates read as enables
# Each changed unit is proved register by register from reset, and a copy
# whose lane gate lacks the push term must fail the lane.
LP_EQUIV = $(LP_DIR)/equiv_rtl

.PHONY: lp-rtl-equiv test-lp-rtl-equiv
lp-rtl-equiv: $(LP_RTL)/.patched
	tests/formal/gated_equiv.sh $(ECO_RTL) $(LP_RTL) $(LP_EQUIV)

test-lp-rtl-equiv: $(LP_RTL)/.patched
	rm -rf $(LP_EQUIV)/test
	mkdir -p $(LP_EQUIV)/test/rtl
	cp $(LP_RTL)/*.v $(LP_EQUIV)/test/rtl/
	sed -i 's/assign unit_enable = accepted | busy | ready_change;/assign unit_enable = busy | ready_change;/' \
	  $(LP_EQUIV)/test/rtl/rbn_lane.v
	! cmp -s $(LP_RTL)/rbn_lane.v $(LP_EQUIV)/test/rtl/rbn_lane.v || { echo "the copy is not changed"; exit 1; }
	if tests/formal/gated_equiv.sh $(ECO_RTL) $(LP_EQUIV)/test/rtl $(LP_EQUIV)/test/work lane \
	  > $(LP_EQUIV)/test/lane.log; then \
	  cat $(LP_EQUIV)/test/lane.log; echo "the check passed a lane gate without its push term"; exit 1; fi
	grep -E "^(PASS|FAIL|UNDECIDED) lane" $(LP_EQUIV)/test/lane.log
	grep -q "^FAIL lane: the revision differs" $(LP_EQUIV)/test/lane.log
	@echo "the check failed on a lane gate without its push term, as it must"

# Bank forwarding across runs
# A run's last update to a bank word leaves its address and sum in the
# delayed copies. After READOUT or CLEAR the word is 0, so the next run's
# first update to it must not take the old sum. rerun.stim has three runs
# whose first and last updates meet on one word in every bank. The model
# comparison must pass on the revision's RTL and fail on a copy whose oldest
# forward compare ignores delayed1_valid, a mutant that the testbench misses.
FORWARD_TEST   = $(LP_DIR)/forward_test
FORWARD_MATCH  = assign match_delayed2 = delayed1_valid & (stage1_address == delayed1_address);
FORWARD_BROKEN = assign match_delayed2 = (stage1_address == delayed1_address);

.PHONY: test-bank-forward
test-bank-forward: $(LP_RTL)/.patched tests/cases/rerun.stim
	@echo "tracing rerun.stim on $(LP_RTL)"
	tb/trace/trace_compare.sh --rtl $(LP_RTL) --build $(FORWARD_TEST)/lp --trace-only tests/cases/rerun.stim
	$(PYTHON) model/compare_trace.py --rule eco --limit 4 $(FORWARD_TEST)/lp/rerun.trace
	@echo "copying $(LP_RTL) to $(FORWARD_TEST)/rtl without delayed1_valid in match_delayed2"
	rm -rf $(FORWARD_TEST)/rtl
	mkdir -p $(FORWARD_TEST)/rtl
	cp $(LP_RTL)/*.v $(FORWARD_TEST)/rtl/
	sed -i 's/$(FORWARD_MATCH)/$(FORWARD_BROKEN)/' $(FORWARD_TEST)/rtl/rbn_bank.v
	grep -qF '$(FORWARD_BROKEN)' $(FORWARD_TEST)/rtl/rbn_bank.v \
	  || { echo "FAIL: no match_delayed2 line to change in rbn_bank.v"; exit 1; }
	tb/trace/trace_compare.sh --rtl $(FORWARD_TEST)/rtl --build $(FORWARD_TEST)/mutant --trace-only tests/cases/rerun.stim
	@echo "comparing the mutant's trace, which must fail"
	$(call compare_must_fail,$(FORWARD_TEST)/mutant/rerun.trace,$(FORWARD_TEST)/mutant/compare.log,--rule eco,FAIL: the comparison did not fail on the mutant)
	@echo "PASS: rerun.stim passes on $(LP_RTL) and fails on the mutant"

# Compact derivative at 115 MHz
# The lower-power revision's RTL in an outline of its own: the pixel tables
# turned and stood on the west edge, the core set on the grid for a die
# under 3,700,000 um2, the base's pin order on each edge, port buffers of
# drive 4 for the long event inputs over the tables, and the lower-power
# revision's clock tree settings (specification, Compact derivative).
COMPACT_CONFIG   = signoff/nemours_rbn_compact.toml
COMPACT_DIR      = build/compact
COMPACT_FLOW     = $(COMPACT_DIR)/flow
COMPACT_RESULTS  = $(COMPACT_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
COMPACT_SETTINGS ?= CORE_DIMENSIONS="2174.40 1663.20" TABLE_PLACE=west COLUMN_GAP=91.63 BANK_CHANNEL=160.0 \
	MACRO_PLACE_HALO="0 0" \
	PIN_ORDER=$(FLOW_RESULTS)/3_2_place_iop.tcl PORT_BUFFER=sg13g2_buf_4 \
	CTS_ROOT_BUFFER=sg13g2_buf_8 CTS_LOAD_RATIO=1.0 CTS_MAX_SINK_SLEW=0.12 CTS_GATE_REACH=400
COMPACT_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_BUILD=$(CURDIR)/$(COMPACT_FLOW) \
	RTL_FILES="$(abspath $(LP_RTL_FILES))" $(COMPACT_SETTINGS)
COMPACT_INPUTS = $(LP_RTL)/.patched $(FLOW_RESULTS)/3_place.odb

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-final
compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-final: compact-%: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) $*

$(COMPACT_RESULTS)/6_final.def: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) final

# Hold the derivative to its outline
# The base's placed layout holds the pin order of every edge. The check
# reads the derivative's placed layout, or its final one once it exists.
COMPACT_OUTLINE_DEF = $(if $(wildcard $(COMPACT_RESULTS)/6_final.def),$(COMPACT_RESULTS)/6_final.def,$(COMPACT_RESULTS)/3_place.def)
COMPACT_OUTLINE_TEST = $(COMPACT_DIR)/outline_test

.PHONY: check-compact-outline test-check-compact-outline
check-compact-outline: $(FLOW_RESULTS)/3_place.def
	$(COMPACT_MAKE) $(abspath $(COMPACT_RESULTS))/3_place.def
	$(PYTHON) flow/check_compact_outline.py $(FLOW_RESULTS)/3_place.def $(COMPACT_OUTLINE_DEF)

# Show that the check fails on two event pins that trade places and on a
# table turned to face west
test-check-compact-outline: check-compact-outline
	rm -rf $(COMPACT_OUTLINE_TEST)
	mkdir -p $(COMPACT_OUTLINE_TEST)
	$(PYTHON) tests/cases/swap_pins.py $(COMPACT_OUTLINE_DEF) $(COMPACT_OUTLINE_TEST)/swapped.def evt0_valid evt1_valid
	if $(PYTHON) flow/check_compact_outline.py $(FLOW_RESULTS)/3_place.def $(COMPACT_OUTLINE_TEST)/swapped.def \
	  > $(COMPACT_OUTLINE_TEST)/swapped.log; then \
	  cat $(COMPACT_OUTLINE_TEST)/swapped.log; echo "check passed two pins that traded places"; exit 1; fi
	grep "^FAIL" $(COMPACT_OUTLINE_TEST)/swapped.log
	grep -q "^FAIL pins and their order on the west edge" $(COMPACT_OUTLINE_TEST)/swapped.log
	$(PYTHON) tests/cases/turn_table.py $(COMPACT_OUTLINE_DEF) $(COMPACT_OUTLINE_TEST)/turned.def
	if $(PYTHON) flow/check_compact_outline.py $(FLOW_RESULTS)/3_place.def $(COMPACT_OUTLINE_TEST)/turned.def \
	  > $(COMPACT_OUTLINE_TEST)/turned.log; then \
	  cat $(COMPACT_OUTLINE_TEST)/turned.log; echo "check passed a table turned to face west"; exit 1; fi
	grep "^FAIL" $(COMPACT_OUTLINE_TEST)/turned.log
	grep -q "^FAIL SRAM places and orientations" $(COMPACT_OUTLINE_TEST)/turned.log
	if [ -f $(COMPACT_RESULTS)/6_final.def ]; then \
	  $(PYTHON) tests/cases/wire_in_keepout.py $(COMPACT_RESULTS)/6_final.def $(COMPACT_OUTLINE_TEST)/wired.def || exit 1; \
	  if $(PYTHON) flow/check_compact_outline.py $(FLOW_RESULTS)/3_place.def $(COMPACT_OUTLINE_TEST)/wired.def \
	    > $(COMPACT_OUTLINE_TEST)/wired.log; then \
	    cat $(COMPACT_OUTLINE_TEST)/wired.log; echo "check passed a wire in the keep-out"; exit 1; fi; \
	  grep "^FAIL" $(COMPACT_OUTLINE_TEST)/wired.log; \
	  grep -q "^FAIL keep-out holds none of the" $(COMPACT_OUTLINE_TEST)/wired.log || exit 1; \
	  echo "check failed on a wire in the keep-out of the routed layout, as it must"; fi
	@echo "check failed on two pins that traded places and on a table turned to face west, as it must"

# Show that the floorplan check fails on a turned table that the grid does
# not reach
.PHONY: test-check-floorplan-compact
test-check-floorplan-compact: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) test-check-floorplan-supply

# Placed density by zone of a derivative (ZONE_STAGE: 3_place or 6_final)
# $(1) is the derivative's build folder, $(2) its results and $(3) its SRAMs.
ZONE_STAGE ?= 3_place
define zone_report
	mkdir -p $(1)/zones
	TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(foreach macro,$(3),$(SRAM_DIR)/lef/$(macro).lef)" ZONE_DEF=$(2)/$(ZONE_STAGE).def \
	  $(OPENROAD) -exit -no_init flow/zone_report.tcl > $(1)/zones/$(ZONE_STAGE).log 2>&1 \
	  || { tail -5 $(1)/zones/$(ZONE_STAGE).log; exit 1; }
	sed -n '/^zone /,$$p' $(1)/zones/$(ZONE_STAGE).log
endef

.PHONY: zone-report-compact
zone-report-compact:
	$(call zone_report,$(COMPACT_DIR),$(COMPACT_RESULTS),$(SRAM_MACROS))

.PHONY: zone-report-lp
zone-report-lp:
	$(call zone_report,$(LP_DIR),$(LP_RESULTS),$(SRAM_MACROS))

# Hand-off views and own checks of the derivative
# Each runs the base's target in the derivative's recursive make. The
# derivative's RTL is the lower-power revision's copy itself, so that
# revision's trace comparison with the ECO's, its model comparison and its
# register file gate proof are the derivative's.
COMPACT_VIEWS = $(COMPACT_FLOW)/views/base

$(eval $(call CONFIG_WRAPPERS,compact,COMPACT,nemours_rbn_compact,$(LP_RTL)))

.PHONY: feed-points-check-compact
# The feed points follow the derivative's TopMetal1 straps
feed-points-check-compact: $(COMPACT_RESULTS)/6_final.def
	$(call check_feed_points,$<,build/signoff/feed_points_compact.toml,signoff/nemours_rbn_compact.power.toml)

# The derivative's traces are the lower-power revision's: this reads them,
# and the ECO's, without writing to either folder, so that it may run beside
# the revision's sign-off
.PHONY: compact-trace-compare
compact-trace-compare: $(LP_TRACE)/.traced $(ECO_TRACE)/eco/.traced
	for stimulus in $(notdir $(basename $(ECO_STIMULI))); do \
	  cmp $(ECO_TRACE)/eco/$$stimulus.trace $(LP_TRACE)/$$stimulus.trace || exit 1; \
	  echo "$$stimulus: the derivative's trace (its RTL is the lower-power revision's) equals the ECO's, $$(grep -c '^C ' $(LP_TRACE)/$$stimulus.trace) cycles"; \
	done

# Sign-off of the derivative, after its views and the project's own checks
.PHONY: signoff-compact
signoff-compact: handoff-compact views-check-compact feed-points-check-compact check-compact-outline \
	test-check-compact-outline clock-report-compact check-topmetal2-compact check-floorplan-compact \
	test-check-floorplan-compact xcheck-compact equiv-compact scan-shift-compact compact-trace-compare
	$(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory timing-budget-compact
	$(MAKE) --no-print-directory power-report POWER_NAME=nemours_rbn_compact

# 1024-pixel derivative at 115 MHz
# The lower-power revision's function with a 10-bit pixel number and a
# 1024x64 pixel table in each lane, in the base's place on the chip with a
# changed west edge (specification, 1024-pixel derivative). Its RTL is the
# lower-power revision's copy with px1024/rtl.patch applied to a copy of its
# own.
PX_CONFIG = signoff/nemours_rbn_1024.toml
PX_DIR    = build/px1024
PX_PATCH  = px1024/rtl.patch
PX_RTL    = $(PX_DIR)/rtl
PX_STAGE  = $(PX_DIR)/stage

$(PX_DIR)/keys/rtl.key: FORCE
	+$(call content_key,$(PX_PATCH),)

$(PX_RTL)/.patched: $(LP_RTL)/.patched $(PX_DIR)/keys/rtl.key
	$(call patch_rtl,$(LP_RTL),$(PX_PATCH),$(PX_STAGE),$(PX_RTL))

# Layout of the derivative
# A recursive make runs the base's flow on the derivative's RTL with the
# 1024x64 tables, in the base's core, with the base's pin places and the
# stated moves on the west edge: lane 1's group moved north past the taller
# table (346 tracks), and each tenth pixel pin after the ninth. The tables'
# clock branch leads by more than the banks' (specification, 1024-pixel
# derivative).
PX_FLOW        = $(PX_DIR)/flow
PX_RESULTS     = $(PX_FLOW)/results/ihp-sg13g2/$(DESIGN_NAME)/base
PX_RTL_FILES   = $(addprefix $(PX_RTL)/,$(notdir $(RTL_FILES)))
PX_SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
PX_MACROS      = SRAM_MACROS="$(PX_SRAM_MACROS)"
PX_SETTINGS   ?= $(PX_MACROS) SYNTH_KEEP_FORM=u_clock_reset CORE_DIMENSIONS="2287.68 1761.48" PLANNED_UTILIZATION=57.4 \
	PIN_PLACES=$(FLOW_RESULTS)/3_2_place_iop.tcl PIN_SHIFT="evt1_* 145.32" \
	PIN_INSERT="evt0_pixel[9] evt0_pixel[8] evt1_pixel[9] evt1_pixel[8]" \
	CAP_MARGIN=20 PLACE_DENSITY=0.80 CTS_ROOT_BUFFER=sg13g2_buf_8 CTS_LOAD_RATIO=1.0 CTS_MAX_SINK_SLEW=0.12 CTS_GATE_REACH=400 \
	CTS_GATE_SPAN=1000 SRAM_CLOCK_LEAD=0.9 CLOCK_TABLE_LEAD_SLOW="0.54 3.32" CLOCK_TABLE_LEAD_FAST="0.26 2.60"
PX_TRIAL ?=
PX_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_BUILD=$(CURDIR)/$(PX_FLOW) \
	RTL_FILES="$(abspath $(PX_RTL_FILES))" $(PX_SETTINGS) $(PX_TRIAL)
PX_INPUTS = $(PX_RTL)/.patched $(FLOW_RESULTS)/3_place.odb

.PHONY: px1024-synth px1024-floorplan px1024-place px1024-place-timing px1024-cts px1024-grt px1024-route px1024-final
px1024-synth px1024-floorplan px1024-place px1024-place-timing px1024-cts px1024-grt px1024-route px1024-final: px1024-%: $(PX_INPUTS)
	$(PX_MAKE) $*

$(PX_RESULTS)/6_final.def: $(PX_INPUTS)
	$(PX_MAKE) final

include px1024/bench.mk

# Hand-off views and own checks of the derivative
# Each runs the base's target in the derivative's recursive make.
PX_VIEWS = $(PX_FLOW)/views/base

$(eval $(call CONFIG_WRAPPERS,px1024,PX,nemours_rbn_1024,$(PX_RTL)))

.PHONY: zone-report-px1024
zone-report-px1024:
	$(call zone_report,$(PX_DIR),$(PX_RESULTS),$(PX_SRAM_MACROS))

# Spare cells and their distance to each unit, one report a configuration
SPARE_DIR     = build/spares
SPARE_LAYOUTS = base:$(FLOW_RESULTS) eco:$(ECO_RESULTS) grade:$(GRADE_RESULTS) lp:$(LP_RESULTS) \
	compact:$(COMPACT_RESULTS) px1024:$(PX_RESULTS)
SPARE_REPORT  = $(PYTHON) flow/spare_report.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: spare-report test-spare-report
spare-report:
	mkdir -p $(SPARE_DIR)
	for layout in $(SPARE_LAYOUTS); do \
	  $(SPARE_REPORT) $${layout#*:}/6_final.def $(SPARE_DIR)/$${layout%%:*}.txt || exit 1; done

# Show that the report fails on the base's layout without its spare cells
test-spare-report:
	mkdir -p $(SPARE_DIR)/test
	sed '/^END COMPONENTS/q' $(FLOW_RESULTS)/6_final.def | grep -v '^ *- spare_' > $(SPARE_DIR)/test/no_spares.def
	if $(SPARE_REPORT) $(SPARE_DIR)/test/no_spares.def $(SPARE_DIR)/test/no_spares.txt > $(SPARE_DIR)/test/no_spares.log 2>&1; then \
	  cat $(SPARE_DIR)/test/no_spares.log; echo "report passed a layout without spare cells"; exit 1; fi
	grep "^FAIL" $(SPARE_DIR)/test/no_spares.log
	grep -q "^FAIL .*: no spare cell" $(SPARE_DIR)/test/no_spares.log
	@echo "report failed on a layout without spare cells, as it must"

# Hold the derivative to the base's place on the chip
# The base's placed layout holds every pin place. The check reads the
# derivative's placed layout, or its final one once it exists.
PX_OUTLINE_DEF  = $(if $(wildcard $(PX_RESULTS)/6_final.def),$(PX_RESULTS)/6_final.def,$(PX_RESULTS)/3_place.def)
PX_OUTLINE_TEST = $(PX_DIR)/outline_test

.PHONY: check-px1024-outline test-check-px1024-outline
check-px1024-outline: $(FLOW_RESULTS)/3_place.def
	$(PX_MAKE) $(abspath $(PX_RESULTS))/3_place.def
	$(PYTHON) flow/check_px1024_outline.py $(FLOW_RESULTS)/3_place.def $(PX_OUTLINE_DEF)

# Show that the check fails on two event pins that trade places, on lane 0's
# table left at the base's place, on lane 1's pins left at the base's places,
# and on the routed layout on a wire in the keep-out and a signal wire on
# TopMetal1
test-check-px1024-outline: check-px1024-outline
	rm -rf $(PX_OUTLINE_TEST)
	mkdir -p $(PX_OUTLINE_TEST)
	$(PYTHON) tests/cases/swap_pins.py $(PX_OUTLINE_DEF) $(PX_OUTLINE_TEST)/swapped.def evt0_valid evt1_valid
	if $(PYTHON) flow/check_px1024_outline.py $(FLOW_RESULTS)/3_place.def $(PX_OUTLINE_TEST)/swapped.def \
	  > $(PX_OUTLINE_TEST)/swapped.log; then \
	  cat $(PX_OUTLINE_TEST)/swapped.log; echo "check passed two pins that traded places"; exit 1; fi
	grep "^FAIL" $(PX_OUTLINE_TEST)/swapped.log
	grep -q "^FAIL west: .* in the base's order" $(PX_OUTLINE_TEST)/swapped.log
	$(PYTHON) tests/cases/move_component.py $(PX_OUTLINE_DEF) $(PX_OUTLINE_TEST)/table.def \
	  u_lane0.u_table.u_macro 9.60 1580.04
	if $(PYTHON) flow/check_px1024_outline.py $(FLOW_RESULTS)/3_place.def $(PX_OUTLINE_TEST)/table.def \
	  > $(PX_OUTLINE_TEST)/table.log; then \
	  cat $(PX_OUTLINE_TEST)/table.log; echo "check passed lane 0's table at the base's place"; exit 1; fi
	grep "^FAIL" $(PX_OUTLINE_TEST)/table.log
	grep -q "^FAIL lane 0's table" $(PX_OUTLINE_TEST)/table.log
	$(PYTHON) tests/cases/restore_pins.py $(FLOW_RESULTS)/3_place.def $(PX_OUTLINE_DEF) \
	  $(PX_OUTLINE_TEST)/lane1.def 'evt1_*'
	if $(PYTHON) flow/check_px1024_outline.py $(FLOW_RESULTS)/3_place.def $(PX_OUTLINE_TEST)/lane1.def \
	  > $(PX_OUTLINE_TEST)/lane1.log; then \
	  cat $(PX_OUTLINE_TEST)/lane1.log; echo "check passed lane 1's pins at the base's places"; exit 1; fi
	grep "^FAIL" $(PX_OUTLINE_TEST)/lane1.log
	grep -q "^FAIL west: lane 1's" $(PX_OUTLINE_TEST)/lane1.log
	if [ -f $(PX_RESULTS)/6_final.def ]; then \
	  $(PYTHON) tests/cases/wire_in_keepout.py $(PX_RESULTS)/6_final.def $(PX_OUTLINE_TEST)/wired.def || exit 1; \
	  if $(PYTHON) flow/check_px1024_outline.py $(FLOW_RESULTS)/3_place.def $(PX_OUTLINE_TEST)/wired.def \
	    > $(PX_OUTLINE_TEST)/wired.log; then \
	    cat $(PX_OUTLINE_TEST)/wired.log; echo "check passed a wire in the keep-out"; exit 1; fi; \
	  grep "^FAIL" $(PX_OUTLINE_TEST)/wired.log; \
	  grep -q "^FAIL keep-out .* holds none of the" $(PX_OUTLINE_TEST)/wired.log || exit 1; \
	  $(PYTHON) tests/cases/wire_on_topmetal.py $(PX_RESULTS)/6_final.def $(PX_OUTLINE_TEST)/raised.def || exit 1; \
	  if $(PYTHON) flow/check_px1024_outline.py $(FLOW_RESULTS)/3_place.def $(PX_OUTLINE_TEST)/raised.def \
	    > $(PX_OUTLINE_TEST)/raised.log; then \
	    cat $(PX_OUTLINE_TEST)/raised.log; echo "check passed a signal wire on TopMetal1"; exit 1; fi; \
	  grep "^FAIL" $(PX_OUTLINE_TEST)/raised.log; \
	  grep -q "^FAIL .* signal wires and vias on Metal1 to Metal5 only" $(PX_OUTLINE_TEST)/raised.log || exit 1; \
	  echo "check failed on a wire in the keep-out and a signal wire on TopMetal1 of the routed layout, as it must"; fi
	@echo "check failed on two pins that traded places, lane 0's table and lane 1's pins at the base's places, as it must"

# Split the derivative's power between its workload and its layout
# Sign-off's power check runs alone on the final layout with the ECO's
# testbench, whose events keep every pixel below 512 (its 9-bit pixel
# signals leave evtN_pixel[9] at 0).
PX_SPLIT = $(PX_DIR)/split

.PHONY: power-split-px1024
power-split-px1024: $(PX_RESULTS)/6_final.def $(PX_DIR)/design.json $(ECO_DIR)/design.json
	mkdir -p $(PX_SPLIT)
	$(PYTHON) px1024/split_design_json.py $(PX_DIR)/design.json $(ECO_DIR)/design.json $(PX_SPLIT)/design.json
	$(SIGNOFF) run $(PX_CONFIG) -D px=$(PX_SPLIT) -D results=$(PX_RESULTS) --only power --out $(SIGNOFF_OUT)/px1024_split
	$(MAKE) --no-print-directory power-report POWER_NAME=px1024_split

.PHONY: feed-points-check-px1024
# The derivative keeps the base's grid, so its feed points are the base's
feed-points-check-px1024: $(PX_RESULTS)/6_final.def
	$(call check_feed_points,$<,build/signoff/feed_points_px1024.toml,signoff/nemours_rbn.power.toml)

# Sign-off of the derivative, after its views and the project's own checks
.PHONY: signoff-px1024
signoff-px1024: handoff-px1024 views-check-px1024 feed-points-check-px1024 check-px1024-outline \
	test-check-px1024-outline clock-report-px1024 test-clock-report-px1024 check-topmetal2-px1024 check-floorplan-px1024 \
	xcheck-px1024 equiv-px1024 scan-shift-px1024 px1024-trace-compare test-px1024-trace-compare \
	px1024-model-compare test-px1024-model-compare test-px1024-bench
	$(SIGNOFF) run $(PX_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory timing-budget-px1024
	$(MAKE) --no-print-directory power-report POWER_NAME=nemours_rbn_1024

# Show that the derivative's clock report fails on a table lead range that
# the built tables' lead lies below
PX_LOGS = $(PX_FLOW)/logs/ihp-sg13g2/$(DESIGN_NAME)/base

.PHONY: test-clock-report-px1024
test-clock-report-px1024: $(PX_INPUTS)
	if $(PX_MAKE) clock-report CLOCK_TABLE_LEAD_SLOW="1.30 2.82" CLOCK_LOG_TAG=_table_range > /dev/null 2>&1; then \
	  echo "clock report passed a table lead range from 1.30 ns"; exit 1; fi
	grep "FAIL lead\|^Table clock lead" $(PX_LOGS)/clock_6_final_slow_table_range.log
	grep -q "^Table clock lead over the clk mean .* 1.30 to 2.82 *FAIL" $(PX_LOGS)/clock_6_final_slow_table_range.log
	@echo "clock report failed on a table lead range from 1.30 ns, as it must"
