010 Whole sign-off on the renamed netlist
=========================================

The first whole sign-off run (``full1``) was made on the layout of run 007.
Twenty checks passed, DRC with the kit's extra rules among them, but four
faults showed:

::

    ERROR rtl   yosys exited with 1: final.v:136790: ERROR: Cannot add cell
                `\scan_en_tree_1_0' because a signal with the same name was already created
    FAIL  parasitics   975 of 41283 loaded nets have no or partial parasitics: scan_en_tree_1_0 ...
    FAIL  slack   hold/func/fast_1p32V_m40C: -0.011859 ns, u_run_control.table_wdata[38]
                  to u_lane1.u_table.u_macro/A_DIN[38]; 2 of 13782 endpoints miss
    FAIL  gatesim synth/test=workload: fails from ones: unexpected readout word 0 at cycle 1

The scan-enable tree and the spare cells gave an instance and its net the same
name, which OpenROAD writes but no Verilog reader takes, so every check that
reads the final netlist stopped, and the parasitics of those nets were lost.
The nets now carry a ``_net`` suffix. The hold miss was repaired after routing
in run 008. The gate-level failure was in the testbench, which judged the
readout port in the first cycle after power-up, before the reset had passed
its synchronizer. The interface specification now says that outputs are
undefined until then, and the testbench waits for the first reset.

The layout was rebuilt from the netlist with these changes (flow run 010) and
signed off as ``full2``, with the extra DRC rules left out as at a release.

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS nemours_rbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full1`` (run 007 layout)
     - ``full2`` (run 010 layout)
   * - Verdict
     - FAIL, 20 passed
     - PASS, 29 passed
   * - Setup slack, func, slow (ns)
     - +0.635
     - +0.634
   * - Hold slack, worst (ns)
     - -0.012
     - +0.070
   * - Router violations
     - 0
     - 0
   * - IR drop
     - not run
     - 0.43 mV (0.036%)
   * - Power, workload (mW)
     - not run
     - 28.2

Not checked in ``full2``: the kit's extra DRC rules and density (the extra
rules passed in ``full1`` on the run 007 layout), the inside of the SRAM
macros, and glitch power. The rtl check rests on random cycles for 106 of its
23,000 compare points.

``make signoff`` was then run from a clean checkout of commit ``968fe15``. It
rebuilt the layout and the views, passed the project's own checks (clock
report, TopMetal2, floorplan, scan shift, four-state check, trace and model
comparisons, each with its failing demonstration where it has one) and ended
in ``SIGNOFF PASS nemours_rbn: 30 passed``, its figures within 2% of
``runs/signoff.csv``, in 35 min 43 s.

