# Timing budget of nemours_rbn

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set run $::env(SIGNOFF_RUN)
set spef $run/parasitics/$corner.spef
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    set spef $::env(TIMING_SPEF)
}
puts "Timing budget of $mode at $corner"
puts "Layout $run/layout/final.def"
puts "Parasitics $spef"

# Read the layout and one corner's libraries
# The SRAMs' fast model is at -55 C, the nearest to the -40 C corner.
set platform $::env(PLATFORM_DIR)
set sram_corner [string map {m40C m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}
read_def $run/layout/final.def

# Read the parasitics on both sides of the constraints
# The port budgets count from the registers' mean clock arrival, which the
# constraints take on the extracted wires once clock_tree_built is set.
# Sign-off reads the parasitics once more after the constraints, and so does
# this session, so that both time the same net models.
puts "Reading the parasitics and the $mode constraints"
read_spef $spef
set clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Compare the worst slacks with sign-off's
set report_file [open $run/report.json]
set report [read $report_file]
close $report_file
foreach {side check} {max setup min hold} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $report -> theirs]} {
        puts "FAIL $run/report.json holds no $key"
        exit 1
    }
    set ours [worst_slack -$side]
    puts [format "Worst %s slack %+.3f ns, sign-off %+.3f ns" $check $ours $theirs]
    if {abs($ours - $theirs) > 0.005} {
        puts [format "FAIL worst %s slack differs from sign-off's by %.3f ns" $check [expr {$ours - $theirs}]]
        exit 1
    }
}

# Find the worst path of one side as its slack, startpoint and endpoint
# The timer frees the paths of one search at the next, so each is read at once.
proc worst_path {side args} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack {*}$args] 0]
    if {$end eq ""} {
        return ""
    }
    # A path end can carry no startpoint object
    if {[catch {get_full_name [get_property $end startpoint]} start]} {
        set start "(no startpoint)"
    }
    list [get_property $end slack] $start [get_full_name [get_property $end endpoint]]
}

# Write a path as its slack or its two ends
proc slack_text {path} {
    if {$path eq ""} {
        return none
    }
    format %+.3f [lindex $path 0]
}

proc path_text {path} {
    if {$path eq ""} {
        return "no path"
    }
    return "[lindex $path 1] -> [lindex $path 2]"
}

# Report one path group's worst setup and hold
# A group with no path on either side means that its pins match nothing,
# which fails the run.
set empty_groups {}
proc group {label note args} {
    set setup [worst_path max {*}$args]
    set hold [worst_path min {*}$args]
    if {$setup eq "" && $hold eq ""} {
        lappend ::empty_groups $label
    }
    puts [format "%-30s %8s %8s  %s" $label [slack_text $setup] [slack_text $hold] $note]
    puts "    setup: [path_text $setup]"
    puts "    hold:  [path_text $hold]"
}

