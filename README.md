# nemours_rbn

nemours_rbn is the event-rebinning engine of a neutron chopper-spectrometer
detector back end, one chip per 512-pixel detector bank (1024 pixels in one
derivative), on IHP SG13G2 at 115 MHz. Two event lanes look up each pixel,
compute final velocity, energy transfer and momentum transfer, and bin the
event into a 128 x 32 energy-momentum map held in eight bank accumulators. A
readout engine streams and clears the map, and software controls the block
over AXI4-Lite.

<img src="doc/images/layout.png" alt="Routed layout of the base revision" width="320">

The picture is the base revision's routed layout of flow run 010
(`make layout-image`). The other configurations' layouts are shown in
[Releases and results](doc/releases.rst), section Layout pictures.

## Configurations

The six configurations have the same ports, except for the 1024-pixel
derivative's tenth pixel bit in each lane. Their RTL, limits and layouts are
described in Releases and results (Configurations), and the Integration notes
(Revisions) tell you how to choose among them.

| Configuration | Function | Clock | Layout | Build |
|---|---|---|---|---|
| Base | the lanes take turns on bank conflicts | 115 MHz | its own (RTL frozen since `e94db5c`) | `make final` |
| ECO | lane 0 wins unless lane 1 lost its last two conflicts | 115 MHz | the base's, with the new rule wired from seven spare cells | `make eco-layout` |
| 133 MHz grade | the ECO's, from the same RTL | 133 MHz | its own, with the base's pin places | `make grade-final` |
| Lower-power revision | the ECO's, cycle for cycle, with more clock gates | 115 MHz | its own, with the base's pin places | `make lp-final` |
| Compact derivative | the lower-power revision's, from the same RTL | 115 MHz | die 10% smaller, tables turned on the west edge | `make compact-final` |
| 1024-pixel derivative | the lower-power revision's with a 10-bit pixel number | 115 MHz | the base's outline, lane 1's pins 145.32 um further north | `make px1024-final` |

## Targets and results

Figures of the base and ECO revisions are from `make signoff` on a clean
checkout of commit `d4ac875` (release 1.0, record 015), which rebuilt both
layouts and signed both off, and the release 1.1 to 1.5 runs (records 022,
025, 027, 029 and 031) gave the same figures. Figures of the 133 MHz grade are
from `make signoff-grade` on its layout of record 020 (sign-off run
`nemours_rbn_133`), those of the lower-power revision from `make signoff-lp`
on its layout of record 024 (sign-off run `nemours_rbn_lp`), and those of
the compact derivative from its sign-off run `nemours_rbn_compact` and its
own checks on its layout of record 026. Figures of the 1024-pixel derivative
are from its sign-off run `nemours_rbn_1024` and its own checks on its
layout of record 030 (commit `b49a202`), after its power recovery. The
release 1.5 run (record 031, commit `ba792e7`) rebuilt all six layouts from
a clean checkout, byte for byte in their final DEF and netlist, and signed
all six off under the release bars with these figures. Another run or record is named where it
applies. Runs are recorded in [runs/](runs/README.rst).

