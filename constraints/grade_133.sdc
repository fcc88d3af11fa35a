# nemours_rbn 133 MHz grade

# Periods and phase budget
# Read ahead of the mode's own constraints, which take these in place of the
# 115 MHz defaults. ctrl_clk follows clk at twice its period.
set ::rbn_clk_period 7.5
set ::rbn_ctrl_phase_budget 4.35
