019 RTL trial of the 133 MHz grade
==================================

The grade's plan called for five RTL changes (Design specification, 133 MHz
grade, RTL changes held in reserve). They were written as
``grade/timing.patch`` on the ECO revision's RTL and tried in simulation
before any layout. ``make grade-rtl GRADE_PATCH=grade/timing.patch`` writes
the patched copy to ``build/grade/rtl``. It adds a products and a binning
stage to each lane, so that an event without a conflict is written at h+34,
registers the counter strobes, moves the accumulate loop's base select a
cycle earlier, and drives ``rdo_*`` from a head and a skid register. These
runs put that RTL through the sign-off testbench, traced it on the conflict
and sustained stimuli, and compared the traces with the cycle model and with
the ECO revision's traces. The grade as built does not take the patch,
because the ECO revision's RTL met 133 MHz in layout (run 020) and the patch
fails the testbench and changes the results on a source with gaps, as
below.

The model and the trace comparison take the trial's pipeline as an option,
``--pipeline trial``, in ``model/rbn_model.py`` and ``model/compare_trace.py``.
It gives each lane 29 registers up to the binning output in place of 27, adds
every counter strobe one edge later, clears the strobes still pending at
``START`` as the RTL does, and moves each readout word through the head and
skid registers. The default, ``--pipeline released``, is the base and ECO timing.
``tb/trace/trace_diff.py`` takes the pipeline of each trace and, with
``--moves``, pairs the events of each kind in order and lists by how many
cycles they moved.

Commands
--------

::

    make grade-rtl GRADE_PATCH=grade/timing.patch
    make grade-model-compare test-grade-trace-compare grade-trace-diff GRADE_PATCH=grade/timing.patch
    make model-compare eco-model-compare test-eco-model-compare eco-trace-diff

The trial's traces are in ``build/grade/trace_trial``. The three grade targets
took 17 s from an empty trace folder.

Model at the trial's latency
----------------------------

