014 Full DRC deck on the final layouts
======================================

Sign-off runs DRC without the kit's extra rules on every everyday run, as a
release over 10,000 cells does, because the extra rules take about an hour on
this die. ``make drc-full-deck`` writes a copy of a configuration with
``extra_rules = true`` and runs only the drc check on a saved final layout.

The base's final GDS of flow run 010, the layout of sign-off run ``full2``,
passed. A rebuild of the base from commit ``629c363`` in a folder of its own
gave the same DEF and final netlist, byte for byte.

::

    make drc-full-deck DRC_RESULTS=build/base010
    PASS  drc          3 of 3 items passed, 3390 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules and marked nothing. The extra rules run in six parts,
one core each, of 13 to 37 minutes.

The ECO's final GDS passed the same way
(``make drc-full-deck DRC_CONFIG=signoff/nemours_rbn_eco.toml
DRC_RESULTS=build/eco_snap1``, a copy of the ECO's final files):

::

    PASS  drc          3 of 3 items passed, 2876 s

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules
     - Markers
     - Time
   * - Base, flow run 010
     - main and extra
     - 0
     - 56 min
   * - ECO, stage of commit ``d11145c``
     - main and extra
     - 0
     - 48 min

Density was not run. Metal fill and the density rules are chip-level steps
for this block (integration notes).
