011 Timing budget of the signed-off layout
==========================================

The specification's timing budget was planned before any layout, and its
port rows were left to be measured. No layout was made in this run. The
routed layout of run 010 was timed again, path group by path group, on the
DEF, the extracted wires and the report of sign-off run ``full2``:

::

    make -j3 timing-budget SIGNOFF_RUN=build/signoff/full2

Each mode (``func``, ``shift``) and corner (slow, fast) is timed in its own
OpenROAD session, which reads the constraints as sign-off does and stops
unless its worst setup and hold slacks come within 5 ps of sign-off's. All
four came out equal to the picosecond:

::

    Worst setup slack +0.634 ns, sign-off +0.634 ns
    Worst hold slack +0.175 ns, sign-off +0.175 ns

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), this run and sign-off
     - Hold (ns), this run and sign-off
   * - ``func``, slow
     - +0.634, +0.634
     - +0.175, +0.175
   * - ``func``, fast
     - +2.939, +2.939
     - +0.070, +0.070
   * - ``shift``, slow
     - +22.712, +22.712
     - +0.175, +0.175
   * - ``shift``, fast
     - +26.956, +26.956
     - +0.070, +0.070

``make test-timing-budget`` reads the slow corner with the fast corner's
wires, and the session stops as it must:

::

    Worst setup slack +0.752 ns, sign-off +0.634 ns
    FAIL worst setup slack differs from sign-off's by 0.118 ns

Path groups
-----------

The worst slack of each group, in ns. The accumulate loop ends at each bank's
result register and saturation flag. The stall loop runs from both lanes' bin
registers and the priority register to the enables of the 27 clock gates
that the stall holds in each lane and to the table's read enables. ``clk``
and ``ctrl_clk`` are one clock in ``shift``.

.. list-table::
   :header-rows: 1

   * - Group
     - ``func`` setup, slow
     - ``func`` hold, slow
     - ``func`` hold, fast
     - ``shift`` setup, slow
     - ``shift`` hold, fast
   * - Accumulate loop A1, A2, A3, A4
     - +1.846, +1.176, +1.768, +1.593
     - +0.675, +0.673, +0.663, +0.657
     - +0.245, +0.235, +0.227, +0.234
     - +32.481 or more
     - +0.227 or more
   * - Accumulate loop B1, B2, B3, B4
     - +1.302, +1.278, +1.204, +0.641
     - +0.672, +0.758, +0.780, +0.624
     - +0.233, +0.278, +0.270, +0.225
     - +31.946 or more
     - +0.225 or more
   * - Stall loop, lane 0 and lane 1
     - +2.962, +3.301
     - +2.478, +1.898
     - +0.845, +0.668
     - +34.267, +34.606
     - +0.845, +0.668
   * - Table read data to registers
     - +1.006
     - +5.577
     - +1.975
     - +32.311
     - +1.975
   * - Bank read data to registers
     - +0.995
     - +5.646
     - +1.991
     - +32.300
     - +1.991
   * - Registers to table inputs
     - +3.122
     - +0.249
     - +0.070
     - +34.427
     - +0.070
   * - Registers to bank inputs
     - +3.843
     - +0.175
     - +0.070
     - +35.148
     - +0.070
   * - ``clk`` to ``ctrl_clk``
     - +2.401
     - +0.339
     - +0.110
     -
     -
   * - ``ctrl_clk`` to ``clk``
     - +4.686
     - +0.575
     - +0.186
     -
     -
   * - Event lane inputs, outputs
     - +0.634, +3.764
     - +0.353, +0.848
     - +0.095, +0.295
     - +25.439, +28.570
     - +0.095, +0.295
   * - Readout input, outputs
     - +1.138, +2.214
     - +0.415, +0.632
     - +0.138, +0.217
     - +26.743, +27.819
     - +0.138, +0.217
   * - AXI4-Lite inputs, outputs and ``irq``
     - +4.712, +7.092
     - +0.903, +1.008
     - +0.310, +0.345
     - +24.981, +27.492
     - +0.245, +0.349
   * - Test inputs, phase and scan outputs
     - +1.972, +1.972
     - +0.467, +0.547
     - +0.194, +0.184
     - +27.624, +27.625
     - +0.194, +0.184
   * - Reset inputs
     - +0.905
     - no hold check
     - no hold check
     - +22.712
     - +0.216
   * - Scan chains
     - +1.972
     - +0.295
     - +0.084
     - +27.624
     - +0.084
   * - Reset release
     - +2.270
     - +0.698
     - +0.244
     - +22.712
     - +0.378

