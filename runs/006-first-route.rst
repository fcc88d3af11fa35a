006 First routed layout
=======================

The flow ran from the netlist to GDS in about 7 minutes on 8 threads. Its
first global route ran with the platform's reserve of 0.05 on every layer,
because the hook that sets the reserve was not yet named in the settings. A
second run from the same tree used the reserve of run 003. Both routed clean
in about 20 s of detailed routing, so the flow keeps the larger reserve,
which leaves the tightest gcell at 107% of what the router can fill.

.. list-table::
   :header-rows: 1

   * - Routing reserve
     - Platform, 0.05
     - 0.8, 0.3, 0.4, 0.05, 0.1
   * - Global route overflow after repair
     - 0
     - 88
   * - Tightest gcell
     - 120%
     - 107%
   * - Detailed route time
     - 20 s
     - 17 s
   * - Router violations
     - 0
     - 0
   * - Antenna violations after repair
     - 0
     - 0

The sign-off timing check passed every slack item on this layout, and its
electrical check failed on one port:

::

    PASS  slack        42 of 42 items passed
    figures: period_ns=8.695 setup_slack_ns=1.034 hold_slack_ns=0.022341
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: evt0_valid

Timing-driven placement had taken the port buffer of ``evt0_valid`` out
again. The fill of this run also still took the platform's list, decap cells
included, which break the kit's rule M1.b. Runs 007 and 008 mend both.
