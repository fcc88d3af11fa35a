Design specification
====================

nemours_rbn rebins neutron events into a 128 x 32 map of energy transfer and
momentum transfer. Two event lanes enter on the west edge. Each event looks up
its pixel in a table, and its lane computes the final velocity, the energy
transfer and the momentum transfer and scales both into a bin. An arbiter
sends each lane's update to one of eight bank accumulators, which add the
event's weight to the bin's count. A readout engine streams the map out on the
east edge and clears it. Software controls the block over AXI4-Lite on the
north edge.

The block is implemented flat, as one level named ``nemours_rbn``, on IHP
SG13G2. At about 32,000 cells a hierarchy would put boundary budgets into the
stall loop, which must reach both lanes in one cycle, and would not shorten
the run time.

What is seen at the ports and registers is given in the Interface
specification. Figures below are planned, taken from the RAM datasheets and
Liberty models, or estimated, unless they are plain arithmetic or marked as
measured on the routed layout (timing budget and clock tree).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Level and top module
     - ``nemours_rbn``, with the ECO revision as a second sign-off
       configuration of the same level
   * - Core clock
     - ``clk``, 115 MHz, 8.695 ns
   * - Control clock
     - ``ctrl_clk``, ``clk`` divided by two inside, 57.5 MHz, 17.39 ns
   * - Scan shift clock
     - ``clk`` at 25 MHz, 40 ns
   * - Modes
     - ``func`` and ``shift``
   * - Corners
     - slow 1.08 V 125 °C, typical 1.20 V 25 °C, fast 1.32 V -40 °C
   * - Sizing parameter
     - ``KIN_WIDTH``, kinematics word width, 14 to 18, planned 16

Units
-----

Every latency below is the same for every ``KIN_WIDTH`` from 14 to 18. The
divider and the square root have nine radix-4 stages, which give 18 result
bits and so cover the widest setting. Cycle behaviour therefore never depends
on the sizing parameter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Per
     - Contents
     - Cycles
   * - Event input
     - ``rbn_event_input``
     - lane
     - two-entry input buffer and input register. ``evtN_ready`` comes from
       a register and is 1 while at most one entry is used.
     - 1
   * - Pixel lookup
     - ``rbn_table_sram``
     - lane
     - table SRAM addressed by the input register, with its read data going
       straight into the data register
     - 2
   * - Time correction
     - ``rbn_time_correct``
     - lane
     - flight time less the incident flight time and the pixel offset. A
       result not above the flight path marks the event rejected.
     - 1
   * - Divider
     - ``rbn_divider``
     - lane
     - flight path over corrected time, two quotient bits a stage
     - 9
   * - Products
     - ``rbn_products``
     - lane
     - final energy from the velocity, and the cross term with cos 2-theta
     - 2
   * - Energy and Q squared
     - ``rbn_energy_q``
     - lane
     - energy transfer and squared momentum transfer
     - 1
   * - Square root
     - ``rbn_sqrt``
     - lane
     - momentum-transfer magnitude, two root bits a stage
     - 9
   * - Binning
     - ``rbn_binning``
     - lane
     - offsets, scales, range check and bin number
     - 2
   * - Arbiter
     - ``rbn_arbiter``, ``rbn_priority``
     - block
     - bank compare, merge, priority, stall and dispatch register
     - 1
   * - Bank read
     - ``rbn_bank``, ``rbn_bank_sram``
     - bank
     - port A read, read data registered at the macro
     - 2
   * - Accumulate
     - ``rbn_bank``
     - bank
     - forward select, add of the summed weights, saturation and result register
     - 1
   * - Bank write
     - ``rbn_bank``
     - bank
     - port B write from the result register
     - 1
   * - Readout and clear
     - ``rbn_readout``
     - block
     - bank reads and clears, 8-to-1 bank mux, output buffer
     -
   * - Control
     - ``rbn_regfile``, ``rbn_run_control``, ``rbn_event_counters``
     - block
     - AXI4-Lite target and registers, run states and commands, event
       counters
     -
   * - Clocks and resets
     - ``rbn_clock_reset``, ``rbn_reset_sync``, ``rbn_clock_gate``
     - block
     - divider and control clock gate, reset synchronizers
     -

The bin number is 12 bits, ``{energy_bin[6:0], q_bin[4:0]}``. Bits [7:5],
which are ``energy_bin[2:0]``, select the bank, and
``{energy_bin[6:3], q_bin[4:0]}`` is the word in the bank.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

An event taken at edge ``h`` passes these registers when it meets no conflict
and does not wait in the input buffer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Loaded or done
     - Cycles
   * - h
     - event taken into the input buffer
     -
   * - h+1
     - input register, which addresses the table
     - 1
   * - h+2
     - table SRAM read
     - 1
   * - h+3
     - data register
     - 1
   * - h+4
     - time correction
     - 1
   * - h+5 to h+13
     - divider stages 1 to 9
     - 9
   * - h+14, h+15
     - products
     - 2
   * - h+16
     - energy transfer and Q squared
     - 1
   * - h+17 to h+25
     - square root stages 1 to 9
     - 9
   * - h+26, h+27
     - binning
     - 2
   * - h+28
     - dispatch register in the arbiter
     - 1
   * - h+29 (n)
     - bank port A read
     - 1
   * - h+30 (n+1)
     - read data register at the macro
     - 1
   * - h+31 (n+2)
     - result register
     - 1
   * - h+32 (n+3)
     - bank port B write
     - 1

The cycles add up to 32. An event that waits one cycle in the input buffer is
written at h+33, and each cycle that its lane stalls before the arbiter adds
one more. The end-of-run drain waits for 40 consecutive cycles without a
stall, so the margin is 40 - 32 - 1 = 7 cycles. The testbench reports the
conflict-free latency as a figure that must not exceed 40.

Throughput
~~~~~~~~~~

At peak each lane takes one event per cycle. With bins spread uniformly, the
two events at the arbiter fall in the same bank with probability 1/8, and
then in different bins with probability 511/512. Such a conflict costs one
event in that cycle, and the stalled event meets a new partner in the next
cycle. The sustained rate is therefore

   2 - (1/8)(511/512) = 1.875 events per cycle,

17% above the required 1.6. Merged and rejected events cause no stall, so
they can only raise it. The sustained workload run measures the figure.

Stall loop
~~~~~~~~~~

In every cycle the arbiter compares the two lanes' bins. Different bins in one
bank are a conflict, and the lane without priority stalls. The stall holds
every pipeline register of that lane in the same cycle, from the read side of
the input buffer and the input register to the binning stage, and gates the
table SRAM's read. It never holds the write side of the input buffer. An event
offered while ``evtN_ready`` is 1 is always taken, and the stall enters the
next value of ``evtN_ready``.

The table SRAM keeps its output when no read is done (datasheet, timing
diagrams, no-operation column), so the data register captures the held word
in the first cycle without a stall. Each stage loads through one clock gate
whose enable is the stage's advance signal. The stall therefore drives about
30 gate enables a lane instead of about 2,000 flop enables (estimate).

Priority passes to the other lane after each conflict in the base revision.
Two events for the same bin in one cycle merge into one update that carries
both weights, and neither lane stalls.

Accumulate loop
~~~~~~~~~~~~~~~

A bank update reads port A at edge n, registers the read data at n+1, loads
the result register at n+2 and writes port B at n+3. A later update to the
same bin takes its base as follows, the newest match first.

.. list-table::
   :header-rows: 1

   * - Dispatched after the earlier update
     - Base taken from
   * - 1 cycle
     - result register
   * - 2 cycles
     - first delayed copy of the result
   * - 3 cycles
     - second delayed copy, and the port A read is not issued
   * - 4 cycles or more
     - port A read data

At three cycles the read would fall on the same edge and address as the
earlier write. The macro has no conflict handling (datasheet, introduction),
so that read is suppressed. The one-cycle loop runs from the result register
through the forward select, the add of the base and the weight sum, and
saturation at 2^32 - 1 back to the result register. The weights of the two
lanes are summed one stage earlier and registered, as are the address
compares, so neither is in the loop.

Readout and clear
~~~~~~~~~~~~~~~~~

Readout runs only in ``IDLE``, after a run has drained. It reads each bank
through port A, clears the word through port B one cycle later, and streams
the 4,096 counts in bin order. Each bank's read data is registered at its
macro before the 8-to-1 bank mux, and a small output buffer absorbs
``rdo_ready`` going low. ``CLEAR`` writes zero to all eight banks at once, so
its word writes take 512 cycles (4.5 us).

Control
~~~~~~~

The register file runs on ``ctrl_clk`` and holds control, status, the run
constants, bin offsets and scales, and the table access registers. The event
counters run on ``clk``, because a lane can take two events in one control
period, and the register file reads them over ordinary synchronous paths.

The two clocks share one tree, so every crossing between them is a timed
synchronous path. Two rules keep a signal from being missed or seen twice:

* A core-to-control event is held as a level until the control side has seen
  it, because a one-cycle core pulse can fall between two control edges.
* A control-to-core strobe lasts two core cycles, and the core acts on it
  only in the core cycle that the divider phase marks.

The run constants are copied into the core at ``START`` and held there until
the next ``START``. A register write or a control reset during a run therefore
cannot change the bins of that run, and a control reset ends a run through
the normal drain. ``START``, ``READOUT`` and ``CLEAR`` are carried out only in
``IDLE``, and ``STOP`` only in ``RUN``. A command in any other state is
refused with SLVERR and changes nothing.

A table write goes to both table SRAMs at once. It is refused with SLVERR in
``RUN``, ``DRAIN`` and ``READOUT``, while the core is in reset, and when a
core reset begins before the core has confirmed the write. The AXI response
is given only after that confirmation, so an OKAY always means that the
entry was written. See the Interface specification, Run states and commands.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - Pixel table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - 150,102
   * - Bank
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.49 x 219.77
     - 150,650

Both are one-cycle macros (datasheet, introduction). Every signal pin is on
Metal2 along one long edge, which is the south edge in the macro's own
orientation (348 pins on the table, 376 on the bank, BIST pins included). The
supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are vertical Metal4 stripes,
and Metal1 to Metal4 are obstructed over the whole macro. ``VDD!`` covers only
the band next to the pin edge (47.05 um on the bank, 38.83 um on the table),
``VDDARRAY!`` the rest of the height and ``VSS!`` all of it (macro LEF
abstract).

Bank port A reads and port B writes. The table's single port serves lookups
and table writes. BIST inputs are tied inactive. ``A_DLY`` and ``B_DLY`` are
tied to 1 (datasheet, introduction and macro interface signal list).
Write-through is not used.

The figures below are read from the Liberty models at the table point nearest
0.2 ns of clock slew (0.192 ns slow, 0.2016 ns fast), taking the largest value
over the data slews. The SRAM fast model is at -55 °C, the nearest to the
specification's -40 °C fast corner.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Bank, slow
     - Table, slow
     - Bank, fast
     - Table, fast
   * - Clock to output, 5 to 34 fF
     - 6.51 to 6.69
     - 6.37 to 6.55
     - 2.40 to 2.46
     - 2.36 to 2.43
   * - Setup, ``MEN`` and ``WEN``
     - 0.80
     - 0.80
     - 0.33
     - 0.33
   * - Setup, ``REN``
     - 0.47
     - 0.47
     - 0.21
     - 0.21
   * - Setup, address and data
     - below 0
     - below 0
     - below 0
     - below 0
   * - Hold, data and bit mask
     - 1.09
     - 1.11
     - 0.44
     - 0.45
   * - Hold, address
     - 1.02
     - 1.02
     - 0.51
     - 0.51
   * - Hold, ``MEN``, ``REN``, ``WEN``
     - 0.57
     - 0.57
     - 0.35
     - 0.35
   * - Hold, address, at the largest clock slew
     - 1.38
     - 1.38
     - 0.64
     - 0.64
   * - Minimum clock pulse width
     - 0.40
     - 0.40
     - 0.12
     - 0.12

