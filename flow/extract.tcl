# Parasitics of nemours_rbn

read_db $::env(RESULTS_DIR)/6_final.odb

# Extract at the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_nominal.spef
