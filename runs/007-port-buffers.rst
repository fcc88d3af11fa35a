007 Port buffers
================

After the tree, ``flow/post_cts.tcl`` now puts a buffer between every port
and any logic that it meets, and keeps those buffers from later removal. It
added three, on ``evt0_valid``, ``evt1_valid`` and ``test_mode``. The
electrical check then passed, and the slack check failed hold by 12 ps at
one table SRAM's data pins at the fast corner:

::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        40 of 42 items passed
        fail hold/func/fast_1p32V_m40C: -0.011859 ns (at least 0),
             u_run_control.table_wdata[38]$_DFFE_PP_/Q to u_lane1.u_table.u_macro/A_DIN[38];
             2 of 13782 endpoints miss
    PASS  clocks       13 of 13 items passed

The flow had repaired hold to 0.1 ns on estimated wires. On extracted wires
at the fast corner, with the capacitance at 0.88 of nominal, the table's
clock arrives 0.12 ns before the launching register and its hold time is
0.39 ns, which leaves 12 ps too little.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 006
     - Run 007
   * - Ports without buffer
     - 1
     - 0
   * - Worst hold, fast corner
     - +0.022 ns
     - -0.012 ns
   * - Setup at the slow corner (flow)
     - +1.07 ns
     - +0.73 ns