The hold figures grow with clock slew, as the last hold row shows, so the
SRAM clock pins are held to 0.2 ns of slew at the slow corner. The clock pin
is 3.8 fF on both macros. The timing budget uses 6.70 ns for the clock to
output, the bank's rising figure at about 34 fF rounded up.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk``
     - port on the west edge
     - 8.695 ns
     - core registers, SRAMs, event counters
   * - ``ctrl_clk``
     - ``clk`` through a clock gate enabled every other cycle
     - 17.39 ns
     - register file, AXI4-Lite, ``irq``
   * - ``clk`` in ``shift``
     - port
     - 40 ns
     - every scan flop, with ``ctrl_clk`` equal to ``clk``

``ctrl_clk`` is made by ``rbn_clock_gate`` from ``clk``, enabled by a divider
flop every other cycle, so both clocks share one tree. The ``ctrl_phase``
output is the divider flop. It is high in the core cycle that ends with a
``ctrl_clk`` edge, which gives the chip the control clock's phase at the
boundary. Note that ``ctrl_clk`` is high for the first half of one ``clk``
period in two, not for half of its own period.

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
clocks keep running through a reset of either domain, so each reset is
asserted and released through its own two-flop synchronizer on ``clk``. An
asynchronous assertion would change registers that feed the other domain's
timed paths inside their setup window. The divider is held only while both
synchronized resets are active, and it restarts from a fixed phase when
either is released. The control reset is held for two ``ctrl_clk`` edges
after the divider restarts, so that every control register sees a clock edge
in reset, and it is released at the ``clk`` edge between two ``ctrl_clk``
edges to give recovery and removal a full ``clk`` period each. A reset of one
domain alone never stops or shifts ``ctrl_clk``. The minimum lengths and
release times are given in the Interface specification, Clocks and resets.
The SRAMs have no reset, so the map and the tables are undefined after
power-up.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Clock gates
     - ``ctrl_clk``
     - Resets
   * - ``func``
     - 0
     - 0
     - 115 MHz
     - enabled by their stage
     - every other ``clk`` pulse
     - through the synchronizers
   * - ``shift``
     - 1
     - 1
     - 25 MHz
     - open through their test enable
     - equal to ``clk``
     - straight from the pins

Ports
-----

The meaning of every port is given in the Interface specification, Ports.
Every output comes straight from a register. In ``func`` the ports have these
budgets outside the block. In ``shift`` every port has 25% of the 40 ns
period. Inputs are driven by ``sg13g2_buf_2``, outputs drive 20 fF, and
minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget in ``func``
   * - Event lane 0
     - ``evt0_valid``, ``evt0_ready``, ``evt0_pixel[8:0]``,
       ``evt0_tof[23:0]``
     - west
     - ``clk``
     - 3.5 ns in and out
   * - Event lane 1
     - ``evt1_valid``, ``evt1_ready``, ``evt1_pixel[8:0]``,
       ``evt1_tof[23:0]``
     - west
     - ``clk``
     - 3.5 ns in and out
   * - Readout
     - ``rdo_valid``, ``rdo_ready``, ``rdo_data[31:0]``, ``rdo_last``
     - east
     - ``clk``
     - 4.3 ns in and out
   * - Control
     - ``s_axi_*`` (12-bit address, 32-bit data), ``irq``
     - north
     - ``ctrl_clk``
     - 7.8 ns in and out
   * - Control
     - ``ctrl_rst_n``, ``ctrl_phase``
     - north
     - asynchronous, ``clk``
     - 50% of the period
   * - Clock, reset and test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - west, between the lanes
     - ``clk``
     - 50% of the period

Floorplan
---------

The core is sized so that the standard cells and the macros fill 52% of the
core less the keep-out, at a width-to-height ratio of 1.3.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm²)
   * - Standard cells, 32,000 cells (estimate)
     - 0.750
   * - Table SRAMs, 2 x 784.48 x 191.34 um
     - 0.300
   * - Bank SRAMs, 8 x 685.49 x 219.77 um
     - 1.205
   * - Total
     - 2.255
   * - Core less keep-out at 52%, 2.255 / 0.52
     - 4.337
   * - Core, adding the 200 x 200 um keep-out
     - 4.377

The width is sqrt(4.377 x 1.3) = 2.385 mm and the height 4.377 / 2.385 =
1.835 mm, so the core is about 2,380 x 1,830 um. That is 4.355 mm², or
4.315 mm² less the keep-out, which gives 2.255 / 4.315 = 52.3% utilization at
a ratio of 1.30. The flow computes the core from the synthesized cell area
and rounds it up to whole sites (0.48 um) and rows (3.78 um). For the
estimate above that gives 2,385.60 x 1,837.08 um. The outline adds 9.6 um
(20 sites) on the west and east and 11.34 um (3 rows) on the south and north.

At RTL freeze the synthesized cells (566,658 um², KIN_WIDTH 14) and the ten
macros (1,505,406 um²) divided by 0.52, plus the keep-out, give 4,024,738 um².
At 1.3:1 that is 2,287.4 x 1,759.5 um, rounded up to a core of
2,287.68 x 1,761.48 um (4,029,703 um²) and a die of 2,306.88 x 1,784.16 um
(4,115,843 um²). The die is the outline goal of the sign-off limits (at most
4,116,000 um²), and both revisions keep it.

The macros are placed by script from these rules, snapped down to the site
and row grid:

* The table SRAMs sit in the south-west and north-west corners of the core,
  with their pins facing the lanes.
* Bank column B is flush with the east edge of the core, and column A stands
  109 um west of it.
* Each column holds two facing pairs, 180 um apart, with pins facing the
  channel between them. Row 1 starts at the south edge of the core, and row 4
  ends 20 um below the keep-out.
* The keep-out is the 200 x 200 um square at the north-east corner of the
  outline. It is blocked for cells and on Metal1 to TopMetal1, and reaches
  190.4 x 188.66 um into the core.

The coordinates below follow from these rules for a 2,380 x 1,830 um core, x
from the west and y from the south of the core, and move with the core.

::

            x=0      x=784  x=900          x=1585  x=1694        x=2190 x=2380
    y=1830  +----------+------+-----------------------------------+------+
            | T0 pins S|      | register file, AXI pins north     | keep-|
    y=1637  +----------+      |                                   | out  |
    y=1618  |          |      +------------+-------+--------------+------+
            |  lane 0  |      | A4 pins S  |       | B4 pins S           |
    y=1399  |          |      +------------+-------+---------------------+
            |          |      | channel 2: A3, A4, B3, B4 accumulators   |
    y=1221  |          |      +------------+-------+---------------------+
            |          |      | A3 pins N  |       | B3 pins N           |
    y=1002  |          |      +------------+-------+---------------------+
   evt0 --> |          | arbiter, dispatch, readout mux, output buffer   | --> rdo
   clk, rst,|          |                                                 |
   test     |          |                                                 |
   evt1 --> |          |      +------------+-------+---------------------+
    y=617   |  lane 1  |      | A2 pins S  |       | B2 pins S           |
    y=397   |          |      +------------+-------+---------------------+
            |          |      | channel 1: A1, A2, B1, B2 accumulators   |
    y=220   |          |      +------------+-------+---------------------+
    y=191   +----------+      | A1 pins N  |       | B1 pins N           |
            | T1 pins N|      |            |       |                     |
    y=0     +----------+------+------------+-------+---------------------+

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left x, y (um)
     - Pin edge
     - Orientation
   * - T1, lane 1 table
     - 0, 0
     - north
     - MX
   * - T0, lane 0 table
     - 0, 1636.74
     - south
     - R0
   * - A1, A2, A3, A4
     - 899.52, and y 0, 396.90, 1001.70, 1398.60
     - north, south, north, south
     - MX, R0, MX, R0
   * - B1, B2, B3, B4
     - 1694.40, and y 0, 396.90, 1001.70, 1398.60
     - north, south, north, south
     - MX, R0, MX, R0

Each lane's pipeline fills its half of the west zone and runs east to the
arbiter at the west end of the middle band. From the arbiter, near x = 800
and y = 800, the far corner of a lane's half is about 800 + 830 um away,
which keeps the stall loop within about 1.6 mm.

Every macro has a 20 um halo in which no cell is placed. The bands then keep
these rows.

.. list-table::
   :header-rows: 1

   * - Band or gap
     - Extent (um)
     - Size (um)
     - Rows after halos (um)
     - Holds
   * - West zone
     - x 0 to 784.48, y 191.34 to 1636.74
     - 1,445 high
     -
     - lane 0 in the north half, lane 1 in the south half
   * - West gap
     - x 784.48 to 899.52
     - 115.04 wide
     -
     - nets between the middle band and column A's channels
   * - Channel 1
     - y 219.77 to 396.90
     - 177.13
     - 137
     - accumulators of A1, A2, B1, B2
   * - Middle band
     - y 616.67 to 1001.70
     - 385.03
     - 345
     - arbiter, dispatch, readout mux, output buffer
   * - Channel 2
     - y 1221.47 to 1398.60
     - 177.13
     - 137
     - accumulators of A3, A4, B3, B4
   * - North band
     - y 1618.37 to 1830
     - 211.63
     - 192
     - register file under its pins
   * - Column gap
     - x 1585.01 to 1694.40
     - 109.39 wide
     -
     - nets between the middle band and column B's channels
   * - Keep-out
     - x 2189.6 to 2380, y 1641.34 to 1830, and out to the outline
     - 200 x 200 on the outline
     -
     - the chip's process and temperature monitor. B4's top is 22.97 um
       below it.

The channels are 180 um before the rows are snapped, and lose 2.87 um to the
row grid. Over the macros Metal1 to Metal4 are obstructed and TopMetal1
carries the grid, so only horizontal Metal5 is left for signals. Every net
between the middle band and a channel therefore runs vertically through the
west gap or the column gap. Metal2 and Metal4 run vertically at a 0.48 um
pitch, which gives 2 x 227 = 454 tracks in the column gap and 2 x 239 = 478
in the west gap. A channel needs about 300 such nets (estimate: for each of
its four banks, about 42 dispatch bits and 32 read data bits). Routing column
A's nets through the west gap and column B's through the column gap puts
about 150 in each, a third of its tracks. Soft blockages beside every bank
row keep the placer from filling the gaps with other logic.

The pins are placed by script, each group on its own edge:

* On the west edge, between the two tables with 20 um of clearance, the
  clock, reset and test pins take the middle 120 um, with lane 0 above and
  lane 1 below.
* On the east edge, the readout pins face the middle band, 20 um clear of
  the banks.
* On the north edge, the control pins run from 20 um east of the lane 0
  table to 20 um west of the keep-out, above the register file.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - rails along every cell row, 0.44 um
   * - Metal5
     - horizontal
     - straps over the cells, 2.2 um, a VDD and VSS pair every 75.6 um, and
       straps over each SRAM, 2.2 um, a pair every 40 um
   * - TopMetal1
     - vertical
     - straps across the core, 5 um, a VDD and VSS pair every 50 um. They
       are the block's supply pins.
   * - TopMetal2
     -
     - not used, left free for the chip

Metal5 runs parallel to the cell rails, so the rails join TopMetal1 through
via stacks at every crossing. The Metal5 straps join TopMetal1 where they
cross it. Over each SRAM the Metal5 straps join its Metal4 pins by Via4.
``VDD!`` and ``VDDARRAY!`` both connect to VDD, and ``VSS!`` to VSS. Because
``VDD!`` covers only the band next to the pin edge, the SRAM straps start
15 um from the macro's edge, which puts a VDD strap over the ``VDD!`` band in
both orientations. No strap enters the keep-out.

