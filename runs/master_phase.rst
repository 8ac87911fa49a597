Master receive phase
====================

A master has no timing loop, so it samples both pairs at the phase that its
own clock and the round trip give, and every cable length is legal. Where the
sample lies early on the rise of a pair's own pulse, the previous symbol's
pulse is still on its flat top there, and the sign decisions of training
follow the previous symbol. The causal FFE, whose main tap the main-tap rule
holds on tap 0, and the DFE then train to that alignment and leave the pair's
own pulse as a pre-cursor that no tap cancels. The same cause reaches the
pair that a slave's loop does not follow. Commit bd51ed2 gives those pairs
pre-cursor taps (Pre-cursor taps, below). It passes 15 of the sweep's 17 cases
and fails two, and a run over noise seeds shows a band of ages at which the
mend is marginal (README, Still open).

Bench run
---------

The chip bench's ``master_phase`` run (044b753) starts a master from its
straps with ``TIMERS`` = 0x3226 and every other register at reset. The partner
is a slave on the master's clock. Both pairs see the bench's pulse at the same
sample age, with pair B 0 to 2 whole symbols late, echo and NEXT of a few
counts and about 1 count of noise. The age is the time from the start of the
pulse of a period's symbol to the master's sample of that period, and the run
checks it at the converter clock. Each case needs link-up within 6,000
symbols, one training, and then four frames of about 200 bytes each way with
no wrong nibble and ``MSE_A`` and ``MSE_B`` below 100 throughout. A trained
link reads about 31 at a good phase. A pre-cursor of 4.7 counts left in the
sample (3 ns into the rise) adds about 220.

At full height, two cursors of PAM5 data and the echo pass the converter's
range at ages of about 10 to 14 ns. At 12 ns 85 and 77 samples of pairs A and
B clipped in one run, 11 and 4 of them by more than 16 counts, half a level,
which no equalizer decides. The sweep (``make master-phase``, one run of
``+test=master_phase_sweep``) therefore covers the whole symbol at three
quarters of the height, which fits the converter at every age, and the ages
of the rise at full height. One case runs alone with ``+test=master_phase
+age_ns=A +skew_symbols=S +far_gain=G``.

``make master-phase`` at 044b753, in a clean checkout with an empty build
folder, failed 14 of 17 cases:

.. code-block:: text

   master phase: age 0.5 ns skew 1: link up, MSE_A 67 MSE_B 31, frames good, pass
   master phase: age 3.0 ns skew 2: link up, MSE_A 363 MSE_B 375, frames bad, fail
   master phase: age 4.6 ns skew 1: link down, MSE_A 453 MSE_B 457, frames not run, fail
   master phase: age 5.5 ns skew 2: link down, MSE_A 468 MSE_B 396, frames not run, fail
   master phase: age 7.0 ns skew 1: link down, MSE_A 495 MSE_B 461, frames not run, fail
   master phase: age 8.5 ns skew 2: link down, MSE_A 472 MSE_B 260, frames not run, fail
   master phase: age 9.5 ns skew 1: link down, MSE_A 503 MSE_B 321, frames not run, fail
   master phase: age 12.0 ns skew 2: link down, MSE_A 462 MSE_B 218, frames not run, fail
   master phase: age 16.0 ns skew 1: link up, MSE_A 224 MSE_B 34, frames bad, fail
   master phase: age 20.0 ns skew 0: link up, MSE_A 105 MSE_B 32, frames good, fail
   master phase: age 30.0 ns skew 1: link up, MSE_A 51 MSE_B 33, frames good, pass
   master phase: age 38.0 ns skew 2: link up, MSE_A 61 MSE_B 32, frames good, pass
   master phase: age 3.0 ns skew 2: link up, MSE_A 335 MSE_B 432, frames bad, fail
   master phase: age 4.6 ns skew 1: link down, MSE_A 398 MSE_B 408, frames not run, fail
   master phase: age 5.5 ns skew 2: link down, MSE_A 424 MSE_B 391, frames not run, fail
   master phase: age 7.0 ns skew 1: link down, MSE_A 521 MSE_B 426, frames not run, fail
   master phase: age 8.5 ns skew 2: link down, MSE_A 577 MSE_B 395, frames not run, fail
   master phase sweep: 14 of 17 cases failed

The first twelve cases are at 24 counts and the last five at 32. Where the
link never came up, the figures are the highest read in the link state. The
sweep is not in sign-off's bench list, because the design fails it.

Two results are not the fault above. At three quarters of the height pair A
reads 51 to 224 at ages of 16 to 38 ns, where the pulse's own top is sampled
and pair B reads 31 to 34, and at 16 ns its frames are wrong. At full height
pair A reads 117 at 16 ns in a run of its own. In a bench copy that set every
echo tap of the channel to 0 (not committed), pair A read 34 at 16 ns and 32
at 20 ns, against 255 and 79 with the echo; with pair B's echo taps on pair A
it read 213 and 39. The residue therefore goes with the echo, but why pair A
and not pair B was not found. It also moves with the bench's timing: a copy
that read the taps over SPI at link-up read 67 at 16 ns, and its echo taps of
pair A (4.7, -3.2, 2.5 counts at lags 1 to 3) were near the channel's scaled by
the FFE.
The runs of single cases differ from the sweep by a few units, because the
bench's noise runs on from case to case.

What was tried
--------------