# Place a pin in the DEF and measure Manhattan distances in microns
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc location {pin} {
    if {[get_property $pin is_port]} {
        lassign [[[ord::get_db_block] findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
    } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {from to} {
    lassign [location $from] x1 y1
    lassign [location $to] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

puts ""
puts [format "%-30s %8s %8s  %s" "Path group ($mode, $corner)" "Setup" "Hold" "Note"]

# Accumulate loop of each bank
# The loop ends at the result register and the saturation flag. Its reach is
# the distance from each result bit to the SRAM's B_DIN pin of that bit, the
# largest and the mean.
foreach bank {0 1 2 3 4 5 6 7} name {A1 A2 A3 A4 B1 B2 B3 B4} {
    set reaches {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set register [get_pins u_bank$bank.result_data\[$bit\]*/Q]
        set sram_pin [get_pins u_bank$bank.u_sram.u_macro/B_DIN\[$bit\]]
        lappend reaches [distance $register $sram_pin]
    }
    set note [format "u_bank%d, B_DIN to result %.0f um, mean %.0f um" $bank \
        [tcl::mathfunc::max {*}$reaches] [expr {[tcl::mathop::+ {*}$reaches] / 32.0}]]
    group "Accumulate loop $name" $note -to [get_pins [list u_bank$bank.result_data*/D u_bank$bank.saturated*/D]]
}

# Walk up a clock pin's net to the first clock gate, or to the port
proc clock_source {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

# Stall loop of each lane
# The stall is decoded from both lanes' bin registers and the priority
# register. It holds a stage through the enable of the stage's clock gate and
# the table through its read enable. The write side of the input buffer is
# never held, and the search finds no path to its two gates. Where the
# priority state has more than one register, a held register's reach counts
# from the nearest.
set priority [get_pins u_arbiter.u_priority.*/Q]
set stall_sources [concat [get_pins u_lane*.u_binning.u_output.data_out*/Q] $priority]
foreach lane {0 1} {
    set enables [get_pins [list u_lane$lane.u_table.u_macro/A_MEN u_lane$lane.u_table.u_macro/A_REN]]
    set held_gates {}
    foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" u_lane$lane.*] {
        set enable [get_pins [get_full_name $gate]/GATE]
        if {[worst_path max -from $stall_sources -to $enable] ne ""} {
            lappend enables $enable
            lappend held_gates [get_full_name $gate]
        }
    }
    set farthest 0
    set farthest_register ""
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![string match u_lane$lane.* [get_full_name $pin]]} continue
        if {[clock_source $pin] ni $held_gates} continue
        set reach [tcl::mathfunc::min {*}[lmap state $priority {distance $state $pin}]]
        if {$reach > $farthest} {
            set farthest $reach
            set farthest_register [get_full_name [get_cells -of_objects $pin]]
        }
    }
    group "Stall loop lane $lane" [format "%d gates, farthest held register %.0f um from the priority register" \
        [llength $held_gates] $farthest] -from $stall_sources -to $enables
    puts "    farthest held register: $farthest_register"
}

# Priority state
# The ECO revision holds lane 1's first loss in a spare scan flop, the only
# spare flop whose data input is no longer tied off.
set state_inputs [get_pins u_arbiter.u_priority.*/D]
foreach pin [get_pins -quiet spare_flop_*/D] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_tielo"} {
        lappend state_inputs $pin
    }
}
group "Priority state" "[llength $state_inputs] registers" -to $state_inputs

# Gate enables of the lower-power revision
# A unit gate is clocked ahead of the stage gates below it, and the register
# file's gates take two clk periods from ctrl_clk. The other revisions have
# none of these gates.
set unit_enables [get_pins -quiet u_*.u_unit_gate.u_cell/GATE]
if {[llength $unit_enables]} {
    group "Unit gate enables" "[llength $unit_enables] gates, lanes and banks" -to $unit_enables
    group "Unit gate enables from ports" "push from the event ports" \
        -from [get_ports {evt0_valid evt1_valid}] -to $unit_enables
}
set control_enables [get_pins -quiet {u_run_control.u_gate_*/GATE u_counters.*u_gate_*/GATE u_readout.u_gate_engine*/GATE}]
if {[llength $control_enables]} {
    group "Control register enables" "[llength $control_enables] gates" -to $control_enables
}
set register_file_enables [get_pins -quiet u_clock_reset.u_ctrl_gate_*/GATE]
if {[llength $register_file_enables]} {
    group "Register file enables" "[llength $register_file_enables] gates, two clk periods" -to $register_file_enables
}

# SRAM read data, SRAM inputs and their hold
set tables [get_cells u_lane*.u_table.u_macro]
set banks [get_cells u_bank*.u_sram.u_macro]
group "Table read data to registers" "T0, T1" -from $tables
group "Bank read data to registers" "A1 to B4" -from $banks
group "Registers to table inputs" "T0, T1" -to $tables
group "Registers to bank inputs" "A1 to B4" -to $banks

# Crossings between the core and control clocks
if {[llength [get_clocks -quiet ctrl_clk]]} {
    group "clk to ctrl_clk" "" -from [get_clocks clk] -to [get_clocks ctrl_clk]
    group "ctrl_clk to clk" "" -from [get_clocks ctrl_clk] -to [get_clocks clk]
} else {
    puts [format "%-30s %8s %8s  %s" "clk and ctrl_clk" "-" "-" "no ctrl_clk in $mode"]
}