The static IR drop limit is 3% on each rail at the workload's power, and it
covers the drop from the chip's pads to every cell, since the block's and the
chip's drops add. The block is given 1% from its feed points and the chip
keeps 2%, to be confirmed with the chip's owner. The feed points are where
the chip's TopMetal2 straps cross the block's TopMetal1 straps (see the
Integration notes, Power), and the block's analysis is run from exactly those
points.

An estimate shows that 1% is ample. At about 100 mW (40 mW for the SRAMs from
the datasheet's typical power at the workload's access rate, 60 mW assumed
for the cells) the block draws about 83 mA at 1.2 V, 19 mA/mm² on average. At
twice that density, a 5 um TopMetal1 strap (0.021 ohm/sq) carrying a 50 um
wide share and fed every 200 um drops under 0.1 mV, and so do the Metal1
rails between straps. Fed only at the north and south edges, the same straps
would drop about 3 mV.

Clock tree
----------

The tree is rooted at ``clk`` on the west edge and balanced for the
registers. Clusters hold at most 8 sinks, the library's fanout limit. The
``ctrl_clk`` gate sits near the register file, and its leaves are balanced
with ``clk``'s leaves, so hold between the two clocks needs few buffers.

The 18 SRAM clock pins (``A_CLK`` and ``B_CLK`` of every bank, ``A_CLK`` of
both tables) are on a branch of their own that arrives ahead of the register
mean. The early clock covers part of the SRAM input hold and gives the read
data more time, while the SRAM input setup of at most 0.80 ns has ample room.
The branch is built to lead by 0.5 ns at the slow corner, and its lead must
stay within the range derived below. The fanout limit asks for at least three
leaf buffers on the branch. Because the pins lie hundreds of microns apart,
one leaf buffer is planned for each facing pair of banks, in its channel
(four pins), and one for each table, six in all.

The clock figures below are limited. ``make clock-report`` measures them on
the final layout at the slow, typical and fast corners and fails where one is
outside its limit. At the typical corner only the count of SRAM clock pins is
judged. The report also gives each clock's insertion delay and register
skew, which have no limit of their own, because every path is timed with the
propagated tree and the port budgets count from the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Reason
   * - Lead of every SRAM clock pin over the ``clk`` register mean
     - 0.29 to 3.71 ns
     - 0.14 to 2.28 ns
     - the setup and hold margins of the SRAM paths, derived below
   * - ``ctrl_clk`` register mean less the ``clk`` register mean
     - -0.59 to +0.33 ns
     - -0.19 to +0.10 ns
     - the setup and hold margins between the two clocks, derived below
   * - Slew at every SRAM clock pin
     - at most 0.20 ns
     -
     - the SRAM hold figures are read at 0.2 ns of clock slew (Memories)
   * - SRAM clock pins on the branch
     - 18
     - 18
     - two on every bank, one on every table

SRAM clock lead
~~~~~~~~~~~~~~~

The lead of an SRAM clock pin is the ``clk`` register mean less the pin's
clock arrival, both taken midway between the early and the late arrival. A
larger lead launches the read data earlier and captures the SRAM inputs
earlier. With the 5% derates, moving a pin by d moves its late arrival by
1.05 d and its early arrival by 0.95 d, so every worst slack S measured at
the present lead L0 bounds the lead L of that pin:

* read data setup and SRAM input hold: L >= L0 - S / 1.05
* SRAM input setup and read data hold: L <= L0 + S / 0.95

Each pin's bounds come from the worst paths through the data pins of its own
port. The range in the table above is the tightest over the 18 pins, rounded
inwards to 10 ps. The slacks are those of the signed-off layout in ``func``
(sign-off run ``full2``, measured by ``make timing-budget``), where ``shift``
has the same hold and more setup.

.. list-table::
   :header-rows: 1

   * - Corner
     - Measured lead (ns)
     - Least lead (ns), set by
     - Most lead (ns), set by
   * - slow
     - 0.415 to 0.462
     - 0.288, hold +0.182 ns at ``B_DIN`` of bank A1, lead 0.462
     - 3.716, setup +3.122 ns at the read enable of table T0, lead 0.430
   * - fast
     - 0.191 to 0.208
     - 0.136, hold +0.074 ns at the inputs of table T1, lead 0.207
     - 2.285, hold +1.985 ns of the read data of table T0, lead 0.195

The read data do not need the lead. The worst read path (bank A3, +0.995 ns
at a lead of 0.439 ns) would still meet setup with the SRAM clock 0.5 ns
behind the register mean. The least lead is set by the SRAM input hold, so a
shorter lead would need more hold buffers at the SRAM inputs. The most lead is
set by the table's read enable, which the stall drives, and by the read data
hold. The measured lead lies within the range at both corners, 0.127 ns above
the least lead at the slow corner and 0.055 ns above it at the fast one, and
so does the 0.5 ns that the branch is built to. The range holds for the data
paths of this layout, so a new layout is derived again with
``make timing-budget``.

The ``ctrl_clk`` registers are bounded the same way. Moving them later by d
helps setup from ``clk`` and hold into ``clk``, and costs hold from ``clk``
and setup into ``clk``:

* setup from ``clk`` and hold into ``clk``: offset >= offset0 - S / 0.95
* hold from ``clk`` and setup into ``clk``: offset <= offset0 + S / 1.05

At the slow corner the offset is +0.009 ns, and the holds of +0.339 ns from
``clk`` and +0.575 ns into ``clk`` give -0.596 to +0.333 ns. At the fast
corner the offset is +0.004 ns, and the holds of +0.110 ns and +0.186 ns give
-0.192 to +0.109 ns. The setups (at least +2.40 ns) do not bind.

Scan and clock gating
---------------------

Every flop is a scan flop. Eight chains are stitched by placement and
differ in length by one flop at most. For an estimated 7,000 flops that is
about 880 flops a chain, so loading the chains takes about 35 us at 25 MHz.
No chain ends on the first stage of a synchronizer, because that flop samples
an asynchronous pin and the last flop of a chain drives ``scan_out``
directly. ``scan_en`` is distributed by a buffer tree.

Clock gates are ``sg13g2_slgcp_1`` behind ``rbn_clock_gate``. ``scan_en``
drives the test enable of every pipeline gate, and ``test_mode`` that of the
``ctrl_clk`` gate.

ECO provisions
--------------

The functional ECO replaces the one-bit alternating priority with a count of
lane 1's consecutive lost conflicts. Lane 0 then wins unless lane 1 lost its
last two conflicts. The rule lives in ``rbn_priority`` alone, so the ECO
changes one small module and the arbiter around it stays as it is. Spare
cells, including scan flops already on clock leaves and chains, are placed
next to the arbiter after global placement. The change is expected to take a
few tens of instances (estimate), well within the 300 allowed, and it moves
no SRAM, pin, power strap or clock buffer.

Timing budget
-------------

All rows are at the slow corner, with 5% OCV on the data path and 0.26 ns of
setup uncertainty. The register setup (0.30 ns, ``sg13g2_sdfrbpq_1``), its
clock to output (0.40 ns) and the clock gate setup (0.20 ns) are from the
Liberty models at 0.2 ns of clock slew. The logic delays of the two loops and
the 0.5 ns by which a clock gate's clock leads its leaves are estimates.

The last column is the worst slack of each group on the signed-off layout,
measured by ``make timing-budget`` on sign-off run ``full2`` in ``func``,
with the propagated tree and the extracted wires of each corner. It takes in
all that the derivation estimates, so it is read against the planned margin
and not added to it.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Needed (ns)
     - Available (ns)
     - Planned margin (ns)
     - Measured slack (ns)
   * - SRAM read data to register
     - 6.70 x 1.05 + 0.26 + 0.30
     - 7.60
     - 8.695, and 0.5 more from the early SRAM clock
     - 1.1, or 1.6 with the early clock
     - +0.995 (bank A3), +1.006 (table T0), at a lead of 0.42 to 0.46
   * - Register to SRAM input
     - SRAM setup 0.80 + 0.26, capture clock 0.5 early
     - 1.56
     - 8.695
     - 7.1 for clock to output and wire
     - +3.122 (read enable of T0, from the stall), +3.843 at the banks
   * - SRAM input hold
     - 1.11 + 0.05, less 0.5 from the early clock
     - 0.66
     - 0.40 clock to output of the launching flop
     - 0.26 short, made up by wire and hold buffers
     - +0.175 slow, +0.070 fast
   * - Accumulate loop, placed within about 350 um of the bank's pins
     - 4.7 x 1.05 + 0.26 + 0.30
     - 5.50
     - 8.695
     - 3.2
     - +0.641 (B4), +1.176 to +1.846 in the other banks
   * - Stall loop, buffer tree of depth 4 across the west zone
     - 4.6 x 1.05 + 0.26 + 0.20, and 0.5 for the gate's clock ahead of its
       leaves
     - 5.79
     - 8.695
     - 2.9
     - +2.962 (lane 0), +3.301 (lane 1)
   * - Event ports
     - 3.5 outside, 0.26 uncertainty
     - clock to output or input logic, wire
     - 4.94
     -
     - +0.634 in, +3.764 out
   * - Readout ports
     - 4.3 outside, 0.26 uncertainty
     - clock to output or input logic, wire
     - 4.14
     -
     - +1.138 in, +2.214 out
   * - AXI ports
     - 7.8 of 17.39 outside, 0.26 uncertainty
     - clock to output or input logic, wire
     - 9.33
     -
     - +4.712 in, +7.092 out

The readout ports have the smallest share, so the readout output buffer sits
in the middle band next to the east pins. The port budgets count from the
registers' mean clock arrival, where the constraints place them, so the clock
insertion delay does not count against the port rows, but a port register
that lies away from the mean does.

