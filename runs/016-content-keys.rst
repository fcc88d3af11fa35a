016 Stages keyed on content
===========================

The build used to decide by file dates. A fresh checkout of the same commit over
an existing ``build/`` leaves every script and constraint newer than the
results, so make redid the layout, and the flow's own Makefile, which
compares the dates of the project's hooks with its results, redid earlier
stages of its own. The timing budget record worked round this with
``make -o``.

Each stage now depends on a key file in ``build/`` instead of on its
sources. The key holds the SHA-256 digest of every input file of the stage,
the make settings that change its result and the key of the stage before it,
and is rewritten only when that text changes (``keys.mk``). Before the flow
is called, the stage is cleaned, and the flow gets ``-o`` for the results of
the stage before, so it neither redoes nor skips a stage against the keys.
The ECO stage keys on the base's final key, and the ECO's patched copies of
the RTL and bench, its traces, the hand-off views, the RTL copies of the
hand-off and the timing budget sessions keep keys of their own. The keys and
their inputs are listed in Tools, Content keys. ``make test-content-keys``
shows a scratch stage run again on a changed input, a changed setting and a
removed key, and not on a touched input, and make stopping on a missing
input.

All runs used eight threads on a copy of a complete build of both revisions.
The copy had no keys, so the first ``make final``, ``make eco-layout`` and
``make handoff`` redid every stage once, in 472 s, 176 s and 84 s. They gave
the base's and the ECO's final DEF and netlist of the copy, byte for byte.

Checkout over the build
-----------------------

Every file outside ``build/`` was touched, and the three targets were made:

::

    find . -path ./build -prune -o -type f -exec touch {} +
    make final         make: Nothing to be done for 'final'.
    make eco-layout    make: Nothing to be done for 'eco-layout'.
    make handoff       (only the listing of the views)

No file under ``build/flow`` or ``build/eco`` (922 files) changed its date.
The three calls took 0.1, 0.2 and 0.4 s. After the demonstrations below,
every file was touched again, and ``make -n final`` and ``make -n
eco-layout`` printed only that nothing was to be done.

A changed constraint
--------------------

``set_clock_uncertainty -hold 0.06 [get_clocks clk]`` was added to
``constraints/flow.sdc``, which the clock tree stage reads. ``make final``
redid the clock tree and every stage after it, and ``make eco-layout`` redid
the ECO, its routing check and its final stage. These are lines of the two
logs, with the flow's command lines cut down to their targets:

::

    key build/flow/keys/base/cts.key changed: constraints/flow.sdc
    flow: clean_cts
    flow: cts
    key build/flow/keys/base/grt.key changed: build/flow/keys/base/cts.key
    ...
    routing check clean after round 2
    key build/flow/keys/base/final.key changed: build/flow/keys/base/route_check.key
    flow: finish
    key build/flow/keys/eco/route.key changed: build/flow/keys/base/final.key
    ECO: 20 nets to route again: ...
    routing check clean after round 1

The file was then restored with ``git checkout``, and the same stages ran
again.

A changed placement script
--------------------------

A comment line was added to ``flow/regions.tcl``, which placement reads.
``make final`` redid placement and every stage after it, and ``make
eco-layout`` the ECO's three stages:

::

    key build/flow/keys/base/place.key changed: flow/regions.tcl
    flow: clean_place
    flow: place
    key build/flow/keys/base/cts.key changed: build/flow/keys/base/place.key
    ...
    key build/flow/keys/eco/route.key changed: build/flow/keys/base/final.key

The file was restored, and the same stages ran again. A comment leaves the
layout as it was, so the final files of both revisions kept their bytes
throughout.

The first try of this demonstration lost its ECO run. make reported the
ECO's routing check as terminated by a signal that the run did not send.
Another layout run on the same machine was running the routing checker at
the time, and the cause was not found. The ECO's routed database and final
files had been removed when the stage started, so the next make redid the
ECO rather than taking a half-built one as current. The demonstration was
then repeated from the start, and the table gives the repeat. The machine's
load reached 40 on 15 cores during these runs, which most likely explains
the spread of the times.

