# Clock tree preparation of nemours_rbn

set block [ord::get_db_block]

# Move each clock gate to its registers
# The placer pulls every pipeline gate towards the arbiter, whose stall
# drives the enables, and leaves it up to 800 um from the registers that it
# clocks. The tree builder then hangs a long gated wire below it, which made
# the gated branches up to 1 ns late. Each gate goes to the middle of its
# loads, and the stall pays the wire on its way to the enable instead.
# A unit gate that clocks other gates goes after them, to the middle of
# their new places.
set stage_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set drives_gate 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set drives_gate 1
        }
    }
    if {$drives_gate} {
        lappend unit_gates $inst
    } else {
        lappend stage_gates $inst
    }
}
set moved 0
foreach inst [concat $stage_gates $unit_gates] {
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
    }
    if {!$loads} continue
    $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
    incr moved
}
detailed_placement
puts "Clock gates: $moved moved to the middle of their loads, [llength $unit_gates] of them unit gates"

# Take the SRAM clock pins off clk
# The tree builder balances them with the registers and ignores latency set
# on pins, so they are left out of the tree and get an early branch of their
# own once it is built.
set clock_net [[$block findBTerm clk] getNet]
set taken 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        $iterm disconnect
        incr taken
    }
}
puts "SRAM clock: $taken pins taken off [$clock_net getName]"
