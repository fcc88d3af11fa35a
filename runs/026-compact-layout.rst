026 Layout of the compact derivative
====================================

The compact derivative is the lower-power revision's RTL (the copy that make
builds from ``rtl/``, ``eco/arbitration.patch`` and ``lp/power.patch``) in an
outline of its own, with the pixel tables turned and stood on the west edge
(specification, Compact derivative at 115 MHz). It was laid out with the
shared flow and these settings:

::

    make compact-final
    CORE_DIMENSIONS="2174.40 1663.20" TABLE_PLACE=west COLUMN_GAP=91.63 BANK_CHANNEL=160.0
    MACRO_PLACE_HALO="0 0" PIN_ORDER=<base>/3_2_place_iop.tcl PORT_BUFFER=sg13g2_buf_4
    CTS_ROOT_BUFFER=sg13g2_buf_8 CTS_LOAD_RATIO=1.0 CTS_MAX_SINK_SLEW=0.12

Each layout run took 7 to 14 minutes on 8 threads from synthesis to the
final GDS, and each sign-off run 16 to 19 minutes.

First placement: the macro placer's soft blockages
--------------------------------------------------

The first global placement stopped at once: the placement region of
channel 6-7 (banks 6 and 7, column B's north channel) had no free row area
for its cells (the message is in the tool notes).

The flow's macro placer places no macro here (all are fixed by the floorplan
script, which also blocks a hard 20 um halo round each), but it added soft
blockages of its own: 16 on this die against 10 on the base's. The six extra
ones filled both channels of column B (x 1,478.08 to 2,184.00 um, the whole
height between the rows' halos) and the gap between the tables, which it
took for notches closed against the core's edge, and a region whose rows are
all under soft blockages has no room. With ``MACRO_PLACE_HALO`` at 0 0 the
macro placer adds none, and the hard halos stay.

Placement by zone
-----------------

The placed design (``make zone-report-compact``, and the floorplan check)
with the plan's outline: core 2,174.40 x 1,663.20 um, die 3,698,146 um²,
ratio 1.301; synthesized cells and macros at 57.7% of the core less the
keep-out, placed cells and macros at 61.8%. The placer raised its target
density from 0.60 to 0.67 for the free area (rows less halos).

::

    zone                             box (um)  cells um2   free um2  density   lanes um2
    lane zone              221-701   x   11-1675     315907     798369    39.6%      155095
    channel A1             721-1406  x  251-369       50524      77735    65.0%           0
    channel A2             721-1406  x 1105-1224      50155      77735    64.5%           0
    channel B1            1498-2184  x  251-369       50092      77783    64.4%           0
    channel B2            1498-2184  x 1105-1224      50359      77783    64.7%           0
    middle band            721-2184  x  629-846      122644     309696    39.6%       40889
    column gap, south     1426-1478  x   11-629         230      31811     0.7%           0
    column gap, north     1426-1478  x  846-1483        337      32787     1.0%           0
    north strip            701-2184  x 1483-1675      61383     244309    25.1%       40670
    between the tables      10-201   x  816-868          58       9402     0.6%           7
    elsewhere                                       4612                            2676
    lanes' cells: 239338 um2 in all

The lanes' cells take 239,338 um² (the review's case CD1 had estimated about
340,000 um² with their logic); 155,095 um² of them sit in the 480 um lane
zone, the rest in the middle band and the strip above the bank rows, beside
their pins and the arbiter. The lane zone is at 39.6%, under the 45 to 50%
that the plan expected. The channels keep their accumulators by region at
about 65%, the densest zones.

Global routing after the tree converged with no overflow in any zone
(overflow of the first routes 11,951 tracks, then 359, 52, 16, 4 and 0), at
15.5% of the routing resources, with the worst setup slack at +0.84 ns.
Antenna repair at global routing put 70 diodes and detailed routing 11 more.

Attempt 1: the first routed trial
---------------------------------

