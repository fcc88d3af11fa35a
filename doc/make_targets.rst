Make targets
============

You build, check and sign off every configuration of nemours_rbn with make
from the top of the repository. The layout stages and the tools that run them
are described in the Tools notes (Steps).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make bench``, ``make bench-mutants``
     - the sign-off testbench, coverage and mutant bars on the base RTL
   * - ``make eco-bench``, ``make eco-bench-mutants``,
       ``make test-eco-bench``
     - the same on the ECO's RTL, and the arbitration test failing on
       the base's
   * - ``make trace-compare``, ``make model-compare``
     - per-cycle traces against the trial-netlist RTL and the
       cycle-level model
   * - ``make eco-model-compare``, ``make eco-trace-diff``
     - the ECO's trace against the model's ECO rule; where the
       revisions' traces part
   * - ``make synth``, ``make place``
     - synthesis, then floorplan, grid, scan and placement
   * - ``make check-floorplan``, ``make equiv``, ``make early``
     - the placed design against the floorplan targets, proved equal to
       the RTL, and ``signoff run --early``
   * - ``make final``
     - the base's routing to GDS
   * - ``make eco-layout``, ``make eco-equiv``,
       ``make eco-supply-check``
     - the ECO stage on the base's routed database, its proof against
       the ECO's RTL, its supply nets and macros against the base's
   * - ``make scan-shift``, ``make eco-scan-shift``, ``make xcheck``
     - scan shift through every chain; unknown control outputs after
       reset
   * - ``make handoff``, ``make views-check``,
       ``make views-check-grade``, ``make views-check-lp``,
       ``make views-check-compact``, ``make views-check-px1024``
     - the hand-off views of the configurations under
       ``build/flow/views/``, ``build/grade/flow/views/``,
       ``build/lp/flow/views/``, ``build/compact/flow/views/`` and
       ``build/px1024/flow/views/``, and each model against its routed
       block
   * - ``make clock-report``, ``make timing-budget``
     - clock figures at each corner; slack by path group from a sign-off
       run
   * - ``make grade-endpoints``
     - every endpoint of a signed-off 115 MHz layout that fails at 133
       MHz
   * - ``make grade-final``, ``make handoff-grade``,
       ``make signoff-grade``
     - the 133 MHz grade's layout, its views, and its own checks
       followed by ``signoff run``
   * - ``make check-grade-outline``, ``make test-check-outline``
     - the grade's outline, pins, keep-out and feed points against the
       base's, and the check failing on two swapped pins
   * - ``make grade-bench``, ``make grade-model-compare``,
       ``make grade-trace-diff``
     - the grade's testbench, its traces against the model and against
       the ECO's (``GRADE_PATCH=grade/timing.patch`` for the RTL trial)
   * - ``make drc-full-deck``
     - DRC with the kit's extra rules (about an hour; ``DRC_CONFIG`` and
       ``DRC_RESULTS`` for another layout)
   * - ``make lp-bench``, ``make lp-trace-compare``,
       ``make lp-model-compare``, ``make lp-rtl-equiv``,
       ``make lp-ctrl-gates-proof``
     - the lower-power revision's testbench, its traces against the
       ECO's and the model, its RTL against the ECO's with gates read as
       enables, and the register file gates' proof; each ``test-``
       target shows its check failing
   * - ``make lp-final``, ``make handoff-lp``, ``make signoff-lp``,
       ``make check-lp-outline``
     - the lower-power revision's layout, its views, its own checks
       followed by ``signoff run``, and its outline, pins, SRAMs and
       feed points against the base's
   * - ``make compact-place``, ``make compact-final``,
       ``make handoff-compact``, ``make signoff-compact``
     - the compact derivative's placement and layout, its views, and its
       own checks followed by ``signoff run``
   * - ``make check-compact-outline``,
       ``make test-check-compact-outline``,
       ``make check-floorplan-compact``,
       ``make test-check-floorplan-compact``
     - the derivative's die, ratio, keep-out, pin edges and order, SRAM
       places and feed points against its specification and the base's
       pins; its floorplan, supply vias and scan; each shown failing
   * - ``make zone-report-compact``, ``make compact-trace-compare``
     - the derivative's placed cells by zone (``ZONE_STAGE``), and its
       traces against the ECO's
   * - ``make px1024-bench``, ``make px1024-bench-mutants``,
       ``make test-px1024-bench``, ``make px1024-trace-compare``,
       ``make px1024-model-compare``
     - the 1024-pixel derivative's testbench, coverage and mutant bars,
       its own tests failing on a table that folds pixel p + 512 onto p
       and on the 9-bit RTL, its traces against the ECO's on the
       released stimuli and against the model on all 1024 pixels; each
       ``test-`` target shows its check failing
   * - ``make px1024-place``, ``make px1024-final``,
       ``make handoff-px1024``, ``make signoff-px1024``
     - the 1024-pixel derivative's placement and layout, its views, and
       its own checks followed by ``signoff run``
   * - ``make check-px1024-outline``,
       ``make test-check-px1024-outline``, ``make clock-report-px1024``,
       ``make test-clock-report-px1024``, ``make zone-report-px1024``
     - the derivative's outline, feed points, pins with the stated moves
       and macro places against the base's, its clock report with the
       tables' own lead range, each shown failing, and its cells by zone
   * - ``make power-split-px1024``
     - sign-off's power check alone on the 1024-pixel derivative's final
       layout with the ECO's testbench (every pixel below 512), to split
       its power between its own workload and its layout
   * - ``make zone-report-lp``
     - the lower-power revision's cells by zone, with the lanes' cells by
       unit, as for the derivatives
   * - ``make spare-report``, ``make test-spare-report``
     - every configuration's spare cells and their distance to each unit,
       and the report failing on a layout without spares
   * - ``make power-report``, ``make test-power-report``
     - power of a sign-off run by group, unit, cell and clock tree part
       (``POWER_NAME``), and the breakdown failing on a truncated table
   * - ``make test-bank-forward``
     - two runs meeting on one bank word, passing on the RTL and failing
       on the forwarding mutant
   * - ``make signoff``
     - all six configurations from a clean checkout to GDS and views,
       the project's own checks, then ``signoff run`` on each, three at
       a time (``SIGNOFF_FLAGS=--release`` for the release bars)
   * - ``make layout-image``, ``make layout-image-grade``,
       ``make layout-image-lp``, ``make layout-image-compact``,
       ``make layout-image-px1024``
     - the layout pictures (Releases and results, Layout pictures)
   * - ``make test-content-keys``
     - a scratch stage run again on a changed input or setting and not
       on a touched one, and make stopped by a missing input
   * - ``.ci/run``
     - what CI runs on every landing

Every check of the project's own has a ``test-`` target that shows it
failing on a bad input.

Continuous integration
----------------------

CI runs the testbenches, traces and placements of the configurations but no
routing or sign-off. For the 1024-pixel derivative it runs its bench (the
twelve runs, as for the grade and the lower-power revision), its own bench
tests, its trace and model comparisons, its placement beside the compact
derivative's, and its outline check with its failing cases. To stay within
about 25 minutes, CI leaves out the derivative's mutants and coverage
(``make px1024-bench-mutants``, which sign-off runs) and its floorplan,
supply and scan check (``make check-floorplan-px1024``).

Content keys
------------

A stage is redone when the content of its inputs changes, and only then.
Each stage depends on a key file in ``build/`` that holds the digests of its
scripts, constraints and sources, the make settings that change its result
(such as ``KIN_WIDTH`` and ``NUM_CORES``) and the key of the stage before it
(Tools, Content keys).

If you check out the same commit over an existing ``build/``, no stage
starts again. If you change a file, its own stage and every later one are
redone. To redo a stage without a change, remove its key file. A build made
before the keys were added has none, so the first make in it runs every
stage once.
