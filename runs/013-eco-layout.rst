013 ECO revision on the routed base
===================================

The ECO revision changes the next state of the priority register and adds the
register ``lost_once`` (interface specification, Bank conflicts and merges). It
was made as a scripted stage, ``flow/eco.tcl``, on the base's routed database
of flow run 010, and then taken through the base's own routing check and final
stage in the flow's ``eco`` variant (``make eco-layout``, 4 minutes on 6
threads).

In the base, the priority register's next state is
``(lane1_wins ^ conflict) & ~run_start``, built as a NOR of the run-start
register and ``~(lane1_wins ^ conflict)``. The script finds that NOR from the
register names, keeps it, and derives ``conflict`` again with an XNOR of its
other input and ``lane1_wins``, so no net of the comparator is named. The new
next states are wired from the spares nearest the priority register:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
   * - ``spare_flop_3`` (scan flop at the head of chain 3)
     - ``lost_once``; keeps its clock leaf, scan input and scan output, and takes
       the priority register's core reset in place of its tie
   * - ``spare_xnor2_1_1``
     - ``conflict`` from the old next-state logic
   * - ``spare_mux2_1_1``, ``spare_inv_1_5``
     - next ``lane1_wins``, into the existing NOR
   * - ``spare_or2_1_0``, ``spare_mux2_1_0``, ``spare_nor2_1_2``
     - next ``lost_once``

The spares stand about 400 um east of the priority register, beside the
arbiter's centre where the placement step put them. The tie cells of the six
spare gates now drive nothing and were left in place. Twenty nets lost their
wires and were routed again by the incremental router, which had two shorts on
Metal2 after its first pass and none after the second. No antenna was found,
and OpenROAD's routing check marked nothing in any of its six strips.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/nemours_rbn_eco.toml`` (run ``eco_full1``) passed 30
checks. Only ``rebuilt``, whose ECO views were not yet committed, and
``record``, which had no row for the ECO yet, failed:

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    figures: ... setup_slack_ns=0.63431 hold_slack_ns=0.069592 ... eco_cells_added_or_moved=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``full2``)
     - ECO (``eco_full1``)
   * - Cells added, moved, removed, resized
     - start of the ECO
     - 0, 0, 0, 0
   * - Nets rerouted
     - start of the ECO
     - 21
   * - Setup slack, func, slow (ns)
     - +0.634
     - +0.634
   * - Hold slack, worst (ns)
     - +0.070
     - +0.070
   * - Power, workload (mW)
     - 28.2
     - 28.1
   * - Die (um)
     - 2,306.88 x 1,784.16
     - 2,306.88 x 1,784.16

The new next-state logic lengthens the paths into the priority registers,
and the 400 um to the spares adds wire, but they keep ample margin.
``make timing-budget`` on each revision's sign-off run (``full2``,
``eco_full2``) gives for the path group into the priority registers (one in
the base, ``lane1_wins`` and ``spare_flop_3`` in the ECO):

.. list-table::
   :header-rows: 1

   * - Priority state, ``func``
     - Base
     - ECO
   * - Setup, slow (ns)
     - +4.202
     - +2.100
   * - Hold, slow (ns)
     - +1.734
     - +0.786
   * - Hold, fast (ns)
     - +0.558
     - +0.271

The frozen table keeps ports, pins, pin order, outline, the clock tree and the
placement of every cell of the base, with no exception. The supply nets and
macros, which no frozen keep covers, were compared with the base's by
``make eco-supply-check``: 42,074 VDD and 43,556 VSS wires and vias and all ten
macros unchanged. ``make test-eco-supply-check`` shows the check failing on a
copy with one Metal5 stripe moved by 1 um and one SRAM mirrored.

The equivalence checker proved the ECO's final netlist equal to the ECO's RTL
with scan held off (``make eco-equiv``, verdict EQUIVALENT). The scan shift
simulation passed through all eight chains of the ECO's netlist, of 828 or 829
flops, 6,627 in all, as in the base (``make eco-scan-shift``).

Not checked here: the kit's extra DRC rules and density (the everyday
configuration leaves them out, as a release over 10,000 cells does), the
inside of the SRAM macros, and glitch power. The rtl check rests on random
cycles for 110 of its 23,003 compare points.
