031 Clean-checkout sign-off and release 1.5
===========================================

Release 1.5 holds the six configurations of release 1.4 with the 1024-pixel
derivative's layout of record 030, which draws 23.371 mW on its workload
against 23.895 mW. The release call is

::

    make signoff SIGNOFF_FLAGS=--release

on a clean clone of ``ba792e7`` beside the locked limits, with its
``build/`` a link to a fresh folder under ``/var/cache`` and an empty
``HOME``. It built the six layouts and their views, ran the project's own
checks and ran ``signoff run --release`` on each, in the two phases of
record 029. It exited 0 in 113 minutes. The memory in use, sampled every
30 s, peaked at 39 GB, with the DRC run below beside it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Setup, hold (ns)
     - Power (mW)
     - Static IR drop
   * - base
     - SIGNOFF PASS
     - 31, record 18 of 18
     - +0.634, +0.070
     - 28.223
     - 0.036%
   * - ECO revision
     - SIGNOFF PASS
     - 32, record 19 of 19
     - +0.634, +0.070
     - 28.116
     - 0.036%
   * - 133 MHz grade
     - SIGNOFF PASS
     - 31, record 18 of 18
     - +0.075, +0.065
     - 32.317
     - 0.034%
   * - lower-power revision
     - SIGNOFF PASS
     - 31, record 19 of 19
     - +0.736, +0.058
     - 22.829
     - 0.042%
   * - compact derivative
     - SIGNOFF PASS
     - 31, record 19 of 19
     - +0.847, +0.088
     - 22.804
     - 0.030%
   * - 1024-pixel derivative
     - SIGNOFF PASS
     - 31, record 19 of 19
     - +0.672, +0.068
     - 23.371
     - 0.025%

Every run compared the lock, the 1024-pixel derivative's bench patch
included, and its figures with its row of ``runs/signoff.csv``
(``031-signoff-release.txt`` has the verdict lines). The final DEF and
netlist of all six are those signed off before (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Configuration
     - 6_final.def
     - 6_final.v
     - Equal to
   * - base
     - ``f63be3e4ddeae281``
     - ``7f08284a8de0780f``
     - releases 1.0 to 1.4
   * - ECO revision
     - ``0edddc03bf1d305e``
     - ``ebd7633b7e2925c4``
     - release 1.4
   * - 133 MHz grade
     - ``b6c9216c4a063086``
     - ``76ed438e753a59e0``
     - release 1.4
   * - lower-power revision
     - ``781a04ec56b03b02``
     - ``7d1962fa7ff318fe``
     - release 1.4
   * - compact derivative
     - ``5fab763e97fcf18d``
     - ``7227e70e75fccb04``
     - release 1.4
   * - 1024-pixel derivative
     - ``aa387e069d93f572``
     - ``042087923e4acd25``
     - record 030's signed-off layout

The derivative's clock report in this call ran with the table range of
record 030 (0.54 to 3.32 ns slow, 0.26 to 2.60 ns fast): the tables lead
the ``clk`` mean by 0.806 to 0.807 ns slow and 0.323 ns fast, the banks by
0.777 to 0.803 ns and 0.319 to 0.326 ns, the largest register or gate
clock-pin slew is 0.149 ns slow and 0.065 ns fast, and the report fails as
it must on a range from 1.30 ns. The project's own checks passed in every
part, and the logs show the failing demonstrations that each ``test-``
target expects.

DRC with the kit's extra rules
------------------------------

The 1024-pixel derivative's final GDS of this call was checked with the
kit's extra rules, once, while the call's sign-off runs went on (the command
of ``make drc-full-deck DRC_CONFIG=signoff/nemours_rbn_1024.toml``, run with
``-D results=`` the call's results folder and ``-j 3`` to hold memory):

::

    PASS  drc          3 of 3 items passed, 4904 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires: 0 shapes of the database are missing from the GDS
    deck: ran 862 KLayout rules, drc_violations 0

The other five configurations' GDS were not checked with the extra rules
again; their final DEF is that of their earlier checks (records 014, 021,
025 and 026).

CI
--

A rehearsal of ``.ci/run`` on a clean clone of ``ba792e7`` with an empty
``HOME``, beside the release call, passed 25 of 25 in 36.4 minutes, against
about 27 minutes when it runs alone. The commits after ``ba792e7`` change
only documents, records and the reason text of the project's row in
``signoff/pending``.

The commit is tagged ``release-1.5`` (tags may not travel with main:
``release-1.5`` is ``ba792e7``, ``release-1.4`` ``2cb83f1``,
``release-1.3`` ``8f85c13``, ``release-1.2`` ``e3330a8``, ``release-1.1``
``1c6fe58`` and ``release-1.0`` ``d4ac875``).
