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
set patches 0
set ripped {}
foreach mark $marks {
    lassign $mark rule layer x_low y_low x_high y_high nets
    if {$rule eq "Metal Spacing" && [llength $nets] == 1} {
        set net [find_net $block [lindex $nets 0]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}]
            $encoder addRect 0 0 [expr {round(($x_high - $x_low) * $dbu)}] [expr {round(($y_high - $y_low) * $dbu)}]
            $encoder end
            incr patches
            continue
        }
    }
    foreach name $nets {
        set net [find_net $block $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && $net ni $ripped} {
            odb::dbWire_destroy [$net getWire]
            lappend ripped $net
        }
    }
}
puts "Route repair: $patches notches filled, [llength $ripped] nets taken up"
if {[llength $ripped]} {
    detailed_route -no_timing -or_seed $::env(ROUTE_ROUND) -verbose 1
}
write_db $::env(RESULTS_DIR)/5_route.odb
