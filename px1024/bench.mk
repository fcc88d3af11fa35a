# 1024-pixel derivative's bench and traces

# Bench and design description
# The bench is the ECO's bench copy with px1024/bench.patch applied, and the
# design description the lower-power revision's with the derivative's copies.
PX_BENCH_PATCH = px1024/bench.patch
PX_TB          = $(PX_DIR)/tb
PX_TB_STAGE    = $(PX_DIR)/stage_tb

# Options of the derivative's sign-off runs below, such as -j 4
PX_BENCH_FLAGS ?=

$(PX_DIR)/keys/tb.key: FORCE
	+$(call content_key,$(PX_BENCH_PATCH),)

$(PX_DIR)/keys/design.key: FORCE
	+$(call content_key,px1024/design_json.py,)

# Patch a fresh copy of the ECO's bench copy and move over only the files
# whose text changed
$(PX_TB)/.patched: $(ECO_TB)/.patched $(PX_DIR)/keys/tb.key
	rm -rf $(PX_TB_STAGE)
	mkdir -p $(PX_TB_STAGE)/tb $(PX_TB)
	cp $(ECO_TB)/*.sv $(PX_TB_STAGE)/tb/
	patch -s -p1 -d $(PX_TB_STAGE) < $(PX_BENCH_PATCH)
	for file in $(PX_TB_STAGE)/tb/*.sv; do \
	  cmp -s $$file $(PX_TB)/$${file##*/} || cp $$file $(PX_TB)/; \
	done
	touch $@

$(PX_DIR)/design.json: $(PX_RTL)/.patched $(PX_TB)/.patched $(LP_DIR)/design.json $(PX_DIR)/keys/design.key
	$(PYTHON) px1024/design_json.py $(LP_DIR)/design.json $(PX_RTL) $(PX_TB) $@

.PHONY: px1024-rtl px1024-bench px1024-bench-mutants test-px1024-bench
px1024-rtl: $(PX_DIR)/design.json

px1024-bench: px1024-rtl
	$(SIGNOFF) run $(PX_CONFIG) $(PX_BENCH_FLAGS) --only lock,design,bench --out $(SIGNOFF_OUT)/px1024_bench