The result registers lie 156 to 644 um from the ``B_DIN`` pin of their bit
(A4 156, B4 185, B1 314, A2 320, A1 389, B3 586, A3 591, B2 644 um), 98 to
294 um on average. The farthest register held by the stall is
``u_lane0.u_entry.data_out[2]``, 1,918 um from the priority register, and
1,600 um in lane 1.

Ten worst setup endpoints
-------------------------

At the slow corner in ``func``. The limit is the macro's clock to output
where an SRAM launches, clock skew where the launch clock is over 0.3 ns
later than the capture clock, wire where nets and buffers take over a
quarter of the data path, and logic depth otherwise. No SRAM path and no
skew-limited path is among the ten.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start and end
     - Cells, of them buffers
     - Limit
   * - +0.634
     - ``evt0_valid`` to ``u_counters.accepted0_count[29]``
     - 22, 3
     - logic depth, the counter's increment after the port's 3.5 ns
   * - +0.641
     - ``u_bank7.forward_result`` to ``u_bank7.saturated``
     - 35, 11
     - wire, 2.09 ns in buffers on 1,390 um
   * - +0.714
     - ``evt0_valid`` to ``accepted0_count[31]``
     - 21, 3
     - logic depth
   * - +0.732
     - ``u_lane0.u_products.u_first.data_out[34]`` to ``u_second.data_out[32]``
     - 37, 2
     - logic depth, the product
   * - +0.734
     - ``evt0_valid`` to ``accepted0_count[26]``
     - 20, 3
     - logic depth
   * - +0.744
     - ``evt0_valid`` to ``accepted0_count[30]``
     - 22, 4
     - logic depth
   * - +0.754
     - ``evt0_valid`` to ``accepted0_count[28]``
     - 21, 3
     - logic depth
   * - +0.769
     - ``evt1_valid`` to ``accepted1_count[30]``
     - 21, 3
     - logic depth
   * - +0.776
     - ``evt0_valid`` to ``accepted0_count[25]``
     - 20, 3
     - logic depth
   * - +0.786
     - ``u_lane0.u_binning.u_offset.data_out[24]`` to
       ``u_output.rejected_out``
     - 40, 5
     - logic depth, the range check

In the B4 loop four drive-1 buffers fan the forward select out to the 32 bits
(1.06 ns) before a carry chain of about 25 cells:

::

     6    0.046    0.300    0.324    3.211 ^ fanout12042/X (sg13g2_buf_1)
     8    0.048    0.309    0.414    3.625 ^ rebuffer9297/X (sg13g2_buf_1)
     1    0.003    0.122    0.206    3.831 v _34551_/Y (sg13g2_a22oi_1)

SRAM clock lead and clock figures
---------------------------------

The same sessions measured the lead of every SRAM clock pin over the ``clk``
register mean and bounded it by the slacks of the paths through that pin's
port. The slow corner allows 0.288 to 3.716 ns and the fast one 0.136 to
2.285 ns. The least lead is set by SRAM input hold (``B_DIN`` of bank A1,
+0.182 ns, at the slow corner), the most by the setup of table T0's read
enable at the slow corner and the hold of its read data at the fast one. The
read data setup sets no bound, since the worst read path keeps +0.995 ns.
The ``ctrl_clk`` registers are bounded the same way by the crossings between
the clocks:

