# nemours_rbn

nemours_rbn is the event-rebinning engine of a neutron chopper-spectrometer
detector back end, one chip per 512-pixel detector bank (1024 pixels in one
derivative), on IHP SG13G2 at
115 MHz. Two event lanes look up each pixel, compute final velocity, energy
transfer and momentum transfer, and bin the event into a 128 x 32
energy-momentum map held in eight bank accumulators. A readout engine streams
and clears the map, and software controls the block over AXI4-Lite.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of flow run 010 (`make layout-image`). The
133 MHz grade's layout (record 020) is in
[doc/images/layout_133.png](doc/images/layout_133.png) (`make layout-image-grade`),
the lower-power revision's (record 024) in
[doc/images/layout_lp.png](doc/images/layout_lp.png) (`make layout-image-lp`),
and the compact derivative's (record 026) and the 1024-pixel derivative's
(record 028) below.

## Revisions

The block is delivered in six configurations with the same ports but for the
1024-pixel derivative's two tenth pixel bits. The first four share the pin
places and order, outline, keep-out, SRAMs and power grid; the compact
derivative keeps the pin edges and order, the keep-out corner and the grid's
pitch in a smaller outline; the 1024-pixel derivative keeps the base's
outline, keep-out, grid and north and east pins, with lane 1's pins moved
north on the west edge. The base and ECO
revisions run at 115 MHz and share one clock tree:

- **Base.** Bank conflicts are won by the lanes in turn. Its RTL is `rtl/`,
  frozen since commit `e94db5c`, and `make final` rebuilds its routed layout.
- **ECO.** Lane 0 wins bank conflicts unless lane 1 has lost its last two, in
  which case lane 1 wins (interface specification, Bank conflicts and merges).
  Its RTL is `rtl/` with `eco/arbitration.patch`, and its layout is the base's
  routed database changed by the scripted stage `flow/eco.tcl`, which wires the
  new rule from seven spare cells beside the arbiter (`make eco-layout`).

- **133 MHz grade.** The ECO revision's function and RTL with `clk` at
  7.5 ns and `ctrl_clk` at 15.0 ns, in a layout of its own that takes the
  base's pin places (`make grade-final`). Its constraints are the shared ones
  read after `constraints/grade_133.sdc`, and its limits are
  `signoff/nemours_rbn_133.limits.toml`. The RTL changes that its plan held
  in reserve are `grade/timing.patch`, tried and not taken (record 019).
