023 Power of the ECO revision, and a clock tree trial
=====================================================

The power goal of the lower-power revision (at most 23.9 mW on the
``workload`` run) needs to know where the ECO revision's 28.12 mW go. The
per-instance power and activity of the release 1.1 run of the ECO revision
(run 022, clean checkout) were broken down by group, unit, cell and clock
tree part:

::

    make power-report POWER_RUN=<release 1.1 build>/signoff/nemours_rbn_eco

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - registers
     - 6,627
     - 13.056
     - 0.797
     - 13.853
   * - clock network
     - 1,841
     - 3.762
     - 3.656
     - 7.418
   * - SRAMs
     - 10
     - 3.359
     - 0.025
     - 3.384
   * - logic
     -
     - 1.094
     - 2.354
     - 3.449
   * - total, with leakage
     -
     - 21.271
     - 6.833
     - 28.116

The sum matches the run's ``power_mw`` to 0.000%; the whole breakdown is in
``023-power-eco.txt``. The control units are
clocked on every edge and load almost never:

::

    unit           flops      mW  uW per flop  % edges clocked  % cycles loaded
    u_readout        219   0.692         3.16             63.8              1.7
    u_run_control    206   0.962         4.67            100.0              0.1
    u_counters       192   0.933         4.86            100.0              0.7
    u_regfile        244   0.579         2.37             50.0              0.4

    part      cells     mW
    trunk       153  1.778
    branches    451  2.064
    leaves     1237  3.577

The breakdown fails on a missing activity file and on a truncated
per-instance table (``make test-power-report``).

Clock tree trial on the ECO's RTL
---------------------------------

Before any RTL change, the ECO's RTL was laid out with the base's pin places
and the tree rooted in ``sg13g2_buf_8`` with a load ratio of 1.2
(``CTS_ROOT_BUFFER``, ``CTS_LOAD_RATIO``), to see what the tree alone gives.
A quick comparison of settings on the base's placement first, with every
clock net at full rate and the slow corner's parasitics estimated from
placement, gave 7.58 mW of clock power for the released settings, 7.16 mW
with the smaller root alone, 6.17 mW with the load ratio too (1,233 buffers,
largest register clock-pin slew 0.175 ns), and more buffers, not fewer, with
smaller leaf drivers forced (2,201 buffers). The chosen settings were then
routed and measured by sign-off's power check (``--only
power,clocks,slack,electrical``) on the ECO's RTL:

.. list-table::
   :header-rows: 1

   * - 
     - ECO revision, release 1.1
     - ECO's RTL, new tree settings
   * - Power (mW)
     - 28.12
     - 26.16
   * - Clock network (mW)
     - 7.42
     - 5.63
   * - Clock buffers
     - 1,725
     - 1,430
   * - Trunk, branches, leaves (mW)
     - 1.78, 2.06, 3.58
     - 1.31, 1.59, 2.74
   * - Setup, hold (ns)
     - +0.634, +0.070
     - +0.584, +0.053

The clocks and electrical checks passed. The tree settings alone give
1.96 mW, which covers item 2 of the budget without the unit gates. Nothing
else of this trial layout was signed off, and it is not a configuration.
