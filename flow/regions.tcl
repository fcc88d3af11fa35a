# Placement regions of nemours_rbn

# The flow sources this file before the first global placement, to make the
# regions, and again before repair, to dissolve them. It tells the two apart
# by whether regions exist.

# The flow sources this file inside a procedure, so the procedure below
# reaches these as globals.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 20.0

# Dissolve the regions once the cells are placed
# Inside a region the legalizer admits only the region's own cells, so clock
# and repair buffers were kept out of the channels and sat above the bank
# rows, which made the channel branches of the tree 1 ns late.
if {[llength [$block getRegions]]} {
    set groups [llength [$block getGroups]]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "Regions: $groups groups dissolved"
    return
}

# Give a macro's outline in microns
proc outline {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

# Name each bank's cells
# Registers, clock gates and the SRAM keep their module's name, and so does
# the bank's dispatch register in the arbiter. Logic cells have lost theirs,
# so a logic cell joins a bank when every register, gate or SRAM that it
# drives, through other logic, is that bank's.
global owner
set owner {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_bank([0-9]+)[.]} $name -> bank] || [regexp {^u_arbiter[.]gen_dispatch\[([0-9]+)\][.]} $name -> bank]} {
        dict set owner $inst $bank
    } elseif {[string match {sg13g2_s*df*} [[$inst getMaster] getName]] || [string match {*gcp*} [[$inst getMaster] getName]]
              || [[$inst getMaster] getType] eq "BLOCK"} {
        dict set owner $inst none
    }
}

proc owner_of {inst} {
    global owner
    if {[dict exists $owner $inst]} {
        return [dict get $owner $inst]
    }
    dict set owner $inst none
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            set found none
            break
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set bank [owner_of [$load getInst]]
            if {$bank eq "none" || ($found ne "" && $bank ne $found)} {
                set found none
                break
            }
            set found $bank
        }
        if {$found eq "none"} break
    }
    if {$found eq ""} {
        set found none
    }
    dict set owner $inst $found
    return $found
}

set logic_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $owner $inst]} {
        if {[owner_of $inst] ne "none"} {
            incr logic_cells
        }
    }
}
puts "Regions: $logic_cells logic cells drive one bank alone"

# Keep each bank's accumulator in the channel that its pins face
# Started from the middle of the core, the placer left the accumulators of
# the south channel on the far side of the bank row, so that every SRAM net
# of those banks crossed a gap. A region per channel and column holds the
# cells of the two banks that face it, between their halos; other cells may
# still use the rows.
set channels {}
foreach inst $macros {
    if {![regexp {^u_bank([0-9]+)[.]} [$inst getName] -> bank]} continue
    lassign [outline $inst] x0 y0 x1 y1
    set facing_north [expr {[$inst getOrient] eq "MX"}]
    set low [expr {$facing_north ? $y1 : 0.0}]
    set high [expr {$facing_north ? 1e9 : $y0}]
    foreach other $macros {
        lassign [outline $other] other_x0 other_y0 other_x1 other_y1
        if {$other eq $inst || $other_x1 <= $x0 || $other_x0 >= $x1} continue
        if {$facing_north && $other_y0 >= $y1} {
            set high [expr {min($high, $other_y0)}]
        } elseif {!$facing_north && $other_y1 <= $y0} {
            set low [expr {max($low, $other_y1)}]
        }
    }
    set box [list $x0 [expr {$low + $halo}] $x1 [expr {$high - $halo}]]
    dict lappend channels $box $bank
}

dict for {box banks} $channels {
    set name "channel_[join $banks _]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    dict for {inst bank} $owner {
        if {$bank in $banks && [[$inst getMaster] getType] ne "BLOCK"} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Region %s: %.1f %.1f %.1f %.1f, %d cells" $name {*}$box $members]
}

# Keep the lanes between the tables
# Where the taller tables leave the lanes less height, the placer spread the
# kinematics of lane 0 into the strip above the bank rows and of both lanes
# into the middle band, and their nets crowded the 40 um gap beside table 0
# and the gap between the bank columns. With LANE_REGION set, a region
# between the tables' halos, out to column A's halo, holds every register
# and clock gate of both lanes; logic follows its registers.
if {[info exists ::env(LANE_REGION)] && $::env(LANE_REGION) ne ""} {
    set tables {}
    set column_a 1e9
    foreach inst $macros {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            lappend tables [outline $inst]
        } else {
            set column_a [expr {min($column_a, [lindex [outline $inst] 0])}]
        }
    }
    set tables [lsort -real -index 1 $tables]
    set core [$block getCoreArea]
    set box [list [expr {[$core xMin] / double($dbu)}] [expr {[lindex $tables 0 3] + $halo}] \
        [expr {$column_a - $halo}] [expr {[lindex $tables end 1] - $halo}]]
    set region [odb::dbRegion_create $block lanes]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region lanes]
    set members 0
    foreach inst [$block getInsts] {
        if {[dict exists $owner $inst] && [dict get $owner $inst] eq "none"
                && [string match {u_lane[01].*} [string map {\\ {}} [$inst getName]]]
                && [[$inst getMaster] getType] ne "BLOCK"} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Region lanes: %.1f %.1f %.1f %.1f, %d cells" {*}$box $members]
}
