Open items
==========

Every configuration of nemours_rbn is signed off under the release bars in
release 1.4 (record 029), and no check fails. The items below are the known
limits of the design, its checks and its flow that remain open, with their
figures. The README gives each of them in one line.

Verification
------------

Two mutants survive in control logic in every configuration, since the
locked testbench misses them. The testbench's own notes (Testbench) argue
that the base's and ECO's two cannot be seen at the ports. The lower-power
revision's draw leaves one of those and a bank forwarding mutant that can be
seen after a second run. ``make test-bank-forward``, which runs in CI,
catches it outside the locked testbench, which runs one run after each
reset.

At the ports, a core reset and a ``START`` both return the ECO's loss count
to 0, so the bench cannot tell the two apart. A copy of the ECO's
``rbn_priority`` without its register resets passed the bench.

The rtl check rests on random cycles for about 110 of 23,000 compare points
in each revision.

Views and sign-off
------------------

The corner SPEFs of the views, like sign-off's, are one nominal extraction
with its capacitance scaled by 1.12 and 0.88. Resistance keeps its nominal
value (Integration notes).

The view check compares functional mode only, at zero input slew and one
load, and allows a model to be up to 50 ps pessimistic.

Everyday sign-off leaves out the kit's extra DRC rules and density, as a
release over 10,000 cells does. Density is a chip-level step.

``make signoff`` runs three sign-off runs at a time, each holding 4 to 5 GB.
The release 1.4 call peaked at 34 GB in use (sampled every 30 s) and took
113 minutes on this machine's 15 cores. The release 1.5 call took 113
minutes too and peaked at 39 GB, with a DRC run of the kit's extra rules
beside it (record 031). Six runs at once ran out of the machine's 47 GB
(record 029).

133 MHz grade
-------------

The 133 MHz grade signs off with +0.075 ns of setup slack, on the binning's
range test, which is logic depth. The RTL changes of its plan that would add
margin there (``grade/timing.patch``) fail the locked testbench's exact
latency and accepted-count checks and change results on a source with gaps,
so they are not taken (record 019).

The grade's RTL is the ECO's with no patch of its own, where the plan
expected one.

Two layout attempts of the grade are recorded, not three. The first met
timing with more margin but moved the pins, and the cause of the second
attempt's lower margin, which lies in its placement, was not traced.

The lower-power revision's clock report holds every register and gate clock
pin to 0.2 ns at the slow and fast corners. The released grade, whose plan
set no such limit, reaches 0.219 ns at the slow corner and is reported
without a verdict. The base and ECO reach 0.152 ns. Sign-off's own limit of
150 ps at the typical corner passes in all four.

Lower-power revision
--------------------

The lower-power revision's power was judged on routed layouts with
sign-off's power check, not after the clock tree as planned, because that
check needs routed wires and the flow routes in minutes. Item 3 of its
budget, downsizing logic after routing, was not needed and not tried.

The equivalence of the lower-power revision's RTL with the ECO's runs on
Yosys and ABC, because the team's equivalence tool left it undecided (Tools,
Equivalence of the lower-power revision's RTL with the ECO's). It covers
functional mode only, with macro outputs and the register file's neighbours
left free.

The lower-power revision's register file groups capture in scan capture mode
only when their functional enable is on, where the ECO's capture on every
``ctrl_clk`` edge. Scan shift is unchanged. The compact derivative shares its
RTL, and so this item and the bank forwarding mutant above.

Compact derivative
------------------

The compact derivative places drive-4 buffers on its ports for the long
event inputs over the turned tables, but repair sizes most of them down
again. The antenna rule is met by the router's diodes (66 of the 68 event
inputs), which sign-off's antenna check passed.

The compact derivative's pins are spread evenly over each edge's region in
the base's order, not placed by the pin placer, so some wires run far along
the edge. For example, ``evt0_valid`` runs about 420 um down the west margin
on Metal4 before it crosses its table.

The compact derivative's AXI4-Lite pins are spread the same way over
x 229.0 to 1,965.6 um of the north edge, where the base's span 104 um
(x 814.6 to 918.2 um) above the register file. The far pins cost wire from
the edge to the register file inside the block, and the chip's AXI wiring to
the block spreads over about 1,740 um of its north edge. The released layout
stays as it is, and the Integration notes (Compact derivative) give the
spans.

The compact derivative's stall loop reaches 1,888 um from the priority
register to lane 0's farthest held register, beyond the plan's 1,420 um, with
+2.580 ns of setup slack.

The compact derivative's floorplan was judged on one placed trial and two
routed ones. It met the die goal at once, so no other floorplan or smaller
die was tried. The design review put the smallest die of this arrangement at
about 3,650,000 um².

1024-pixel derivative
---------------------

The 1024-pixel derivative draws 23.371 mW, within its goal of 23.9 mW by
0.529 mW and its power recovery's target of 23.5 mW by 0.129 mW (record
030). Two attempts were made, and the second was taken. Both lanes' square
roots still sit in the middle band, and the placement's target density is
0.80, against 0.60 in the other configurations. Its global route ends with 7
gcell edges over their adjusted capacity by 7 tracks, all with free tracks,
and the router finishes clean.

The 1024-pixel derivative's table lead range moves with its layout, since its
least lead is set by the tables' input hold, whose buffers are placed for the
built lead. It was derived again for record 030 (0.54 to 3.32 ns slow, 0.26
to 2.60 ns fast), and the built lead of 0.323 ns at the fast corner lies
0.063 ns above the least.

The 1024-pixel derivative's ``workload`` run, on which its power is judged,
draws its events from a 64-pixel table plan over both halves, not from all
1024 pixels. Loading 1024 entries would add about 35,000 mostly idle cycles
to the run whose whole-run power is the goal. All 1024 pixels are loaded and
used in the ``reset_ctrl`` run's sweep and in the ``px1024.stim`` trace, and
its ``workload`` events differ from the other configurations' (1.889 against
1.871 events per cycle).

The 1024-pixel derivative's bench patch adds a test of Q2's lower clamp,
which caught a mutant that the locked bench catches only by chance. The
other configurations' benches do not have it.

Spare cells
-----------

Spare cells stand only beside the arbiter in every configuration, where the
ECO provisions place them (Design specification, ECO provisions). A
metal-only change to logic elsewhere in the block reaches them over several
hundred um of wire. The inventory of the spare cells, their place and the
distances to the rest of the block are given in the Integration notes,
section Spare cells. From the figures there, a change on a path near the
worst setup slack can take no spare, and a lane's farthest cells (1,920 to
2,350 um) lie beyond what a drive-1 spare can drive.

The placement step adds 145 spare cells, but the released layouts hold 130
to 132 of them. Only one to three of the spare flops' sixteen tie cells
remain, so the flops' data and reset inputs share tie nets with working
registers, and the flow resized one to three spare flops to ``sg13g2_sdfrbp_2`` in the grade, the
lower-power revision and both derivatives. A change that uses a spare flop
must first cut its inputs from the shared tie nets.

Pending list
------------

signoff/pending lists every item that a check still fails, and no check
fails. It holds two rows of the project's own, for items that no check
measures, each with its figure and reason. ``px1024-workload-pixels`` states
that the 1024-pixel derivative's ``workload`` run draws its events from 64
pixels, not all 1024, and ``spare-cells-held`` that the layouts hold 130 to
132 of the 145 placed spare cells, with shared tie nets and the reach given
above (Spare cells).
