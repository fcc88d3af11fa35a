# Power grid of nemours_rbn

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Metal1 rails reach the TopMetal1 straps through via stacks. Metal5 carries
# no straps between the macros: it runs parallel to the rails, its straps
# blocked the via stacks, and its tracks are wanted for signals. The block's
# supply pins are the TopMetal1 straps, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4 under the macro's obstruction.
# Metal5 stripes across each macro join VDD!, VDDARRAY! and VSS! and carry
# them up to TopMetal1. The offset puts a VDD stripe over the short VDD! pins
# in both orientations.
set upright_orients {R0 MX MY R180}
set turned_orients {R90 R270 MXR90 MYR90}
set turned 0
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend sram_cells [[$inst getMaster] getName]
    if {[$inst getOrient] in $turned_orients} {
        incr turned
    }
}
set sram_cells [lsort -unique $sram_cells]
if {!$turned} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -halo 2.0 \
        -cells $sram_cells
} else {
    define_pdn_grid -name sram -voltage_domains CORE -macro -halo 2.0 -orient $upright_orients \
        -cells $sram_cells
}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 40.0 -offset 15.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Grid of a turned SRAM
# Turned by 90 degrees, the Metal4 supply pins run east-west, parallel to
# Metal5, so the core's TopMetal1 straps, which cross them, reach them
# through stacked vias. At the straps' 50 um pitch each VSS! stripe is
# crossed four times and each VDDARRAY! stripe three times across the
# macro's 191 um, and one VDD strap crosses the 38.8 um band of short VDD!
# pins beside the pin edge.
if {$turned} {
    define_pdn_grid -name sram_turned -voltage_domains CORE -macro -halo 2.0 -orient $turned_orients \
        -cells $sram_cells
    add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
    puts "Grid: $turned turned macros joined to the TopMetal1 straps"
}