Results
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Command
     - Stages that ran
     - Time (s)
   * - none (every file touched)
     - ``make final``, ``make eco-layout``, ``make handoff``
     - none
     - 0.1, 0.2, 0.4
   * - ``constraints/flow.sdc`` changed
     - ``make final``
     - clock tree, global route, detailed route, routing check, final
     - 327
   * -
     - ``make eco-layout``
     - ECO, its routing check, its final stage
     - 163
   * - ``constraints/flow.sdc`` restored
     - ``make final``
     - as for the change
     - 347
   * -
     - ``make eco-layout``
     - as for the change
     - 171
   * - ``flow/regions.tcl`` changed
     - ``make final``
     - placement, clock tree, global route, detailed route, routing check,
       final
     - 595
   * -
     - ``make eco-layout``
     - ECO, its routing check, its final stage
     - 209
   * - ``flow/regions.tcl`` restored
     - ``make final``
     - as for the change
     - 512
   * -
     - ``make eco-layout``
     - as for the change
     - 181

.. list-table::
   :header-rows: 1

   * - SHA-256, first 12 digits
     - Before
     - ``flow.sdc`` changed
     - ``flow.sdc`` restored
     - ``regions.tcl`` changed, then restored
   * - Base ``6_final.def``
     - ``f63be3e4ddea``
     - ``88d429d6f7bf``
     - ``f63be3e4ddea``
     - ``f63be3e4ddea``
   * - Base ``6_final.v``
     - ``7f08284a8de0``
     - ``c7ddbb74741e``
     - ``7f08284a8de0``
     - ``7f08284a8de0``
   * - ECO ``6_final.def``
     - ``0edddc03bf1d``
     - ``801a13cd9b9d``
     - ``0edddc03bf1d``
     - ``0edddc03bf1d``
   * - ECO ``6_final.v``
     - ``ebd7633b7e29``
     - ``1dad08bb7fa4``
     - ``ebd7633b7e29``
     - ``ebd7633b7e29``

The views follow the date of their revision's final layout, so the next
``make handoff`` wrote both revisions' views again (97 s) without a changed
key. Their LEF and Liberty files equal the committed ones, byte for byte.

A clean build
-------------

In a copy of the checkout with an empty ``build/``, ``make -n final`` listed
synthesis, the copy of the netlist and every layout stage, each after a new
key (``key build/flow/keys/base/floorplan.key: new`` and so on), and
``make -n eco-layout handoff`` added the ECO's three stages and every view of
both revisions. No clean build was run to its end.

The test
--------

``make test-content-keys`` passed its ten checks. With a copy of
``keys.mk`` that rewrites the key on every run, it failed four of them:

::

    FAIL second run ran a stage
    FAIL make -n would run the stage on a touched input
    FAIL the stage ran on a touched input
    FAIL the key was rewritten
    content keys: 4 checks failed

Not checked
-----------

No sign-off was run, and the views were not checked against their blocks
after these rebuilds. Neither build holds a sign-off report, so the timing
budget was not run, and ``make -n timing-budget`` in the empty build stopped
on the missing ``report.json``, as it must. The ECO's synthesis was keyed and run
once (about 11 s) and then found current after its sources were touched, but
``make -n`` cannot key it in an empty build. A change to the routing check's
scripts alone, to a recipe in the makefiles, to an installed tool or to the
kit was not tried, and the keys do not see the last three.

Found after this record
-----------------------

The first keyed build of a new checkout wrote the netlist's key after
synthesis, and the copy of the netlist into the flow's results kept the
netlist's older date (``cp -p``). The next make therefore found the copy older
than the key and started the layout again from the floorplan. In the
demonstrations above the copy was already newer than its key, so it did not
show. The copies now take new dates (commit ``bfa096a``), and a keyed
rebuild of the base, the ECO and the 133 MHz grade followed by ``make -n``
of the same targets is in record 020.