::

    SRAM clock lead at slow_1p08V_125C in func: measured 0.415 to 0.462 ns, allowed 0.288 to 3.716 ns
    ctrl_clk registers from the clk mean at slow_1p08V_125C: measured +0.009 ns, allowed -0.596 to +0.333 ns
    SRAM clock lead at fast_1p32V_m40C in func: measured 0.191 to 0.208 ns, allowed 0.136 to 2.285 ns
    ctrl_clk registers from the clk mean at fast_1p32V_m40C: measured +0.004 ns, allowed -0.192 to +0.109 ns

The specification now gives these ranges, rounded inwards, in place of the
0.5 ns lead, with their derivation (Clock tree). The clock report checks
them at the slow and fast corners, beside the 0.2 ns SRAM clock slew at the
slow corner and the count of 18 SRAM clock pins, and now reports the typical
corner too. ``make clock-report`` on the final layout passed at all three
corners. It reads the flow's own extraction of the views, not sign-off's, so
its leads lie up to 5 ps from the sessions' above:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion delay, min, mean, max
     - 1.905, 2.006, 2.108
     - 1.198, 1.263, 1.327
     - 0.778, 0.828, 0.876
   * - ``clk`` register skew
     - 0.203
     - 0.129
     - 0.098
   * - ``ctrl_clk`` registers from the ``clk`` mean
     - +0.009 (limit -0.59 to +0.33)
     - +0.007
     - +0.004 (limit -0.19 to +0.10)
   * - SRAM clock lead
     - 0.419 to 0.467 (limit 0.29 to 3.71)
     - 0.280 to 0.310
     - 0.193 to 0.211 (limit 0.14 to 2.28)
   * - Largest SRAM clock slew
     - 0.080 (limit 0.20)
     - 0.050
     - 0.033

``make test-clock-report`` tightens the slew limit to 0.05 ns, and the
report fails as it must:

::

    SRAM clock-pin slew, largest             0.080                at most 0.05     FAIL
    FAIL SRAM clock-pin slew, largest

.. list-table::
   :header-rows: 1

   * - Specification
     - Before
     - After
   * - SRAM clock lead
     - about 0.5 ns at the slow corner
     - 0.29 to 3.71 ns slow, 0.14 to 2.28 ns fast; measured 0.415 to 0.462
       and 0.191 to 0.208
   * - ``ctrl_clk`` against ``clk``
     - balanced
     - -0.59 to +0.33 ns slow, -0.19 to +0.10 ns fast; measured +0.009 and
       +0.004
   * - Port rows of the timing budget
     - to be measured
     - +0.634 event, +1.138 readout, +4.712 AXI, the inputs in each case
   * - Accumulate loop
     - 3.2 ns of margin planned
     - +0.641 ns in B4

Not checked
-----------

The typical corner was not timed by path group (sign-off gives +2.200 ns
setup and +0.120 ns hold in ``func``). The lead and offset ranges are linear
in the slacks of this layout. They assume that only the SRAM branch or the
``ctrl_clk`` leaves move and that the reconvergence credit stays as it is,
and no layout with another lead was timed to confirm them. The limit column
of the ten worst endpoints comes from fixed thresholds. The 124 MHz that the
specification quotes for a faster grade is arithmetic on these slacks, not a
timing run. ``make clock-report`` and ``make test-clock-report`` were run
with ``make -o`` on the three view SPEFs, because the checkout is newer than
the layout build and make would otherwise start the layout flow again. The
build now follows the content of its inputs (record Stages keyed on
content), so a checkout no longer calls for this. The default
``SIGNOFF_RUN`` folder, ``build/signoff/nemours_rbn``, holds no report yet,
so ``make timing-budget`` was run on ``full2`` only. The ECO's layout was not
timed.
