030 Power recovery of the 1024-pixel derivative
===============================================

Release 1.4 signed off the 1024-pixel derivative at 23.895 mW on its
``workload`` run against its goal of 23.9 mW. This record splits the
0.50 mW that it draws over the lower-power revision with the tables' share
taken out, and then lays the derivative out again toward 23.5 mW, with its
function, testbench, slot and macro places held (specification, Power
recovery of the 1024-pixel derivative).

Split of activity and layout
----------------------------

The released layout (record 028, final DEF ``9227c2c1``) was measured on the
lower-power revision's ``workload`` events, whose pixels all lie below 512.
``make power-split-px1024`` writes the derivative's design description with
the ECO's testbench in place of its own (``px1024/split_design_json.py``), so
the bench's 9-bit pixel signals drive the 10-bit ports with
``evtN_pixel[9]`` at 0, and runs sign-off's power check alone on the
released layout (``signoff run ... -D px=build/px1024/split --only power``).
The check is the one that signs off, with its own simulation of the final
netlist, the typical corner and the extracted parasitics. The bench passed,
at 1.8710 events per cycle, the lower-power revision's figure.

::

    power_mw 23.818   (own workload 23.895, lower-power revision 22.829)
    [workload] cycle 7900: run counters: accepted 3911/3737 rejected 0 merged 1 stalled 525 saturated 0
    FIGURE sustained_events_per_cycle 1.8710
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Lower-power revision (record 024)
     - Derivative on the same events
     - Derivative on its own workload (record 028)
   * - Registers
     - 11.055
     - 11.127
     - 11.155
   * - Clock network
     - 5.070
     - 5.306
     - 5.316
   * - SRAMs
     - 3.378
     - 3.927
     - 3.948
   * - Logic
     - 3.313
     - 3.444
     - 3.462
   * - Total
     - 22.829
     - 23.818
     - 23.895

The derivative's own ``workload`` run (its table plan over both halves,
1.889 events per cycle) costs 23.895 - 23.818 = 0.077 mW, which no layout
recovers. On the same events the layout draws 23.818 - 22.829 = 0.989 mW
more than the lower-power revision's. Of that, the SRAMs give 0.549 mW, and
the tables' read power of record 028 was 0.563 mW, so the layout's own share
against the lower-power revision with the tables is 23.818 - 23.392 =
0.426 mW: clock network +0.236, logic +0.131 and registers +0.072 mW
(this includes the eight flops that the tenth pixel bit adds). By unit,
lane 0 gives +0.20 mW of clock and +0.10 mW of flops and logic, and lane 1
about -0.02 mW.

The 23.5 mW target asks for 0.395 mW, which is 93% of the layout's share.
It can be reached by layout alone only if almost all of the layout's share
comes back.

Cause of lane 0's share
-----------------------

The zone report now lists the lanes' cells by unit in each zone
(``make zone-report-px1024 ZONE_STAGE=6_final``, and ``make zone-report-lp``
for the lower-power revision). Of the 64,273 um² of the lanes' cells in the
middle band, 55,255 um² are the two lanes' square roots, and the whole rise
over the lower-power revision is lane 0's square root:

::

    zone                 lane unit                 cells um2    (lower-power revision)
    middle band          u_lane1.u_sqrt                32265    28758
    middle band          u_lane0.u_sqrt                22990        0
    middle band          u_lane1.u_binning              5048     4540
    middle band          u_lane0.u_binning              2947     2858
    lane zone            u_lane0.u_sqrt                 4574    26967

Lane 0's square root (708 registers and about 1,900 logic cells) moved from
(762, 1416) in the lower-power revision to (1293, 978) um, 800 um east of its
divider at (496, 1287) and 500 um from its energy stage at (796, 1060). Its
nets to the rest of the lane are few (its input from the divider and its
output to the energy stage), and the lane zone between the taller tables is
295 um shorter than the lower-power revision's, so the placer moved the
whole unit into free rows at little cost in wire. Lane 0's gated clocks then
span both places, which is where the branches of the tree grew (603 against
562 cells, 1.975 against 1.768 mW), and its data nets cross the gap.

Attempts
--------

Each attempt ran in a folder of its own from the released derivative's
synthesis, with the released settings but for the change named, and was
judged at placement and global route (wire length, the zone report by unit,
overflow) and then by sign-off's power, slack, clocks and electrical checks
on the routed layout (``signoff run ... -D results=<trial folder> --only
power,slack,clocks,electrical``). Both attempts also built one SRAM clock
branch for banks and tables (``SRAM_CLOCK_LEAD`` 0.9 ns, ``TABLE_CLOCK_LEAD``
left empty) in place of the tables' own branch at 1.0 ns and the banks' at
0.5 ns. The tables need at least 0.67 ns of lead at the slow corner, and
0.9 ns lies inside the banks' released range (0.29 to 3.71 ns), so one branch
serves both and the two delay chains (13 buffers of drive 4, 0.119 mW with
their roots in record 028) are no longer needed.

