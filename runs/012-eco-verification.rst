012 Verification of the ECO arbitration rule
============================================

The ECO revision changes only ``rbn_priority``: lane 0 wins a bank conflict
unless lane 1 lost its last two, held as a loss count of 0, 1 or 2. The rule
is now stated in full in the interface specification (Bank conflicts and
merges, ECO revision). The ECO rule of the cycle model and of the bench's
reference already agreed with that text, and neither was changed. These runs
used the patched copies in ``build/eco/rtl`` and ``build/eco/tb``.

``make eco-bench-mutants`` ran sign-off's bench, coverage and mutant checks on
the ECO's RTL. The bench's new test ``eco_arbitration`` shares the
``conflicts`` run, because sign-off allows twelve runs and the base already
has twelve:

::

    PASS  bench        15 of 15 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 161 s
    figures: bench_conflict_free_latency_cycles=32 bench_sustained_events_per_cycle=1.8705 bench_cycles=12092
    [eco_arbitration] cycle 25335: persistent pair: lane 0 took 200 and lane 1 100 events in 300 cycles from the first stall

Mutants were caught 30 of 30 over all modules and 18 of 20 in control logic.
The two survivors are the ones of the base revision, in ``rbn_readout`` and
``rbn_run_control``. ``make test-eco-bench`` built the ECO's bench on both
revisions. ``eco_arbitration`` passed on the ECO's RTL and ended with
``BENCH FAIL (23 errors)`` on the base's.

``make eco-model-compare`` traced the ECO's RTL on the conflict and sustained
stimuli and compared each trace with the model under the ECO's rule. Both
traces matched, and the same comparison on the base's trace failed
(``make test-eco-model-compare``):

::

    PASS: 25790 cycles compared, 0 mismatches      (conflicts, ECO RTL)
    PASS: 27346 cycles compared, 0 mismatches      (sustained, ECO RTL)
    FAIL: 25790 cycles compared, 3990 mismatches   (conflicts, base RTL)

What the ECO changes in the traces
----------------------------------

``make eco-trace-diff`` traced both revisions on the same two stimuli and
stepped the model along each trace with its own rule, with no mismatch. The
traces are identical up to and including the second conflict of the run. The
first conflict goes to lane 0 under both rules. The second goes to lane 1 in
the base revision, whose priority alternates, and to lane 0 in the ECO
revision, where the count is then 1.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - First conflict (cycle)
     - Second conflict, first difference (cycle)
     - First port difference (cycle)
     - First bank write difference (cycle)
   * - conflicts
     - 19099
     - 19100
     - 19101
     - 19104
   * - sustained
     - 19126
     - 19131
     - 19132
     - 19135

The stall enters ``evtN_ready`` one cycle later, so the first port to differ
is ``evt0_ready`` or ``evt1_ready`` in the cycle after the second conflict. Each
lane then takes its events at other edges. The trace harness offers a lane's
next event only after the last one has been taken, so ``evtN_pixel`` and
``evtN_tof`` differ from that cycle on, and ``evtN_valid`` too on the conflict
stimulus, whose events come with gaps. The bank writes differ from four cycles
after the arbiter, the time from the dispatch register to the bank.

Everything else is the same in every cycle: the resets, ``ctrl_phase``,
``irq``, every AXI handshake, address and write, the STATUS reads and
``rdo_valid``, ``rdo_ready`` and ``rdo_last``. The traces have the same
length. ``s_axi_rdata`` differs only in the four counter reads after the
drain, held over 32 cycles. ``STOP`` comes at a fixed cycle, so when the lanes
stop each revision has taken a different number of each lane's events. The map
then differs in those events' bins, which shows in 27 cycles of ``rdo_data`` on
the conflict stimulus and 139 on the sustained one.

.. list-table::
   :header-rows: 1

   * - Figure
     - conflicts, base
     - conflicts, ECO
     - sustained, base
     - sustained, ECO
   * - conflicts
     - 337
     - 334
     - 353
     - 392
   * - lost by lane 0 and lane 1
     - 168, 169
     - 111, 223
     - 176, 177
     - 130, 262
   * - ``ACCEPTED0``, ``ACCEPTED1``
     - 944, 964
     - 970, 940
     - 2839, 2839
     - 2883, 2754
   * - ``MERGED``
     - 10
     - 14
     - 0
     - 0
   * - ``REJECTED``
     - 0
     - 0
     - 124
     - 122
   * - readout words equal in order
     - 4070 of 4096
     -
     - 3971 of 4096
     -

The base revision's trace is still identical to the trial-netlist RTL. The
script and arguments of ``make trace-compare`` were run with their output in
``build/trace_eco/trial``:

::

    compared 27346 cycles (e94db5c: 27346), 0 mismatching lines
    PASS: traces identical

The two new steps of continuous integration took 202 s (ECO bench, mutants
and coverage, with ``test-eco-bench``) and 51 s (ECO model against the RTL,
with ``test-eco-model-compare``) from an empty ``build/eco``. The whole
integration run was not repeated here.

Not checked
-----------

The reset of the loss count by ``rst_n`` cannot be told apart at the ports
from its reset by ``START``, because a core reset empties both lanes and
``START`` clears the count before any event reaches the arbiter. Copies of
``rbn_priority`` with ``lost_once`` or ``lane1_wins`` left out of the reset
branch passed ``eco_arbitration``. Eight other hand-made changes to the
module failed it: no clear by ``START`` for either register or for both, a
count moved in every cycle, a win that keeps the count, ``lost_once`` stuck at
0 or set again after a win, and an inverted second loss. These copies were
built and run once by hand and are not kept as a target. Only one of the 50
mutants drawn by sign-off fell in ``rbn_priority``.

Synthesis, equivalence, gate-level simulation and the layout checks of the ECO
revision were not part of these runs.
