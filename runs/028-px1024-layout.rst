028 Layout of the 1024-pixel derivative
=======================================

The 1024-pixel derivative is the lower-power revision's RTL with
``px1024/rtl.patch`` (a 10-bit pixel number and a 1024x64 table in each
lane), laid out in the base's outline with the base's macro places but for
the taller lane 0 table, the base's pins on the north and east edges and the
stated moves on the west edge (specification, 1024-pixel derivative at
115 MHz). It was laid out with the shared flow and these settings, reached
over the eight trials below:

::

    make px1024-final
    SRAM_MACROS="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
    SYNTH_KEEP_FORM=u_clock_reset CORE_DIMENSIONS="2287.68 1761.48" PLANNED_UTILIZATION=57.4
    PIN_PLACES=<base>/3_2_place_iop.tcl PIN_SHIFT="evt1_* 145.32"
    PIN_INSERT="evt0_pixel[9] evt0_pixel[8] evt1_pixel[9] evt1_pixel[8]"
    CAP_MARGIN=20 PLACE_DENSITY=0.70 CTS_ROOT_BUFFER=sg13g2_buf_8 CTS_LOAD_RATIO=1.0 CTS_MAX_SINK_SLEW=0.12
    CTS_GATE_REACH=400 CTS_GATE_SPAN=1000 TABLE_CLOCK_LEAD=1.0

A layout from synthesis to the final GDS took 8 to 12 minutes on 8 threads,
a rerun from the clock tree or the route 3 to 8 minutes, and the quick
sign-off of slack and electrical rules 2 minutes.

Placement
---------

Synthesis gave 31,208 cells (562,919 um²). By the specification's rule the
synthesized cells and the ten macros (1,733,093 um²) fill 57.5% of the core
less the keep-out, against 51.9% in the base; placed, with scan, buffers and
repair, 61.1%. The floorplan check passed with the planned figure. The pins
came out as stated: lane 1's 35 pins moved 145.32 um north, each tenth pixel
pin 0.84 um above the ninth, and 26 of lane 0's pins pushed on by one pitch.

The lanes had 1,045 um of height between the tables' halos, against about
1,340 um in the base. The placer kept 136,287 of the lanes' 239,822 um² of
cells there (36.4%) and put 65,736 um² into the middle band and 32,637 um² of
lane 0's square root and divider into the strip above the bank rows, east of
table 0 (the lower-power revision's placement: 173,542, 36,513 and
24,335 um²).

First clock tree: a reset path that case analysis did not block
---------------------------------------------------------------

Repair after the first tree ended at -1.336 ns on 638 recovery paths from
``rst_n`` to the ``RESET_B`` pins of the banks and the readout, which the
functional constraints bound to half a core period. The reset bypass
(``test_mode ? rst_n : core_synced_n``) had been synthesized as
``nand3(nand2(stage2, ~test_mode), nand2(stage2, rst_n), nand2(rst_n,
test_mode))``: the consensus term ``stage2 & rst_n`` leaves a path from
``rst_n`` that ``test_mode`` at 0 does not block, so timing sees the whole
reset tree behind the port. The lower-power revision's synthesis had kept a
``sg13g2_mux2_1`` there. ``SYNTH_KEEP_FORM=u_clock_reset`` keeps the form of
logic of the clock and reset unit, and both bypasses came out as
``sg13g2_mux2_1`` again (31,289 cells, 563,451 um²). Every later trial's
synthesis is this one.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route
     - Setup, hold (sign-off)
     - What failed
   * - 2
     - keep form of the clock and reset unit
     - 249 edges over the adjusted capacity by 284 tracks, every one with
       free tracks
     - +0.517, +0.057 ns
     - ``s_axi_rdata[29]``'s output buffer (``sg13g2_buf_1``, placed 600 um
       from its pin) drove 308.7 fF against 300
   * - 3
     - lanes' registers held between the tables (``LANE_REGION``)
     - failed: 17.1% of the die over capacity, 7.05 against 3.58 million um
       of wire
     - not routed
     - rejected at global route
   * - 4
     - ``CAP_MARGIN`` 20 in placement and global-route repair
     - 174 edges, 239 tracks, all with free tracks
     - +0.013, +0.059 ns
     - clock report: bank 0's unit gate clock pin 0.254 ns, fed from a trunk
       buffer 989 um away; routing check: one Metal4 mark through five rounds
   * - 5
     - ``CTS_GATE_REACH`` 400 (7 gates buffered)
     - as trial 4
     - +0.492, +0.042 ns
     - clock report: bank 1's unit gate 0.226 ns, 58 um from a trunk buffer
       whose net spans 1,466 um; routing check: one Metal4 mark through five
       rounds
   * - 6
     - ``CTS_GATE_SPAN`` 1000 (8 gates buffered)
     - 235 edges, 292 tracks, all with free tracks
     - passed
     - two repair buffers at 305.2 and 305.0 fF in sign-off's maximum
       extraction
   * - 7
     - routed load repair with the margin
     - as trial 6
     - +0.558, +0.068 ns
     - the power goal: 24.52 mW against 23.9
   * - 8
     - placement target density 0.70 (``PLACE_DENSITY``, 0.60 before)
     - 51 edges, 71 tracks, all with free tracks
     - +0.468, +0.061 ns
     - nothing; 23.895 mW; signed off below

