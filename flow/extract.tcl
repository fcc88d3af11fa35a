# Parasitics of nemours_rbn

read_db $::env(RESULTS_DIR)/6_final.odb

# Put back the kit's via resistance
# The platform's RC settings, which the flow sourced into this database, give
# each cut a tenth of the technology LEF's resistance. The LEF's values are
# restored, as sign-off does before its own extraction.
set tech [ord::get_db_tech]
set stream [open $::env(TECH_LEF)]
set layer ""
set restored {}
foreach line [split [read $stream] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        set cut 0
        set ohms ""
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {[regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        set ohms $value
    } elseif {$layer ne "" && [regexp {^END (\S+)} $line -> name] && $name eq $layer} {
        if {$cut && $ohms ne ""} {
            [$tech findLayer $layer] setResistance $ohms
            lappend restored "$layer $ohms"
        }
        set layer ""
    }
}
close $stream
if {![llength $restored]} {
    utl::error FLW 962 "No cut resistance found in $::env(TECH_LEF)."
}
puts "Extraction: via resistance in ohms [join $restored {, }]"

# Extract at the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_nominal.spef
