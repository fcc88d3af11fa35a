024 Layout of the lower-power revision
======================================

The revision's RTL is the ECO's with ``lp/power.patch``: clock gates on the
control registers and a unit gate on each lane and bank (specification,
Power at 115 MHz). Before any layout, its per-cycle traces equalled the
ECO's on both stimuli, the model comparison gave 0 mismatches, and all 12
testbench runs passed, with 30 of 30 mutants and 18 of 20 control mutants
caught and coverage of 98.9% of lines and 97.2% of branches. It was laid out
with the base's flow, the base's synthesized area for the outline, the
base's pin places and the tree settings of run 023:

::

    make lp-final

Attempt 1: root buffer of drive 8, load ratio 1.2
-------------------------------------------------

After the tree the SRAM branch needed five delay buffers, because the second
gate in series put the register mean later (2.421 ns at the slow corner,
against 2.083 ns for the ECO's RTL in run 023):

::

    Clock gates: 145 moved to the middle of their loads, 10 of them unit gates
    SRAM clock: 5 delay buffers, pins at 1.944 ns against a register mean of 2.421 ns (-0.477)
    worst slack max 0.917

Sign-off's power, clocks, slack and electrical checks on the routed layout
(``--only``) passed with 22.241 mW, setup +0.861 ns and hold +0.074 ns:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ECO revision, release 1.1
     - Attempt 1
   * - registers
     - 13.853
     - 11.010
   * - clock network
     - 7.418
     - 4.520
   * - SRAMs
     - 3.384
     - 3.379
   * - logic
     - 3.449
     - 3.320
   * - total
     - 28.116
     - 22.241

The control units' flops went from 3.17 mW to 0.63 mW (run control
0.962 to 0.076, counters 0.933 to 0.038, readout 0.692 to 0.435, register
file 0.579 to 0.085), and the clock cells on every edge from 247 (2.85 mW)
to 71 (0.99 mW). The readout's flops are still clocked on 38% of edges,
which is its busy share of the workload.

Three faults were found on the way to sign-off, each by a check of the
project's own:

- The view check failed on the AXI inputs, with the model 0.6 to 1.1 ns
  more pessimistic than the block for hold. The hold multiplier of the
  register file gates' two-cycle paths had counted periods of the launching
  ``ctrl_clk`` and put the hold check at -8.695 ns; it now counts ``clk``
  periods (``-end``), and the check sits at the launch edge with 1.065 ns
  of slack at the typical corner.
- The view check itself took the first path group's worst path for each
  port. With the register file gates an AXI input reaches a gate's enable
  (group ``clk``) and registers (group ``ctrl_clk``), and the first was the
  gate. The check now takes the largest figure over every group, as the
  model's arc does, and passed (0 of 460 figures out of tolerance at each
  corner).
- The clock report failed the new limit of 0.2 ns on every register and
  gate clock pin at the slow corner: the lanes' unit gates reached 0.273 ns,
  at the end of a long branch. A comparison on the revision's placement with
  every clock net at full rate gave:

  .. list-table::
     :header-rows: 1

     * - Settings
       - Clock power, estimate (mW)
       - Worst clock-pin slew, estimate (ns)
     * - load ratio 1.2
       - 7.63
       - 0.367, ``u_lane1.u_unit_gate``
     * - load ratio 1.2, sinks at most 0.2 ns
       - 7.77
       - 0.187
     * - load ratio 1.0, sinks at most 0.2 ns
       - 7.54
       - 0.170
     * - no load ratio, no bound
       - 8.43
       - 0.254, ``u_lane0.u_unit_gate``

Attempts 2 to 4: a bound on the sink slew
-----------------------------------------

Each of these was judged by the clock report after routing, and each failed
it on one pin, so none was signed off or measured for power:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree settings
     - Largest register or gate clock-pin slew, slow corner
   * - 2
     - load ratio 1.0, sinks at most 0.2 ns
     - 0.211 ns at ``u_bank0.u_unit_gate``, a clock input
   * - 3
     - load ratio 1.0, sinks at most 0.16 ns
     - 0.522 ns at ``u_bank7.u_gate_delayed2``: the builder gave the bank's
       unit gate, a drive-1 cell, no buffer for its seven loads, and it drove
       the six stage gates across the bank
   * - 4
     - as 3, with a ``sg13g2_buf_8`` after each unit gate that still drives
       gates itself (seven of the ten)
     - 0.202 ns at ``u_readout.u_gate_engine``

