# nemours_rbn layout constraints

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Scan chain links
# Functional mode holds scan_en low, which leaves every link of the chains
# untimed. The layout frees it, so that hold repair also covers the links,
# which shift mode times through the same clock tree. Both sign-off modes
# hold scan_en by case analysis again.
unset_case_analysis [get_ports scan_en]

# Scan enable tree
# scan_en is constant in functional mode and changes only while shifting at
# 25 MHz, where its budget is 30 ns, so its tree is not held to the
# functional half period for setup. Hold from scan_en stays timed.
set_false_path -setup -from [get_ports scan_en]
