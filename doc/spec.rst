partinico-phy specification
===========================

partinico-phy is the DSP die of a two-pair, 100 Mb/s long-reach industrial
Ethernet PHY in IHP SG13G2. Each pair carries PAM5 at 25 MBd in both
directions, and the die equalizes, cancels echo, far echo and crosstalk, decides
symbols and recovers timing for both pairs. A companion AFE chip holds the
converters and the hybrid. The die runs from one 125 MHz clock (``sysclk``)
that comes from the board VCXO, which the die itself steers in slave mode.

Pins, registers and the ports of the partition are given in the interface
note (Interface of partinico-phy). This note gives the function, the schedule
and the physical plan.

Levels
------

We build two levels. The pair datapath is the same for both pairs, so it is
hardened once as ``pair_dsp`` and placed twice, as ``u_pair_a`` and
``u_pair_b``. The chip ``partinico_phy`` holds the pad ring and everything
else.

========== ======================= ================================================================
Level      Module                  Content
========== ======================= ================================================================
chip       ``partinico_phy``       pads, ``clkgen``, ``pcs_tx``, ``pcs_rx``, ``mii``, ``spi_slave``,
                                   ``regfile``, ``sequencer``, ``timing_recovery``, ``energy_detect``,
                                   ``idle_burst``, reset synchronizers, test control
partition  ``pair_dsp``            ``ffe``, ``echo_canceller``, ``far_echo_canceller``,
                                   ``next_canceller``, ``dfe``, ``slicer``, ``lms_update``,
                                   ``hist_correlator``, ``snapshot``, three SRAMs
========== ======================= ================================================================

The echo canceller's length ``ECHO_TAPS`` sits in the package ``phy_pkg``,
because a hardened block is instantiated without parameter overrides. It sets
the size of the die more than anything else. The requirements accept 24 to 48.

We planned 44,251 counted cells at RTL freeze (logic cells, flops and clock
gates, without buffers, ties, pads and macros), which is 19,788 in each
``pair_dsp`` and 4,675 in the chip at ``ECHO_TAPS`` of 24. The requirements' figure of about 31,000
cells was an estimate made before the first synthesis, and no accepted length
comes near it:

* Each echo tap costs about 155 cells in each pair (16 coefficient flops, its
  update adder and its share of the lane multiplexers and adder tree), so 24
  taps, the least accepted length, is the nearest.
* Every flop of the kit has a reset pin, and flops are about half of the
  partition's area. The estimate left out the coefficient access paths
  (snapshot save and restore, SPI reads and writes of every coefficient) and
  the bank gating of each slot.
* The first synthesis counted 2 x 17,748 + 4,142 = 39,638 cells at 24 taps. By
  RTL freeze the partition had grown to 19,788 cells with its timing fixes, and
  the chip to 4,675.
* The design as delivered counts 2 x 20,426 + 4,810 = 45,662 cells, with the
  skip rule, the skip flag, the lock gate and the FFE's main-tap rule in its
  sources.

The counts come from the run records First cell count and the echo length,
Sign-off at RTL freeze, Release 1.3 and Release 1.4.

Normal operation
----------------

Symbol schedule
~~~~~~~~~~~~~~~

No register runs on a divided clock. The symbol phase counter ``sym_phase``
in ``clkgen`` counts 0 to 4 and drives the forwarded clocks, every interface
enable and the schedule of both pairs. Each pair decides one symbol every five
cycles, and every filter is time-shared over those five cycles.

The interface phases follow from the port budgets against the 40 ns period.

* ADC and MII TX capture at 32 ns (end of phase 3). The input delay is 18 ns,
  the input pad takes about 1.5 ns at the slow corner and the wire to the
  capture register about 1 ns, which leaves about 11 ns of setup slack before
  uncertainty.
* DAC and steer launch at 8 ns (end of phase 0). With 16 ns of output delay the
  DAC path has 40 - 8 - 16 = 16 ns for clock-to-output, wire and the 4.5 ns of
  the output pad into 10 pF. Launching at 8 ns rather than 0 keeps the AFE's
  hold off the clock edge.
* MII RX launch at 16 ns (end of phase 1). Setup: 40 - 16 - 20 = 4 ns for
  clock-to-output and pad, leaving about 3.5 ns less the pad's 4.5 ns spread
  over both edges. Hold: the outputs change 16 ns plus the pad delay after the
  rising edge, past the MAC's 10 ns hold.

Pair datapath
~~~~~~~~~~~~~

All arithmetic is two's complement. ``x`` is the 8-bit ADC sample, ``t_own``
and ``t_other`` the transmit symbols (-2 to 2), ``d`` the decisions, ``n`` the
symbol index. ``sat_w`` saturates to ``w`` bits signed, ``v >>> s`` is an
arithmetic shift right (floor), and ``rtz(v, s)`` is ``sign(v) * (|v| >> s)``.

FFE coefficients ``f_k`` are 12 bits with 256 for unity. All other
coefficients are 16 bits in units of 1/256 of an ADC count, the same units as
the FFE products, so that every sum is formed at full resolution and shifted
once. The equalized sum ``y`` has a least significant bit of 1/16 of an ADC
count when the FFE has unity gain. The four bits below ``y`` keep the
coefficients' own LMS steps out of the decision: with steps of one ``y`` unit
the 64 canceller and DFE taps of sign-error LMS settled at a mean-square error
three to five times the channel's own in the reference model.

.. code-block:: text

   F[n]  = sum(k=0..7)  f_k * x[n-k]
   E[n]  = sum(k=0..ECHO_TAPS-1) c_echo_k * t_own[n-k]
   FE[n] = sum(k=0..15) c_fecho_k * t_own[n-D-k]        D = max(cfg_fecho_delay, 16)
   N[n]  = sum(k=0..15) c_next_k * t_other[n-k]
   B[n]  = sum(j=1..8)  b_j * d[n-j]
   y[n]  = sat16((F[n] - E[n] - FE[n] - N[n] - B[n]) >>> 4)

The slicer uses the level spacing ``L = cfg_slicer_scale`` with thresholds
``T1 = L >> 1`` and ``T2 = L + (L >> 1)``:

.. code-block:: text

   d[n] = +2 if y >= T2;  +1 if T1 <= y < T2;  0 if -T1 < y < T1
          -1 if -T2 < y <= -T1;  -2 if y <= -T2;  0 whenever cfg_dec_zero is set
   d[n] = -1 if y < 0, +1 otherwise                     whenever cfg_dec_idle is set
   e[n] = sat16(y[n] - d[n] * L)

``cfg_dec_zero`` wins over ``cfg_dec_idle``. The far end sends only idle symbols
(-1 and +1) during training, and a PAM5 slicer on an eye that is not yet open
settles on a wrong gain or offset (a pair with 45 ns of skew and a 15-count
first post-cursor did so in the bench), so training decides the sign alone.
``dec_error`` carries ``sat12(e[n])``. The mean-square error is updated once
per symbol from ``q = min((sat12(e)^2) >> 6, 65535)`` as
``m = m - (m >> 5) + (q >> 5)``, and ``stat_mse`` carries ``m``.

Adaptation
~~~~~~~~~~

