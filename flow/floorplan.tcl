# Floorplan of nemours_rbn

# The flow sources this file inside a procedure, so the procedures below
# share these as globals.
global block dbu core_x0 core_y0 site_width row_height

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Snap to the placement grid
set row_height 3.78
set site_width 0.48
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc snap_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

proc snap_y {y} {
    global core_y0 row_height
    return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

# Block the north-east keep-out for cells, wires and the grid
set keepout $::env(KEEPOUT_SIZE)
set keepout_x0 [expr {$die_x1 - $keepout}]
set keepout_y0 [expr {$die_y1 - $keepout}]
set keepout_box [lmap value [list $keepout_x0 $keepout_y0 $die_x1 $die_y1] {to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}
puts "Keep-out: $keepout_x0 $keepout_y0 $die_x1 $die_y1"

# Find the macros
proc find_macro {master_pattern name_pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} continue
        if {![string match $master_pattern [$master getName]]} continue
        if {![string match $name_pattern [$inst getName]]} continue
        lappend found $inst
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one macro $master_pattern named $name_pattern, found [llength $found]."
    }
    return [lindex $found 0]
}

# Place a macro with its pins facing its logic
# The macros have every signal pin on their south edge in R0, so MX turns them
# to the north and R90 to the east.
set halo 20.0
proc place_sram {inst x y pins} {
    global dbu
    set orientation [dict get {north MX south R0 east R90} $pins]
    $inst setOrient $orientation
    $inst setLocation [to_dbu [snap_x $x]] [to_dbu [snap_y $y]]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-28s %-3s %9.2f %9.2f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    return $inst
}

# Place the pixel tables
# Upright in the west corners, pins facing the lanes between them, or turned
# and stood on the west edge, lane 1's at the south end and lane 0's at the
# north end, pins facing east into the lanes. The tables then take only
# their height of the width.
set lane1_table [find_macro RM_IHPSG13_1P_* u_lane1.*]
set lane0_table [find_macro RM_IHPSG13_1P_* u_lane0.*]
set table_height [expr {[[$lane1_table getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[$lane1_table getMaster] getWidth] / double($dbu)}]
set table_place $::env(TABLE_PLACE)
set placed_macros {}
if {$table_place eq "corners"} {
    set table_zone $table_width
    lappend placed_macros [place_sram $lane1_table $core_x0 $core_y0 north]
    lappend placed_macros [place_sram $lane0_table $core_x0 [expr {$core_y1 - $table_height}] south]
} elseif {$table_place eq "west"} {
    set table_zone $table_height
    lappend placed_macros [place_sram $lane1_table $core_x0 $core_y0 east]
    lappend placed_macros [place_sram $lane0_table $core_x0 [expr {$core_y1 - $table_width}] east]
} else {
    utl::error FLW 905 "TABLE_PLACE is $table_place, not corners or west."
}

# Place the banks in two columns of facing pairs
# Column B is flush with the east edge and the tables hold the west corners,
# so the width left over sets two gaps, table to column A and column A to
# column B. Each keeps both halos, so that no halo covers another macro. The
# column gap carries the nets between the middle band and both columns'
# channels, while west of column A only the table corners are narrow, so the
# column gap takes the share COLUMN_GAP_SHARE of the rest. With the tables
# on the west edge the column gap is set (COLUMN_GAP), and the lanes take
# the width between the tables and column A.
set bank_master RM_IHPSG13_2P_512x32*
set bank_width 685.49
set bank_height 219.77
set channel $::env(BANK_CHANNEL)
if {$::env(COLUMN_GAP) ne ""} {
    set column_gap $::env(COLUMN_GAP)
    set spare_width [expr {$core_x1 - $core_x0 - $table_zone - 2 * $bank_width - $column_gap - 2 * $halo}]
} else {
    set column_share $::env(COLUMN_GAP_SHARE)
    set spare_width [expr {$core_x1 - $core_x0 - $table_zone - 2 * $bank_width - 4 * $halo - 2 * $site_width}]
    set column_gap [expr {2 * $halo + $column_share * $spare_width}]
}
if {$spare_width < 0} {
    utl::error FLW 902 [format "The core is %.1f um short of width for the tables and two bank columns with their halos." \
        [expr {-$spare_width}]]
}
set column_b [snap_x [expr {$core_x1 - $bank_width}]]
set column_a [snap_x [expr {$column_b - $column_gap - $bank_width}]]
set column_gap [expr {$column_b - $column_a - $bank_width}]
set table_gap [expr {$column_a - $core_x0 - $table_zone}]
set row_1 $core_y0
set row_2 [expr {$row_1 + $bank_height + $channel}]
set row_4 [expr {$keepout_y0 - 20.0 - $bank_height}]
set row_3 [expr {$row_4 - $channel - $bank_height}]
set bank_rows [list $row_1 north $row_2 south $row_3 north $row_4 south]
foreach {bank_first column} [list 0 $column_a 4 $column_b] {
    set bank $bank_first
    foreach {row pins} $bank_rows {
        lappend placed_macros [place_sram [find_macro $bank_master u_bank$bank.*] $column $row $pins]
        incr bank
    }
}
puts [format "Gaps: table to column A %.2f um, column A to column B %.2f um" $table_gap $column_gap]

# Keep cells off a halo around every macro
foreach inst $placed_macros {
    set box [$inst getBBox]
    set halo_dbu [to_dbu $halo]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
        [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
}

# Keep the channel mouths for wires and buffers
# Every net between the middle band and a channel passes the gap west of
# column A or the gap between the columns. Soft blockages beside each bank row
# keep the global placer from filling them with other logic.
set mouth_width 40.0
foreach {row pins} $bank_rows {
    set y0 [snap_y [expr {$row - $halo}]]
    set y1 [expr {$row + $bank_height + $halo}]
    set gaps [list \
        [expr {$column_a - $halo - $mouth_width}] [expr {$column_a - $halo}] \
        [expr {$column_a + $bank_width + $halo}] [expr {$column_b - $halo}]]
    foreach {x0 x1} $gaps {
        set mouth [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {max($y0, $core_y0)}]] \
            [to_dbu $x1] [to_dbu $y1]]
        $mouth setSoft
    }
}

# Report the bands left for logic
set middle_band [expr {$row_3 - $row_2 - $bank_height}]
puts [format "Middle band %.1f um high, channels %.1f and %.1f um, as placed on the rows" \
    [expr {[snap_y $row_3] - [snap_y $row_2] - $bank_height}] \
    [expr {[snap_y $row_2] - [snap_y $row_1] - $bank_height}] [expr {[snap_y $row_4] - [snap_y $row_3] - $bank_height}]]
if {$table_place eq "west"} {
    puts [format "Lane zone %.2f um wide between the tables' and column A's halos" \
        [expr {$column_a - $halo - $core_x0 - $table_zone - $halo}]]
}
if {$table_gap < 2 * $halo || $column_gap < 2 * $halo} {
    utl::error FLW 904 [format "A gap is narrower than two halos: %.2f and %.2f um." $table_gap $column_gap]
}
if {$middle_band < 2 * $halo} {
    utl::error FLW 903 "The bank rows overlap: the middle band is $middle_band um."
}
