Interface specification
=======================

nemours_rbn takes detector events from two lanes, bins each event into a
128 x 32 map of energy transfer and momentum transfer, and adds the event's
weight to that bin. This document gives what is seen at the ports and the
registers, and is complete enough to build a testbench or a model from.
``W`` stands for the parameter ``KIN_WIDTH`` (14 to 18), whose value is set
after trial synthesis and can be read from the ``ID`` register.

Clocks and resets
-----------------

``clk`` is the core clock (115 MHz, 8.695 ns). The control clock
``ctrl_clk`` is made inside by gating every second ``clk`` pulse, so it has
half the frequency and its rising edges coincide with every second rising edge
of ``clk``. The ``ctrl_phase`` output is high in the core cycle that ends with
a ``ctrl_clk`` edge. The AXI4-Lite port and ``irq`` are timed on those edges,
so the host samples and drives them on the ``clk`` edges where
``ctrl_phase`` was high in the cycle before.

Both resets are active low and asynchronous at the pins. Each is asserted and
released inside through a two-flop synchronizer on ``clk``, so its pin may
change at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Effect on the other domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - core domain: lane pipelines, arbiter, bank pipelines, readout, run
       state, run constants, event counters, ``ctrl_phase`` is unaffected
     - the control domain keeps its registers; ``STATUS.core_reset`` reads 1;
       commands and table writes are refused with SLVERR
   * - ``ctrl_rst_n``
     - 4 ``clk`` cycles
     - control domain: AXI interface, registers, ``irq``
     - a run in progress acts as ``STOP`` at the fourth ``clk`` edge after
       the pin falls and ends through its normal drain; a readout or clear
       in progress runs to its end; a run, readout or clear that ends during
       the reset sets its ``IRQ_STATUS`` bit when the domain leaves reset; the
       run constants held by the core are unchanged

The core domain leaves reset 3 to 4 ``clk`` cycles after ``rst_n`` rises.
The control domain leaves reset at least 2 ``ctrl_clk`` edges after the
control clock runs again, and at most 12 ``clk`` cycles after ``ctrl_rst_n``
rises. While both resets are low the control clock is stopped: it gives its
last edge at most four ``clk`` edges after the later of the two reset pins
falls, and ``ctrl_phase`` is 0 from then until the restart. It restarts
from a fixed phase, so ``ctrl_phase`` is first high in the third ``clk``
cycle after the first of the two synchronized resets is released. A reset of
one domain alone never stops or shifts the control clock.

From power-up the outputs are undefined until ``clk`` has run three edges
with each reset pin low, and ``ctrl_phase`` until four. No port
takes a transfer while the logic behind it is in reset:
``evt0_ready``, ``evt1_ready`` and ``rdo_valid`` are 0 while the core domain
is in reset, and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are 0 while the control
domain is in reset. A transfer cut short by a reset gets no response.

The SRAMs have no reset. After power-up, and after every core reset, software
must issue ``CLEAR`` before the map is used, and the tables must be loaded
after power-up.

In ``shift`` mode (``test_mode`` = 1 and ``scan_en`` = 1) ``clk`` runs at
25 MHz, every clock gate is open, ``ctrl_clk`` equals ``clk``, both resets
come straight from their pins, and the eight scan chains run from
``scan_in[i]`` to ``scan_out[i]``. In functional mode both test inputs are 0.

Ports
-----

Every output comes straight from a register. Inputs are sampled on the rising
edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control-domain reset, active low
   * - ``ctrl_phase``
     - out
     - 1
     - ``clk``
     - high in the core cycle that ends with a ``ctrl_clk`` edge
   * - ``evtN_valid``
     - in
     - 1
     - ``clk``
     - lane N offers an event (N = 0, 1)
   * - ``evtN_ready``
     - out
     - 1
     - ``clk``
     - lane N takes the offered event at this edge
   * - ``evtN_pixel``
     - in
     - 9
     - ``clk``
     - pixel number, 0 to 511
   * - ``evtN_tof``
     - in
     - 24
     - ``clk``
     - time of flight in ticks of the ingest block
   * - ``rdo_valid``
     - out
     - 1
     - ``clk``
     - readout word available
   * - ``rdo_ready``
     - in
     - 1
     - ``clk``
     - host link takes the word
   * - ``rdo_data``
     - out
     - 32
     - ``clk``
     - count of one bin
   * - ``rdo_last``
     - out
     - 1
     - ``clk``
     - marks the word of bin 4095
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in/out
     -
     - ``ctrl_clk``
     - AXI4-Lite target: ``awaddr`` and ``araddr`` 12 bits, ``wdata`` and
       ``rdata`` 32 bits, ``wstrb`` 4 bits, ``bresp`` and ``rresp`` 2 bits;
       no ``prot`` signals
   * - ``irq``
     - out
     - 1
     - ``ctrl_clk``
     - ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``clk``
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in/out
     - 8
     - ``clk``
     - scan chains; ``scan_out`` is 0 in the RTL and is driven by the chains
       after stitching