Detailed routing ended with no violation and no antenna; the routing check
marked 20 shapes in its first round, which the repair mended, and was clean
in the second. Sign-off (``--out build/signoff/compact_try1``) passed every
check but the record, which had no row for the new configuration yet:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        15 of 15 items passed, 30 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  placement    3 of 3 items passed, 41 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  crossings    4 of 4 items passed, 132 s
    PASS  corners      12 of 12 items passed, 133 s
    PASS  slack        42 of 42 items passed, 134 s
    PASS  macros       11 of 11 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  clocks       13 of 13 items passed, 240 s
    PASS  constrained  19 of 19 items passed, 240 s
    PASS  exceptions   3 of 3 items passed, 242 s
    PASS  sdc          20 of 20 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 260 s
    PASS  power        3 of 3 items passed, 312 s
    PASS  routing      6 of 6 items passed, 582 s
    PASS  rtl          7 of 7 items passed, 622 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  lvs          11 of 11 items passed, 863 s
    PASS  drc          3 of 3 items passed, 953 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nemours_rbn_compact: run once with --record, and commit it
    figures: bench_conflict_free_latency_cycles=32 bench_sustained_events_per_cycle=1.8705 bench_cycles=12092 synth_cells=31139 die_area_um2=3.6981e+06 core_area_um2=3.6165e+06 cell_area_um2=7.4429e+05 wire_length_um=2.4223e+06 power_mw=22.683 period_ns=8.695 setup_slack_ns=0.77913 hold_slack_ns=0.058525 timed_endpoints=29541 exceptions=8 excepted_endpoints=16 max_delays_ns=4.3475 multicycles=3
    SIGNOFF FAIL nemours_rbn_compact (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

What the turned tables risked, on this trial:

.. list-table::
   :header-rows: 1

   * - Risk
     - Result
   * - Supply of the turned tables
     - LVS passed (128,705 instances, 40,829 nets, 0 opens, 0 shorts, 0
       faults at the macros' edges); the grid check found 0 pins or shapes
       cut off; static IR drop 0.030% on VDD and 0.032% on VSS (at most 3%);
       the floorplan check found a via of its grid on every Metal4 supply
       shape of all ten macros (272 via stacks from Metal4 to TopMetal1 on
       each turned table)
   * - Metal2 pin access against Metal2's preferred direction
     - detailed routing reached every table pin with no violation; the
       routing check's 20 marks of the first round were notches and thin
       pieces elsewhere, mended by the repair
   * - Event inputs: antennas
     - sign-off's antenna check: 0 nets break a rule. Repair had sized the
       drive-4 port buffers of most event inputs down to drive 1 or put hold
       delay cells first, and the router's antenna repair put a diode on 66
       of the 68 event inputs (81 diodes in all, with scan, AXI and two
       internal nets)
   * - Event inputs: timing
     - sign-off's slack and port checks passed; the view check timed all
       234 ports of the block against the Liberty model at three corners,
       0 of 460 figures out of tolerance

The worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, slow corner
     - +0.779
     - ``u_run_control.q_scale[2]`` to ``u_lane0.u_binning.u_output.rejected_out``
   * - hold, fast corner
     - +0.059
     - ``u_run_control.table_wdata[15]`` to ``u_lane1.u_table.u_macro/A_DIN[15]``
   * - hold, slow corner
     - +0.200
     - ``u_bank3.result_data[25]`` to ``u_bank3.u_sram.u_macro/B_DIN[25]``

Power on the workload was 22.683 mW (goal at most 23.9 mW). The project's own
checks passed (outline, floorplan, TopMetal2, scan shift through 8 chains,
four-state outputs, equivalence with the lower-power RTL, views) but the
clock report, which failed at the slow corner:

::

    Register and gate clock-pin slew, largest 0.214                at most 0.20     FAIL
        at u_lane0.u_unit_gate.u_cell/CLK

The routed layout of this trial is in ``runs/026-compact-attempt1.png``
(drawn by ``make layout-image-compact``).

The tree fed lane 0's unit gate, placed at the middle of its lane's stage
gates at (692, 1353) um, straight from a buffer of the trunk at (831, 631) um,
860 um away, with 0.207 pF of wire on the net; at the fast corner the largest
was 0.120 ns. The other SRAM lead and slew figures passed (lead 0.452 to
0.510 ns slow, 0.185 to 0.204 ns fast).

Attempt 2: long clock wires into gates buffered half way
--------------------------------------------------------

A clock gate whose clock driver lies more than ``CTS_GATE_REACH`` (400 um, in
x plus y) from it now gets a ``sg13g2_buf_8`` half way once the tree is
built (``flow/post_cts.tcl``; the setting is empty and the step skipped for
the other four configurations). Placement was unchanged; the tree stage
reported:

::

    Gate clock: u_arbiter.gen_dispatch\[0\].u_gate.u_cell fed from clkbuf_leaf_5_clk over 487 um, buffered half way
    Gate clock: u_arbiter.gen_dispatch\[1\].u_gate.u_cell fed from clkbuf_leaf_5_clk over 458 um, buffered half way
    Gate clock: u_arbiter.gen_dispatch\[2\].u_gate.u_cell fed from clkbuf_leaf_5_clk over 678 um, buffered half way
    Gate clock: u_arbiter.gen_dispatch\[3\].u_gate.u_cell fed from clkbuf_leaf_17_clk over 589 um, buffered half way
    Gate clock: u_bank1.u_unit_gate.u_cell fed from clkbuf_leaf_2_clk over 696 um, buffered half way
    Gate clock: u_bank2.u_unit_gate.u_cell fed from clkbuf_leaf_3_clk over 543 um, buffered half way
    Gate clock: u_lane0.u_unit_gate.u_cell fed from clkbuf_leaf_0_clk over 860 um, buffered half way
    Gate clock: 7 buffers on clock wires longer than 400 um
    SRAM clock: 3 delay buffers, pins at 1.686 ns against a register mean of 2.186 ns (-0.500)
    worst slack max 1.072

Detailed routing and the routing check were clean as before (20 marks mended
in the first round). The clock report passed at every corner:

::

    slow: SRAM clock lead over the clk mean        0.467 to 0.517       0.29 to 3.71     pass
          SRAM clock-pin slew, largest             0.083                at most 0.20     pass
          Register and gate clock-pin slew, largest 0.128                at most 0.20     pass
              at u_lane0.u_entry.u_clock_gate.u_cell/CLK
          ctrl_clk registers from the clk mean     -0.039               -0.59 to +0.33   pass
    fast: SRAM clock lead over the clk mean        0.189 to 0.205       0.14 to 2.28     pass
          Register and gate clock-pin slew, largest 0.066                at most 0.20     pass
          ctrl_clk registers from the clk mean     -0.011               -0.19 to +0.10   pass

Sign-off with ``--record`` (run ``nemours_rbn_compact``) wrote the
derivative's row of ``runs/signoff.csv`` and passed every check:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        42 of 42 items passed, 146 s
    PASS  corners      12 of 12 items passed, 147 s
    PASS  crossings    4 of 4 items passed, 152 s
    PASS  macros       11 of 11 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 254 s
    PASS  exceptions   3 of 3 items passed, 264 s
    PASS  constrained  19 of 19 items passed, 264 s
    PASS  clocks       13 of 13 items passed, 264 s
    PASS  sdc          20 of 20 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  power        3 of 3 items passed, 353 s
    PASS  routing      6 of 6 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 780 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  lvs          11 of 11 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1119 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_conflict_free_latency_cycles=32 bench_sustained_events_per_cycle=1.8705 bench_cycles=12092 synth_cells=31139 die_area_um2=3.6981e+06 core_area_um2=3.6165e+06 cell_area_um2=7.4591e+05 wire_length_um=2.426e+06 power_mw=22.804 period_ns=8.695 setup_slack_ns=0.84697 hold_slack_ns=0.087622 timed_endpoints=29541 exceptions=8 excepted_endpoints=16 max_delays_ns=4.3475 multicycles=3
    SIGNOFF PASS nemours_rbn_compact: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
   * - Setup, slow corner (sign-off)
     - +0.779 ns
     - +0.847 ns, ``u_run_control.q_scale[4]`` to
       ``u_lane0.u_binning.u_output.rejected_out``
   * - Hold, fast corner (sign-off)
     - +0.059 ns
     - +0.088 ns, ``u_arbiter.gen_dispatch[2].weight0[8]`` to
       ``u_arbiter.gen_dispatch[3].weight1[8]/SCD``
   * - Power on the workload
     - 22.683 mW
     - 22.804 mW: registers 11.067, clock network 4.951, SRAMs 3.383,
       logic 3.390, leakage 0.013
   * - Static IR drop, worse rail
     - 0.383 mV (0.032%)
     - 0.365 mV (0.030%)
   * - Antenna diodes; event inputs with a diode
     - 81; 66 of 68
     - 79; 66 of 68
   * - Register or gate clock-pin slew, slow corner
     - 0.214 ns (fail)
     - 0.128 ns

The power breakdown of this run by group, unit, cell and clock tree part is
in ``runs/026-power-compact.txt`` (``make power-report
POWER_NAME=nemours_rbn_compact``).

The timing budget by path group (``make timing-budget-compact``) gave, at the
slow corner, event lane inputs +1.565 ns of setup (+0.092 ns of hold at the
fast corner), the readout input +1.183 ns, the accumulate loops +1.397 to
+2.036 ns and the stall loops +2.580 ns (lane 0, whose farthest held register
lies 1,888 um from the priority register) and +2.445 ns (lane 1, 1,185 um).

The project's own checks on this layout all passed: the outline check (and
its three failing cases), the floorplan check with utilization (and its
failing case on a turned table without supply vias), the clock report, the
TopMetal2 check, the scan shift through 8 chains of 828 or 829 flops, the
four-state outputs after reset, the equivalence of the final netlist with
the lower-power RTL, the view check (0 of 460 figures out of tolerance at
each corner, 236 pins), the feed points against the committed file, and the
traces of both stimuli against the ECO's.

One attempt was enough for the die goal, so no other floorplan was tried.
The picture of the routed layout is ``doc/images/layout_compact.png``.

DRC with the kit's extra rules
------------------------------

``make drc-full-deck DRC_CONFIG=signoff/nemours_rbn_compact.toml
DRC_RESULTS=build/compact/flow/results/ihp-sg13g2/nemours_rbn/base`` ran
sign-off's drc check with the extra rules on this final GDS, beside other
runs, in 59 minutes:

::

    PASS  drc          3 of 3 items passed, 3530 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked
    deck | ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ

A stricter antenna check
------------------------

A stricter copy of the kit's antenna deck was once run by hand on this final
GDS, outside the project. That was not a project check: it used a copy of a
kit file to audit a check that sign-off makes, which the project does not
do, and it is not repeated. No result in this record, the README or the
design review rests on it. Sign-off's antenna check, which passed, is the
evidence for antennas.
