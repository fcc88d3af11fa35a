018 Failing endpoints at 133 MHz
================================

No layout was made in this run. The released base layout (run 010, sign-off
run ``full2``) was timed again at the slow corner in ``func`` with the 133
MHz grade's constraints, on the DEF and extracted wires of that sign-off run:

::

    make grade-endpoints GRADE_ENDPOINTS_RUN=build/signoff/full2

The grade's constraints are the shared ones read after
``constraints/grade_133.sdc`` (``clk`` 7.5 ns, ``ctrl_clk`` 15.0 ns,
``ctrl_phase`` 4.35 ns). Every endpoint with negative setup slack is listed
in ``runs/018-grade-endpoints.txt``, not only the worst ones.

::

    clk period 7.500 ns, bars: clk 0.000 ns, ctrl_clk 0.000 ns
    Worst setup slack -0.561 ns
    Endpoints read 204, failing 204

As a cross-check the same session timed the layout at its own periods and
listed each endpoint whose slack is short of the period's change (1.195 ns on
``clk``, 2.39 ns on ``ctrl_clk``). That gave the same 204 endpoints and three
more, all from the reset pins (``u_core_sync.stage1`` -0.290 ns,
``u_ctrl_sync.stage1`` -0.019 ns and one gate input -0.093 ns). Their bound
is half a period, so they lose only half the change and pass at the grade's
own constraints. The worst slack at the released periods was +0.634 ns, the
sign-off run's figure.

Failing registers
-----------------

Slack at 7.5 ns (ns), the number of failing endpoints and the worst
startpoint. No ``ctrl_clk`` endpoint fails, the register file's included.

::

      Worst  Ends  Clock    Register (worst startpoint)
     -0.561    10  clk      u_counters.accepted0_count[*] (evt0_valid)
     -0.554     1  clk      u_bank7.saturated (u_bank7.forward_result)
     -0.463     3  clk      u_lane0.u_products.u_second.data_out[*] (u_lane0.u_products.u_first.data_out[*])
     -0.426    10  clk      u_counters.accepted1_count[*] (evt1_valid)
     -0.409     1  clk      u_lane0.u_binning.u_output.rejected_out (u_lane0.u_binning.u_offset.data_out[*])
     -0.402     4  clk      u_lane1.u_products.u_first.data_out[*] (u_run_control.ki[*])
     -0.380     5  clk      u_counters.saturated_count[*] (u_bank2.saturated)
     -0.379     3  clk      u_lane0.u_products.u_first.data_out[*] (u_run_control.ki[*])
     -0.368     1  clk      u_lane0.u_binning.u_output.valid_out (u_lane0.u_binning.u_offset.data_out[*])
     -0.320    19  clk      u_bank7.result_data[*] (u_bank7.forward_result)
     -0.299     2  clk      u_lane1.u_products.u_second.data_out[*] (u_lane1.u_products.u_first.data_out[*])
     -0.284     1  clk      u_lane1.u_binning.u_output.rejected_out (u_run_control.q_scale[*])
     -0.242     1  clk      u_lane1.u_binning.u_output.valid_out (u_run_control.q_scale[*])
     -0.241    38  clk      u_lane1.u_divider.gen_stage[*].gen_active.u_register.data_out[*] (u_lane1.u_divider...)
     -0.239    84  clk      u_lane0.u_divider.gen_stage[*].gen_active.u_register.data_out[*] (u_lane0.u_divider...)
     -0.200     4  clk      u_bank2.read_data[*] (u_bank2.u_sram.u_macro)
     -0.189     6  clk      u_lane0.u_entry.data_out[*] (u_lane0.u_table.u_macro)
     -0.118     1  clk      u_lane1.u_entry.data_out[*] (u_lane1.u_table.u_macro)
     -0.062     1  clk      u_lane0.u_time_correct.u_register.valid_out (u_run_control.tinc[*])
     -0.057     2  clk      u_readout.buffer_data[*] (rdo_ready)
     -0.019     5  clk      u_bank1.result_data[*] (u_bank1.forward_delayed1)
     -0.012     1  clk      u_lane0.u_time_correct.u_register.rejected_out (u_run_control.tinc[*])
     -0.008     1  clk      u_lane1.u_time_correct.u_register.rejected_out (u_run_control.tinc[*])
    204 endpoints in 23 registers

The ten worst endpoints of the timing budget record (run 011) cover the
counters, bank B4, the products and the binning. The divider stages (122
endpoints), the time correction registers, the table and bank read data, the
readout buffer and bank A2 appear only in the full list. The specification's
section on the 133 MHz grade takes this list as the set of endpoints that the
grade must fix, with the change that covers each register.

Not checked here
----------------

Only setup at the slow corner was listed. Hold does not depend on the
period. The fast corner's worst setup slack at the released periods is
+2.939 ns, above the 1.195 ns change.
