# ECO: arbitration rule of the ECO revision

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# Give the one cell whose name matches a pattern
proc find_cell {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 951 "[llength $found] cells match $pattern, not one."
    }
    return [lindex $found 0]
}

# Follow a net back through buffers and inverters
# Returns the first net that another kind of cell drives, and whether the
# way there inverts.
proc trace_back {net} {
    set inverted 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    return [list $net $inverted]
}

# Find the priority register and what its next state is built from
# In the base revision the next state is (lane1_wins ^ conflict) & ~run_start,
# and its last gate is a NOR of the run-start register, through buffers or
# inverter pairs, with the inverse of lane1_wins ^ conflict.
set priority [find_cell {u_arbiter.u_priority.lane1_wins*}]
set run_start [find_cell {u_run_control.run_start*}]
set wins [[$priority findITerm Q] getNet]
set run_start_net [[$run_start findITerm Q] getNet]
set last_gate NULL
foreach iterm [[[$priority findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set last_gate [$iterm getInst]
    }
}
if {$last_gate eq "NULL" || ![string match sg13g2_nor2_* [[$last_gate getMaster] getName]]} {
    utl::error FLW 952 "The priority register's next state does not come from a two-input NOR."
}
set clear ""
set toggle_n ""
foreach pin {A B} {
    set net [[$last_gate findITerm $pin] getNet]
    lassign [trace_back $net] source inverted
    if {$source eq $run_start_net && !$inverted} {
        set clear $net
    } else {
        set toggle_n $net
        set toggle_pin $pin
    }
}
if {$clear eq "" || $toggle_n eq ""} {
    utl::error FLW 953 "The NOR ahead of the priority register has no run-start input."
}
puts "ECO: priority register [$priority getName], clear [$clear getName], toggle [$toggle_n getName]"

# Take the spare of a kind nearest to the priority register
# A spare is free while its inputs are still on its own tie cell.
set priority_box [$priority getBBox]
set anchor_x [expr {([$priority_box xMin] + [$priority_box xMax]) / 2}]
set anchor_y [expr {([$priority_box yMin] + [$priority_box yMax]) / 2}]
set used_spares {}
proc take_spare {master tie_pin} {
    upvar anchor_x x anchor_y y used_spares used
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {$inst in $used} continue
        set tie_net [[$inst findITerm $tie_pin] getNet]
        if {$tie_net eq "NULL" || ![string match spare_* [$tie_net getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] + [$box xMax] - 2 * $x) + abs([$box yMin] + [$box yMax] - 2 * $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 954 "No free spare $master is left."
    }
    $best setDoNotTouch 0
    lappend used $best
    return $best
}

# Connect a pin, and note both nets for routing again
set touched {}
proc wire_pin {inst pin net} {
    upvar touched touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}
proc make_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Begin the incremental routing
source [file join [file dirname [file normalize [info script]]] global_route.tcl]
global_route -start_incremental

# Take a spare scan flop for the first loss
# The spare flops head the scan chains on clk leaves, so the flop keeps its
# clock, scan input and scan output, and gets the core reset of the priority
# register.
set lost_once [take_spare sg13g2_sdfrbp_1 D]
set lost [[$lost_once findITerm Q] getNet]
set lost_n [make_net eco_lost_once_n]
wire_pin $lost_once Q_N $lost_n
wire_pin $lost_once RESET_B [[$priority findITerm RESET_B] getNet]

# Recover the conflict from the old next-state logic
# The NOR's other input is ~(lane1_wins ^ conflict), so an XNOR with
# lane1_wins gives conflict.
set conflict [make_net eco_conflict]
set gate [take_spare sg13g2_xnor2_1 A]
wire_pin $gate A $toggle_n
wire_pin $gate B $wins
wire_pin $gate Y $conflict

# Build the next lane1_wins: conflict ? lost_once : lane1_wins
set wins_next [make_net eco_wins_next]
set gate [take_spare sg13g2_mux2_1 A0]
wire_pin $gate A0 $wins
wire_pin $gate A1 $lost
wire_pin $gate S $conflict
wire_pin $gate X $wins_next
set wins_next_n [make_net eco_wins_next_n]
set gate [take_spare sg13g2_inv_1 A]
wire_pin $gate A $wins_next
wire_pin $gate Y $wins_next_n
wire_pin $last_gate $toggle_pin $wins_next_n

# Build the next lost_once: conflict ? ~(lost_once | lane1_wins) : lost_once
set held [make_net eco_lost_or_wins]
set gate [take_spare sg13g2_or2_1 A]
wire_pin $gate A $lost
wire_pin $gate B $wins
wire_pin $gate X $held
set lost_next_n [make_net eco_lost_next_n]
set gate [take_spare sg13g2_mux2_1 A0]
wire_pin $gate A0 $lost_n
wire_pin $gate A1 $held
wire_pin $gate S $conflict
wire_pin $gate X $lost_next_n
set lost_next [make_net eco_lost_next]
set gate [take_spare sg13g2_nor2_1 A]
wire_pin $gate A $lost_next_n
wire_pin $gate B $clear
wire_pin $gate Y $lost_next
wire_pin $lost_once D $lost_next
puts "ECO: spares used: [join [lmap inst $used_spares {$inst getName}] {, }]"

# Take up the wires of every touched net
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $touched] nets to route again: [join [lmap net $touched {$net getName}] { }]"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Mend antennas on the rerouted nets
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