Both traces matched the model with ``--rule eco --pipeline trial``. The least
latency from acceptance to the map write that the model found along the
traces is 34 cycles (32 on the ECO revision's traces).

::

    events taken 970 + 945, stall cycles 103 + 208, merges 17, update writes 1898, readout words 4096
    PASS: 25790 cycles compared, 0 mismatches      (conflicts)
    events taken 2884 + 2754, stall cycles 130 + 262, merges 0, update writes 5516, readout words 4096
    PASS: 27346 cycles compared, 0 mismatches      (sustained)

The same traces compared at the ECO revision's timing fail, mostly on bank
writes two cycles late:

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Cycles
     - Mismatches, ``--pipeline trial``
     - Mismatches, ``--pipeline released``
   * - conflicts
     - 25,790
     - 0
     - 4,107 (3,759 bank writes, 300 ``evtN_ready``, 43 readout, 4 counters, 1 status)
   * - sustained
     - 27,346
     - 0
     - 12,096 (10,810 bank writes, 705 ``evtN_ready``, 577 readout, 4 counters)

In the conflict run 128, 118 and 108 updates followed an update of the same
word 1, 2 and 3 cycles earlier, so the bank's base was taken from each of
its sources. No count saturated in either run.

``make test-grade-trace-compare`` copies the trial's conflict trace with the
first map update that is not 0 changed by one, and the comparison fails on
it:

::

    < W 19105 bank1 0d2 0000c761
    > W 19105 bank1 0d2 0000c760
      cycle 19105 bank_write: expected bank1 0d2 0000c761 (lane 0 taken at 19071), not seen
      cycle 19105 bank_write: unexpected bank1 0d2 0000c760
    FAIL: 25790 cycles compared, 2 mismatches
    the comparison at the trial's latency failed on a changed map word, as it must

The base and ECO comparisons were run again after the model change. Their
output is the same as before, byte for byte, and so are the model's own
traces of both stimuli under both rules and the two files of
``make eco-trace-diff``:

::

    compared 27346 cycles (e94db5c: 27346), 0 mismatching lines
    PASS: 27346 cycles compared, 0 mismatches      (model-compare)
    PASS: 25790 cycles compared, 0 mismatches      (eco-model-compare, conflicts)
    PASS: 27346 cycles compared, 0 mismatches      (eco-model-compare, sustained)
    FAIL: 25790 cycles compared, 3990 mismatches   (test-eco-model-compare, as it must)

What the trial changes in the traces
------------------------------------

``make grade-trace-diff`` stepped the model along each trace at its own
pipeline, with no mismatch, and paired the events of the two revisions. On the
sustained stimulus, whose sources never pause, every conflict meets the same
pair of bins and gives the same loser two cycles later. Each kind of event
moves as follows.

.. list-table::
   :header-rows: 1

   * - Events, sustained stimulus
     - Paired
     - Moved by (cycles)
   * - conflicts
     - 392 of 392
     - +2 in all
   * - ``evt0_ready``, ``evt1_ready`` changes
     - 258 of 260, 480 of 480
     - +2, except at ``START`` and ``STOP`` (+0)
   * - events taken, lane 0 and lane 1
     - 2,883, 2,754
     - 0 or -1 (lane 1 down to -3)
   * - map writes
     - 5,515
     - +2 in all
   * - counts
     - every increment
     - +1 (see below)
   * - ``rdo_valid``, ``rdo_last``
     - 2, 2
     - +1
   * - readout words taken
     - 4,095 of 4,096
     - +1 in 3,776, +2 to +6 in 319
   * - readout clears
     - 4,096
     - 0 in 3,777, -1 to -5 in 319
   * - AXI transfers, ``irq``
     - 2,780 of 2,781, 3
     - 0

Each fall of ``evtN_ready`` comes two cycles later in the trial, so the
events offered in between are taken a cycle earlier, or two or three where
falls lie close together. The same shift decides what happens at ``STOP``.
In the ECO revision ``evt0_ready`` fell at cycle 22081 for a stall, and the
lane stopped two cycles later with one event untaken. The trial's fall came only
with the stop, so lane 0 took one more event (pixel ``0c8`` at cycle 22082).
That event is the only difference in the results. ``ACCEPTED0`` reads 2,884
in place of 2,883, and bin word ``bank4 1cb`` holds ``000011c6`` in place of
``000008e3``, so 4,095 of the 4,096 readout words are equal.

The conflict stimulus has sources that pause for a number of cycles after
each event taken. The ports are the same up to cycle 19111. At 19112 the
trial's ``evt0_ready`` falls where the ECO revision's did not, because the
stall that came two cycles earlier there found room in the input buffer.
From then on the lanes take their events at other cycles. The first seven
conflicts meet the same pairs two cycles later, and from cycle 19143 the
arbiter sees other pairs. This is the case that the specification foresees
for a source with gaps at fixed cycles.

.. list-table::
   :header-rows: 1

   * - Figure, conflict stimulus
     - ECO
     -
 trial
   * - conflicts, lost by lane 0 and lane 1
     - 334 (111, 223)
     - 311 (103, 208)
   * - ``ACCEPTED0``, ``ACCEPTED1``
     - 970, 940
     - 970, 945
   * - ``MERGED``, ``STALLED``
     - 14, 334
     - 17, 311
   * - map words that differ after the run
     -
     - 4 of 287 written
   * - readout words equal in order
     -
     - 4,092 of 4,096

On this stimulus ``rdo_ready`` is low when the first word arrives, so the
head register is already full when it rises. Every readout word is taken in
the same cycle as in the ECO revision, and only the rise of ``rdo_valid``
moves, by one cycle. The AXI transfers keep their cycles on both stimuli.
Only the counter reads differ in their data, and on the conflict stimulus
one ``STATUS`` read in the drain, which finds the trial still busy.

``grade-trace-diff`` therefore lists these differences and fails only where
the model disagrees with a trace. Equal maps, readout streams and counts
hold for neither stimulus, for the reasons above, and no difference points
at the RTL.

Checked by hand
---------------

The trace harness reads the counters only after the drain, when every count
has settled, so the trace comparison cannot tell the counter lag. A copy of
the harness that also wrote the six counter registers in every cycle was
built on both revisions and run once on both stimuli. It is not kept as a
target. Its traces were otherwise identical to the targets' traces.

::

    eco conflicts model released: 25790 cycles, 0 counter values differ, 0 mismatches
    eco sustained model released: 27346 cycles, 0 counter values differ, 0 mismatches
    trial conflicts model trial: 25790 cycles, 0 counter values differ, 0 mismatches
    trial sustained model trial: 27346 cycles, 0 counter values differ, 0 mismatches

``ACCEPTED0`` rose two cycles after the cycle of each event taken in the
trial (970 and 2,884 events) and one cycle after it in the ECO revision.

The comparison takes the readout words in order, not by cycle. The model's
``rdo_valid``, ``rdo_data`` and ``rdo_last`` were also compared with every
cycle of the four traces, each at its own pipeline, with no difference.

Testbench on the trial
----------------------

``make grade-bench GRADE_PATCH=grade/timing.patch`` ran the sign-off
testbench with the ECO's bench patch on the trial RTL. Eight of the twelve
runs passed (``same_bin``, ``saturation``, ``range``, ``readout``, ``axi``,
``reset_core``, ``reset_ctrl``, ``reset_both``). Four failed:

* ``latency``: lane 0 and lane 1 written at h+34 and the conflict loser and
  the waiting event at h+35, where the testbench expects h+32 and h+33.
* ``workload``, ``conflicts`` and ``peak_counters``: the testbench requires
  ``ACCEPTED0`` and ``ACCEPTED1`` read during a run to equal the events taken
  up to the edge before the read, and the registered strobes leave them one
  behind (``ACCEPTED0 read at edge 3700 is 7, 8 events were taken by edge
  3699``).

The workload run's figures were 1.8718 events per cycle and a conflict-free
latency of 34 cycles. Mutants and coverage do not start while a run fails.
A variant that keeps each accepted count's next value ready, in place of a
strobe register, passed every run but ``latency`` in a scratch copy of the
configuration with that run left out (mutants 28 of 30 and 18 of 20, lines
99.32%, branches 98.29%). That is not a sign-off result, and the variant was
not synthesized.

The products and binning of the trial were run beside the released ones in
a scratch testbench under random stalls at ``KIN_WIDTH`` 14, 16 and 18, about
257,000 events each, with no mismatch. The head and skid stage delivered
4,096 words in order under nine ``rdo_ready`` patterns, among them a sink that
waits for ``rdo_valid`` and one that alternates every cycle. Neither scratch
testbench is kept.

Not checked
-----------

The trial was not synthesized or laid out, so none of its slack targets was
measured, and its gate-level simulation and equivalence were not run. No count saturated and no ``START`` came with a counter
strobe pending, so neither the saturation of the new adders nor the clear of
the strobe registers was seen at the ports. The divider was not split, so
the fallback latency of 35 cycles was not modelled.
