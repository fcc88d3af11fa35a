Runs
====

Each layout run that decided something has a record here. Figures are from
the flow's own reports unless marked as sign-off, and WNS, TNS and hold are
over both corners. Overflow is in tracks of global routing, DRC counts the
router's violations, and area is the cell area without fill and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm²)
   * - 001 Floorplan at KIN_WIDTH 14
     - placement, trial global route
     - -0.08 (ideal clocks)
     - -0.16
     -
     - 7,011
     -
     -
   * - 002 Width moved to the column gap
     - placement, trial global route
     -
     -
     -
     - 7,199
     -
     -
   * - 003 Bank logic held in the channels
     - placement, trial global route
     -
     -
     -
     - 3,896, and 203 with less reserve
     -
     -
   * - 004 Clock tree, gates and regions
     - clock tree
     -
     -
     -
     -
     -
     -
   * - 005 Repair with scan_en free
     - clock tree and repair
     - -0.777, then +1.001
     - -17.47, then 0
     - +0.100
     -
     -
     - 0.743
   * - 006 First routed layout
     - GDS
     - +1.034 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0, and 88 with the flow's reserve
     - 0
     - 0.755
   * - 007 Port buffers
     - GDS
     - +0.73
     - 0
     - -0.012 (sign-off)
     - 59
     - 0
     - 0.755
   * - 008 Hold repair on the routed layout
     - GDS and views
     - +0.634 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 59
     - 0
     - 0.755
   * - 009 Routing checked by the sign-off checker
     - GDS and views
     - +0.634 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 59
     - 11, then 0 (OpenROAD's checker); DRC deck clean
     - 0.755
   * - 010 Renamed nets, whole sign-off
     - GDS, views and sign-off
     - +0.634 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 59
     - 0
     - 0.755
   * - 011 Timing budget of the signed-off layout
     - timing of the run 010 layout by path group, no new layout
     - +0.634 (sign-off ``full2``, timed again)
     - 0
     - +0.070 (sign-off ``full2``, timed again)
     -
     -
     -
   * - 013 ECO revision on the routed base
     - ECO stage, GDS, views and sign-off of the ECO revision
     - +0.634 (sign-off ``eco_full2``)
     - 0
     - +0.070 (sign-off ``eco_full2``)
     - 0 (incremental route of 20 nets)
     - 0
     - 0.755
   * - 014 Full DRC deck on the final layouts
     - DRC with the kit's extra rules, no new layout
     -
     -
     -
     -
     - 0 markers on both revisions
     -
   * - 015 Clean-checkout sign-off and release 1.0
     - both layouts rebuilt, views, sign-off and release bars of both revisions
     - +0.634 (sign-off, both)
     - 0
     - +0.070 (sign-off, both)
     - 59 (base), 0 (ECO)
     - 0
     - 0.755
   * - 018 Failing endpoints at 133 MHz
     - timing of the run 010 layout at 7.5 ns, no new layout
     - -0.561 (204 endpoints)
     -
     -
     -
     -
     -
   * - 020 Layout of the 133 MHz grade
     - the ECO's RTL at 7.5 ns from synthesis to GDS, views and sign-off
     - +0.075 (sign-off ``nemours_rbn_133``)
     - 0
     - +0.065 (sign-off ``nemours_rbn_133``)
     - 234 over the adjusted capacity, all with free tracks
     - 0
     - 0.747
   * - 021 Full DRC deck on the 133 MHz grade
     - DRC with the kit's extra rules, no new layout
     -
     -
     -
     -
     - 0 markers
     -
   * - 022 Clean-checkout sign-off and release 1.1
     - all three layouts rebuilt, views, own checks and release bars
     - +0.634, +0.634, +0.075 (sign-off)
     - 0
     - +0.070, +0.070, +0.065 (sign-off)
     -
     - 0
     - 0.755, 0.755, 0.747
   * - 023 Power of the ECO revision, and a clock tree trial
     - the ECO's RTL with new tree settings, to routing and sign-off power
     - +0.584 (sign-off, ``--only``)
     - 0
     - +0.053 (sign-off, ``--only``)
     -
     - 0
     -
   * - 024 Layout of the lower-power revision
     - five attempts to routing; the fifth signed off with its views and own
       checks
     - +0.736 (sign-off ``nemours_rbn_lp``)
     - 0
     - +0.058 (sign-off ``nemours_rbn_lp``)
     -
     - 0
     - 0.743
   * - 025 Clean-checkout sign-off and release 1.2
     - all four layouts rebuilt, views, own checks and release bars; full
       DRC deck on the lower-power revision
     - +0.634, +0.634, +0.075, +0.736 (sign-off)
     - 0
     - +0.070, +0.070, +0.065, +0.058 (sign-off)
     -
     - 0 markers, the extra rules included on the lower-power revision
     - 0.755, 0.755, 0.747, 0.743
   * - 026 Layout of the compact derivative
     - first placement stopped by the macro placer's soft blockages; two
       attempts to routing, the first failing the clock report on one gate,
       the second signed off with its views and own checks
     - +0.847 (sign-off ``nemours_rbn_compact``)
     - 0
     - +0.088 (sign-off ``nemours_rbn_compact``)
     - 0 in every zone
     - 0
     - 0.746
   * - 027 Clean-checkout sign-off and release 1.3
     - all five layouts rebuilt, views, own checks and release bars
     - +0.634, +0.634, +0.075, +0.736, +0.847 (sign-off)
     - 0
     - +0.070, +0.070, +0.065, +0.058, +0.088 (sign-off)
     -
     - 0 markers
     - 0.755, 0.755, 0.747, 0.743, 0.746
   * - 028 Layout of the 1024-pixel derivative
     - eight trials: a reset path through a consensus term, a load over its
       limit, a lane region that failed global routing, two gate clock pins,
       two loads in sign-off's extraction, the power goal (24.52 mW), then a
       denser placement signed off at 23.895 mW
     - +0.468 (sign-off ``nemours_rbn_1024``)
     - 0
     - +0.061 (sign-off ``nemours_rbn_1024``)
     - 51 edges by 71 tracks over the adjusted capacity, all with free
       tracks
     - 0
     - 0.747
   * - 029 Clean-checkout sign-off and release 1.4
     - all six layouts rebuilt, views, own checks and release bars (third
       call; the first ran out of memory, the second found no lock)
     - +0.634, +0.634, +0.075, +0.736, +0.847, +0.468 (sign-off)
     - 0
     - +0.070, +0.070, +0.065, +0.058, +0.088, +0.061 (sign-off)
     -
     - 0 markers
     - 0.755, 0.755, 0.747, 0.743, 0.746, 0.747
   * - 030 Power recovery of the 1024-pixel derivative
     - the release 1.4 layout on the lower-power revision's events (23.818
       mW), a region for lane 0's square root (23.881 mW, not taken), then
       a placement density of 0.80 with one SRAM clock branch, signed off at
       23.371 mW
     - +0.672 (sign-off ``nemours_rbn_1024``)
     - 0
     - +0.068 (sign-off ``nemours_rbn_1024``)
     - 7 edges by 7 tracks over the adjusted capacity, all with free tracks
     - 0
     - 0.736
   * - 031 Clean-checkout sign-off and release 1.5
     - all six layouts rebuilt, views, own checks and release bars; the
       1024-pixel derivative's GDS checked with the kit's extra rules
     - +0.634, +0.634, +0.075, +0.736, +0.847, +0.672 (sign-off)
     - 0
     - +0.070, +0.070, +0.065, +0.058, +0.088, +0.068 (sign-off)
     -
     - 0 markers
     - 0.755, 0.755, 0.747, 0.743, 0.746, 0.736

Record 012 covers the verification of the ECO revision's RTL (bench, mutants,
coverage and traces) and made no layout. Record 016 changes how make decides
which stages to redo, and its rebuilds gave the layouts it started from, byte
for byte. Record 017 moves the traces, the scan shift and the ECO bench check
to the simulator and made no layout. Record 019 tried the 133 MHz grade's RTL
changes in simulation and made no layout.
