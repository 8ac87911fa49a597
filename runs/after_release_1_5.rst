After release 1.5
=================

Two changes follow release 1.5, and no release was made of them.

- 2e16e09: a master's equalizer training adapts the FFE, the DFE and the echo
  only. NEXT and the far echo adapt from NEXT training on in either role, as
  the requirements' training order asks. Release 1.5 adapted every filter
  there, and a master's NEXT taps read non-zero in equalizer training (14 of
  14 reads in a directed run, pair B tap 0 at 40).
- The chip bench's ``train_master`` run reads all NEXT taps of both pairs in
  the master's equalizer training (they must read 0) and in the equalizer
  training of a master retrain from snapshot 0 (they must keep snapshot 0's
  values). Both checks fail on the sequencer of 51113d9 and pass on 2e16e09
  (run record Master receive phase). The master-phase sweep gained pulse L,
  pair B early and six directed cases.

The partition's RTL did not change. Both levels were laid anew from 2e16e09
in an empty build folder (``make gds pair_dsp-abstract``, four threads, about
40 minutes), and ``make signoff`` ran on that layout with the bench of
2e16e09, before the bench change above was merged (``SIGNOFF_DIR`` set to a
folder of its own):

================ ===================================== =====================================
Item             ``pair_dsp``                          ``partinico_phy``
================ ===================================== =====================================
verdict          SIGNOFF FAIL: 28 checks pass,         SIGNOFF OPEN: 29 checks pass,
                 ``mutants`` fails only on its stale   ``levels`` open on the stale pending
                 pending row ("nothing fails under     row of the release bars
                 the pending row")
setup, hold      +0.299, +0.031 ns (as release 1.5)    +0.152, +0.043 ns
mutants          26 of 30, 15 of 20 (with the vector   both items pass
                 bench); 24 of 30 and 13 of 20 by the
                 chip bench alone
project checks   every one passed: flat timing, boundary skew within 0.5 ns, loop latency,
                 DFE loop 5 cycles, scan chains, idle power 4.4%
================ ===================================== =====================================

The two release rows were removed from ``signoff/pending`` afterwards,
because the non-release run now passes the items under them. The release
bars were not run; by the early run's own notes the chip bench alone catches
24 of ``pair_dsp``'s 30 drawn mutants (bar 85%) and 13 of 20 in control logic
(bar 70%), so they are not met. ``make signoff`` was not run again with the
merged bench. ``signoff run --only design,bench`` of both configurations on
the merged bench (7a6c343's sources) passed: 14 of 14 design items and every
bench run of both lists (``bench_retrain_lock_cycles`` 6,807).

Report lines of the early run:

.. code-block:: text

   pair_dsp       setup_slack_func_slow_1p08V_125C_ns 0.299  hold_slack_func_fast_1p32V_m40C_ns 0.031
   partinico_phy  setup_slack_func_slow_1p08V_125C_ns 0.152  hold_slack_func_fast_1p32V_m40C_ns 0.043
   PASS skew across the partition boundary within 0.5 ns
   PASS flat timing of both levels, 4 sessions, no negative slack
   PASS idle standard-cell power 4.4% of the workload's, limit 15.0%
   mutants: all: 80.0% by the design's own bench alone, which is what binds at a release
   mutants: control: 65.0% by the design's own bench alone, which is what binds at a release

Mutants by the chip bench alone
-------------------------------

The bench run ``adaptation`` (``pair_dsp``'s list, now 12 runs) reads every
coefficient of pair A before and after a stretch of adaptation with a frame
from the MAC inside it, and checks that each moved by exactly the sign-error
LMS updates of the captured history words. It also checks that the
correlation keeps ``STATUS`` bit 11 busy for at least 256 symbols (1,290
cycles measured, 1,280 needed). ``signoff run signoff/pair_dsp.toml --only
mutants`` on the bench of 7586ac8 (2e16e09's RTL, before the merge with the
``train_master`` and master-phase changes) counted, by the chip bench alone,
26 of 30 (86.7%, bar 85%) and 14 of 20 in control logic (70%, bar 70%). Its
new catches, from the run's own logs:

.. code-block:: text

   22  LMS in a frame: pair A coefficient 16 moved from 0 to 24, the updates of history words 130 to 220 give -40
   29  LMS in a frame: pair A coefficient 51 moved from 512 to 608, the updates of history words 130 to 220 give 592
   102 correlation length: STATUS bit 11 busy for 1250 cycles, 256 history words take at least 1280

Survivors 3 (the FFE bank gate held open), 13 (an inverted clock at a NEXT
bank's gate) and 24 (the partition's phase flops without reset) were read
from the code and judged to change no output, but they were not proved. 8
(the reset synchronizer's test mode stuck at 1) ends the datapath reset two
cycles early, which the specification gives no exact latency to test
against. Control survivors 100, 101, 108 and 109 are unchanged. On the merged
bench (the merge commit after 31531ee) the design and bench checks of both
levels passed (15 and 16 items); its mutants and the release bars were not run.
