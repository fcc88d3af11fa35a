# Placed design with a bank in the keep-out

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Move the bank nearest the north-east corner into the keep-out
set block [ord::get_db_block]
set die [$block getDieArea]
set nearest ""
set best 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set reach [expr {[$box xMax] + [$box yMax]}]
    if {$reach > $best} {
        set best $reach
        set nearest $inst
    }
}
set box [$nearest getBBox]
set lift [expr {[$die yMax] - [$box yMax]}]
$nearest setPlacementStatus PLACED
$nearest setLocation [$box xMin] [expr {[$box yMin] + $lift}]
$nearest setPlacementStatus FIRM
puts "Moved [$nearest getName] up by [expr {$lift / double([$block getDbUnitsPerMicron])}] um"

write_def $::env(BAD_DEF)