All filters adapt by sign-error LMS. With ``g[m] = -1`` when ``e[m] < 0`` and
``+1`` otherwise, the update from symbol ``m`` is:

.. code-block:: text

   f_k      -= g[m] * rtz(x[m-k], 7 - mu_ffe)           then sat12
   b_j      += g[m] * d[m-j]        * 2^mu_dfe          then sat16
   c_echo_k += g[m] * t_own[m-k]    * 2^mu_echo         then sat16
   c_fecho_k+= g[m] * t_own[m-D-k]  * 2^mu_fecho        then sat16
   c_next_k += g[m] * t_other[m-k]  * 2^mu_next         then sat16

A pair with ``cfg_precursor`` set, as seen with the error of symbol ``m``,
holds ``f_5`` to ``f_7`` at 0 in each update of its FFE (a port write in that
round wins). With ``cfg_dec_idle`` also set, in training, it rounds the FFE's
step to nearest: ``f_k -= g[m] * sign(x[m-k]) * ((|x[m-k]| + 2^(6 - mu_ffe))
>> (7 - mu_ffe))`` while ``mu_ffe`` is below 7. Rounding toward zero drops every sample below
``2^(7 - mu_ffe)`` counts from the updates, which pulls the pre-cursor taps
towards 0 where their least-squares values are not. The link keeps rounding
toward zero. With rounding to nearest there too, the bench's receive-phase
sweep lost frames in more cases (run record Master receive phase). Taps 5 to 7 see only
symbols that the DFE already cancels, so their least-squares values are 0
and training only moves them along with the DFE.

Coefficients update with one symbol of delay (delayed LMS): symbol ``n`` uses
every update from symbols up to ``n - 2``, and the update from symbol ``n - 1``
first applies to symbol ``n + 1``. After the datapath reset ``f_0`` is 256
and every other coefficient is 0. A filter updates only while its adapt bit is
set, as seen by the partition when the error of symbol ``m`` is formed. The
reference model follows exactly this order.

The pair that the timing loop follows keeps its FFE main cursor on tap 0,
which the loop's detector needs (Timing recovery). Every other pair in the
training and link states has ``cfg_precursor`` set: both pairs of a master, and
the pair that a slave's loop does not follow. Such a pair has no say in its
sampling point, which can lie early on the rise of its own pulse, where the
previous symbol's pulse is the larger. It keeps its main cursor on tap 3 or 4,
so that taps 0 to 2 cancel the pre-cursors and the pair decides symbol
``n - 3`` from the sample of symbol ``n``. Idle, wake and manual mode set
``cfg_precursor`` in neither pair.

A symbol of 2 levels must fit the converter's range of 127 counts, so the main
cursor ``h0`` is at most 63 counts. The AFE keeps the whole received signal,
every cursor of the far end's symbols, echo and crosstalk included, within that
range. The cursor reaches ``L`` at ``f = 16 L / h0``, which is never below
``L / 4``, so the update from symbol ``m`` is replaced by the reset taps when
the taps after the update from ``m - 1`` have moved, with ``L``, ``cfg_precursor`` and the FFE's adapt bit as
seen with the error of symbol ``m``:

================= ====================================================================================== =====================
``cfg_precursor`` Taps have moved when                                                                   Reset taps
================= ====================================================================================== =====================
0                 ``f_0 < (L >> 2)``, or ``|f_k| >= f_0`` for a ``k`` from 1 to 7                        ``f_0`` 256, others 0
1                 ``f_3 + f_4 < (L >> 2)``, or ``|f_k| >= max(f_3, f_4)`` for a ``k`` other than 3 and 4 ``f_3`` ``64 Q``, others 0
================= ====================================================================================== =====================

Without this, sign-error LMS at the raised training step on a noisy line can
collapse the main tap and move the main cursor to a later tap, and the loop
then settles several nanoseconds late. A port write to an FFE tap in that
round wins over the reset.

A datapath reset or a change of ``cfg_precursor`` makes the next whole round
(the aligning round) check the taps even while the FFE does not adapt, and
write the reset taps there if they have moved. ``Q`` is 4 after the datapath
reset. In that round a pair with ``cfg_precursor`` set also writes
``b_1 = sat16(12 L)``, unless a port write to the DFE falls in the cycle of
``b_1``.

Each lane updates its taps over two cycles. In the slot before a tap's update
slot the lane reads the tap's coefficient and update symbol into registers and
forms the step for a non-negative error. The update slot then adds that step,
or subtracts it when the error is negative, and saturates. No bank is written in
the slot before its own, so the update reads the same coefficient as it would
in its own slot, and the order above is unchanged. The update symbols of slot 0
are read before the histories move on, so they are taken one place along.

Measured start
^^^^^^^^^^^^^^

Sign training that starts from ``b_1`` at 0 on a sample early on the rise
follows the previous symbol, whose pulse is larger there, and trains the FFE
and DFE to leave the own symbol as an uncancelled pre-cursor. With ``b_1``
preset near the previous symbol's sample, deciding the own symbol is the
alignment in which the feedback cancels the previous one. No fixed preset suits
every received height, which the cable sets. Where ``b_1`` belongs near 0,
late on the pulse, a preset above the cursor makes the decision follow the
previous symbol from the start. A pair with ``cfg_precursor`` set therefore
starts training from a measurement of its samples ``x``, taken from its
aligning round in windows of 64 rounds:

.. code-block:: text

   A = sum of |x[n-1]|
   B = sum of s(x[n-1]) * x[n] - x[n-1] * s(x[n])        s(v) = -1 for v < 0, else 1

On the far end's idle symbols, with ``a`` the pulse's sample of the own symbol
and ``b`` the next period's, ``A / 64`` is close to the larger of the two, and
``B / 64`` is close to ``b`` where ``a`` is the larger and to ``-a`` where
``b`` is. With ``H = A >> 5`` and ``R = B >> 5`` in half counts (``R`` rounded
towards minus infinity) the window gives an early sample ``E``, a later
sample ``V`` and a start gain ``Q`` in quarters of unity:

============== ============= ===============
Sums           ``E``         ``V``
============== ============= ===============
``B < 0``      ``-R``        ``H``
``B >= 0``     ``H``         ``max(R, 0)``
============== ============= ===============

``Q`` is 4, plus 1 for each of ``E <= 56``, ``E <= 46``, ``E <= 39`` and
``E <= 34``, which brings an early sample of 16 to 32 counts near 32 counts
through ``f_3 = 64 Q``. With ``B >= 0`` the later sample counts at most
``E - (E >> 2)``, three quarters of the early one, so that ``b_1`` stays below
the cursor. The start's ``b_1`` is ``min(32 Q V, 32767)``, the later sample
through that gain.

The first round that adapts the FFE with a whole window behind it ends the
measurement, and the round after it writes the start of the last whole window
as an aligning round: the reset taps with ``f_3 = 64 Q``, and ``b_1``. The
reset taps always take the ``Q`` of the last whole window. Rounds that adapt the FFE before a window is whole
hold the FFE and the DFE until it is. A master measures in solo, where the
slave's idle symbols arrive before equalizer training (Start-up), and the
slave measures its other pair in acquire. A restore from a snapshot is no
aligning round and keeps its taps.