A transfer on any valid/ready link happens at a rising edge where both are 1.
``evtN_ready`` does not depend on ``evtN_valid`` in the same cycle. An
event source may withdraw or change an offer that has not been taken.

Events
------

An event is taken only in ``RUN``, and at the edge that ends the first
``DRAIN`` cycle. Each lane has a two-entry buffer at its input, so
``evtN_ready`` can fall one cycle after the lane stalls without losing an
event. A lane takes one event every cycle while
it does not stall.

Each pixel has a 64-bit table entry, loaded over the control port into both
lanes' tables at once.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - flight path ``L``
     - unsigned, mm
   * - [31:16]
     - ``C`` = cos 2-theta
     - signed, 14 fraction bits (16384 is 1.0)
   * - [47:32]
     - weight ``G``
     - unsigned
   * - [63:48]
     - timing offset ``O``
     - unsigned, ticks

The run constants are taken from the registers when a run starts and held by
the core until the run's drain has ended, so every event of one run is binned
with one set of constants. For an event with time of flight ``T`` and run
constants ``TINC``, ``EI``, ``KI``, ``E_OFFSET``, ``E_SCALE``, ``Q_OFFSET``
and ``Q_SCALE``, the bin is computed exactly as follows (integer arithmetic,
``floor`` rounds toward minus infinity):

1. ``t = T - TINC - O``. The event is rejected if ``t <= L``, which also
   covers ``t <= 0``.
2. ``v = floor(L * 2^W / t)``, so ``0 <= v < 2^W``.
3. ``Ef = floor(v * v / 2^W)`` and ``x = floor(KI * v / 2^W)``.
4. ``X = floor(x * C / 2^13)``.
5. ``dE = EI - Ef`` and ``Q2 = EI + Ef - X``. ``Q2`` is clamped to the range
   0 to ``2^(W+2) - 1``.
6. ``Q = floor(sqrt(Q2 * 2^(W-2)))``, so ``0 <= Q < 2^W``.
7. ``e = dE - E_OFFSET`` and ``q = Q - Q_OFFSET``, where ``E_OFFSET`` is
   signed and ``Q_OFFSET`` unsigned.
8. ``energy_bin = floor(e * E_SCALE / 2^16)`` and
   ``q_bin = floor(q * Q_SCALE / 2^16)``. The event is rejected if ``e < 0``,
   ``q < 0``, ``energy_bin > 127`` or ``q_bin > 31``.
9. The bin number is ``{energy_bin[6:0], q_bin[4:0]}``. Its bank is
   ``energy_bin[2:0]`` and its word in the bank is
   ``{energy_bin[6:3], q_bin[4:0]}``.

The bin's count becomes ``min(count + G, 2^32 - 1)``. A rejected event
changes no count and adds one to ``REJECTED``.

``EI`` and ``KI`` are the incident energy and incident velocity in the units
that steps 2 and 3 give the final ones: with flight path in mm and time in
ticks, ``v / 2^W`` is the speed in mm per tick, and ``EI = floor(KI * KI /
2^W)``. Software computes ``EI``, ``KI`` and ``TINC`` from the incident
energy and writes all three.

Timing of an event
~~~~~~~~~~~~~~~~~~

An event taken at edge ``h`` that meets no bank conflict and does not wait in
the input buffer is written to its bank at edge ``h + 32``. Each cycle that the
lane stalls before the event reaches the arbiter adds one cycle. The run's
drain waits 40 cycles without a stall, so every event taken before ``STOP`` is
in the map when the drain ends.

