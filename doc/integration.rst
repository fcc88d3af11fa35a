Integration notes
=================

nemours_rbn is a hard block of 2,306.88 x 1,784.16 um that holds ten SRAM
macros and about 32,000 standard cells. It takes detector events from the
ingest block on its west edge, streams the binned map to the host-link block
on its east edge, and is controlled over AXI4-Lite on its north edge. The
ports and registers are specified in the Interface specification, and the
block's own floorplan in the Design specification, Floorplan. The figures
below are from the base revision's routed layout (flow run 010), its sign-off
run ``full2`` and the hand-off views that ``make handoff-base`` built from it.
The ECO revision's layout (run record 013) gives the same figures wherever
this text does not name it. The 133 MHz grade and the lower-power revision
have layouts of their own, and their figures are given where they differ
(run records 020 and 024). The compact derivative has an outline of its own
as well; its outline, pins, power, clocks and port timing are in the
sections below and in Compact derivative (run record 026).

Revisions
---------

The block comes in two revisions, which differ only in how the arbiter
decides a conflict between the two event lanes for one bank, and in a
133 MHz grade and a lower-power layout of the ECO revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Conflict rule
     - Layout
     - Status
   * - base
     - the lanes take turns, each conflict going to the lane that lost the
       one before
     - flow run 010
     - signed off (``full2``, and release 1.0 in run record 015), views
       built and committed
   * - ECO
     - lane 0 wins unless lane 1 lost its last two conflicts, so a
       persistent conflict gives lane 0 two cycles in three
     - the base's routed layout with the new rule wired from spare cells
     - signed off (``eco_full2``, and release 1.0 in run record 015), views
       built and committed
   * - 133 MHz grade
     - as the ECO revision, from the same RTL
     - its own layout at 7.5 ns, with the base's pin places, outline,
       keep-out and power grid
     - see the README for its sign-off and release
   * - lower-power revision
     - as the ECO revision, cycle for cycle, with more clock gates
     - its own layout at 115 MHz, with the base's pin places, outline,
       keep-out, SRAM places and power grid
     - see the README for its sign-off and release
   * - compact derivative
     - as the lower-power revision, from the same RTL
     - its own layout at 115 MHz in an outline of 2,193.60 x 1,685.88 um,
       10% smaller, with the tables turned on the west edge; the base's pin
       edges and order, keep-out corner and grid pitch
     - see the README for its sign-off and release
   * - 1024-pixel derivative
     - as the lower-power revision, with 10-bit pixel numbers and 1024
       table entries
     - its own layout at 115 MHz in the base's outline, keep-out, grid and
       north and east pins; lane 1's pins moved north and a tenth pixel pin
       in each lane
     - see the README for its sign-off

Choose the base unless your system needs lane 0 to be favoured in conflicts.
Choose the lower-power revision in place of the ECO revision at 115 MHz if
the chip's power budget matters; it draws 22.83 mW on the sign-off workload
against the ECO revision's 28.12 mW, shows the same values at every port in
every cycle, takes the same software, and drops into the same place in the
floorplan with the same pins, SRAM places and TopMetal2 feed points. Its GDS,
netlist, SPEF, Liberty and LEF views are its own, and its clock latency is
about 0.45 ns longer than the ECO revision's (below).
Choose the compact derivative in place of the lower-power revision where
the chip has less room for the block: it is 2,193.60 x 1,685.88 um
(3,698,146 um², against 4,115,843 um²), behaves as the lower-power revision
and the ECO revision at every port in every cycle, takes the same software,
and keeps the pin edges and the order of the pins along each edge, the
200 x 200 um keep-out in the north-east corner, the TopMetal1 strap pitch and
the TopMetal2 feed rows. Its pins sit at other places along each edge, its
feed points are fewer, and its GDS, netlist, SPEF, Liberty and LEF views are
its own (Compact derivative, below). It does not drop into the base's place
in the floorplan.
Choose the 1024-pixel derivative if your detector banks have more than 512
pixels: it behaves as the lower-power revision for pixels 0 to 511 and
gives pixels 512 to 1023 table entries of their own, and it drops into the
base's place with the same outline, grid, feed points and north and east
pins. Lane 1's pins sit 145.32 um further north, each lane has a tenth pixel
pin, and its power on the workload (23.895 mW) meets the 23.9 mW budget
with almost no margin (1024-pixel derivative, below).
Choose the 133 MHz grade if your chip runs the core clock above 115 MHz; it
behaves as the ECO revision cycle for cycle, so it takes the same software
and the same clock ratio for AXI4-Lite, and it drops into the same place in
the chip's floorplan, with the same pins in the same order and the same
TopMetal2 feed points. Its GDS, netlist, SPEF, Liberty and LEF views are its
own, since its cells and wires differ from the 115 MHz layouts.
The ECO keeps the base's ports, pin positions, outline, power grid, clock tree
and the placement of every cell, and adds or moves no instance (the limit is
300), so
you can swap one revision for the other without changing the chip's
floorplan or power grid. Only the GDS, netlist, SPEF and Liberty views change.
The two revisions read the same ``ID`` register value, so software cannot
tell them apart.

Outline and pins
----------------

The outline is a rectangle of 2,306.88 x 1,784.16 um, a core of 2,287.68 x
1,761.48 um with margins of 9.6 um on the west and east and 11.34 um on the
south and north. The block uses Metal1 to Metal5 for signals and TopMetal1
for its supply. TopMetal2 is left entirely to you, and the LEF abstract has
no obstruction on it.

