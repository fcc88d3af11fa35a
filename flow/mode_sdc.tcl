# Constraints of nemours_rbn in one mode

# Resolve the port budgets against the routed clock tree
# The mode's constraints measure the mean clock arrival at the registers, so
# they are read on the final layout at the slow corner and written out with
# the reference register named.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_max.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(MODE).sdc
