005 Repair with scan_en free
============================

Functional mode holds ``scan_en`` at 0, which leaves every link of the scan
chains untimed, so shift-mode hold would go unrepaired. The layout reads
``constraints/flow.sdc`` after the tree instead, which frees ``scan_en``.
The first repair then failed setup on 998 endpoints, all of them at scan
enable pins:

::

    worst slack max -0.777
    tns max -17.469
    u_arbiter.gen_dispatch[2].address[3]$_DFF_P_/SCE   9.90   10.68   -0.78 (VIOLATED)
    "start": "scan_en", "launch": 4347.5, "buffer": 2314.1, "wire": 1455.9

The scan enable tree takes about 3.8 ns on top of the half-period port
budget, against a functional period that never applies to it: ``scan_en``
is constant in functional mode and changes only while shifting at 25 MHz,
with 30 ns to spare. ``flow.sdc`` now lifts setup from ``scan_en`` and keeps
hold. Functional timing was met throughout.

.. list-table::
   :header-rows: 1

   * - After the tree, both corners
     - Before
     - After
   * - WNS
     - -0.777 ns
     - +1.001 ns
   * - TNS
     - -17.47 ns
     - 0
   * - Hold
     - +0.100 ns
     - +0.100 ns
   * - Hold buffers
     - 469
     - 471

The repair leaves 2,227 rebuffer cells, the longest chain 11 cells long, on
the reset distribution among others. They meet timing and were left.