The global route's overflow against the adjusted capacity lay in the gap
between the bank columns north of the middle band, in the 40 um gap beside
table 0, which the taller table now walls from y 1,412 um up, and in the
north strip by the AXI4-Lite pins: the nets of lane 0's cells that the placer
had put east of table 0. The lower-power revision's layout had 82 such edges
over by 140 tracks. Every edge had free tracks, and the router finished each
trial with no violation.

Trial 3 held 7,788 registers and gates of both lanes in a region between the
tables' halos, out to column A's halo. Their logic stayed spread as before,
and the region pulled every net between the lanes and the middle band across
the gap: global routing failed. ``LANE_REGION`` stays in the flow, unset.

The routing check's repair filled or rerouted every other mark. In trial 4 a
notch on Metal4 stayed through five rounds of fills and was cleared once its
net was routed again (the repair now routes a spacing mark's net again from
the third round). In trial 5 a Metal4 jog between a Via3 and a Via4 (the upper
pad 0.21 um wide, the jog 0.2 um) kept its mark through fills and through a
rerouting of its own net, which the router drew again in place; routing the
13 nets whose guides cross a 5 um window round it cleared it (the repair does
this from the fourth round). The released five never reach a third round.

The repair after routing judges loads at the nominal extraction against the
full limit, and sign-off extracts at the maximum. With ``CAP_MARGIN`` set,
post_route.tcl now repairs loads past the margin on the extracted wires and
routes the changed cells' nets again: 10 drivers resized, 20 nets routed
again.

Power
-----

Trial 7 passed every sign-off check but the power goal: 24.52 mW on the
workload against 23.9, 1.69 mW over the lower-power revision's 22.83 mW
(``make power-report POWER_NAME=nemours_rbn_1024``). The tables gave the
0.57 mW that the plan expected. The clock network gave 0.71 mW more, 0.51 mW
of it in the tree's own buffers, and the routed wire was 2.85 million um
against 2.42 million: the placer had spread the lanes' cells beyond the
shorter lane zone (38.5% dense) into the middle band and east of table 0,
and the tree's registers sat 2.75 ns behind the clock pin on average,
against 2.49 ns in the lower-power revision.

Trial 8 raises the placement's target density from 0.60 to 0.70
(``PLACE_DENSITY``), so that the placer keeps more of the lanes between the
tables (39.7% dense, 149,093 um² of the lanes' cells there, 21,294 um² left
east of table 0 against 29,099). The register mean came to 2.48 ns, the
delay chains to 6 and 7 buffers, only the two lanes' unit gates took a gate
buffer, and global routing ended with 51 edges over the adjusted capacity by
71 tracks, against 235 by 292. Power fell to 23.895 mW, within the goal by
5 uW, at +0.468 ns of setup and +0.061 ns of hold:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Trial 7
     - Trial 8
     - Lower-power revision
   * - Registers
     - 11.19
     - 11.16
     - 11.06
   * - Clock network
     - 5.78
     - 5.32
     - 5.07
   * - SRAMs
     - 3.95
     - 3.95
     - 3.38
   * - Logic
     - 3.59
     - 3.46
     - 3.31
   * - Total
     - 24.52
     - 23.90 (23.895)
     - 22.83

The margin to the goal is 0.02%; the record check holds the figure to 2%.
This was the one power attempt made. The trial ran in a folder of its own
(``PX_FLOW=build/px1024/flow_p1 PX_TRIAL=PLACE_DENSITY=0.70``), and the
setting then went into the derivative's settings, whose layout in its own
folder was built again from the same inputs.

Clock tree
----------