The accumulate loop came out well short of plan. In bank B4 its path from
the forward select to the saturation flag passes 35 cells over 1.4 mm of
wire. Four drive-1 buffers fan the select out to the 32 bits (1.06 ns), about
25 cells form the carry chain of the add, and three more buffers carry the
carry-out to the saturation logic (0.49 ns). In banks A1, A3, B2 and B3 the
farthest result register lies 389 to 644 um from its ``B_DIN`` pin, beyond
the planned 350 um (the mean over each bank's 32 bits is 98 to 294 um), yet
those loops keep 1.2 to 1.8 ns. The event inputs hold the block's worst setup
slack, +0.634 ns, because the accepted-event counters count in the cycle in
which ``evtN_valid`` arrives, 3.5 ns into the period, and the 32-bit
increment after it takes 22 cells. The stall reaches registers up to 1.9 mm
from the priority register in lane 0 (1.6 mm in lane 1), against the planned
1.6 mm, and still keeps 2.96 ns.

Faster speed grade
~~~~~~~~~~~~~~~~~~

A shorter period takes its change once from every ``clk`` path and twice
from every ``ctrl_clk`` path. With the worst slack at +0.634 ns, the layout
as it stands would therefore close at about 8.06 ns (124 MHz) with the same
budgets outside the block. That figure is arithmetic on the measured slacks,
not a timing run at the shorter period. To gain margin beyond it, you would
change these, in the order in which they limit:

#. Event inputs (seven of the ten worst endpoints): register the
   accepted-event strobe before the counters, so that the increment leaves
   the port path. The counts then lag the accepted events by one cycle.
#. Accumulate loop (+0.641 ns): size up the buffers that fan out the
   forward select, and build the add as a parallel-prefix adder in synthesis
   to shorten its carry chain. Keep each bank's result registers within
   about 350 um of its pins.
#. Products and binning (+0.732 ns and +0.786 ns, 37 and 40 cells): split
   each over one more pipeline stage. The drain's 7 cycles of margin
   (Pipeline and latency) cover two more stages, and the throughput does not
   change.
#. SRAM read data (+0.995 ns): lengthen the SRAM clock lead, which may reach
   3.7 ns at the slow corner before the table's read enable misses setup.
   Each 0.1 ns of lead gives the read data 0.105 ns.
#. Readout input (+1.138 ns): ``rdo_ready`` selects the shift of every word
   in the output buffer, so register it and deepen the buffer by one entry.

The first, third and fifth items change the RTL and its cycle timing, which
the frozen RTL allows only with a reason from a report and new reference
traces. The second and fourth are changes to synthesis and the layout. The
133 MHz grade (below) met 7.5 ns in a new layout of the unchanged ECO RTL,
with a longer SRAM clock lead and none of the RTL items.

133 MHz grade
-------------

The 133 MHz grade is the ECO revision's function (lane 0 wins a bank
conflict unless lane 1 lost its last two) in a layout of its own, with
``clk`` at 7.5 ns and ``ctrl_clk`` at 15.0 ns, generated on the same gate.
Scan shift stays at 40 ns. The grade drops into the same chip floorplan as
the 115 MHz revisions: ports, pin places and order, outline (die 2,306.88 x
1,784.16 um), keep-out and TopMetal2 feed points are theirs, and the budgets
outside the block stay absolute, because the neighbouring blocks do not get
faster with the clock. Its RTL is the ECO revision's, unchanged, and its
layout is made afresh at 7.5 ns (Closing the grade).

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, ``func``
   * - ``evt0_*``, ``evt1_*``
     - 3.5 ns
   * - ``rdo_*``
     - 4.3 ns
   * - ``s_axi_*``, ``irq``
     - 7.8 ns of ``ctrl_clk``
   * - ``ctrl_phase``
     - 4.35 ns
   * - ``scan_*``, ``test_mode``, resets
     - half the ``clk`` period, as at 115 MHz

Uncertainty, OCV, corners, routing layers, the 3% IR drop, 1.6 events per
cycle, 40 cycles from acceptance to the map write and the single cycle of
both loops hold unchanged. The constraints of every mode are the 115 MHz
ones, read after a file that sets the grade's period and ``ctrl_phase``
budget (``constraints/grade_133.sdc``).

Failing endpoints of the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shorter period takes 1.195 ns from every ``clk`` path and 2.39 ns from
every ``ctrl_clk`` path. The released base layout was timed again at the
grade's periods, on the DEF and slow-corner wires of its sign-off run
``full2``, and 204 endpoints in 23 registers fail (``make grade-endpoints``, run record
Failing endpoints at 133 MHz). No ``ctrl_clk`` endpoint fails, the register
file's included. Each row below is one register, with the worst slack at
7.5 ns and its worst startpoint.

.. list-table::
   :header-rows: 1

   * - Slack at 7.5 ns
     - Endpoints
     - Register, from
     - Change
   * - -0.561, -0.426
     - 10, 10
     - ``u_counters.accepted0_count``, ``accepted1_count``, from ``evt0_valid``, ``evt1_valid``
     - 1
   * - -0.380
     - 5
     - ``u_counters.saturated_count``, from ``u_bank2.saturated``
     - 1
   * - -0.554, -0.320
     - 1, 19
     - ``u_bank7.saturated``, ``result_data``, from ``u_bank7.forward_result``
     - 2
   * - -0.019
     - 5
     - ``u_bank1.result_data``, from ``u_bank1.forward_delayed1``
     - 2
   * - -0.463, -0.379
     - 3, 3
     - ``u_lane0.u_products.u_second``, ``u_first``
     - 3
   * - -0.402, -0.299
     - 4, 2
     - ``u_lane1.u_products.u_first``, ``u_second``
     - 3
   * - -0.409, -0.368
     - 1, 1
     - ``u_lane0.u_binning.u_output.rejected_out``, ``valid_out``
     - 4
   * - -0.284, -0.242
     - 1, 1
     - ``u_lane1.u_binning.u_output.rejected_out``, ``valid_out``
     - 4
   * - -0.239, -0.241
     - 84, 38
     - divider stage registers of lane 0 and lane 1, from the stage before
     - 5
   * - -0.189, -0.118
     - 6, 1
     - ``u_lane0.u_entry``, ``u_lane1.u_entry``, from the table's read data
     - 6
   * - -0.200
     - 4
     - ``u_bank2.read_data``, from the bank's read data
     - 6
   * - -0.057
     - 2
     - ``u_readout.buffer_data``, from ``rdo_ready``
     - 7
   * - -0.062 to -0.008
     - 4
     - time correction registers of both lanes, from ``u_run_control.tinc``
     - 5

The divider and time correction rows were not among the ten worst endpoints
(Timing budget) and are found only by the full list. The last column names
the RTL change that the plan set against each register (RTL changes held in
reserve). The grade's own layout met every one of these registers without
them.

Timing budget at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~

Each row takes the worst slack of its path group in the released layout
(run record Timing budget of the signed-off layout, slow corner, ``func``)
less the period's change. The port rows lose the whole change, since their
outside budgets stay. The test inputs, scan outputs and reset pins are bound
to half a period and lose half the change. Hold does not depend on the
period and keeps its released slack.

.. list-table::
   :header-rows: 1

   * - Group
     - At 8.695 ns
     - At 7.5 ns
     - Planned answer
   * - Accumulate loop A1, A2, A3, A4
     - +1.846, +1.176, +1.768, +1.593
     - +0.651, -0.019, +0.573, +0.398
     - reserve change 2, +0.15 ns a bank
   * - Accumulate loop B1, B2, B3, B4
     - +1.302, +1.278, +1.204, +0.641
     - +0.107, +0.083, +0.009, -0.554
     - reserve change 2, +0.15 ns a bank
   * - Stall loop, lane 0 and lane 1
     - +2.962, +3.301
     - +1.767, +2.106
     - +0.5 ns
   * - Table read data to registers
     - +1.006
     - -0.189
     - the SRAM clock lead
   * - Bank read data to registers
     - +0.995
     - -0.200
     - the SRAM clock lead
   * - Registers to table inputs, bank inputs
     - +3.122, +3.843
     - +1.927, +2.648
     - a lead of at most 2.45 ns
   * - ``clk`` to ``ctrl_clk``, ``ctrl_clk`` to ``clk``
     - +2.401, +4.686
     - +1.206, +3.491
     - none needed
   * - Event inputs, outputs
     - +0.634, +3.764
     - -0.561, +2.569
     - reserve change 1
   * - Readout input, outputs
     - +1.138, +2.214
     - -0.057, +1.019
     - reserve change 7
   * - AXI4-Lite inputs, outputs and ``irq``
     - +4.712, +7.092
     - +2.322, +4.702
     - none needed
   * - Test inputs, phase and scan outputs
     - +1.972, +1.972
     - +1.375, +0.775 (``ctrl_phase`` loses 1.198 ns)
     - none needed
   * - Reset inputs, reset release
     - +0.905, +2.270
     - +0.308, +1.075
     - none needed
   * - Products, binning (ten worst endpoints)
     - +0.732, +0.786
     - -0.463, -0.409
     - reserve changes 3 and 4

Closing the grade
~~~~~~~~~~~~~~~~~

Before any RTL change, the ECO revision's RTL was synthesized and laid out at
the grade's periods with the base's flow (run record Layout of the 133 MHz
grade). Synthesis at 7.5 ns gave 31,983 cells, 266 more than the base at
8.695 ns, and the repairs after placement and after the clock tree sized the
paths that the 115 MHz layout had never needed to, so every register of the
failing list met 7.5 ns. The grade's own settings are these.

.. list-table::
   :header-rows: 1

   * - Setting
     - Base and ECO
     - Grade
     - Reason
   * - ``clk``, ``ctrl_clk`` and ``ctrl_phase`` budget
     - 8.695, 17.39, 4.3475 ns
     - 7.5, 15.0, 4.35 ns
     - the grade's limits, through ``constraints/grade_133.sdc``
   * - SRAM clock lead, built at the slow corner
     - 0.5 ns
     - 0.8 ns
     - bank and table read data at -0.200 and -0.189 ns (failing list)
   * - outline
     - from the synthesized area
     - the base's synthesized area
     - the same core and die as the base
   * - pin places
     - the pin placer's
     - the base's (``PIN_PLACES``)
     - the placer put the event and readout pins elsewhere on the grade's
       netlist, which the outline check caught

The first layout took the placer's pins and signed off its timing at
+0.507 ns setup and +0.076 ns hold, but failed the outline check. The second
takes the base's pins and is the grade. It signed off at +0.075 ns setup and
+0.065 ns hold (sign-off run ``nemours_rbn_133``), and the table below gives
its slack by group from ``make timing-budget-grade``. With the pins at the
base's places the placement came out otherwise, and the margin fell from
+0.507 to +0.075 ns on paths inside the block. The ten worst endpoints are the
binning's range test from the run constant ``e_scale`` (+0.075 to +0.203 ns,
about 40 cells), the incident-velocity product (+0.192 ns) and the divider's
first stages (+0.268 ns), all limited by logic depth. Reserve changes 3 and
4 are the answer to them if a later layout loses that margin.

.. list-table::
   :header-rows: 1

   * - Group, slow corner, ``func``
     - Budget at 7.5 ns from the released layout
     - Grade's layout
   * - Accumulate loop A1, A2, A3, A4
     - +0.651, -0.019, +0.573, +0.398
     - +1.152, +0.804, +0.915, +0.671
   * - Accumulate loop B1, B2, B3, B4
     - +0.107, +0.083, +0.009, -0.554
     - +0.770, +1.092, +0.765, +0.868
   * - Stall loop, lane 0 and lane 1
     - +1.767, +2.106
     - +1.889, +1.992
   * - Table and bank read data to registers
     - -0.189, -0.200
     - +0.709, +0.557
   * - Registers to table and bank inputs
     - +1.927, +2.648
     - +1.992, +2.905
   * - Event inputs, outputs
     - -0.561, +2.569
     - +0.645, +2.115
   * - Readout input, outputs
     - -0.057, +1.019
     - +0.446, +0.917
   * - AXI4-Lite inputs, outputs and ``irq``
     - +2.322, +4.702
     - +2.735, +5.415
   * - Whole block, setup and hold
     - -0.561
     - +0.075 setup (binning range test), +0.065 hold (fast)

RTL changes held in reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan answered each failing register with a change to the RTL, listed
below as reviewed (Design review, 133 MHz grade). The changes were written
as ``grade/timing.patch`` on the ECO revision's RTL and tried in simulation
(run record RTL trial of the 133 MHz grade), and the grade does not take
them. The ECO revision's RTL met 7.5 ns in its own layout, whose synthesis
and repair sized the paths that the 115 MHz layout had left with a slack of
up to 1.2 ns, and the patch fails the testbench: the ``latency`` run expects
the map write at h+32, and ``workload``, ``conflicts`` and ``peak_counters``
expect ``ACCEPTED0`` and ``ACCEPTED1`` to count the events of the cycle
before the read. On a source with gaps the two added stages also pair the
events at the arbiter otherwise, so the map and the counts differ from the
ECO revision's. The patch stays for a faster grade, and
``make grade-rtl GRADE_PATCH=grade/timing.patch`` builds it.

#. Event counters. The accepted, rejected, merged, stalled and saturated
   strobes are registered before the counters, so the 32-bit increments
   leave the port paths and the banks' saturation paths. The strobe
   registers run on the free clock, never on a lane's stall-gated clock, and
   hold each strobe for one cycle only. Every count therefore lags its event
   by exactly one cycle, which the drain covers. Reason:
   ``-0.561 clk u_counters.accepted0_count[29]$_DFF_PP0_/D evt0_valid``.
