# Tool recipes for the ECO revision of nemours_rbn
#
# Included at the end of the Makefile, after ECO_RTL is set.

ECO_SYNTH_DIR = $(FLOW_BUILD)/synth_eco
ECO_RTL_FILES = $(addprefix $(ECO_RTL)/,$(notdir $(RTL_FILES)))

$(ECO_RTL_FILES): | $(ECO_RTL)/.patched
BASE_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
ECO_RESULTS   = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/eco
ECO_LOGS      = $(FLOW_BUILD)/logs/ihp-sg13g2/$(DESIGN_NAME)/eco
ECO_LAYOUT_KEYS = $(KEY_ROOT)/eco

# The recursive makes below take the base's rules on the ECO's files, so
# these rules stand only in the calling make.
ifeq ($(ECO_SUBMAKE),)

# Synthesis of the ECO's RTL
# The layout is not built from this netlist. It is the reference that the
# ECO's layout is proved against, and its stages guide the proof. Its key
# has the same text as the one that the recursive make writes.
$(ECO_SYNTH_DIR)/synth.key: $(ECO_RTL)/.patched FORCE
	+$(call content_key,$(call synth_inputs,$(ECO_RTL_FILES)),$(SYNTH_SETTINGS))

$(ECO_SYNTH_DIR)/$(DESIGN_NAME).v: $(ECO_SYNTH_DIR)/synth.key
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(abspath $(ECO_RTL_FILES))"

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

# ECO on the base's routed database
# flow/eco.tcl wires the new rule from spares and routes the touched nets,
# and writes the result as the eco variant's routed database. The routing
# check and the final stage then run as for the base, with make told not to
# rebuild the eco variant's earlier stages. The ECO's key stands in for the
# eco variant's routing key and holds the base's final key.
$(ECO_LAYOUT_KEYS)/route.key: $(KEY_ROOT)/base/final.key FORCE
	+$(call content_key,$< $(addprefix $(ROOT_DIR)/flow/,eco.tcl global_route.tcl),$(LAYOUT_SETTINGS))

$(ECO_RESULTS)/5_route.odb: $(BASE_RESULTS)/6_final.gds $(ECO_LAYOUT_KEYS)/route.key
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_BUILD)/reports/ihp-sg13g2/$(DESIGN_NAME)/eco $(FLOW_BUILD)/route_check_eco
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(FLOW_MAKE) run FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null
	grep "^ECO:" $(ECO_LOGS)/5_eco.log
	test -f $@ || { tail -30 $(ECO_LOGS)/5_eco.log; exit 1; }
	cp $@ $(ECO_RESULTS)/5_route_unchecked.odb

ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_VARIANT=eco FLOW_RESULTS=$(ECO_RESULTS) FLOW_LOGS=$(ECO_LOGS) \
	ROUTE_CHECK=$(FLOW_BUILD)/route_check_eco \
	FLOW_MAKE_EXTRA="-o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc" \
	-o $(ECO_RESULTS)/5_route.odb -o $(ECO_LAYOUT_KEYS)/route.key

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(ECO_LAYOUT_KEYS)/final.key
	$(ECO_MAKE) final

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.gds

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds

# Equivalence of the ECO's final netlist with the ECO's RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 equiv EQUIV_DIR=$(FLOW_BUILD)/equiv_eco EQUIV_ODB=$(ECO_RESULTS)/6_final.odb \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(abspath $(ECO_RTL_FILES))"

# Scan shift through every chain of the ECO's layout
.PHONY: eco-scan-shift eco-test-scan-shift
eco-scan-shift: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory ECO_SUBMAKE=1 scan-shift SCAN_ODB=$(ECO_RESULTS)/6_final.odb DFT_BUILD=$(ROOT_DIR)/build/dft_eco

endif