px1024-bench-mutants: px1024-rtl
	$(SIGNOFF) run $(PX_CONFIG) $(PX_BENCH_FLAGS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/px1024_mutants

# Show that the derivative's tests pass on its RTL, fail on a copy whose
# pixel table drops bit 9 of the read address, so that pixel p + 512 reads
# the entry of pixel p, and fail on the lower-power revision's RTL, whose
# TABLE_ADDR and pixel ports have 9 bits
PX_BENCH_CHECK  = $(PX_TB)/check
PX_SRAM_MODELS  = /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PX_BENCH_MODELS = tb/cells/sg13g2_slgcp_1.v $(addprefix $(PX_SRAM_MODELS)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
PX_BENCH_TESTS  = px1024_table,px1024_sweep
PX_BENCH_RUN    = +eco +period_ns=8.695 +max_errors=100
PX_FOLDED       = $(PX_DIR)/folded_table
PX_TABLE_READ   = assign address = write_enable ? write_address : read_address;
PX_TABLE_FOLDED = assign address = write_enable ? write_address : read_address[8:0];

$(PX_FOLDED)/keys/rtl.key: FORCE
	+$(call content_key,,PX_TABLE_READ PX_TABLE_FOLDED)

# Copy the derivative's RTL with the table read address cut to 9 bits
$(PX_FOLDED)/rtl/.folded: $(PX_RTL)/.patched $(PX_FOLDED)/keys/rtl.key
	@echo "copying $(PX_RTL) to $(PX_FOLDED)/rtl with the table read address cut to 9 bits"
	rm -rf $(PX_FOLDED)/rtl
	mkdir -p $(PX_FOLDED)/rtl
	cp $(PX_RTL)/*.v $(PX_FOLDED)/rtl/
	sed -i 's/$(PX_TABLE_READ)/$(PX_TABLE_FOLDED)/' $(PX_FOLDED)/rtl/rbn_table_sram.v
	grep -qF '$(PX_TABLE_FOLDED)' $(PX_FOLDED)/rtl/rbn_table_sram.v \
	  || { echo "FAIL: no table address line to change in rbn_table_sram.v"; exit 1; }
	touch $@

# Build the derivative's bench on one RTL folder
# $(1) is the build's name, $(2) the RTL folder and $(3) the pixel table's model.
define px_bench_build
	@echo "building the derivative's bench on $(2)"
	$(SIMULATE) build --define FUNCTIONAL tb_nemours_rbn $(PX_BENCH_CHECK)/obj_$(1) \
	  $(PX_TB)/rbn_ref_pkg.sv $(PX_TB)/tb_nemours_rbn.sv $(2)/*.v $(PX_SRAM_MODELS)/$(3).v $(PX_BENCH_MODELS) \
	  > $(PX_BENCH_CHECK)/build_$(1).log 2>&1 || { tail -20 $(PX_BENCH_CHECK)/build_$(1).log; exit 1; }
endef

# Run tests of the derivative's bench
# $(1) is the build, $(2) the +test= list and $(3) the log.
define px_bench_run
	@echo "running $(2) on the $(1) build"
	$(SIMULATE) run $(PX_BENCH_CHECK)/obj_$(1)/tb_nemours_rbn +test=$(2) $(PX_BENCH_RUN) > $(PX_BENCH_CHECK)/$(3).log 2>&1; \
	  grep -E '^(ERROR|BENCH)' $(PX_BENCH_CHECK)/$(3).log | head -8
endef

test-px1024-bench: px1024-rtl $(PX_FOLDED)/rtl/.folded
	rm -rf $(PX_BENCH_CHECK)
	mkdir -p $(PX_BENCH_CHECK)
	$(SIMULATE) check
	$(call px_bench_build,px1024,$(PX_RTL),RM_IHPSG13_1P_1024x64_c2_bm_bist)
	$(call px_bench_build,folded,$(PX_FOLDED)/rtl,RM_IHPSG13_1P_1024x64_c2_bm_bist)
	$(call px_bench_build,lp,$(LP_RTL),RM_IHPSG13_1P_512x64_c2_bm_bist)
	$(call px_bench_run,px1024,$(PX_BENCH_TESTS),run_px1024)
	$(call px_bench_run,folded,px1024_table,run_folded_table)
	$(call px_bench_run,folded,px1024_sweep,run_folded_sweep)
	$(call px_bench_run,lp,px1024_table,run_lp_table)
	grep -qx 'BENCH PASS' $(PX_BENCH_CHECK)/run_px1024.log && ! grep -q '^ERROR' $(PX_BENCH_CHECK)/run_px1024.log \
	  || { echo "FAIL: the derivative's tests did not pass on its RTL"; exit 1; }
	grep -q '^BENCH FAIL' $(PX_BENCH_CHECK)/run_folded_table.log \
	  && grep -q '^ERROR \[px1024_table\].*map of the pixel pairs: [0-9]* bins differ' $(PX_BENCH_CHECK)/run_folded_table.log \
	  || { echo "FAIL: the pixel pair test did not fail on the folded table"; exit 1; }
	grep -q '^BENCH FAIL' $(PX_BENCH_CHECK)/run_folded_sweep.log \
	  && grep -q '^ERROR \[px1024_sweep\].*map over all pixels: [0-9]* bins differ' $(PX_BENCH_CHECK)/run_folded_sweep.log \
	  || { echo "FAIL: the sweep did not fail on the folded table"; exit 1; }
	grep -q '^BENCH FAIL' $(PX_BENCH_CHECK)/run_lp_table.log \
	  && grep -q '^ERROR \[px1024_table\].*TABLE_ADDR written with 0x000003ff: read 0x000001ff' $(PX_BENCH_CHECK)/run_lp_table.log \
	  || { echo "FAIL: the TABLE_ADDR test did not fail on the lower-power revision's RTL"; exit 1; }
	@echo "PASS: the derivative's tests pass on its RTL and fail on the folded table and on 9 bits, as they must"

# Per-cycle traces of the derivative
# The ECO's stimuli, whose pixels all lie below 512, must give the ECO's
# traces, and px1024.stim, which takes every pixel, must agree with the model
# at 10 bits. The harness adds ", PIXEL_WIDTH 10" to the first line of the
# derivative's traces, so that line must be the ECO's first line with those
# words added, and the rest of the trace must equal the ECO's byte for byte.
PX_TRACE        = $(PX_DIR)/trace
PX_TRACE_TEST   = $(PX_TRACE)/test
PX_STIMULUS     = tests/cases/px1024.stim
PX_TRACE_INPUTS = $(ECO_STIMULI) $(PX_STIMULUS) tb/trace/tb_trace.sv tb/trace/trace_compare.sh $(SIMULATE)

$(PX_DIR)/keys/trace.key: FORCE
	+$(call content_key,$(PX_TRACE_INPUTS),)

$(PX_TRACE)/.traced: $(PX_RTL)/.patched $(PX_DIR)/keys/trace.key
	tb/trace/trace_compare.sh --rtl $(PX_RTL) --build $(PX_TRACE) --pixel-width 10 --trace-only $(ECO_STIMULI) $(PX_STIMULUS)
	touch $@

# Compare the derivative's trace $(2) with the ECO's trace $(1)
px_same_trace = [ "$$(head -n 1 $(2))" = "$$(head -n 1 $(1)), PIXEL_WIDTH 10" ] \
	&& cmp -i $$(head -n 1 $(1) | wc -c):$$(head -n 1 $(2) | wc -c) $(1) $(2)

.PHONY: px1024-trace-compare test-px1024-trace-compare px1024-model-compare test-px1024-model-compare
px1024-trace-compare: $(PX_TRACE)/.traced $(ECO_TRACE)/eco/.traced
	for stimulus in $(basename $(notdir $(ECO_STIMULI))); do \
	  if ! $(call px_same_trace,$(ECO_TRACE)/eco/$$stimulus.trace,$(PX_TRACE)/$$stimulus.trace); then \
	    head -n 1 $(ECO_TRACE)/eco/$$stimulus.trace $(PX_TRACE)/$$stimulus.trace; \
	    $(PYTHON) tb/trace/trace_diff.py $(ECO_TRACE)/eco/$$stimulus.trace $(PX_TRACE)/$$stimulus.trace | head -40; \
	    exit 1; \
	  fi; \
	  echo "$$stimulus: the derivative's trace equals the ECO's after the first line, $$(grep -c '^C ' $(PX_TRACE)/$$stimulus.trace) cycles"; \
	done

# Show that the comparison fails on a trace with one changed line, and on the
# ECO's own trace, whose first line names no pixel width
test-px1024-trace-compare: $(PX_TRACE)/.traced $(ECO_TRACE)/eco/.traced
	$(call trace_one_line_changed,$(PX_TRACE),$(PX_TRACE_TEST))
	if $(call px_same_trace,$(ECO_TRACE)/eco/sustained.trace,$(PX_TRACE_TEST)/sustained.trace); then \
	  echo "the comparison passed a trace with one changed line"; exit 1; fi
	@echo "the comparison with the ECO's trace failed on one changed line, as it must"
	if $(call px_same_trace,$(ECO_TRACE)/eco/sustained.trace,$(ECO_TRACE)/eco/sustained.trace); then \
	  echo "the comparison passed a trace whose first line names no pixel width"; exit 1; fi
	@echo "the comparison failed on the ECO's own trace, whose first line names no pixel width, as it must"

px1024-model-compare: $(PX_TRACE)/.traced
	for stimulus in $(basename $(notdir $(ECO_STIMULI) $(PX_STIMULUS))); do \
	  $(PYTHON) model/compare_trace.py --rule eco --pixel-bits 10 $(PX_TRACE)/$$stimulus.trace || exit 1; \
	done

# Show that the comparison at 10 bits fails on the folded table, which reads
# the entry of pixel p for pixel p + 512, and that a comparison at 9 bits
# stops on the derivative's trace
test-px1024-model-compare: $(PX_FOLDED)/rtl/.folded $(PX_TRACE)/.traced
	@echo "tracing $(PX_STIMULUS) on $(PX_FOLDED)/rtl"
	tb/trace/trace_compare.sh --rtl $(PX_FOLDED)/rtl --build $(PX_FOLDED)/trace --pixel-width 10 --trace-only $(PX_STIMULUS)
	@echo "comparing the folded table's trace, which must fail"
	$(call compare_must_fail,$(PX_FOLDED)/trace/px1024.trace,$(PX_FOLDED)/compare.log,--rule eco --pixel-bits 10,FAIL: the comparison did not fail on the folded table)
	grep -q ' bank_write: ' $(PX_FOLDED)/compare.log \
	  || { echo "FAIL: the comparison did not fail on the folded table's bank writes"; exit 1; }
	@echo "comparing the derivative's trace at 9 bits, which must stop"
	$(PYTHON) model/compare_trace.py --rule eco $(PX_TRACE)/px1024.trace > $(PX_FOLDED)/nine_bits.log; \
	  status=$$?; cat $(PX_FOLDED)/nine_bits.log; \
	  [ $$status -eq 2 ] && grep -q '^FAIL: .* 10-bit pixel number, the model has 9 bits' $(PX_FOLDED)/nine_bits.log \
	  || { echo "FAIL: the comparison at 9 bits did not stop on the derivative's trace"; exit 1; }
	@echo "PASS: the comparison fails on the folded table and stops at 9 bits, as it must"