The positions below are the centres of the pins in the LEF abstract, measured
from the outline's south-west corner. West and east pins are on Metal3, north
pins on Metal2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - West
     - event lanes 0 and 1, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 90
     - lane 1 at y 231.4 to 517.9, the clock, reset and test pins at y 832.0
       to 951.3 with ``clk`` at 875.7, lane 0 at y 952.1 to 980.7
   * - East
     - ``rdo_valid``, ``rdo_ready``, ``rdo_data[31:0]``, ``rdo_last``
     - 35
     - y 648.1 to 684.2
   * - North
     - ``s_axi_*``, ``irq``, ``ctrl_rst_n``, ``ctrl_phase``
     - 109
     - x 814.6 to 918.2
   * - South
     - none
     - 0
     -

Place the block with its west edge next to the ingest block, because the
event budget assumes that block is adjacent. The readout budget allows for a
route across the die to the host-link block.

Keep-out
--------

The north-east corner of the outline, 200 x 200 um, is kept out for the
chip's process and temperature monitor beside the core supply pads. The block
places no cell, wire or strap there, and the LEF abstract leaves it free of
obstructions on every layer, so your monitor and its wiring can use Metal1 to
TopMetal2 inside it.

Power
-----

The block's supply pins are its TopMetal1 straps. They run north to south
over the full height of the core, stopping at the keep-out, and are 5 um
wide with a VDD and VSS pair every 50 um. The VSS straps are centred at
x = 24.6 + 50k um and the VDD straps at x = 49.6 + 50k um. The SRAM array
supply is joined to VDD inside the block, so there are only two nets, VDD and
VSS.

Feed the block with TopMetal2 VDD and VSS straps running east to west across
it, with TopVia2 onto every block TopMetal1 strap of the same net that they
cross. The block's IR analysis assumes VDD straps at y = 100, 300, ... 1,700 um
and VSS straps at y = 200, 400, ... 1,600 um, so each net's straps are 200 um
apart. The feed points are then every crossing of those straps with the
block's TopMetal1 straps. If your straps lie elsewhere, send their final y
positions to the block owner so that the analysis can be repeated on them.
Your TopMetal2 straps must keep the kit's TM2.bR spacing of 5 um where a line
wider than 5 um runs beside another for more than 50 um.

The static IR drop limit of 3% on each rail covers the whole path from the
pads to a cell, and the drops of the two levels add. The block's share is 1%
from its feed points, which leaves 2% for your grid from the pads to the feed
points. Sign-off run ``full2`` measured 0.43 mV (0.036%) on the worse rail,
fed at the points above, at 28.2 mW on the workload. Fed only at its north
and south edges, the block would lose about 3 mV in its TopMetal1 straps
alone (estimate).

The power on the workload, typical corner, from each configuration's sign-off
run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Total (mW)
     - Registers
     - Clock network
     - SRAMs
     - Logic
   * - ECO revision (release 1.1)
     - 28.12
     - 13.85
     - 7.42
     - 3.38
     - 3.45
   * - lower-power revision (run 024)
     - 22.83
     - 11.06
     - 5.07
     - 3.38
     - 3.31

The lower-power revision's worse rail dropped 0.51 mV (0.042%) in its
sign-off run.

Metal density
-------------

Metal density is a chip-level step for this block. Its GDS holds no metal
fill, and sign-off ran DRC without the density rules. Run the kit's fill and
density rules on the chip's GDS with the block in place, and fill over the
block as over the rest of the die.

Clocks
------

``clk`` enters on the west edge at 115 MHz (8.695 ns) and is the root of the
block's clock tree. The control clock ``ctrl_clk`` is made inside by gating
every other ``clk`` pulse, so it runs at 57.5 MHz and its edges fall on every
second ``clk`` edge. ``ctrl_phase`` is an output that is high in the core
cycle that ends with a ``ctrl_clk`` edge.

The AXI4-Lite ports and ``irq`` are timed on ``ctrl_clk``. Clock your AXI
master with ``clk`` and let it launch and capture only on the edges that
``ctrl_phase`` marks. In your constraints, give those paths two ``clk``
periods for setup and none extra for hold, or define a generated clock of
``clk`` divided by two whose edges match ``ctrl_phase``. The Liberty views
refer every arc, AXI4-Lite ones included, to ``clk``, and they cannot show
which ``clk`` edges are ``ctrl_clk`` edges, so the exception is needed with
them too.

The Liberty views give the latency from the ``clk`` pin to the block's
registers, for a rising edge with no slew at the pin. Every setup, hold and
clock-to-output arc of the views already includes it. When you build your
clock tree, give the block's ``clk`` pin this latency as its insertion delay,
so that the block's registers are balanced with yours. The port budgets count
from the mean arrival at the registers that the ports reach, which sign-off
measured at 1.991, 1.254 and 0.823 ns at the slow, typical and fast corners
(run ``full2`` of the base, and the same to 1 ps in run ``eco_full1`` of the
ECO revision).

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest latency (ns)
     - Longest latency (ns)
   * - slow, 1.08 V, 125 °C
     - 1.341
     - 1.914
   * - typical, 1.20 V, 25 °C
     - 0.834
     - 1.210
   * - fast, 1.32 V, -40 °C
     - 0.549
     - 0.809

