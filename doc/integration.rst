Integration notes
=================

nemours_rbn is a hard block of about 2,400 x 1,850 um that holds ten SRAM
macros and about 32,000 standard cells. It takes detector events from the
ingest block on its west edge, streams the binned map to the host-link block
on its east edge, and is controlled over AXI4-Lite on its north edge. The
ports and registers are specified in the Interface specification, and the
block's own floorplan in the Design specification, Floorplan. No layout has
been run yet. The figures below are planned, and the LEF abstract will give
the final outline, pin positions and strap positions.

Outline and pins
----------------

The outline is a rectangle, the core of about 2,380 x 1,830 um (a ratio of
1.3) with a margin of 9.6 um on the west and east and 11.34 um on the south
and north, so about 2,400 x 1,850 um. The core is sized from the synthesized
area, so the final figures come with the LEF abstract. The positions below
are for that outline, measured from its south-west corner. The block uses
Metal1 to Metal5 for signals and TopMetal1 for its supply. TopMetal2 is left
entirely to you.

The north-east corner of the outline, 200 x 200 um, is kept out for the
chip's process and temperature monitor beside the core supply pads. The
block places no cell, wire or strap there, and the LEF abstract will leave
it free of obstructions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (planned)
   * - West
     - event lanes 0 and 1, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 90
     - y 223 to 1628, with the clock, reset and test pins in y 865 to 985,
       lane 0 above and lane 1 below
   * - East
     - ``rdo_valid``, ``rdo_ready``, ``rdo_data[31:0]``, ``rdo_last``
     - 35
     - y 648 to 993
   * - North
     - ``s_axi_*``, ``irq``, ``ctrl_rst_n``, ``ctrl_phase``
     - 109
     - x 814 to 2179
   * - South
     - none
     - 0
     -

Place the block with its west edge next to the ingest block, because the
event budget assumes that block is adjacent. The readout budget allows for a
route across the die to the host-link block.

Power
-----

The block's supply pins are its TopMetal1 straps. They run north to south
over the full height of the core, stopping at the keep-out, and are 5 um
wide with a VDD and VSS pair every 50 um. The SRAM array supply is joined to
VDD inside the block, so there are only two nets, VDD and VSS.

Feed the block with TopMetal2 VDD and VSS straps running east to west across
it, at most 200 um apart, with TopVia2 onto every block TopMetal1 strap of the
same net that they cross. The feed points are then every TopMetal1 strap, at
the 50 um pair pitch, along each of your straps. The block's IR analysis uses
exactly these points, so send the final y positions of your straps to the
block owner. Your TopMetal2 straps must keep the kit's TM2.bR spacing of 5 um
where a line wider than 5 um runs beside another for more than 50 um.

The static IR drop limit of 3% on each rail covers the whole path from the
pads to a cell, and the drops of the two levels add. The block's share is 1%
from its feed points, which leaves 2% for your grid from the pads to the feed
points. An estimate of the block's own drop with this feeding is well under
1%. Fed only at its north and south edges, the block would lose about 3 mV
in its TopMetal1 straps alone (estimate).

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
``clk`` divided by two whose edges match ``ctrl_phase``.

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
ready and valid outputs and ``irq`` are 0 during a control reset. While both
resets are low ``ctrl_clk`` stops, and it restarts from a fixed phase. A reset
of one domain alone never stops or shifts it.

Port budgets
------------

Each figure is the share of the period used outside the block. Your side of
every path must fit within it. Inputs are assumed to be driven by
``sg13g2_buf_2``, outputs to drive 20 fF, and minimum delays are 0 ns.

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

Scan
----

Every flop of the block is on one of eight balanced chains, from
``scan_in[i]`` to ``scan_out[i]``, about 880 flops each (estimate). The block
is constrained and signed off in two modes.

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

In ``shift`` the reset pins reach the flops directly, so hold ``rst_n`` and
``ctrl_rst_n`` high while you shift. ``scan_out`` is 0 in the RTL and is
driven by the chains only in the stitched netlist.

Hand-off views
--------------

The Makefile will build these views for both revisions, base and ECO, from a
clean checkout. None has been built yet. The two revisions differ only in
the arbiter's priority rule and have the same outline, pins, power grid and
clock tree, so you can swap one for the other without changing the chip's
floorplan.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the full layout with the SRAM macros merged in
   * - LEF abstract
     - outline, pins, TopMetal1 supply pins, obstructions, free keep-out
       corner
   * - Liberty
     - timing model at slow 1.08 V 125 °C, typical 1.20 V 25 °C and fast
       1.32 V -40 °C
   * - Netlist
     - gate-level Verilog with the SRAM instances and scan chains
   * - SPEF
     - extracted parasitics at the maximum, nominal and minimum RC corners
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - RTL
     - the Verilog of each revision

The SRAM vendor models have no -40 °C corner, so the fast-corner model uses
the SRAM's -55 °C Liberty, the nearest available. The ``ID`` register gives
``KIN_WIDTH`` of the delivered netlist, which is set after trial synthesis.

After power-up
--------------

The SRAMs have no reset, so the map and both pixel tables are undefined after
power-up. Bring the block up in this order:

1. Release both resets after their minimum low time, in either order, and
   wait until ``STATUS.core_reset`` reads 0.
2. Write 4 (``CLEAR``) to ``CMD``. The clear takes 512 ``clk`` cycles and
   then sets ``IRQ_STATUS.clear_done``.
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