Pipeline and loop latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The known symbols feed the cancellers, so their sums are formed a symbol ahead
and pipelined freely, with a register after coefficient select and PAM5
scaling because the two with the adder tree fill more than 8 ns at the slow
corner. The newest sample is on the critical loop:

===== ======================== ==================================
Stage Register                 Loads at the end of phase
===== ======================== ==================================
0     ADC capture (chip)       3
1     partition input          4
2     newest FFE product       0
3     final sum with DFE tap 1 1
4     slicer (partition out)   2
5     error register (chip)    3
6     phase error, running sum 4
7     loop filter terms        0
8     loop filter sum          1
9     PDM accumulator          2
10-11 wire registers           3, 4
12    steer output             0
===== ======================== ==================================

The steer register must launch at 8 ns, so it is stage 12. Every symbol takes
this path. Its phase error enters the running sum and the kept phase error at
stage 6, the loop filter terms take both in the next cycle, and ``u`` loads one
cycle after that, with no block or hold on the way (Timing recovery). The phase
error also holds the error of the previous symbol, which comes from the sample
one symbol older. Counted from the newest sample, whose decision forms the
phase error, the path takes 12 cycles, within the loop bound of 16. The older
sample reaches the steer register 17 cycles after its capture, one cycle beyond
that bound. The sequencer state and the loop enable also reach the loop filter
registers. They only switch the loop on and off and are not part of the path.

The first DFE tap uses the decision of the previous symbol, which is added in
the next final sum four cycles after it is registered. The other DFE taps are
precomputed.

Memories
~~~~~~~~

Each partition has three SRAMs, each behind a wrapper that ties ``*_DLY`` high
and the BIST inputs low. Every SRAM output goes straight into a register beside
the macro, and address, data and enables come from registers beside it, since a
read takes 5.2 to 5.4 ns at the slow corner.

=============== ================================= =================================================
Instance        Macro                             Use
=============== ================================= =================================================
``u_hist_ram``  RM_IHPSG13_1P_256x32_c2_bm_bist   history ring, one word per symbol while capturing
``u_fecho_ram`` RM_IHPSG13_2P_256x16_c2_bm_bist   far-echo delay line of ``t_own``
``u_snap_ram``  RM_IHPSG13_1P_256x32_c2_bm_bist   four coefficient snapshots of 48 words
=============== ================================= =================================================

The delay line is written once per symbol at its write pointer and read once
per symbol ``D`` words behind it. After the datapath reset the write pointer is
0 and a word that has not been written since reads as symbol 0, so the far-echo
sum starts from a known state whatever the RAM holds. The read symbol enters a 16-symbol shift
register that feeds the far-echo lanes.

At 48 echo taps a snapshot holds 96 coefficients of 16 bits, which is 48 words,
so four snapshots fit in 256 words at every accepted size.

Echo seeding
~~~~~~~~~~~~

The sequencer captures at least 256 symbols with decisions forced to 0 while
only the die transmits, stops capture and requests a correlation. The history
keeps the sample ``x[n]`` of each symbol, or ``x[n-3]`` in a pair with
``cfg_precursor`` set, so that the seeds match the FFE's output at its reset
taps. The
correlator reads the 256 history words from the oldest, ``i = 0 .. 255``, and
for every ``k < ECHO_TAPS`` with ``i >= k`` adds to the echo coefficient:

.. code-block:: text

   c_echo_k = sat16(c_echo_k + rnd(x_i * t_own_(i-k), s))       s = cfg_corr_shift
   rnd(v, s) = (v + 2^(s-1)) >>> s   for s > 0,   v for s = 0

The additions are made in order of ``i``, and each product is rounded on its
own, so the seed is coarse. LMS refines it afterwards. Adaptation is held while the
correlator runs. The LMS lanes serve as the multiply-accumulate lanes, so at 32
taps the correlation takes 256 words of 5 cycles, about 1,300 cycles. The die
sends idle symbols (-1 and +1) while it captures, so the expected value of
``x_i t_own_(i-k)`` is the echo tap in ADC counts, and the sum over 256 words
is the tap in coefficient units, 1/256 of a count. A shift of 0, the reset value
of ``CORR``, therefore gives the tap.

PCS
~~~

The two pairs together carry one MII nibble per symbol period, as a
two-dimensional PAM5 symbol ``(A, B)``. A side-stream scrambler of 33 bits
advances once per symbol. The master uses ``1 + x^13 + x^33`` and the slave
``1 + x^20 + x^33``:

.. code-block:: text

   new = s[32] ^ s[12]        (master)        new = s[32] ^ s[19]        (slave)
   s   = {s[31:0], new}
   n0 = s[0]   n1 = s[3] ^ s[8]   n2 = s[6] ^ s[16]   n3 = s[9] ^ s[14] ^ s[19] ^ s[24]

The scrambler starts from all ones at the datapath reset. Bits ``n`` are taken
after the step of that symbol.

============= ==========================================================
Stream state  Symbol (A, B)
============= ==========================================================
idle          ``(n0 ? +1 : -1, n1 ? +1 : -1)``
start         ``(0, +2)`` twice, then the first nibble
data          ``w = nibble ^ {n3, n2, n1, n0}``, ``A = lvl(w[1:0])``, ``B = lvl(w[3:2])``
              with ``lvl`` 0, 1, 2, 3 to -2, -1, +1, +2
error         ``(0, 0)`` for a nibble sent with ``mii_tx_er_i``
end           ``(+2, 0)`` twice after the last nibble, then idle
============= ==========================================================

Every MII nibble, preamble included, is carried. The receiver loads its
descrambler from the signs of 33 idle symbols on pair A (``n0``), using the
partner's polynomial, then runs it freely and counts the scrambler as locked
after 64 idle symbols in a row whose pair A signs match ``n0``. Until the
deskew is done only pair A is judged, and after it both pairs (``n0`` and
``n1``). It loses lock after 8 idle symbols in a row that do not match, and a
mismatch before lock reloads the descrambler. A symbol of 0 counts as negative
while loading. In data, a symbol
with a 0 coordinate other than the end and error codes gives ``mii_rx_er_o``
with ``mii_rxd_o`` at 0. Eight such symbols in a row, error codes included
(a pulled cable decides only 0), end the stream and count as a loss of the
scrambler lock. The eighth gives ``mii_rx_er_o`` like the others, and the lock
is dropped two symbols after it, so that its nibble leaves the receive buffer
before the link falls. A frame cut by a pulled cable ends in eight nibbles with
``mii_rx_er_o``. A MAC that holds ``mii_tx_er_i`` for eight nibbles therefore
drops the link. The receiver ends a stream only on two end codes in a row. A
lone end code in data is an error symbol, because a dead pair after a deskew
can decide ``(+2, 0)`` once. This costs one symbol of receive latency.

Pair skew on a long cable exceeds half a symbol. ``pcs_rx`` delays pair A by
``dA`` and pair B by ``dB`` symbols, 0 to 3 with one of them 0, chosen from the
idle streams once the scrambler is locked: the relative delay ``dB - dA`` from
-3 to 3 whose pair B signs match ``n1`` for 64 symbols in a row is taken.
``pcs_rx`` applies it once and ``DESKEW`` shows it. The sequencer waits for it
in the link state. A pair with ``cfg_precursor`` set decides three symbols
later than one without, so in a slave the followed pair's decisions are
delayed by three symbols ahead of ``pcs_rx``, and the deskew keeps its range.