A trial in the RTL, not committed, gave a pair that the loop does not follow
three pre-cursor taps: its reset taps put the cursor on FFE tap 3, the
main-tap rule let it move to tap 4, the history kept the sample of tap 3 so
that the correlation seeded the echo taps for the FFE's output, its DFE step
was raised by 5 in training, and the chip delayed the decisions of a slave's
other pair by three symbols ahead of the deskew. A master then linked with
good frames at 3.0 and 4.6 ns at full height (``MSE_A`` 39 and 74), where the
design fails. From 5.5 to 12 ns it still failed: the equalizer moves from the
previous symbol's top on tap 3 to the pair's own rise on tap 4 only slowly,
with the DFE's first tap at 14 counts at link-up. At link-up (3,920
symbols after the partner started, 1,280 symbols of FFE and DFE training at
0x3226) the mean-square errors were still 150 to 190 at 7 ns, and the frames
had wrong nibbles. At three quarters of the height it failed from 3 to 16 ns.
A second trial that split the cursor between taps 3 and 4 (128 each) from the
first adapting round failed at every age at three quarters of the height,
with mean-square errors of 250 to 2,000, and was dropped.

What a mend needs
-----------------

A least-squares calculation of the best 8-tap FFE and 8-tap DFE for the
bench's pulse at full height with 1 count of noise (not committed, no echo or
crosstalk) gives the ratio of half the level spacing to the rms of noise and
residual interference, by sample age and by the tap that carries the cursor:

======== =============== ===============
Age (ns) Cursor on tap 0 Cursor on tap 3
======== =============== ===============
2        5.1             15.9
3        3.3             15.6
4        4.2             13.2
5        6.0             8.7
6        8.0             8.5
7        10.1            10.2
8        12.0            12.0
======== =============== ===============

With the cursor on tap 0 the better of the two alignments (the pair's own
pulse or the previous symbol's top as cursor) is given. With the cursor on
tap 3 the decisions come three symbols later. A ratio of 6 gives about one
symbol error in 10^9. With the cursor on tap 0 no setting of the taps decides PAM5 without errors at 2 to 5 ns, because the
pair's own pulse is either too small to serve as the cursor or too large to
leave as an uncancelled pre-cursor, so the mend needs pre-cursor taps, and
therefore a decision delay on the pairs that the loop does not follow. At 5 to
9 ns the present structure would do if training found the pair's own pulse as
its cursor, so there the mend is in how training finds it, within the training
timers of 0x3226.

Pre-cursor taps
---------------

Commit bd51ed2 sets ``cfg_precursor`` in training and the link for both pairs
of a master and for the pair that a slave's loop does not follow
(specification, Adaptation). Such a pair's FFE keeps the cursor on tap 3 or 4,
and a datapath reset or a change of the setting presets ``b_1`` to 12 L in the
round that writes the reset taps. The rest of the trial above is kept: the
history sample of tap 3, the DFE step raised by 5, the slave's followed pair
delayed by three symbols ahead of the deskew. Two changes follow from the bench
runs below: a master's equalizer training adapts every filter with NEXT
training's steps, and both states raise the echo step by 2.

The preset was chosen on ``scripts/precursor_study.py``, a symbol-rate model
of one pair with the cursor on tap 3, the bench's pulse (full height, three
quarters, and the 21 ns linear edge), 0.7 counts of noise, the master's 512
and 768 symbols of sign training and 1,500 symbols of PAM5, and no echo or
crosstalk. Cases with decision errors in the link, over 17 ages and two seeds
of each of the three pulses (102 cases), by ``--preset`` with ``--dfe-raise 5``:

============================ ================= ===============================================
``b_1`` preset (1/256 count) Cases with errors Where
============================ ================= ===============================================
0                            2                 three quarters, 8.5 and 9.5 ns
6144 (12 L)                  0
8192 (16 L)                  10                three quarters, ages below 5 ns and above 20 ns
============================ ================= ===============================================

At 16 L the preset is larger than the cursor of a pulse at three quarters of
its height, and training follows the preset instead of the channel. The model
leaves out everything that made the bench's results below worse than its own.

Bench results at bd51ed2, ``make master-phase NOISE_SEEDS="1 2 3 4"`` in
``/work/main`` (Verilator, the sources of bd51ed2 and a bench with the
``+noise_seed`` plusarg added): the first sweep keeps the bench's noise running
from case to case, and each further sweep reseeds every case's channel noise
with the seed.

========= ====== ============= ============= ============= ============= =============
Age (ns)  Height Noise as is   Seed 1        Seed 2        Seed 3        Seed 4
========= ====== ============= ============= ============= ============= =============
0.5       3/4    34 32         33 32         35 32         32 32         32 32
3.0       3/4    33 32         33 33         34 33         46 33         32 32
4.6       3/4    35 47         40 39         78 47         40 48         210 40 bad
5.5       3/4    61 62         63 74         78 71         85 64         74 68
7.0       3/4    158 98 fail   124 77 fail   139 68 fail   150 91 fail   136 77 fail
8.5       3/4    51 56         61 33         49 45         45 33         58 36
9.5       3/4    34 36         39 70         53 39         33 34         34 36
12.0      3/4    56 37         43 32         34 32         35 61         34 37
16 to 38  3/4    31 to 33      31 to 34      31 to 33      31 to 33      31 to 34
3.0       full   32 33         31 35         33 32         33 32         32 31
4.6       full   33 32         33 34         35 33         38 38         33 33
5.5       full   62 76         34 67         62 83         61 78         62 65
7.0       full   77 55         79 50         67 62         74 62         72 63
8.5       full   100 92 bad    130 1103 down 101 36 bad    186 82 bad    93 95 bad
========= ====== ============= ============= ============= ============= =============

