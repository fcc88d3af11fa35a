Design review
=============

The plan of nemours_rbn was reviewed against the requirements before any
design work. Each fault was shown with a concrete failing case, and the fix is
part of the Design specification and the Interface specification. Rows R1 to
R11 are the findings of the review, and rows C1 to C4 were found on a second
reading of the plan. The test names are testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The event counters ran on ``ctrl_clk``. Lane 0 takes an event at every
       core edge, two in each control period. A toggle per event then reads
       about 0, and a held level counts at most half. ``REJECTED`` can rise by
       2 and ``SATURATED`` by 8 in one core cycle.
     - serious
     - The counters run on ``clk`` and are read by the register file over
       synchronous paths.
     - ``peak_counters``
     - fixed; the test passes on the RTL
   * - R2
     - A lane loses a conflict in the cycle in which it takes an event into an
       empty input buffer. The stall also held the buffer's write side, so the
       event was lost, about one in 16 on uniform bins.
     - serious
     - The stall holds the read side of the buffer and the later stages only,
       and enters the next value of ``evtN_ready``.
     - ``conflicts`` and ``workload``, whose scoreboard finds every taken
       event in the map or in ``REJECTED``, and an assertion that every
       handshake writes the input buffer
     - fixed; the test passes on the RTL
   * - R3
     - Two updates to one bin are dispatched three cycles apart. The later
       port A read meets the earlier port B write on the same edge and
       address, which the macro does not handle (datasheet, introduction).
       Its simulation model writes cleanly, so no simulation would show it.
     - serious
     - That read is not issued, and the second delayed copy of the result
       supplies the base.
     - ``same_bin`` with updates 1, 2, 3 and 4 cycles apart on one bank, and
       an assertion in the bank that port A never reads the word that port B
       writes on the same edge
     - fixed; the test passes on the RTL
   * - R4
     - The bank was taken from ``energy_bin[2:0]`` in one place and from the
       bin's three low bits in another. Lane 0 at bin 0x020 and lane 1 at bin
       0x121 conflict in bank 1 by the first rule and go to banks 0 and 1 by
       the second, so model and RTL would differ.
     - serious
     - The bank is bin[7:5] (``energy_bin[2:0]``) and the word is
       ``{energy_bin[6:3], q_bin[4:0]}``.
     - ``conflicts`` with this case, and the per-cycle trace against the
       reference model
     - fixed; the test passes on the RTL
   * - R5
     - ``ctrl_rst_n`` falls 0.1 ns before a ``clk`` edge while events stream.
       The run bit cleared through its asynchronous reset inside the setup
       window of the ``evtN_ready`` register, so an event could be lost or
       taken twice.
     - serious
     - Both resets are asserted and released through synchronizers on
       ``clk``, bypassed only in ``shift``. The minimum reset length includes
       the synchronizer cycles.
     - ``reset_ctrl``, ``reset_core``, ``reset_both`` and the sign-off
       crossings check
     - fixed; the test passes on the RTL
   * - R6
     - Software stops a run and writes the table at once. An event still in
       an input buffer reads the single-port table at the core edge at which
       the write arrives, so the lookup or the write is lost.
     - serious
     - Table writes are refused with SLVERR from the start of a run until its
       drain has ended, during readout and during core reset.
     - ``axi``
     - fixed; the test passes on the RTL
   * - R7
     - A control-to-core strobe lasts two core cycles. A readout command was
       seen in both, restarted the readout and streamed bin 0 twice.
     - minor
     - The core acts on a control strobe only in the core cycle that the
       divider phase marks.
     - ``readout`` (exactly 4,096 words, ``rdo_last`` on the last)
     - fixed; the test passes on the RTL
   * - R8
     - The stage table added up to 32 cycles while the text put the bank
       write at n+2, which is 31. With the write at n+3 one delayed copy of
       the result is not enough for forwarding.
     - serious
     - Write at n+3 with two delayed copies, 32 cycles from acceptance to the
       write, 33 with one wait in the input buffer, 7 cycles of margin to the
       40-cycle drain.
     - ``latency`` (exactly 32) and the conflict-free latency figure of
       ``workload`` (at most 40)
     - fixed; the test passes on the RTL
   * - R9
     - Only ten SRAM clock pins were on the early branch, but every bank has
       ``A_CLK`` and ``B_CLK``, so there are 18. The write-port inputs of all
       eight banks lost the hold cover.
     - minor
     - All 18 pins are on the early branch, with at least three leaf
       buffers.
     - clock tree report of the SRAM clock pins (arrival against the register
       mean at the slow and fast corners)
     - fixed; the clock report passes on the routed layout (SRAM pins 0.419 to 0.467 ns early at the slow corner, within the derived range of the Design specification, Clock tree; slew at most 0.08 ns)
   * - R10
     - The SRAM pin figures were too low. At the table's largest clock slew
       the address hold is 1.38 ns at the slow corner and 0.64 ns at the fast
       one, where 1.05 and 0.40 had been quoted.
     - minor
     - The figures are quoted at 0.2 ns of clock slew, and the SRAM clock
       pins are held to that slew at the slow corner.
     - clock tree report of the SRAM clock pins (slew at every pin), and
       hold slack at the SRAM inputs in sign-off
     - fixed; SRAM clock slew is at most 0.08 ns at the slow corner, and after the hold repair of run 008 every SRAM input meets hold at both corners in sign-off (worst hold +0.070 ns)
   * - R11
     - The floorplan drawing put a 191.34 um table in a 190 um slot and
       219.77 um banks in 220 um rows, leaving no room for halos.
     - minor
     - Redrawn with the exact sizes. After halos the channels keep 100 to
       140 um of rows, 137 um with the floorplan's 20 um halos.
     - floorplan check (overlaps, halos, keep-out, utilization) on the placed
       design
     - fixed; the floorplan check passes on the placed design
   * - C1
     - A register write to a run constant, or a control reset, during a run
       changed the constants that the lanes use, so one run's events went
       into bins of two different maps.
     - serious
     - The run constants are copied into the core at ``START`` and held until
       the next ``START``. A control reset ends a run through the normal
       drain.
     - ``reset_ctrl``
     - fixed; the test passes on the RTL
   * - C2
     - Both resets are low. Holding the divider in this joint reset stopped
       ``ctrl_clk``, so the control registers, which reset on a clock edge,
       never saw one and left reset in an unknown state.
     - serious
     - Both resets are synchronized on ``clk``, the divider is held only while
       both are active, and the control reset is held for two ``ctrl_clk``
       edges after the divider restarts.
     - ``reset_both``
     - fixed; the test passes on the RTL
   * - C3
     - The control side answered a table write with OKAY when it passed the
       write to the core. A core reset beginning during that crossing dropped
       the write, and software believed the entry was loaded.
     - serious
     - The response is given only after the core confirms the write, and is
       SLVERR when the core reset is active or begins first.
     - ``axi`` and ``reset_core``
     - fixed; the test passes on the RTL
   * - C4
     - The outcome of ``START`` during readout or clear was not defined. If it
       were carried out, the run would add events to bins that the readout
       then clears, and counts would be lost.
     - serious
     - ``START``, ``READOUT`` and ``CLEAR`` are refused with SLVERR unless the
       core is ``IDLE``, and ``STOP`` unless it is in ``RUN``. A refused
       command changes nothing.
     - ``axi``
     - fixed; the test passes on the RTL