Attempt 1 held lane 0's square root in a placement region (``UNIT_REGION``)
with the logic cells that drive nothing but its registers (2,650 cells, 603
of them registers). Its first
box was the whole lane zone, and global placement ended at 2.78 million um
of wire against 2.04 million: the placer keeps every other cell out of a
region, so the rest of both lanes was pushed east of the lane zone. The run
was stopped at placement. The second box was sized for the unit alone
(564 to 814 by 930 to 1,412 um, 56,524 um² of cells, 47% of the box), where
the released layout had lane 0's energy stage and the event counters. Lane 0's
square root came back between its divider and its energy stage, but the
counters moved south into lane 1's rows and pushed lane 1's divider, products
and square root east into the middle band (10,242, 5,879 and 37,934 um² of
them there). Lane 0's clock fell by 0.15 mW and lane 1's rose by 0.18 mW.
The region was taken out of the flow again.

Attempt 2 raised the placement's target density from 0.70 to 0.80
(``PLACE_DENSITY``). Trial 8 of record 028 had shown that a higher target
keeps more of the lanes between the tables (0.60 to 0.70 saved 0.63 mW),
and the lane zone was still only 39.7% full. Lane 0's cells left the north
strip altogether (21,294 um² there before), the lanes' cells in the lane
zone rose to 170,042 um² (42.3% dense), the global route's wire fell by 6%
and its overflow against the adjusted capacity to 7 edges by 7 tracks. The
tree came out shallower: the registers sit 2.06 ns behind the clock pin at
the slow corner against 2.48 ns, and the SRAM branch needed no delay buffer
at all, its natural arrival leading the registers by 0.76 ns. The
two gate buffers moved from the lanes' unit gates to two of the arbiter's
dispatch gates. Both lanes' square roots stay in the middle band, as lane 1's
does in the lower-power revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 028 (released)
     - Attempt 1
     - Attempt 2
   * - Global placement wire (million um)
     - 2.04
     - 2.12
     - 2.01
   * - Global route wire (million um)
     - 3.42
     - 3.47
     - 3.21
   * - Global route edges over the adjusted capacity
     - 51 by 71 tracks
     - 193 by 233 tracks
     - 7 by 7 tracks
   * - Lanes' cells in the lane zone, middle band, north strip (um²)
     - 149,093, 64,273, 21,294
     - 156,378, 66,340, 13,058
     - 170,042, 66,322, 0
   * - Register mean behind the clock pin, slow (ns)
     - 2.48
     - 2.52
     - 2.06
   * - SRAM branch delay buffers, gate buffers
     - 6 and 7, 2
     - 1, 5
     - 0, 2
   * - Setup, hold (sign-off, ns)
     - +0.468, +0.061
     - +0.490, +0.079
     - +0.672, +0.068
   * - Power (mW)
     - 23.895
     - 23.881
     - 23.371
   * - Registers, clock network, SRAMs, logic (mW)
     - 11.155, 5.316, 3.948, 3.462
     - 11.214, 5.301, 3.948, 3.405
     - 11.116, 4.972, 3.946, 3.323
   * - Clock switching (mW)
     - 2.842
     - 2.752
     - 2.562
   * - Lane 0 clock, lane 1 clock, shared clock (mW)
     - 1.874, 1.380, 0.711
     - 1.722, 1.564, 0.788
     - 1.537, 1.414, 0.758

Attempt 2 went into the derivative's settings (``PLACE_DENSITY=0.80``,
``SRAM_CLOCK_LEAD=0.9``, ``TABLE_CLOCK_LEAD`` removed), and its layout was
built again in the derivative's own folder from the same inputs, with the
same clock tree log and global route. The attempt's own folder was later
overwritten by a clock report run without the attempt's settings, which
rebuilt that folder with attempt 1's settings from placement on, so the
attempt's power and slack figures above are from its own sign-off run
(``px_a2``) and every later figure is from the rebuilt layout, which gave
the same power, 23.371 mW.

Table lead range
----------------

The derivative's clock report first ran with release 1.4's table range and
failed at the fast corner, where the shared branch leads the tables by
0.323 ns against a least lead of 0.34 ns. That least lead had been set by
the input hold of release 1.4's layout. The range was derived again from
the new layout as the specification derives it, from a sign-off slack run
(``signoff run ... --only slack``) and ``make timing-budget`` on it, and
the signed-off run's timing budget gives the same table rows:

::

    u_lane0.u_table.u_macro/A_CLK       0.796  0.054   +1.020   +6.030   +2.407   +0.438  0.379..3.330
    u_lane1.u_table.u_macro/A_CLK       0.797  0.055   +1.010   +6.048   +2.399   +0.276  0.534..3.322
    (fast corner)
    u_lane0.u_table.u_macro/A_CLK       0.320  0.023   +5.718   +2.169   +6.236   +0.120  0.206..2.603
    u_lane1.u_table.u_macro/A_CLK       0.320  0.024   +5.715   +2.172   +6.220   +0.068  0.256..2.607

Rounded inwards, the tables' range is 0.54 to 3.32 ns at the slow corner and
0.26 to 2.60 ns at the fast one (``CLOCK_TABLE_LEAD_SLOW`` and
``CLOCK_TABLE_LEAD_FAST``). The clock report then passed, and failed on a
range from 1.30 ns as it must (``make test-clock-report-px1024``):

::

    SRAM clock lead over the clk mean        0.777 to 0.803       0.29 to 3.71     pass
    Table clock lead over the clk mean       0.806 to 0.807       0.54 to 3.32     pass
    SRAM clock-pin slew, largest             0.079                at most 0.20     pass
    Register and gate clock-pin slew, largest 0.149                at most 0.20     pass
        at u_arbiter.gen_dispatch[4].u_gate.u_cell/CLK
    (fast corner)
    ctrl_clk registers from the clk mean     +0.004               -0.19 to +0.10   pass
    Table clock lead over the clk mean       0.323 to 0.323       0.26 to 2.60     pass
    Register and gate clock-pin slew, largest 0.065                at most 0.20     pass

Sign-off
--------

``make signoff-px1024 SIGNOFF_FLAGS=--record`` ran the views and the
project's own checks (outline with its five failing demonstrations, clock
report, TopMetal2, floorplan, unknown outputs, equivalence, scan shift,
trace and model comparisons, the bench's own tests), every one passing.
Its sign-off run stopped at ``rebuilt``, because the committed views were
release 1.4's. The new LEF and Liberty views were copied into
``views/px1024/``, and ``signoff run signoff/nemours_rbn_1024.toml
--record`` ended in **SIGNOFF PASS**, 30 checks, recording its row of
``runs/signoff.csv`` (``030-signoff-px1024.txt`` has the verdict lines):

::

    PASS  power        3 of 3 items passed, 353 s
    PASS  ir           2 of 2 items passed, 1020 s
    PASS  lvs          11 of 11 items passed, 1232 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=23.371 period_ns=8.695 setup_slack_ns=0.67172 hold_slack_ns=0.06772
    SIGNOFF PASS nemours_rbn_1024: 30 passed; not applicable: frozen, levels, faults, record

The static drop is 0.305 mV (0.025%), the worst port path the readout input
at +0.893 ns, scan shift +23.369 ns, the stall loop +2.399 ns with its
farthest held register 1,316 um from the priority register. The power
breakdown by group and unit is in ``030-power-px1024.txt``. On the lower-power
revision's events (``make power-split-px1024``) the new layout draws
23.294 mW, 0.098 mW below the lower-power revision's layout with the
tables' read power added.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Run 028 (release 1.4)
     - Run 030
     - Lower-power revision
   * - Lane 0: flops, clock, logic
     - 4.509, 1.874, 1.378
     - 4.477, 1.537, 1.286
     - 4.456, 1.671, 1.306
   * - Lane 1: flops, clock, logic
     - 4.267, 1.380, 1.244
     - 4.271, 1.414, 1.245
     - 4.266, 1.414, 1.219
   * - Arbiter: flops, clock, logic
     - 0.314, 0.218, 0.315
     - 0.311, 0.204, 0.312
     - 0.312, 0.152, 0.282
   * - Banks, eight: clock
     - 0.724
     - 0.721
     - 0.579
   * - Shared clock buffers
     - 0.711
     - 0.758
     - 0.861

Against the review's pools: the clock network is 0.098 mW under the
lower-power revision's (pool +0.25 mW), lane 0's flops and logic +0.001 mW
(pool +0.13 mW) and the other units' flops and logic +0.070 mW (pool
+0.13 mW).

Not done
--------

Two attempts were made, not three, since the second met the target. The DRC
with the kit's extra rules was not run on this layout here; it runs on the
release call's GDS (record 031). Both lanes' square roots stay in the middle
band. The region of attempt 1 is in the history (commits ``8c222e1`` and
``6506948``) and not in the flow.