Each cell gives the highest ``MSE_A`` and ``MSE_B`` in the link; "fail" is
above the bound of 100 with good frames, "bad" is wrong frames and "down" no
link-up. Before the mend 14 of the 17 cases failed at the bench's own noise
(Bench run, above). After it, 15 of 17 pass there and 74 of 85 over the five
sweeps. Runs of single cases with the seed set at the same place
(``+test=master_phase +noise_seed=S``, 68 runs, seeds 1 to 4, a debug copy
of the bench) passed 55: they also failed at 5.5 ns (one seed at each height),
at 7.0 ns full height (two seeds, one of them without link-up) and at 8.5 ns
three quarters (one seed).

Three causes remain:

- At 8.5 ns and full height the converter clips (31 and 38 samples in the
  sweep, one of them by more than 16 counts), and a clipped sample cannot be
  decided. The channel's echo, 11 counts on pair A, adds to two cursors of
  PAM5 from the far end.
- At 7.0 ns and three quarters of the height pair A reads 108 to 158 over
  every seed, with good frames. The main cursor is the own pulse (15 counts),
  so the FFE's gain rises by about 1.4 and tap 2 takes about 0.4 of the
  previous symbol's top. The echo and NEXT taps that the master seeded in solo
  on the reset taps must follow that within the training timers. In a debug
  copy of the bench pair A read 94 without the channel's echo and 92 without
  its NEXT, against 153 with both (seed 2). With the equalizer and NEXT
  timers at 4 units each (``TIMERS`` 0x4448, not the sweep's 0x3226) it read
  81 to 109 over three seeds. Pair A is the worse pair because its echo is
  the larger (5, -3, 2 and 1 counts at lags 1, 2, 3 and 5, against 4, -3 and
  1 on pair B).
- Where the own pulse is the cursor and the previous symbol's top is larger
  (about 5 to 10 ns), ``b_1`` settles above the level spacing (9,184 against
  8,192 at 7 ns full height), so one wrong decision feeds back more than a
  level into the next. In the single run at 7.0 ns, full height and seed 1,
  pair A's error rose to 532 after the slicer turned from signs to PAM5 at
  link entry, and it settled at 32 with decisions that were not the partner's
  scrambler sequence (394 of 735 symbols broke the slave's recurrence in a
  debug trace, none on pair B), so the scrambler never locked.

Variants run on the sweep at the bench's own noise before the choice, each
from the sources of its day (cases failed of 17). The DFE raise of 4 failed
as few cases as the chosen one on an earlier base and was not run on the final
one:

======================================================== ======
Variant                                                  Failed
======================================================== ======
Preset 12 L, DFE raised by 2                             9
Preset 12 L, DFE raised by 5                             5
and echo raised by 2 in NEXT training                    2
and the master's echo adapting in equalizer training     2
and NEXT training's echo raise 3 instead of 2            3
and NEXT training's echo raise 4 instead of 2            7
and the master's equalizer echo raise 4                  3
and DFE raised by 4 instead of 5                         2
and every filter in the master's equalizer (bd51ed2)     2
======================================================== ======

NEXT training's echo raise stays at 2, because raises of 3 and 4 left the
sweep with more failing ages.

On the sources of the variants with the setting held in every state, ten of
the chip bench's other fourteen runs failed, because their checks hold the
old rule or load taps with the cursor on tap 0 in manual mode. Three checks now follow the
new rule (snapshot 0's main tap in ``train_master``, the read at the
correlation start in ``spi``, the main-tap check in ``retrain``), the full
reset-tap check accepts idle and wake only, and idle, wake and manual mode
keep tap 0, which left every other run unchanged. At bd51ed2 all fourteen
pass. Four cases of the sweep that pass at the bench's own noise (3.0 and 4.6
ns at full height, 4.6 and 9.5 ns at three quarters) end the ``train_master``
run (1f083eb), since sign-off allows twelve bench runs and the chip's list
already holds twelve. Each fails on release 1.4's RTL (that of c3e4228), run
with the bench of 1f083eb in a Verilator build: wrong frames at 3.0 ns, no
link-up with ``MSE_A`` of 415 to 474 in the other three.

NEXT taps in the master's training
----------------------------------

Commit 2e16e09 leaves NEXT and the far echo out of a master's equalizer
training. The ``train_master`` run now checks this twice. In its first
training all 16 NEXT taps of both pairs must read 0 while ``STATUS`` shows
equalizer training, and after a short cable pull with ``CTRL`` bit 2 set, the
taps must read snapshot 0's values throughout the retrain's equalizer
training. The 64 SPI frames of one check take about 95 us, so the run trains
with ``TIMERS`` = 0x1c1e (equalizer 12 units, solo 14). A refused read returns
0, so each check also needs ``STATUS`` bit 10 clear at its end.

On the sequencer of 51113d9, with the rest of the RTL and the bench as they
are, both checks fail:

.. code-block:: text

   BENCH FAIL 233253.0 ns: master equalizer training: 15 of pair 0's NEXT taps differ in equalizer training, expected 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
   BENCH FAIL 279653.0 ns: master equalizer training: 14 of pair 1's NEXT taps differ in equalizer training, expected 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
   BENCH FAIL 501184.0 ns: master retrain from snapshot 0: 16 of pair 0's NEXT taps differ in equalizer training, expected 89 41 81 -23 487 -143 -49 -25 17 105 17 -15 -7 -33 -47 -79
   BENCH FAIL 547584.0 ns: master retrain from snapshot 0: 15 of pair 1's NEXT taps differ in equalizer training, expected -113 1 33 87 -439 -55 201 -25 -7 -41 -65 -25 -25 -33 -1 -33

At 2e16e09 the run passes. It takes 2.8 s of wall time against 2.1 s before,
and the chip's twelve bench runs take 20 s one after another.

Pulse L and the directed cases
------------------------------

The bench's AFE now also gives pulse L, which at its full height of 31.95
counts is 0 until 0.7 ns, rises by 1.5 counts per ns to the top at 22 ns, is
flat to 60 ns and then decays with a time constant of 20 ns. A case takes the
pulse (``+pulse=L``), pair B up to 3 symbols early or late (``+skew_symbols``
from -3 to 3), lists of echo, NEXT and far-echo taps in counts
(``+echo_a=0,-2,0,0``, ``+next_b=2,-1``, ``+fecho_a=0,0,0,0``) and the noise
(``+noise_rms``). An echo or NEXT list starts at lag 1 of the AFE's taps,
the symbol launched last, which is coefficient 1 of the die's canceller. The
lags 0 to 3 of the directed simulation are taken as these lags 1 to 4. Each
case now passes six frames of 2 to 300 bytes each way, with no wrong nibble,
no ``RX_ER`` and the link still up afterwards, and ``MSE_A`` and ``MSE_B``
below 100 in the link.

A case is in the design's range when its worst sample stays within 127
counts, that is 2 levels on every cursor of the far-end pulse and on every
echo, far-echo and NEXT tap, each with the sign of its tap, plus the noise at
its bound of 3.46 times its rms. The bench refuses a case beyond that with a
``BENCH FAIL`` line. The pulse R cases on the bench's own channel are only
reported, because they include the rise ages at full height, which reach up
to 160 counts and are known to clip. The L ages run at 21.7 counts, where pair A reaches 126 counts at
20 ns with the bench's channel.

Five of the six directed cases do not fit the bench's channel. With its far
echo and noise they reach 134 or 135 counts, and 128 or 129 without the far
echo. The directed cases therefore run with the far echo off and 0.1 count of
noise, which leaves their worst samples at 110 to 126.8 counts.

``make master-phase NOISE_SEEDS="1 2 3 4"`` at 62dc947 (the RTL of 2e16e09)
ran 59 cases in each of five sweeps. The first sweep failed 18 cases and the
seeded ones 19, 18, 17 and 17, which is 89 of 295. Every case that failed at
least once is listed below. The cells give the highest ``MSE_A`` and
``MSE_B`` in the link, "fail" above 100 with good frames, "bad W/E" wrong
frames with W wrong nibbles and E ``RX_ER`` nibbles, "lost" the same with the
link gone by the end of the frames, "down" no link-up, and "clip" the clipped
samples of both pairs. The reach is the worst sample of pairs A and B in
counts.

======= ======== ======= =========== ========================== =========================== ========================== ==================== ===========================
Pulse   Age (ns) Pair B  Reach A B   Noise as is                Seed 1                      Seed 2                     Seed 3               Seed 4
======= ======== ======= =========== ========================== =========================== ========================== ==================== ===========================
R 24.00 7.0      1 late  121.0 115.0 113 75 fail                118 73 fail                 116 70 fail                87 68                158 65 bad 4/1
R 32.00 7.0      1 late  149.2 143.2 90 71 clip 4/1             97 71 clip 3/1              94 60 clip 5/1             103 62 fail clip 3/1 94 84 clip 6/3
R 32.00 8.5      2 late  160.1 154.1 104 71 bad 13/3 clip 41/27 214 155 bad 15/6 clip 36/24 114 36 bad 18/3 clip 34/23 282 69 down          110 110 bad 24/4 clip 32/25
L 21.70 4.9      3 late  102.8 96.8  99 41                      62 35                       71 40                      108 36 fail          88 33
L 21.70 6.0      3 early 104.3 98.3  286 89 bad 55/11           194 106 fail                157 58 bad 11/4            188 65 bad 3/0       107 116 fail
L 21.70 7.1      0       105.8 99.8  195 223 bad 28/5           205 109 bad 14/4            188 159 bad 13/1           322 164 bad 66/19    196 214 bad 42/6
L 21.70 8.2      1 late  107.4 101.4 403 85 down                435 142 lost 652/237        364 137 bad 168/53         319 310 bad 403/133  407 326 bad 559/197
L 21.70 9.3      2 early 108.9 102.9 2932 2734 lost 80/26       390 378 lost 445/172        281 190 bad 57/16          349 713 bad 524/107  2342 2866 lost 163/53
L 21.70 10.4     2 late  110.6 104.6 585 123 down               430 112 down                725 139 down               531 434 bad 165/46   201 183 down
L 21.70 11.5     1 early 112.2 106.2 170 154 fail               160 152 fail                162 160 bad 4/0            258 95 down          138 451 bad 41/11
L 21.70 12.6     3 late  113.9 107.9 154 138 fail               178 154 bad 21/7            183 199 bad 26/6           173 331 bad 20/8     135 122 fail
L 21.70 13.7     3 early 115.6 109.6 128 159 bad 4/2            167 134 fail                167 137 fail               323 133 bad 29/9     133 167 bad 5/0
L 21.70 14.8     0       117.4 111.4 144 73 fail                109 358 bad 7/3             127 115 bad 5/1            406 129 bad 5/4      121 124 fail
L 21.70 15.9     1 late  119.1 113.1 105 78 fail                112 82 fail                 109 96 fail                155 100 fail         115 63 fail
L 21.70 17.0     2 early 120.9 114.9 112 97 fail                114 67 fail                 109 157 bad 20/5           82 82                111 69 fail
L 21.70 18.1     2 late  122.7 116.7 94 54                      101 38 fail                 89 46                      80 55                92 74
L 23.96 10.5     2 late  94.4 110.4  153 141 fail               128 336 bad 4/3             273 110 bad 48/13          97 228 fail          102 142 fail
L 23.64 12.4     2 early 126.4 100.4 720 66 bad 380/52          465 75 bad 22/9             504 68 bad 76/30           244 71 bad 70/26     186 74 bad 12/3
L 24.92 13.3     1 early 126.6 120.6 125 86 fail                102 110 fail                149 77 fail                147 109 bad 18/1     155 84 fail
L 22.36 13.7     2 late  118.0 126.0 230 181 bad 12/4           210 230 bad 28/7            123 231 bad 13/3           186 161 fail         3813 4046 lost 19/8
R 31.36 5.9      2 late  126.1 120.1 132 79 fail                66 248 down                 105 107 fail               83 92                68 65
======= ======== ======= =========== ========================== =========================== ========================== ==================== ===========================

