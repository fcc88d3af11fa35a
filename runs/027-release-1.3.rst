027 Clean-checkout sign-off and release 1.3
===========================================

Release 1.3 adds the compact derivative to the four configurations of
release 1.2. A clean clone of commit ``8f85c13`` in a fresh build folder ran

::

    make signoff SIGNOFF_FLAGS=--release

which built the five layouts and their views, ran the project's own checks
and ran ``signoff run --release`` on each: the grade, the lower-power
revision and the compact derivative beside the base and the ECO revision.
It took 94 minutes of wall time on the shared machine, beside a DRC run
of the full deck for the first 35 minutes. The derivative's row of
``runs/signoff.csv`` was in the commit, from the ``--record`` run of record
026, so every configuration compared its figures with its row.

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
   * - 133 MHz grade
     - SIGNOFF PASS
     - 31, record 18 of 18
     - +0.075, +0.065
     - 32.317
   * - lower-power revision
     - SIGNOFF PASS
     - 31, record 19 of 19
     - +0.736, +0.058
     - 22.829
   * - compact derivative
     - SIGNOFF PASS
     - 31, record 19 of 19
     - +0.847, +0.088
     - 22.804

The derivative's die is 3,698,146 um² (goal at most 3,700,000 um²). The
project's own checks passed in every part; the logs show the failing
demonstrations that each ``test-`` target expects (the floorplan check on a
turned table without supply vias, the grade's trace comparison, the power
breakdown on a truncated table, and the others).

The rebuilt final DEF and netlist of the base, the ECO revision, the grade and
the lower-power revision are byte for byte those of the release 1.2 build
(record 025), and the compact derivative's those of its signed-off layout of
record 026: the shared floorplan, pin, grid and clock tree scripts changed
nothing in the other four.

All five verdicts came from the one call, which exited 0. The commit is
tagged ``release-1.3`` (tags may not travel with main: ``release-1.3`` is
``8f85c13``, ``release-1.2`` ``e3330a8``, ``release-1.1`` ``1c6fe58`` and
``release-1.0`` ``d4ac875``).

The derivative's DRC with the kit's extra rules (862 rules, 0 markers) ran
on its layout of record 026, which the release rebuilt byte for byte.