Bank conflicts and merges
~~~~~~~~~~~~~~~~~~~~~~~~~

Both lanes reach the arbiter in the same pipeline stage. In each cycle:

.. list-table::
   :header-rows: 1

   * - Lanes at the arbiter
     - Outcome
   * - one valid event, or two in different banks
     - every event goes to its bank; no stall
   * - two events for the same bin
     - merged into one update that adds both weights; no stall; ``MERGED``
       counts 1
   * - two events for different bins of one bank (a conflict)
     - the lane with priority goes on, the other stalls for this cycle and
       offers its event again in the next; ``STALLED`` counts 1
   * - a rejected event or no event on a lane
     - no arbitration for that lane

A stall holds every pipeline register of the losing lane, from the read side of
its input buffer to the binning stage, for that cycle. The lane's input buffer
still takes an event offered while ``evtN_ready`` is 1.

A conflict is a cycle in which both lanes bring a valid event to the arbiter
and the two events are for different bins of one bank. A cycle with only one
valid event is not a conflict, and neither is a merge of two events for the
same bin. A rejected event is not valid at the arbiter. The loser offers the
same event again in the next cycle, so a conflict that lasts over several
consecutive cycles is one conflict in each of them. Each is decided on its
own and counted once in ``STALLED``.

The winner of a conflict follows from the priority state, which is reset by
a core reset and by ``START``. It changes at the edge that ends a conflict
cycle and at no other time, so cycles without a conflict, ``STOP``, the drain
and a control-domain reset leave it as it is. Conflicts in the drain count
like those of the run. In the base revision lane 0 wins the first conflict
after the reset state and the lanes then take turns, each conflict going to
the lane that lost the one before.

ECO revision
^^^^^^^^^^^^

The ECO revision keeps the definition of a conflict and replaces the rule.
Its priority state is a count of lane 1's losses since its last win, which
takes the values 0, 1 and 2. The count is 0 after a core reset and after the
edge that carries out ``START``, and it moves at every conflict as the table
gives.

.. list-table::
   :header-rows: 1

   * - Count before the conflict
     - Winner
     - Count after the conflict
   * - 0
     - lane 0
     - 1
   * - 1
     - lane 0
     - 2
   * - 2
     - lane 1
     - 0

Lane 1 therefore wins after exactly two consecutive losses, whether or not
other cycles lie between those conflicts. A persistent conflict between one
pair of bins gives lane 1 exactly one win in every three cycles, and lane 0
the other two.

Updates to one bin
~~~~~~~~~~~~~~~~~~

Updates to the same bin that reach a bank one, two, three or four cycles apart
each see the result of every earlier update, so the count equals the
saturating sum of all weights in the order of arrival. The order of arrival
matters only for saturation: once a count reaches ``2^32 - 1`` it stays there.
``SATURATED`` counts each bank update whose sum exceeded ``2^32 - 1``, at most
eight in one cycle.

Readout and clear
-----------------

``READOUT`` streams the 4,096 counts on ``rdo_data`` in bin order, bin 0 first,
with ``rdo_last`` on bin 4095, and sets each bin to 0 after reading it. The
stream follows ``rdo_ready``: a word stays on ``rdo_data`` with ``rdo_valid``
high until it is taken, and no word is lost or repeated. ``rdo_valid`` does
not wait for ``rdo_ready``. ``CLEAR`` sets all 4,096 counts to 0 without
streaming. It lasts 515 cycles from the edge that carries it out, 512 of
them word writes, then ``IDLE`` and ``clear_done``. Both end in ``IDLE`` and
set their bit in ``IRQ_STATUS``.

Run states and commands
-----------------------

The core is in one of five states, shown in ``STATUS.state``.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Events taken
     - Left by
   * - ``IDLE``
     - 0
     - no
     - ``START``, ``READOUT`` or ``CLEAR``
   * - ``RUN``
     - 1
     - yes
     - ``STOP``, or a control-domain reset
   * - ``DRAIN``
     - 2
     - only at the end of its first cycle
     - 40 consecutive cycles without a stall, then ``IDLE`` and
       ``IRQ_STATUS.run_done``
   * - ``READOUT``
     - 3
     - no
     - the last word taken by the host link; ``IDLE`` and
       ``IRQ_STATUS.readout_done`` follow within two cycles
   * - ``CLEAR``
     - 4
     - no
     - the last word cleared, then ``IDLE`` and ``IRQ_STATUS.clear_done``

