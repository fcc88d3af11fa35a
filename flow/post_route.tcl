# Timing repair on the routed layout of nemours_rbn

# Mend hold on extracted wires
# Repair before routing left the table SRAMs' data pins 0.01 ns short of
# hold at the fast corner once extracted, because estimated wires overstate
# the capacitance there. A hold margin of 0.15 ns before routing did not
# reach them, so they are repaired after routing instead, against the kit's
# nominal extraction rules, with room for the fast corner's lighter wires.
repair_routed_timing -hold_margin 0.08 -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)]

# Mend loads past the margin on extracted wires
# A derivative with a load margin (CAP_MARGIN) keeps it after routing too.
# The repair above judges loads at the nominal extraction against the full
# limit, and left two drivers of the 1024-pixel derivative that sign-off's
# maximum extraction put at 305 fF against 300. Cells that the repair
# changes or the legalizer moves have their nets routed again.
if {[info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne ""} {
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    source [file join [file dirname [file normalize [info script]]] global_route.tcl]
    global_route -start_incremental
    repair_design -cap_margin $::env(CAP_MARGIN)
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    global_connect
    puts "Routed loads: [llength $touched] nets routed again after the load repair"
}
