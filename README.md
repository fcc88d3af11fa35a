# nemours_rbn

nemours_rbn is the event-rebinning engine of a neutron chopper-spectrometer
detector back end, one chip per 512-pixel detector bank, on IHP SG13G2 at
115 MHz. Two event lanes look up each pixel, compute final velocity, energy
transfer and momentum transfer, and bin the event into a 128 x 32
energy-momentum map held in eight bank accumulators. A readout engine streams
and clears the map, and software controls the block over AXI4-Lite.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of flow run 010 (`make layout-image`).

## Targets and results

Figures are from the sign-off run `full2` (`signoff run signoff/nemours_rbn.toml`
on the routed database of flow run 010, made by commit `860a811`) unless another run
is named. Runs are recorded in [runs/](runs/README.rst).

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 115 MHz (8.695 ns), setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | setup slack +0.634 ns (func, slow) | sign-off `full2` |
| Hold at the slow and fast corners, 0.05 ns uncertainty | hold slack +0.070 ns (worst over modes and corners) | sign-off `full2` |
| Control clock 57.5 MHz, divided and synchronous | generated on the clock gate, 17.39 ns, timed with `clk` | sign-off `full2` (sdc, clocks) |
| Scan shift 25 MHz | setup slack +22.7 ns in `shift` | sign-off `full2` |
| Full scan and clock gating | 6,627 scan flops in 8 chains of 828 or 829; 116 clock gates; shift simulation passes | `make scan-shift` |
| Event inputs and outputs 3.5 ns, readout 4.3 ns, AXI4-Lite 7.8 ns | budgets from the mean clock arrival in `constraints/func.sdc`; port skew 0.10 ns | sign-off `full2` (sdc, clocks) |
| Outline about 1.3:1 at 52% starting utilization | core 2,287.68 x 1,761.48 um (1.299:1); cells and macros fill 51.9% of the core less the keep-out; 56.1% after layout | synthesis, sign-off placement |
| Keep-out 200 x 200 um north-east | empty; the floorplan check passes | `make check-floorplan` |
| Pin edges: events west, readout east, AXI north | held by the floorplan check | `make check-floorplan` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal wire above Metal5; nothing on TopMetal2 | sign-off routing, `make check-topmetal2` |
| Static IR drop 3% per rail | 0.43 mV (0.036%) on the worse rail, fed at the points of the integration notes; 28.2 mW on the workload | sign-off `full2` |
| About 32,000 cells, KIN_WIDTH 14 to 18 | 31,717 cells at KIN_WIDTH 14 (31,137 logic cells) | synthesis |
| Sustained throughput at least 1.6 events per cycle | 1.871 | testbench `workload` |
| Acceptance to map write at most 40 cycles | 32 | testbench `latency` |
| Identical per-cycle traces against the trial-netlist RTL | 27,346 cycles, 0 mismatches | `make trace-compare` |


## Closed and open

**Closed.** The RTL, the testbench, the reference model and the layout are
complete at full size for the base revision. The RTL is frozen: `rtl/` has not
changed since the trial-netlist commit `e94db5c`, because no layout run called
for an RTL change, and any later change needs a reason from a report, a review
or a failing test, and identical traces under `make trace-compare`. All twelve
testbench runs pass on the RTL and on both netlists (gate-level simulation from
three random starts and from all ones), with 99% line and 98% branch coverage
and both mutant bars met. Sign-off run `full2` ends in **SIGNOFF PASS** for the base revision: all 29
checks that apply pass, DRC and LVS included. `make signoff` from a clean
checkout of commit `968fe15` rebuilt the layout and views, passed every own
check and ended in SIGNOFF PASS with 30 checks, the record check among them,
in 36 minutes.

**Open.**

- The functional ECO (the new arbitration rule) and its own sign-off
  configuration are not started. The priority state sits alone in
  `rbn_priority`, and 145 spare cells stand beside the arbiter for it.
- The hand-off views are built by `make handoff` but are not yet compared with
  committed copies (no `[[rebuilt]]` entry), and have not been handed over.
- The sign-off DRC of `full2` left out the kit's extra rules and density, as a
  release over 10,000 cells does. The extra rules passed on the run 007 layout
  (`full1`) and were not rerun on run 010.
- The SRAM clock branch arrives 0.41 to 0.45 ns ahead of the register mean at
  the slow corner, short of the plan's 0.5 ns. Hold and setup at the SRAM pins
  pass at both corners.
- Two mutants survive in control logic; tb/README.rst argues that neither can
  be seen at the ports.
- The locked limits plan 64,000 cells, twice the specification's estimate of
  about 32,000. signoff/pending lists it and every other open item above
  under keys of the project's own.
- The integration notes give the block 1% of the 3% IR budget. The sign-off
  check holds the locked 3%; the measured 0.036% meets both.

The outline at RTL freeze: the synthesized cells (566,658 um2) and the ten
macros (1,505,406 um2) divided by 0.52, plus the 200 x 200 um keep-out, give a
core of 4,024,738 um2. At 1.3:1 that is 2,287.4 x 1,759.5 um, rounded up to
whole sites (0.48 um) and rows (3.78 um): a core of 2,287.68 x 1,761.48 um
(4,029,703 um2), and with the margins of 9.6 um and 11.34 um a die of
2,306.88 x 1,784.16 um (4,115,843 um2).

## Using the repository

| Target | What it does |
|---|---|
| `make bench` | the sign-off testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make bench-mutants` | the testbench and the mutant bar |
| `make trace-compare` | per-cycle traces of ports and SRAM writes against the trial-netlist RTL |
| `make model-compare` | the same trace against the cycle-level reference model |
| `make synth`, `make place` | synthesis, then floorplan, grid, scan and placement |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make scan-shift`, `make xcheck` | scan shift through every chain; unknown control outputs after reset |
| `make final`, `make handoff` | routing to GDS; the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/flow/views` |
| `make signoff` | everything from a clean checkout to GDS and views, the project's own checks, then the whole `signoff run` |
| `make layout-image` | the picture above |
| `.ci/run` | what CI runs on every landing |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst). OpenROAD-flow-scripts,
Verilator, Yosys and Python 3 come from the machine.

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