The tables have a branch of their own (``table_clock``), built to 1.0 ns of
lead at the slow corner. In trial 7 both branches' delay chains stopped at
their limit of eight buffers, the tables' at 1.18 ns; in trial 8 seven
buffers brought the tables to 1.055 to 1.064 ns, and six the banks to 0.489
to 0.517 ns. Clock report of trial 8 in its trial folder, with the range of
trial 7 (``make clock-report-px1024``):

::

    SRAM clock lead over the clk mean        0.489 to 0.517       0.29 to 3.71     pass
    Table clock lead over the clk mean       1.055 to 1.064       0.69 to 3.32     pass
    SRAM clock-pin slew, largest             0.098                at most 0.20     pass
    Register and gate clock-pin slew, largest 0.198                at most 0.20     pass
        at u_run_control.u_gate_drain.u_cell/CLK
    (fast corner)
    Table clock lead over the clk mean       0.452 to 0.456       0.33 to 2.58     pass
    Register and gate clock-pin slew, largest 0.076                at most 0.20     pass

The table lead range was derived first from trial 7's table margins (0.69
to 3.32 ns slow, 0.33 to 2.58 ns fast, with which trial 8's report above
ran) and then again from trial 8's (sign-off run ``px_p1``, ``make
timing-budget``), as the specification derives the SRAM range; the
derivative holds the second, 0.67 to 2.82 ns slow and 0.34 to 2.57 ns fast:

.. list-table::
   :header-rows: 1

   * - Path group (func), trial 8
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Table read data to registers
     - +0.782
     - +5.734
     - +5.701
     - +2.013
   * - Registers to table inputs
     - +1.680
     - +0.423
     - +5.927
     - +0.124

Trial 7's margins were +0.678, +5.675, +5.651 and +2.027 ns for the read
data, and +2.039, +0.519, +6.077 and +0.126 ns for the inputs.

Density by zone
---------------

Trial 8's final layout (``make zone-report-px1024 ZONE_STAGE=6_final``):

::

    zone                             box (um)  cells um2   free um2  density   lanes um2
    channel A1             834-1520  x  251-388       54173      90690    59.7%           0
    channel A2             834-1520  x 1181-1322      54717      93281    58.7%         308
    channel B1            1611-2297  x  251-388       52971      90747    58.4%           0
    channel B2            1611-2297  x 1181-1322      53218      93340    57.0%           0
    middle band            834-2297  x  648-921      171196     392651    43.6%       64273
    column gap, south     1540-1591  x   11-648         216      32787     0.7%           0
    column gap, north     1540-1591  x  921-1582        613      33958     1.8%          62
    north strip            814-2297  x 1582-1773      26060     244309    10.7%       21294
    lane zone               10-794   x  368-1413     324110     815467    39.7%      149093

Trial 7's lane zone held 142,055 um² of the lanes' cells at 38.5%, the north
strip 29,099 um², the column gap north 1,530 um².

Sign-off
--------

``make signoff-px1024 SIGNOFF_FLAGS=--record`` on commit ``96bfabb`` built the
views, ran the project's own checks (every one passing, every failing
demonstration failing as it must) and ended in **SIGNOFF PASS** for
``nemours_rbn_1024``, 30 checks, recording its row of ``runs/signoff.csv``:

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 168 s
    PASS  power        3 of 3 items passed, 543 s
    PASS  ir           2 of 2 items passed, 1321 s
    PASS  lvs          11 of 11 items passed, 1490 s
    PASS  drc          3 of 3 items passed, 1600 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=4.1158e+06 ... power_mw=23.895 period_ns=8.695 setup_slack_ns=0.46755 hold_slack_ns=0.060637
    SIGNOFF PASS nemours_rbn_1024: 30 passed; not applicable: frozen, levels, faults, record

The whole list is in ``028-signoff-px1024.txt``, and the power breakdown by
group and unit in ``028-power-px1024.txt``. The static drop was 0.564 mV
(0.047%) on VDD. DRC with the kit's extra rules (``make drc-full-deck
DRC_CONFIG=signoff/nemours_rbn_1024.toml``), run on the trial folder's GDS,
which has the same shapes, ran 862 rules in 3,714 s and marked nothing.

Not done
--------

Only the base's arrangement with the taller tables was tried. One power
attempt was made, and it met the goal by 5 uW. The final layout of trial 8
was built twice, in the trial's folder and in the derivative's own, and
gave the same final DEF and netlist; the GDS files differ only in their
structures' date stamps.
