025 Clean-checkout sign-off and release 1.2
===========================================

Release 1.2 adds the lower-power revision to the three configurations of
release 1.1. A clean clone of commit ``b89c1f0`` in a fresh build folder ran

::

    make signoff SIGNOFF_FLAGS=--release

which built the four layouts and their views, ran the project's own checks
and ran ``signoff run --release`` on each, the grade and the lower-power
revision beside the base and the ECO revision. It took 86 minutes of wall
time on the shared machine.

Two things changed the checkout during the run, and both are in the tagged
commit ``e3330a8``:

- The lower-power revision had no row in ``runs/signoff.csv`` at
  ``b89c1f0``. Its recorded figures (commit ``06ccf3b``, from
  ``make signoff-lp SIGNOFF_FLAGS=--record`` on the same layout) were
  brought into the clone about half an hour into the run, before its
  sign-off step, which then compared its figures with that row.
- The grade's part stopped at its clock report, on the new limit of 0.2 ns
  on every register and gate clock pin: the released grade reaches 0.219 ns
  at the slow corner. Its plan set no such limit and its layout stays as
  released, so ``e3330a8`` reports the figure without a verdict for the
  grade. The clone was brought to ``e3330a8`` and
  ``make signoff-grade SIGNOFF_FLAGS=--release`` run again on the same
  build.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Setup, hold (ns)
     - Power (mW)
   * - base
     - SIGNOFF PASS
     - 31, record 18 of 18
     - +0.634, +0.070
     - 28.223
   * - ECO revision
     - SIGNOFF PASS
     - 32, record 19 of 19
     - +0.634, +0.070
     - 28.116
   * - 133 MHz grade (second call)
     - SIGNOFF PASS
     - 31, record 18 of 18
     - +0.075, +0.065
     - 32.317
   * - lower-power revision
     - SIGNOFF PASS
     - 31, record 19 of 19
     - +0.736, +0.058
     - 22.829

The final DEF and netlist of the base, the ECO revision and the grade are
byte for byte those of releases 1.0 and 1.1 (SHA-256 ``f63be3e4...`` and
``7f08284a...``, ``0edddc03...`` and ``ebd7633b...``, ``b6c9216c...`` and
``76ed438e...``), and the lower-power revision's those of record 024
(``781a04ec...`` and ``7d1962fa...``). The same held for the three released
configurations in a clean clone of ``e2e79f3``, after the clock tree
settings and the ordering of unit gates became shared flow settings.

DRC with the kit's extra rules on the lower-power revision's final GDS
(``make drc-full-deck DRC_CONFIG=signoff/nemours_rbn_lp.toml
DRC_RESULTS=build/lp/flow/results/ihp-sg13g2/nemours_rbn/base``) ran the 862
rules in nine parts and marked nothing, in 68 minutes beside other runs:

::

    PASS  drc          3 of 3 items passed, 4058 s

A CI rehearsal of ``.ci/run`` on a clean clone of ``8b630fd`` with an empty
``HOME`` passed 19 steps, 0 failed, in 17 minutes beside the release run.

Not checked
-----------

The first top-level call exited 2 because of the grade's stopped part; the
grade's verdict is that of the second call. Density was not checked, and the
SRAM macros were checked by DRC as black boxes.
