Releases and results
====================

nemours_rbn is delivered in six configurations with the same ports, except
for the 1024-pixel derivative's tenth pixel bit in each lane. Every one of
them is signed off in release 1.4. The Integration notes (Revisions) tell you
how to choose among them, and the README gives each target against its
measured result.

Configurations
--------------

The first four configurations share the pin places and order, outline,
keep-out, SRAMs and power grid. The compact derivative keeps the pin edges
and order, the keep-out corner and the grid's pitch in a smaller outline. The
1024-pixel derivative keeps the base's outline, keep-out, grid and north and
east pins, with lane 1's pins moved north on the west edge. The base and ECO
revisions run at 115 MHz and share one clock tree.

Base
   Bank conflicts are won by the lanes in turn. Its RTL is ``rtl/``, frozen
   since commit ``e94db5c``, and ``make final`` rebuilds its routed layout.

ECO revision
   Lane 0 wins bank conflicts unless lane 1 has lost its last two, in which
   case lane 1 wins (Interface specification, Bank conflicts and merges). Its
   RTL is ``rtl/`` with ``eco/arbitration.patch``. Its layout is the base's
   routed database changed by the scripted stage ``flow/eco.tcl``, which
   wires the new rule from seven spare cells beside the arbiter
   (``make eco-layout``).

133 MHz grade
   The ECO revision's function and RTL with ``clk`` at 7.5 ns and
   ``ctrl_clk`` at 15.0 ns, in a layout of its own that takes the base's pin
   places (``make grade-final``). Its constraints are the common ones read
   after ``constraints/grade_133.sdc``, and its limits are
   ``signoff/nemours_rbn_133.limits.toml``. The RTL changes that its plan held
   in reserve are ``grade/timing.patch``, which was tried and not taken
   (record 019).