The routed wires at the slow corner with maximum RC added up to about 60% to
the slew that the builder aimed at, so the bound went to 0.12 ns.

Attempt 5: sinks at most 0.12 ns, the revision
----------------------------------------------

::

    SRAM clock: 5 delay buffers, pins at 1.934 ns against a register mean of 2.492 ns (-0.559)
    worst slack max 0.825

With the tighter bound the builder buffered every unit gate's loads itself,
so no buffer was added after a unit gate. The clock report passed at every
corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - register and gate clock-pin slew, largest (limit 0.2 ns at slow and fast)
     - 0.129
     - 0.084
     - 0.059
   * - ``ctrl_clk`` registers from the ``clk`` mean (limits -0.59 to +0.33, -0.19 to +0.10)
     - +0.002
     - -0.010
     - -0.011
   * - SRAM clock lead (limits 0.29 to 3.71, 0.14 to 2.28)
     - 0.543 to 0.582
     - 0.347 to 0.369
     - 0.223 to 0.234
   * - ``clk`` register insertion delay, min mean max
     - 2.312 2.441 2.547
     - 1.423 1.518 1.587
     - 0.906 0.984 1.033

``make signoff-lp SIGNOFF_FLAGS=--record`` then built the views, ran the
project's own checks (outline against the base, floorplan, TopMetal2, scan
shift through 8 chains, four-state outputs after reset, equivalence of the
final netlist with the revision's RTL, the revision's RTL against the ECO's
with gates read as enables, the register file gate proof, traces and model
comparison) and ended in **SIGNOFF PASS** with 30 checks, recording its
figures in ``runs/signoff.csv``:

::

    figures: ... power_mw=22.829 period_ns=8.695 setup_slack_ns=0.73593 hold_slack_ns=0.057676 ...
    SIGNOFF PASS nemours_rbn_lp: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ECO revision, release 1.1
     - Attempt 1
     - Attempt 5, signed off
   * - registers
     - 13.853
     - 11.010
     - 11.055
   * - clock network
     - 7.418
     - 4.520
     - 5.070
   * - SRAMs
     - 3.384
     - 3.379
     - 3.378
   * - logic
     - 3.449
     - 3.320
     - 3.313
   * - total
     - 28.116
     - 22.241
     - 22.829

The whole breakdown of the signed-off layout is in ``024-power-lp.txt``.
The tighter slew bound cost 0.55 mW of clock power against attempt 1
(1,725 clock buffers in place of 1,526), and the revision stays 1.07 mW
below the goal of 23.9 mW. Setup is +0.736 ns at the slow corner with OCV
and hold +0.058 ns at the fast corner; shift setup is +24.07 ns. The worst
setup path runs from a run constant (``u_run_control.q_scale[4]``) to the
binning's range test in lane 0, where the ECO revision's ran from
``evt0_valid`` to the accepted counter's upper bits (+0.634 ns), which the
counter's split now shortens. The timing budget lists the new enables:

::

    Path group (func, slow_1p08V_125C)    Setup     Hold  Note
    Accumulate loop B4               +1.306   +0.744  u_bank7, B_DIN to result 534 um, mean 149 um
    Stall loop lane 0                +2.707   +2.105  27 gates, farthest held register 1383 um from the priority register
    Unit gate enables                +1.406   +1.369  10 gates, lanes and banks
    Unit gate enables from ports     +1.406   +2.183  push from the event ports
    Control register enables         +1.691   +0.793  16 gates
    Register file enables            +6.141   +1.100  3 gates, two clk periods
    Event lane inputs                +1.406   +0.325
    AXI4-Lite inputs                 +5.119   +0.741

The push term reaches the lane unit gates with 1.406 ns to spare, and every
accumulate loop keeps +1.306 ns or more.

Not done: item 3 of the budget, downsizing logic on paths with slack after
routing, was not needed and was not tried. DRC with the kit's extra rules on
this GDS passed with 862 rules and no marker (record 025).
