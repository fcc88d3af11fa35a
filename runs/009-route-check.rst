009 Routing checked by the sign-off checker
===========================================

The router reported no violation, but OpenROAD's checker, which the
sign-off routing check runs, marked shapes on the routed layout of run 008.
Six strips of the die, checked side by side, gave 11 markers:

::

    Marker Metal Spacing on Metal1 at 306.2000 397.8200, nets u_lane1.u_event_input.u_input_register.data_out\[19\]
    Marker Min Width on Metal2 at 556.1000 1306.2450, nets _15825_
    Strip 0 of 6: 3 markers ... Strip 5 of 6: 1 markers

The layout without the repair after routing gave the same 11, so the router
makes them, not that repair. The router's own ``drt::check_drc`` finds none. Eight
are notches of 0.08 to 0.09 um between two shapes of one net at a pin, and
three are Metal2 jogs 0.195 um long against a width of 0.2 um. Routing the
notched nets again with other seeds drew the same notches five rounds in a
row.

A new step between routing and the final layout (``make route-check``) has
OpenROAD check the routed DEF in strips, fills each notch with metal of its
own net, routes the nets of other markers again, and repeats until the
checker is clean, for five rounds at most. On this layout it took two
rounds and about two minutes of checking each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Markers of OpenROAD's checker, whole die
     - 11
     - 0
   * - Notches filled, nets routed again
     -
     - 8, 3
   * - Router violations (its own checker)
     - 0
     - 0

The whole flow was then run again from the netlist, with the scan and spare
nets renamed in ``flow/scan.tcl`` and ``flow/spares.tcl``, and sign-off's
placement, grid, macros, antenna, electrical, slack, clocks and routing
checks all passed on it:

::

    PASS  routing      6 of 6 items passed, 451 s
    figures: die_area_um2=4.1158e+06 core_area_um2=4.0297e+06 cell_area_um2=7.5508e+05
             wire_length_um=2.645e+06 period_ns=8.695 setup_slack_ns=0.63442 hold_slack_ns=0.06958

Sign-off's DRC deck then passed on the final GDS (``PASS drc 3 of 3 items
passed, 992 s``), with the kit's extra rules left out above 10,000 cells, the
macros as black boxes and density unchecked. LVS, power, IR drop,
equivalence and gate-level simulation were not part of these runs.
