# Timing repair on the routed layout of nemours_rbn

# Mend hold on extracted wires
# Repair before routing left the table SRAMs' data pins 0.01 ns short of
# hold at the fast corner once extracted, because estimated wires overstate
# the capacitance there. A hold margin of 0.15 ns before routing did not
# reach them, so they are repaired after routing instead, against the kit's
# nominal extraction rules, with room for the fast corner's lighter wires.
repair_routed_timing -hold_margin 0.08 -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)]