The pulse L sweep fails at every age from 6.0 to 15.9 ns in all five sweeps
and at 17.0 ns in four. From 7.1 to 10.4 ns every run gave wrong frames or
no link-up, and at 8.2 and 9.3 ns the link was lost during the frames in four
runs, with ``MSE_A`` of 2,300 and 2,900 in two of them. Outside the band the L cases
read 31 to 108, and only 4.9 and 18.1 ns failed once each, just above the
bound. The band lies on the rise of pulse L, which lasts 21 ns against 12 ns
for pulse R. Why the equalizer fails there was not traced. The four directed
L cases fail in every sweep, the directed R case at 9.7 ns passes in every
sweep (31 to 41), and the one at 5.9 ns fails in three. Pulse R at 8.5 ns and
full height still clips, as before, and no pulse L case clipped.

Each sweep takes 28 to 36 s of wall time, and the seeded sweeps run up to
``NUM_THREADS`` at a time, so the whole target took 4 min with its build.

The directed cases ran at less noise and without the far echo, so they are
not exactly the cases of the directed simulation. Pair B early and a skew of
3 symbols were not run on pulse R. The far-echo taps are not checked in the
master's equalizer training, although 2e16e09 leaves them out as well.

The band of pulse L
-------------------

``scripts/band_study.py`` (added with this section) rates an equalizer of one
pair by its decision margin: half the level spacing, less twice the gain
error, over the rms of noise and residual interference, for the best decision
delay. It uses pulse L at 0.75 of its height, 1 count of noise, the master's
512 and 768 symbols of sign training with the partition's step rule and
main-tap rule, then 2,000 symbols of PAM5, and no echo, NEXT, converter
filter or timing loop. A margin of 6 gives about one symbol error in 10^9,
and 4 about one in 3 x 10^4, so a margin near 4 gives wrong nibbles within a
few frames. Output of ``--ages 9 10 11 12 13``, and of the same with
``--from-optimum``, which starts the link from the least-squares taps:

======== ============================ ================================== ==============================
Age (ns) Least squares, delay 3 and 4 Trained, entry > end (seeds 1, 2)   From the optimum, end (1, 2)
======== ============================ ================================== ==============================
9        6.7, 9.0                     5.2 > 3.8, 5.0 > 4.3               4.5, 5.2
10       6.4, 8.1                     3.5 > 3.9, 4.1 > 4.0               5.5, 5.4
11       6.4, 7.4                     3.6 > 3.9, 4.3 > 4.2               6.0, 6.0
12       6.7, 7.3                     3.6 > 4.3, 3.7 > 4.1               5.4, 6.3
13       7.1, 7.4                     4.2 > 5.4, 4.3 > 5.1               6.4, 6.4
======== ============================ ================================== ==============================

The structure can decide the band without errors, but training does not get
there, and the link's steps move even the optimum away from it. The
least-squares solution at 10 ns has its main tap near 528 (the pair's own
pulse is 11 counts there) and ``b_1`` near 1.7 levels. Training from the reset
taps (256) and the preset ``b_1`` (0.75 levels) reaches about 375 and 1.15
levels at link entry, with FFE tap 2 at about 0.5 of the main tap and tap 4
negative, so that the FFE carries part of the previous symbol's interference
that the DFE should cancel. The margin climbs through the whole of training
and reaches about 4 at its end. In the link the FFE's step (the sample
rounded by 6 bits) is large against the DFE's (1 unit of 8,192 a level), and
the taps drift along that shared direction instead of towards the optimum.

