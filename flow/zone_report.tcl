# Placed density by zone of nemours_rbn

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ZONE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 20.0
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Macro outlines
set tables {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[string match u_lane* [$inst getName]]} {
        lappend tables $outline
    } else {
        lappend banks $outline
    }
}
if {[llength $tables] != 2 || [llength $banks] != 8} {
    puts "FAIL expected 2 tables and 8 banks"
    exit 1
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set table_x1 [tcl::mathfunc::max {*}[lmap table $tables {lindex $table 2}]]
set column_a [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 0}]]
set column_b [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 0}]]
set column_a_x1 [expr {$column_a + 685.49}]
set rows [lsort -real -unique [lmap bank $banks {lindex $bank 1}]]
if {[llength $rows] != 4} {
    puts "FAIL expected four bank rows, found $rows"
    exit 1
}
lassign $rows row_1 row_2 row_3 row_4
set bank_height 219.77

# Zones: name x0 y0 x1 y1
# Turned tables on the west edge leave the lanes the width between the
# tables' and column A's halos. Upright tables in the west corners leave
# them the height between the tables, and only a gap beside column A.
set turned [expr {[lindex $tables 0 3] - [lindex $tables 0 1] > [lindex $tables 0 2] - [lindex $tables 0 0]}]
set west_name [expr {$turned ? "lane zone" : "west gap"}]
set between_name [expr {$turned ? "between the tables" : "lane zone"}]
set zones [list \
    $west_name           [expr {$table_x1 + $halo}] $core_y0 [expr {$column_a - $halo}] $core_y1 \
    "channel A1"         $column_a [expr {$row_1 + $bank_height + $halo}] $column_a_x1 [expr {$row_2 - $halo}] \
    "channel A2"         $column_a [expr {$row_3 + $bank_height + $halo}] $column_a_x1 [expr {$row_4 - $halo}] \
    "channel B1"         $column_b [expr {$row_1 + $bank_height + $halo}] $core_x1 [expr {$row_2 - $halo}] \
    "channel B2"         $column_b [expr {$row_3 + $bank_height + $halo}] $core_x1 [expr {$row_4 - $halo}] \
    "middle band"        $column_a [expr {$row_2 + $bank_height + $halo}] $core_x1 [expr {$row_3 - $halo}] \
    "column gap, south"  [expr {$column_a_x1 + $halo}] $core_y0 [expr {$column_b - $halo}] [expr {$row_2 + $bank_height + $halo}] \
    "column gap, north"  [expr {$column_a_x1 + $halo}] [expr {$row_3 - $halo}] [expr {$column_b - $halo}] [expr {$row_4 + $bank_height + $halo}] \
    "north strip"        [expr {$column_a - $halo}] [expr {$row_4 + $bank_height + $halo}] $core_x1 $core_y1 \
    $between_name        $core_x0 [expr {[lindex [lsort -real -index 1 $tables] 0 3] + $halo}] $table_x1 [expr {[lindex [lsort -real -index 1 $tables] 1 1] - $halo}]]

# Free row area of a box: rows less hard placement blockages, on a 1 um grid
# of row strips
proc free_area {x0 y0 x1 y1} {
    global block dbu
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rx0 [expr {max($x0, [um [$box xMin]])}]
        set rx1 [expr {min($x1, [um [$box xMax]])}]
        set ry0 [um [$box yMin]]
        set ry1 [um [$box yMax]]
        if {$rx1 <= $rx0 || $ry0 < $y0 - 1e-6 || $ry1 > $y1 + 1e-6} continue
        # Cut out the blocked spans of this row
        set spans [list [list $rx0 $rx1]]
        foreach box $hard {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $ry0 || $by0 >= $ry1} continue
            set kept {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$bx1 <= $sx0 || $bx0 >= $sx1} {
                    lappend kept $span
                    continue
                }
                if {$bx0 > $sx0} { lappend kept [list $sx0 $bx0] }
                if {$bx1 < $sx1} { lappend kept [list $bx1 $sx1] }
            }
            set spans $kept
        }
        foreach span $spans {
            set area [expr {$area + ([lindex $span 1] - [lindex $span 0]) * ($ry1 - $ry0)}]
        }
    }
    return $area
}

# Cell area by zone
set cells {}
set lanes {}
set lane_units {}
set lane_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match *fill* [$master getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set zone "elsewhere"
    foreach {name x0 y0 x1 y1} $zones {
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set zone $name
            break
        }
    }
    dict set cells $zone [expr {[dict exists $cells $zone] ? [dict get $cells $zone] + $area : $area}]
    if {[string match {u_lane[01].*} [string map {\\ {}} [$inst getName]]]} {
        set lane_total [expr {$lane_total + $area}]
        dict set lanes $zone [expr {[dict exists $lanes $zone] ? [dict get $lanes $zone] + $area : $area}]
        set unit [join [lrange [split [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] .] 0 1] .]
        dict set lane_units $zone $unit [expr {[dict exists $lane_units $zone $unit] ? [dict get $lane_units $zone $unit] + $area : $area}]
    }
}

puts [format "%-20s %20s %10s %10s %8s %11s" zone "box (um)" "cells um2" "free um2" density "lanes um2"]
foreach {name x0 y0 x1 y1} $zones {
    set free [free_area $x0 $y0 $x1 $y1]
    set used [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0.0}]
    set lane [expr {[dict exists $lanes $name] ? [dict get $lanes $name] : 0.0}]
    puts [format "%-20s %5.0f-%-5.0f x %4.0f-%-4.0f %10.0f %10.0f %7.1f%% %11.0f" $name $x0 $x1 $y0 $y1 $used $free \
        [expr {$free > 0 ? 100.0 * $used / $free : 0.0}] $lane]
}
set used [expr {[dict exists $cells elsewhere] ? [dict get $cells elsewhere] : 0.0}]
set lane [expr {[dict exists $lanes elsewhere] ? [dict get $lanes elsewhere] : 0.0}]
puts [format "%-20s %20s %10.0f %10s %8s %11.0f" elsewhere "" $used "" "" $lane]
puts [format "lanes' cells: %.0f um2 in all" $lane_total]

# Lanes' cells by unit in each zone
puts ""
puts [format "%-20s %-24s %10s" zone "lane unit" "cells um2"]
set zone_names [concat [lmap {name x0 y0 x1 y1} $zones {set name}] elsewhere]
foreach zone $zone_names {
    if {![dict exists $lane_units $zone]} continue
    foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing [dict get $lane_units $zone]] {
        puts [format "%-20s %-24s %10.0f" $zone $unit $area]
    }
}
