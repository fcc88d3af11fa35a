# nemours_rbn functional mode

source /opt/signoff/sdc.tcl

# Speed grade
# A faster grade sets these in a file read ahead of this one. The 115 MHz
# revisions take the defaults, and ctrl_phase keeps half their period.
if {![info exists ::rbn_clk_period]} {
    set ::rbn_clk_period 8.695
}
if {![info exists ::rbn_ctrl_phase_budget]} {
    set ::rbn_ctrl_phase_budget [expr {$::rbn_clk_period / 2}]
}

# Core clock
create_clock -name clk -period $::rbn_clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Control clock
# The divider's clock gate passes every second clk pulse, so ctrl_clk is high
# for the first half of one clk period in two, not a 50% divide by two.
create_generated_clock -name ctrl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_reset.*/GCLK]
set_clock_uncertainty -setup 0.26 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Functional mode holds both test inputs low: scan muxes select data and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Event lanes
set core [at_mean_arrival clk]
set event_inputs [get_ports {evt0_valid evt0_pixel* evt0_tof* evt1_valid evt1_pixel* evt1_tof*}]
set event_outputs [get_ports {evt0_ready evt1_ready}]
set_input_delay {*}$core -max 3.5 $event_inputs
set_input_delay {*}$core -min 0.0 $event_inputs
set_output_delay {*}$core -max 3.5 $event_outputs
set_output_delay {*}$core -min 0.0 $event_outputs

# Readout link
set readout_inputs [get_ports rdo_ready]
set readout_outputs [get_ports {rdo_valid rdo_data* rdo_last}]
set_input_delay {*}$core -max 4.3 $readout_inputs
set_input_delay {*}$core -min 0.0 $readout_inputs
set_output_delay {*}$core -max 4.3 $readout_outputs
set_output_delay {*}$core -min 0.0 $readout_outputs

# AXI4-Lite control port
set control [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$control -max 7.8 $axi_inputs
set_input_delay {*}$control -min 0.0 $axi_inputs
set_output_delay {*}$control -max 7.8 $axi_outputs
set_output_delay {*}$control -min 0.0 $axi_outputs

# Register file gates
# The lower-power revision clocks groups of register file registers through
# gates beside the ctrl_clk gate. Each enable is divider ANDed with a write or
# read taken from ctrl_clk registers and AXI inputs. divider is low at the clk
# edge after every ctrl_clk edge, so the gate passes nothing there and the
# enable has two clk periods (proved by make lp-ctrl-gates-proof). The hold
# multiplier counts clk periods (-end), since by default it would count the
# launching ctrl_clk's and put the hold check a clk period before the launch.
# The other revisions have no such gate.
set register_file_gates [get_pins -quiet u_clock_reset.u_ctrl_gate_*/GATE]
if {[llength $register_file_gates]} {
    set_multicycle_path -setup 2 -from [get_clocks ctrl_clk] -to $register_file_gates
    set_multicycle_path -hold -end 1 -from [get_clocks ctrl_clk] -to $register_file_gates
}

# Test and phase ports
set half_period [expr {$::rbn_clk_period / 2}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set core_outputs [get_ports {ctrl_phase scan_out*}]
set_input_delay {*}$core -max $half_period $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $half_period $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Phase output
# The chip logic that takes ctrl_phase keeps its own time at a faster grade.
set_output_delay {*}$core -max $::rbn_ctrl_phase_budget [get_ports ctrl_phase]

# Asynchronous resets
# rst_n and ctrl_rst_n may change at any time and reach the logic only through
# two-flop synchronizers on clk. Bound the wire to the first stage to half a
# core period so it stays as short as a port path, and drop hold, which has no
# meaning for a pin that changes at any time. The zero input delay only gives
# the ports a clock for check_setup, and the bound replaces the budget.
set resets [get_ports {rst_n ctrl_rst_n}]
set_input_delay {*}$core 0.0 $resets
set_max_delay -ignore_clock_latency -from $resets $half_period
set_false_path -hold -from $resets