The review recomputed these budgets and found them to close: utilization of
52.3% for a 2,380 x 1,830 um core less the keep-out at a ratio of 1.30, pins
on every edge, the SRAM read path with the early clock, the stall loop,
sustained throughput of 2 - (1/8)(511/512) = 1.875 events per cycle, and the
forwarding depth for distances 1 to 3. It left the IR drop, clock insertion
delay, ECO timing, scan chain balance and the vertical routing capacity of the
gaps between bank columns without figures. The Design specification now
derives the IR drop, chain balance and gap capacity as estimates. Insertion
delay is now measured by the clock report (2.006 ns mean at the slow corner),
and the ECO's timing by its sign-off run (record 013).

133 MHz grade
-------------

The plan of the 133 MHz grade (Design specification, 133 MHz grade) was
reviewed against its budgets before any RTL change. Rows G1 to G5 are the
findings of that review. Rows H1 to H15 were found by a second reader who was
given only the requirements and the plan's section, and who worked the
accumulate loop of the farthest bank, the stall of the farthest held
register, SRAM read and write at both corners, the port paths and the drain
after the last event through it. Nothing was run for either reading. The
status column says what a run has shown since. The grade keeps the ECO
revision's RTL (Design specification, 133 MHz grade), so the findings on the
RTL changes apply to their trial, not to the grade.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The accumulate-loop change aimed at B4 alone, while at 7.5 ns A2 has
       -0.019 ns and B1 to B3 have +0.107, +0.083 and +0.009 ns, and A2's
       result registers already lie within 350 um of their pins.
     - serious
     - Change 2 in all eight banks, each with a slack target of its own.
     - grade's timing budget, one row per bank
     - met without the change: every bank at +0.671 ns or more at 7.5 ns in the grade's sign-off layout (run 020)
   * - G2
     - A registered ``rdo_ready`` takes word W twice when ``rdo_ready`` is 1
       now and was 0 in the cycle before, and drops one in the opposite case.
     - serious
     - A skid output stage in which ``rdo_ready`` enables only the head and
       skid registers (change 7).
     - ``readout`` and ``reset_core`` under random ``rdo_ready``, counting
       4,096 words and checking every word and ``rdo_last``, on the grade's
       RTL and netlist
     - not needed: the grade keeps the released readout, whose ``rdo_ready`` path meets 7.5 ns by +0.446 ns; the skid stage passed in the trial (run 019)
   * - G3
     - ``ctrl_phase`` fell under the 50% rule for other ports, 3.75 ns outside
       at 7.5 ns in place of 4.35 ns.
     - minor
     - The grade's limits give it 4.35 ns, and the shared constraints take a
       budget variable.
     - sign-off ``sdc`` and port checks of the grade
     - fixed in the constraints; sign-off ``sdc`` passes on the grade
   * - G4
     - The die goal bounds only the area, so another aspect ratio or pin
       order would pass it.
     - minor
     - An own check of outline, pin names, places and order, keep-out and
       TopMetal2 feed points against the base.
     - ``make check-grade-outline``, shown failing by
       ``make test-check-outline``
     - check written, passes on the grade since its pins take the base's places, fails as it must
   * - G5
     - Only the ten worst endpoints were known, so any endpoint between
       +0.786 and +1.195 ns, or any ``ctrl_clk`` path under 2.39 ns, was on
       no list.
     - serious
     - Every failing endpoint of the released layout listed before the RTL
       changes were chosen.
     - run record Failing endpoints at 133 MHz (204 endpoints, 23 registers)
     - done
   * - H1
     - A2's failing path starts at ``forward_delayed1``. Moving only the
       ``forward_result`` select behind the add keeps a 3:1 select ahead of
       the second adder, so A2 stays below zero.
     - serious
     - The base register of change 2 is loaded one cycle early from the
       result, the first delayed copy or ``A_DOUT``, so both adders start at
       a bare register. The SRAM clock lead pays for the select on the read
       data.
     - ``same_bin`` and ``workload`` on the grade's RTL, the grade's timing
       budget per bank
     - met without the change, as G1
   * - H2
     - B4 needs 0.704 ns, and the saturation clamp still fans the carry out
       to 32 bits inside the loop.
     - serious
     - Result registers of every bank placed beside their pins from the first
       placement. A stored raw sum with a sticky flag was not taken, because
       change 2 removes the select's fan-out and keeps the flag's timing.
     - grade's B4 loop at placement and sign-off
     - met without the change, as G1
   * - H3
     - The +0.15 ns target had no derivation and no stage at which it is
       measured.
     - minor
     - Every bank meets setup at sign-off, and is judged at placement
       against +0.3 ns.
     - grade's run records, loop groups per stage
     - each bank measured at sign-off (run 020)
   * - H4
     - The grade changes cycle behaviour, and a source with gaps at fixed
       cycles can meet a stall at other events than in the ECO revision.
     - serious
     - The grade has its own reference latency. Its traces are compared with
       the model at the grade's latency and with the ECO revision's traces,
       which show what differs.
     - grade model comparison and trace comparison with the ECO revision
     - resolved by keeping the ECO's RTL: the traces of both are the same; the trial's differences are in run 019
   * - H5
     - A head register that loads only on ``rdo_ready`` deadlocks a sink that
       waits for ``rdo_valid`` first, and the skid register needs
       ``rdo_ready`` too.
     - serious
     - The head loads while empty or on ``rdo_ready``, the skid register
       loads when the head is full and ``rdo_ready`` is low, and both sit at
       the east pins within 2.94 ns of the port.
     - ``readout`` with ``rdo_ready`` low until ``rdo_valid`` rises and at
       60% random
     - tried in the trial only (run 019); the grade keeps the released readout
   * - H6
     - The done bit could rise while the last word is still held in the
       head or skid register.
     - minor
     - The readout ends on the port handshake of the word with ``rdo_last``.
     - ``readout``, which holds ``rdo_ready`` low with words pending
     - tried in the trial only (run 019)
   * - H7
     - The depth of the output buffer was not derived with the skid stage.
     - minor
     - With ``rdo_ready`` high the skid register stays empty and the buffer
       moves a word a cycle, so its depth is unchanged.
     - ``readout`` at 100% ``rdo_ready``, one word a cycle
     - tried in the trial only (run 019)
   * - H8
     - A strobe register held by the stall would count one event several
       times.
     - minor
     - Strobe registers on the free clock, one cycle a strobe.
     - ``peak_counters``, ``conflicts``
     - tried in the trial only; its strobes failed the testbench's exact accepted counts (run 019)
   * - H9
     - The lead range lacked the read data hold bound and a build tolerance.
     - minor
     - Read data hold bounds added (6.30 ns slow, 2.28 ns fast), build
       accepted at 0.7 ns or more. The reader's 1:1 arithmetic was not taken,
       since the specification's bounds divide by the 5% derates.
     - ``make clock-report`` on the grade at both corners
     - lead 0.771 to 0.810 ns slow, 0.369 to 0.378 ns fast, inside the grade's ranges (``make clock-report-grade``)
   * - H10
     - Resets, test inputs and scan outputs keep half a period outside, 3.75
       ns in place of 4.35 ns, unlike ``ctrl_phase``.
     - serious
     - Kept as the grade's limits state them (50% for other ports). The
       integration notes give the chip the 3.75 ns.
     - sign-off ``sdc`` and port checks of the grade
     - as specified; the integration notes give the chip 3.75 ns
   * - H11
     - Static IR drop was not derived again at 133 MHz.
     - minor
     - The released drop is 0.036%, about a hundredth of the 3% limit, so
       the grade's drop is read from its sign-off run.
     - grade's sign-off ``ir`` check
     - 0.41 mV (0.034%) in the grade's sign-off run (run 020)
   * - H12
     - The added cells raise the utilization of the fixed core above 52%.
     - minor
     - The outline is fixed by the chip, so the grade's utilization is
       reported, not held to 52%.
     - ``make check-floorplan`` on the grade
     - placed cells and macros fill 55.5% of the fixed core (``make check-floorplan-grade``)
   * - H13
     - The divider had no fallback if synthesis and repair do not close it.
     - minor
     - Split the failing stage, latency 35, drain margin 4.
     - divider group at the grade's first placement
     - not needed: the divider met 7.5 ns (+0.268 ns, run 020)
   * - H14
     - A signed low byte or truncated partial products lose bit-exactness of
       the cross term.
     - minor
     - Unsigned low byte, signed high byte, full-width sum before the shift.
     - ``range`` and ``workload`` against the reference, equivalence of the
       grade's netlist with its RTL
     - tried in the trial only: bit-exact in a scratch testbench (run 019)
   * - H15
     - The reset of the added registers was not stated.
     - minor
     - Added valid bits reset as their neighbours, data registers not.
     - ``reset_core``, ``reset_both`` and the four-state check
     - tried in the trial only (run 019)