MII
~~~

``pcs_tx`` delays nibbles by two symbols to make room for the start code. The
receive path writes nibbles into an elastic buffer of four entries, read at the
MII launch phase, to absorb the phase between the decision stream and
``mii_rx_clk_o``. The MII output registers run on the ungated clock and are held
at 0 while the link is down. The buffer is cleared on wake.

Timing recovery
~~~~~~~~~~~~~~~

Timing recovery takes the phase error from one pair, ``TIMING`` bit 6 after a
datapath reset and swapped by the sequencer on each return of a slave from the
link state to idle (Start-up), and locks the sampling point where the first pre-cursor of the
far-end pulse is 1/32 of the level spacing ``L``. The loop filter takes every
phase error in its own symbol:

.. code-block:: text

   p[n]  = e12[n-1] * d[n] - (L >> 5) * d[n]^2            positive when sampling late
   r[n]  = r[n-1] - (r[n-1] >>> 4) + p[n]                 running sum
   i[n]  = sat24(i[n-1] + (p[n] << ki)),  held while u[n-1] is 4095 and p[n] > 0
                                          or u[n-1] is 0 and p[n] < 0
   u[n]  = clamp(2048 + ((r[n] >>> 3) << kp) + (i[n] >>> 10), 0, 4095)
   acc   = (acc + u) mod 4096 every symbol,  steer = carry of that addition

The VCXO frequency rises with the pulse density. The error of the previous
symbol holds the first pre-cursor of this symbol's pulse, and no filter of the
partition can remove it, because the followed pair's FFE is causal with its
main tap held on tap 0 (Adaptation) and the DFE and the cancellers use earlier
symbols. So the mean of ``p`` is ``E[d^2]`` times the
pre-cursor less the target, whatever the DFE has learned. A Mueller and Muller
detector also subtracts the first post-cursor term, which the DFE cancels as it
adapts, and then finds no zero at all across the flat top of the pulse. The
target scales with ``L``, to which the FFE drives the main cursor, and the
squared decision keeps the lock point the same for idle symbols in training
and PAM5 in the link. Taking one pair avoids the cancellation of two pairs'
detectors at fractional skews (half a symbol of skew puts their curves in
opposite phase). The other pair's FFE and DFE absorb its fixed offset, with
the main cursor on tap 3 or 4 (Adaptation), because its sample can lie where
its previous symbol's pulse is still at its top and its own pulse has nearly
risen. A master has no loop and treats both pairs so.

The sequencer swaps the followed pair whenever a slave leaves the link state
for idle (Start-up), and ``STATUS`` bit 14 shows the pair in use. The bench's
slave training run covers a pulse at three quarters of its height with pair B
33 ns late and the loop on pair A, and with pair B 6 ns late and the loop on
pair B. Its master phase sweep starts a master from its straps with both pairs
at one sample age, from 0.5 to 39 ns after the start of the pulse, on the
bench's pulse and on one with a 21 ns linear edge.

The pre-cursor left at the lock point is noise to the slicer. With PAM5 it
adds ``2 * (L/32)^2 / 64``, which is 8 to the mean-square error at the reset
``L``. A target of ``L >> 4`` added 32 and, with the echo and crosstalk
residue of a freshly trained link, left too little margin for error-free
decisions.

The running sum, the proportional term and the integrator are updated in
every symbol, so each phase error moves ``u`` three cycles after it is formed
(Pipeline and loop latency). Symbols without a valid decision add 0.

We size the loop for a VCXO that pulls 600 ppm across the full density, which
is 0.15 ppm per count of ``u``, and for the testbench's pulse, whose pre-cursor
edge rises by about 1.5 ADC counts per ns at the lock point (24 counts of ``p``
per ns with idle symbols, since ``y`` has 16 units per count). At the reset
``TIMING`` (``kp`` and ``ki`` of 4):

* For a steady phase error the running sum settles at 16 times ``p``, so the
  proportional term is twice the mean of ``p`` shifted by ``kp``. That is 32
  counts of ``u`` per count of ``p``, or 110 ppm per ns of phase error. One
  symbol of 40 ns then corrects 0.44% of the error, a time constant of about
  230 symbols and a loop bandwidth of about 17 kHz. The factor of two keeps the
  gain up at the lock point, which sits on a part of the edge that is 25%
  flatter than the point of ``L >> 4``.
* The running sum averages the detector noise with a time constant of 16
  symbols. Its noise gain is ``sqrt(256/31)``, about 2.9, against its gain of 16
  for a steady error, where a sum of 16 independent errors has 4. The swing of
  ``u`` from detector noise (``e12`` of about 45 to 80 units) is therefore
  about 0.7 of that of a 16-symbol block sum and about a sixth of that of the
  unaveraged error, both at the same gain.
* The running sum lags a change of ``p`` by 15 symbols on average. At the
  loop's crossover, about 1/230 rad per symbol, it takes about 4 degrees of
  phase margin.
* The proportional term alone holds a frequency offset with a static phase
  error of 0.45 ns at 50 ppm. The integrator adds 1/64 count of ``u`` per
  count of ``p`` and symbol, and trims that error with a time constant of
  about 2,000 symbols. The loop is overdamped (natural frequency 0.0015 rad
  per symbol, damping 1.5), so a frequency step gives no overshoot.
* The integrator holds while ``u`` is at a rail and the phase error would
  push it further. The pull-in from the edge keeps ``u`` at 4095 for most of
  a short acquire time, and an integrator that ran on would leave the phase
  far off the lock point through equalizer and echo training while it
  unwound.
* From a sampling point on the pre-cursor edge the proportional term brings
  the phase to within the static error in about 700 symbols, inside the reset
  acquire time. From a point on the flat top the detector gives
  ``-(L >> 5)``, so the loop slides later at about 55 ppm, while training goes
  on, since every point on the top gives an open eye.

A symbol-rate model of the loop with a 16-symbol block update at these gains,
with the testbench's pulse, noise, PDM and board filter, the pair model
adapting through the training states and no echo or crosstalk, settles to
within 0.5 ns of the lock point (41.4 ns after the pulse starts) in 240 to
2,500 symbols from starts 2 to 6 ns into the edge at offsets from -50 to
+50 ppm, with a link mean-square error of 31 or 32. The running sum keeps
those gains and about the same delay, but that model has not been run with
it. With a target of ``L >> 4`` and no averaging the model gave 35 to 63. With noise added in echo training to a
mean-square error of about 650, the phase moves up to 1.6 ns early at
+50 ppm and returns in NEXT training. Holding the loop in echo training does
not help there, because the integrator has not reached the frequency offset
by then and the held phase drifts by 4 to 5 ns.

The PDM and the steer register run on the ungated clock and are reset by the
pin reset only. Whenever the loop is not active (master, idle, wake, before
acquisition and during the datapath reset) ``u`` is 2048, which gives a 50%
density, and the running sum, the kept phase error, the proportional term
and the integrator are cleared. The lock detector sets timing lock after 256
symbols in a row with the larger of ``MSE_A`` and ``MSE_B`` below ``LOCK``,
and clears it after 256 symbols in a row at or above it. In the
model an equalizer that has not adapted already gives a mean-square error of 30
to 70 at the lock point on the testbench's channel, so no threshold separates
it from a trained one there, and lock before training is expected for the
followed pair. A sample 4 ns into the pre-cursor edge gives about 1,000. The
other pair of a slave starts from its measured start (Adaptation, Measured
start), which is not trained for its channel, so a slave can lock later, in
equalizer training.