- **Lower-power revision.** The ECO revision's function at 115 MHz, cycle for
  cycle, with clock gates on the control registers and a unit gate ahead of
  each lane's and bank's stage gates (`lp/power.patch` on the ECO's RTL), in
  a layout of its own that takes the base's pin places and its own clock tree
  settings (`make lp-final`). Its limits are the 115 MHz ones, with a goal of
  at most 23.9 mW on the workload (specification, Power at 115 MHz).
- **Compact derivative.** The lower-power revision's RTL and function at
  115 MHz in a die of 2,193.60 x 1,685.88 um (3,698,146 um², 10% below the
  base's), with the pixel tables turned and stood on the west edge, the
  base's pin edges and order, and the lower-power revision's tree settings
  (`make compact-final`). Its limits are the 115 MHz ones, with goals of a
  die of at most 3,700,000 um² and at most 23.9 mW on the workload
  (specification, Compact derivative at 115 MHz).

- **1024-pixel derivative.** The lower-power revision's function at 115 MHz
  with a 10-bit pixel number and a 1024x64 pixel table in each lane (its RTL
  is the lower-power revision's with `px1024/rtl.patch`, its bench the
  ECO's with `px1024/bench.patch`), in the base's outline with the base's
  macro places but for the taller lane 0 table, and lane 1's pins 145.32 um
  further north (`make px1024-final`). Its limits are the 115 MHz ones, with
  a goal of at most 23.9 mW on the workload (specification, 1024-pixel
  derivative at 115 MHz).

![Compact derivative, routed layout](doc/images/layout_compact.png)

The picture is the compact derivative's routed layout of record 026 (`make
layout-image-compact`).

![1024-pixel derivative, routed layout](doc/images/layout_px1024.png)

The picture is the 1024-pixel derivative's routed layout of record 028
(`make layout-image-px1024`): the taller tables in the west corners, lane 1's
pins above table 1.

The integration notes tell you how to choose among them.

## Targets and results

Figures of the base and ECO revisions are from `make signoff` on a clean
checkout of commit `d4ac875` (release 1.0, record 015), which rebuilt both
layouts and signed both off, and the release 1.1 to 1.4 runs (records 022,
025, 027 and 029) gave the same figures. Figures of the 133 MHz grade are
from `make signoff-grade` on its layout of record 020 (sign-off run
`nemours_rbn_133`), those of the lower-power revision from `make signoff-lp`
on its layout of record 024 (sign-off run `nemours_rbn_lp`), and those of
the compact derivative from its sign-off run `nemours_rbn_compact` and its
own checks on its layout of record 026. Figures of the 1024-pixel derivative
are from its sign-off run `nemours_rbn_1024` and its own checks on its
layout of record 028 (commit `96bfabb`). The release 1.4 run (record 029,
commit `2cb83f1`) rebuilt all six layouts from a clean checkout, byte for
byte in their final DEF and netlist, and signed all six off under the
release bars with these figures. Another run or record
is named where it applies. Runs are
recorded in [runs/](runs/README.rst).

| Target (specification) | Base | ECO | 133 MHz grade | Lower-power | Compact | 1024-pixel | Source |
|---|---|---|---|---|---|---|---|
| Core clock: 115 MHz (8.695 ns) for base, ECO, the lower-power revision and the compact derivative, 133 MHz (7.5 ns) for the grade; setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | +0.634 ns | +0.634 ns | +0.075 ns (binning range test) | +0.736 ns (binning range test) | +0.847 ns (binning range test) | +0.468 ns | sign-off slack |
| Hold at every corner, 0.05 ns uncertainty | +0.070 ns | +0.070 ns | +0.065 ns | +0.058 ns | +0.088 ns | +0.061 ns | sign-off slack |
| Control clock at half the core clock, divided and synchronous | generated on the clock gate, timed with `clk` | same | same, 15.0 ns | same; register file gates beside the `ctrl_clk` gate | as the lower-power revision | as the lower-power revision | sign-off sdc, clocks |
| Scan shift 25 MHz | setup +22.7 ns in `shift` | +22.7 ns | +23.2 ns | +24.1 ns | +25.4 ns | +24.1 ns | sign-off slack |
| Full scan and clock gating | 6,627 scan flops in 8 chains of 828 or 829; 116 clock gates; shift simulation passes | same chains; shift passes | 6,628 scan flops in 8 chains of 828 or 829; shift passes | 6,628 scan flops in 8 chains of 828 or 829; 145 clock gates; shift passes | 6,628 scan flops in 8 chains of 828 or 829; 145 clock gates; shift passes | 6,636 scan flops in 8 chains of 829 or 830; shift passes (`make scan-shift-px1024`) | `make scan-shift`, `make eco-scan-shift`, `make scan-shift-grade`, `make scan-shift-lp`, `make scan-shift-compact` |
| Port budgets: events 3.5 ns, readout 4.3 ns, AXI4-Lite 7.8 ns; grade's `ctrl_phase` 4.35 ns | met, port skew 0.10 ns; worst port path +0.634 ns (event inputs) | same | met; worst port path +0.446 ns (readout input) | met, port skew 0.13 ns; worst port path +1.161 ns (readout input) | met, port skew 0.13 ns; worst port path +1.183 ns (readout input) | met; worst port path +0.782 ns (readout input) | sign-off sdc, clocks; records 011, 020 |
| SRAM clock lead: 0.29 to 3.71 ns slow and 0.14 to 2.28 ns fast at 115 MHz, 0.63 to 2.45 and 0.14 to 2.03 ns for the grade; SRAM clock slew 0.2 ns (slow) | 0.419 to 0.467 ns, 0.193 to 0.211 ns; 0.080 ns | clock tree unchanged (frozen) | 0.771 to 0.810 ns, 0.369 to 0.378 ns; 0.081 ns | 0.543 to 0.582 ns, 0.223 to 0.234 ns; 0.079 ns; every register and gate clock pin at most 0.129 ns slow | 0.467 to 0.517 ns, 0.189 to 0.205 ns; 0.083 ns; every register and gate clock pin at most 0.128 ns slow | banks 0.489 to 0.517 ns, 0.220 to 0.233 ns; tables 1.055 to 1.064 ns slow, 0.452 to 0.456 ns fast, against their own range of 0.67 to 2.82 and 0.34 to 2.57 ns; 0.098 ns; every register and gate clock pin at most 0.198 ns slow (`make clock-report-px1024`) | `make clock-report`, `make clock-report-grade`, `make clock-report-lp`, `make clock-report-compact` |
| Outline: die at most 4,116,000 um2 (2,306.88 x 1,784.16 um); compact derivative at most 3,700,000 um2, width 1.28 to 1.32 times the height | 4,115,843 um2 | 4,115,843 um2 | 4,115,843 um2; outline, pins, order, keep-out and feed points equal the base's | 4,115,843 um2; outline, pins, order, keep-out, SRAMs and feed points equal the base's | 3,698,146 um2 (2,193.60 x 1,685.88 um), goal at most 3,700,000; width 1.301 times the height; pin edges and order, keep-out, SRAMs and feed points as specified | 4,115,843 um2; outline, keep-out, feed points, north and east pins equal the base's; west pins with the stated moves (`make check-px1024-outline`) | sign-off goals; `make check-grade-outline`, `make check-lp-outline`, `make check-compact-outline` |
| Keep-out 200 x 200 um north-east; pin edges | empty; held | unchanged (frozen pins, pin order) | empty; held | empty; held | empty; held | empty; held | `make check-floorplan`, sign-off frozen, `make check-floorplan-compact` |
| Signals on Metal1 to Metal5, TopMetal2 left to the chip | no signal above Metal5; nothing on TopMetal2 | same | same | same | same | same | sign-off routing, `make check-topmetal2` |
| Static IR drop 3% per rail (1% share, integration notes) | 0.43 mV (0.036%); 28.2 mW on the workload | 0.43 mV (0.036%); 28.1 mW | 0.41 mV (0.034%); 32.3 mW | 0.51 mV (0.042%); 22.8 mW | 0.37 mV (0.030%); 22.8 mW | 0.56 mV (0.047%); 23.9 mW | sign-off ir, power |
| DRC with no marker, LVS clean | 0 markers, the kit's extra rules included (record 014); LVS clean | 0 markers, the kit's extra rules included (record 014); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules (record 021); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules (record 025); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules (record 026); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules (record 028); LVS clean | sign-off drc, lvs |
| About 32,000 cells, KIN_WIDTH 14 to 18 | 31,717 cells at KIN_WIDTH 14 | 31,753 synthesized from its RTL; layout 0 cells added | 31,983 synthesized at 7.5 ns | 31,139 synthesized from its RTL | 31,139 synthesized from its RTL (the lower-power revision's) | 31,289 synthesized from its RTL | synthesis |
| ECO: at most 300 instances added or moved; SRAMs, pins, grid, clock tree unchanged | not applicable | 0 added, 0 moved, 0 removed, 0 resized; 21 nets rerouted; supply and macros unchanged | not applicable (a layout of its own) | not applicable (a layout of its own) | not applicable (a layout of its own) | not applicable (a layout of its own) | sign-off frozen, goals; `make eco-supply-check` |
| Equivalence with the RTL | sign-off equiv and rtl pass on the final netlist; placed netlist proved in CI | ECO final netlist proved equal to the ECO RTL | final netlist proved equal to the ECO RTL; sign-off equiv and rtl pass | final netlist proved equal to its RTL; sign-off equiv and rtl pass; its RTL proved equal to the ECO's with gates read as enables | final netlist proved equal to its RTL; sign-off equiv and rtl pass | final netlist proved equal to its RTL; sign-off equiv and rtl pass (`make equiv-px1024`) | `make equiv`, `make eco-equiv`, `make equiv-grade`, `make equiv-lp`, `make lp-rtl-equiv`, sign-off equiv, `make equiv-compact` |
| Sustained throughput at least 1.6 events per cycle | 1.871 | 1.871 | 1.871 (1.8705) | 1.871 (1.8705) | 1.871 (1.8705) | 1.889 (1.8887, its own workload) | testbench `workload` |
| Acceptance to map write at most 40 cycles | 32 | 32 | 32 | 32 | 32 | 32 | testbench `latency` |
| ECO rule: lane 1 wins after exactly two consecutive losses | not applicable (lanes take turns) | one win in three on a persistent conflict | as the ECO | as the ECO | as the ECO | as the ECO | testbench `eco_arbitration` |
| Coverage 90% lines, 90% branches; mutant bars | 99.3%, 98.1%; 30 of 30, 18 of 20 | 99.3%, 98.1%; 30 of 30, 18 of 20 | 99.3%, 98.1%; 30 of 30, 18 of 20 | 98.9%, 97.2%; 30 of 30, 18 of 20 | 98.9%, 97.2%; 30 of 30, 18 of 20 | 98.9%, 97.2%; 30 of 30, 18 of 20 | sign-off coverage, mutants |
| Identical per-cycle traces against the trial-netlist RTL | 27,346 cycles, 0 mismatches | differs from the second conflict on, as the rule says (record 012) | the ECO's traces, byte for byte | the ECO's traces, byte for byte | the ECO's traces, byte for byte (its RTL is the lower-power revision's) | the ECO's traces, byte for byte, on the released stimuli; all 1024 pixels against the model (`make px1024-trace-compare`, `make px1024-model-compare`) | `make trace-compare`, `make eco-trace-diff`, `make grade-trace-diff`, `make lp-trace-compare`, `make compact-trace-compare` |
| Power on the workload: at most 23.9 mW for the lower-power revision and both derivatives | 28.2 mW | 28.1 mW | 32.3 mW | 22.8 mW (22.829) | 22.8 mW (22.804) | 23.9 mW (23.895) | sign-off power, goals |

## Closed and open

**Closed.** Release 1.4 is the design of commit `2cb83f1`, tagged
`release-1.4`. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
built the six layouts and their views, ran the project's own checks and
ended in **SIGNOFF PASS** under the release bars for the base (31 checks),
the ECO revision (32), the 133 MHz grade (31), the lower-power revision (31),
the compact derivative (31) and the 1024-pixel derivative (31), with `record`
comparing every main figure with `runs/signoff.csv`, in one call that
exited 0 (record 029). The first five configurations' layouts are those of
release 1.3 and the 1024-pixel derivative's that of record 028, byte for
byte in their final DEF and netlist.

The 1024-pixel derivative is the lower-power revision's function with a
10-bit pixel number and a 1024x64 table in each lane, in the base's outline
(die 4,115,843 um2) at 57.5% utilization by the specification's rule, with
23.895 mW on the workload against the goal of at most 23.9 mW, setup
+0.468 ns and hold +0.061 ns (record 028). Its own checks pass: outline
against the base's with the stated west-edge moves, clock report with the
tables' own lead range, floorplan with its planned 57.5%, TopMetal2, scan
shift, unknown outputs after reset, equivalence of the final netlist with its
RTL, traces equal to the ECO's on the released stimuli and to the model on
all 1024 pixels, and its bench's own tests. DRC with the kit's extra rules
found 0 markers in 862 rules on the GDS of the same layout built in its trial
folder, whose shapes are the signed-off GDS's (record 028). Its LEF and
Liberty views are committed in `views/px1024/` and held by the `rebuilt`
check.

The compact derivative is the lower-power revision's
function in a die of 3,698,146 um2 (goal at most 3,700,000 um2, 10.1% below
the base's 4,115,843 um2), width 1.301 times the height, at 57.7%
utilization by the specification's rule (base 51.9%), with 22.80 mW on the
workload, setup +0.847 ns and hold +0.088 ns; its final GDS passed DRC with
the kit's extra rules (record 026). Its views (`make handoff-compact`) are
built like the others', and its LEF and Liberty files are committed in
`views/compact/` and held by the `rebuilt` check.

| Outline (floorplan checks of the release 1.4 run) | Base | Compact derivative | 1024-pixel derivative |
|---|---|---|---|
| Die (um) | 2,306.88 x 1,784.16 | 2,193.60 x 1,685.88 | 2,306.88 x 1,784.16 |
| Die area (um2) | 4,115,843 | 3,698,146 | 4,115,843 |
| Width to height | 1.293 | 1.301 | 1.293 |
| Core (um) | 2,287.68 x 1,761.48 | 2,174.40 x 1,663.20 | 2,287.68 x 1,761.48 (core set) |
| Utilization, synthesized cells and macros over the core less the keep-out | 51.9% (sized at 52%) | 57.7% (core set) | 57.5% (planned 57.4%) |
| Placed cells and macros, same rule | 55.5% | 61.8% | 61.1% |

Release 1.3 (commit `8f85c13`, record 027) holds the first five
configurations, signed off in one clean-checkout call in the same way.
Release 1.2 (commit `e3330a8`, record 025) holds the first four
configurations; in it
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout
built the four layouts and their views, ran the project's own checks and
ended in **SIGNOFF PASS** under the release bars for the base (31 checks),
the ECO revision (32 checks), the 133 MHz grade (31 checks) and
the lower-power revision (31 checks), with `record` comparing every main
figure with `runs/signoff.csv` (record 025, which says how the grade's part
was called a second time and how the lower-power revision's recorded row
reached the clone). The base, ECO and grade layouts
are those of releases 1.0 and 1.1, byte for byte in their final DEF and
netlist. The lower-power revision draws 22.83 mW on the workload against the
ECO revision's 28.12 mW, below its goal of 23.9 mW, and behaves as the ECO
revision in every port value in every cycle. The RTL, the testbench, the
reference model and the layouts are complete at full size, and all
testbench runs pass on the RTL and on both netlists of each configuration.
The hand-off views of the four (GDS, LEF, Liberty at three corners, netlist,
SPEF per corner, SDC per mode, RTL) are built by `make handoff` and
`make handoff-lp`; the LEF and Liberty files are committed under `views/`
and held by the sign-off `rebuilt` check, and each model is checked against
its routed block. The final GDS of every configuration passed DRC with the
kit's extra rules (records 014, 021 and 025). Release 1.1 (commit `1c6fe58`,
record 022) holds the first three configurations, and release 1.0 (commit
`d4ac875`, record 015) the two 115 MHz revisions alone.

Power on the workload, typical corner, by group (mW, `make power-report`):

| Group | ECO revision (release 1.1) | Lower-power revision (record 024) | Compact derivative (record 026) |
|---|---|---|---|
| Registers | 13.85 | 11.06 | 11.07 |
| Clock network | 7.42 | 5.07 | 4.95 |
| SRAMs | 3.38 | 3.38 | 3.38 |
| Logic | 3.45 | 3.31 | 3.39 |
| Leakage | 0.01 | 0.01 | 0.01 |
| Total | 28.12 | 22.83 | 22.80 |

**Open and known limits.**

- Two mutants survive in control logic in every configuration, since the
  locked testbench misses them; tb/README.rst argues that the base's and
  ECO's two cannot be seen at the ports. The lower-power revision's draw
  leaves one of those and a bank forwarding mutant that can be seen after a
  second run: `make test-bank-forward` (in CI) catches it outside the locked
  testbench, which runs one run after each reset.
- At the ports, a core reset and a `START` both return the ECO's loss count
  to 0, so the bench cannot tell the two apart; a copy of the ECO's
  `rbn_priority` without its register resets passed the bench.
- The corner SPEFs of the views, like sign-off's, are one nominal extraction
  with its capacitance scaled by 1.12 and 0.88; resistance keeps its nominal
  value (integration notes).
- The view check compares functional mode only, at zero input slew and one
  load, and allows a model to be up to 50 ps pessimistic.
- The rtl check rests on random cycles for about 110 of 23,000 compare points
  in each revision.
- Everyday sign-off leaves out the kit's extra DRC rules and density, as a
  release over 10,000 cells does. Density is a chip-level step.
- The 133 MHz grade signs off with +0.075 ns of setup slack, on the binning's
  range test, which is logic depth. The RTL changes of its plan that would
  add margin there (`grade/timing.patch`) fail the locked testbench's exact
  latency and accepted-count checks and change results on a source with
  gaps, so they are not taken (record 019).
- The grade's RTL is the ECO's with no patch of its own, where the plan
  expected one.
- Two layout attempts of the grade are recorded, not three. The first met
  timing with more margin but moved the pins, and the cause inside the
  placement of the second attempt's lower margin was not traced.
- The lower-power revision's clock report holds every register and gate
  clock pin to 0.2 ns at the slow and fast corners. The released grade,
  whose plan set no such limit, reaches 0.219 ns at the slow corner and is
  reported without a verdict; the base and ECO reach 0.152 ns. Sign-off's
  own limit of 150 ps at the typical corner passes in all four.
- The lower-power revision's power was judged on routed layouts with
  sign-off's power check, not after the clock tree as planned, because that
  check needs routed wires and the flow routes in minutes. Item 3 of its
  budget, downsizing logic after routing, was not needed and not tried.
- The equivalence of the lower-power revision's RTL with the ECO's runs on
  Yosys and ABC, because the team's equivalence tool left it undecided
  (tools/README.rst); it covers functional mode only, with macro outputs
  and the register file's neighbours left free.
- The lower-power revision's register file groups capture in scan capture
  mode only when their functional enable is on, where the ECO's capture on
  every `ctrl_clk` edge; scan shift is unchanged. The compact derivative
  shares its RTL, and so this and the bank forwarding mutant above.
- The compact derivative places drive-4 buffers on its ports for the long
  event inputs over the turned tables, but repair sizes most of them down
  again; the antenna rule is met by the router's diodes (66 of the 68 event
  inputs), which sign-off's antenna check passed.
- The compact derivative's pins are spread evenly over each edge's region in
  the base's order, not placed by the pin placer, so some wires run far
  along the edge (`evt0_valid` runs about 420 um down the west margin on
  Metal4 before it crosses its table).
- The compact derivative's AXI4-Lite pins are spread the same way over
  x 229.0 to 1,965.6 um of the north edge, where the base's span 104 um
  (x 814.6 to 918.2 um) above the register file. The far pins cost wire from the edge to the
  register file inside the block, and the chip's AXI wiring to the block
  spreads over about 1,740 um of its north edge. The released layout stays
  as it is; the integration notes give the spans.
- The compact derivative's stall loop reaches 1,888 um from the priority
  register to lane 0's farthest held register, beyond the plan's 1,420 um,
  with +2.580 ns of setup slack.
- The compact derivative's floorplan was judged on one placed trial and two
  routed ones; it met the die goal at once, so no other floorplan or a
  smaller die was tried (the review put the smallest die of this
  arrangement at about 3,650,000 um2).

- The 1024-pixel derivative meets its power goal by 5 uW (23.895 mW against
  23.9); the record check holds the figure to 2%. One power attempt was
  made, a higher placement density (record 028).
- The 1024-pixel derivative's global route ends with 51 gcell edges over
  their adjusted capacity by 71 tracks (all with free tracks); the router
  finishes clean. Its placement's target density is 0.70, against 0.60 in
  the other configurations.
- The 1024-pixel derivative's `workload` run, on which its power is judged,
  draws its events from a 64-pixel table plan over both halves, not from all
  1024 pixels: loading 1024 entries would add about 35,000 mostly idle
  cycles to the run whose whole-run power is the goal. All 1024 pixels are
  loaded and used in the `reset_ctrl` run's sweep and in the
  `px1024.stim` trace, and its `workload` events differ from the other
  configurations' (1.889 against 1.871 events per cycle).
- The 1024-pixel derivative's bench patch adds a test of Q2's lower clamp,
  which caught a mutant that the locked bench catches only by chance; the
  other configurations' benches do not have it.
- The 1024-pixel derivative's largest register or gate clock-pin slew is
  0.198 ns at the slow corner (`u_run_control`'s drain gate), against the
  0.2 ns limit.
- `make signoff` runs three sign-off runs at a time, each holding 4 to
  5 GB; the release 1.4 call peaked at 34 GB in use (sampled every 30 s)
  and took 113 minutes on this machine's 15 cores. Six runs at once ran out
  of its 47 GB (record 029).
- The 1024-pixel derivative's DRC with the kit's extra rules ran on its
  trial folder's GDS of record 028, not on the release call's GDS, whose
  DEF is the same byte for byte.

signoff/pending lists every item that a check still fails, and no check fails. It holds one row of the project's own, for an item that no check measures: the 1024-pixel derivative's `workload` run draws its events from 64 pixels, not all 1024 (above), with its figure and reason. The outline is derived in the specification (Floorplan) and held by the locked die goal.

## Using the repository

| Target | What it does |
|---|---|
| `make bench`, `make bench-mutants` | the sign-off testbench, coverage and mutant bars on the base RTL |
| `make eco-bench`, `make eco-bench-mutants`, `make test-eco-bench` | the same on the ECO's RTL, and the arbitration test failing on the base's |
| `make trace-compare`, `make model-compare` | per-cycle traces against the trial-netlist RTL and the cycle-level model |
| `make eco-model-compare`, `make eco-trace-diff` | the ECO's trace against the model's ECO rule; where the revisions' traces part |
| `make synth`, `make place` | synthesis, then floorplan, grid, scan and placement |
| `make check-floorplan`, `make equiv`, `make early` | the placed design against the floorplan targets, proved equal to the RTL, and `signoff run --early` |
| `make final` | the base's routing to GDS |
| `make eco-layout`, `make eco-equiv`, `make eco-supply-check` | the ECO stage on the base's routed database, its proof against the ECO's RTL, its supply nets and macros against the base's |
| `make scan-shift`, `make eco-scan-shift`, `make xcheck` | scan shift through every chain; unknown control outputs after reset |
| `make handoff`, `make views-check`, `make views-check-grade`, `make views-check-lp`, `make views-check-compact`, `make views-check-px1024` | the hand-off views of the configurations under `build/flow/views/`, `build/grade/flow/views/`, `build/lp/flow/views/`, `build/compact/flow/views/` and `build/px1024/flow/views/`, and each model against its routed block |
| `make clock-report`, `make timing-budget` | clock figures at each corner; slack by path group from a sign-off run |
| `make grade-endpoints` | every endpoint of a signed-off 115 MHz layout that fails at 133 MHz |
| `make grade-final`, `make handoff-grade`, `make signoff-grade` | the 133 MHz grade's layout, its views, and its own checks followed by `signoff run` |
| `make check-grade-outline`, `make test-check-outline` | the grade's outline, pins, keep-out and feed points against the base's, and the check failing on two swapped pins |
| `make grade-bench`, `make grade-model-compare`, `make grade-trace-diff` | the grade's testbench, its traces against the model and against the ECO's (`GRADE_PATCH=grade/timing.patch` for the RTL trial) |
| `make drc-full-deck` | DRC with the kit's extra rules (about an hour; `DRC_CONFIG` and `DRC_RESULTS` for another layout) |
| `make lp-bench`, `make lp-trace-compare`, `make lp-model-compare`, `make lp-rtl-equiv`, `make lp-ctrl-gates-proof` | the lower-power revision's testbench, its traces against the ECO's and the model, its RTL against the ECO's with gates read as enables, and the register file gates' proof; each `test-` target shows its check failing |
| `make lp-final`, `make handoff-lp`, `make signoff-lp`, `make check-lp-outline` | the lower-power revision's layout, its views, its own checks followed by `signoff run`, and its outline, pins, SRAMs and feed points against the base's |
| `make compact-place`, `make compact-final`, `make handoff-compact`, `make signoff-compact` | the compact derivative's placement and layout, its views, and its own checks followed by `signoff run` |
| `make check-compact-outline`, `make test-check-compact-outline`, `make check-floorplan-compact`, `make test-check-floorplan-compact` | the derivative's die, ratio, keep-out, pin edges and order, SRAM places and feed points against its specification and the base's pins; its floorplan, supply vias and scan; each shown failing |
| `make zone-report-compact`, `make compact-trace-compare` | the derivative's placed cells by zone (`ZONE_STAGE`), and its traces against the ECO's |
| `make px1024-bench`, `make px1024-bench-mutants`, `make test-px1024-bench`, `make px1024-trace-compare`, `make px1024-model-compare` | the 1024-pixel derivative's testbench, coverage and mutant bars, its own tests failing on a table that folds pixel p + 512 onto p and on the 9-bit RTL, its traces against the ECO's on the released stimuli and against the model on all 1024 pixels; each `test-` target shows its check failing |
| `make px1024-place`, `make px1024-final`, `make handoff-px1024`, `make signoff-px1024` | the 1024-pixel derivative's placement and layout, its views, and its own checks followed by `signoff run` |
| `make check-px1024-outline`, `make test-check-px1024-outline`, `make clock-report-px1024`, `make test-clock-report-px1024`, `make zone-report-px1024` | the derivative's outline, feed points, pins with the stated moves and macro places against the base's, its clock report with the tables' own lead range, each shown failing, and its cells by zone |
| `make power-report`, `make test-power-report` | power of a sign-off run by group, unit, cell and clock tree part (`POWER_NAME`), and the breakdown failing on a truncated table |
| `make test-bank-forward` | two runs meeting on one bank word, passing on the RTL and failing on the forwarding mutant |
| `make signoff` | all six configurations from a clean checkout to GDS and views, the project's own checks, then `signoff run` on each, three at a time (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make layout-image`, `make layout-image-compact`, `make layout-image-px1024` | the pictures above |
| `make test-content-keys` | a scratch stage run again on a changed input or setting and not on a touched one, and make stopped by a missing input |
| `.ci/run` | what CI runs on every landing |

Every check of the project's own has a `test-` target that shows it failing on
a bad input.

CI runs the testbenches, traces and placements of the configurations but no
routing or sign-off. For the 1024-pixel derivative it runs its bench (the
twelve runs, as for the grade and the lower-power revision), its own bench
tests, its trace and model comparisons, its placement beside the compact
derivative's, and its outline check with its failing cases; it leaves out
the derivative's mutants and coverage (`make px1024-bench-mutants`, which
sign-off runs) and its floorplan, supply and scan check (`make
check-floorplan-px1024`), to stay within about 25 minutes.

A stage is redone when the content of its inputs changes, and only then.
Each stage depends on a key file in `build/` that holds the digests of its
scripts, constraints and sources, the make settings that change its result
(such as `KIN_WIDTH` and `NUM_CORES`) and the key of the stage before it
(Tools, Content keys). If you check out the same commit over an existing
`build/`, no stage starts again. If you change a file, its own stage and
every later one are redone. To redo a stage without a change, remove its
key file. A build made before the keys were added has none, so the first
make in it runs every stage once.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst). The traces, the
scan shift and the ECO bench check run in the simulator listed there.
OpenROAD-flow-scripts, Yosys and Python 3 come from the machine, and so does
Verilator, in which the sign-off command runs the testbench.

## Documents

- [Specification](doc/specification.rst): the plan, with the floorplan,
  clocking, power grid, clock tree, scan and timing budget.
- [Interface specification](doc/interface.rst): ports, registers, commands,
  resets and the outcome wherever two requests meet.
- [Design review](doc/design_review.rst): the review findings and the test
  that covers each.
- [Integration notes](doc/integration.rst): what the chip-level owner needs.
- [Runs](runs/README.rst): the table of layout runs and a record of each run
  that decided something.