The following were run on the model over both pulses, full and three-quarter
height and ages of 0.5 to 36 ns, and none lifted the 9 to 12 ns band of
pulse L above a margin of about 4.5 at link entry or after 2,000 link symbols:
FFE and DFE raises of 4 and 5, 3 and 6, 3 and 7, and 2 and 5 in equalizer
training; lower steps in NEXT training (FFE 2, DFE 3 or 4); link steps of
(0, 2), (1, 2), (1, 3) and (2, 2); a ``b_1`` preset of 0, 6 L and 20 L; a
``b_1`` limited to one level; reset taps with the main tap at 384 or 512;
FFE taps 5 to 7, or 4 to 7, held at 0; the sample rounded to nearest in the
step; and training timers of 1,024 + 1,024 and 2,048 + 1,024 symbols. Lower
steps in NEXT training raised the margins on pulse R but left pulse L at 3
to 11 ns without link-up, and a preset of 20 L broke most ages below 13 ns.
No mend of the training was found, and none was made in the RTL. The next
section tries an update without the error's sign and without rounding, and
finds the limit in the rate of training.

The rate of training in the band
--------------------------------

New options of ``scripts/band_study.py`` (``--genie``, ``--conditioning``,
``--hold``, ``--hold-equalizer`` and ``--main-tap``, added with this section) look at
why training stops short of the least-squares taps. All runs are of the model
alone, at the sources of the commit that adds this section, pulse L at 0.75 of
its height and 1 count of noise unless named otherwise; no bench or RTL run is
in this section.

``--genie 40000`` runs LMS on the error's value (not its sign), in floating
point, with the correct decisions fed back, on PAM5 symbols from the reset
taps and the ``b_1`` preset, for 40,000 symbols, 30 times the master's
training. Neither the sign, nor rounding, nor decision errors limit it:

======== ============= =================== ===================
Age (ns) Least squares LMS, rate 2 x 10^-3 LMS, rate 5 x 10^-4
======== ============= =================== ===================
8        7.5           6.7                 7.1
10       6.4           4.9                 4.9
12       6.7           4.9                 3.8
14       7.6           6.2                 4.3
20       10.8          6.9                 9.6
30       12.0          11.1                10.9
======== ============= =================== ===================

Even this update stays near a margin of 4 to 5 in the band after 40,000
symbols, so finer coefficient bits or the error's magnitude would not mend
it on their own. (A copy of the model with 4 and 6 more FFE coefficient bits,
lower steps in NEXT training and the link and 6,000 link symbols, not
committed, ended at 5.2 to 5.4 at 10 ns and 4.1 to 4.3 at 12 ns.)

``--conditioning`` gives the spread of the modes of training: the largest over
the smallest eigenvalue of the correlation of the equalizer's inputs (the
samples in the FFE taps and the decisions in the DFE), each weighted by its
training step. The slowest mode takes that many times the fastest one's time
to settle. Beside it are the least-squares margins with FFE taps 0 to 3 only
(decision delay 3) and with taps 0 to 4 (delay 4), and the slowest mode of
taps 0 to 3 per unit of tap 3 (taps 0 to 2; ``b_1`` in coefficient units):

======== ================ ========= ==================== ================= ================= ========================
Age (ns) Spread, taps 0-7 Taps 0-3  Least squares, 0-7   Taps 0-3, delay 3 Taps 0-4, delay 4 Slowest mode, 0-2; b_1
======== ================ ========= ==================== ================= ================= ========================
4        11,907           5,804     11.3                 11.3              11.3              0.00 0.03 -0.16; 22.8
6        13,112           5,546     9.9                  9.9               11.0              -0.02 0.07 -0.27; 22.3
8        14,485           4,466     7.5                  7.5               9.9               -0.04 0.14 -0.37; 21.9
10       16,111           2,251     6.4                  6.4               8.1               -0.08 0.22 -0.48; 21.6
12       18,103           853       6.7                  6.7               7.3               -0.13 0.31 -0.58; 21.4
14       20,460           347       7.6                  7.6               7.7               -0.18 0.40 -0.67; 21.5
16       23,198           167       8.6                  8.6               8.7               -0.22 0.48 -0.74; 21.8
20       29,958           59        10.8                 10.8              10.7              -0.29 0.60 -0.84; 23.1
30       16,513           8         12.0                 12.0              12.0              -0.40 0.77 -0.98; 19.3
======== ================ ========= ==================== ================= ================= ========================

On pulse R at 0.75 (``--pulse R``) the spread with taps 0 to 3 is 4,883 at
4 ns, 1,302 at 6 ns, 151 at 8 ns and 2 from 20 ns on.

Two modes are slow. FFE taps 4 to 7 see only symbols that the DFE already
cancels, so they differ from the DFE only by the noise, and the least-squares
taps hold them at 0: taps 0 to 3 give the same margin as all eight. The second
mode remains with taps 0 to 3, at every age before about 16 ns on pulse L and
8 ns on pulse R. At 10 and 12 ns it raises tap 3, lowers tap 2 by 0.48 to 0.58
of that and raises ``b_1`` by about 21 units per unit of tap 3 (``h1`` is 24
counts): it moves the cursor's energy between the pair's own sample early on
the rise (``h0``, tap 3) and the same symbol's sample on the flat top one
period later (``h1``, tap 2), and the output changes little along it.
Training starts from tap 3 at 256 and ``b_1`` at 0.75 levels; in the band the
least-squares taps lie far along that mode (tap 3 at 528 to 574 and ``b_1`` at
1.6 to 1.7 levels at 10 to 12 ns), and 1,280 symbols of training at steps
that stay stable do not cross the distance. At 4 to 8 ns, where the mode is
slower still, the same training ends at 3.9 to 9.9 after 2,000 link symbols
(seeds 1 to 3; 3.9 at 6 ns and 4.9 to 5.6 at 8 ns in two of them), so the start
lies nearer the optimum there in some runs; the distance along the mode was
not computed.

