# Pin placement of nemours_rbn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set keepout $::env(KEEPOUT_SIZE)
set clearance 20.0

# Find the macro outlines
set tables {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    if {[string match RM_IHPSG13_1P_* [$master getName]]} {
        lappend tables $outline
    } else {
        lappend banks $outline
    }
}
set tables [lsort -real -index 1 $tables]

# Event lanes and test pins on the west edge
# Lane 1 sits in the south half and lane 0 in the north half, so the clock,
# reset and scan pins go between them. With upright tables in the west
# corners all go between the tables. With the tables turned and stood on the
# west edge, each lane's pins lie in front of its own table, whose length
# their wires cross on the top signal layer, and the clock, reset and scan
# pins in the gap between the tables.
if {$::env(TABLE_PLACE) eq "west"} {
    set lane1_region "left:[expr {[lindex $tables 0 1] + $clearance}]-[expr {[lindex $tables 0 3] - $clearance}]"
    set test_region "left:[expr {[lindex $tables 0 3] + $clearance}]-[expr {[lindex $tables end 1] - $clearance}]"
    set lane0_region "left:[expr {[lindex $tables end 1] + $clearance}]-[expr {[lindex $tables end 3] - $clearance}]"
} else {
    set west_low [expr {[lindex $tables 0 3] + $clearance}]
    set west_high [expr {[lindex $tables end 1] - $clearance}]
    set west_middle [expr {($west_low + $west_high) / 2}]
    set test_half 60.0
    set lane1_region "left:$west_low-[expr {$west_middle - $test_half}]"
    set test_region "left:[expr {$west_middle - $test_half}]-[expr {$west_middle + $test_half}]"
    set lane0_region "left:[expr {$west_middle + $test_half}]-$west_high"
}

# Readout on the east edge, beside the middle band between the banks
set east_banks {}
foreach outline $banks {
    if {$die_x1 - [lindex $outline 2] < 50.0} {
        lappend east_banks $outline
    }
}
set east_banks [lsort -real -index 1 $east_banks]
set widest 0.0
for {set i 1} {$i < [llength $east_banks]} {incr i} {
    set gap_low [lindex $east_banks [expr {$i - 1}] 3]
    set gap_high [lindex $east_banks $i 1]
    if {$gap_high - $gap_low > $widest} {
        set widest [expr {$gap_high - $gap_low}]
        set readout_region "right:[expr {$gap_low + $clearance}]-[expr {$gap_high - $clearance}]"
    }
}

# Control port on the north edge, between the lane 0 table and the keep-out
set north_low [expr {[lindex $tables end 2] + $clearance}]
set north_high [expr {$die_x1 - $keepout - $clearance}]
set control_region "top:$north_low-$north_high"

# Constrain every port to its edge
set groups [list \
    $lane0_region   {evt0_*} \
    $lane1_region   {evt1_*} \
    $test_region    {clk rst_n scan_en test_mode scan_in* scan_out*} \
    $readout_region {rdo_*} \
    $control_region {s_axi_* irq ctrl_rst_n ctrl_phase}]
set assigned {}
foreach {region patterns} $groups {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -region $region -pin_names $names
    lappend assigned {*}$names
    puts "Pins [llength $names] on $region: $patterns"
}

# Stop on a port that no group holds
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 911 "Ports without an edge: $missing"
}

# Take every pin's place from an earlier layout
# A grade that must drop into the base's place in the chip takes the pin
# places that the base's placement wrote. Each pin is then fixed, and the
# placer finds none left to move.
set pin_shift [expr {[info exists ::env(PIN_SHIFT)] ? $::env(PIN_SHIFT) : ""}]
set pin_insert [expr {[info exists ::env(PIN_INSERT)] ? $::env(PIN_INSERT) : ""}]
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne "" && $pin_shift eq "" && $pin_insert eq ""} {
    source $::env(PIN_PLACES)
    puts "Pins placed as in $::env(PIN_PLACES)"
}