Power at 115 MHz
----------------

The plan of the lower-power revision (Design specification, Power at
115 MHz) was reviewed against the ECO revision's measured power before any
RTL change. Rows P1 to P4 are the findings of that review. Rows L1 to L11
were found by a second reader who was given only the requirements and the
specification's power section and worked concrete cases through it. The
status column says what a run has shown since.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The first list of sources could not reach 23.9 mW: the lanes' flops
       are clocked only while they hold events, the SRAM wrappers already
       assert ``MEN`` only on an access, and gating the 18 SRAM clocks saves
       0.011 mW for 0.047 mW of gates. The control units give at most
       3.99 mW.
     - serious
     - Lanes and SRAMs dropped as sources; a budget for each item (control
       registers at least 2.8 mW, clock trunk and leaves at least 1.3 mW,
       logic at least 0.2 mW).
     - ``make power-report`` on the ECO's and the revision's sign-off runs
     - met: 22.829 mW in the revision's sign-off run (run 024), control units' flops 3.17 to 0.64 mW, clock network 7.42 to 5.07 mW
   * - P2
     - A unit gate enabled only by the OR of its stage valids loses the first
       event after an idle spell (stale input buffer entry), never raises
       ``evtN_ready`` after ``START`` on an idle lane, and streams stale
       readout words from a closed bank.
     - serious
     - The unit enable is the OR of every enable beneath it: the push, the
       buffer's valid, the stage valids, a change of ``evtN_ready``, and for
       a bank the dispatch valid, its valid bits and the readout's read and
       clear.
     - per-cycle traces equal to the ECO's on both stimuli, the 12 testbench
       runs on the RTL and both netlists, the unit gate enable rows of the
       timing budget
     - fixed: traces equal the ECO's byte for byte, all 12 runs pass on the RTL and both netlists (sign-off gatesim), every lane and bank register proved by ``make lp-rtl-equiv``; the lane gate without the push term fails it
   * - P3
     - A register file gate below the ``ctrl_clk`` gate puts two gates in
       series and moves ``ctrl_clk`` from +0.004 ns to about +0.115 ns
       against ``clk`` at the fast corner, outside -0.19 to +0.10 ns.
     - minor
     - The register file's gates stand beside the ``ctrl_clk`` gate, so
       every ``ctrl_clk`` register keeps exactly one gate.
     - the clock report's ``ctrl_clk`` offset at each corner, sign-off hold
     - held: ``ctrl_clk`` registers -0.011 ns from the ``clk`` mean at the fast corner and +0.002 ns at the slow one; sign-off hold +0.058 ns (run 024)
   * - P4
     - "No enable from a later stage" contradicts the stall, which reaches
       every lane stage gate from the arbiter.
     - minor
     - Every enable is a function of this cycle's registered state, the
       input ports and the stall.
     - the timing budget's enable rows
     - held: unit gate enables +1.406 ns, control register enables +1.691 ns, register file enables +6.141 ns at the slow corner (run 024)
   * - L1
     - Read as gates on ``clk``, the register file gates would time 220
       ``ctrl_clk`` registers at 8.695 ns, leaving 0.90 ns after the AXI
       input budget, and their offset would fall outside the window check.
     - serious
     - ``ctrl_clk`` is created on the output of every gate in the clock and
       reset unit, so the registers behind the new gates are ``ctrl_clk``
       registers; the specification says so.
     - sign-off slack on the AXI paths, the clock report's ``ctrl_clk``
       offset
     - fixed in the specification; AXI4-Lite inputs +5.119 ns, ``ctrl_clk`` offset as P3 (run 024)
   * - L2
     - A setup multiplier of 2 alone on the register file gate enables moves
       their hold check one ``clk`` period later.
     - minor
     - A hold multiplier of 1 on the same paths, with its reason.
     - sign-off hold and the exceptions check
     - fixed in the constraints (register file gates)
   * - L3
     - Lane and bank registers now sit behind two gates, which moves them
       against their SRAM pins and against the arbiter.
     - minor
     - The tree balances the gated branches, and the SRAM branch is delayed
       to its lead over the register mean measured after the tree.
     - the clock report's lead and skew at each corner, sign-off setup on the
       stall loop and SRAM paths
     - held: SRAM lead 0.543 to 0.582 ns slow, 0.223 to 0.234 ns fast; stall loops +2.707 ns and +2.985 ns (run 024)
   * - L4
     - A bank unit gate taking the stall through the dispatch valid would put
       the stall loop into an early gate.
     - note
     - None needed: the dispatch valid is the arbiter's dispatch register.
     - the timing budget's unit gate rows
     - no fault; the specification says so
   * - L5
     - The push term has 8.695 - 3.5 - 0.26 = 4.94 ns to the lane unit gate,
       less the gate's lead and the wire from the west edge.
     - note
     - Measure it as a row of its own.
     - the timing budget's row for unit gate enables from ports
     - held: +1.406 ns from the event ports to the unit gates at the slow corner (run 024)
   * - L6
     - The planned 4.30 mW leave 0.08 mW of margin, and the new gates' own
       power is not counted.
     - minor
     - Judge each change by sign-off's per-instance power, gates included.
     - ``make power-report`` on the revision's sign-off run
     - met with 1.07 mW to spare, the new gates and buffers included (run 024)
   * - L7
     - The tables did not add up: rounded groups, 6,610 of 6,627 flops,
       113 ``buf_16`` roots for 116 gates.
     - note
     - Rounding stated, the other 17 flops and the three gated nets without
       a ``buf_16`` root named.
     - the specification's tables against the breakdown
     - fixed in the specification
   * - L8
     - A gated register with a synchronous reset would keep its value
       through a core reset behind a closed gate.
     - minor
     - Every gated register keeps its asynchronous reset; the specification
       says so.
     - ``reset_core``, ``reset_ctrl`` and ``reset_both`` on the RTL and both
       netlists, the RTL equivalence with gates read as enables
     - fixed in the specification; the reset runs pass on the RTL and both netlists, and ``make lp-rtl-equiv`` proves every gated register from reset
   * - L9
     - A partial AXI write to a setting would change it in the ECO while the
       "full write" gate stays closed.
     - minor
     - The gate's condition is the ECO's own write enable, which writes only
       with all four strobes; the specification says so.
     - ``axi`` on the RTL and both netlists, the RTL equivalence
     - no fault; the specification says so
   * - L10
     - Only the traces and a proof on the clock and reset unit check that
       every register loads as in the ECO.
     - minor
     - An equivalence check of the revision's RTL against the ECO's, with
       each gate read as an enable, unit by unit.
     - ``make lp-rtl-equiv``, shown failing without the lane's push term
     - done: six units proved in about two minutes; the team's equivalence tool did not decide it (Tools, Equivalence of the lower-power revision's RTL with the ECO's)
   * - L11
     - The eased slew aim is held only at the SRAM pins.
     - minor
     - The clock report holds every register and gate clock pin to 0.2 ns at
       the slow and fast corners.
     - the clock report of the revision
     - done: largest register or gate clock-pin slew 0.129 ns slow, 0.059 ns fast (run 024), after the clock report failed attempts 1 to 4

