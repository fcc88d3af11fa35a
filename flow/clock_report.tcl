# Clock tree report of nemours_rbn

set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set slew_limit 0.2
set lead_target 0.5
puts "Clock report of $stage at the $corner corner"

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
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros [$inst getName]
    foreach name {A_CLK B_CLK} {
        if {[$inst findITerm $name] ne "NULL"} {
            lappend sram_pins [get_pins [$inst getName]/$name]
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
dict for {clock pins} $register_pins {
    set times [lmap pin $pins {latency $pin}]
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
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

# Measure the SRAM clock pins against the register mean
set failures 0
puts [format "%-34s %9s %9s %9s" "SRAM clock pin" "arrival" "offset" "slew"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
    set arrival [latency $pin]
    set slew [get_property $pin slew_max]
    set offset [expr {$arrival - $register_mean}]
    set flag ""
    if {$corner eq "slow" && $slew > $slew_limit} {
        set flag " FAIL slew"
        incr failures
    }
    puts [format "%-34s %9.3f %+9.3f %9.3f%s" [get_full_name $pin] $arrival $offset $slew $flag]
}
set offsets [lmap pin $sram_pins {expr {[latency $pin] - $register_mean}}]
puts [format "SRAM pins: %d, offset from the register mean %+.3f to %+.3f ns (aim -%.1f at the slow corner)" \
    [llength $sram_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $lead_target]

if {[llength $sram_pins] != 18} {
    puts "FAIL [llength $sram_pins] SRAM clock pins found, not 18"
    incr failures
}
if {$failures} {
    puts "FAILED: $failures faults"
    exit 1
}
puts "PASSED"