The first ``DRAIN`` cycle follows the edge that carries out ``STOP``, and
``evtN_ready`` is 0 from the edge after that one. The state is ``IDLE`` from
the edge that ends the 40th consecutive ``DRAIN`` cycle without a stall. With
no stall that edge comes 39 edges after the edge at which ``evtN_ready``
fell.

Commands are writes to ``CMD``. A code other than 1 to 4, and any command or
table write while ``STATUS.core_reset`` is 1, is refused at once. Any other
command or table write is answered only after the core has carried it out or
refused it. A refused command changes nothing and is answered with SLVERR.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Carried out in state
     - Action
   * - ``START``
     - 1
     - ``IDLE``
     - copies the run constants, clears the event counters, sets priority to
       lane 0, enters ``RUN``
   * - ``STOP``
     - 2
     - ``RUN``
     - stops taking events (``evtN_ready`` is 0 from the next edge), enters
       ``DRAIN``
   * - ``READOUT``
     - 3
     - ``IDLE``
     - enters ``READOUT``
   * - ``CLEAR``
     - 4
     - ``IDLE``
     - enters ``CLEAR``
   * - table write (``TABLE_WRITE``)
     - 
     - ``IDLE`` or ``CLEAR``
     - writes ``{TABLE_DATA_HI, TABLE_DATA_LO}`` to entry ``TABLE_ADDR`` of
       both tables

Any command and any table write is also refused when a core reset begins
before the core has confirmed it.

Registers
---------

Addresses are byte addresses. Only the listed addresses are decoded, so an
address 1 to 3 above a register is unlisted. Each register is 32 bits; bits
not listed read 0 and ignore writes. Only full-word writes (``wstrb`` =
4'b1111) are carried out; others are refused with SLVERR. A write to a
read-only register or to an unlisted address is refused with SLVERR; a read
of an unlisted address returns 0 with SLVERR. A read of a write-only register
returns 0 with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5242_4E00 + W
     - block code and ``KIN_WIDTH``
   * - 0x004
     - ``CMD``
     - WO
     -
     - [2:0] command code
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [2:0] state, [3] ``core_reset``, [4] ``busy``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``run_done``, [1] ``readout_done``, [2] ``clear_done``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] one enable for each ``IRQ_STATUS`` bit
   * - 0x020
     - ``EI``
     - RW
     - 0
     - [W-1:0] incident energy, unsigned
   * - 0x024
     - ``KI``
     - RW
     - 0
     - [W-1:0] incident velocity, unsigned
   * - 0x028
     - ``TINC``
     - RW
     - 0
     - [23:0] incident flight time, unsigned
   * - 0x030
     - ``E_OFFSET``
     - RW
     - 0
     - [W:0] energy-transfer offset, signed
   * - 0x034
     - ``E_SCALE``
     - RW
     - 0
     - [15:0] energy bins per 2^16 units
   * - 0x038
     - ``Q_OFFSET``
     - RW
     - 0
     - [W-1:0] momentum-transfer offset, unsigned
   * - 0x03C
     - ``Q_SCALE``
     - RW
     - 0
     - [15:0] momentum bins per 2^16 units
   * - 0x040
     - ``TABLE_ADDR``
     - RW
     - 0
     - [8:0] pixel number
   * - 0x044
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - table entry bits [31:0]
   * - 0x048
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - table entry bits [63:32]
   * - 0x04C
     - ``TABLE_WRITE``
     - WO
     -
     - any write starts a table write
   * - 0x080
     - ``ACCEPTED0``
     - RO
     - 0
     - events taken on lane 0
   * - 0x084
     - ``ACCEPTED1``
     - RO
     - 0
     - events taken on lane 1
   * - 0x088
     - ``REJECTED``
     - RO
     - 0
     - events rejected by time correction or binning
   * - 0x08C
     - ``MERGED``
     - RO
     - 0
     - same-bin merges
   * - 0x090
     - ``STALLED``
     - RO
     - 0
     - cycles in which a lane stalled
   * - 0x094
     - ``SATURATED``
     - RO
     - 0
     - bank updates whose sum exceeded 2^32 - 1