#. Accumulate loop, all eight banks. The base of an update is chosen one
   cycle early wherever the choice does not need the update just ahead. A
   new base register in each bank loads, at the edge that loads the read
   data, the result register when the word repeats two updates apart, the
   first delayed copy when it repeats three apart (the read that was skipped
   on a write hazard), and the SRAM's ``A_DOUT`` otherwise. Two adders then
   add the weight sum, one to the result register (the word repeats back to
   back) and one to the base register. Each saturates, and a 2:1 select on
   ``forward_result`` loads the result and the saturation flag. Both loop
   paths now start at a bare register and pass one add and one select, and
   the loop stays one cycle. The read data path gains a 3:1 select, which the
   SRAM clock lead pays for (change 6). The result registers of every bank
   are placed in a region beside the bank's ``B_DIN`` pins from the first
   placement on. Every bank must meet setup at sign-off with OCV and
   uncertainty, each with a row of its own in the grade's timing budget, and
   is judged at placement against +0.3 ns, the released B4 loop's loss from
   placement to sign-off being unknown. Reason:
   ``-0.554 clk u_bank7.saturated$_DFF_PP0_/D u_bank7.forward_result$_DFF_PP0_/Q``,
   and ``-0.019 clk u_bank1.result_data`` from ``u_bank1.forward_delayed1``,
   whose result registers already lie within 350 um of their pins.
#. Products, three stages. The first stage keeps the square and the
   incident-velocity product. The second registers the cross term's two
   partial products at full width, the velocity times the unsigned low byte
   of the cosine and times its signed high byte. The third adds them, the
   high one shifted by 8, and scales, so the result equals the released
   product bit for bit. Reason:
   ``-0.463 clk u_lane0.u_products.u_second.data_out[...]``.
#. Binning, three stages. The offsets stay in the first stage, the second
   registers the energy and momentum products with their scales, and the
   third makes the range test and the bin. Reason:
   ``-0.409 clk u_lane0.u_binning.u_output.rejected_out``.
#. Divider and time correction. No change to the RTL. Their stages had
   about 0.95 ns to spare at 8.695 ns, so neither synthesis nor repair sized
   them. Synthesis and repair at 7.5 ns must close them, and the first
   placement shows whether they do. Should a divider stage still fail there,
   it is split in two, which makes the latency 35 cycles and leaves 4 cycles
   of drain margin.
#. SRAM clock lead. The early branch is built to lead by 0.8 ns at the slow
   corner, in place of 0.5 ns, within the range below. The released branch
   came 0.04 to 0.09 ns short of its 0.5 ns, so a lead of 0.7 ns or more is
   accepted. Reason: ``-0.200 clk u_bank2.read_data[4]`` from the bank's
   ``A_DOUT``.
#. Readout output. ``rdo_valid``, ``rdo_data`` and ``rdo_last`` come from a
   head register beside the east pins, which loads while it is empty or
   ``rdo_ready`` is high. A skid register beside it takes the word in flight
   when the head is full and ``rdo_ready`` is low, and the head loads from
   the skid register first. The output buffer moves a word on only while the
   skid register is empty, a registered state, so ``rdo_ready`` reaches only
   the enables of these two registers (7.5 - 4.3 - 0.26 = 2.94 ns inside).
   With ``rdo_ready`` held high the buffer still moves one word a cycle, so
   its depth is unchanged. The readout ends on the handshake of the word
   with ``rdo_last`` at the port, so the done bit and the interrupt never
   rise while that word is still inside. Reason:
   ``-0.057 clk u_readout.buffer_data[...]`` from ``rdo_ready``.

The added valid bits are reset as their neighbours are, and the added data
registers are not. The second change alters only the bank's datapath, the
others add registers, and neither loop gains a cycle.

SRAM clock lead at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds of SRAM clock lead (above) are taken again with the read data and
SRAM input setup slacks less 1.195 ns. Hold does not depend on the period,
so the hold bounds stay. At the fast corner only the worst setup slack of
the whole block (+2.939 ns, +1.744 ns at 7.5 ns) is known, so that bound
takes it for every SRAM pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Least lead (ns), set by
     - Most lead (ns), set by
   * - slow
     - 0.63, read data setup -0.200 ns of bank A3 at a lead of 0.439
     - 2.45, setup +1.927 ns at the read enable of table T0, lead 0.430
   * - fast
     - 0.14, hold +0.074 ns at the inputs of table T1, lead 0.207
     - 2.03, setup +1.744 ns or more at the SRAM inputs, lead 0.195

The read data hold bounds the lead from above as well, at 0.430 +
5.577 / 0.95 = 6.30 ns at the slow corner and at 2.28 ns at the fast one
(SRAM clock lead), neither tighter than the setup bounds. A lead of 0.8 ns
at the slow corner lies 0.17 ns above the least lead, and 0.7 ns, the least
that the build accepts, 0.07 ns above it. At
the fast corner the same branch leads by about half as much, which is within
its range. The grade's tree came out with the branch 0.771 to 0.810 ns ahead
at the slow corner and 0.369 to 0.378 ns at the fast one, with no delay
buffer on it, and ``make clock-report-grade`` holds it to these ranges. The
range holds for the released layout's data paths. The grade's own read data
meet setup by +0.557 ns (banks) and +0.709 ns (tables) at this lead.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL is the ECO revision's, so an event without a conflict is
still written at h+32 and the drain keeps its 7 cycles of margin. The lanes
take the same events in the same cycles, and the per-cycle traces of the two
revisions are the same (``make grade-trace-diff``). The sustained rate is
the ECO revision's, 1.8705 events per cycle, and both loops keep their one
cycle.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The macros, the bank regions and the power grid are placed as in the
released layout, because the failing paths above were limited by logic depth
and SRAM access inside each bank and lane, not by the distances between
macros. The pins take the places that the base's placement wrote
(``PIN_PLACES``), because the pin placer, given the same edge regions, put
them elsewhere on the grade's netlist. ``make check-grade-outline`` compares
the grade's outline, pin names, places and order, keep-out and TopMetal2 feed
points with the base's and fails on any difference, because the die goal
alone does not hold them.

Power at 115 MHz
----------------

The lower-power revision (``nemours_rbn_lp``) is the ECO revision's function
at 115 MHz in a layout of its own, with the base's outline, pins, keep-out,
SRAM places, power grid and TopMetal2 feed points. Its limits are the 115 MHz
ones, and its goal is at most 23.9 mW on the testbench's ``workload`` run,
whole, 15% below the ECO revision's 28.12 mW. No register of the revision
loads a different value from the ECO revision's in any cycle, so its per-cycle
traces equal the ECO's byte for byte.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The ECO revision's power on the workload, from the per-instance power of the
release 1.1 run (``make power-report``, typical corner, ``clk`` at 115 MHz):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Registers
     - 6,627
     - 13.06
     - 0.80
     - 13.85
   * - Clock network
     - 1,841
     - 3.76
     - 3.66
     - 7.42
   * - SRAMs
     - 10
     - 3.36
     - 0.03
     - 3.38
   * - Logic
     -
     - 1.09
     - 2.35
     - 3.45
   * - Total, with 0.01 mW of leakage (rows rounded)
     -
     - 21.27
     - 6.83
     - 28.12

A flop clocked on every edge draws about 6.0 uW. The report gives, for each
unit, the share of clock edges that reach its flops and the share of cycles
in which they load a new value:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops (mW)
     - Clock cells (mW)
     - Edges clocked
     - Cycles loaded
   * - Each lane
     - 1,814
     - 4.46, 4.28
     - 1.99, 1.82
     - 32%, 31%
     - 11%
   * - Run control
     - 206
     - 0.96
     - 0.29
     - 100%
     - 0.1%
   * - Counters
     - 192
     - 0.93
     - 0.22
     - 100%
     - 0.7%
   * - Readout
     - 219
     - 0.69
     - 0.28
     - 64%
     - 1.7%
   * - Register file (``ctrl_clk``)
     - 244
     - 0.58
     - 0.23
     - 50%
     - 0.4%
   * - Each bank
     - 223
     - about 0.19
     - about 0.09
     - 13%
     - 2.6%
   * - Arbiter
     - 337
     - 0.30
     - 0.10
     - 10%
     - 2.8%

The other 17 flops are the clock and reset unit's 9 and the 8 spare flops.
The clock tree has 1,725 buffers and 116 gates in ten levels. Its trunk (153
cells whose nets toggle on every edge and drive no register) draws 1.78 mW,
its branches 2.06 mW and its 1,237 leaf drivers 3.58 mW. Of the leaf drivers
299 drive eight clock pins and 938 fewer. The tree of 113 of the 116 gated nets is rooted in
a ``sg13g2_buf_16`` (0.81 mW in all), and 543 ``sg13g2_buf_8`` draw
3.73 mW.

The lanes and the SRAMs are not sources. A lane's flops are clocked only
while they hold events, about a third of the workload, and each stage's
register takes the previous stage's value whenever an event enters or leaves,
so gating it further would change what it loads. The SRAM wrappers assert
``MEN`` only on an access, and the macros draw no clock energy without one.

Budget
~~~~~~

The revision must save 4.22 mW. The changes, each with the report line that
is its reason and the saving planned for it:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason in the report
     - Planned saving
   * - 1. Clock gates on the control registers, with enables from the state
       that decides each load
     - run control, counters and register file clocked on 100% and 50% of
       edges and loading on under 1% of cycles, readout on 64% and 1.7%;
       3.17 mW of flops and 1.02 mW of their clock cells
     - at least 2.8 mW
   * - 2. A unit gate ahead of each lane's and each bank's stage gates, and
       a tree rooted in smaller buffers with leaves sized to their loads
     - trunk 1.78 mW on every edge while lanes and banks are idle about 65%
       of the workload; 113 ``buf_16`` roots; 938 leaf drivers with fewer
       than eight pins
     - at least 1.3 mW
   * - 3. Logic cells on paths with slack downsized after routing
     - logic internal power 1.09 mW
     - at least 0.2 mW

Control registers
~~~~~~~~~~~~~~~~~

Every new gate is the clock gate wrapper with ``scan_en`` on its test enable.
Each enable is the condition under which the ECO revision's register loads a
different value, so with the gate read as an enable every register's next
value is the ECO's. Every gated register keeps its asynchronous reset, so a
core or control reset clears it whatever its gate does. A register file
write is the ECO's own write enable, a write address and data taken together
with all four strobes set, and the drain count counts up from 0 in
``DRAIN`` and returns to 0 after it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - Run control, constants
     - ``tinc`` to ``q_scale`` (113 flops)
     - a ``START`` taken
   * - Run control, table entry
     - ``table_addr``, ``table_wdata`` (73)
     - a table write taken
   * - Run control, drain count
     - ``drain_count`` (6)
     - state ``DRAIN``, or a count that is not 0
   * - Counters, low byte (six)
     - bits 7:0 of each counter
     - ``START``, or an increment that is not 0
   * - Counters, upper part (six)
     - bits 31:8 of each counter
     - ``START``, or the carry out of the low byte
   * - Readout engine
     - every readout register but the output buffer (91)
     - engine active, a readout or clear starting or ending, or the stage-3
       select at 0
   * - Register file, settings
     - the seven run settings, ``ei`` to ``q_scale`` (113)
     - ``divider`` and a full write to one of their addresses
   * - Register file, table
     - ``table_addr`` and the table data (73)
     - ``divider`` and a full write to one of their addresses
   * - Register file, read data
     - ``s_axi_rdata``, ``s_axi_rresp`` (34)
     - ``divider`` and a read taken