# Take the places with stated moves
# A derivative that keeps the earlier layout's edges but not every pin moves
# the groups named in PIN_SHIFT (pattern and distance along the edge, um) and
# puts each new pin of PIN_INSERT (new pin and the pin it follows) one pin
# pitch past the pin it follows, pushing the pins that it meets on along the
# edge. The pitch is the earlier layout's, two tracks.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne "" && ($pin_shift ne "" || $pin_insert ne "")} {
    set pin_pitch 0.84
    set places {}
    set stream [open $::env(PIN_PLACES)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
            dict set places $name [list $layer $x $y]
        } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
            utl::error FLW 914 "Cannot read the pin place $line."
        }
    }
    close $stream

    # Shift the named groups
    foreach {pattern distance} $pin_shift {
        set moved 0
        dict for {name place} $places {
            if {![string match $pattern $name]} continue
            lassign $place layer x y
            if {$x < 1.0 || $x > $die_x1 - 1.0} {
                set y [expr {$y + $distance}]
            } else {
                set x [expr {$x + $distance}]
            }
            dict set places $name [list $layer $x $y]
            incr moved
        }
        puts [format "Pins %d matching %s moved %.2f um along their edge" $moved $pattern $distance]
    }

    # Insert each new pin after its neighbour
    foreach {name after} $pin_insert {
        if {![dict exists $places $after] || [dict exists $places $name]} {
            utl::error FLW 915 "Cannot put $name after $after."
        }
        lassign [dict get $places $after] layer x y
        set upright [expr {$x < 1.0 || $x > $die_x1 - 1.0}]
        set position [expr {($upright ? $y : $x) + $pin_pitch}]
        set beyond {}
        dict for {other place} $places {
            lassign $place other_layer other_x other_y
            if {$upright && abs($other_x - $x) < 1e-6 && $other_y > $y + 1e-6} {
                lappend beyond [list $other $other_y]
            } elseif {!$upright && abs($other_y - $y) < 1e-6 && $other_x > $x + 1e-6} {
                lappend beyond [list $other $other_x]
            }
        }
        dict set places $name [expr {$upright ? [list $layer $x $position] : [list $layer $position $y]}]
        set pushed 0
        set last $position
        foreach item [lsort -real -index 1 $beyond] {
            if {[lindex $item 1] > $last + $pin_pitch - 1e-6} break
            set last [expr {$last + $pin_pitch}]
            lassign [dict get $places [lindex $item 0]] other_layer other_x other_y
            dict set places [lindex $item 0] [expr {$upright ? [list $other_layer $other_x $last] : [list $other_layer $last $other_y]}]
            incr pushed
        }
        puts [format "Pin %s put after %s, %d pins pushed on by %.2f um" $name $after $pushed $pin_pitch]
    }

    # Place every pin
    dict for {name place} $places {
        lassign $place layer x y
        place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] [format %.2f $y]] -force_to_die_boundary
    }
    puts "Pins placed as in $::env(PIN_PLACES) with the moves above"
}

# Keep an earlier layout's pin order in a new outline
# Each group's pins are sorted along their edge by their places in the
# earlier layout and spread evenly over the group's region here, on the
# same layers, snapped to the tracks (0.48 um across, 0.42 um up).
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
    set earlier {}
    set stream [open $::env(PIN_ORDER)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
            dict set earlier $name [list $layer $x $y]
        }
    }
    close $stream
    foreach {region patterns} $groups {
        if {![regexp {^(left|right|top):([-0-9.]+)-([-0-9.]+)$} $region -> edge low high]} {
            utl::error FLW 912 "Cannot read the pin region $region."
        }
        set along [expr {$edge eq "top" ? 2 : 3}]
        set ordered {}
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {![dict exists $earlier $name]} {
                utl::error FLW 913 "$name has no place in $::env(PIN_ORDER)."
            }
            lappend ordered [list $name {*}[dict get $earlier $name]]
        }
        set ordered [lsort -real -index $along $ordered]
        set step [expr {($high - $low) / [llength $ordered]}]
        set index 0
        foreach pin $ordered {
            lassign $pin name layer
            set position [expr {$low + ($index + 0.5) * $step}]
            if {$edge eq "top"} {
                set location [list [expr {round($position / 0.48) * 0.48}] $die_y1]
            } else {
                set location [list [expr {$edge eq "left" ? 0.0 : $die_x1}] [expr {round($position / 0.42) * 0.42}]]
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            incr index
        }
        puts [format "Pins %d on %s in the order of %s" [llength $ordered] $region [file tail $::env(PIN_ORDER)]]
    }
}
