020 Layout of the 133 MHz grade
===============================

The released layout fails 204 endpoints at 7.5 ns (run 018), and the plan
set an RTL change against each failing register. Before any RTL change, the
ECO revision's RTL was synthesized and laid out at the grade's periods with
the base's flow, to see which of those endpoints synthesis and repair close
on their own. Only the SRAM clock lead was set for the grade, 0.8 ns in place
of 0.5 ns (specification, SRAM clock lead at 7.5 ns):

::

    make grade-final

The constraints are the shared ones read after ``constraints/grade_133.sdc``,
and the outline is sized from the base's synthesized area, so that the core
and die are the base's.

Attempt 1: the ECO's RTL at 7.5 ns
----------------------------------

Synthesis at 7.5 ns gave 31,983 cells (570,040 um2), 266 more than the base's
at 8.695 ns. Its estimate put the latest path on the SRAM read data of bank
A2, before any clock tree. Placement repair left only the SRAM read data
short, by 0.01 ns with ideal clocks. The tree's SRAM branch came out 0.826 ns
ahead of the register mean with no delay buffer, which covered them:

::

    SRAM clock: 0 delay buffers, pins at 1.220 ns against a register mean of 2.046 ns (-0.826)

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ns)
     - Worst path
   * - placement, ideal clocks
     - -0.01
     - ``u_bank0.u_sram.u_macro/A_DOUT`` to ``u_bank0.read_data[1]``
   * - clock tree and repair
     - +0.569
     -
   * - global route
     - +0.54
     -
   * - final, the flow's report
     - +0.57
     -
   * - sign-off timing (``grade_a_timing``), slow corner, ``func``
     - +0.507, hold +0.076 at the fast corner
     - ``rdo_ready`` to the readout buffer

The routing check marked one piece of Metal2, 0.195 um wide, on a net at a
cell pin, and every reroute of that net drew it again. The repair script now
widens such a piece to the layer's least width on the manufacturing grid,
and the check was clean after the second round.

Timing by path group on that sign-off run (``make timing-budget
SIGNOFF_RUN=build/signoff/grade_a_timing`` with the grade's constraints) put
every accumulate loop between +0.799 (B2) and +1.237 ns (B4), the event
inputs at +0.847 ns, the bank read data at +0.627 ns and the table read data
at +0.747 ns. Every register of run 018's list met 7.5 ns.

The grade's outline check then failed: the pin placer, given the same edge
regions, put the event and readout pins elsewhere on the grade's netlist.

::

    FAIL pin shapes, places and directions differs
    FAIL pin order on the east edge (37 pins) differs
    FAIL pin order on the west edge (90 pins) differs

Attempt 2: the base's pin places
--------------------------------

The grade's placement now takes every pin from the pin placement that the
base's placement wrote (``PIN_PLACES``), and the placer finds no pin left to
move.

Timing at global route came out at +0.19 ns and at the flow's final report
at +0.15 ns, against +0.54 and +0.57 ns with the placer's pins. The SRAM
branch led by 0.810 ns with no delay buffer. The routing check marked a
Metal2 piece 0.195 um wide again after the round that routed its net anew,
and the repair widened it in round 2 (``Route repair: 2 notches filled or
pieces widened, 0 nets taken up``). The check was clean after round 3.

The grade was then signed off with ``make signoff-grade
SIGNOFF_FLAGS=--record``, which builds its views and runs the project's own
checks ahead of the sign-off command:

::

    PASS outline, pins, keep-out and feed points equal the base's
    SRAM clock lead over the clk mean        0.771 to 0.810       0.63 to 2.45     pass
    SRAM clock lead over the clk mean        0.369 to 0.378       0.14 to 2.03     pass
    pass placed cells and macros fill 55.5%
    PASS: scan shift through 8 chains
    Verdict: EQUIVALENT (exit 0)
    figures: ... synth_cells=31983 ... power_mw=32.317 period_ns=7.5 setup_slack_ns=0.07485 hold_slack_ns=0.064634
    SIGNOFF PASS nemours_rbn_133: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1 (placer's pins)
     - Attempt 2 (base's pins)
   * - Setup, slow corner, sign-off
     - +0.507 ns (readout input)
     - +0.075 ns (binning range test)
   * - Hold, fast corner, sign-off
     - +0.076 ns
     - +0.065 ns
   * - Outline check
     - fails on pin places and order
     - passes
   * - Accumulate loops, least and most
     - +0.799 (B2), +1.237 (B4)
     - +0.671 (A4), +1.152 (A1)
   * - Event inputs, readout input
     - +0.847, +0.507
     - +0.645, +0.446
   * - Bank and table read data
     - +0.627, +0.747
     - +0.557, +0.709

The ten worst endpoints of attempt 2 are the binning's range test from the
run constant ``e_scale`` (+0.075 to +0.203 ns), the incident-velocity
product from ``ki`` (+0.192 ns) and the divider's first stages (+0.268 ns),
all about 40 cells deep. They are the registers of reserve changes 3 and 4
(specification, RTL changes held in reserve). The pins are the only input
that differs between the two attempts, and the placement that followed from
them left these paths inside the block 0.43 ns shorter of margin. Which
placement differences cost it was not traced.

Rebuilds of the 115 MHz layouts
-------------------------------

The constraints and layout scripts that the grade shares with the base and
ECO revisions now take the period, the ``ctrl_phase`` budget, the SRAM clock
lead and the pin places as variables, and the build keys stages on content
(record 016). A keyed rebuild of both 115 MHz layouts from synthesis gave the
release's final DEF and netlist of each, byte for byte:

::

    base def identical
    base v identical
    eco def identical
    eco v identical

Their GDS files have the release's length and differ in 2,872 bytes, the
creation dates in the headers of the library and its structures. A first
keyed rebuild had differed from the release in the routing of a few nets:
the new widening of narrow pieces had replaced the base's rerouting of three
nets in round 1. Widening now waits for a piece that survives a reroute, and
each routing check starts from the routed database that routing saved, so a
second check no longer builds on the first one's repairs. After these
rebuilds ``make -n final eco-layout grade-final`` runs no stage.

Not checked here
----------------

The grade's DRC with the kit's extra rules passed with no marker (record 021). The grade's
testbench runs, coverage and mutants are those of sign-off, on the ECO's RTL
at 7.5 ns. No RTL change was laid out.