# Port groups
group "Event lane inputs" "" -from [get_ports {evt0_valid evt0_pixel* evt0_tof* evt1_valid evt1_pixel* evt1_tof*}]
group "Event lane outputs" "" -to [get_ports {evt0_ready evt1_ready}]
group "Readout input" "" -from [get_ports rdo_ready]
group "Readout outputs" "" -to [get_ports {rdo_valid rdo_data* rdo_last}]
group "AXI4-Lite inputs" "" -from [get_ports -filter "direction == input" s_axi_*]
group "AXI4-Lite outputs and irq" "" -to [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
group "Test inputs" "scan_en, test_mode, scan_in" -from [get_ports {scan_en test_mode scan_in*}]
group "Phase and scan outputs" "" -to [get_ports {ctrl_phase scan_out*}]
group "Reset inputs" "" -from [get_ports {rst_n ctrl_rst_n}]

# Scan chains and reset release inside the block
group "Scan chains" "to every scan input" -to [get_pins */SCD]
group "Reset release" "recovery and removal" -to [get_pins */RESET_B]

# Measure the SRAM clock lead and the range that each pin's paths allow
# The lead is the clk register mean less the pin's arrival, both midway
# between early and late. Moving a pin by the lead's change moves its late
# arrival 5% more and its early one 5% less, the derates of the constraints.
# Read data setup and input hold set the least lead, input setup and read
# data hold the most.
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Take the mean latency of a clock's registers, SRAMs and clock gates left out
proc register_mean {clock} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} continue
        lappend times [latency $pin]
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

lassign [register_mean clk] register_mean register_count
puts ""
puts [format "clk register mean %.3f ns over %d registers" $register_mean $register_count]
puts [format "%-34s %6s %6s %8s %8s %8s %8s %14s" "SRAM clock pin" "Lead" "Slew" \
    "Read su" "Read ho" "In su" "In ho" "Lead allowed"]
set least -1e9
set most 1e9
set leads {}
foreach sram [concat $tables $banks] {
    foreach port {A B} {
        set clock_pin [get_pins -quiet [get_full_name $sram]/${port}_CLK]
        if {![llength $clock_pin]} continue
        set lead [expr {$register_mean - [latency $clock_pin]}]
        lappend leads $lead
        set outputs [get_pins -quiet -filter "direction == output" [get_full_name $sram]/${port}_DOUT*]
        set inputs [get_pins -filter "direction == input && is_register_clock == 0" [get_full_name $sram]/${port}_*]
        set slacks {}
        foreach {side pins} [list max $outputs min $outputs max $inputs min $inputs] {
            set path [expr {[llength $pins] ? [worst_path $side -through $pins] : ""}]
            lappend slacks [lindex $path 0]
        }
        lassign $slacks read_setup read_hold input_setup input_hold
        set low [expr {$lead - [tcl::mathfunc::min {*}[lmap slack [list $read_setup $input_hold] {
            if {$slack eq ""} continue
            expr {$slack / 1.05}
        }]]}]
        set high [expr {$lead + [tcl::mathfunc::min {*}[lmap slack [list $input_setup $read_hold] {
            if {$slack eq ""} continue
            expr {$slack / 0.95}
        }]]}]
        set least [expr {max($least, $low)}]
        set most [expr {min($most, $high)}]
        puts [format "%-34s %6.3f %6.3f %8s %8s %8s %8s %6.3f..%.3f" [get_full_name $clock_pin] $lead \
            [get_property $clock_pin slew_max] {*}[lmap slack $slacks {
                if {$slack eq ""} { string cat - } else { format %+.3f $slack }
            }] $low $high]
    }
}
puts [format "SRAM clock lead at %s in %s: measured %.3f to %.3f ns, allowed %.3f to %.3f ns" $corner $mode \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $least $most]

# Measure the ctrl_clk registers against the clk mean and the range that the
# crossings allow
# Moving the ctrl_clk registers later helps setup from clk and hold to clk,
# and costs hold from clk and setup to clk, with the same 5% on each side.
if {[llength [get_clocks -quiet ctrl_clk]]} {
    set offset [expr {[lindex [register_mean ctrl_clk] 0] - $register_mean}]
    set into_control [list [lindex [worst_path max -from [get_clocks clk] -to [get_clocks ctrl_clk]] 0] \
        [lindex [worst_path min -from [get_clocks clk] -to [get_clocks ctrl_clk]] 0]]
    set into_core [list [lindex [worst_path max -from [get_clocks ctrl_clk] -to [get_clocks clk]] 0] \
        [lindex [worst_path min -from [get_clocks ctrl_clk] -to [get_clocks clk]] 0]]
    set low [expr {$offset - min([lindex $into_control 0], [lindex $into_core 1]) / 0.95}]
    set high [expr {$offset + min([lindex $into_control 1], [lindex $into_core 0]) / 1.05}]
    puts [format "ctrl_clk registers from the clk mean at %s: measured %+.3f ns, allowed %+.3f to %+.3f ns" \
        $corner $offset $low $high]
}