Compact derivative at 115 MHz
-----------------------------

The plan of the compact derivative (Design specification, Compact derivative
at 115 MHz) was reviewed against its budgets and physical feasibility before
any layout, from the requirements, the plan, the released floorplan, pin and
grid scripts, the layout records and the SRAM macros' abstracts, with the
base's placed cell areas by unit; nothing was run for the review. Rows CD1 to
CD3 are its findings, named apart from the C rows above. The status column
says what a run has shown since.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CD1
     - The lane zone was sized from the lanes' flops alone. With their logic
       the lanes take about 340,000 um² in the base's west zone, which in a
       370 um zone is 55 to 60%, against a placement density of 0.60. The
       gaps had been sized at 110 um where the released layout routes with
       40.16 and 91.63 um.
     - serious
     - The column gap as released (91.63 um), the lane zone about 450 um
       wide; lane 0's first stages may use the west end of the register
       file's strip.
     - placement density and global-route overflow by zone on the first
       placed trial
     - done: lane zone 480.02 um wide at 39.6%, the lanes' cells 239,338 um²
       in all, channels at about 65%, no global-route overflow in any zone
       (run 026)
   * - CD2
     - The die goal is missed as written and is not checked: the flow rounds
       a 2,174 x 1,664 um core up to 2,174.40 x 1,666.98 um, a die of
       3,706,438 um², and the released limits allow up to 4,116,000 um² with
       no ratio.
     - serious
     - The core set on the grid at 2,174.40 x 1,663.20 um (4,530 sites, 440
       rows), a die of 2,193.60 x 1,685.88 um = 3,698,146 um², ratio 1.301;
       the die goal in the derivative's sign-off configuration; the ratio,
       keep-out and pin order per edge in the project's outline check.
     - the sign-off goal ``die_area_um2`` at most 3,700,000, and ``make
       check-compact-outline`` with its failing cases
     - done: die 3,698,146 um² in sign-off, outline check passing and shown
       failing on swapped pins, a table turned the other way and a wire in
       the keep-out (run 026)
   * - CD3
     - An event input that crosses a turned table runs about 221 um on
       Metal5, the top signal layer, into a ``sg13g2_buf_2`` port buffer: an
       antenna ratio of about 218 against the kit's 200, on all 68 event
       inputs.
     - minor
     - A port buffer with a larger gate (``sg13g2_buf_4``, ratio about 148)
       or a diode on these inputs.
     - sign-off's antenna check on the first routed trial
     - done by diodes: the drive-4 port buffers were placed but repair sized
       most of them down; the router's antenna repair put a diode on 66 of
       the 68 event inputs, and sign-off's antenna check passed (run 026)

