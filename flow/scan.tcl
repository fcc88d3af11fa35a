# Scan insertion for nemours_rbn

# The flow sources this file after the floorplan, to swap the flops, and again
# after the first global placement, to stitch the chains. It tells the two
# apart by whether plain flops are left.

# The flow sources this file inside a procedure, so the procedures below
# reach dbu as a global.
global dbu
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

# Order items {object x y} along horizontal bands, west to east and back
proc serpentine {items band} {
    set banded {}
    foreach item $items {
        lassign $item object x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend banded [list $row $key $object $x $y]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
        lappend ordered [lrange $entry 2 4]
    }
    return $ordered
}

# Give the centre of an instance in microns
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

if {[llength $plain_flops]} {

    # Swap every flop for its scan twin
    # odb keeps connections only across masters with the same pins, so each
    # twin is made afresh under the flop's name and takes over its nets. Its
    # scan input stays open until the chains are stitched.
    foreach inst $plain_flops {
        set name [$inst getName]
        set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        $inst rename "${name}__plain"
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        odb::dbInst_destroy $inst
    }
    puts "Scan: swapped [llength $plain_flops] flops for their scan twins"

} else {

    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend scan_flops $inst
        }
    }
    set flop_count [llength $scan_flops]
    if {$flop_count < $chain_count} {
        utl::error FLW 921 "Only $flop_count scan flops were found; the swap after the floorplan did not run."
    }

    # Mark synchronizer first stages
    # A flop whose data comes from an input pin, through buffers at most, may
    # go metastable, so it must never drive a scan output.
    set first_stages {}
    foreach inst $scan_flops {
        set net [[$inst findITerm D] getNet]
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                lappend first_stages [$inst getName]
                break
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    puts "Scan: [llength $first_stages] flops take data straight from an input pin"

    # Divide the flops into eight regions of equal count
    # The flops are cut into four rows by height and each row into two halves
    # by width, so the chains differ in length by one flop at most.
    set items {}
    foreach inst $scan_flops {
        lappend items [list $inst {*}[centre $inst]]
    }
    set items [lsort -real -index 2 $items]
    set bounds {}
    for {set k 0} {$k <= $chain_count} {incr k} {
        lappend bounds [expr {round(double($k) * $flop_count / $chain_count)}]
    }
    set chains {}
    for {set row 0} {$row < $chain_count / 2} {incr row} {
        set low [lindex $bounds [expr {2 * $row}]]
        set middle [lindex $bounds [expr {2 * $row + 1}]]
        set high [lindex $bounds [expr {2 * $row + 2}]]
        set row_items [lsort -real -index 1 [lrange $items $low [expr {$high - 1}]]]
        lappend chains [lrange $row_items 0 [expr {$middle - $low - 1}]]
        lappend chains [lrange $row_items [expr {$middle - $low}] end]
    }

    # Stitch each region along bands of 30 um
    set index 0
    foreach region $chains {
        set order [lmap item [serpentine $region 30.0] {lindex $item 0}]
        set last [llength $order]
        while {[[lindex $order [incr last -1]] getName] in $first_stages} {}
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $order {
            [$flop findITerm SCD] connect $previous
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]__scan"]
                $output connect $previous
            }
        }

        # Drive the scan output from the last flop
        # The output was tied low by synthesis, so its drivers go, with a tie
        # cell that is left without loads.
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"}}]
            odb::dbInst_destroy $driver
            foreach net $inputs {
                if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
                set tie [[lindex [$net getITerms] 0] getInst]
                if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                }
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        lassign [centre [lindex $order end]] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED

        puts "Scan: chain $index holds [llength $order] flops, ending at [[lindex $order end] getName]"
        incr index
    }

    # Build the scan enable tree
    # The library allows a fanout of 8, so the loads are grouped eight at a
    # time along bands, level by level, with a buffer at each group's centre.
    # The pin keeps at most seven, leaving one load for the spare flops. The
    # tree is kept from later buffer removal and resizing.
    set sinks {}
    foreach iterm [$scan_enable getITerms] {
        lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
    set core [$block getCoreArea]
    set core_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
    set level 0
    set buffers 0
    set tree {}
    while {[llength $sinks] > 7} {
        incr level
        set band [expr {sqrt(8.0 * $core_area / [llength $sinks])}]
        set master [$db findMaster [expr {$level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
        set ordered [serpentine $sinks $band]
        set sinks {}
        for {set start 0} {$start < [llength $ordered]} {incr start 8} {
            set group [lrange $ordered $start [expr {$start + 7}]]
            set name "scan_en_tree_${level}_[expr {$start / 8}]"
            set net [odb::dbNet_create $block "${name}_net"]
            set buffer [odb::dbInst_create $block $master $name]
            [$buffer findITerm X] connect $net
            set x 0.0
            set y 0.0
            foreach item $group {
                lassign $item iterm item_x item_y
                $iterm disconnect
                $iterm connect $net
                set x [expr {$x + $item_x / [llength $group]}]
                set y [expr {$y + $item_y / [llength $group]}]
            }
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend tree $buffer $net
            lappend sinks [list [$buffer findITerm A] $x $y]
            incr buffers
        }
    }
    foreach item $sinks {
        [lindex $item 0] connect $scan_enable
    }
    foreach {buffer net} $tree {
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
    }
    puts "Scan: scan_en drives $buffers buffers in $level levels"
}

global_connect
