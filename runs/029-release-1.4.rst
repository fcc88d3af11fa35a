029 Clean-checkout sign-off and release 1.4
===========================================

Release 1.4 adds the 1024-pixel derivative to the five configurations of
release 1.3. Its layout, views and ``--record`` row come from record 028.
The release call is

::

    make signoff SIGNOFF_FLAGS=--release

on a clean clone in a fresh build folder, with an empty ``HOME``. It builds
the six layouts and their views, runs the project's own checks and runs
``signoff run --release`` on each. It was started three times.

First call: out of memory
-------------------------

A clean clone of ``3af9a9c`` ran five configurations side by side, each
from its layout to its sign-off run, beside the base's and then the ECO
revision's. About an hour in, the kernel's out-of-memory killer stopped the compact derivative's
sign-off run (``make[1]: *** [Makefile:972: signoff-compact] Killed``, its
run 1,300 s in, after its mutants). Four sign-off runs held 4 to 5 GB each,
with the router's own timing and two DRC processes beside them; the machine
has 47 GB and no swap. The call was stopped, since it could no longer give
six verdicts.

Commit ``2cb83f1`` splits ``make signoff`` into two phases. The six
layouts and views are built first, side by side as before; then the own
checks and sign-off runs go in three chains of two: the base and the ECO
revision, the grade and the compact derivative, the lower-power revision and
the 1024-pixel derivative. Each part still goes on when one before it fails.

Second call: no lock to compare
-------------------------------

A clean clone of ``2cb83f1`` under ``/var/cache`` exited 0 in 112 minutes,
with SIGNOFF PASS for all six, and its memory in use, sampled every 30 s,
peaked at 32 GB. The clone stood where the sign-off command finds no locked
limits beside it, so its ``lock`` check was not applicable in each run (30
checks passed, 31 for the ECO revision), where release 1.3 had compared the
lock. The call was repeated beside the lock.

Third call: the release
-----------------------

A clean clone of ``2cb83f1`` beside the locked limits, with its ``build/``
a link to a fresh folder under ``/var/cache``, exited 0 in 113 minutes,
with SIGNOFF PASS for all six under the release bars; the memory in use, sampled every 30 s, peaked at 34 GB. Every run
compared the lock and its figures with its row of ``runs/signoff.csv``
(``record``); ``runs/029-signoff-release.txt`` has the verdict lines.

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
   * - 1024-pixel derivative
     - SIGNOFF PASS
     - 31, record 19 of 19
     - +0.468, +0.061
     - 23.895

Every run passed its mutant bars (100% of the draw, 90% in control logic,
the two known survivors in control each time), and the 1024-pixel
derivative's ran on its own RTL with its own bench. Static IR drop was
0.036% in the base and ECO revision, 0.034% in the grade, 0.042% in the
lower-power revision, 0.030% in the compact derivative and 0.047% in the
1024-pixel derivative. The derivative's bench measured 1.8887 events per
cycle on its own workload and a conflict-free latency of 32 cycles.

The final DEF and netlist of all six are byte for byte those that were
signed off before (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Configuration
     - 6_final.def
     - 6_final.v
     - Equal to
   * - base
     - ``f63be3e4ddeae281``
     - ``7f08284a8de0780f``
     - release 1.3 (and 1.0 to 1.2)
   * - ECO revision
     - ``0edddc03bf1d305e``
     - ``ebd7633b7e2925c4``
     - release 1.3
   * - 133 MHz grade
     - ``b6c9216c4a063086``
     - ``76ed438e753a59e0``
     - release 1.3
   * - lower-power revision
     - ``781a04ec56b03b02``
     - ``7d1962fa7ff318fe``
     - release 1.3
   * - compact derivative
     - ``5fab763e97fcf18d``
     - ``7227e70e75fccb04``
     - release 1.3
   * - 1024-pixel derivative
     - ``9227c2c1170ba7e7``
     - ``cc2b48aa8a9f2f15``
     - record 028's signed-off layout

So the flow changes made for the derivative (record 028) left the other five
layouts as released, the ECO revision's included, which record 028 had not
rebuilt.

The derivative's clock report in this call ran with the tables' lead range
as committed (0.67 to 2.82 ns slow, 0.34 to 2.57 ns fast), where its trial
folder's report had run with the first range of record 028: the tables lead
the ``clk`` mean by 1.055 to 1.064 ns slow and 0.452 to 0.456 ns fast, the
largest SRAM clock-pin slew is 0.098 ns and the largest register or gate
clock-pin slew 0.198 ns (slow), and the report fails as it must on a range
from 1.30 ns. Its floorplan check gave 57.5% of the core less the keep-out
for synthesized cells and macros (57.4% planned) and 61.1% placed.

The project's own checks passed in every part, and the logs show the
failing demonstrations that each ``test-`` target expects. DRC with the
kit's extra rules was not run again on this call's GDS; the derivative's
ran on record 028's layout (862 rules, 0 markers), which this call rebuilt
byte for byte in DEF.

The commit is tagged ``release-1.4`` (tags may not travel with main:
``release-1.4`` is ``2cb83f1``, ``release-1.3`` ``8f85c13``,
``release-1.2`` ``e3330a8``, ``release-1.1`` ``1c6fe58`` and
``release-1.0`` ``d4ac875``).