Lower-power revision
   The ECO revision's function at 115 MHz, cycle for cycle, with clock gates
   on the control registers and a unit gate ahead of each lane's and bank's
   stage gates (``lp/power.patch`` on the ECO's RTL). It has a layout of its
   own that takes the base's pin places and its own clock tree settings
   (``make lp-final``). Its limits are the 115 MHz ones, with a goal of at
   most 23.9 mW on the workload (Design specification, Power at 115 MHz).

Compact derivative
   The lower-power revision's RTL and function at 115 MHz in a die of
   2,193.60 x 1,685.88 um (3,698,146 um², 10% below the base's), with the
   pixel tables turned and stood on the west edge, the base's pin edges and
   order, and the lower-power revision's tree settings
   (``make compact-final``). Its limits are the 115 MHz ones, with goals of a
   die of at most 3,700,000 um² and at most 23.9 mW on the workload (Design
   specification, Compact derivative at 115 MHz).

1024-pixel derivative
   The lower-power revision's function at 115 MHz with a 10-bit pixel number
   and a 1024x64 pixel table in each lane. Its RTL is the lower-power
   revision's with ``px1024/rtl.patch``, and its bench is the ECO's with
   ``px1024/bench.patch``. It sits in the base's outline with the base's
   macro places, except for the taller lane 0 table, and lane 1's pins are
   145.32 um further north (``make px1024-final``). Its limits are the
   115 MHz ones, with a goal of at most 23.9 mW on the workload (Design
   specification, 1024-pixel derivative at 115 MHz).

Release history
---------------

Each release was signed off by ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of its commit, under the release bars.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Record
     - Configurations
   * - 1.5 (tag ``release-1.5``)
     - ``ba792e7``
     - 031
     - all six, the 1024-pixel derivative at 23.371 mW
   * - 1.4 (tag ``release-1.4``)
     - ``2cb83f1``
     - 029
     - all six
   * - 1.3
     - ``8f85c13``
     - 027
     - the first five
   * - 1.2
     - ``e3330a8``
     - 025
     - the first four
   * - 1.1
     - ``1c6fe58``
     - 022
     - the first three
   * - 1.0
     - ``d4ac875``
     - 015
     - the base and ECO revisions

Release 1.5
~~~~~~~~~~~

Release 1.5 is the design of commit ``ba792e7``, tagged ``release-1.5``.
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout beside the
locked limits built the six layouts and their views, ran the project's own
checks and ended in **SIGNOFF PASS** under the release bars for every
configuration (31 checks each, 32 for the ECO revision), with ``lock``
comparing the locked files and ``record`` every main figure with
``runs/signoff.csv``, in one call that exited 0 in 113 minutes (record 031).
The first five configurations' layouts are those of release 1.4, byte for
byte in their final DEF and netlist. The 1024-pixel derivative's is that of
record 030, its power recovery, at 23.371 mW against release 1.4's
23.895 mW, and its final GDS passed DRC with the kit's extra rules (862
rules, 0 markers) in the same call.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the design of commit ``2cb83f1``, tagged ``release-1.4``.
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout built the six
layouts and their views, ran the project's own checks and ended in
**SIGNOFF PASS** under the release bars for every configuration, with
``record`` comparing every main figure with ``runs/signoff.csv``, in one
call that exited 0 (record 029).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
   * - Base
     - 31
   * - ECO revision
     - 32
   * - 133 MHz grade
     - 31
   * - Lower-power revision
     - 31
   * - Compact derivative
     - 31
   * - 1024-pixel derivative
     - 31

The run rebuilt all six layouts from a clean checkout, byte for byte in
their final DEF and netlist. The first five configurations' layouts are those
of release 1.3, and the 1024-pixel derivative's is that of record 028.

Earlier releases
~~~~~~~~~~~~~~~~

Release 1.3 (commit ``8f85c13``, record 027) holds the first five
configurations, signed off in one clean-checkout call in the same way.

Release 1.2 (commit ``e3330a8``, record 025) holds the first four
configurations. In it, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout built the four layouts and their views, ran the project's own
checks and ended in **SIGNOFF PASS** under the release bars for the base
(31 checks), the ECO revision (32 checks), the 133 MHz grade (31 checks) and
the lower-power revision (31 checks), with ``record`` comparing every main
figure with ``runs/signoff.csv``. Record 025 says how the grade's part was
called a second time and how the lower-power revision's recorded row reached
the clone. The base, ECO and grade layouts are those of releases 1.0 and 1.1,
byte for byte in their final DEF and netlist.

In release 1.2 the lower-power revision draws 22.83 mW on the workload
against the ECO revision's 28.12 mW, below its goal of 23.9 mW, and behaves
as the ECO revision in every port value in every cycle. The RTL, the
testbench, the reference model and the layouts are complete at full size, and
all testbench runs pass on the RTL and on both netlists of each
configuration. The hand-off views of the four (GDS, LEF, Liberty at three
corners, netlist, SPEF per corner, SDC per mode, RTL) are built by
``make handoff`` and ``make handoff-lp``. The LEF and Liberty files are
committed under ``views/`` and held by the sign-off ``rebuilt`` check, and
each model is checked against its routed block. The final GDS of every
configuration passed DRC with the kit's extra rules (records 014, 021 and
025).

Release 1.1 (commit ``1c6fe58``, record 022) holds the first three
configurations, and release 1.0 (commit ``d4ac875``, record 015) the two
115 MHz revisions alone.

Results by configuration
------------------------

The README lists every target against the measured result of each
configuration, with the run and commit each figure comes from. The two
derivatives' results are summed up here.

1024-pixel derivative
~~~~~~~~~~~~~~~~~~~~~

The 1024-pixel derivative is the lower-power revision's function with a
10-bit pixel number and a 1024x64 table in each lane, in the base's outline
(die 4,115,843 um²) at 57.5% utilization by the specification's rule. After
its power recovery it draws 23.371 mW on the workload against the goal of at
most 23.9 mW and the target of at most 23.5 mW, with setup +0.672 ns and
hold +0.068 ns (record 030, commit ``b49a202``). Release 1.4's layout drew
23.895 mW with setup +0.468 ns and hold +0.061 ns (record 028, commit
``96bfabb``).

