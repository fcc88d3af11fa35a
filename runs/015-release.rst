015 Clean-checkout sign-off and release 1.0
===========================================

``make signoff`` was run from a clean clone of commit ``d4ac875`` with an
empty home folder and eight threads. It synthesized and laid out the base,
built the base's views, ran the project's own checks of the base, signed it
off, timed it by path group, and then synthesized the ECO's RTL, made the ECO
on the base's routed database, built its views, ran its own checks and signed
it off. It ended with exit status 0 after 4,130 s (69 minutes).

::

    SIGNOFF PASS nemours_rbn: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS nemours_rbn_eco: 32 passed; not applicable: levels, faults

Both layouts came out byte for byte as before: the base's final DEF and
netlist equal those of flow run 010, and the ECO's equal those of record 013.
The ``record`` check compared 18 figures of the base and 19 of the ECO with
``runs/signoff.csv`` and found all within 2%. The project's own checks passed,
and each failing demonstration failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - Views against the routed block, three corners
     - 0 of 460 figures out of tolerance at each
     - 0 of 460 at each
   * - LEF pins against the DEF
     - 236 of 236
     - 236 of 236
   * - Clock report, three corners
     - pass
     - clock tree frozen
   * - Scan shift through 8 chains
     - 828 or 829 flops each, pass
     - 828 or 829 flops each, pass
   * - Equivalence checker against the RTL
     - placed netlist, in CI
     - final netlist, EQUIVALENT
   * - Supply nets and macros against the base
     -
     - unchanged
   * - Four-state outputs after reset, TopMetal2, floorplan
     - pass
     -
   * - Trace and model comparisons
     - 0 mismatches
     - 0 mismatches (ECO rule)

The release bars were then run on the same build, each configuration in an
output folder of its own, while nothing stood in ``signoff/pending``:

::

    signoff run signoff/nemours_rbn.toml --release --out build/signoff/release_base
    SIGNOFF PASS nemours_rbn: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/nemours_rbn_eco.toml --release --out build/signoff/release_eco
    SIGNOFF PASS nemours_rbn_eco: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack, func, slow (ns)
     - +0.634
     - +0.634
   * - Hold slack, worst (ns)
     - +0.070
     - +0.070
   * - Setup slack, shift, slow (ns)
     - +22.71
     - +22.71
   * - Power on the workload (mW)
     - 28.22
     - 28.12
   * - IR drop, worse rail
     - 0.427 mV (0.036%)
     - 0.427 mV (0.036%)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Die (um²)
     - 4,115,843
     - 4,115,843
   * - Cells added, moved, removed, resized
     -
     - 0, 0, 0, 0 (21 nets rerouted)
   * - Lines and branches covered (%)
     - 99.26, 98.08
     - 99.26, 98.08
   * - Mutants caught, all and control (%)
     - 100, 90
     - 100, 90
   * - Sustained events per cycle, latency (cycles)
     - 1.8713, 32
     - 1.8705, 32

The scan shift of this run read the final database of each revision, as its
log shows. Until commit ``d4ac875`` the shift target chose its database when
make read the Makefile, before the layout existed in a clean checkout, so the
earlier clean-checkout run of record 010 most likely shifted the placed
database instead. That follows from the Makefile; the run's log was not kept.

Release 1.0 is the design of commit ``d4ac875``. The commit that adds this
record changes only documents and records.

Not checked by these runs: density and metal fill (chip-level steps), the
kit's extra DRC rules (left out at a release over 10,000 cells; both layouts
passed them in record 014), the inside of the SRAM macros, and glitch power.
