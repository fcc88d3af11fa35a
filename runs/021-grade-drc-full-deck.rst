021 Full DRC deck on the 133 MHz grade
======================================

No layout was made in this run. The grade's final GDS of record 020, the
layout of sign-off run ``nemours_rbn_133``, was checked with the kit's extra
rules, as the 115 MHz layouts were in run 014:

::

    make drc-full-deck DRC_CONFIG=signoff/nemours_rbn_133.toml \
        DRC_RESULTS=build/grade/flow/results/ihp-sg13g2/nemours_rbn/base
    PASS  drc          3 of 3 items passed, 3937 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules in nine parts (540, 179, 88, 41, 9, 2, 1, 1 and 1
rule categories) and marked nothing. It took 66 minutes while another
sign-off run and a CI rehearsal shared the machine.

Not checked
-----------

Density was not checked, as for the 115 MHz layouts, and stays a chip-level
step (integration notes). The SRAM macros were checked as black boxes.
