# Failing endpoints of a layout at a faster grade

set run $::env(SIGNOFF_RUN)
set corner slow_1p08V_125C
set spef $run/parasitics/$corner.spef
set grade_sdc $::env(GRADE_SDC)
puts "Layout $run/layout/final.def"
puts "Parasitics $spef"

# Read the layout and the slow corner's libraries
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$corner.lib
}
read_def $run/layout/final.def

# Read the parasitics on both sides of the constraints
# With GRADE_SDC empty the layout is timed at its own periods, and an
# endpoint fails the grade when its slack is short of the period's change,
# once for clk and twice for ctrl_clk. That bar is too strict for the reset
# pins, whose bound is half a period, so only the grade's own constraints
# give the list.
read_spef $spef
set clock_tree_built 1
if {$grade_sdc ne ""} {
    puts "Grade constraints $grade_sdc"
    source $grade_sdc
}
read_sdc $::env(ROOT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Set the bar for each capture clock
set clk_period [get_property [get_clocks clk] period]
set bar(clk) 0.0
set bar(ctrl_clk) 0.0
set bar(none) 0.0
if {$grade_sdc eq ""} {
    set step [expr {$clk_period - $::env(GRADE_PERIOD)}]
    set bar(clk) $step
    set bar(ctrl_clk) [expr {2 * $step}]
    set bar(none) $step
}
puts [format "clk period %.3f ns, bars: clk %.3f ns, ctrl_clk %.3f ns" $clk_period $bar(clk) $bar(ctrl_clk)]
puts [format "Worst setup slack %+.3f ns" [worst_slack -max]]

# List every endpoint under its clock's bar
set limit [expr {max($bar(clk), $bar(ctrl_clk))}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set out [open $::env(GRADE_OUTPUT) w]
set failing 0
foreach end $ends {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "NULL"} {
        set clock_name none
    } else {
        set clock_name [get_name $clock]
    }
    set slack [get_property $end slack]
    if {$slack >= $bar($clock_name)} {
        continue
    }
    incr failing
    # Some path ends carry no startpoint object
    if {[catch {get_full_name [get_property $end startpoint]} start_name]} {
        set start_name "(no startpoint)"
    }
    puts $out [format "%+.3f %s %s %s" [expr {$slack - $bar($clock_name)}] $clock_name \
        [get_full_name [get_property $end endpoint]] $start_name]
}
close $out
puts "Endpoints read [llength $ends], failing $failing"
