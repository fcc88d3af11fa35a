# Abstract view of nemours_rbn

read_db $::env(RESULTS_DIR)/6_final.odb
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# Clear the keep-out corner of obstructions
# The abstract blocks each layer over the whole outline, but the north-east
# corner holds no cell, wire or strap of the block and is left to the chip's
# monitor. Each full obstruction is cut into the rest of the outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set keepout $::env(KEEPOUT_SIZE)
set stream [open $lef]
set text [read $stream]
close $stream
set full [format "RECT  0 0 %g %g ;" $width $height]
set cut [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $width [expr {$height - $keepout}] \
    [expr {$height - $keepout}] [expr {$width - $keepout}] $height]
set count [regsub -all [string map {. \\.} $full] $text $cut text]
if {!$count} {
    utl::error FLW 961 "The abstract has no obstruction over the whole outline to cut the keep-out from."
}
set stream [open $lef w]
puts -nonewline $stream $text
close $stream
puts "Abstract: keep-out of $keepout um cut from $count obstructions"
