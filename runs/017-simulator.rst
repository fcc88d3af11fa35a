017 Simulation steps moved to the simulator
===========================================

Three steps still built their testbench with Verilator called by name: the
scan shift of a final netlist (``tb/scan/scan_shift.sh``, and through it the
cut-link test), the ECO bench check in the Makefile's ``test-eco-bench``
recipe, and the trace harness (``tb/trace/trace_compare.sh``). They now build
and run through the simulator front end in ``tools/``, which the scripts find
through ``SIMULATE``. The simulator takes Verilator's options, so each step
kept its options. Every build now runs on 4 threads (the ECO bench had 6, the
traces 2) with lint and style warnings off (the traces had them on). The
make targets are unchanged, and the testbench sources were not touched. No
layout was made.

The old traces were copied aside before the new runs. A rerun in Verilator
first gave the same files byte for byte, and the runs in the simulator gave
them again:

.. list-table::
   :header-rows: 1

   * - File under ``build/``
     - SHA-256 (first 16 digits)
     - Against the old file
   * - ``trace/work.trace``, ``trace/ref.trace``
     - ``076b0a387b72f6d0``
     - identical
   * - ``trace_eco/base/sustained.trace``
     - ``076b0a387b72f6d0``
     - identical
   * - ``trace_eco/base/conflicts.trace``
     - ``237c2fed75bbbff2``
     - identical
   * - ``trace_eco/eco/sustained.trace``
     - ``24c6eea6d6640db8``
     - identical
   * - ``trace_eco/eco/conflicts.trace``
     - ``e2df45d64b8cd085``
     - identical
   * - ``trace_eco/conflicts.diff.txt``, ``trace_eco/sustained.diff.txt``
     - ``d2e06b86fdd2d567``, ``0ed3ac5243df47c5``
     - identical

Commands
--------

::

    make scan-shift test-scan-shift SCAN_ODB=$PWD/build/flow/results/ihp-sg13g2/nemours_rbn/base/6_final.odb
    make ECO_SUBMAKE=1 scan-shift SCAN_ODB=$PWD/build/flow/results/ihp-sg13g2/nemours_rbn/eco/6_final.odb DFT_BUILD=$PWD/build/dft_eco
    make test-eco-bench
    make trace-compare model-compare
    make eco-model-compare test-eco-model-compare eco-trace-diff

The ECO's scan shift was run through the recipe of ``eco-scan-shift`` rather
than the target, because in this build folder make would have remade the
ECO's layout from the file dates. The Verilator baseline of
``test-eco-bench`` was run from its recipe with ``-j 4`` in place of ``-j 6``.
The baseline of the ECO's scan shift was run with the unchanged script, after
the same netlist step.

Results
-------

::

    PASS: scan shift through 8 chains                        (base and ECO, 828 or 829 flops a chain)
    chain 3: 415 flops, 2927 bits compared, 419 wrong from cycle 2081, FAIL
    PASS: scan shift check failed on the cut chain 3 alone, as it must
    the arbitration test passed on the ECO's RTL and failed on the base's, as it must
    compared 27346 cycles (e94db5c: 27346), 0 mismatching lines
    PASS: 27346 cycles compared, 0 mismatches                (model, sustained)
    PASS: 25790 cycles compared, 0 mismatches                (ECO rule, conflicts, ECO RTL)
    FAIL: 25790 cycles compared, 3990 mismatches             (ECO rule, conflicts, base RTL)
    the comparison with the ECO's rule failed on the base's trace, as it must

Each time is one wall-clock run of the commands above on a machine that other
jobs shared, so the figures are rough.

.. list-table::
   :header-rows: 1

   * - Step
     - Verilator
     - Simulator
   * - ``scan-shift test-scan-shift``, base
     - 168 s (87 s and 78 s in the two checks)
     - 21 s (8 s and 8 s)
   * - ECO scan shift
     - 57 s
     - 8 s
   * - ``test-eco-bench``
     - 45 s
     - 4 s
   * - ``trace-compare model-compare``
     - 42 s
     - 5 s
   * - ``eco-model-compare test-eco-model-compare eco-trace-diff``
     - 41 s
     - 18 s

Differences
-----------

The simulator failed at none of the steps, so none stays on Verilator. Two
outputs differ in detail, and neither changes a verdict. ``$urandom`` gives
another sequence, so the ECO bench picks another conflict pair (lane 0 bin
0xcea and lane 1 bin 0x1ee against 0xef3 and 0x5f0), with the same 23 errors
at the same cycles on the base's RTL and ``BENCH PASS`` on the ECO's. The
scan input that the cut-link test leaves open takes a value drawn from the
seed. With seed 1 the simulator draws it low (419 wrong bits from cycle
2081) and Verilator high (2508 from cycle 415), and both draws appear in
both tools under other seeds.

The front end was seen to fail on a missing simulator (the trace script
stopped with ``FAIL: no simulator`` and ``test-eco-bench`` with an error), on
an unknown ``SIM_TOOL``, and on a source that does not compile
(``FAIL: no executable``). With ``SIM_TOOL=verilator`` the trace of
``sustained.stim`` matched the old one byte for byte. ``make xcheck
test-xcheck``, which already ran in the simulator, passed again after the
change to the make include.

Not run: the sign-off bench, coverage and mutant checks (``bench``,
``bench-mutants`` and the ECO's), which the sign-off command runs in
Verilator and this change does not touch.
