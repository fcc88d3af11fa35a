# Repair of the shapes that the routing check marked

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Give the net of a name from the checker's report
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Fill the notches and route the other marked nets again
# The router's own check passes a few shapes that the sign-off checker marks
# on Metal1 and Metal2. Most are notches between two shapes of one net at a
# pin, which routing again only draws anew, so metal of that net fills the
# gap. Nets of other markers are taken up and routed again with another seed.
set stream [open $::env(ROUTE_MARKS)]
set marks [split [string trim [read $stream]] \n]
close $stream
# Draw a rectangle of metal onto a net's wire
proc patch_net {net layer x_low y_low x_high y_high} {
    set tech [[ord::get_db] getTech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}]
    $encoder addRect 0 0 [expr {round(($x_high - $x_low) * $dbu)}] [expr {round(($y_high - $y_low) * $dbu)}]
    $encoder end
}

set patches 0
set ripped {}
foreach mark $marks {
    lassign $mark rule layer x_low y_low x_high y_high nets
    set net NULL
    if {[llength $nets] == 1} {
        set net [find_net $block [lindex $nets 0]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL" && $rule eq "Metal Spacing" && $::env(ROUTE_ROUND) < 3} {
        patch_net $net $layer $x_low $y_low $x_high $y_high
        incr patches
        continue
    }

    # Route the neighbourhood of a mark that its own net's rerouting kept
    # On the 1024-pixel derivative a Metal4 jog between a Via3 and a Via4 kept
    # its spacing mark through two fills and a rerouting of its net, which
    # the router drew again in the same place. From the fourth round every
    # net whose route guide crosses a 5 um window round such a mark is taken
    # up and routed again.
    if {$rule eq "Metal Spacing" && $::env(ROUTE_ROUND) >= 4} {
        set window [list [expr {round(($x_low - 2.5) * $dbu)}] [expr {round(($y_low - 2.5) * $dbu)}] \
            [expr {round(($x_high + 2.5) * $dbu)}] [expr {round(($y_high + 2.5) * $dbu)}]]
        foreach other [$block getNets] {
            if {[$other getSigType] in {POWER GROUND CLOCK} || [$other getWire] eq "NULL" || $other in $ripped} continue
            foreach guide [$other getGuides] {
                set box [$guide getBox]
                if {[$box xMax] >= [lindex $window 0] && [$box xMin] <= [lindex $window 2]
                        && [$box yMax] >= [lindex $window 1] && [$box yMin] <= [lindex $window 3]} {
                    odb::dbWire_destroy [$other getWire]
                    lappend ripped $other
                    break
                }
            }
        }
        continue
    }

    # Widen a narrow piece of one net to the layer's least width
    # Routing the net again clears most such pieces, so a piece is widened
    # only when it is marked again after a round that routed it anew. It
    # grows on both sides and out to the manufacturing grid.
    if {$net ne "NULL" && [$net getWire] ne "NULL" && $rule eq "Min Width" && $::env(ROUTE_ROUND) > 1} {
        set width [expr {[[$tech findLayer $layer] getMinWidth] / double($dbu)}]
        set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
        set grow_x [expr {max(0.0, $width - ($x_high - $x_low)) / 2}]
        set grow_y [expr {max(0.0, $width - ($y_high - $y_low)) / 2}]
        patch_net $net $layer [expr {floor(($x_low - $grow_x) / $grid + 1e-6) * $grid}] \
            [expr {floor(($y_low - $grow_y) / $grid + 1e-6) * $grid}] \
            [expr {ceil(($x_high + $grow_x) / $grid - 1e-6) * $grid}] \
            [expr {ceil(($y_high + $grow_y) / $grid - 1e-6) * $grid}]
        incr patches
        continue
    }
    foreach name $nets {
        set net [find_net $block $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && $net ni $ripped} {
            odb::dbWire_destroy [$net getWire]
            lappend ripped $net
        }
    }
}
puts "Route repair: $patches notches filled or pieces widened, [llength $ripped] nets taken up"
if {[llength $ripped]} {
    detailed_route -no_timing -or_seed $::env(ROUTE_ROUND) -verbose 1
}
write_db $::env(RESULTS_DIR)/5_route.odb
