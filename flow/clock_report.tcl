# Clock tree report of nemours_rbn

set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
puts "Clock report of $stage at the $corner corner"

# Limits of the specification, Clock tree
# The SRAM lead and the ctrl_clk offset are ranges derived from the setup and
# hold margins of the signed-off layout at the slow and fast corners. The
# typical corner has neither range nor slew limit. A test tightens the slew
# limit.
set limits {
    slow {slew 0.2 tree_slew 0.2 lead {0.29 3.71} offset {-0.59 0.33}}
    typ {}
    fast {slew 0.2 tree_slew 0.2 lead {0.14 2.28} offset {-0.19 0.10}}
}
set limits [dict get $limits $corner]

# Report the register and gate clock-pin slew without a limit
# The 133 MHz grade's plan set none, and its layout stays as released.
if {[info exists ::env(CLOCK_TREE_SLEW_LIMIT)] && $::env(CLOCK_TREE_SLEW_LIMIT) eq "none"} {
    dict unset limits tree_slew
}
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && [dict exists $limits slew]} {
    dict set limits slew $::env(CLOCK_SLEW_LIMIT)
}

# Take a faster grade's lead range
# The grade's range is derived again from its shorter period.
set lead_range CLOCK_LEAD_[string toupper $corner]
if {[info exists ::env($lead_range)] && $::env($lead_range) ne ""} {
    dict set limits lead $::env($lead_range)
}

# Take a table lead range of its own
# Where the pixel tables read more slowly than the banks, their branch leads
# by more, and its range is derived for the table macro alone.
set table_range CLOCK_TABLE_LEAD_[string toupper $corner]
if {[info exists ::env($table_range)] && $::env($table_range) ne ""} {
    dict set limits table_lead $::env($table_range)
}

# Load one corner with the functional constraints
# The saved stages' constraints name the slow library in their drivers, so
# the functional constraints are read instead.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "Parasitics from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
}

# Take the latency midway between early and late, as sign-off does
proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Find the first clock gate or the port above a clock pin
proc clock_source {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return port
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

# Measure every register of each clock
set register_pins {}
set sram_pins {}
set table_pins {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros [$inst getName]
    foreach name {A_CLK B_CLK} {
        if {[$inst findITerm $name] ne "NULL"} {
            lappend sram_pins [get_pins [$inst getName]/$name]
            if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
                lappend table_pins [$inst getName]/$name
            }
        }
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macros} continue
    set gates_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gates_clock 1
        }
    }
    if {$gates_clock} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend register_pins $clock $pin
}

