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
define_pdn_grid -name sram -voltage_domains CORE -macro -halo 2.0 \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 40.0 -offset 15.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