Start-up
~~~~~~~~

Training starts when ``strap_train_i`` is high at the end of reset or when
software writes ``CTRL`` bit 1. ``STEP`` holds the step exponents of the link
and manual states. In the training states (solo, acquire, equalizer, echo and
NEXT) the sequencer raises the FFE's and the DFE's exponents by 2, at most 7,
and sets ``cfg_dec_idle`` in both partitions, since the far end sends only idle
then. The cancellers keep ``STEP`` in solo, acquire and equalizer, since a
raise of 4 in every state left them too noisy to lock within the link timer in
the bench (mean-square error 330 to 420 at link entry against 31). Two states
raise a canceller on its own. The slave's echo state raises the echo exponent
by 4, because the slave seeds its echo while the master transmits, and the far
end's signal leaves about 2 counts of error on each seeded tap. The NEXT state
raises the far-echo and NEXT exponents by 2, because their taps start from 0
and a tap of 2 counts takes 512 symbols at the least step.

A pair with ``cfg_precursor`` set trains from its measured ``b_1`` (Adaptation),
so its DFE exponent is raised by 5 in the training states, and ``b_1`` reaches
the first post-cursor before the FFE takes up the difference. In NEXT training
such a pair raises its FFE exponent by 1 and its DFE exponent by 4 only, so
that it enters the link nearer the least-squares taps that its equalizer
training has approached. Its FFE moves
far from the reset taps on which the master's echo was seeded in solo, with
the cursor's gain and a second main tap, and the echo canceller must follow
it. The master's equalizer training therefore also adapts the echo, and both
it and NEXT training raise the echo exponent by 2. NEXT and the far echo adapt
from NEXT training on, in either role, so the order of the requirements holds:
echo, then FFE and DFE, then NEXT.

The role is ``strap_master_i`` unless ``CTRL`` bit 3 overrides it. Timers are in units of 256 symbols (``TIMERS``).

============= ========== ============================================================== ==============
State         Role       Action                                                         Transmits
============= ========== ============================================================== ==============
idle          both       after the hold, energy detect and a burst every ``BURST``      bursts only
                         interval
wake          slave      answers each burst heard 2 W symbols after energy detect stops bursts only
                         hearing it (W = ``ENERGY`` bits 15 to 8, set alike on both
                         dies); continuous energy for 4 burst lengths leads to acquire
                         (``BURST`` is set alike on both dies, as W)
solo          master     capture for 2 units with decisions at 0, correlate, then adapt idle
                         echo with decisions at 0 for the solo time
acquire       slave      timing loop alone for the acquire time                         nothing
equalizer     both       FFE and DFE adapt (slave keeps the timing loop), in a master   master only
                         echo too
echo          slave      capture for 2 units, correlate, then adapt echo on decisions   idle
                         for the solo time; after a retrain from snapshot 0, adapt only
NEXT          both       all filters adapt for the NEXT time                            idle
link          both       all filters adapt; PCS receive on; snapshot 0 saved on entry    data
manual        both       adapt enables, timing loop, forced decisions and capture from   data
                         ``ADAPT``
============= ========== ============================================================== ==============

The master goes from idle to solo on energy and the slave from idle to wake.
The master's solo time must cover the slave's wait for continuous energy and its
acquire and equalizer times, so that the slave is transmitting when the master
starts to train its own equalizer. Otherwise the master's FFE adapts on its own
echo residue and drifts. The reset value of ``TIMERS`` (solo 12, the others 4)
keeps this order, and so does every setting with solo at least one unit over
acquire plus equalizer.
The slave's reset acquire time of 4 units (1,024 symbols) covers the timing
loop's pull-in from a sampling point on the pre-cursor edge. A shorter acquire
time is allowed, and the loop then finishes settling in equalizer training.
The FFE and DFE may adapt while it does, because its detector does not use the
post-cursor that they cancel, so the slave needs no change of loop gains
between states.
After solo the master moves to equalizer and then NEXT training, and after
acquire the slave moves through equalizer, echo and NEXT training. The
link-up flag is set in the link state once the scrambler is locked and the
deskew is done, and in the slave also needs timing lock. Losing lock in the
link state goes back to idle, or, with ``CTRL`` bit 2 set, restores snapshot 0
in both pairs and goes to equalizer training. A wake that sees no continuous
energy within twice the solo time returns to idle, and so does a link state
that has not reached link-up within the NEXT time. A slave that leaves the
link state for idle swaps the pair that the timing loop follows for its next
training, whatever the cause: link-up never came, the link was lost, or a pair
that linked drifted to the wrong cursor (Timing recovery). At skews where both
choices train, the swap costs nothing. A return to idle after a retrain from
snapshot 0 keeps the pair, and the master never swaps. The datapath reset returns the loop
to ``TIMING`` bit 6. On a line where neither pair links the slave alternates
between the pairs, one full training each. Whenever the sequencer
returns to idle from a later state it resets both partitions for one cycle, so
the next training starts from the reset coefficients and not from the echo
taps of the lost link. That restart also clears timing lock, as the datapath
reset does. No burst is sent in solo,
acquire or any later state. The sequencer's own snapshot save and restore use
the same partition port as software, one request at a time.

A die that leaves the link must make its partner leave it too, or the partner
goes on sending frames to a die that trains alone. Every return to idle from a
later state therefore starts a break-link hold of one solo time and one unit
more. During the hold the die transmits nothing, not even bursts, and the
sequencer ignores energy detect. After it the die sends bursts and wakes on
energy as usual, and the burst interval starts at the end of the hold, so the
first burst comes one ``BURST`` interval later. ``STATUS`` shows idle
throughout the hold. Leaving manual mode for idle starts a hold as well, and a
pin or datapath reset starts none.

We size the hold from the partner's side. The partner must see the silence and
lose its own lock, and its MAC may start a frame of the longest length just
before that, which the partner finishes before it goes quiet. The extra unit
covers the first, since our own lock detector takes 256 symbols, and the solo
time covers the frame. A frame of 1,518 bytes takes 3,056 symbols with
preamble, start and end codes, and the reset solo time of 12 units gives 3,072.
The hold of 13 units (3,328 symbols) stays below the relink after it, which
takes at least the solo, equalizer and NEXT times (20 units at reset). A partner of
this design cuts its own frame when it leaves the link, about ten symbols into
the silence. A shorter solo time shortens the hold as well, so it suits only a
link whose frames fit into the solo time.

Energy detect and bursts
~~~~~~~~~~~~~~~~~~~~~~~~

Energy detect keeps ``a = a - (a >> 4) + |x|`` for each pair once per symbol,
starting from 0 on every entry to idle so that the lost link's signal does not
wake the die again at once,
and reports energy while ``a >> 4`` reaches the threshold on either pair. It is
blanked during the die's own burst and for the echo-ignore window after it. A
burst is the idle symbol stream of the die's own scrambler for the burst
length, on both pairs.

