008 Hold repair on the routed layout
====================================

Two fixes for the hold miss of run 007 were tried from the same tree and
global route, and judged by the sign-off slack check alone.

.. list-table::
   :header-rows: 1

   * - Fix
     - Hold buffers added
     - Sign-off hold, fast
     - Sign-off setup, slow
   * - Hold margin 0.15 ns before routing
     - 2,006 after the tree, 539 at global route
     - +0.013 ns
     - +0.622 ns
   * - Repair after routing on extracted wires, margin 0.05 ns
     - 1
     - +0.040 ns
     - +0.634 ns

A larger margin on estimated wires quadrupled the hold buffers and still
missed the SRAM pins by the most, so ``flow/post_route.tcl`` repairs after
detailed routing instead, on the kit's nominal extraction rules, with a
margin of 0.08 ns for the fast corner's lighter wires. The fill now takes
plain fill cells only. Full run:

::

    [INFO RCX-0911] Round 1 kept: setup slack 0.743, total 0.000, hold slack 0.080
    [INFO RCX-0911] Round 2 kept: setup slack 0.743, total 0.000, hold slack 0.082
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=8.695 setup_slack_ns=0.63442 hold_slack_ns=0.06958

.. list-table::
   :header-rows: 1

   * - Final layout
     - Figure
   * - Setup, functional, slow / typical / fast
     - +0.634 / +2.200 / +2.939 ns
   * - Hold, functional, fast / typical / slow
     - +0.070 / +0.120 / +0.175 ns
   * - Hold, shift, fast
     - +0.070 ns
   * - Router violations, antenna violations
     - 0 (11 by OpenROAD's checker, run 009), 0
   * - Shapes on TopMetal2
     - none (``make check-topmetal2``)
   * - Cell area without fill, and with macros
     - 0.755 mm², 2.260 mm² (56% of the core)
   * - Clock skew, slow / fast, extracted
     - 0.205 / 0.082 ns
   * - SRAM clock pins from the register mean, slow / fast
     - -0.45 to -0.41 / -0.20 to -0.18 ns
   * - Largest SRAM clock slew, slow
     - 0.079 ns

Not run on this layout: the sign-off DRC and LVS decks, power and IR drop,
equivalence of the routed netlist and gate-level simulation. The SRAM branch
lands 0.05 to 0.09 ns short of its 0.5 ns lead once routed, since the lead
is set on estimated wires in steps of one buffer.
