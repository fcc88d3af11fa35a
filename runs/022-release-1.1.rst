022 Clean-checkout sign-off and release 1.1
===========================================

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of commit
``1c6fe58`` with an empty build folder and eight threads. It synthesized and
placed the base, then made the base and the ECO revision as in record 015
while the 133 MHz grade was synthesized, laid out with the base's pin places,
given its views and own checks and signed off beside them. Every sign-off ran
under the release bars, with nothing in ``signoff/pending``, and the
``record`` check compared the main figures of each with ``runs/signoff.csv``.
It ended with exit status 0 after 4,806 s (80 minutes), while a CI rehearsal
and a DRC run with the kit's extra rules shared the machine for part of it.

::

    SIGNOFF PASS nemours_rbn: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS nemours_rbn_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS nemours_rbn_133: 31 passed; not applicable: frozen, levels, faults

The base's and the ECO's final DEF and netlist equal those of release 1.0
byte for byte, and the grade's equal those of record 020. The ``record``
check found all 18 figures of the base, all 19 of the ECO and all 18 of the
grade within 2%. The project's own checks passed, and each failing
demonstration failed as it must (ten in the base's and ECO's part, two in the
grade's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - 133 MHz grade
   * - Period (ns)
     - 8.695
     - 8.695
     - 7.5
   * - Setup slack, func, slow (ns)
     - +0.634
     - +0.634
     - +0.075
   * - Hold slack, worst (ns)
     - +0.070
     - +0.070
     - +0.065
   * - Power on the workload (mW)
     - 28.22
     - 28.12
     - 32.32
   * - Synthesized cells
     - 31,717
     - 31,753
     - 31,983
   * - Sustained rate (events a cycle), latency (cycles)
     - 1.8713, 32
     - 1.8705, 32
     - 1.8705, 32

Release 1.1 is the design of commit ``1c6fe58``, tagged ``release-1.1``. The
commits after it change documents, records, the picture of the grade's
layout, and one line of the Makefile that makes the grade's build folder
before its design description is written, which a CI rehearsal on a clean
clone found missing when ``make grade-bench`` ran before any other grade
target (``make signoff`` makes that folder earlier, so the release run did
not meet it).

Not checked here
----------------

The DRC with the kit's extra rules ran on the grade's layout of record 020
(record 021), which this run rebuilt byte for byte, and not again here.