set means {}
set spreads {}
dict for {clock pins} $register_pins {
    set times [lmap pin $pins {latency $pin}]
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    dict set spreads $clock [list [lindex $sorted 0] $mean [lindex $sorted end]]
    puts [format "%-8s %5d registers, insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        $clock [llength $pins] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set register_mean [dict get $means clk]
if {[dict exists $means ctrl_clk]} {
    puts [format "ctrl_clk registers lie %+.3f ns from the clk mean" [expr {[dict get $means ctrl_clk] - $register_mean}]]
}

# Rank the gated branches by their distance from the mean
set branches {}
foreach pin [dict get $register_pins clk] {
    dict lappend branches [clock_source $pin] [latency $pin]
}
set ranked {}
dict for {source times} $branches {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend ranked [list [expr {$mean - $register_mean}] $source [llength $times]]
}
set ranked [lsort -real -index 0 $ranked]
puts "Branches of clk furthest from the mean (offset ns, source, registers):"
foreach item [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts [format "  %+.3f  %-50s %4d" {*}$item]
}

# Tell whether a value lies outside a range, where there is one
proc outside {value range} {
    expr {[llength $range] && ($value < [lindex $range 0] || $value > [lindex $range 1])}
}

# Measure the SRAM clock pins against the register mean
# The lead is the register mean less the pin's arrival.
set failures {}
puts [format "%-34s %9s %9s %9s" "SRAM clock pin" "arrival" "lead" "slew"]
set leads {}
set table_leads {}
set slews {}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
    set arrival [latency $pin]
    set lead [expr {$register_mean - $arrival}]
    set slew [get_property $pin slew_max]
    set range_name lead
    if {[dict exists $limits table_lead] && [get_full_name $pin] in $table_pins} {
        set range_name table_lead
        lappend table_leads $lead
    } else {
        lappend leads $lead
    }
    lappend slews $slew
    set flags ""
    if {[dict exists $limits $range_name] && [outside $lead [dict get $limits $range_name]]} {
        append flags " FAIL lead"
    }
    if {[dict exists $limits slew] && $slew > [dict get $limits slew]} {
        append flags " FAIL slew"
    }
    puts [format "%-34s %9.3f %9.3f %9.3f%s" [get_full_name $pin] $arrival $lead $slew $flags]
}

# List every clock figure and judge those that the specification limits
proc figure {name measured limit verdict} {
    puts [format "%-40s %-20s %-16s %s" $name $measured $limit $verdict]
    if {$verdict eq "FAIL"} {
        lappend ::failures $name
    }
}

# Write a limit's range, or none
proc range_text {range {number %.2f}} {
    if {![llength $range]} {
        return none
    }
    format "$number to $number" {*}$range
}

puts ""
puts "Clock figures at the $corner corner (ns)"
puts [format "%-40s %-20s %-16s %s" "Figure" "Measured" "Limit" "Verdict"]
dict for {clock spread} $spreads {
    figure "$clock insertion delay, min mean max" [format "%.3f %.3f %.3f" {*}$spread] none -
    figure "$clock register skew" [format %.3f [expr {[lindex $spread 2] - [lindex $spread 0]}]] none -
}
if {[dict exists $means ctrl_clk]} {
    set offset [expr {[dict get $means ctrl_clk] - $register_mean}]
    set range [expr {[dict exists $limits offset] ? [dict get $limits offset] : {}}]
    figure "ctrl_clk registers from the clk mean" [format %+.3f $offset] [range_text $range %+.2f] \
        [expr {![llength $range] ? "-" : [outside $offset $range] ? "FAIL" : "pass"}]
}
set least [tcl::mathfunc::min {*}$leads]
set most [tcl::mathfunc::max {*}$leads]
set range [expr {[dict exists $limits lead] ? [dict get $limits lead] : {}}]
figure "SRAM clock lead over the clk mean" [format "%.3f to %.3f" $least $most] [range_text $range] \
    [expr {![llength $range] ? "-" : [outside $least $range] || [outside $most $range] ? "FAIL" : "pass"}]
if {[dict exists $limits table_lead]} {
    set least [tcl::mathfunc::min {*}$table_leads]
    set most [tcl::mathfunc::max {*}$table_leads]
    set range [dict get $limits table_lead]
    figure "Table clock lead over the clk mean" [format "%.3f to %.3f" $least $most] [range_text $range] \
        [expr {[outside $least $range] || [outside $most $range] ? "FAIL" : "pass"}]
}
set slew [tcl::mathfunc::max {*}$slews]
if {[dict exists $limits slew]} {
    figure "SRAM clock-pin slew, largest" [format %.3f $slew] [format "at most %.2f" [dict get $limits slew]] \
        [expr {$slew > [dict get $limits slew] ? "FAIL" : "pass"}]
} else {
    figure "SRAM clock-pin slew, largest" [format %.3f $slew] none -
}
figure "SRAM clock pins on the branch" [llength $sram_pins] "exactly 18" [expr {[llength $sram_pins] == 18 ? "pass" : "FAIL"}]

# Measure the slew at every register and clock gate clock pin
set tree_slew 0.0
set tree_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $tree_slew} {
        set tree_slew $pin_slew
        set tree_pin [get_full_name $pin]
    }
}
if {[dict exists $limits tree_slew]} {
    figure "Register and gate clock-pin slew, largest" [format %.3f $tree_slew] \
        [format "at most %.2f" [dict get $limits tree_slew]] [expr {$tree_slew > [dict get $limits tree_slew] ? "FAIL" : "pass"}]
} else {
    figure "Register and gate clock-pin slew, largest" [format %.3f $tree_slew] none -
}
puts "    at $tree_pin"

if {[llength $failures]} {
    puts "FAIL [join $failures {; }]"
    exit 1
}
puts "PASSED"