Its own checks pass:

- outline against the base's with the stated west-edge moves
- clock report with the tables' own lead range
- floorplan with its planned 57.5%
- TopMetal2, scan shift and unknown outputs after reset
- equivalence of the final netlist with its RTL
- traces equal to the ECO's on the released stimuli and to the model on all
  1024 pixels
- its bench's own tests

DRC with the kit's extra rules found 0 markers in 862 rules on the final GDS
of the release 1.5 call (record 031); release 1.4's layout had been checked
on its trial folder's GDS (record 028). Its LEF and Liberty views are committed in
``views/px1024/`` and held by the ``rebuilt`` check.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is the lower-power revision's function in a die of
3,698,146 um² (goal at most 3,700,000 um², 10.1% below the base's
4,115,843 um²), with a width 1.301 times the height, at 57.7% utilization by
the specification's rule (base 51.9%). It draws 22.80 mW on the workload,
with setup +0.847 ns and hold +0.088 ns, and its final GDS passed DRC with
the kit's extra rules (record 026). Its views (``make handoff-compact``) are
built like the others', and its LEF and Liberty files are committed in
``views/compact/`` and held by the ``rebuilt`` check.

Outline
~~~~~~~

The outline is derived in the Design specification (Floorplan) and held by
the locked die goal. The figures below are from the floorplan checks of the
release 1.4 run.

.. list-table::
   :header-rows: 1

   * - Outline (floorplan checks of the release 1.4 run)
     - Base
     - Compact derivative
     - 1024-pixel derivative
   * - Die (um)
     - 2,306.88 x 1,784.16
     - 2,193.60 x 1,685.88
     - 2,306.88 x 1,784.16
   * - Die area (um²)
     - 4,115,843
     - 3,698,146
     - 4,115,843
   * - Width to height
     - 1.293
     - 1.301
     - 1.293
   * - Core (um)
     - 2,287.68 x 1,761.48
     - 2,174.40 x 1,663.20
     - 2,287.68 x 1,761.48 (core set)
   * - Utilization, synthesized cells and macros over the core less the
       keep-out
     - 51.9% (sized at 52%)
     - 57.7% (core set)
     - 57.5% (planned 57.4%)
   * - Placed cells and macros, same rule
     - 55.5%
     - 61.8%
     - 61.1%

Power by group
~~~~~~~~~~~~~~

Power on the workload at the typical corner, by group, in mW
(``make power-report``):

.. list-table::
   :header-rows: 1

   * - Group
     - ECO revision (release 1.1)
     - Lower-power revision (record 024)
     - Compact derivative (record 026)
   * - Registers
     - 13.85
     - 11.06
     - 11.07
   * - Clock network
     - 7.42
     - 5.07
     - 4.95
   * - SRAMs
     - 3.38
     - 3.38
     - 3.38
   * - Logic
     - 3.45
     - 3.31
     - 3.39
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
   * - Total
     - 28.12
     - 22.83
     - 22.80

Layout pictures
---------------

Each picture is drawn from a routed layout's final DEF by its own make
target.

.. figure:: images/layout.png
   :alt: Base revision, routed layout

   The base revision's routed layout of flow run 010 (``make layout-image``).

.. figure:: images/layout_133.png
   :alt: 133 MHz grade, routed layout

   The 133 MHz grade's routed layout of record 020
   (``make layout-image-grade``).

.. figure:: images/layout_lp.png
   :alt: Lower-power revision, routed layout

   The lower-power revision's routed layout of record 024
   (``make layout-image-lp``).

.. figure:: images/layout_compact.png
   :alt: Compact derivative, routed layout

   The compact derivative's routed layout of record 026
   (``make layout-image-compact``).

.. figure:: images/layout_px1024.png
   :alt: 1024-pixel derivative, routed layout

   The 1024-pixel derivative's routed layout of record 030
   (``make layout-image-px1024``), with the taller tables in the west
   corners and lane 1's pins above table 1.