The review recomputed the width (2,172.3 um) and the height stack
(1,662.74 um) in the gridded core, the TopMetal1 straps' crossings of each
turned table's supply pins, the free Metal5 tracks over a turned table, the
room for the 20 test pins between the tables, both loops, the SRAM clock lead
and the IR drop, and found them to close. It left open, not shown failing,
that every Metal2 pin of a turned table leaves against Metal2's preferred
direction; the first routed trial reached every one with no violation (run
026). It estimated the smallest die of this arrangement at about
3,650,000 um².

1024-pixel derivative at 115 MHz
--------------------------------

The plan of the 1024-pixel derivative (Design specification, 1024-pixel
derivative at 115 MHz) was reviewed against its budgets and limits before any
layout, from the requirements, the plan, the released specification,
interface, integration notes, floorplan and pin scripts, the table RTL, the
power by unit and the limits, with the Liberty and LEF views of both table
macros; nothing was run for the review but arithmetic and comparisons of the
Liberty tables. Rows K1 to K3 are its findings. The status column says what a
run has shown since.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - The table read path was budgeted at the Liberty table's smallest slew
       and load. At the specification's point the 1024x64 read takes 7.42 ns
       at the slow corner against 6.55 ns for the 512x64, 0.91 ns more with
       the derate, so the base's read margin of +1.006 ns at a lead of
       0.43 ns falls to about +0.10 ns, and a tree at 0.30 ns passes the
       released clock report (least 0.29 ns) while failing setup.
     - serious
     - The tables' clock branch built to lead by about 1.0 ns at the slow
       corner; the derivative's clock report holds a table lead range
       derived again for the new macro; the timing budget gives the table
       read path rows of its own at every trial.
     - the derivative's clock report with the table range and its failing
       demonstration, the timing budget's table rows, sign-off setup
     - done: the tables' branch built to 1.0 ns leads by 1.055 to 1.064 ns
       at the slow corner and 0.452 to 0.456 ns at the fast one; table read
       data +0.782 ns of setup; range derived again as 0.67 to 2.82 ns slow
       and 0.34 to 2.57 ns fast, held by the clock report and shown failing;
       sign-off setup +0.468 ns (run 028)
   * - K2
     - At 52% the flow would size a die of about 4,544,000 um², over the
       locked 4,116,000 um², and the floorplan check would fail 57.4%
       against 52% plus or minus 1.
     - minor
     - The core set at the base's 2,287.68 x 1,761.48 um; the derivative's
       utilization by the rule, about 57.4%, its own figure in the floorplan
       check and the specification.
     - sign-off's die goal; the floorplan check with the derivative's figure
     - done: core set at 2,287.68 x 1,761.48 um, die 4,115,843 um² within
       the goal; 57.5% by the rule, held by the floorplan check against
       57.4% (run 028)
   * - K3
     - The slot holds on the north and east edges only. Neither pin method
       of the flow gives the planned west edge: spreading by order puts lane
       0's 36 pins at about 12.8 um pitch against 0.84 um, and the base's
       places leave lane 1's pins in front of table 1. Table 0 snaps down to
       y 1,432.62 um.
     - minor
     - The west pins set at exact places: the base's, lane 1's group moved
       north past the taller table, each ``evtN_pixel[9]`` beside
       ``evtN_pixel[8]``; held by the outline check; the integration notes
       give lane 1's new span.
     - the derivative's outline check against the base and its failing
       demonstrations; the integration notes' pin table
     - done: lane 1's pins 145.32 um north (y 376.74 to 663.18), each tenth
       pixel pin 0.84 um above the ninth, 26 of lane 0's pins one pitch on;
       the outline check passes and fails on its four bad inputs; lane 0's
       table at y 1,432.62 um (run 028)

