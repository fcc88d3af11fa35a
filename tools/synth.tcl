# Synthesis of nemours_rbn

# Read inputs from the make include
set top          $::env(DESIGN_NAME)
set output       $::env(SYNTH_OUTPUT)
set platform     $::env(PLATFORM_DIR)
set sram         $::env(SRAM_DIR)
set macros       $::env(SRAM_MACROS)
set rtl_files    $::env(RTL_FILES)
set parameters   $::env(SYNTH_PARAMETERS)
set constraints  $::env(SYNTH_SDC)
set dont_use     $::env(SYNTH_DONT_USE)

file mkdir $output
set_thread_count $::env(NUM_CORES)

# Load slow-corner cells, then the macros
read_liberty -dont_use $dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Load wires and cell sizes from LEF
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# Keep every register under its RTL name, in its RTL polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the RTL at the chosen kinematics width
set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files
link_design $top

# Keep every instantiated clock gate, open ones too
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# Keep the form of logic of the instances named in SYNTH_KEEP_FORM
# A reset bypass built as a mux stays blocked by test_mode's case analysis.
# Rebuilt with a consensus term, it leaves a timed path from the reset port
# through the whole reset tree in functional mode.
if {[info exists ::env(SYNTH_KEEP_FORM)] && $::env(SYNTH_KEEP_FORM) ne ""} {
    set_dont_touch [get_cells $::env(SYNTH_KEEP_FORM)]
}

read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $output/stages

# Write the netlist and reports
write_netlist $output/$top.v
report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 10

# Count cells for the floorplan
set cells 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
set summary [open $output/area.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macros $macro_count"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
close $summary
puts "cells $cells, cell area [format %.0f $cell_area] um2, macros $macro_count"
