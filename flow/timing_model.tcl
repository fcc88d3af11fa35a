# Timing model of nemours_rbn at one corner

# Load one corner alone
# With several corners loaded the model took the slow clock-to-output at the
# fast corner too, which would hide hold misses at the chip's level.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_RC).spef

# Read the functional constraints without drivers
# A driving cell on the clock port would be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
