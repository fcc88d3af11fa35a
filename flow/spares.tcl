# Spare cells beside the arbiter

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78

# Find the arbiter's placed cells
set x_sum 0.0
set y_sum 0.0
set arbiter_cells 0
set arbiter_east 0
foreach inst [$block getInsts] {
    if {![string match u_arbiter.* [$inst getName]]} continue
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    set arbiter_east [expr {max($arbiter_east, [$box xMax])}]
    incr arbiter_cells
}
if {!$arbiter_cells} {
    utl::error FLW 931 "No cell of u_arbiter was found to place the spares beside."
}
set centre_x [expr {$x_sum / $arbiter_cells}]
set centre_y [expr {$y_sum / $arbiter_cells}]

# Lay the spares out in columns of ten rows beside the arbiter's centre
# The detailed placer legalizes them among the arbiter's own cells.
set spare_count 0
proc place_spare {inst} {
    upvar spare_count count centre_x x centre_y y dbu dbu row_height row_height
    set column [expr {$count / 10}]
    set row [expr {$count % 10 - 5}]
    $inst setLocation [expr {round($x + $column * 8.0 * $dbu)}] [expr {round($y + $row * $row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    incr count
}

# Tie a spare's inputs to one tie cell of its own
# Nets take a _net suffix: an instance and a net of one name make the written
# netlist illegal Verilog.
proc tie_inputs {inst tie_master} {
    upvar block block
    set name [$inst getName]
    set net [odb::dbNet_create $block "${name}_tie_net"]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    return $tie
}

# Add spare gates with their inputs tied low
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set gates {
    sg13g2_nand2_1 8  sg13g2_nor2_1 8  sg13g2_inv_1 8   sg13g2_and2_1 4
    sg13g2_or2_1 4    sg13g2_xor2_1 4  sg13g2_xnor2_1 4 sg13g2_mux2_1 4
    sg13g2_a21oi_1 4  sg13g2_o21ai_1 4 sg13g2_nand3_1 2 sg13g2_nor3_1 2
    sg13g2_buf_2 4
}
foreach {master count} $gates {
    for {set i 0} {$i < $count} {incr i} {
        set name "spare_[string range $master 7 end]_$i"
        set gate [odb::dbInst_create $block [$db findMaster $master] $name]
        set tie [tie_inputs $gate $tie_low]
        place_spare $gate
        place_spare $tie
        $gate setDoNotTouch 1
        $tie setDoNotTouch 1
    }
}

# Add one spare flop at the head of each scan chain
# The flops stay free of dont_touch so that the clock tree takes them as
# leaves. One flop goes between each scan_in pin and its chain's first flop,
# so the chains stay balanced; the long wires to the pins are no concern at
# the shift clock.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_net [odb::dbNet_create $block spare_scan_enable_net]
set enable_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] spare_scan_enable]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm X] connect $enable_net
place_spare $enable_buffer

set flop_master [$db findMaster sg13g2_sdfrbp_1]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {

    # Follow the scan input through its port buffers to the first flop
    # Repair may have put a buffer or an inverter pair on the way.
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head NULL
    while {$head eq "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            utl::error FLW 932 "scan_in\[$index\] reaches [llength $loads] loads, not one chain."
        }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] eq "SCD"} {
            set head $load
        } else {
            foreach iterm [[$load getInst] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }

    set flop [odb::dbInst_create $block $flop_master "spare_flop_$index"]
    set output [odb::dbNet_create $block "spare_flop_${index}_q"]
    $head disconnect
    $head connect $output
    [$flop findITerm SCD] connect $net
    [$flop findITerm Q] connect $output
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $enable_net
    set low [odb::dbNet_create $block "spare_flop_${index}_low_net"]
    set high [odb::dbNet_create $block "spare_flop_${index}_high_net"]
    set tie [odb::dbInst_create $block $tie_low "spare_flop_${index}_low"]
    [$tie findITerm L_LO] connect $low
    [$flop findITerm D] connect $low
    place_spare $tie
    set tie [odb::dbInst_create $block $tie_high "spare_flop_${index}_high"]
    [$tie findITerm L_HI] connect $high
    [$flop findITerm RESET_B] connect $high
    place_spare $tie
    place_spare $flop
}

global_connect
puts "Spares: $spare_count cells beside the arbiter at [format {%.1f %.1f} [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]], $index spare flops heading the scan chains"