A register file gate placed below the ``ctrl_clk`` gate would put two gates
in series, 0.111 ns more at the fast corner, and move ``ctrl_clk`` from
+0.004 ns to about +0.115 ns against ``clk``, outside its window of -0.19 to
+0.10 ns. The register file's gates therefore stand beside the ``ctrl_clk``
gate in the clock and reset unit, each on ``clk``, and every ``ctrl_clk``
register keeps exactly one gate. Their enables start at ``ctrl_clk``
registers and AXI inputs, and ``divider`` is low at the ``clk`` edge after
every ``ctrl_clk`` edge, so the gate passes nothing there and these enables
have two ``clk`` periods (a setup multiplier of 2 and a hold multiplier of 1
from ``ctrl_clk``). The constraints create ``ctrl_clk`` on the output of every
gate in the clock and reset unit, so the registers behind the three gates are
timed as ``ctrl_clk`` registers, AXI paths keep their 17.39 ns, and the clock
report's ``ctrl_clk`` offset counts them. The constraints give the enables
their two periods only where the gates exist, and a formal proof on the clock
and reset unit shows that each gate passes only ``ctrl_clk`` edges and that
``divider`` is low at the edge after each (``make lp-ctrl-gates-proof``, shown
failing on a settings gate without ``divider``).

Unit gates
~~~~~~~~~~

Each lane and each bank has one gate (``u_unit_gate``) on ``clk`` whose output
clocks every stage gate and every register of the unit. Only the SRAM clock
pins stay on ``clk``, on their early branch. A unit gate's enable is the OR of
every enable beneath it, including the terms that act while the unit holds
nothing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Enable
   * - Lane
     - the input push (``evtN_valid`` and ``evtN_ready``), the input buffer's
       and input register's valid, every stage's valid and reject flag, and
       ``accept_en`` differing from ``evtN_ready``
   * - Bank
     - the dispatch valid, the readout's read and clear requests, each stage's
       valid bit, the read-done flag and the second forward flag

The dispatch valid is the arbiter's dispatch register, so the stall does not
reach a bank's unit gate. The table SRAM's write comes from run control
straight to the macro, and no lane register loads on it. Each term has a
failing case without it. Without the push, the first event
after an idle spell is counted but its input buffer entry is not written, and
the next cycle bins a stale pixel and time of flight. Without the difference
of ``accept_en`` and ``evtN_ready``, a ``START`` on an idle lane never raises
``evtN_ready``. Without the read request, the readout streams 4,096 stale
words from a closed bank after the drain. The second forward flag can still
be set in the cycle after the last valid bit clears, and without it the flag
would keep a stale value that no port shows, because it is loaded again
before an add uses it; only the register-level equivalence finds that case.
No bank register loads on the clear request, but it is kept in the enable,
so the eight banks are clocked through each clear pass.

Every enable, here and for the control registers, is a function of this
cycle's registered state, the input ports and the stall. The push term comes
from the event ports (3.5 ns outside the block) and must meet the unit gate,
which is clocked earlier than a stage gate by the gate's own insertion delay
over its subtree; the timing budget lists the unit gates' enables as rows of
their own. The stall loop and the accumulate loop keep one cycle, and the
stall still holds every register of the losing lane in the cycle it loses,
because the unit gate is open whenever that lane holds an event. A lane or
bank register now sits behind two gates. The tree builder balances the gated
branches against the rest of the tree, and the SRAM branch is delayed to its
lead over the register mean measured after the tree, so the second gate
moves the SRAM lead only within the range that the clock report holds.

Clock tree
~~~~~~~~~~

The revision's tree is built with ``sg13g2_buf_8`` at each root in place of
``sg13g2_buf_16`` (``CTS_ROOT_BUFFER``), because the gated nets' roots drive
few loads, and with the builder's slew aim eased by a load ratio of 1.0
(``CTS_LOAD_RATIO``), so that it sizes leaves to their loads. The slew at
every sink, registers and gates alike, is bounded at 0.12 ns in the tree
(``CTS_MAX_SINK_SLEW``), because the unit gates sit at the end of long
branches and the routed wires add to what the builder expects: with a ratio
of 1.2 and no bound a lane's unit gate reached 0.273 ns at the slow corner
after routing, with a bound of 0.2 ns a bank's reached 0.211 ns, and with
0.16 ns the readout engine's gate reached 0.202 ns (run 024). The builder
leaves a gate's clock without a buffer where it has eight loads or fewer, so
a bank's unit gate, a drive-1 cell, drove its six stage gates across the
bank (0.522 ns); a ``sg13g2_buf_8`` is placed after each unit gate that
still drives gates itself once the tree is built. Fanout stays at 8 on every clock net, the skew bound at
0.2 ns and the SRAM lead at 0.5 ns. A unit gate is moved after the gates below it, to the middle
of their new places. The ``ctrl_clk`` window, the SRAM lead range and the
0.2 ns slew at the SRAM pins and at every register and gate clock pin are
held in the clock report at the slow and fast corners.

Results
~~~~~~~

The revision signed off at 22.829 mW on the workload, 5.29 mW below the ECO
revision and 1.07 mW below the goal (run 024), with setup +0.736 ns and hold
+0.058 ns:

.. list-table::
   :header-rows: 1

   * - Change
     - Planned saving
     - Measured (ECO revision to the revision)
   * - 1. Control registers
     - at least 2.8 mW
     - 3.18 mW: run control, counters, readout and register file 4.29 to
       1.11 mW, flops 3.17 to 0.64 mW
   * - 2. Unit gates, tree roots and leaves
     - at least 1.3 mW
     - clock network 7.42 to 5.07 mW (2.35 mW, the control units' clock
       cells included); clock cells that run on every edge 247 to 104
       (2.85 to 1.07 mW)
   * - 3. Logic downsized after routing
     - at least 0.2 mW
     - not done, not needed; logic 3.45 to 3.31 mW

The readout's flops are still clocked on 38% of the workload's edges, its
busy share. The lanes are unchanged at about 8.7 mW of flops. The tree's
slew bound, needed to hold 0.2 ns at every clock pin, costs about 0.55 mW of
clock power against the first layout, which had no bound and missed that
slew at two unit gates.

Compact derivative at 115 MHz
-----------------------------

The compact derivative (``nemours_rbn_compact``) is the lower-power
revision's RTL and function at 115 MHz in a smaller outline, for chips that
have less room for the block. Its RTL is the lower-power revision's copy
itself (``rtl/`` with ``eco/arbitration.patch`` and ``lp/power.patch``), with
no patch of its own, so its per-cycle traces are that revision's, equal to
the ECO's byte for byte. It signs off against the 115 MHz limits, with two
goals of its own: a die of at most 3,700,000 um², 10% below the base's
4,115,843 um², and at most 23.9 mW on the testbench's ``workload`` run,
whole. The clocks, modes, port budgets, IR drop, layers, the 200 x 200 um
keep-out in the north-east corner and the pin edges are the base's, and each
edge keeps the base's pin order.

Why the tables turn
~~~~~~~~~~~~~~~~~~~

The base's arrangement cannot shrink at 1.3:1. Its width is set by the
upright tables (784.48 um) beside the two bank columns (2 x 685.49 um) and
two gaps, and its height by the four bank rows (879.08 um), two channels, the
middle band and the keep-out above column B. The derivative turns both
tables by 90 degrees and stands them on the west edge, pins east, so that
they take 191.34 um of the width, and gives the lanes the width between the
tables and column A.

Outline
~~~~~~~

The core is set on the site and row grid, not sized by the 52% rule
(``CORE_DIMENSIONS``): 2,174.40 x 1,663.20 um, 4,530 sites of 0.48 um and
440 rows of 3.78 um. With the base's margins (9.6 um east and west, 11.34 um
north and south) the die is 2,193.60 x 1,685.88 um = 3,698,146 um², at a
width-to-height ratio of 1.301 (core 1.307). The sizing rule, which rounds a
core up to whole sites and rows, would have given 2,174.40 x 1,666.98 um from
an estimated 2,174 x 1,664 um core, a die of 3,706,438 um², over the goal;
the set core avoids that rounding.

By the specification's rule (synthesized cells plus macros over the core
less the keep-out) the derivative's synthesized cells (its own synthesis of
the lower-power RTL) and the ten macros fill 57.7% of its core, against 52%
for the base; the placed cells, with scan, buffers and repair, fill 61.8%
(floorplan check, run 026).

Macro places
~~~~~~~~~~~~

Lower-left corners in um from the die's origin, as the floorplan script
places them and the derivative's outline check holds them:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (x, y)
     - Orientation
     - Pins face
   * - Lane 1 table
     - 9.60, 11.34
     - R90 (DEF W)
     - east
   * - Lane 0 table
     - 9.60, 888.30
     - R90 (DEF W)
     - east
   * - Banks 0 and 4 (row 1)
     - 720.96 and 1,498.08, 11.34
     - MX (DEF FS)
     - north
   * - Banks 1 and 5 (row 2)
     - 720.96 and 1,498.08, 389.34
     - R0 (DEF N)
     - south
   * - Banks 2 and 6 (row 3)
     - 720.96 and 1,498.08, 865.62
     - MX (DEF FS)
     - north
   * - Banks 3 and 7 (row 4)
     - 720.96 and 1,498.08, 1,243.62
     - R0 (DEF N)
     - south

Column B is flush with the core's east edge. Column A stands 91.63 um west of
it (``COLUMN_GAP``), the column gap with which the base routes. The channels
are set at 160 um (``BANK_CHANNEL``) and land on the rows at 158.2 um each;
the middle band between rows 2 and 3 is 256.5 um high; row 4 ends 22.49 um
below the keep-out. The bands and gaps, from the floorplan script's report:

.. list-table::
   :header-rows: 1

   * - Band or gap
     - Size
     - Set by
   * - Tables and their halo
     - 191.34 + 20 um wide
     - the tables' turned width
   * - Lane zone
     - 480.02 um wide (between the tables' and column A's halos), 1,663.20 um
       high
     - the width left over; the review's case CD1 asked for about 450 um
   * - Column gap
     - 91.63 um
     - the base's routed column gap
   * - Bank channels
     - 158.2 um each
     - ``BANK_CHANNEL`` 160 um, snapped to rows
   * - Middle band
     - 256.5 um
     - the height left between the bank rows and the keep-out
   * - Gap between the tables
     - 94.24 um (52.48 um of pins)
     - the tables' length and the core's height

Density by zone
~~~~~~~~~~~~~~~

``make zone-report-compact`` reports the placed cells by zone, with the
zone's free row area (rows less hard blockages). On the first placed trial
(run 026):

.. list-table::
   :header-rows: 1

   * - Zone
     - Cells (um²)
     - Free rows (um²)
     - Density
     - Of which lanes (um²)
   * - Lane zone
     - 315,907
     - 798,369
     - 39.6%
     - 155,095
   * - Bank channels, each
     - 50,092 to 50,524
     - 77,735 to 77,783
     - 64.4 to 65.0%
     - 0
   * - Middle band
     - 122,644
     - 309,696
     - 39.6%
     - 40,889
   * - Strip above the bank rows
     - 61,383
     - 244,309
     - 25.1%
     - 40,670
   * - Column gap, south and north
     - 230 and 337
     - 31,811 and 32,787
     - 0.7 and 1.0%
     - 0

The lanes' cells take 239,338 um² in all: 155,095 um² in the lane zone, the
rest in the middle band and the strip above the bank rows, beside their
pins and the arbiter. The bank channels hold their accumulators by placement
regions, as in the base, at about 65%. Global routing ended with no overflow
in any zone (run 026).

