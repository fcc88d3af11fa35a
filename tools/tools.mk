# Tool recipes for nemours_rbn

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
INCLUDER_GOAL := $(.DEFAULT_GOAL)
ROOT_DIR  := $(abspath $(TOOLS_DIR)/..)

comma := ,
empty :=
space := $(empty) $(empty)

# Tools
GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck
POPPY    ?= poppy
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3
export TMPDIR ?= /tmp

# Simulator of the testbench scripts
# SIM_TOOL=verilator builds them in Verilator instead, with the same options.
export SIMULATE := $(TOOLS_DIR)/simulate.sh
export SIM_TOOL ?= poppy
export POPPY

# Check that every tool is installed
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) $(OPENROAD); do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(EQCHECK) --version
	@$(POPPY) --version
	@test -d $(FLOW_HOME)/platforms/ihp-sg13g2 || { echo "missing: $(FLOW_HOME)"; exit 1; }

# Design
DESIGN_NAME  = nemours_rbn
KIN_WIDTH   ?= 14
RTL_FILES   ?= $(sort $(wildcard $(ROOT_DIR)/rtl/*.v))
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Build folders
FLOW_BUILD  ?= $(ROOT_DIR)/build/flow
CONSTRAINTS_DIR ?= $(ROOT_DIR)/constraints
ifeq ($(KIN_WIDTH),14)
SYNTH_DIR   ?= $(FLOW_BUILD)/synth
else
SYNTH_DIR   ?= $(FLOW_BUILD)/synth_kin$(KIN_WIDTH)
endif
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
FLOW_LOGS    = $(FLOW_BUILD)/logs/ihp-sg13g2/$(DESIGN_NAME)/base

# Content keys of the stages (keys.mk), one folder a revision
KEY_ROOT = $(FLOW_BUILD)/keys
KEY_DIR  = $(KEY_ROOT)/$(notdir $(FLOW_RESULTS))

# Synthesis
# Scan twins are kept out so that every flop maps to a plain one that the
# floorplan step can swap. The clock gate is instantiated by the RTL, and the
# other barred cells are the platform's own list.
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_KEY      = $(SYNTH_DIR)/synth.key
SYNTH_KEEP_FORM ?=
SYNTH_SETTINGS = DESIGN_NAME KIN_WIDTH SYNTH_DONT_USE SYNTH_KEEP_FORM PLATFORM_DIR SRAM_DIR SRAM_MACROS NUM_CORES GATESYN
synth_inputs   = $(1) $(CONSTRAINTS_DIR)/func.sdc $(TOOLS_DIR)/synth.tcl

$(SYNTH_KEY): FORCE
	+$(call content_key,$(call synth_inputs,$(RTL_FILES)),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_KEY)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUTPUT=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" RTL_FILES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="KIN_WIDTH=$(KIN_WIDTH)" SYNTH_SDC=$(CONSTRAINTS_DIR)/func.sdc \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_FORM="$(SYNTH_KEEP_FORM)" NUM_CORES=$(NUM_CORES) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(Warning|Note: \[FLOW-040\])" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/area.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout flow
# The netlist and its constraints are handed to the flow as the results of its
# own synthesis step, and make is told not to remake them, which would start
# the flow's own synthesis again.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT_DIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	SYNTH_DIR=$(SYNTH_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_MAKE_EXTRA)

# The flow's own rules compare the dates of our hooks with its results, and a
# checkout leaves every hook newer. Each stage is therefore cleaned before it
# runs, and the flow is told to take the previous stage's results as they are.
flow_from = $(FLOW_MAKE) -o $(FLOW_RESULTS)/$(1).odb -o $(FLOW_RESULTS)/$(1).sdc

# Keys of the layout stages
# Each key holds the key before it, so a change redoes its stage and every
# stage after it. flow/config.mk belongs to the floorplan.
LAYOUT_SETTINGS  = NUM_CORES LAYPNR FLOW_HOME
FLOORPLAN_INPUTS = $(addprefix $(ROOT_DIR)/flow/,config.mk floorplan.tcl scan.tcl pdn.tcl tracks.tcl) \
	$(or $(SYNTH_AREA),$(SYNTH_DIR)/area.txt)
PLACE_INPUTS     = $(addprefix $(ROOT_DIR)/flow/,pins.tcl regions.tcl scan.tcl spares.tcl) $(PIN_PLACES) $(PIN_ORDER)
CTS_INPUTS       = $(addprefix $(ROOT_DIR)/flow/,pre_cts.tcl post_cts.tcl) $(CONSTRAINTS_DIR)/flow.sdc
GRT_INPUTS       = $(ROOT_DIR)/flow/global_route.tcl
ROUTE_INPUTS     = $(ROOT_DIR)/flow/post_route.tcl
CHECK_INPUTS     = $(addprefix $(ROOT_DIR)/flow/,route_check.tcl route_repair.tcl)

$(KEY_DIR)/netlist.key: $(SYNTH_KEY) FORCE
	+$(call content_key,$<,)

$(KEY_DIR)/floorplan.key: $(KEY_DIR)/netlist.key FORCE
	+$(call content_key,$< $(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS) COLUMN_GAP_SHARE TABLE_PLACE COLUMN_GAP \
	  BANK_CHANNEL CORE_DIMENSIONS MACRO_PLACE_HALO)

$(KEY_DIR)/place.key: $(KEY_DIR)/floorplan.key FORCE
	+$(call content_key,$< $(PLACE_INPUTS),$(LAYOUT_SETTINGS) PORT_BUFFER PIN_SHIFT PIN_INSERT LANE_REGION CAP_MARGIN PLACE_DENSITY)

$(KEY_DIR)/cts.key: $(KEY_DIR)/place.key FORCE
	+$(call content_key,$< $(CTS_INPUTS),$(LAYOUT_SETTINGS) SRAM_CLOCK_LEAD CTS_ROOT_BUFFER CTS_LOAD_RATIO CTS_MAX_SINK_SLEW \
	  CTS_GATE_REACH CTS_GATE_SPAN TABLE_CLOCK_LEAD)

$(KEY_DIR)/grt.key: $(KEY_DIR)/cts.key FORCE
	+$(call content_key,$< $(GRT_INPUTS),$(LAYOUT_SETTINGS) CAP_MARGIN)

$(KEY_DIR)/route.key: $(KEY_DIR)/grt.key FORCE
	+$(call content_key,$< $(ROUTE_INPUTS),$(LAYOUT_SETTINGS) CAP_MARGIN)

# The routing check and the final stage follow the ECO's routed database as
# well as the base's
define FINISH_KEYS
$(KEY_ROOT)/$(1)/route_check.key: $(KEY_ROOT)/$(1)/route.key FORCE
	+$$(call content_key,$$< $$(CHECK_INPUTS),$$(LAYOUT_SETTINGS) OPENROAD CHECK_STRIPS)

$(KEY_ROOT)/$(1)/final.key: $(KEY_ROOT)/$(1)/route_check.key FORCE
	+$$(call content_key,$$<,$$(LAYOUT_SETTINGS))
endef

$(foreach revision,base eco,$(eval $(call FINISH_KEYS,$(revision))))

# Start the layout afresh from each new netlist
# The copies take new dates, so that they stay newer than the netlist's key.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(KEY_DIR)/netlist.key
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(CONSTRAINTS_DIR)/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

# Floorplan and placement
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(KEY_DIR)/floorplan.key
	$(FLOW_MAKE) clean_floorplan clean_place
	$(FLOW_MAKE) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(KEY_DIR)/place.key
	$(FLOW_MAKE) clean_place
	$(call flow_from,2_floorplan) place

.PHONY: floorplan place
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.def

# Clock tree, timing repair, routing and the final layout
# Each stage is saved, and a change to a stage's inputs restarts the flow
# from that stage.
ROUTE_OUTPUTS = $(addprefix $(FLOW_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(KEY_DIR)/cts.key
	$(FLOW_MAKE) clean_cts
	$(call flow_from,3_place) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(KEY_DIR)/grt.key
	$(FLOW_MAKE) clean_route
	$(call flow_from,4_cts) grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(KEY_DIR)/route.key
	rm -f $(ROUTE_OUTPUTS)
	$(call flow_from,5_1_grt) route
	cp $@ $(FLOW_RESULTS)/5_route_unchecked.odb

# Clean the route against the sign-off checker
# The router's own check passes a few shapes that OpenROAD's checker marks.
# OpenROAD checks the routed DEF in strips side by side, and laypnr mends
# what it marks, for up to five rounds. The repair writes the routed database
# in place, so each check starts again from the copy that routing saved.
ROUTE_CHECK  = $(FLOW_BUILD)/route_check
CHECK_STRIPS = 6

$(ROUTE_CHECK)/clean: $(FLOW_RESULTS)/5_route.odb $(KEY_DIR)/route_check.key
	rm -rf $(ROUTE_CHECK)
	mkdir -p $(ROUTE_CHECK)
	cp $(FLOW_RESULTS)/5_route_unchecked.odb $(FLOW_RESULTS)/5_route.odb
	for round in 1 2 3 4 5; do \
	  ODB_FILE=$(FLOW_RESULTS)/5_route.odb DEF_FILE=$(ROUTE_CHECK)/route.def \
	    $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ROUTE_CHECK)/write_def.log 2>&1 || exit 1; \
	  rm -f $(ROUTE_CHECK)/strip*.marks; \
	  for strip in $$(seq 0 $$(($(CHECK_STRIPS) - 1))); do \
	    $(FLOW_MAKE) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(ROOT_DIR)/flow/route_check.tcl \
	      RUN_LOG_NAME_STEM=route_check_$$strip CHECK_DEF=$(ROUTE_CHECK)/route.def CHECK_STRIP=$$strip \
	      CHECK_STRIPS=$(CHECK_STRIPS) CHECK_OUTPUT=$(ROUTE_CHECK)/strip$$strip > /dev/null 2>&1 & \
	  done; \
	  wait; \
	  test $$(ls $(ROUTE_CHECK)/strip*.marks | wc -l) -eq $(CHECK_STRIPS) || { echo "a strip of the routing check failed"; exit 1; }; \
	  grep -h "^Strip" $(FLOW_LOGS)/route_check_*.log; \
	  cat $(ROUTE_CHECK)/strip*.marks > $(ROUTE_CHECK)/marks; \
	  if [ ! -s $(ROUTE_CHECK)/marks ]; then echo "routing check clean after round $$round"; touch $@; exit 0; fi; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(ROOT_DIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=route_repair_$$round \
	    ROUTE_MARKS=$(ROUTE_CHECK)/marks ROUTE_ROUND=$$round > /dev/null || exit 1; \
	  grep -h "^Route repair" $(FLOW_LOGS)/route_repair_$$round.log; \
	done; \
	echo "routing check still marks shapes after five rounds"; exit 1

$(FLOW_RESULTS)/6_final.gds: $(ROUTE_CHECK)/clean $(KEY_DIR)/final.key
	$(FLOW_MAKE) clean_finish
	$(call flow_from,5_route) finish

.PHONY: cts grt route route-check final
cts: $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

route-check: $(ROUTE_CHECK)/clean

final: $(FLOW_RESULTS)/6_final.gds

# Hand-off views
# Each revision's views are written from its own final layout into a folder
# of their own, by sessions whose FLOW_VARIANT points RESULTS_DIR at that
# revision's results. Each Liberty view is written in a session of its own
# corner, from the functional constraints without driving cells. The kit's
# reference extraction rules are nominal only. Its minimum and maximum sets
# come with a nominal set that gives 2.45 times the reference capacitance, so
# only their spread is taken, as sign-off does, and the nominal extraction's
# capacitance is scaled by it. The clock report reads the base's folder.
VIEWS_ROOT     = $(FLOW_BUILD)/views
VIEWS_DIR      = $(VIEWS_ROOT)/base
VIEWS_TEST     = $(FLOW_BUILD)/views_test
VIEW_CORNERS   = slow typ fast
RC_SCALE       = max:1.12 min:0.88
LIB_RC         = slow:max typ:nominal fast:min
value_of       = $(patsubst $(1):%,%,$(filter $(1):%,$(2)))
STA           ?= sta

# A model may ask at most 5 ps less of the chip than its block needs, which
# covers the interpolation of its tables at the check's load, and at most
# 50 ps more. laypnr's timer writes the models and OpenROAD times the block,
# and their delays differ by a few tens of ps at some gates on the AXI4-Lite
# inputs, always towards a longer hold in the model.
VIEW_TOLERANCE = --optimistic-ps 5 --pessimistic-ps 50
MODEL_TIMING   = CHECK_SIDE=model $(STA) -no_init -exit $(ROOT_DIR)/flow/check_views.tcl

define REVISION_VIEWS
$(1)_FINAL = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/$(1)
$(1)_FILES = $(addprefix $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach rc,max nominal min,_$(rc).spef))
$(1)_RUN   = $$(FLOW_MAKE) run FLOW_VARIANT=$(1) LOG_DIR=$(VIEWS_ROOT)/$(1)/logs \
	VIEWS_DIR=$(VIEWS_ROOT)/$(1) VIEW_REVISION=$(1)
$(1)_KEYS  = $(KEY_ROOT)/$(1)/views

# Keys of the views
$$($(1)_KEYS)/extract.key: $(KEY_ROOT)/$(1)/final.key FORCE
	+$$(call content_key,$(ROOT_DIR)/flow/extract.tcl $$<,LAYPNR)

$$($(1)_KEYS)/abstract.key: $(KEY_ROOT)/$(1)/final.key FORCE
	+$$(call content_key,$(ROOT_DIR)/flow/abstract.tcl $$<,LAYPNR)

$$($(1)_KEYS)/check.key: $(KEY_ROOT)/$(1)/final.key FORCE
	+$$(call content_key,$(ROOT_DIR)/flow/check_views.tcl $$<,OPENROAD STA)

$$($(1)_KEYS)/scale.key: FORCE
	+$$(call content_key,,RC_SCALE)

$$($(1)_KEYS)/model_sdc.key: FORCE
	+$$(call content_key,$(CONSTRAINTS_DIR)/func.sdc,)

$$($(1)_KEYS)/lib.key: FORCE
	+$$(call content_key,$(ROOT_DIR)/flow/timing_model.tcl,LAYPNR LIB_RC)

$$($(1)_KEYS)/sdc_func.key $$($(1)_KEYS)/sdc_shift.key: $$($(1)_KEYS)/sdc_%.key: FORCE
	+$$(call content_key,$(CONSTRAINTS_DIR)/$$*.sdc $(ROOT_DIR)/flow/mode_sdc.tcl,LAYPNR)

# Copy the final layout and netlist
$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).gds: $$($(1)_FINAL)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).v: $$($(1)_FINAL)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(1)_FINAL)/6_final.v $$@

# Extract at nominal and scale to the corners
$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_nominal.spef: $$($(1)_FINAL)/6_final.gds $$($(1)_KEYS)/extract.key
	mkdir -p $$(@D)
	$$($(1)_RUN) RUN_SCRIPT=$(ROOT_DIR)/flow/extract.tcl RUN_LOG_NAME_STEM=extract
	test -s $$@

$(addprefix $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_,max.spef min.spef): $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_%.spef: \
	$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_nominal.spef $$($(1)_KEYS)/scale.key
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF/*C_UNIT $$(call value_of,$$*,$(RC_SCALE)) PF/' $$< > $$@
	grep -q '^\*C_UNIT $$(call value_of,$$*,$(RC_SCALE)) PF' $$@

# Write one Liberty model a session
$(VIEWS_ROOT)/$(1)/timing_model.sdc: $$($(1)_KEYS)/model_sdc.key
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(CONSTRAINTS_DIR)/func.sdc > $$@

$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_%.lib: $(VIEWS_ROOT)/$(1)/timing_model.sdc $$($(1)_KEYS)/lib.key \
	$(addprefix $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_,max.spef nominal.spef min.spef)
	$$($(1)_RUN) RUN_SCRIPT=$(ROOT_DIR)/flow/timing_model.tcl RUN_LOG_NAME_STEM=lib_$$* \
	  VIEW_CORNER=$$* VIEW_RC=$$(call value_of,$$*,$(LIB_RC)) VIEW_SDC=$$<
	test -s $$@

$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_%.sdc: $$($(1)_KEYS)/sdc_%.key $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_max.spef
	$$($(1)_RUN) RUN_SCRIPT=$(ROOT_DIR)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$* MODE=$$* \
	  MODE_SDC=$(CONSTRAINTS_DIR)/$$*.sdc
	test -s $$@

$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).lef: $$($(1)_FINAL)/6_final.gds $$($(1)_KEYS)/abstract.key
	mkdir -p $$(@D)
	$$($(1)_RUN) RUN_SCRIPT=$(ROOT_DIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract
	test -s $$@

# Keep the views, their keys and the check's tables, which the check alone
# names
.SECONDARY: $$($(1)_FILES) $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_ROOT)/$(1)/check/,block_$(corner).txt \
	model_$(corner).txt)) $$(addprefix $$($(1)_KEYS)/,sdc_func.key sdc_shift.key)

.PHONY: views-$(1)
views-$(1): $$($(1)_FILES)
	ls -l $$($(1)_FILES)

# Time the block's ports at each corner, then its model's
$(VIEWS_ROOT)/$(1)/check/block_%.txt: $$($(1)_FINAL)/6_final.gds $$($(1)_KEYS)/check.key \
	$(VIEWS_ROOT)/$(1)/timing_model.sdc $(addprefix $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_,max.spef nominal.spef min.spef)
	$$(FLOW_MAKE) run OPENROAD_EXE=$$(OPENROAD) FLOW_VARIANT=$(1) LOG_DIR=$(VIEWS_ROOT)/$(1)/logs \
	  RUN_SCRIPT=$(ROOT_DIR)/flow/check_views.tcl RUN_LOG_NAME_STEM=check_block_$$* CHECK_SIDE=block \
	  VIEW_CORNER=$$* VIEW_SDC=$(VIEWS_ROOT)/$(1)/timing_model.sdc CHECK_DEF=$$($(1)_FINAL)/6_final.def \
	  CHECK_SPEF=$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_$$(call value_of,$$*,$(LIB_RC)).spef \
	  CHECK_OUTPUT=$$@ CHECK_WRAPPER=$$(@D)/top_$$*.v > /dev/null
	grep "^Block:" $(VIEWS_ROOT)/$(1)/logs/check_block_$$*.log

$(VIEWS_ROOT)/$(1)/check/model_%.txt: $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME)_%.lib $(VIEWS_ROOT)/$(1)/check/block_%.txt
	VIEW_CORNER=$$* CHECK_LIB=$$< CHECK_WRAPPER=$$(@D)/top_$$*.v VIEW_SDC=$(VIEWS_ROOT)/$(1)/timing_model.sdc \
	  CHECK_OUTPUT=$$@ $$(MODEL_TIMING) > $$(@D)/model_$$*.log 2>&1 || { tail -20 $$(@D)/model_$$*.log; exit 1; }
	grep "^Model:" $$(@D)/model_$$*.log

# Hold each model to its block, and the abstract's pins to the DEF's
.PHONY: views-check-$(1)
views-check-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEWS_ROOT)/$(1)/check/model_$(corner).txt) \
	$(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).lef
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  echo "$(1) revision, $$$$corner corner"; \
	  $$(PYTHON_EXE) $(ROOT_DIR)/flow/check_views.py timing $(VIEWS_ROOT)/$(1)/check/block_$$$$corner.txt \
	    $(VIEWS_ROOT)/$(1)/check/model_$$$$corner.txt $$(VIEW_TOLERANCE) || status=1; \
	done; \
	echo "$(1) revision, abstract"; \
	$$(PYTHON_EXE) $(ROOT_DIR)/flow/check_views.py pins $(VIEWS_ROOT)/$(1)/$(DESIGN_NAME).lef \
	  $$($(1)_FINAL)/6_final.def || status=1; \
	exit $$$$status
endef

$(foreach revision,base eco,$(eval $(call REVISION_VIEWS,$(revision))))

.PHONY: views views-check
views: views-base views-eco

views-check: views-check-base views-check-eco

# Show that the check fails on a model with one arc 20% longer and on an
# abstract with one pin moved to another edge
BAD_VIEWS = $(VIEWS_TEST)/bad

.PHONY: test-views-check
test-views-check: $(VIEWS_DIR)/check/block_slow.txt $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME).lef
	rm -rf $(BAD_VIEWS)
	mkdir -p $(BAD_VIEWS)
	$(PYTHON_EXE) $(ROOT_DIR)/tests/cases/bad_views.py $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(BAD_VIEWS)/scaled_arc.lib \
	  $(VIEWS_DIR)/$(DESIGN_NAME).lef $(BAD_VIEWS)/moved_pin.lef
	VIEW_CORNER=slow CHECK_LIB=$(BAD_VIEWS)/scaled_arc.lib CHECK_WRAPPER=$(VIEWS_DIR)/check/top_slow.v \
	  VIEW_SDC=$(VIEWS_DIR)/timing_model.sdc CHECK_OUTPUT=$(BAD_VIEWS)/model_slow.txt \
	  $(MODEL_TIMING) > $(BAD_VIEWS)/model_slow.log 2>&1 || { tail -20 $(BAD_VIEWS)/model_slow.log; exit 1; }
	if $(PYTHON_EXE) $(ROOT_DIR)/flow/check_views.py timing $(VIEWS_DIR)/check/block_slow.txt \
	  $(BAD_VIEWS)/model_slow.txt $(VIEW_TOLERANCE) > $(BAD_VIEWS)/timing.log; then \
	  cat $(BAD_VIEWS)/timing.log; echo "check passed a model with one arc 20% longer"; exit 1; fi
	cat $(BAD_VIEWS)/timing.log
	grep -q "^FAIL evt0_valid setup: " $(BAD_VIEWS)/timing.log
	if $(PYTHON_EXE) $(ROOT_DIR)/flow/check_views.py pins $(BAD_VIEWS)/moved_pin.lef \
	  $(FLOW_RESULTS)/6_final.def > $(BAD_VIEWS)/pins.log; then \
	  cat $(BAD_VIEWS)/pins.log; echo "check passed an abstract with a pin on another edge"; exit 1; fi
	cat $(BAD_VIEWS)/pins.log
	grep -q "^FAIL rdo_valid: on the east edge in the DEF, the west edge in the LEF" $(BAD_VIEWS)/pins.log
	@echo "check failed on a model with one arc 20% longer and on a pin moved to another edge, as it must"

# Keep TopMetal2 free for the chip
.PHONY: check-topmetal2 test-check-topmetal2
check-topmetal2: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(ROOT_DIR)/flow/check_topmetal2.py $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def

# Show that the check fails on a strap drawn on TopMetal2
BAD_TOPMETAL2 = $(FLOW_BUILD)/tests/topmetal2

test-check-topmetal2: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(BAD_TOPMETAL2)
	$(PYTHON_EXE) $(ROOT_DIR)/tests/cases/topmetal2_strap.py $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def \
	  $(BAD_TOPMETAL2)/strap.gds $(BAD_TOPMETAL2)/strap.def
	if $(PYTHON_EXE) $(ROOT_DIR)/flow/check_topmetal2.py $(BAD_TOPMETAL2)/strap.gds $(BAD_TOPMETAL2)/strap.def; then \
	  echo "check passed a strap on TopMetal2"; exit 1; fi
	@echo "check failed on a strap on TopMetal2, as it must"

# Report the clock tree at each corner
# The report fails where a clock figure passes the specification's limit,
# after every corner has been reported. The final layout is read with its
# extracted parasitics, maximum RC at the slow corner, nominal at the typical
# and minimum at the fast one, and an earlier stage (CLOCK_STAGE=4_cts) with
# wires estimated from placement.
CLOCK_STAGE ?= 6_final
CLOCK_SPEF_slow = $(if $(filter 6_final,$(CLOCK_STAGE)),$(VIEWS_DIR)/$(DESIGN_NAME)_max.spef)
CLOCK_SPEF_typ  = $(if $(filter 6_final,$(CLOCK_STAGE)),$(VIEWS_DIR)/$(DESIGN_NAME)_nominal.spef)
CLOCK_SPEF_fast = $(if $(filter 6_final,$(CLOCK_STAGE)),$(VIEWS_DIR)/$(DESIGN_NAME)_min.spef)
CLOCK_RUN = $(FLOW_MAKE) run RUN_SCRIPT=$(ROOT_DIR)/flow/clock_report.tcl CLOCK_STAGE=$(CLOCK_STAGE)

.PHONY: clock-report test-clock-report
clock-report: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_SPEF_slow) $(CLOCK_SPEF_typ) $(CLOCK_SPEF_fast)
	status=0; $(foreach corner,slow typ fast,$(CLOCK_RUN) RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$(corner)$(CLOCK_LOG_TAG) \
	  CLOCK_CORNER=$(corner) CLOCK_SPEF=$(CLOCK_SPEF_$(corner)) || status=1;) exit $$status

# Show that the report fails on an SRAM slew limit below the measured slew
test-clock-report: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_SPEF_slow)
	if $(CLOCK_RUN) RUN_LOG_NAME_STEM=clock_tight_slew CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_SPEF_slow) \
	  CLOCK_SLEW_LIMIT=0.05 > /dev/null; then echo "clock report passed a 0.05 ns slew limit"; exit 1; fi
	grep "^FAIL" $(FLOW_LOGS)/clock_tight_slew.log
	@echo "clock report failed on a 0.05 ns slew limit, as it must"

# Write each saved stage as DEF for the open tools
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1

# Hold the placed design to the floorplan, scan and constraint targets
# The layout is checked once with the functional constraints; the shift
# constraints are read alone for their queries and check_setup.
.PHONY: check-floorplan
check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(FLOW_MAKE) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(ROOT_DIR)/flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_MODE=func
	$(FLOW_MAKE) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(ROOT_DIR)/flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_shift CHECK_MODE=shift CHECK_LAYOUT=0

# Report placed timing at the slow corner in functional mode
# Clocks are ideal before the tree, so hold is not judged here.
.PHONY: place-timing
place-timing: $(FLOW_RESULTS)/3_place.odb
	printf '%s\n' \
	  'foreach lib $$::env(SLOW_LIB_FILES) { read_liberty $$lib }' \
	  'read_db $$::env(RESULTS_DIR)/3_place.odb' \
	  'read_sdc $$::env(SDC_FILE)' \
	  'source $$::env(PLATFORM_DIR)/setRC.tcl' \
	  'estimate_parasitics -placement' \
	  'report_worst_slack -max' \
	  'report_tns -max' \
	  'report_worst_slack -min' \
	  'report_clock_min_period' \
	  'report_check_types -max_slew -max_capacitance -max_fanout -violators' \
	  'report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}' \
	  'report_checks -path_delay max -group_path_count 40 -format end' > $(FLOW_LOGS)/place_timing.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_LOGS)/place_timing.tcl RUN_LOG_NAME_STEM=place_timing > /dev/null
	grep -E "^(worst slack|tns|clk|ctrl_clk)" $(FLOW_LOGS)/place_timing.log

# Show that the check fails on a bank moved into the keep-out
BAD_DEF = $(FLOW_BUILD)/tests/macro_in_keepout.def

.PHONY: test-check-floorplan
test-check-floorplan: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(dir $(BAD_DEF))
	$(FLOW_MAKE) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(ROOT_DIR)/tests/cases/macro_in_keepout.tcl \
	  RUN_LOG_NAME_STEM=macro_in_keepout BAD_DEF=$(BAD_DEF)
	if $(FLOW_MAKE) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(ROOT_DIR)/flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_macro_in_keepout CHECK_DEF=$(BAD_DEF) CHECK_REPORTS=$(dir $(BAD_DEF)); then \
	  echo "check passed a bank in the keep-out"; exit 1; fi
	grep -q "^FAIL keep-out holds" $(FLOW_LOGS)/check_macro_in_keepout.log
	@echo "check failed on a bank in the keep-out, as it must"

# Show that the check fails on a turned table that the grid does not reach
SUPPLY_TEST_DEF = $(FLOW_BUILD)/supply_test/cut.def

.PHONY: test-check-floorplan-supply
test-check-floorplan-supply: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(dir $(SUPPLY_TEST_DEF))
	python3 $(ROOT_DIR)/tests/cases/cut_table_supply.py $< $(SUPPLY_TEST_DEF)
	if $(FLOW_MAKE) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(ROOT_DIR)/flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_cut_supply CHECK_DEF=$(SUPPLY_TEST_DEF) CHECK_REPORTS=$(dir $(SUPPLY_TEST_DEF)) \
	  > $(dir $(SUPPLY_TEST_DEF))check.log 2>&1; then \
	  echo "check passed a turned table without supply vias"; exit 1; fi
	grep "^FAIL" $(FLOW_LOGS)/check_cut_supply.log
	grep -q "^FAIL u_lane0.u_table.u_macro VDD!: .* take no via of VDD" $(FLOW_LOGS)/check_cut_supply.log
	@echo "check failed on a turned table without supply vias, as it must"

# Check the placed layout against the sign-off limits
.PHONY: early
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(ROOT_DIR)/signoff/$(DESIGN_NAME).toml --early $<

# Draw the placed layout
.PHONY: image
image: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(FLOW_BUILD)/images
	printf '%s\n' \
	  'foreach lef [concat $$::env(TECH_LEF) $$::env(SC_LEF) $$::env(ADDITIONAL_LEFS)] { read_lef $$lef }' \
	  'read_def $$::env(RESULTS_DIR)/3_place.def' \
	  'save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $$::env(IMAGE)' \
	  > $(FLOW_BUILD)/images/draw.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(FLOW_BUILD)/images/draw.tcl RUN_LOG_NAME_STEM=image IMAGE=$(FLOW_BUILD)/images/3_place.png

# Equivalence of the placed netlist
# The scan outputs are taken off both sides and the test inputs are held low,
# since the RTL has no chains. eqcheck wants its inputs one folder below a
# working folder that is no link.
EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_ODB = $(FLOW_RESULTS)/3_place.odb
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equiv
equiv: $(EQUIV_ODB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(GATESYN) ref --top $(DESIGN_NAME) -G KIN_WIDTH=$(KIN_WIDTH) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	printf '%s\n' \
	  'read_db $$::env(ODB_FILE)' \
	  'foreach bterm [[ord::get_db_block] getBTerms] {' \
	  '    if {[string match scan_out* [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }' \
	  '}' \
	  'write_verilog $$::env(VERILOG_FILE)' > $(EQUIV_DIR)/write_netlist.tcl
	ODB_FILE=$< VERILOG_FILE=$(EQUIV_DIR)/inputs/placed.v \
	  $(LAYPNR) -exit $(EQUIV_DIR)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['inputs/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml

# Flow part of continuous integration
.PHONY: flow-ci
flow-ci: check-floorplan test-check-floorplan equiv

# Design-for-test checks
# The shift check reads the final database where there is one and the placed
# one otherwise, and never starts the layout. Set SCAN_ODB to check another.
DFT_BUILD   = $(ROOT_DIR)/build/dft
DFT_THREADS = 4
SCAN_ODB   ?= $(or $(lastword $(wildcard $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.odb)),$(FLOW_RESULTS)/3_place.odb)
SCAN_NETLIST = $(DFT_BUILD)/scan/netlist.v

.PHONY: scan-netlist scan-shift test-scan-shift
scan-netlist:
	@test -f $(SCAN_ODB) || { echo "missing $(SCAN_ODB)"; exit 1; }
	mkdir -p $(dir $(SCAN_NETLIST))
	ODB_FILE=$(SCAN_ODB) VERILOG_FILE=$(SCAN_NETLIST) $(LAYPNR) -threads $(DFT_THREADS) \
	  -exit $(ROOT_DIR)/tb/scan/write_netlist.tcl > $(DFT_BUILD)/scan/write_netlist.log 2>&1 \
	  || { cat $(DFT_BUILD)/scan/write_netlist.log; exit 1; }
	@echo "netlist of $(SCAN_ODB)"

# Shift a pattern through every scan chain
scan-shift: scan-netlist
	THREADS=$(DFT_THREADS) TABLE_MACRO=$(word 1,$(SRAM_MACROS)) $(ROOT_DIR)/tb/scan/scan_shift.sh $(SCAN_NETLIST) $(DFT_BUILD)/scan/check

# Show that the shift check fails on a chain with one link cut
test-scan-shift: scan-netlist
	THREADS=$(DFT_THREADS) TABLE_MACRO=$(word 1,$(SRAM_MACROS)) $(ROOT_DIR)/tb/scan/test_cut_link.sh $(SCAN_NETLIST) $(DFT_BUILD)/scan/cut

# Check the control outputs for unknown values after reset
XCHECK_DIR    = $(DFT_BUILD)/xcheck
XCHECK_MODELS = $(ROOT_DIR)/tb/cells/sg13g2_slgcp_1.v \
	$(addprefix $(SRAM_DIR)/verilog/,$(word 1,$(SRAM_MACROS)).v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(word 2,$(SRAM_MACROS)).v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
XCHECK_SIM    = $(POPPY) sim --top tb_xcheck --seed 1 --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)

.PHONY: xcheck test-xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL $(ROOT_DIR)/tb/xcheck/tb_xcheck.sv $(RTL_FILES) $(XCHECK_MODELS) \
	  > $(XCHECK_DIR)/files.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/files.f > $(XCHECK_DIR)/run.log 2>&1 || { cat $(XCHECK_DIR)/run.log; exit 1; }
	cat $(XCHECK_DIR)/run.log

# Show that the check fails on a copy whose s_axi_bvalid has no reset
XCHECK_BAD = $(XCHECK_DIR)/unreset

test-xcheck:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)/rtl
	cp $(RTL_FILES) $(XCHECK_BAD)/rtl/
	sed -i "0,/s_axi_bvalid <= 1'b0;/{//d}" $(XCHECK_BAD)/rtl/rbn_regfile.v
	! cmp -s $(ROOT_DIR)/rtl/rbn_regfile.v $(XCHECK_BAD)/rtl/rbn_regfile.v
	printf '%s\n' +define+FUNCTIONAL $(ROOT_DIR)/tb/xcheck/tb_xcheck.sv $(XCHECK_BAD)/rtl/*.v $(XCHECK_MODELS) \
	  > $(XCHECK_BAD)/files.f
	if $(XCHECK_SIM) -f $(XCHECK_BAD)/files.f > $(XCHECK_BAD)/run.log 2>&1; then \
	  cat $(XCHECK_BAD)/run.log; echo "check passed an unreset s_axi_bvalid"; exit 1; fi
	cat $(XCHECK_BAD)/run.log
	grep -q "^s_axi_bvalid: unknown" $(XCHECK_BAD)/run.log
	@echo "check failed on an unreset s_axi_bvalid, as it must"

# Leave the default goal to the including Makefile
.DEFAULT_GOAL := $(INCLUDER_GOAL)
