# nemours_rbn scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
# The divider's clock gate is held open by test_mode, so the control registers
# see clk itself and no ctrl_clk is created in this mode.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Shift mode holds both test inputs high: every flop takes its scan input,
# every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port
# The tester drives and samples every port on clk, resets included, with a
# quarter of the shift period outside the block.
set shift [at_mean_arrival clk]
set budget [expr {40.0 / 4}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max $budget $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max $budget [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