| Target (specification) | Base | ECO | 133 MHz grade | Lower-power | Compact | 1024-pixel | Source |
|---|---|---|---|---|---|---|---|
| Core clock: 115 MHz (8.695 ns) for base, ECO, the lower-power revision and the compact derivative, 133 MHz (7.5 ns) for the grade; setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | +0.634 ns | +0.634 ns | +0.075 ns (binning range test) | +0.736 ns (binning range test) | +0.847 ns (binning range test) | +0.672 ns | sign-off slack |
| Hold at every corner, 0.05 ns uncertainty | +0.070 ns | +0.070 ns | +0.065 ns | +0.058 ns | +0.088 ns | +0.068 ns | sign-off slack |
| Control clock at half the core clock, divided and synchronous | generated on the clock gate, timed with `clk` | same | same, 15.0 ns | same; register file gates beside the `ctrl_clk` gate | as the lower-power revision | as the lower-power revision | sign-off sdc, clocks |
| Scan shift 25 MHz | setup +22.7 ns in `shift` | +22.7 ns | +23.2 ns | +24.1 ns | +25.4 ns | +23.4 ns | sign-off slack |
| Full scan and clock gating | 6,627 scan flops in 8 chains of 828 or 829; 116 clock gates; shift simulation passes | same chains; shift passes | 6,628 scan flops in 8 chains of 828 or 829; shift passes | 6,628 scan flops in 8 chains of 828 or 829; 145 clock gates; shift passes | 6,628 scan flops in 8 chains of 828 or 829; 145 clock gates; shift passes | 6,636 scan flops in 8 chains of 829 or 830; shift passes (`make scan-shift-px1024`) | `make scan-shift`, `make eco-scan-shift`, `make scan-shift-grade`, `make scan-shift-lp`, `make scan-shift-compact` |
| Port budgets: events 3.5 ns, readout 4.3 ns, AXI4-Lite 7.8 ns; grade's `ctrl_phase` 4.35 ns | met, port skew 0.10 ns; worst port path +0.634 ns (event inputs) | same | met; worst port path +0.446 ns (readout input) | met, port skew 0.13 ns; worst port path +1.161 ns (readout input) | met, port skew 0.13 ns; worst port path +1.183 ns (readout input) | met; worst port path +0.893 ns (readout input) | sign-off sdc, clocks; records 011, 020 |
| SRAM clock lead: 0.29 to 3.71 ns slow and 0.14 to 2.28 ns fast at 115 MHz, 0.63 to 2.45 and 0.14 to 2.03 ns for the grade; SRAM clock slew 0.2 ns (slow) | 0.419 to 0.467 ns, 0.193 to 0.211 ns; 0.080 ns | clock tree unchanged (frozen) | 0.771 to 0.810 ns, 0.369 to 0.378 ns; 0.081 ns | 0.543 to 0.582 ns, 0.223 to 0.234 ns; 0.079 ns; every register and gate clock pin at most 0.129 ns slow | 0.467 to 0.517 ns, 0.189 to 0.205 ns; 0.083 ns; every register and gate clock pin at most 0.128 ns slow | banks and tables on one branch: banks 0.777 to 0.803 ns, 0.319 to 0.326 ns; tables 0.806 to 0.807 ns slow, 0.323 ns fast, against their own range of 0.54 to 3.32 and 0.26 to 2.60 ns; 0.079 ns; every register and gate clock pin at most 0.149 ns slow (`make clock-report-px1024`) | `make clock-report`, `make clock-report-grade`, `make clock-report-lp`, `make clock-report-compact` |
| Outline: die at most 4,116,000 um2 (2,306.88 x 1,784.16 um); compact derivative at most 3,700,000 um2, width 1.28 to 1.32 times the height | 4,115,843 um2 | 4,115,843 um2 | 4,115,843 um2; outline, pins, order, keep-out and feed points equal the base's | 4,115,843 um2; outline, pins, order, keep-out, SRAMs and feed points equal the base's | 3,698,146 um2 (2,193.60 x 1,685.88 um), goal at most 3,700,000; width 1.301 times the height; pin edges and order, keep-out, SRAMs and feed points as specified | 4,115,843 um2; outline, keep-out, feed points, north and east pins equal the base's; west pins with the stated moves (`make check-px1024-outline`) | sign-off goals; `make check-grade-outline`, `make check-lp-outline`, `make check-compact-outline` |
| Keep-out 200 x 200 um north-east; pin edges | empty; held | unchanged (frozen pins, pin order) | empty; held | empty; held | empty; held | empty; held | `make check-floorplan`, sign-off frozen, `make check-floorplan-compact` |
| Signals on Metal1 to Metal5, TopMetal2 left to the chip | no signal above Metal5; nothing on TopMetal2 | same | same | same | same | same | sign-off routing, `make check-topmetal2` |
| Static IR drop 3% per rail (1% share, integration notes) | 0.43 mV (0.036%); 28.2 mW on the workload | 0.43 mV (0.036%); 28.1 mW | 0.41 mV (0.034%); 32.3 mW | 0.51 mV (0.042%); 22.8 mW | 0.37 mV (0.030%); 22.8 mW | 0.31 mV (0.025%); 23.4 mW | sign-off ir, power |
| DRC with no marker, LVS clean | 0 markers, the kit's extra rules included (record 014); LVS clean | 0 markers, the kit's extra rules included (record 014); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules (record 021); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules (record 025); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules (record 026); LVS clean | 0 markers without the extra rules; 0 markers with the extra rules on the release 1.5 GDS (record 031); LVS clean | sign-off drc, lvs |
| About 32,000 cells, KIN_WIDTH 14 to 18 | 31,717 cells at KIN_WIDTH 14 | 31,753 synthesized from its RTL; layout 0 cells added | 31,983 synthesized at 7.5 ns | 31,139 synthesized from its RTL | 31,139 synthesized from its RTL (the lower-power revision's) | 31,289 synthesized from its RTL | synthesis |
| ECO: at most 300 instances added or moved; SRAMs, pins, grid, clock tree unchanged | not applicable | 0 added, 0 moved, 0 removed, 0 resized; 21 nets rerouted; supply and macros unchanged | not applicable (a layout of its own) | not applicable (a layout of its own) | not applicable (a layout of its own) | not applicable (a layout of its own) | sign-off frozen, goals; `make eco-supply-check` |
| Equivalence with the RTL | sign-off equiv and rtl pass on the final netlist; placed netlist proved in CI | ECO final netlist proved equal to the ECO RTL | final netlist proved equal to the ECO RTL; sign-off equiv and rtl pass | final netlist proved equal to its RTL; sign-off equiv and rtl pass; its RTL proved equal to the ECO's with gates read as enables | final netlist proved equal to its RTL; sign-off equiv and rtl pass | final netlist proved equal to its RTL; sign-off equiv and rtl pass (`make equiv-px1024`) | `make equiv`, `make eco-equiv`, `make equiv-grade`, `make equiv-lp`, `make lp-rtl-equiv`, sign-off equiv, `make equiv-compact` |
| Sustained throughput at least 1.6 events per cycle | 1.871 | 1.871 | 1.871 (1.8705) | 1.871 (1.8705) | 1.871 (1.8705) | 1.889 (1.8887, its own workload) | testbench `workload` |
| Acceptance to map write at most 40 cycles | 32 | 32 | 32 | 32 | 32 | 32 | testbench `latency` |
| ECO rule: lane 1 wins after exactly two consecutive losses | not applicable (lanes take turns) | one win in three on a persistent conflict | as the ECO | as the ECO | as the ECO | as the ECO | testbench `eco_arbitration` |
| Coverage 90% lines, 90% branches; mutant bars | 99.3%, 98.1%; 30 of 30, 18 of 20 | 99.3%, 98.1%; 30 of 30, 18 of 20 | 99.3%, 98.1%; 30 of 30, 18 of 20 | 98.9%, 97.2%; 30 of 30, 18 of 20 | 98.9%, 97.2%; 30 of 30, 18 of 20 | 98.9%, 97.2%; 30 of 30, 18 of 20 | sign-off coverage, mutants |
| Identical per-cycle traces against the trial-netlist RTL | 27,346 cycles, 0 mismatches | differs from the second conflict on, as the rule says (record 012) | the ECO's traces, byte for byte | the ECO's traces, byte for byte | the ECO's traces, byte for byte (its RTL is the lower-power revision's) | the ECO's traces, byte for byte, on the released stimuli; all 1024 pixels against the model (`make px1024-trace-compare`, `make px1024-model-compare`) | `make trace-compare`, `make eco-trace-diff`, `make grade-trace-diff`, `make lp-trace-compare`, `make compact-trace-compare` |
| Power on the workload: at most 23.9 mW for the lower-power revision and both derivatives | 28.2 mW | 28.1 mW | 32.3 mW | 22.8 mW (22.829) | 22.8 mW (22.804) | 23.4 mW (23.371; target of the power recovery at most 23.5) | sign-off power, goals |