Holding taps at 0 removes the first mode but not the second, and the
alignment then moves:

* ``--hold 4 5 6 7``: 3.5 to 4.6 at 9 to 12 ns after 2,000 link symbols, as
  before.
* ``--hold 4 5 6 7 --hold-equalizer 0 1 2`` (pre-cursor taps held in the
  equalizer time as well): 6.0 to 8.1 at 13 to 16 ns, but 1.7 to 2.9 at 8 to
  11 ns and 2.5 in one seed at 12 ns.
* ``--main-tap 4 --hold 5 6 7`` (the reset main tap on tap 4, decision delay
  4, which has the better least-squares margins): 5.2 to 6.7 at 11 to 14 ns,
  4.0 to 5.4 at 10 ns, but 2.8 to 3.7 at 8 and 9 ns.
* ``--preset 0 --hold 5 6 7``: 2.2 to 3.8 at 12 to 20 ns.

Each of the three seeds was run at ages 6, 8 to 14, 16, 20 and 30 ns. No
variant holds a margin of 6 over the whole symbol. A mend needs training that
starts near the band's optimum or crosses the slow mode in 1,280 symbols, for
example a start taken from an estimate of ``h0`` and ``h1``, or training on
the known idle sequence once the descrambler has locked, and is a change of
the design's training beyond the steps, presets and masks that the sequencer
sets. None was made.

Starts and the band's ceiling
-----------------------------

Two options of ``scripts/band_study.py`` were added for this section:
``--main-value`` sets the main tap of the reset taps, so that training starts
there and the main-tap rule returns there, and ``--residue`` adds a canceller
residue in output units to every margin. All runs are of the model alone,
1 count of noise, seeds 1 to 4, ages 0.5 to 39 ns; no RTL or bench run is in
this section.

A start further along the slow mode lifts the band but does not close it.
With the main tap at 512 and ``b_1`` at 24 L (``--main-value 512 --preset
12288``), the worst margin after 2,000 link symbols over the four seeds, by
pulse and height:

======== ======================== ======================================
Pulse    Reset taps, preset 12 L  Main tap 512, preset 24 L
======== ======================== ======================================
L, 0.70  1.6 (8 ns), 3.2 to 4.2   4.4 (10 ns), 4.4 to 5.3 at 8 to 12 ns
         at 9 to 12 ns
L, 0.75  3.6 (7 ns), 3.8 to 4.1   4.0 (7 ns), 4.7 to 5.6 at 8 to 12 ns
         at 9 to 12 ns
L, 0.85  4.2 (11 ns)              4.5 (6 ns), 5.2 to 5.4 at 8 to 11 ns
L, 1.00  4.6 (10 ns)              4.7 (10 ns)
R, 0.70  -0.5 (4 ns)              0.1 (2 ns)
R, 0.75  0.1 (4 ns)               5.2 (4 ns)
R, 1.00  5.2 (6 ns)               6.1 (8 ns)
======== ======================== ======================================

A margin below 1 is a pair that trained to the wrong alignment. The start
that suits the band depends on the height of the pulse, which the cable
sets, and either start leaves single cases in that state, so a fixed start is
no mend. A copy of the model (not committed) in which every FFE tap, or the
pre-cursor taps alone, leaked towards 0 in training lifted 12 to 14 ns and
broke the ages below 11 ns at every leak rate tried.

A bench trial of the start at 512 and 24 L (not committed): a copy of
78352ac's sources with the pre-cursor reset taps' main tap at 512
(``rtl/ffe.sv``) and the ``b_1`` preset at 24 L (``rtl/pair_dsp.sv``), and
``make master-phase NOISE_SEEDS="1 2 3"``, failed 7, 7, 9 and 8 of the 59
cases in its four sweeps (31 of 236), against 89 of 295 in five sweeps at
2e16e09. The failures by case, out of four sweeps:

=============================== ====== ===============================================
Case                            Failed How
=============================== ====== ===============================================
L 21.70, 6.0 ns, 3 early        1      ``MSE_A`` 130, frames good
L 21.70, 7.1 ns                 4      wrong frames in three, ``MSE`` 125 to 225
L 21.70, 8.2 ns, 1 late         4      wrong frames in two, no link-up in one
L 21.70, 9.3 ns, 2 early        4      wrong frames in all, ``MSE_B`` 524 to 2,078
L 21.70, 10.4 ns, 2 late        4      wrong frames in one, ``MSE`` 107 to 1,398
L 21.70, 11.5 ns, 1 early       3      ``MSE`` 105 to 128, frames good
L 21.70, 12.6 ns, 3 late        1      ``MSE_B`` 100, frames good
L 23.64, 12.4 ns, 2 early       4      wrong frames in one, ``MSE_A`` 116 to 237
R 24.00, 38.0 ns, 2 late        1      no link-up, ``MSE_A`` 539
R 32.00, 4.6 ns, 1 late         1      ``MSE_B`` 105, frames good
R 32.00, 8.5 ns, 2 late         4      wrong frames, converter clipping
=============================== ====== ===============================================

