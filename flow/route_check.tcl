# Routing check of nemours_rbn in one strip of the die

# Load the routed layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Check one vertical strip with a margin on both sides
# The checker reports false markers at the edges of the box that it checks,
# so each strip is checked 5 um wider and keeps only the markers whose
# middle lies in the strip itself.
set strip $::env(CHECK_STRIP)
set strips $::env(CHECK_STRIPS)
set width [expr {[$die dx] / $strips}]
set x0 [expr {[$die xMin] + $strip * $width}]
set x1 [expr {$strip == $strips - 1 ? [$die xMax] : $x0 + $width}]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set report $::env(CHECK_OUTPUT).rpt
drt::check_drc -box [list [expr {max([$die xMin], $x0 - $margin)}] [$die yMin] \
    [expr {min([$die xMax], $x1 + $margin)}] [$die yMax]] -output_file $report -marker_name strip

# List the markers inside the strip
# Each line holds the rule, the layer, the box in microns and the nets.
set dbu [$block getDbUnitsPerMicron]
set markers {}
set stream [open $report]
set text [read $stream]
close $stream
foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x_low y_low x_high y_high layer]} continue
    set middle [expr {($x_low + $x_high) / 2.0 * $dbu}]
    if {$middle < $x0 || $middle >= $x1} continue
    set rule [string trim [lindex [split $entry \n] 0]]
    set nets [lmap word [regexp -all -inline {net:\S+} $entry] {string range $word 4 end}]
    lappend markers [list $rule $layer $x_low $y_low $x_high $y_high $nets]
    puts "Marker $rule on $layer at $x_low $y_low, nets $nets"
}
set stream [open $::env(CHECK_OUTPUT).marks w]
foreach marker $markers {
    puts $stream $marker
}
close $stream
puts "Strip $strip of $strips: [llength $markers] markers"
