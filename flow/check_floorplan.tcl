# Floorplan, scan and constraint check of nemours_rbn

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "pass $message"
}

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/3_place.def"}]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : $::env(REPORTS_DIR)}]
file mkdir $report_dir

# Load the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {![file exists $def_file]} {
    fail "no placed design at $def_file"
    exit 1
}
read_def $def_file
puts "Checking $def_file in mode $mode"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_area [$block getDieArea]
set core_area [$block getCoreArea]
proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Constraints that match nothing
# Each query of the SDC is wrapped so that an empty answer is recorded.
namespace eval query {}
set misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::query::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::query::COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::misses "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
foreach miss $misses {
    fail "$mode.sdc: $miss matches nothing"
}
if {![llength $misses]} {
    pass "$mode.sdc: every query matches"
}

# Unconstrained endpoints and other setup faults
set setup_report $report_dir/check_setup_$mode.rpt
file delete $setup_report
check_setup -verbose > $setup_report
if {![file exists $setup_report]} {
    fail "check_setup wrote no report"
} else {
    set stream [open $setup_report]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[llength $lines] && [lindex $lines 0] ne ""} {
        fail "check_setup in $mode: [lindex $lines 0] ([llength $lines] lines in $setup_report)"
    } else {
        pass "check_setup in $mode is clean"
    }
}
if {[info exists ::env(CHECK_LAYOUT)] && !$::env(CHECK_LAYOUT)} {
    puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures"
    exit [expr {$failures ? 1 : 0}]
}

# Routing layers
foreach {variable expected} {MIN_ROUTING_LAYER Metal1 MAX_ROUTING_LAYER Metal5} {
    if {$::env($variable) ne $expected} {
        fail "$variable is $::env($variable), not $expected"
    } else {
        pass "$variable is $expected"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                fail "supply wire of [$net getName] on TopMetal2"
                break
            }
        }
    }
}