The start halves the failures but leaves the band from 7 to 12 ns failing in
every sweep, and the pulse R case at 38 ns, which passed before, trained to
the wrong alignment once. It agrees with the model, and it is not a mend.

A start taken from an estimate was tried on a copy of the model (not
committed): the pulse estimated by correlating the samples with the sign
decisions of the last 256 symbols of equalizer training, the least-squares
taps of that estimate loaded at the start of NEXT training, and NEXT training
at its present steps or lower. The estimate's error of about 1.5 counts a tap
put the loaded taps at a margin of 1 to 2, and the band ended at 1.9 to 4.1
on pulse L at 0.75, worse than today. The error falls only with the square
root of the symbols correlated, so a quarter of it needs 4,096 symbols, more
than the whole training at 0x3226. How small an error the start needs was
not found. Another copy (not committed) took tap 3's update from its sample less
``b_1``'s share of the previous decision, and moved ``b_1`` with tap 3, which
separates the pair of inputs that the slow mode couples most; the band ended
at 3.1 to 3.8 at 9 to 12 ns on pulse L at 0.75, no better than today.

The band also has a lower ceiling than the other ages once the cancellers'
residue is counted. A good link in the bench reads a mean-square error of
about 31, an error of about 44 output units rms, of which 1 count of noise
through a unit FFE gives 16, so about 41.5 units are residue that does not
scale with the FFE's gain. With ``--residue 41.5`` the least-squares margin
(delay 3) on pulse L at 0.75 is 5.2 to 5.5 at 2 to 6 ns and 20 to 30 ns, and
4.4 to 4.8 at 8 to 14 ns; on pulse R at 0.75 it is 4.5 at 6 ns and 5.1 to 5.5
elsewhere. In the band even the optimum decides with about one error in
10^5 to 10^6 symbols at this residue. A pair sampled early on the rise must
therefore train closer to that optimum than training reaches anywhere today.
A receive phase that the master sets cannot take it elsewhere on this
interface. One converter clock times both the ADC and the DAC, so a shift of
that clock by whole cycles moves the master's transmit symbols with its
samples, the slave's loop follows the transmit symbols, and the round trip
brings the partner's pulse back at the same age.

Directed cases
--------------

``make master-phase-directed`` (88057a4, release 1.7's RTL) runs six trainings
of a master from its straps at ``TIMERS`` 0x3226, each at one sample age with
1 count of noise, echo at lags 0 to 3 and NEXT at lags 0 and 1, and six
frames each way once linked. The lag is that of the cancellers' taps
``c_echo_k`` and ``c_next_k``: lag 0 is the symbol that the die launches in the
sample's own period, which the bench's converter takes at the next clock, so
a real converter would give that echo at lag 1. After each linked case the
bench reads the taps back and finds them within 0.24 counts rms of the FFE
times the case's channel at these lags, against at least 1.07 one lag later.
The channels reach 126.2 counts before noise, so the range is judged before
noise, and no sample clipped.

.. code-block:: text

   master phase: pulse L 23.96 age 10.5 ns skew 2: link up, MSE_A 158 MSE_B 149, frames good, wrong nibbles 0, RX_ER 0, clipped 0 0, reach 97.5 113.5, fail
   master phase: pulse L 24.92 age 13.3 ns skew -1: link up, MSE_A 145 MSE_B 94, frames bad, wrong nibbles 4, RX_ER 0, clipped 0 0, reach 129.7 123.7, fail
   master phase: pulse L 22.36 age 13.7 ns skew 2: link up, MSE_A 623 MSE_B 169, frames bad, wrong nibbles 42, RX_ER 14, clipped 0 0, reach 121.1 129.1, fail
   master phase: pulse L 23.96 age 16.6 ns skew 1: link up, MSE_A 91 MSE_B 65, frames good, wrong nibbles 0, RX_ER 0, clipped 0 0, reach 124.1 110.1, pass
   master phase: pulse L 23.64 age 12.4 ns skew -2: link lost, MSE_A 4252 MSE_B 3682, frames bad, wrong nibbles 0, RX_ER 0, clipped 0 0, reach 129.5 103.5, fail
   master phase: pulse R 24.00 age 1.5 ns skew -3: link up, MSE_A 33 MSE_B 33, frames good, wrong nibbles 0, RX_ER 0, clipped 0 0, reach 84.6 92.6, pass
   master phase directed: 4 of 6 cases failed, cases 1 2 3 5

Every case linked in its first training. With the bench's noise reseeded
(``+noise_seed=1`` to ``16``, the built bench run by hand), cases 1, 2, 3 and 5
failed on every seed, case 6 passed on every seed, and case 4 failed on three
seeds on its mean-square error alone (101 to 122). Cases 4 and 6 therefore do
not reproduce the wrong nibbles and the missing link-up that were reported
for them, whose noise and data this bench does not have. Run with echo and
NEXT one lag later instead (the sweep's directed cases), case 1 gave 23 wrong
nibbles, cases 4 and 6 passed, and cases 2, 3 and 5 were refused on the range
with the noise's bound. The target needs about 3.5 minutes, nearly all of it
to build the bench.