Routing supply in the gaps
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net between the middle band and the channels of column B crosses the
column gap, and those of column A pass west of it through the lane zone. The
91.63 um column gap gives 190 tracks at 0.48 um on each vertical layer
(Metal2, Metal4) and, across its height, the horizontal layers (Metal3,
Metal5); the global router keeps 30% of Metal2 and 5% of Metal4 in
reserve there, as in the base. The gap between the tables carries only the
clock, reset and test pins.

Grid over the turned tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Turned by 90 degrees, a table's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on
Metal4 run east-west, parallel to the Metal5 stripes of the bank's grid, so a
grid of its own orientation joins them to the core's TopMetal1 straps
(5 um at a 50 um pitch, VSS at 24.6 um + k x 50 um and VDD at 49.6 um + k x
50 um from the die's west edge) by stacked vias from Metal4 to TopMetal1
where the straps cross them. Each of the 68 ``VSS!`` stripes is crossed by
four VSS straps and each of the 64 ``VDDARRAY!`` stripes by three VDD straps;
the 68 short ``VDD!`` pins, in a 38.8 um band beside the pin edge, are
crossed by the VDD strap at 199.6 um, which overlaps them by 3.84 um, enough
for one via stack of 3.84 x 2.81 um on each. The floorplan check fails
where any supply shape of any macro takes no via of its grid, and is shown
failing on a turned table whose vias are taken out.

Pins
~~~~

Each edge keeps the base's pin order, read from the base's placed pins
(``PIN_ORDER``) and spread evenly over the edge's region, on the base's
layers, snapped to the tracks:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Region (um from the die's south or west corner)
   * - Lane 1, ``evt1_*`` (35)
     - west, in front of the lane 1 table
     - 31.34 to 775.82
   * - Clock, reset and test (20)
     - west, between the tables
     - 815.82 to 868.30
   * - Lane 0, ``evt0_*`` (35)
     - west, in front of the lane 0 table
     - 908.30 to 1,652.78
   * - Readout, ``rdo_*`` (35)
     - east, beside the middle band
     - 629.11 to 845.62
   * - AXI4-Lite, interrupt and control (109)
     - north, from the lane 0 table to the keep-out
     - 220.94 to 1,973.60

An event input crosses its table on Metal5, the top signal layer, about
221 um, with no room for a buffer. The derivative places port buffers of
drive 4 (``PORT_BUFFER``) for the larger gate that the review's case CD3
asked for; repair later sized most event inputs' first cells down to drive 1
or put hold delay cells first, and the router's antenna repair put a diode
on 66 of the 68 event inputs instead (79 diodes in the signed-off layout,
the rest on scan, AXI and one internal net). Sign-off's antenna check passed
(run 026).

Clock tree
~~~~~~~~~~

The tree keeps the lower-power revision's settings and limits: roots of
drive 8, a load ratio of 1.0, sinks bounded at 0.12 ns, fanout 8 on every
clock net, a skew bound of 0.2 ns and the SRAM lead of 0.5 ns, and the
clock report holds the ``ctrl_clk`` window, the SRAM lead range and 0.2 ns at
every SRAM, register and gate clock pin at the slow and fast corners.

Re-judged on the new floorplan, the first routed trial met every figure but
one: the tree fed lane 0's unit gate, which stands at the middle of its
lane's stage gates in the north of the lane zone, from a buffer of the trunk
860 um away, and its clock pin reached 0.214 ns at the slow corner. The
derivative therefore sets ``CTS_GATE_REACH`` to 400 um: once the tree is
built, a clock gate whose clock driver lies further away than that (in x
plus y) gets a ``sg13g2_buf_8`` half way. Seven gates took one (lane 0's and
banks 1 and 2's unit gates and the four dispatch gates, 458 to 860 um). The
figures of the signed-off layout (run 026, attempt 2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Limit
   * - ``clk`` register insertion delay, min, mean, max
     - 1.978, 2.171, 2.317 ns
     - 0.805, 0.876, 0.946 ns
     - none
   * - ``ctrl_clk`` registers from the ``clk`` mean
     - -0.039 ns
     - -0.011 ns
     - -0.59 to +0.33 ns slow, -0.19 to +0.10 ns fast
   * - SRAM clock lead over the ``clk`` mean
     - 0.467 to 0.517 ns
     - 0.189 to 0.205 ns
     - 0.29 to 3.71 ns slow, 0.14 to 2.28 ns fast
   * - SRAM clock-pin slew, largest
     - 0.083 ns
     - 0.036 ns
     - 0.2 ns
   * - Register and gate clock-pin slew, largest
     - 0.128 ns
     - 0.066 ns
     - 0.2 ns

Fanout stays at 8 at most on every net (sign-off's electrical check), and the
port registers' skew is within the port rule (sign-off's clocks check).

Macro placer halo
~~~~~~~~~~~~~~~~~

The floorplan script fixes every macro and blocks a hard halo of 20 um round
each. The flow's macro placer, which then places nothing, added soft
blockages of its own: halos round each macro, and on this die the whole of
both channels of column B and the gap between the tables, which it read as
notches closed against the core's edge. Global placement then found no room
for the column B channels' regions. The derivative gives the macro placer no
halo (``MACRO_PLACE_HALO`` 0 0), so that it adds none.

Spare cells
~~~~~~~~~~~

The spare cells are placed as in the base, by the same script: 145 cells
(the same kinds and counts as the base's, tie cells included) beside the
arbiter's placed centre, here at (1,360.1, 736.5) um in the middle band, with
the 8 spare flops heading the scan chains.

Results
~~~~~~~

The derivative signed off in its second layout (run 026, sign-off run
``nemours_rbn_compact``, 30 checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Base
   * - Die
     - 2,193.60 x 1,685.88 um, 3,698,146 um² (goal at most 3,700,000)
     - 2,306.88 x 1,784.16 um, 4,115,843 um²
   * - Width to height
     - 1.301 (die), 1.307 (core)
     - 1.293 (die), 1.299 (core)
   * - Utilization, synthesized cells and macros over the core less the
       keep-out
     - 57.7%
     - 51.9% (sized at 52%)
   * - Power on the workload
     - 22.804 mW (goal at most 23.9)
     - 28.2 mW (the lower-power revision 22.829)
   * - Setup, slow corner with OCV; hold, fast corner
     - +0.847 ns; +0.088 ns
     - +0.634 ns; +0.070 ns
   * - Static IR drop, worse rail
     - 0.365 mV (0.030%)
     - 0.43 mV (0.036%)
   * - Stall loop, farthest held register from the priority register
     - 1,888 um (lane 0), +2.580 ns of setup
     - 1,383 um
   * - DRC with the kit's extra rules, LVS
     - 862 rules, 0 markers; LVS clean
     - 0 markers (record 014); LVS clean

The stall loop's far corner is further than the plan's 1,420 um, since the
lanes' cells also use the strip above the bank rows, and keeps 2.58 ns of
slack (``make timing-budget-compact``).

1024-pixel derivative at 115 MHz
--------------------------------

The 1024-pixel derivative (``nemours_rbn_1024``) serves detector banks of
1024 pixels. It is the lower-power revision's function at 115 MHz with a
10-bit pixel number (``evt0_pixel[9:0]``, ``evt1_pixel[9:0]``,
``TABLE_ADDR[9:0]``) and a ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` as each
lane's table (784.48 x 336.46 um) in place of the 512x64 (784.48 x
191.34 um). Its RTL is the lower-power revision's copy with
``px1024/rtl.patch``, which changes only the pixel number's width, the
entry registers that carry it and the table macro; kinematics, binning,
banks, readout, the other registers, the clocks, both one-cycle loops, the
latency of 32 cycles and the throughput are unchanged. It takes the base's
place on the chip and signs off against the released 115 MHz limits, die
goal included, with a goal of at most 23.9 mW on the testbench's
``workload`` run, whole.

Outline and slot
~~~~~~~~~~~~~~~~

The derivative keeps the base's outline (2,306.88 x 1,784.16 um,
4,115,843 um²), with the core set at the base's 2,287.68 x 1,761.48 um
(``CORE_DIMENSIONS``), since the 52% rule would size a die of about
4,544,000 um², over the goal. The keep-out, the power grid and its
TopMetal1 straps, the TopMetal2 feed points and every pin on the north and
east edges are the base's. The west edge changes as stated under Pins.

By the specification's rule the derivative's synthesized cells
(563,451 um², its own synthesis) and the ten macros (1,733,093 um², against
1,505,406 um² in the base) fill 57.5% of the core less the keep-out
(3,993,774 um²), against 51.9% in the base. The floorplan check holds this
figure (``PLANNED_UTILIZATION`` 57.4, within one point).

Macro places
~~~~~~~~~~~~

The banks and lane 1's table stand at the base's places. Lane 0's table
stands at the base's x, with its top at the core's top less its height,
snapped down to the rows:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (x, y)
     - Orientation
     - Pins face
   * - Lane 1 table
     - 9.60, 11.34 (top at 347.80)
     - MX (DEF FS)
     - north
   * - Lane 0 table
     - 9.60, 1,432.62 (1,772.82 less 336.46, snapped down)
     - R0 (DEF N)
     - south
   * - Banks
     - the base's
     - the base's
     - the base's

The lanes take the height between the tables' halos, y 367.80 to
1,412.62 um (1,044.8 um, against about 1,340 um in the base), and the width
from the core's west edge to column A's halo. The taller lane 1 table walls
the 40.16 um gap beside column A from y 11 to 368 um, and lane 0's table from
y 1,412 um up.

Density by zone
~~~~~~~~~~~~~~~

``make zone-report-px1024`` on the signed-off layout (run 028, trial 8):

.. list-table::
   :header-rows: 1

   * - Zone
     - Cells (um²)
     - Free rows (um²)
     - Density
     - Of which lanes (um²)
   * - Lane zone, between the tables
     - 324,110
     - 815,467
     - 39.7%
     - 149,093
   * - Bank channels, each
     - 52,971 to 54,717
     - 90,690 to 93,340
     - 57.0 to 59.7%
     - 0 to 308
   * - Middle band
     - 171,196
     - 392,651
     - 43.6%
     - 64,273
   * - Strip above the bank rows
     - 26,060
     - 244,309
     - 10.7%
     - 21,294
   * - Column gap, south and north
     - 216 and 613
     - 32,787 and 33,958
     - 0.7 and 1.8%
     - 0 and 62

The lanes' cells take 239,795 um², 149,093 um² of them between the tables;
part of the lanes' arithmetic sits in the middle band, beside the arbiter,
and some of lane 0's east of table 0. The placement's target density is 0.70
(``PLACE_DENSITY``, 0.60 in the other configurations): at 0.60 the placer
spread the lanes further (38.5% between the tables, 29,099 um² east of table
0), and the longer wires and deeper tree cost 0.63 mW (run 028). Global
routing ended with 51 gcell edges over their adjusted capacity by 71 tracks,
each with free tracks, and the router finished with no violation.

Table timing and the clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 read is slower than the 512x64's; its input setup and hold are
the same. Loaded as in the signed-off layout (clock slew at the pin and
``A_DOUT`` load from the views' parasitics, worst bit), ``A_CLK`` to
``A_DOUT`` takes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock slew (ns)
     - Read (ns)
   * - slow
     - 0.098
     - 7.703
   * - typical
     - 0.062
     - 4.596
   * - fast
     - 0.042
     - 2.832

The read data go straight into the lane's entry register, so the tables'
clock must lead the registers by more than the base's 0.43 ns. Release 1.4
gave the tables a branch of their own built to 1.0 ns (``TABLE_CLOCK_LEAD``),
with seven delay buffers, beside the banks' branch at 0.5 ns with six. Since
the power recovery below, banks and tables share one SRAM branch built to
0.9 ns (``SRAM_CLOCK_LEAD``), inside the banks' range, and ``TABLE_CLOCK_LEAD``
is left empty. In the signed-off layout the branch's own arrival already
leads the registers by 0.78 to 0.81 ns at the slow corner, so it needs no
delay buffer. The stall still drives the table's read enable in the cycle it
is decided.

The lead's range is derived again for the new macro, as for the SRAM lead
above (least L0 - S / 1.05 from read data setup and input hold, most
L0 + S / 0.95 from input setup and read data hold), from the table groups of
``make timing-budget`` on the routed layout, rounded inwards to 10 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Measured lead (ns)
     - Least lead (ns), set by
     - Most lead (ns), set by
   * - slow
     - 0.796 to 0.797
     - 0.54, input hold +0.276 ns at ``A_DIN`` of table T1
     - 3.32, input setup +2.399 ns at the enable of table T1
   * - fast
     - 0.320
     - 0.26, input hold +0.068 ns at ``A_DIN`` of table T1
     - 2.60, read data hold +2.169 ns of table T0

The read data setup is +1.010 ns at the slow corner, against +0.782 ns at
release 1.4's lead of 1.06 ns, since the denser placement shortened the
wires from the tables to the entry registers. The least lead is set by the
tables' input hold, whose hold buffers were placed for the built lead, so the
range moves with each layout: release 1.4's layout held 0.67 to 2.82 ns slow
and 0.34 to 2.57 ns fast (run 028), and the layout of run 030 leads by
0.32 ns at the fast corner, below the earlier least. The derivative's clock
report (``make clock-report-px1024``) holds the tables to this range of their
own and the banks to the released one, and is shown failing on a table range
from 1.30 ns (``make test-clock-report-px1024``).

Pins
~~~~

The west pins are set at exact places derived from the base's
(``PIN_PLACES`` with ``PIN_SHIFT`` and ``PIN_INSERT``), in the base's order
and at its pitch of 0.84 um, on Metal3:

.. list-table::
   :header-rows: 1

   * - Pins
     - Base (y, um)
     - Derivative (y, um)
   * - Lane 1, ``evt1_*`` (36 with ``evt1_pixel[9]``)
     - 231.42 to 517.86
     - 376.74 to 663.18, every pin 145.32 um (346 tracks) north, past the
       table's halo at 367.80; ``evt1_pixel[9]`` at 426.30, beside
       ``evt1_pixel[8]``
   * - Clock, reset and test (20)
     - 832.02 to 951.30
     - unchanged
   * - Lane 0, ``evt0_*`` (36 with ``evt0_pixel[9]``)
     - 952.14 to 980.70
     - 952.14 to 981.54: ``evt0_pixel[9]`` at 959.70, beside
       ``evt0_pixel[8]``, and the 26 pins above it one pitch north

The derivative's outline check (``make check-px1024-outline``) holds the
outline, keep-out, feed points, north and east pins, the west pins with
exactly these moves, the macro places and orientations, and on the routed
layout a keep-out free of wires and signals on Metal1 to Metal5 only. It is
shown failing on two event pins that trade places, on lane 0's table at the
base's place, on lane 1's pins at the base's places, on a wire in the
keep-out and on a signal wire on TopMetal1.

Clock tree and other settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the lower-power revision's settings and limits, re-judged on
the routed layout: roots of drive 8, a load ratio of 1.0, sinks bounded at
0.12 ns, fanout 8, a skew bound of 0.2 ns, 0.2 ns at every SRAM, register
and gate clock pin at the slow and fast corners, and the ``ctrl_clk`` window.
Two trials of run 028 failed the clock pins of two bank unit gates, so the
derivative buffers a gate fed over more than 400 um (``CTS_GATE_REACH``) or
hung on a clock net that spans more than 1,000 um (``CTS_GATE_SPAN``); in the
signed-off layout two of the arbiter's dispatch gates took one. It also keeps
the clock and reset unit's form of logic in synthesis (``SYNTH_KEEP_FORM``),
so that the reset bypass stays a multiplexer that ``test_mode`` blocks, and a
20% load margin in repair, before and after routing (``CAP_MARGIN``). The
placement's target density is 0.80 (``PLACE_DENSITY``), against the flow's
0.60, to keep the lanes between the tables (runs 028 and 030).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Limit
   * - ``clk`` register insertion delay, min, mean, max
     - 1.856, 2.090, 2.207 ns
     - 0.753, 0.851, 0.900 ns
     - none
   * - ``ctrl_clk`` registers from the ``clk`` mean
     - +0.025 ns
     - +0.004 ns
     - -0.59 to +0.33 ns slow, -0.19 to +0.10 ns fast
   * - Bank clock lead over the ``clk`` mean
     - 0.777 to 0.803 ns
     - 0.319 to 0.326 ns
     - 0.29 to 3.71 ns slow, 0.14 to 2.28 ns fast
   * - Table clock lead over the ``clk`` mean
     - 0.806 to 0.807 ns
     - 0.323 ns
     - 0.54 to 3.32 ns slow, 0.26 to 2.60 ns fast
   * - SRAM clock-pin slew, largest
     - 0.079 ns
     - 0.032 ns
     - 0.2 ns
   * - Register and gate clock-pin slew, largest
     - 0.149 ns (``u_arbiter``'s dispatch gate 4)
     - 0.065 ns
     - 0.2 ns

Power
~~~~~

The plan put the derivative near 23.4 mW: a 1024x64 read costs about 1.33
times the 512x64's in the Liberty tables, on the lower-power revision's
22.83 mW. Sign-off measured 23.895 mW on release 1.4's layout of the
derivative (run 028), on its ``workload`` run, whole, within the 23.9 mW
goal by 5 uW. By group (``make power-report POWER_NAME=nemours_rbn_1024``,
typical corner):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Derivative
     - Lower-power revision
     - Difference
   * - Registers
     - 11.16
     - 11.06
     - +0.10
   * - Clock network
     - 5.32
     - 5.07
     - +0.25
   * - SRAMs
     - 3.95
     - 3.38
     - +0.57
   * - Logic
     - 3.46
     - 3.31
     - +0.15
   * - Total
     - 23.90
     - 22.83
     - +1.07

The tables add 0.57 mW, as planned (2.25 mW for both, against 1.68 mW).
The clock network adds 0.25 mW: 0.14 mW in the tree's buffers (1,743
against 1,719), and 0.10 mW in the tables' branch, the longer bank branch
and the two lanes' gate buffers. The layout that first passed every
other check drew 24.52 mW, with the placement's target density at 0.60
(run 028). The derivative's ``workload`` run is the lower-power revision's
with the bench's table plan over both halves of the pixel range, so its
events, and so part of the register and logic figures, differ (1.889
against 1.871 events per cycle sustained).

Power recovery
~~~~~~~~~~~~~~

A margin of 5 uW to the goal leaves nothing for a later metal fix or a tree
rebuilt for a late change, so the derivative was laid out again with a
target of at most 23.5 mW on the same ``workload`` run. The target is this
specification's and the README's, not a sign-off goal, which stays at
23.9 mW. The function, RTL, testbench, slot, macro places and every other
bar were held.

The released layout of run 028 was first measured on the lower-power
revision's ``workload`` events (every pixel below 512) with sign-off's power
check (``make power-split-px1024``). It drew 23.818 mW, so the derivative's
own workload costs 0.077 mW that no layout recovers, and the layout drew
0.426 mW more than the lower-power revision's layout with the tables' read
power added (22.829 + 0.563 = 23.392 mW). The target asked for 0.395 mW of
that 0.426 mW.

The zone report by unit showed that the lanes' cells in the middle band had
grown by lane 0's square root, which the shorter lane zone had let the placer
move 800 um east of its divider. Two attempts were made (run 030):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Power (mW)
     - Taken
   * - 1
     - lane 0's square root and the logic that drives it alone held in a
       box between its divider and energy stage (``UNIT_REGION``); one SRAM
       branch
     - 23.881
     - no: lane 0's clock fell by 0.15 mW, but the counters and lane 1
       were pushed east and lane 1's clock rose by 0.18 mW
   * - 2
     - placement target density 0.80 (``PLACE_DENSITY``, 0.70 before); one
       SRAM branch
     - 23.371
     - yes

At 0.80 the lanes' cells stay in the lane zone and leave the strip east of
table 0, the global route's wire falls by 6%, and the tree's registers sit
2.06 ns behind the clock pin at the slow corner against 2.48 ns. By group,
against release 1.4's layout and the lower-power revision (``make
power-report POWER_NAME=nemours_rbn_1024``, typical corner):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Run 030
     - Run 028 (release 1.4)
     - Lower-power revision
   * - Registers
     - 11.116
     - 11.155
     - 11.055
   * - Clock network
     - 4.972
     - 5.316
     - 5.070
   * - SRAMs
     - 3.946
     - 3.948
     - 3.378
   * - Logic
     - 3.323
     - 3.462
     - 3.313
   * - Total
     - 23.371
     - 23.895
     - 22.829

On the lower-power revision's events the new layout draws 23.294 mW, 0.098 mW
less than the lower-power revision's layout with the tables' read power
added. The target of 23.5 mW is met by 0.129 mW, and the goal of 23.9 mW by
0.529 mW.

Results
~~~~~~~

The derivative's layout of run 030, after the power recovery (sign-off run
``nemours_rbn_1024``), signed off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Base
   * - Die
     - 2,306.88 x 1,784.16 um, 4,115,843 um² (goal at most 4,116,000)
     - the same
   * - Utilization, synthesized cells and macros over the core less the
       keep-out
     - 57.5%
     - 51.9%
   * - Power on the workload
     - 23.371 mW (goal at most 23.9, target at most 23.5); release 1.4's
       layout 23.895 mW
     - 28.2 mW (the lower-power revision 22.83)
   * - Setup, slow corner with OCV; hold, fast corner
     - +0.672 ns; +0.068 ns
     - +0.634 ns; +0.070 ns
   * - Table read data, setup at the slow corner
     - +1.010 ns at a lead of 0.80 ns
     - +1.006 ns at a lead of 0.43 ns
   * - Static IR drop, worse rail
     - 0.305 mV (0.025%)
     - 0.43 mV (0.036%)
   * - Stall loop, farthest held register from the priority register
     - 1,316 um (lane 0), +2.399 ns of setup
     - 1,383 um
   * - DRC without the kit's extra rules, LVS
     - 0 markers; LVS clean
     - 0 markers; LVS clean

Sizing parameter
----------------

``KIN_WIDTH`` is set after trial synthesis, from 14 to 18 with 16 planned. It
changes the width of the kinematics datapath and so the cell count and area,
but no latency or throughput. The trial syntheses below (slow corner, registers
kept under their RTL names, before scan and layout) gave these figures, so the
delivered netlist uses 14, the width nearest the planned 32,000 cells. Widths
15 and 17 were not synthesized.

.. list-table::
   :header-rows: 1

   * - ``KIN_WIDTH``
     - Cells
     - Cell area (mm²)
   * - 14
     - 31,717
     - 0.567
   * - 16
     - 35,517
     - 0.617
   * - 18
     - 39,616
     - 0.670

At 14 the 52% rule and the 1.3:1 ratio give a core narrower than the one
drawn above, so the gaps on either side of column A are computed from the
width that is left, as the floorplan script states.

The RTL at commit ``e94db5c`` is the trial-netlist RTL. It is the first full
RTL at ``KIN_WIDTH`` 14 that passes every testbench run, and ``make
trace-compare`` holds every later RTL to identical per-cycle traces of ports
and SRAM writes on the sustained workload.

The RTL is frozen as it stands at that commit. No layout run called for an RTL
change, so the signed-off layout is built from the trial-netlist RTL itself.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, and must keep the traces identical.
