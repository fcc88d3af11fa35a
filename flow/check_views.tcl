# Port timing of nemours_rbn and of its Liberty model

# Write each port's worst setup, hold and clock-to-output
# Every figure counts from the clock edge at the clk pin, so the budgets and
# reference registers of the constraints drop out. Setup and hold are the data
# path from the port less the capture clock's arrival, plus the register's
# margin, and clock-to-output is the arrival at the port.
# A port with paths to registers of two clocks, or to clock gates as well as
# registers, has a worst path in each path group, so the figure is the
# largest over them, as the model's arc is.
proc port_timing {output} {
    set stream [open $output w]
    foreach port [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
        foreach {check side} {setup max hold min} {
            set values {}
            foreach end [find_timing_paths -from [get_ports $port] -path_delay $side] {
                if {[$end target_clk_path] eq "NULL"} continue
                set start [lindex [get_property $end points] 0]
                set path [expr {[$end data_arrival_time] - [$start arrival]}]
                set capture [[$end target_clk_path] arrival]
                if {$check eq "setup"} {
                    lappend values [expr {$path + [$end margin] - $capture}]
                } else {
                    lappend values [expr {[$end margin] + $capture - $path}]
                }
            }
            if {![llength $values]} {
                puts $stream "$check $port -"
                continue
            }
            puts $stream [format "%s %s %.6f" $check $port [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
        }
    }
    foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
        foreach {check side pick} {output_max max max output_min min min} {
            set arrivals [lmap end [find_timing_paths -to [get_ports $port] -path_delay $side] { $end data_arrival_time }]
            if {![llength $arrivals]} {
                puts $stream "$check $port -"
                continue
            }
            puts $stream [format "%s %s %.6f" $check $port [sta::time_sta_ui [tcl::mathfunc::$pick {*}$arrivals]]]
        }
    }
    close $stream
}

set corner $::env(VIEW_CORNER)
set output $::env(CHECK_OUTPUT)
file mkdir [file dirname $output]

if {$::env(CHECK_SIDE) eq "block"} {
    # Read the routed block with its parasitics at the corner
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)

    # Read the constraints that the model was written from
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # Take no credit for clock paths that a port shares with its reference
    # A reference register gives each port's paths a common clock path of its
    # own, and the credit for it would rank the paths otherwise than the
    # model's arcs, which count from the clk pin.
    set ::sta_crpr_enabled 0
    port_timing $output

    # Write a top that holds the block alone, for the model's session
    set ports {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> name bit]} {
            set top [expr {[dict exists $ports $name] ? max($bit, [lindex [dict get $ports $name] 1]) : $bit}]
            dict set ports $name [list $direction $top]
        } else {
            dict set ports [$bterm getName] [list $direction ""]
        }
    }
    set names [lsort [dict keys $ports]]
    set stream [open $::env(CHECK_WRAPPER) w]
    puts $stream "module view_top ([join $names {, }]);"
    foreach name $names {
        lassign [dict get $ports $name] direction top
        puts $stream "  $direction [expr {$top eq "" ? "" : "\[$top:0\] "}]$name;"
    }
    puts $stream "  $::env(DESIGN_NAME) u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $stream "endmodule"
    close $stream
    puts "Block: $count ports timed at the $corner corner"
} else {
    # Read the model alone under a top of the same ports
    define_corners $corner
    read_liberty -corner $corner $::env(CHECK_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design view_top

    # Take the settings of the constraints that do not name the block's inside
    # Derates, case analysis and loads are read from the same file. The clock
    # is the one at the clk pin, since the model's arcs all refer to it, and
    # each port gets a zero delay on it.
    set stream [open $::env(VIEW_SDC)]
    set settings [lsearch -all -inline -regexp [split [read $stream] \n] {^(set_timing_derate|set_case_analysis|set_load) }]
    close $stream
    if {![llength $settings]} {
        error "no derate, case analysis or load found in $::env(VIEW_SDC)"
    }
    create_clock -name clk -period 100 [get_ports clk]
    set_propagated_clock [all_clocks]
    foreach line $settings {
        eval $line
    }
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]
    port_timing $output
    puts "Model: [llength [get_ports *]] ports timed at the $corner corner"
}