The event counters (0x080 to 0x094) run on ``clk``, count modulo 2^32, and
are cleared by ``START`` and by a core reset. ``ACCEPTEDn`` counts at the
edge that takes the event, ``MERGED``, ``STALLED`` and ``REJECTED`` at the
edge that ends the event's arbiter cycle (h + 28 for an event taken at edge
h without waits or stalls), and ``SATURATED`` at the bank write (h + 32).

``STATUS.busy`` is 1 while an event taken on either lane is not yet written
to its bank, or, for a rejected event, has not yet left the binning stage. A
read of ``STATUS`` or of a counter returns the core's value just after the
``clk`` edge one core cycle before the ``ctrl_clk`` edge at which the read
address is taken (``s_axi_arvalid`` and ``s_axi_arready`` both 1).

Register writes to the run constants during a run are carried out, and take
effect at the next ``START``.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The target serves one transaction at a time. It takes a write when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1, raising ``s_axi_awready``
and ``s_axi_wready`` together for one cycle. It takes a read when
``s_axi_arvalid`` is 1. When a write and a read are both offered while the
target is idle, the write is taken first, and the read returns the value after
the write. The response (``s_axi_bvalid`` or ``s_axi_rvalid``) stays until
``s_axi_bready`` or ``s_axi_rready`` is 1; no new transaction is taken
before then. ``resp`` is 2'b00 (OKAY) or 2'b10 (SLVERR).

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - both lanes, same bin, same cycle
     - one update with both weights; ``MERGED`` counts 1
   * - both lanes, same bank, different bins
     - conflict: priority as above; the loser stalls one cycle
   * - updates to one bin 1, 2, 3 or 4 cycles apart
     - each sees all earlier updates; the count is their saturating sum
   * - table write and lookup
     - cannot meet: table writes are refused in ``RUN``, ``DRAIN`` and
       ``READOUT``
   * - readout and clear
     - cannot meet: each command is refused unless the core is ``IDLE``
   * - commands during a run, drain, readout or clear
     - ``START``, ``READOUT`` and ``CLEAR`` refused unless ``IDLE``;
       ``STOP`` refused unless ``RUN``
   * - AXI read and write offered together
     - write first, then read
   * - counter update and counter read in one cycle
     - the read returns the value as defined for ``STATUS`` above
   * - the end of a run, readout or clear and a write of 1 to its
       ``IRQ_STATUS`` bit at one ``ctrl_clk`` edge
     - the bit stays 1
   * - core reset during an event transfer
     - ``evtN_ready`` is 0 from the first edge of the reset; events in the
       pipelines are lost and the map must be cleared
   * - core reset during readout
     - ``rdo_valid`` falls with the reset; the stream ends without
       ``rdo_last``
   * - core reset during a command or table write
     - refused with SLVERR unless the core confirmed it before the reset
   * - control reset during a run
     - the run ends through its normal drain; counts stay consistent
   * - control reset during an AXI transaction
     - the transaction is dropped without a response; a command or table
       write in it is carried out wholly or not at all

1024-pixel derivative
---------------------

The 1024-pixel derivative (configuration ``nemours_rbn_1024``) serves
detector banks of 1024 pixels. It has the lower-power revision's function,
so everything above holds for it, with a 10-bit pixel number and a pixel
table of 1024 entries in each lane. Only these ports and this register field
change:

.. list-table::
   :header-rows: 1

   * - Port or register
     - Direction or access
     - Width or field
     - Description
   * - ``evtN_pixel``
     - in
     - 10
     - pixel number, 0 to 1023
   * - ``TABLE_ADDR`` (0x040)
     - RW
     - [9:0]
     - pixel number of the next table write; bits [31:10] read 0

A table write at ``TABLE_ADDR`` p writes entry p of both tables, and an event
of pixel p reads entry p. Pixels p and p + 512 have entries of their own. The
timing of an event, the latency of 32 cycles, the conflict rule and every
other register are those of the lower-power revision.
