004 Clock tree, gates and regions
=================================

The tree is built with clusters of at most 8 sinks from buffers of drive 2
to 8, with the skew bounded at 0.2 ns. The eighteen SRAM clock pins are
taken off ``clk`` before the tree (``flow/pre_cts.tcl``) and hung on a
branch of their own after it (``flow/post_cts.tcl``), with one leaf for each
facing pair of banks and one for each table, and buffers at the branch's
root bring it to 0.5 ns ahead of the register mean at the slow corner.

The first trees were far off. Left to itself the tool took only the
library's weakest buffers, and with buffers of drive 2 to 8 named, the
gated branches of the channel banks still came out 1 ns late:

::

    [INFO CTS-0901]  Latency 1953.2 - 3987.3 ps, skew 2034.0 ps, largest slew at a register 481.8 ps
    [INFO CTS-0901]  Latency 2033.3 - 3519.1 ps, skew 1485.8 ps, largest slew at a register 467.8 ps
    +1.043  u_bank2.u_gate_read_data.u_cell   32 registers
    u_bank6.u_sram.u_macro/A_CLK   1.646  -0.862  0.627 FAIL slew

Two causes were found. The placer pulls every pipeline clock gate towards
the arbiter, whose stall drives the enables, up to 800 um from the
registers that it clocks. And the legalizer admits only a region's own
cells into a region, so the tree's buffers for the channels sat above the
bank rows, with slgcp_1 driving 0.12 pF of wire. The regions are now
dissolved before repair, once placement has used them, and each clock gate
moves to the middle of its registers before the tree.

.. list-table::
   :header-rows: 1

   * - Slow corner, estimated wires
     - Regions kept
     - Regions dissolved, gates moved
   * - Register skew
     - 2.29 ns
     - 0.113 ns
   * - Insertion delay
     - 1.26 to 3.55 ns
     - 2.05 to 2.17 ns
   * - ctrl_clk registers from the clk mean
     - -0.079 ns
     - +0.011 ns
   * - SRAM pins from the register mean
     - -1.33 to -0.86 ns
     - -0.504 to -0.499 ns
   * - Largest SRAM clock slew
     - 0.627 ns
     - 0.090 ns
