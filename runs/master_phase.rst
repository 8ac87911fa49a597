Master receive phase
====================

A master has no timing loop, so it samples both pairs at the phase that its
own clock and the round trip give, and every cable length is legal. Where the
sample lies early on the rise of a pair's own pulse, the previous symbol's
pulse is still on its flat top there, and the sign decisions of training
follow the previous symbol. The causal FFE, whose main tap the main-tap rule
holds on tap 0, and the DFE then train to that alignment and leave the pair's
own pulse as a pre-cursor that no tap cancels. The same cause reaches the
pair that a slave's loop does not follow. The design is not mended yet
(README, Still open).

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