# Rank the ten worst setup endpoints and what limits each
# A path from an SRAM is limited by the macro's clock to output. Otherwise
# clock skew limits it where the launch clock arrives over 0.3 ns after the
# capture clock, wire where nets and the buffers that drive them take over a
# quarter of the data path, and logic depth in every other case. The paths are
# copied out before any arrival is asked for, since that frees them.
set worst_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set points [lmap point [get_property $end points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    lappend worst_ends [list [get_property $end slack] [get_property $end startpoint] \
        [get_full_name [get_property $end endpoint]] [expr {[$end target_clk_delay] * 1e9}] $points]
}

puts ""
puts "Ten worst setup endpoints ($mode, $corner), times in ns:"
puts [format "%3s %7s %7s %7s %6s %6s %6s %6s %9s %7s  %s" "" "Slack" "Launch" "Capture" "Start" "Logic" \
    "Buffer" "Net" "Cells/buf" "Wire um" "Limit"]
set rank 0
foreach worst [lrange $worst_ends 0 9] {
    lassign $worst slack start end_name capture points
    set start_cell ""
    set launch ""
    set start_delay 0
    if {![get_property $start is_port]} {
        set start_cell [get_cells -of_objects $start]
        set clock_pins [get_pins -of_objects $start_cell -filter "is_register_clock == 1"]
        if {[llength $clock_pins] > 1} {
            set clock_pins [get_pins [get_full_name $start_cell]/[string index [get_property $start lib_pin_name] 0]_CLK]
        }
        set launch [get_property $clock_pins arrival_max_rise]
        set start_delay [expr {[lindex $points 0 1] - $launch}]
    }
    set cell_delay 0
    set buffer_delay 0
    set wire_delay 0
    set depth 0
    set buffers 0
    set length 0
    foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
        lassign $previous from from_time
        lassign $point to to_time
        if {![get_property $from is_port] && ![get_property $to is_port] \
            && [get_full_name [get_cells -of_objects $from]] eq [get_full_name [get_cells -of_objects $to]]} {
            set cell_delay [expr {$cell_delay + $to_time - $from_time}]
            incr depth
            set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $to]]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                incr buffers
                set buffer_delay [expr {$buffer_delay + $to_time - $from_time}]
            }
        } else {
            set wire_delay [expr {$wire_delay + $to_time - $from_time}]
            set length [expr {$length + [distance $from $to]}]
        }
    }
    set data_path [expr {$start_delay + $cell_delay + $wire_delay}]
    if {$start_cell ne "" && [[[sta::sta_to_db_inst $start_cell] getMaster] isBlock]} {
        set limit "macro clock to output"
    } elseif {$launch ne "" && $launch - $capture > 0.3} {
        set limit "clock skew"
    } elseif {$wire_delay + $buffer_delay > $data_path / 4.0} {
        set limit "wire"
    } else {
        set limit "logic depth"
    }
    puts [format "%3d %+7.3f %7s %7.3f %6.3f %6.3f %6.3f %6.3f %9s %7.0f  %s" [incr rank] $slack \
        [expr {$launch eq "" ? "port" : [format %.3f $launch]}] $capture $start_delay \
        [expr {$cell_delay - $buffer_delay}] $buffer_delay $wire_delay $depth/$buffers $length $limit]
    puts "      [get_full_name $start] -> $end_name"
}

# Write the worst paths in full
set paths $::env(TIMING_OUT)/${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $paths
puts ""
puts "Worst paths written to $paths"

if {[llength $empty_groups]} {
    puts "FAIL no path in: [join $empty_groups {, }]"
    exit 1
}
puts "Timing budget of $mode at $corner done"