## Closed and open

**Closed.** Release 1.5 is the design of commit `ba792e7`, tagged
`release-1.5`. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
built the six layouts and their views, ran the project's own checks and
ended in **SIGNOFF PASS** for all six under the release bars, in one call
that exited 0 (record 031). It carries the 1024-pixel derivative's power
recovery to 23.371 mW against a target of 23.5 mW (record 030). Commits on
main after `ba792e7` change documents, run records and `signoff/pending`
only, with no RTL, test, constraint, flow or layout file, so the figures
above hold for main. The earlier
releases with their runs and commits, the results of each configuration, the
outline and power tables and the other pictures are in
[Releases and results](doc/releases.rst).

**Open.** Each item is given in full, with its figures, in
[Open items](doc/open_items.rst).

- Two mutants survive in control logic in every configuration, since the locked testbench misses them.
- In the lower-power revision and compact derivative one of the two is a bank forwarding mutant, caught by `make test-bank-forward`.
- The bench cannot tell a core reset from a `START`, since both return the ECO's loss count to 0.
- The views' corner SPEFs, like sign-off's, are one nominal extraction with capacitance scaled by 1.12 and 0.88.
- The view check compares functional mode only, at zero input slew and one load, and allows a model up to 50 ps of pessimism.
- The rtl check rests on random cycles for about 110 of 23,000 compare points in each revision.
- Everyday sign-off leaves out the kit's extra DRC rules and density, and density is a chip-level step.
- The 133 MHz grade signs off with +0.075 ns of setup slack, and `grade/timing.patch` is not taken (record 019).
- The grade's RTL is the ECO's with no patch of its own, where the plan expected one.
- Two layout attempts of the grade are recorded, not three, and the cause of the second's lower margin was not traced.
- The released grade's register and gate clock pins reach 0.219 ns at the slow corner, reported without a verdict.
- The lower-power revision's power was judged on routed layouts, not after the clock tree as planned.
- The equivalence of the lower-power revision's RTL with the ECO's runs on Yosys and ABC.
- The lower-power revision's register file groups capture in scan capture mode only when enabled, as do the compact derivative's.
- Repair sizes most of the compact derivative's drive-4 port buffers down, and the router's diodes meet the antenna rule.
- The compact derivative's pins are spread evenly over each edge, so some wires run far along it (`evt0_valid` about 420 um).
- The compact derivative's AXI4-Lite pins spread over x 229.0 to 1,965.6 um of the north edge, against the base's 104 um.
- The compact derivative's stall loop reaches 1,888 um, beyond the plan's 1,420 um, with +2.580 ns of setup slack.
- The compact derivative's floorplan was judged on one placed trial and two routed ones, and no smaller die was tried.
- The 1024-pixel derivative draws 23.371 mW, within its 23.5 mW target by 0.129 mW, and both lanes' square roots stay in the middle band.
- The 1024-pixel derivative's table lead range moves with its layout, and its fast-corner lead lies 0.063 ns above the least.
- The 1024-pixel derivative's `workload` run draws its events from 64 pixels, not all 1024.
- Only the 1024-pixel derivative's bench tests Q2's lower clamp.
- `make signoff` took 113 minutes in releases 1.4 and 1.5 and peaked at 34 GB (39 GB with a DRC run beside it), and six runs at once ran out of 47 GB (records 029, 031).
- Spare cells stand only beside the arbiter, several hundred um from most units, and the layouts hold 130 to 132 of the 145 placed (Open items, Spare cells).