Power recovery of the 1024-pixel derivative
-------------------------------------------

The plan to lay the 1024-pixel derivative out again to at most 23.5 mW
(Design specification, 1024-pixel derivative at 115 MHz, Power recovery) was
reviewed against its budgets before any attempt, from the requirements, the
plan, the derivative's and the lower-power revision's layout records, power
by group and unit, zone reports and specification sections; nothing was run
for the review but arithmetic. The first draft set 23.4 mW, budgeted lane 0's
clock and the tree apart and named a move of table 0. Rows W1 to W5 are its
findings. The status column says what a run has shown since.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - Lane 0 (at least 0.25 mW) and the tree (at least 0.15 mW) were
       budgeted apart, but the whole clock network rose 0.246 mW, and lane
       0's flops and logic 0.125 mW, which leaves the tree 0.121 mW short of
       its own budget even with a perfect layout. The banks' clock +0.15 and
       the shared buffers' -0.15 are one change of attribution.
     - serious
     - The budget is kept in pools by group: clock network +0.25, lane 0's
       flops and logic +0.13, the other units' +0.13 mW over the lower-power
       revision; per-unit clock rows are attribution only.
     - the power breakdown by group and unit of each attempt against run 028
     - done: both attempts recorded by group and unit (run 030); the
       released layout's clock network is 4.972 mW against the lower-power
       revision's 5.070, its logic 3.323 against 3.313 and its registers
       11.116 against 11.055 mW
   * - W2
     - The tree's causes cannot give 0.15 mW: 87% of its rise is clock
       switching on the same sinks, which is wire and follows placement; the
       tables' branch, longer bank branch and gate buffers come to about
       0.10 mW. The lower-power revision's tree led by 0.54 to 0.58 ns, below
       the tables' least lead, and the lanes' gate buffers hold the 0.2 ns
       clock-pin bar.
     - serious
     - The tree item is at most 0.10 mW; clock wire is counted with the
       placement items; one SRAM branch for banks and tables at about 0.8 to
       1.0 ns is an option; gate buffers stay while a pin would pass 0.2 ns.
     - the clock report of each attempt with the table and bank leads and
       the clock-pin slew; the power breakdown's clock part
     - done: one SRAM branch built to 0.9 ns needs no delay buffer and leads
       by 0.78 to 0.81 ns at the slow corner (13 delay buffers and a root
       gone); two gate buffers remain, on two arbiter dispatch gates; largest
       register or gate clock-pin slew 0.149 ns slow; table range derived
       again as 0.54 to 3.32 ns slow and 0.26 to 2.60 ns fast (run 030)
   * - W3
     - At 23.4 mW 8 uW were left: the lower-power revision plus the tables is
       23.392 mW, and the derivative's own ``workload`` run (1.889 against
       1.871 events per cycle) raises activity by an amount no layout
       recovers.
     - serious
     - The target is 23.5 mW, and the derivative's routed netlist is first
       measured on the lower-power revision's ``workload`` events to split
       activity from layout.
     - the split run, recorded before the first attempt
     - done: the released layout drew 23.818 mW on the lower-power
       revision's events, so its own workload costs 0.077 mW and the layout
       0.426 mW over 23.392 mW (``make power-split-px1024``, run 030)
   * - W4
     - The lane item aimed at the strip east of table 0, but the lower-power
       revision had more lane cells there; the real shift is +27,760 um² into
       the middle band. Table 0 cannot move.
     - serious
     - The lane item traces the middle band's lane cells by unit and the nets
       that pull them; the macro places are fixed.
     - the zone report by unit at placement and on the routed layout of each
       attempt
     - done: the zone report gives the lanes' cells by unit; the rise was
       lane 0's square root (22,990 um² against none). A region for that
       unit brought it back but pushed lane 1 east and saved 14 uW (attempt
       1, taken out); the released layout keeps both square roots in the
       middle band as the lower-power revision keeps lane 1's, and lane 0's
       clock is 1.537 against 1.671 mW there (run 030)
   * - W5
     - The difference table's rest row read -0.01 mW (it is +0.00), and
       "registers 2.48 ns behind the clock pin" was listed as a loss though
       the lower-power revision's mean is 2.49 ns.
     - minor
     - Row corrected; attempts are judged by clock switching power and clock
       wire length, not tree depth.
     - the records of the attempts
     - done: attempts judged by global route wire, zone report and clock
       switching power (2.842, 2.752 and 2.562 mW in run 028, attempt 1 and
       attempt 2, run 030)
