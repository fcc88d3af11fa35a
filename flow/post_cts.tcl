# SRAM clock branch and timing repair of nemours_rbn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAM clock pins left off the tree
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            lappend sram_pins $iterm
        }
    }
}
if {[llength $sram_pins] != 18} {
    utl::error FLW 951 "Found [llength $sram_pins] SRAM clock pins off the tree, not 18."
}

# Buffer the output of each unit gate
# The tree builder gives a gate's clock no buffer where it has eight loads or
# fewer, so a bank's unit gate, a drive-1 cell, drove its six stage gates
# across the bank's region and left one at 0.522 ns of slew at the slow
# corner. A buffer of drive 8 beside each unit gate that still drives gates
# itself after the tree is built drives its loads instead.
set unit_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm GCLK] getNet]
    set drives_gate 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm getInst] ne $inst && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set drives_gate 1
        }
    }
    if {!$drives_gate} continue
    insert_buffer -net [$clock_net getName] -buffer_cell sg13g2_buf_8 \
        -buffer_name unit_clock_buffer_$unit_buffers -net_name unit_clock_$unit_buffers
    incr unit_buffers
}
if {$unit_buffers} {
    detailed_placement
    puts "Unit gates: $unit_buffers clock buffers added"
}

# Buffer a long clock wire into a clock gate
# A gate's clock pin can hang on a branch of the tree far from its place:
# in the compact derivative's lane zone the tree fed lane 0's unit gate from
# a buffer 860 um away, and the routed wire left 0.214 ns of slew at its
# clock pin at the slow corner. Where CTS_GATE_REACH is set, a gate whose
# clock driver lies further than that (in x plus y) gets a buffer of drive 8
# half way along. Where CTS_GATE_SPAN is set too, so does a gate on a clock
# net whose pins span more than that (half perimeter): the 1024-pixel
# derivative's tree hung bank 1's unit gate 58 um from a trunk buffer whose
# net spans 1,470 um, and its clock pin saw 0.226 ns.
if {[info exists ::env(CTS_GATE_REACH)] && $::env(CTS_GATE_REACH) ne ""} {
    set reach [expr {$::env(CTS_GATE_REACH) * $dbu}]
    set span_limit [expr {[info exists ::env(CTS_GATE_SPAN)] && $::env(CTS_GATE_SPAN) ne "" ? $::env(CTS_GATE_SPAN) * $dbu : 1e12}]
    set reach_buffers 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set gate_box [$inst getBBox]
        set driver_box [$driver getBBox]
        set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0}]
        set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0}]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
        set distance [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]
        set span 0
        if {$span_limit < 1e12} {
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        if {$distance <= $reach && $span <= $span_limit} continue
        insert_buffer -load_pins [list [$inst getName]/CLK] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {($gate_x + $driver_x) / 2.0 / $dbu}] [expr {($gate_y + $driver_y) / 2.0 / $dbu}]] \
            -buffer_name gate_clock_buffer_$reach_buffers -net_name gate_clock_$reach_buffers
        puts [format "Gate clock: %s fed from %s over %.0f um on a net spanning %.0f um, buffered half way" \
            [$inst getName] [$driver getName] [expr {$distance / $dbu}] [expr {$span / $dbu}]]
        incr reach_buffers
    }
    if {$reach_buffers} {
        detailed_placement
    }
    puts "Gate clock: $reach_buffers buffers on clock wires longer than $::env(CTS_GATE_REACH) um"
}

# Start the SRAM branch at the clock port
# Where TABLE_CLOCK_LEAD is set, the pixel tables get a branch of their own
# (table_clock) with that lead, since a slower table read needs more lead
# than the banks.
set branches [list sram_clock $sram_pins $::env(SRAM_CLOCK_LEAD)]
if {[info exists ::env(TABLE_CLOCK_LEAD)] && $::env(TABLE_CLOCK_LEAD) ne ""} {
    set bank_pins {}
    set table_pins {}
    foreach iterm $sram_pins {
        if {[string match RM_IHPSG13_1P_* [[[$iterm getInst] getMaster] getName]]} {
            lappend table_pins $iterm
        } else {
            lappend bank_pins $iterm
        }
    }
    set branches [list sram_clock $bank_pins $::env(SRAM_CLOCK_LEAD) table_clock $table_pins $::env(TABLE_CLOCK_LEAD)]
}
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_names {}
foreach {name pins lead} $branches {
    lappend branch_names $name
    set branch_net [odb::dbNet_create $block $name]
    $branch_net setSigType CLOCK
    set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_root]
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $branch_net
    $root setLocation [expr {[$pin_box xMax] + 5 * $dbu}] [$pin_box yMin]
    $root setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm connect $branch_net
    }
}
global_connect

# Build the branch with a leaf for each facing pair of banks and each table
# The four clock pins of a pair lie within 30 x 180 um in their channel.
clock_tree_synthesis -clk_nets $branch_names -sink_clustering_size 4 -sink_clustering_max_diameter 250 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the mean latency of SRAM clock pins at the slow corner
proc sram_latency {pins} {
    set sum 0.0
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay each branch to its lead on the registers
# The branch is shorter than the register tree, so buffers at its root bring
# it to SRAM_CLOCK_LEAD ahead of the register mean at the slow corner. A
# buffer goes in while the gap left exceeds half of what the last one gained.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set register_mean [mean_clock_arrival clk slow]
foreach {name pins lead} $branches {
    set branch_net [$block findNet $name]
    set target [expr {$register_mean - $lead}]
    set arrival [sram_latency $pins]
    set gain 0.2
    set delays 0
    while {$target - $arrival > $gain / 2 && $delays < 8} {
        insert_buffer -net $branch_net -buffer_cell sg13g2_buf_4 \
            -buffer_name ${name}_delay_$delays -net_name ${name}_delay_$delays
        estimate_parasitics -placement
        set previous $arrival
        set arrival [sram_latency $pins]
        set gain [expr {$arrival - $previous}]
        incr delays
    }
    puts [format "%s: %d delay buffers, pins at %.3f ns against a register mean of %.3f ns (%+.3f)" \
        [dict get {sram_clock "SRAM clock" table_clock "Table clock"} $name] $delays $arrival $register_mean \
        [expr {$arrival - $register_mean}]]
}

# Put a buffer at every port that meets logic
# Placement buffers the ports, but timing-driven placement took the buffer
# of evt0_valid out again. Buffers added here are kept from later removal.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
        -buffer_name port_buffer_$port_buffers -net_name port_buffer_$port_buffers]
    set_dont_touch $buffer
    puts "Port [$bterm getName]: buffer added"
    incr port_buffers
}

# Read the layout constraints against the built tree
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the repaired timing over both corners
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Count chains of rebuffer cells
# Setup repair can string rebuffer cells along a side path and then fail on
# it, so the longest chain is reported.
set longest 0
set rebuffers 0
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    incr rebuffers
    set length 1
    set current $inst
    while {1} {
        set driver NULL
        set input [[$current findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match rebuffer* [$driver getName]]} break
        set current $driver
        incr length
    }
    set longest [expr {max($longest, $length)}]
}
puts "Rebuffer cells: $rebuffers, longest chain $longest"