signoff/pending lists every item that a check still fails, and no check fails.
Its two rows of the project's own hold items that no check measures: the
64-pixel `workload` item above (`px1024-workload-pixels`) and the spare cells'
count, shared tie nets and reach (`spare-cells-held`).

## Testing

CI runs the testbenches, traces and placements of the configurations, without
routing or sign-off, within about 25 minutes. `make signoff` builds all six
configurations from a clean checkout to GDS and views, runs the project's own
checks and then `signoff run` on each, three at a time.

```sh
.ci/run                              # what CI runs on every landing
make signoff                         # everyday sign-off of all six
make signoff SIGNOFF_FLAGS=--release # the release bars
```

The other targets, what CI leaves out and how the content keys decide which
stages are redone are given in [Make targets](doc/make_targets.rst).

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst). The traces, the
scan shift and the ECO bench check run in the simulator listed there.
OpenROAD-flow-scripts, Yosys and Python 3 come from the machine, and so does
Verilator, in which the sign-off command runs the testbench.

## Documents

- [Specification](doc/specification.rst): the plan, with the floorplan, clocking, power grid, clock tree, scan and timing budget.
- [Interface specification](doc/interface.rst): ports, registers, commands, resets and the outcome wherever two requests meet.
- [Design review](doc/design_review.rst): the review findings and the test that covers each.
- [Integration notes](doc/integration.rst): what the chip-level owner needs.
- [Releases and results](doc/releases.rst): the configurations, each release with its run and commit, the results, outline and power tables, and the layout pictures.
- [Open items](doc/open_items.rst): the known limits and open items, with their figures.
- [Make targets](doc/make_targets.rst): the make targets, what CI runs and the content keys.
- [Runs](runs/README.rst): the table of layout runs and a record of each run that decided something.