# Keep-out
set keepout $::env(KEEPOUT_SIZE)
set keepout_box [list [expr {[$die_area xMax] - $keepout * $dbu}] [expr {[$die_area yMax] - $keepout * $dbu}] [$die_area xMax] [$die_area yMax]]
proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $keepout_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [$inst getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $keepout_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                lappend intruders "[$net getName] wire"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[overlaps $keepout_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [lindex $keepout_box 0] && [$box yMin] <= [lindex $keepout_box 1]
        && [$box xMax] >= [lindex $keepout_box 2] && [$box yMax] >= [lindex $keepout_box 3]} {
        set blocked 1
    }
}
if {[llength $intruders]} {
    fail "keep-out holds [llength $intruders] objects, such as [lrange $intruders 0 4]"
} else {
    pass "keep-out is empty"
}
if {!$blocked} {
    fail "no hard placement blockage covers the keep-out"
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set shared_x [expr {max(0, min([$core_area xMax], [lindex $keepout_box 2]) - max([$core_area xMin], [lindex $keepout_box 0]))}]
set shared_y [expr {max(0, min([$core_area yMax], [lindex $keepout_box 3]) - max([$core_area yMin], [lindex $keepout_box 1]))}]
set free_area [expr {[microns [$core_area dx]] * [microns [$core_area dy]] - [microns $shared_x] * [microns $shared_y]}]
set ratio [expr {[$core_area dx] / double([$core_area dy])}]
set stream [open $::env(SYNTH_AREA)]
set synthesized [dict create {*}[read $stream]]
close $stream
set planned [expr {100.0 * ([dict get $synthesized cell_area_um2] + $macro_area) / $free_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
# A core set in microns (CORE_DIMENSIONS) is not sized from the 52% rule,
# and its utilization is reported against the placed limit alone.
# A derivative in a set core may give its own planned figure
# (PLANNED_UTILIZATION, percent), which then holds within one point.
set planned_target [expr {[info exists ::env(PLANNED_UTILIZATION)] ? $::env(PLANNED_UTILIZATION) : ""}]
if {$planned_target ne "" && abs($planned - $planned_target) > 1.0} {
    fail [format "synthesized cells and macros fill %.1f%% of the core less the keep-out, not %.1f%%" \
        $planned $planned_target]
} elseif {$planned_target ne ""} {
    pass [format "synthesized cells and macros fill %.1f%% of the core less the keep-out, planned %.1f%% (core set at %s um)" \
        $planned $planned_target $::env(CORE_DIMENSIONS)]
} elseif {[info exists ::env(CORE_DIMENSIONS)] && $::env(CORE_DIMENSIONS) ne ""} {
    pass [format "synthesized cells and macros fill %.1f%% of the core less the keep-out (core set at %s um)" \
        $planned $::env(CORE_DIMENSIONS)]
} elseif {abs($planned - 52.0) > 1.0} {
    fail [format "synthesized cells and macros fill %.1f%% of the core less the keep-out, not 52%%" $planned]
} else {
    pass [format "synthesized cells and macros fill %.1f%% of the core less the keep-out" $planned]
}
if {abs($ratio - 1.3) > 0.02} {
    fail [format "core width is %.3f times its height, not 1.3" $ratio]
} else {
    pass [format "core width is %.3f times its height" $ratio]
}
if {$placed > 65.0} {
    fail [format "placed cells and macros fill %.1f%%, over 65%%" $placed]
} else {
    pass [format "placed cells and macros fill %.1f%%" $placed]
}

# Macros
# Each lies in the core on the manufacturing grid, overlaps no other, and
# turns its pin edge to at least 100 um of rows before the next macro or the
# core edge. Signal pins are on the south edge in R0, so MX faces them north
# and R90 east.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set masters {}
foreach inst $macros {
    dict incr masters [[$inst getMaster] getName]
}
set tables 0
dict for {master count} $masters {
    if {[string match RM_IHPSG13_1P_* $master]} {
        incr tables $count
    }
}
if {$tables != 2 || [dict size $masters] != 2 || ![dict exists $masters RM_IHPSG13_2P_512x32_c2_bm_bist]
        || [dict get $masters RM_IHPSG13_2P_512x32_c2_bm_bist] != 8} {
    fail "macros are $masters, not 2 tables and 8 banks"
}
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core_area xMin] || [$box yMin] < [$core_area yMin] || [$box xMax] > [$core_area xMax] || [$box yMax] > [$core_area yMax]} {
        fail "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    if {![dict exists {R0 south MX north R90 east} $orientation]} {
        fail "$name is turned $orientation, which faces its pins away from the planned side"
        continue
    }
    set facing [dict get {R0 south MX north R90 east} $orientation]
    set room [dict get [list north [expr {[$core_area yMax] - [$box yMax]}] south [expr {[$box yMin] - [$core_area yMin]}] \
        east [expr {[$core_area xMax] - [$box xMax]}]] $facing]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst} continue
        if {$facing eq "east"} {
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {[$other_box xMin] >= [$box xMax]} {
                set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
            }
            continue
        }
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
        if {$facing eq "north" && [$other_box yMin] >= [$box yMax]} {
            set room [expr {min($room, [$other_box yMin] - [$box yMax])}]
        } elseif {$facing eq "south" && [$other_box yMax] <= [$box yMin]} {
            set room [expr {min($room, [$box yMin] - [$other_box yMax])}]
        }
    }
    if {[microns $room] < 100.0} {
        fail [format "%s faces its pins %s to only %.1f um of rows" $name $facing [microns $room]]
    } else {
        puts [format "pass %s %s, pins face %.1f um of rows" $name $orientation [microns $room]]
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
# Every supply pin shape of every macro on Metal4, its pin layer, takes at
# least one via of its net's grid, whether the grid's stripes cross it on
# Metal5 or, on a turned macro, on TopMetal1 through a stacked via
set pin_layer [[[ord::get_db] getTech] findLayer Metal4]
# A master's shape in the layout's coordinates: each orientation as DEF
# places it, the turned box's lower-left corner at the instance's
proc place_shape {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0    { return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
        MX    { return [list [expr {$lx + $x0}] [expr {$ly + $height - $y1}] [expr {$lx + $x1}] [expr {$ly + $height - $y0}]] }
        MY    { return [list [expr {$lx + $width - $x1}] [expr {$ly + $y0}] [expr {$lx + $width - $x0}] [expr {$ly + $y1}]] }
        R180  { return [list [expr {$lx + $width - $x1}] [expr {$ly + $height - $y1}] [expr {$lx + $width - $x0}] [expr {$ly + $height - $y0}]] }
        R90   { return [list [expr {$lx + $height - $y1}] [expr {$ly + $x0}] [expr {$lx + $height - $y0}] [expr {$ly + $x1}]] }
        R270  { return [list [expr {$lx + $y0}] [expr {$ly + $width - $x1}] [expr {$lx + $y1}] [expr {$ly + $width - $x0}]] }
        MXR90 { return [list [expr {$lx + $y0}] [expr {$ly + $x0}] [expr {$lx + $y1}] [expr {$ly + $x1}]] }
        MYR90 { return [list [expr {$lx + $height - $y1}] [expr {$ly + $width - $x1}] [expr {$lx + $height - $y0}] [expr {$ly + $width - $x0}]] }
    }
    error "unknown orientation [$inst getOrient]"
}
set bare_pins 0
foreach inst $macros {
    set inst_box [$inst getBBox]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL"} continue
        set vias {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$via getBottomLayer] ne $pin_layer} continue
                if {[$sbox xMax] <= [$inst_box xMin] || [$sbox xMin] >= [$inst_box xMax]
                    || [$sbox yMax] <= [$inst_box yMin] || [$sbox yMin] >= [$inst_box yMax]} continue
                lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        set shapes 0
        set bare 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $pin_layer} continue
                set rect [place_shape $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                incr shapes
                set reached 0
                foreach via $vias {
                    if {[overlaps $via {*}$rect]} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    incr bare
                }
            }
        }
        if {$bare || !$shapes} {
            incr bare_pins
            fail [format "%s %s: %d of its %d Metal4 shapes take no via of %s" [$inst getName] [$mterm getName] \
                $bare $shapes [$net getName]]
        }
    }
}
if {!$bare_pins} {
    pass "every Metal4 supply shape of the [llength $macros] macros takes a via of its grid"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    } else {
        pass "power grid of $net is connected"
    }
}