Clock gating and idle
~~~~~~~~~~~~~~~~~~~~~

Root gates in ``clkgen`` clock each pair partition and the PCS and MII
datapath. The pair gates are open in every state but idle and wake, and while
the register domain holds them open for an indirect access. The PCS and MII
gate closes in idle only after ``mii_rx_dv_o`` has fallen. Only the clock
generator, the forwarded clocks, the ADC capture registers, energy detect, the
burst source, the DAC and MII output registers, the PDM and steer register and
the SPI registers keep running in idle. Bank gates inside the partition clock
each coefficient bank and the delay line once per symbol.

Resets
------

=================== ============================================ =====================================
Reset               Clears                                       Leaves alone
=================== ============================================ =====================================
pin ``rst_n_i``     everything                                   nothing
datapath            pairs, PCS, MII, sequencer, timing loop      registers, SPI, clock generator, PDM,
(``CTRL`` bit 0)    filter and lock, energy detect, bursts,      steer and output registers' clocks
                    ``STATUS`` bit 13, ``SKIP`` bits 12 and 13
chip select high    SPI bit counter and shift register           request toggle, held word, registers
=================== ============================================ =====================================

No port accepts a transfer while the logic behind it is in reset: during the
datapath reset the MII and DAC outputs hold 0, transmit nibbles are dropped and
indirect accesses are refused. The first cycle after a reset ends accepts a
transfer. In test mode every derived reset follows ``rst_n_i`` directly,
inside ``pair_dsp`` as well, so no scan flop drives a reset during shift. The
tester then holds ``rst_n_i`` high through shift and capture and releases it
only while ``sysclk`` is stopped.

The pin reset reaches the ``sysclk`` domain through a two-flop synchronizer.
The SPI registers cannot have one, because SCK runs only during a frame, so
they take ``rst_n_i`` directly and its release must come while SCK is stopped.
We require the pin to rise only while chip select is high, with a lead to the
next SCK edge given in the interface note (Interface of partinico-phy, Reset).
The bit counter and shift register are then still held by chip select, and the
request toggle and held word see no clock edge until the next frame. The
testbench asserts the rule. With it the release cannot meet an SCK edge, so
the path from the pin to these registers has no recovery requirement of its
own, and sign-off bounds it like every other crossing into the SPI domain, to
one ``sysclk`` period.

Modes
-----

There are two modes. ``func`` runs ``sysclk`` at 8 ns. ``shift`` is scan shift
at 25 MHz on ``sysclk_i`` (40 ns) with ``test_mode_i`` and ``scan_en_i`` high,
and only ``sysclk`` is defined. In shift a clock mux behind a wrapper puts the
SPI registers on ``sysclk``. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with the test enable on the scan enable.

Scan
----

Full scan uses ten chains of about 550 flops: four in each partition on its
``scan_in`` and ``scan_out`` ports and two in the chip. They enter on
``adc_a_i[4:0]`` and ``adc_b_i[4:0]`` and leave on ``dac_a_o``, ``dac_b_o`` and
``mii_rxd_o``. Lockup latches (``sg13g2_dllrq_1``) join chains across clock
branches. No chain ends on a synchronizer's first stage.

Floorplan
---------

The die is pad-limited. Nineteen 80 um pads and two 180 um corners per edge,
with fillers, bond pads and the seal ring, give a square die of 2.25 mm. We
define utilization flat, as the standard-cell area of both levels (fill and
decap aside) plus the six SRAMs, over the chip core area.

Sizes follow from the placed cell area at RTL freeze, with ``ECHO_TAPS`` at 24:

* A partition holds 378,800 um2 of placed cells and 156,500 um2 of RAMs. At
  59.7% that needs 896,000 um2, so the partition is 1,312 by 696 um (the core
  inside it 1,303 by 688 um). Its aspect of 1.89 follows the two outer RAMs
  end to end. The RAM keep-outs take 28,300 um2, which leaves the logic at 53%
  of the rows between the RAMs. The plan's 59% overall and 55% for the logic
  cannot both hold, so we took a figure between the two.
* The chip core holds two partitions of 535,300 um2 of cells and RAMs and
  103,200 um2 of chip cells, 1,173,700 um2 in all. At 53% that is a core of
  1,491 by 1,486 um, centred in the die. The die stays at 2.25 mm, so the core
  leaves about 60 um to the pad ring, which holds the core ring (27 um from the
  core edge) and the pad escapes.

* The partitions stack on the west of the core, pair A to the north and pair B
  to the south mirrored about the horizontal axis, with a central channel of
  94.5 um where their NEXT and symbol pins face each other.
* Inside a partition the far-echo RAM and the snapshot RAM lie end to end along
  the outer long edge, pins facing the logic. The three RAMs (1,253 um of
  macros, 1,333 um with the gaps) do not fit one row of the 1,303 um core, so
  the history RAM lies on the inner edge at the west end, flipped so its pins
  face the logic. No RAM is turned by 90 degrees, so their upright Metal4
  supply pins meet horizontal Metal5 stripes. RAMs are placed by script with
  40 um gaps, and hard placement blockages cover their keep-outs.
* A west channel of about 40 um holds only the converter interface: the ADC
  sample and DAC registers beside the converter pads and the drivers of the
  partitions' sample pins. Every other cell of the chip, energy detect and the
  burst source included, sits in the east column of 138 um, so a path crosses
  the partitions at most once, from or to a register (run record Chip logic
  out of the west channel). The east column holds PCS, MII and the elastic
  buffer beside the MII pads, the register file and sequencer, the SPI
  registers to the north, and the timing recovery to the south beside
  ``vcxo_steer_o``.
* Each level is held to its own utilization as well as the flat one.
* Spare cells for later metal-only changes are placed at the chip level in
  four groups: in the central channel beside each partition's
  ``hist_capture`` pin (``hist_a``, ``hist_b``), among the timing recovery's
  cells (``timing``) and beside the register file (``regfile``). A ``hist``
  group holds three scan flops, five NAND2, four NOR2, two MUX2, two XOR2,
  five inverters and six buffers. The ``timing`` group holds four of each
  kind, and the ``regfile`` group ten flops and four of each gate. Every
  input is tied low and every output left open. The flops hang on the
  ``sysclk`` root, so the clock tree reaches them, and they join no scan
  chain.

Power grid
----------

The core rails are ``VDD`` and ``VSS`` at 1.2 V, and the pads carry
``IOVDD`` and ``IOVSS`` by abutment. Each edge has two core supply pads of each
polarity and one I/O supply pad of each.

* Chip: a core ring on TopMetal1 and TopMetal2 in the gap to the pad ring,
  TopMetal2 straps across the core joining the partitions' TopMetal1 pins,
  TopMetal1 straps over the chip's own rows and Metal1 rails.
* Partition: Metal1 rails, Metal5 and TopMetal1 straps, and Metal5 stripes
  across each SRAM's Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
* The 3% static drop limit is shared as 1.5% inside the partition and 1.5% from
  the pads to the partition pins, since the two add.

RTL freeze
----------

The RTL was frozen at commit a592feb, and the sizes in the Floorplan section
come from that freeze. A change to ``rtl/`` after it needs a reason from a
sign-off or flow report, a review finding or a failing test, and its commit
names that reason. A change reaches the layout in one of two ways, and each
is signed off on its own:

* a new layout of ``pair_dsp`` and the chip from the sources, or
* a metal-only change of the chip on its spare cells (Floorplan), which keeps
  every cell in place and changes only metal and via layers.

The partition is 1,312.32 by 695.52 um and the chip core 1,490.88 by
1,485.54 um in a die of 2,250 um square. At freeze the placed partition held
59.7% with its RAMs and the chip 53.0% flat.

Skip rule and history freeze
----------------------------

An impulse-noise burst spoils the slicer errors that the slave's phase
detector feeds to the timing loop, and enough of them pull the sampling point
off and break the lock. The phase detector therefore skips symbols whose
slicer error exceeds a threshold held in ``SKIP``, while timing is locked. The
history of each pair freezes when timing lock is lost, so that software can
read the symbols around the loss. The logic sits at the chip level, and
nothing inside ``pair_dsp`` takes part.

Skipped symbols
~~~~~~~~~~~~~~~

The compare uses the error of the pair that the timing loop follows
(``STATUS`` bit 14). With ``T`` the threshold in ``SKIP`` bits 11 to 0,
``|e12|`` the magnitude of the saturated error (2048 for -2048) and
``locked`` the lock detector's output (``STATUS`` bit 5), the phase error of
symbol ``n`` is skipped while timing is locked and either error that it is
formed from is over the threshold:

.. code-block:: text

   skip[n] = locked and (|e12[n]| > T  or  |e12[n-1]| > T)
   q[n]    = skip[n] ? 0 : p[n]      (the loop filter's input)

An impulse on symbol ``n`` spoils both ``d[n]``, which ``p[n]`` uses, and
``e12[n]``, which ``p[n + 1]`` uses, so both are dropped. The ``locked`` term
forms the lock gate (Lock gate).

* A skipped symbol gives the loop filter a phase error of 0, exactly like a
  symbol without a valid decision. The running sum still decays in that
  symbol and ``u`` is updated on the same schedule whatever is skipped.
* The integrator, the proportional term, the rail hold and the PDM take no
  part in the rule. The lock detector judges ``MSE_A`` and ``MSE_B`` and
  ignores it.
* The error of symbol ``n`` is compared once, in the cycle in which the loop
  filter's input loads (end of phase 4), against the threshold held in that cycle. The
  result is kept for the next symbol's phase error and moves on only with a
  valid decision, as the error register does.

The reset value of ``T`` is 0x800. No saturated error has a magnitude above
2048, so at reset no symbol is skipped and the loop takes every phase error. We
keep it off at reset because the pull-in from a sampling point on the
pre-cursor edge sees a mean-square error of about 1,000 (an error of about 250
units), and the lock can rise before the errors have fallen (Lock gate), so a
threshold that catches impulses would then drop the symbols that carry most of
the phase information. Software can write ``T`` at any time, and it may stay in
place through a retrain outside manual mode (Lock gate). We use a quarter of
the level spacing (``L >> 2``, 128 at the reset ``L``). A trained link's error
in the testbench has an rms of 27 to 36 units with 1 count of noise, and none
of about 2,300 link symbols of each pair reached 128 (run record Master receive
phase, The link's error). ``MSE_A`` and ``MSE_B`` read 31 there: ``m >> 5`` is
0 below 32 and ``q >> 5`` is 0 while ``|e|`` is below 46, so once the register
has risen to 31 it does not fall below it, whatever the error. In the testbench
``L >> 2`` and ``L >> 1`` both hold the lock through bursts that break it at
the reset value (Late change bench record).

Loss of lock and the history freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Loss of lock is the fall of the lock detector's ``locked`` output when the
detector clears it after 256 symbols at or above ``LOCK``. A clear by the
partition restart or the datapath reset is not a loss of lock, since training
starts over there.

* The history of a pair freezes when lock is lost while the sequencer asks
  for capture (solo and echo capture steps, or manual mode with ``ADAPT``
  bit 7). Outside capture a loss of lock changes nothing, because the history
  then holds an older capture and not the symbols around the loss.
* The last word written is the one written in the symbol period in which the
  lock falls. From the next period the capture input of the partition stays
  low, and the write pointer stands still.
* Capture resumes on a write of 1 to ``SKIP`` bit 12 (pair A) or bit 13
  (pair B), on the partition restart of a return to idle, on a write of
  ``CTRL`` bit 1 (start training), and on the datapath or pin reset. It
  resumes at the next capture slot if the sequencer still asks for capture.
* ``SKIP`` bits 12 and 13 read 1 while the history of pair A or B is frozen.

A history read of a frozen pair returns the word at its address counted from
the stopped write pointer. Address 255 is the last word written before the
loss of lock and address 0 the word 255 symbols before it, and repeated reads
return the same words. The freeze does not stop reads, correlations or any
other access.

The datapath reset and the partition restart clear each pair's history write
pointer to 0 and end a freeze. The history RAM keeps its words, so a history
read after either and before the next capture returns at address ``A`` the
word stored at RAM row ``A``. The 256 words are those of the frozen history,
rotated by the stopped write pointer, and address 255 is no longer the last
word before the loss of lock.

Logic and timing
~~~~~~~~~~~~~~~~

The skip rule, the history freeze, the skip flag and the lock gate take these
parts of the chip level:

====================== =====================================================
Instance               Logic
====================== =====================================================
``u_hist_freeze_a``    freeze flag and capture gate of pair A (one flop)
``u_hist_freeze_b``    freeze flag and capture gate of pair B (one flop)
``u_timing_recovery``  error magnitude and compare, kept result, lock gate,
                       drop term, loss-of-lock pulse (two flops)
``u_regfile``          ``SKIP`` (12 threshold flops, one address select, two
                       resume pulses), skip flag (one flop), read-back,
                       start-of-training term
====================== =====================================================

* The compare and the lock gate add no register to the timing loop. They
  read the stage 5 error register and the lock register and gate the loop
  filter's input at stage 6, beside the phase error's scale and subtract, which
  feed the same adder. The loop stays at 12 of its 16 cycles (Pipeline and
  loop latency).
* The DFE loop lies inside ``pair_dsp`` and takes no part.
* The loss-of-lock pulse and the resume pulses leave their flops at once, so
  each wire to the capture gates has a full cycle. The threshold is a held
  setting.
* The capture gate adds one gate between the sequencer's decode and the
  partition's ``hist_capture`` input register.

Skip flag
---------

Software that sets ``SKIP`` needs to know whether the phase detector has
dropped anything since it last looked, without polling every symbol.
``STATUS`` bit 13 is a sticky flag that the skip rule sets.

A phase error is dropped by the skip rule when the loop filter's input loads
with the loop enabled, a valid decision and ``skip[n]`` true (Skipped symbols). The
timing recovery samples the decision and error of the followed pair at the end
of phase 3, while ``dec_valid`` is high, into its valid flag and error
register. The compare and the loop filter's input then act at the end of phase
4 of the same symbol period, and the flag is set at that edge:

.. code-block:: text

   drop      = (sym_phase == 4) and loop_enable and valid and skip[n]
   flag next = drop or (flag and not (write of STATUS with bit 13 = 1))

Here ``valid`` is ``dec_valid`` as sampled at the end of phase 3, and
``loop_enable`` follows the sequencer's state and role:

=================================================== =====================
State                                               Loop enabled
=================================================== =====================
acquire, equalizer, echo, NEXT training, link       slave only
manual                                              ``ADAPT`` bit 5
idle, solo, wake                                    never
=================================================== =====================

* The flag reads 1 from the cycle after the drop and holds until software
  writes 1 to ``STATUS`` bit 13. A write of 0 there, or a write of 1 to
  bit 10 alone, leaves it as it is. The write takes effect at the edge at
  which every register write does (SPI registers).
* A drop at the edge at which the clearing write takes effect wins, and the
  flag stays 1. A drop between an earlier read and that edge is cleared
  unseen, so software that must not miss a drop writes 1 first and reads
  afterwards.
* A ``STATUS`` read that fetches at edge F returns the flag as it stood just
  before F. A drop at F is seen by the next read. Reads do not clear the
  flag.
* The pin reset and the datapath reset clear the flag while they are
  asserted, and it reads 0 after either until a drop sets it. After the pin
  reset ``SKIP`` is back at 0x800, so no drop comes before software writes a
  threshold. After a datapath reset no drop comes before the lock rises, at
  least 256 symbols after the reset, in manual mode with ``ADAPT`` bit 5 as
  well.
* Loss of lock, the history freeze, the partition restart on a return to idle
  and a retrain leave the flag alone. Only a drop sets it and only a write or
  a reset clears it.
* ``SKIP`` keeps its threshold through the datapath reset and every retrain.
  The lock gate keeps the next pull-in free of drops until the lock rises
  (Lock gate).
* The kept compare result is cleared by the datapath and pin resets only. The
  partition restart of a return to idle clears the lock, so the first phase
  error of the next acquire is not dropped, whatever result was kept from
  before the restart.
* A retrain is any of a start of training (``CTRL`` bit 1), a retrain from
  snapshot 0 on loss of lock (``CTRL`` bit 2) and a return to idle. The
  valid flag is the followed pair's ``dec_valid``. Both pairs strobe it in
  the same cycle.
* A symbol without a valid decision, a symbol while the loop is disabled
  (a master, idle or manual mode without ``ADAPT`` bit 5), every symbol at
  the reset value of ``SKIP`` and every symbol while the lock is clear never
  set it, because no phase error is dropped there.

The timing recovery forms the drop term from the same gated rule as the loop
filter's input, and the flag is one flop of the register file. The flop takes
the datapath reset, which the pin reset also asserts (Resets).

Lock gate
---------

``SKIP`` keeps its threshold through every retrain, and only the pin reset
restores 0x800. The next acquire pulls in with errors of about 250 rms, so a
threshold of 128 left from the lost link would drop most of its phase errors
and leave a slave that cannot retrain. The skip rule therefore drops phase
errors only while timing is locked.

Function
~~~~~~~~

The ``locked`` term of the skip rule (Skipped symbols) is the lock detector's
output register, which ``STATUS`` bit 5 reads. The detector updates it at the
end of phase 3, and the loop filter and the flag use its new value at the end
of phase 4 of the same symbol period. The filter's input and the flag's drop
term take the same gated rule, so the flag sets exactly when the filter
leaves a phase error out.

* The compare and its kept result run whatever the lock. The kept result
  moves on with each valid decision and is cleared by the datapath and pin
  resets only.
* When the lock rises, the phase error of that symbol period is judged
  against ``T``, and a kept result from a symbol compared while unlocked
  counts. When the lock falls, the phase error of that symbol period and
  every later one is kept until the lock rises again.
* The flag sets only on the drops of this rule, so a retrain whose symbols
  stay within ``T`` once locked never sets it, whatever ``SKIP`` holds.
* A master runs the loop only in manual mode. There the gate follows the
  master's or slave's own lock, as the loop does.
* A ``SKIP`` write during acquire takes effect at the common write edge and
  drops nothing until the lock is set.

Retrains
~~~~~~~~

Each retrain route of a slave starts its pull-in with the lock clear:

* The datapath reset and the partition restart of a return to idle clear the
  lock. In idle and wake the partitions' clocks are stopped and no decision is
  valid, so the detector holds the lock clear until acquire.
* A start of training by ``CTRL`` bit 1 arms the sequencer, which leaves idle
  on energy. A write outside idle changes no state. The route is therefore a
  datapath reset or a return to idle with ``strap_train_i`` low, followed by
  the write, and the lock is clear as for those.
* A retrain from snapshot 0 (``CTRL`` bit 2) starts from the detector's own
  loss of lock in the link state.

The gate holds only up to the lock's rise. The detector sets the lock once
the mean-square errors have stayed below ``LOCK`` for 256 symbols, and at the
reset ``LOCK`` (1,024) that can happen while the errors are still near 250
rms, about 4 ns into the pre-cursor edge. From then on ``T`` applies and slows
the rest of the pull-in. If the errors stay at or above ``LOCK`` for 256
symbols, the lock falls and the gate closes again.

Manual mode has no restart of its own, and the detector keeps updating there.
A retrain in manual mode (new coefficients, or ``ADAPT`` bit 5 set after the
phase has moved) while the lock is still set is not gated. Software that
retrains in manual mode must therefore write 0x800 to ``SKIP`` before the
retrain and write the threshold again only once the loop has settled. The
lock stays set through such a retrain, so ``STATUS`` bit 5 does not mark that
point. Leaving manual mode for idle restarts the partitions and clears the
lock.

A burst that takes the lock away is dropped, symbol by symbol over the
threshold, until the detector clears the lock after 256 symbols at or above
``LOCK``. From that symbol period on, the rest of the burst reaches the loop
as at the reset ``SKIP``. In the link state the sequencer then leaves the
link (to idle, or to equalizer training with ``CTRL`` bit 2), so the tail
meets a loop that is pulling in again. A datapath reset during a burst clears
the lock, the kept result and the flag at once.

Outside manual mode ``SKIP`` may stay at its threshold through every retrain,
and a write of 0x800 turns the rule off.

Retrain bound
~~~~~~~~~~~~~

From a sampling point 2 to 6 ns into the pre-cursor edge (Timing recovery)
the loop settles within 2,500 symbols. The mean-square error follows with its time
constant of 32 symbols (Pair datapath), and the detector sets the lock 256
symbols after it falls below ``LOCK``. A retrain that starts there at the reset
``SKIP`` must therefore lock within 3,072 symbols (12 units of 256, 15,360 ``sysclk``
cycles), which leaves 316 symbols for the error's lag. The time is counted
from the cycle in which the loop starts to pull in:

========================================= ==============================================
Route                                     Count starts at
========================================= ==============================================
return to idle, ``CTRL`` bit 1            entry to acquire
datapath reset, slave                     entry to acquire
datapath reset in manual mode             release of the reset, with ``ADAPT`` bit 5 set
retrain from snapshot 0 (``CTRL`` bit 2)  the fall of the lock
========================================= ==============================================

The same bound holds with ``SKIP`` left at any threshold, since no phase error
is dropped before the lock rises. The bench's retrain run holds each route to
it and prints the slowest as ``FIGURE retrain_lock_cycles``.