At 133 MHz ``clk`` is 7.5 ns and ``ctrl_clk`` 15.0 ns, made the same way.
The grade's views give these latencies from the ``clk`` pin, and its clock
report (``make clock-report-grade``, on the views' SPEFs) measured the mean
insertion delay to the ``clk`` registers at 1.965, 1.263 and 0.850 ns, with
a register skew of 0.201, 0.138 and 0.117 ns, at the slow, typical and fast
corners.

.. list-table::
   :header-rows: 1

   * - Corner, 133 MHz grade
     - Shortest latency (ns)
     - Longest latency (ns)
   * - slow, 1.08 V, 125 °C
     - 1.000
     - 1.913
   * - typical, 1.20 V, 25 °C
     - 0.629
     - 1.250
   * - fast, 1.32 V, -40 °C
     - 0.416
     - 0.851

The lower-power revision runs at 115 MHz with the same clocks. Its tree has
a second gate ahead of every lane and bank register, so its latency is
longer: its clock report (``make clock-report-lp``) measured the insertion
delay to the ``clk`` registers at 2.312 to 2.547 ns (mean 2.441), 1.423 to
1.587 ns (1.518) and 0.906 to 1.033 ns (0.984) at the slow, typical and fast
corners, and its ``ctrl_clk`` registers within 0.011 ns of that mean. Its
views give the latencies from the ``clk`` pin as above.

Resets
------

Both resets are active low. Their pins may change at any time, because both
are synchronized to ``clk`` inside. The figures below come from the Interface
specification, Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Leaves reset
     - Alone, it leaves
   * - ``rst_n``
     - 4 ``clk`` cycles
     - 3 to 4 ``clk`` cycles after the pin rises
     - the control registers as they are. Commands and table writes are
       refused with SLVERR meanwhile.
   * - ``ctrl_rst_n``
     - 4 ``clk`` cycles
     - at most 12 ``clk`` cycles after the pin rises
     - a run in progress to end through its normal drain, and a readout or
       clear in progress to finish

While a domain is in reset its ports take no transfer. ``evt0_ready``,
``evt1_ready`` and ``rdo_valid`` are 0 during a core reset, and the AXI
ready and valid outputs and ``irq`` are 0 during a control reset. The ports
follow a reset pin through its synchronizer, within three ``clk`` edges of
its fall; the table above gives when each domain leaves reset. From power-up
the outputs are undefined until ``clk`` has run three edges with each reset
pin low (``ctrl_phase`` four). Keep ``clk`` running while the chip holds the
resets, and let the neighbouring blocks ignore the block's readies, valids,
``irq`` and ``ctrl_phase`` until then. While both resets are low
``ctrl_clk`` stops, and it restarts from a fixed phase. A reset of one domain
alone never stops or shifts it.

The wire from each reset pin to its synchronizer is held to half a ``clk``
period. The views give both resets a setup arc and no hold arc. Route the
resets as asynchronous signals at the chip's level.

Port budgets
------------

The block was laid out and signed off with these budgets. Each figure is the
share of the period used outside the block, counted from the mean arrival of
the clock at the block's registers, and your side of every path must fit
within it. Inputs are assumed to be driven by ``sg13g2_buf_2``, outputs to
drive 20 fF, and minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block, in and out
   * - ``evt0_*``, ``evt1_*``
     - ``clk``, 8.695 ns
     - 3.5 ns
   * - ``rdo_*``
     - ``clk``, 8.695 ns
     - 4.3 ns
   * - ``s_axi_*``, ``irq``
     - ``ctrl_clk``, 17.39 ns
     - 7.8 ns
   * - ``ctrl_phase``, ``ctrl_rst_n``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - ``clk``, 8.695 ns
     - 50% of the period
   * - every port in ``shift``
     - ``clk``, 40 ns
     - 25% of the period

With the Liberty views you time your side from the ``clk`` pin instead. The
table gives the worst arcs of each interface as the views state them, with
no slew at the inputs, 20 fF on the outputs and the functional constraints'
5% derates. Setup and latest output are at the slow corner, hold and earliest
output at the fast corner, all in ns from the ``clk`` edge at the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - ``evt0_*``
     - 2.384
     - 0.561
     - 2.951
     - 1.066
   * - ``evt1_*``
     - 2.251
     - 0.609
     - 3.082
     - 1.082
   * - ``rdo_*``
     - 1.073
     - 0.541
     - 3.825
     - 0.992
   * - ``s_axi_*``, ``irq``
     - 2.821
     - 0.440
     - 4.161
     - 1.118
   * - ``ctrl_phase``
     -
     -
     - 3.559
     - 1.243
   * - ``rst_n``, ``ctrl_rst_n``
     - -0.447
     -
     -
     -
   * - ``scan_*``
     - -0.257
     - 0.526
     - 4.052
     - 0.958

``scan_en`` and ``test_mode`` have no arcs in these figures, because the
functional constraints hold both at 0.

The 133 MHz grade keeps the outside budgets of the event, readout and
AXI4-Lite ports in ns, since your blocks do not get faster with the clock,
and gives ``ctrl_phase`` an absolute 4.35 ns. The resets, ``scan_en``,
``test_mode`` and the scan ports keep half the period, which is 3.75 ns at
7.5 ns, so your reset drivers have 0.6 ns less than at 115 MHz. Shift mode
stays at 40 ns.

.. list-table::
   :header-rows: 1

   * - Interface, 133 MHz grade
     - Clock
     - Outside the block, in and out
   * - ``evt0_*``, ``evt1_*``
     - ``clk``, 7.5 ns
     - 3.5 ns
   * - ``rdo_*``
     - ``clk``, 7.5 ns
     - 4.3 ns
   * - ``s_axi_*``, ``irq``
     - ``ctrl_clk``, 15.0 ns
     - 7.8 ns
   * - ``ctrl_phase``
     - ``clk``, 7.5 ns
     - 4.35 ns
   * - ``ctrl_rst_n``, ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk``, 7.5 ns
     - 50% of the period

The grade's views state these worst arcs, made as above from its own
models (``make views-check-grade``):

.. list-table::
   :header-rows: 1

   * - Interface, 133 MHz grade
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - ``evt0_*``
     - 1.086
     - 0.658
     - 3.245
     - 1.151
   * - ``evt1_*``
     - 1.150
     - 0.648
     - 3.535
     - 1.235
   * - ``rdo_*``
     - 0.572
     - 0.445
     - 3.936
     - 1.052
   * - ``s_axi_*``, ``irq``
     - 2.406
     - 0.617
     - 3.394
     - 1.022
   * - ``ctrl_phase``
     -
     -
     - 3.328
     - 1.214
   * - ``rst_n``, ``ctrl_rst_n``
     - -0.960
     -
     -
     -
   * - ``scan_*``
     - 0.045
     - 0.576
     - 3.971
     - 1.041

Scan and test mode
------------------

Every flop of the block is on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``, 6,627 scan flops in chains of 828 or 829 (``make
scan-shift``). The block is constrained and signed off in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - 115 MHz
     - normal operation
   * - ``shift``
     - 1
     - 1
     - 25 MHz
     - every clock gate open, ``ctrl_clk`` equal to ``clk``, both resets
       taken straight from their pins

The lower-power revision keeps the 115 MHz budgets. Its views state these
worst arcs, made as above from its own models (``make views-check-lp``):

.. list-table::
   :header-rows: 1

   * - Interface, lower-power revision
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - ``evt0_*``
     - 1.112
     - 0.776
     - 3.230
     - 1.156
   * - ``evt1_*``
     - 0.790
     - 0.729
     - 3.344
     - 1.184
   * - ``rdo_*``
     - 0.544
     - 0.647
     - 3.418
     - 1.150
   * - ``s_axi_*``, ``irq``
     - 1.939
     - 0.655
     - 3.802
     - 1.207
   * - ``ctrl_phase``
     -
     -
     - 3.508
     - 1.240
   * - ``rst_n``, ``ctrl_rst_n``
     - -1.374
     -
     -
     -

Tie ``test_mode`` and ``scan_en`` to 0 in functional operation, or drive
them from your test controller. In ``shift`` the reset pins reach the flops
directly, so hold ``rst_n`` and ``ctrl_rst_n`` high while you shift.
``scan_out`` is 0 in the RTL and is driven by the chains only in the
stitched netlist, so simulate the chains with the hand-off netlist.

Hand-off views
--------------

``make handoff`` builds the views of both revisions and of the 133 MHz grade
from their final layouts, ``make handoff-base``, ``make handoff-eco`` and
``make handoff-grade`` one each, into ``build/flow/views/base/``,
``build/flow/views/eco/`` and ``build/grade/flow/views/base/``. The grade's
LEF and Liberty files are committed in ``views/grade_133/``. ``make
handoff-lp`` builds the lower-power revision's into
``build/lp/flow/views/base/``, and its LEF and Liberty files are committed in
``views/lp/``. The LEF abstract and
the Liberty models are committed in ``views/base/`` and ``views/eco/``, and
sign-off compares the committed copies with the ones just built. The base's
views were built twice from the flow run 010 layout and came out identical
byte for byte. The ECO's views are built the same way from its layout, and
both revisions' views were rebuilt from a clean checkout for release 1.0 and
matched the committed copies.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``nemours_rbn.gds``
     - the final layout with the SRAM macros merged in, as the flow wrote it
   * - LEF abstract
     - ``nemours_rbn.lef``
     - written by the router from the final layout, with the full-outline
       obstructions cut back to leave the keep-out free
   * - Liberty
     - ``nemours_rbn_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - written by the router in one session for each corner, with only that
       corner's libraries loaded, from the functional constraints without
       their driving cells
   * - Netlist
     - ``nemours_rbn.v``
     - the final gate-level Verilog with the SRAM instances and scan chains
   * - SPEF
     - ``nemours_rbn_max.spef``, ``_nominal.spef``, ``_min.spef``
     - extracted from the final layout, as described below
   * - SDC
     - ``nemours_rbn_func.sdc``, ``_shift.sdc``
     - each mode's constraints read on the final layout at the slow corner
       and written with the reference register of the port budgets named
   * - RTL
     - ``rtl/*.v``
     - a copy of the revision's Verilog

The slow model is made on the maximum SPEF, the typical one on the nominal
SPEF and the fast one on the minimum SPEF. The SRAM vendor models have no
-40 °C corner, so the fast model uses the SRAM's -55 °C Liberty, the nearest
available. The delivered netlist has ``KIN_WIDTH`` 14, so ``ID`` reads
0x5242_4E0E.

The kit has one set of reference extraction rules, for the nominal corner.
It also ships minimum, nominal and maximum sets for LibreLane, but in a trial
extraction of the flow run 010 layout their nominal set gave 911 pF of total
capacitance against the reference set's 372 pF, so they were not used. The nominal SPEF is extracted with the
reference rules, with each via at the technology LEF's resistance (20 ohm
from Via1 to Via4). The maximum and minimum SPEFs are the same extraction
with every capacitance scaled by 1.12 and 0.88, the spread of the kit's other
sets, which is what sign-off does too. They leave out the following:

* the resistance spread. The other sets move resistance by about 11.5% along
  with capacitance, and the corner SPEFs keep the nominal resistance.
* any difference between layers, widths and spacings. Ground and coupling
  capacitance scale together by one factor.
* the effect of temperature on wire resistance.

``make views-check-base`` times every port of the routed block in OpenROAD on
each corner's SPEF and functional constraints, and the same ports of the
Liberty model in OpenSTA, and compares setup, hold and clock-to-output port
by port. A model may be at most 5 ps optimistic, which covers the
interpolation of its tables, and at most 50 ps pessimistic, since the router's
timer that writes the models and OpenROAD differ at a few gates. On the base
no figure was more than 1.2 ps optimistic. The largest pessimism was on the
AXI4-Lite input hold, 37.6 ps at slow, 24.2 ps at typical and 16.2 ps at fast
(``s_axi_awaddr[3]``), and everything else was within 8.1 ps. The same target
holds the LEF's 236 pins to the DEF's by name, layer, edge and position, and
found no difference. ``make test-views-check`` shows the check failing on a
model with one arc 20% longer and on an abstract with one pin moved to
another edge.

Compact derivative
------------------

The compact derivative is the lower-power revision's RTL in an outline of
its own (Design specification, Compact derivative at 115 MHz). Wherever this
section gives no figure, the base's text holds for it. Its figures are from
its layout of run record 026 and its sign-off run ``nemours_rbn_compact``.

Outline, keep-out and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle of 2,193.60 x 1,685.88 um (3,698,146 um², width
1.301 times the height), a core of 2,174.40 x 1,663.20 um with the base's
margins of 9.6 um on the west and east and 11.34 um on the south and north.
The keep-out is the north-east 200 x 200 um of this outline, from x 1,993.6
and y 1,485.88 um, free of cells, wires and straps and of obstructions in the
LEF abstract, as in the base. Signals use Metal1 to Metal5, the supply
TopMetal1, and TopMetal2 is left to you.

Each edge holds the base's ports in the base's order; only the places along
the edge change. Pin centres from the LEF abstract, measured from the
outline's south-west corner; west and east pins are on Metal3, north pins on
Metal2:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - West
     - event lanes 0 and 1, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 90
     - lane 1 at y 42.0 to 765.2, the clock, reset and test pins at y 817.3
       to 866.9 with ``clk`` at 851.3, lane 0 at y 919.0 to 1,642.2
   * - East
     - ``rdo_valid``, ``rdo_ready``, ``rdo_data[31:0]``, ``rdo_last``
     - 35
     - y 632.1 to 842.5
   * - North
     - ``s_axi_*``, ``irq``, ``ctrl_rst_n``, ``ctrl_phase``
     - 109
     - x 229.0 to 1,965.6
   * - South
     - none
     - 0
     -

The event pins lie in front of the turned pixel tables, whose 191 um their
wires cross on Metal5 inside the block; the block puts an antenna diode on
each of those inputs. The event budget still assumes the ingest block beside
the west edge.

Power
~~~~~

The supply pins are the TopMetal1 straps at the base's pitch and offsets
(VSS at x = 24.6 + 50k um, VDD at x = 49.6 + 50k um), running over the
derivative's core and stopping at its keep-out: 43 VDD and 44 VSS straps.
Feed them with TopMetal2 straps on the base's rows (VDD at y = 100, 300, ...
1,500 um, VSS at y = 200, 400, ... 1,600 um); the block's IR analysis takes
every crossing with a strap of the same net, 340 VDD and 348 VSS feed points
(``signoff/nemours_rbn_compact.power.toml``, generated by
``flow/feed_points.py`` from the final DEF). Sign-off measured a static drop
of 0.365 mV (0.030%) on the worse rail at 22.80 mW on the workload.

The power on the workload, typical corner, by group (mW, ``make
power-report``), against the lower-power revision's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Total (mW)
     - Registers
     - Clock network
     - SRAMs
     - Logic
   * - lower-power revision (run 024)
     - 22.83
     - 11.06
     - 5.07
     - 3.38
     - 3.31
   * - compact derivative (run 026)
     - 22.80
     - 11.07
     - 4.95
     - 3.38
     - 3.39

Clocks
~~~~~~

The clocks are the lower-power revision's at 115 MHz. The derivative's tree
is shorter than the lower-power revision's on the smaller die: its clock
report (``make clock-report-compact``) measured the insertion delay to the
``clk`` registers at 1.978 to 2.317 ns (mean 2.171), 1.233 to 1.450 ns
(1.351) and 0.805 to 0.946 ns (0.876) at the slow, typical and fast corners,
and its ``ctrl_clk`` registers within 0.039 ns of that mean. Its views give
the latencies from the ``clk`` pin; give the pin this latency as its
insertion delay when you build your tree.

Port timing
~~~~~~~~~~~

The derivative keeps the 115 MHz budgets. Its views state these worst arcs,
made as for the base from its own models (``make views-check-compact``):

.. list-table::
   :header-rows: 1

   * - Interface, compact derivative
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - ``evt0_*``
     - 0.933
     - 0.660
     - 3.061
     - 1.086
   * - ``evt1_*``
     - 0.967
     - 0.662
     - 3.100
     - 1.067
   * - ``rdo_*``
     - 0.851
     - 0.540
     - 3.035
     - 1.015
   * - ``s_axi_*``, ``irq``
     - 2.194
     - 0.544
     - 4.194
     - 1.111
   * - ``ctrl_phase``
     -
     -
     - 3.754
     - 1.298
   * - ``rst_n``, ``ctrl_rst_n``
     - -0.957
     -
     -
     -
   * - ``scan_*``
     - -0.546
     - 0.548
     - 4.077
     - 1.100

Hand-off views
~~~~~~~~~~~~~~

``make handoff-compact`` builds the derivative's views into
``build/compact/flow/views/base/``, with the same files as the base's, and
its LEF and Liberty files are committed in ``views/compact/`` and held by the
sign-off ``rebuilt`` check.


1024-pixel derivative
---------------------

The 1024-pixel derivative is the lower-power revision's function with a
10-bit pixel number and 1024x64 pixel tables (Design specification,
1024-pixel derivative at 115 MHz; Interface specification, 1024-pixel
derivative). Wherever this section gives no figure, the base's text holds for
it. Its figures are from its layout of run record 030 and its sign-off run
``nemours_rbn_1024``.

What changes in the slot
~~~~~~~~~~~~~~~~~~~~~~~~

The outline (2,306.88 x 1,784.16 um), the keep-out, the TopMetal1 straps and
their TopMetal2 feed points (402 VDD and 364 VSS, ``signoff/nemours_rbn.power.toml``),
every pin on the north and east edges, and the clock, reset and test pins
are the base's. On the west edge, from the LEF abstract, on Metal3:

.. list-table::
   :header-rows: 1

   * - Pins
     - Base
     - Derivative
   * - Lane 1, ``evt1_*``
     - 35 pins, y 231.4 to 517.9
     - 36 pins, y 376.7 to 663.2: each of the base's pins 145.32 um north,
       ``evt1_pixel[9]`` at 426.3
   * - Lane 0, ``evt0_*``
     - 35 pins, y 952.1 to 980.7
     - 36 pins, y 952.1 to 981.5: ``evt0_pixel[9]`` at 959.7, and
       ``evt0_ready``, ``evt0_tof[*]`` and ``evt0_valid`` 0.84 um north of
       the base's places

Route lane 1's bus to its new span and both tenth pixel bits to their pins.
The ingest block must send pixel numbers of 10 bits, and software writes 10
bits to ``TABLE_ADDR``.

Power
~~~~~

Sign-off measured 23.371 mW on the derivative's workload, within the slot's
23.9 mW budget by 0.529 mW and under the power recovery's target of 23.5 mW,
against 23.895 mW for release 1.4's layout and the lower-power revision's
22.83 mW. The tables' larger reads add 0.57 mW (Design specification,
1024-pixel derivative at 115 MHz, Power and Power recovery). The static drop
was 0.305 mV (0.025%) on the worse rail.

Clocks
~~~~~~

The derivative's tree is shorter than the lower-power revision's since the
power recovery of run record 030: its clock report (``make
clock-report-px1024``) measured the insertion delay to the ``clk`` registers
at 1.856 to 2.207 ns (mean 2.090), 1.158 to 1.367 ns (1.301) and 0.753 to
0.900 ns (0.851) at the slow, typical and fast corners, 0.374 ns less at the
slow corner than release 1.4's (mean 2.464 ns), and its ``ctrl_clk``
registers within 0.025 ns of that mean. The banks and tables share one
branch, clocked 0.78 to 0.81 ns ahead of that mean at the slow corner,
inside the block; the views include it. Give the ``clk`` pin this latency as
its insertion delay when you build your tree.

Port timing
~~~~~~~~~~~

The derivative keeps the 115 MHz budgets. Its views state these worst arcs,
made as for the base from its own models (``make views-check-px1024``). With
the shorter tree, inputs must arrive up to 0.52 ns earlier than in release
1.4 (``rdo_*``) and outputs leave up to 0.57 ns earlier (``s_axi_*``).
Sign-off times the ports against the budgets above and passes:

.. list-table::
   :header-rows: 1

   * - Interface, 1024-pixel derivative
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - ``evt0_*``
     - 1.659
     - 0.618
     - 3.191
     - 1.087
   * - ``evt1_*``
     - 1.384
     - 0.640
     - 2.902
     - 1.036
   * - ``rdo_*``
     - 1.277
     - 0.490
     - 3.163
     - 1.006
   * - ``s_axi_*``, ``irq``
     - 2.693
     - 0.528
     - 3.992
     - 1.105
   * - ``ctrl_phase``
     -
     -
     - 3.502
     - 1.198
   * - ``rst_n``, ``ctrl_rst_n``
     - -0.268
     -
     -
     -
   * - ``scan_*``
     - -0.090
     - 0.468
     - 3.807
     - 1.005

Hand-off views
~~~~~~~~~~~~~~

``make handoff-px1024`` builds the derivative's views into
``build/px1024/flow/views/base/``, with the same files as the base's, and its
LEF and Liberty files are committed in ``views/px1024/`` and held by the
sign-off ``rebuilt`` check.


Spare cells
-----------

Every configuration carries the same set of spare cells for metal-only
changes. The placement step adds them after global placement, beside the
centre of the arbiter's placed cells, and the rest of the flow keeps them with
``dont_touch`` on every gate and its tie cell. Each spare gate has its inputs
tied low by a tie cell of its own. The gates are named
``spare_<kind>_<i>`` after their master (``spare_nand2_1_0``), and their tie
cells ``spare_<kind>_<i>_tie``.

.. list-table::
   :header-rows: 1

   * - Master
     - Spares
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 8 each
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_buf_2``
     - 4 each
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 2 each
   * - ``sg13g2_tielo``, one for each gate
     - 60
   * - ``sg13g2_sdfrbp_1`` or ``sg13g2_sdfrbp_2``, scan flops
       ``spare_flop_0`` to ``spare_flop_7``
     - 8
   * - ``sg13g2_buf_2`` or ``sg13g2_buf_1``, scan enable of the spare flops
       (``spare_scan_enable``)
     - 1
   * - ``sg13g2_tielo`` and ``sg13g2_tiehi`` of the spare flops
     - 1 to 3

Spare flop ``spare_flop_<i>`` heads scan chain i, between ``scan_in[i]`` and
the chain's first register, and counts among the chain's 828 or 829 flops. The
spare flops are leaves of the ``clk`` tree and take their scan enable from
``scan_en`` through ``spare_scan_enable``, so a change can use them without
touching the clock tree or the chains. Their data inputs are tied low and
their resets high. The placement step gives each flop a tie cell for each of
the two, but in the final layouts most of these inputs hang on tie cells that
also hold working registers (lane 1's in the base), and only one to three of
the sixteen flop tie cells remain. Cut a spare flop's data and reset inputs
from the shared tie nets when you use it. The placement step adds 145 cells,
and the layouts hold 130 to 132 of them.

The spare flops and their scan enable buffer carry no ``dont_touch``, so that
the clock tree takes the flops as leaves, and the flow has resized some of
them. The base and the ECO revision keep the placed masters. One to three
spare flops are ``sg13g2_sdfrbp_2`` in the 133 MHz grade, the lower-power
revision and both derivatives, and the grade's scan enable buffer is a
``sg13g2_buf_1``. The reports of ``make spare-report`` list each
configuration's masters.

The ECO revision uses seven spares for its new rule (run record 013):
``spare_flop_3``, ``spare_xnor2_1_1``, ``spare_mux2_1_0``,
``spare_mux2_1_1``, ``spare_inv_1_5``, ``spare_or2_1_0`` and
``spare_nor2_1_2``. The tie cells of those six gates drive nothing. The
other configurations build that rule from their own RTL, and every one of
their spares is free.

Place and distance to the units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make spare-report`` on the release 1.4
layouts, which are the current released layouts. The report only reads each
configuration's final DEF and writes one text file a configuration into
``build/spares/``, and the released layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Spare cells
     - Box of the spares (um)
     - Centre (um)
   * - base and ECO revision
     - 131
     - (1,530.24, 763.56) to (1,668.00, 808.92)
     - (1,599.12, 786.24)
   * - 133 MHz grade
     - 131
     - (1,505.76, 767.34) to (1,654.56, 808.92)
     - (1,580.16, 788.13)
   * - lower-power revision
     - 132
     - (1,415.04, 767.34) to (1,560.48, 808.92)
     - (1,487.76, 788.13)
   * - compact derivative
     - 130
     - (1,350.72, 714.42) to (1,495.20, 759.78)
     - (1,422.96, 737.10)
   * - 1024-pixel derivative
     - 131
     - (1,487.52, 767.34) to (1,631.04, 816.48)
     - (1,559.28, 791.91)

The spares fill a box of about 145 x 45 um in the middle band, and every spare
lies within about 100 um of its centre. The table below gives the Manhattan
distance from that centre to each unit's centroid, to its nearest cell and to
its farthest cell, in um. A unit's cells are found by their instance names.
Synthesis renamed most gates, so about 30,000 standard cells of each layout
(gates, buffers and the clock tree) belong to no unit in this count, and a
unit's figures rest on its registers, their tie cells and the gates that
kept their names. The arbiter's named cells are its dispatch registers beside
the banks to the north and south, so its centroid lies next to the spares
while its nearest cell is over 440 um away. In the base its priority
register stands about 450 um from the spares' centre.

.. list-table::
   :header-rows: 1

   * - Unit, centroid / nearest / farthest (um)
     - Base and ECO revision
     - 133 MHz grade
     - Lower-power revision
     - Compact derivative
     - 1024-pixel derivative
   * - ``u_lane0``
     - 1,573 / 322 / 2,354
     - 1,344 / 28 / 2,334
     - 1,513 / 304 / 2,238
     - 1,418 / 154 / 2,132
     - 1,189 / 43 / 2,160
   * - ``u_lane1``
     - 1,046 / 5 / 2,147
     - 1,294 / 444 / 2,129
     - 1,043 / 12 / 2,037
     - 955 / 13 / 1,921
     - 1,045 / 10 / 1,965
   * - ``u_bank0``
     - 880 / 506 / 1,292
     - 863 / 488 / 1,277
     - 818 / 474 / 1,185
     - 815 / 458 / 1,181
     - 932 / 542 / 1,258
   * - ``u_bank1``
     - 899 / 485 / 1,261
     - 879 / 465 / 1,233
     - 725 / 405 / 1,106
     - 744 / 391 / 1,099
     - 773 / 449 / 1,133
   * - ``u_bank2``
     - 800 / 477 / 1,161
     - 866 / 456 / 1,218
     - 727 / 399 / 1,141
     - 748 / 391 / 1,125
     - 839 / 435 / 1,214
   * - ``u_bank3``
     - 966 / 560 / 1,294
     - 867 / 492 / 1,272
     - 802 / 477 / 1,180
     - 811 / 443 / 1,184
     - 852 / 464 / 1,248
   * - ``u_bank4``
     - 841 / 491 / 1,226
     - 954 / 481 / 1,247
     - 970 / 621 / 1,340
     - 915 / 558 / 1,240
     - 912 / 530 / 1,272
   * - ``u_bank5``
     - 868 / 419 / 1,208
     - 794 / 433 / 1,150
     - 962 / 531 / 1,271
     - 824 / 447 / 1,173
     - 897 / 464 / 1,203
   * - ``u_bank6``
     - 850 / 414 / 1,168
     - 867 / 426 / 1,171
     - 938 / 524 / 1,264
     - 830 / 452 / 1,182
     - 883 / 448 / 1,182
   * - ``u_bank7``
     - 864 / 503 / 1,225
     - 888 / 529 / 1,244
     - 982 / 602 / 1,337
     - 908 / 560 / 1,240
     - 910 / 575 / 1,260
   * - ``u_readout``
     - 213 / 29 / 1,150
     - 211 / 27 / 971
     - 423 / 131 / 976
     - 397 / 120 / 677
     - 342 / 189 / 1,174
   * - ``u_regfile``
     - 1,053 / 821 / 1,299
     - 1,292 / 1,038 / 1,614
     - 992 / 776 / 1,217
     - 1,196 / 961 / 1,424
     - 1,039 / 774 / 1,292
   * - ``u_arbiter``
     - 62 / 443 / 1,272
     - 64 / 471 / 1,253
     - 75 / 541 / 1,154
     - 57 / 467 / 1,164
     - 63 / 473 / 1,226
   * - ``u_run_control``
     - 1,049 / 572 / 1,405
     - 1,212 / 474 / 1,606
     - 940 / 439 / 1,336
     - 1,108 / 351 / 1,475
     - 989 / 367 / 1,389
   * - ``u_counters``
     - 1,170 / 562 / 1,363
     - 1,279 / 1,070 / 1,453
     - 1,102 / 275 / 1,268
     - 1,091 / 397 / 1,288
     - 1,175 / 1,002 / 1,322
   * - ``u_clock_reset``
     - 904 / 881 / 1,051
     - 1,361 / 1,312 / 1,404
     - 1,033 / 951 / 1,084
     - 1,322 / 1,134 / 1,380
     - 1,161 / 961 / 1,237

Reach of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that uses a spare routes a signal from the unit to the spare and the
spare's output back, so it adds two wires, each at least as long as the
distance in the table and longer where the router detours. The flow estimates
a signal wire at 0.173 fF and 2.07 ohm per um (the platform's
``set_wire_rc -signal``). At the slow corner (1.08 V, 125 °C) the kit's
Liberty models allow each drive-1 output, the spare gates' and the spare
flops' included, at most 0.3 pF and a transition of at most 2.5 ns. The
spare ``sg13g2_buf_2`` may drive 0.6 pF, and each input pin adds 2 to 5 fF.

From these limits, with a 0.15 ns transition at the driver's input, an output
can drive at most this much wire:

.. list-table::
   :header-rows: 1

   * - Output
     - Limit
     - Wire (um)
   * - ``sg13g2_nor3_1``
     - transition
     - 740
   * - ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``
     - transition
     - 980, 1,080
   * - ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_a21oi_1``
     - transition
     - 1,140
   * - ``sg13g2_nand2_1``
     - transition
     - 1,600
   * - ``sg13g2_inv_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_sdfrbp_1``
     - 0.3 pF
     - 1,700
   * - ``sg13g2_buf_2``, ``sg13g2_sdfrbp_2``
     - 0.6 pF
     - 3,400

The same limits hold for the unit's own cell that drives the wire to the
spares. A drive-1 cell more than about 1,700 um from the spares cannot reach
them at all, because no spare buffer stands near it. The lanes' farthest
cells lie 1,920 to 2,350 um away.

Within these limits the wire costs time. The delays below are arithmetic on
the slow corner's Liberty tables, with the wire's capacitance at the driver
and half its RC product added. They include the driving cells' own delays,
and they are estimates, not a timing run.

.. list-table::
   :header-rows: 1

   * - Distance (um)
     - One wire, ``sg13g2_nand2_1``
     - One wire, ``sg13g2_buf_2``
     - Out and back, ``sg13g2_nand2_1`` both ways
     - Out by ``sg13g2_nand2_1``, back by a spare gate and ``sg13g2_buf_2``
   * - 250
     - 0.43 ns
     - 0.27 ns
     - 1.02 ns
     - 0.87 ns
   * - 500
     - 0.76 ns
     - 0.40 ns
     - 1.87 ns
     - 1.40 ns
   * - 750
     - 1.11 ns
     - 0.55 ns
     - 2.78 ns
     - 1.95 ns
   * - 1,000
     - 1.48 ns
     - 0.72 ns
     - 3.72 ns
     - 2.54 ns

The ECO revision bears this out. Its change, wired to spares about 400 um
from the priority register through up to three spare gates, took 2.1 ns of
setup slack from the paths into the priority registers (+4.202 to +2.100 ns,
run record 013).

A change can therefore take a spare only on a path whose setup slack is larger
than the out-and-back delay at the distance of the cells it changes. The worst
setup slack at sign-off is +0.075 ns in the 133 MHz grade and +0.468 to
+0.847 ns in the 115 MHz configurations, all below the out-and-back delay at
250 um. A change on a path near the worst slack cannot use the spares in the
grade, and in the other configurations only from cells much closer than
250 um. In the base, the measured slack of each path group (Design
specification, Timing budget) sets these reaches, with a spare buffer on the
way back:

.. list-table::
   :header-rows: 1

   * - Path group, base
     - Slack (ns)
     - Reach (um)
     - Cells it reaches
   * - Products and binning in the lanes
     - +0.732, +0.786
     - 180, 210
     - lane 1's cells next to the spares, none of lane 0's (nearest 322 um)
   * - Event inputs into the counters
     - +0.634
     - 130
     - none (nearest 562 um)
   * - Accumulate loops of the banks
     - +0.641 (B4), +1.176 to +1.846
     - 140 (B4), 380 to 700
     - a bank's nearest cells (414 to 560 um), and only where its loop keeps
       more than about 1.2 ns
   * - Readout input
     - +1.138
     - 370
     - the readout's nearest cells (29 um) and its centroid (213 um)
   * - Stall loop
     - +2.962 (lane 0), +3.301 (lane 1)
     - 1,160, 1,300
     - lane 1's cells past its centroid (1,046 um), lane 0's short of its
       centroid (1,573 um)
   * - AXI inputs of the register file
     - +4.712
     - 1,800
     - the whole register file (821 to 1,299 um), within the drive-1 limits
       above

A change in a lane, a bank, the readout or the register file must reach the
spares over the distances given above for its configuration. A reach longer
than its path's slack allows needs one of the spare buffers on the way back,
and on a tight path it cannot meet timing at all.

The spare set holds four ``sg13g2_buf_2``, so at most four changed wires can
be buffered. Take the slack of the other configurations from their own
timing reports before you plan a change there.


After power-up
--------------

The SRAMs have no reset, so the map and both pixel tables are undefined after
power-up. Bring the block up in this order:

1. Hold both resets low with ``clk`` running. The ports follow a reset pin
   through its synchronizer, within three ``clk`` edges; from power-up the
   outputs are undefined until ``clk`` has run three edges with each reset
   pin low (``ctrl_phase`` four), so let the neighbouring blocks ignore the
   block's readies, valids, ``irq`` and ``ctrl_phase`` until then. Release
   both resets after their minimum low time, in either order, and wait until
   ``STATUS.core_reset`` reads 0.
2. Write 4 (``CLEAR``) to ``CMD``. The clear lasts 515 ``clk`` cycles from
   the edge that carries it out, 512 of them word writes, and then sets
   ``IRQ_STATUS.clear_done``.
3. Load the tables, which you can do while the clear runs. For each pixel
   write ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``, then write
   ``TABLE_WRITE``. An OKAY response means the entry is in both tables.
4. Write the run constants ``EI``, ``KI``, ``TINC``, ``E_OFFSET``,
   ``E_SCALE``, ``Q_OFFSET`` and ``Q_SCALE``.
5. Once ``clear_done`` is set, write 1 (``START``) to ``CMD``.

After a core reset alone, write ``CLEAR`` again before you use the map. The
tables keep their contents, because the SRAMs have no reset. After a control
reset alone, write the run constants again before the next ``START``,
because the registers return to 0.