# Placement
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
} else {
    pass "placement is legal"
}

# Pin edges
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "[$bterm getName] is not placed"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die_area xMin] + $dbu} {
        set edge west
    } elseif {$x >= [$die_area xMax] - $dbu} {
        set edge east
    } elseif {$y >= [$die_area yMax] - $dbu} {
        set edge north
    } else {
        set edge south
    }
    dict set edges [$bterm getName] [list $edge [microns $y]]
}
set expected {
    evt0_* west  evt1_* west  rdo_* east  s_axi_* north  irq north
    ctrl_rst_n north  ctrl_phase north  clk west  rst_n west
    scan_en west  test_mode west  scan_in* west  scan_out* west
}
set wrong {}
dict for {name place} $edges {
    set found 0
    foreach {pattern edge} $expected {
        if {[string match $pattern $name]} {
            set found 1
            if {[lindex $place 0] ne $edge} {
                lappend wrong "$name on [lindex $place 0]"
            }
            break
        }
    }
    if {!$found} {
        lappend wrong "$name has no edge"
    }
}
if {[llength $wrong]} {
    fail "pins off their edge: [lrange $wrong 0 9]"
} else {
    pass "every pin is on its edge"
}
proc span {edges pattern} {
    set heights {}
    dict for {name place} $edges {
        if {[string match $pattern $name]} {
            lappend heights [lindex $place 1]
        }
    }
    return [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
}
set lane0 [span $edges evt0_*]
set lane1 [span $edges evt1_*]
set test_low 1e9
set test_high 0
foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out*} {
    lassign [span $edges $pattern] low high
    set test_low [expr {min($test_low, $low)}]
    set test_high [expr {max($test_high, $high)}]
}
if {[lindex $lane1 1] < $test_low && $test_high < [lindex $lane0 0]} {
    pass [format "clock, reset and test pins lie between the lanes, %.0f to %.0f um" $test_low $test_high]
} else {
    fail "clock, reset and test pins are not between lane 1 ($lane1) and lane 0 ($lane0)"
}

# Scan chains
# Each chain runs from scan_in to scan_out through scan inputs. Repair may put
# buffers or inverter pairs between flops, so both are followed, and a scan
# input or output that is reached inverted breaks the chain. Synchronizer
# first stages take data from an input pin and must not end a chain.
proc repeater {master} {
    foreach {pattern inverts} {sg13g2_buf_* 0 sg13g2_dlygate* 0 sg13g2_inv_* 1} {
        if {[string match $pattern $master]} {
            return $inverts
        }
    }
    return -1
}
proc scan_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets current inverted]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [expr {$inverted ? "inverted" : $inst}]
                continue
            }
            set inverts [repeater [[$inst getMaster] getName]]
            if {$inverts < 0} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {$inverted ^ $inverts}]
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [expr {$inverted ? "inverted" : [$bterm getName]}]
            }
        }
    }
    return [list $loads $ports]
}
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [repeater [[$driver getMaster] getName]] < 0} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        incr plain
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    }
}
if {$plain} {
    fail "$plain flops have no scan input"
}
set lengths {}
set stitched 0
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        fail "scan_in\[$index\] is missing"
        continue
    }
    lassign [scan_loads [$bterm getNet]] loads ports
    set length 0
    set last NULL
    while {[llength $loads] == 1 && [lindex $loads 0] ne "inverted" && $length <= $scan_flops} {
        set last [lindex $loads 0]
        incr length
        set output [$last findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set loads {}
            break
        }
        lassign [scan_loads [$output getNet]] loads ports
    }
    if {"scan_out\[$index\]" ni $ports || [llength $loads]} {
        fail "chain $index breaks after $length flops"
        continue
    }
    if {$last ne "NULL" && [first_stage $last]} {
        fail "chain $index ends on the synchronizer first stage [$last getName]"
    }
    lappend lengths $length
    incr stitched $length
    puts "Chain $index: $length flops, ending at [$last getName]"
}
if {[llength $lengths] == 8} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        fail "chain lengths $lengths differ by $spread"
    } elseif {$stitched != $scan_flops} {
        fail "chains hold $stitched of $scan_flops scan flops"
    } else {
        pass "8 chains of $lengths flops hold all $scan_flops scan flops"
    }
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
