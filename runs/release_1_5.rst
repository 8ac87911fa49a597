Release 1.5
===========

Release 1.5 lays both levels anew from sources that give every pair that the
timing loop does not follow pre-cursor taps (bd51ed2; run record Master
receive phase). The partition gains one input, ``cfg_precursor``, so neither
level's layout of release 1.4 could be reused. All runs were made on one
machine at four threads a stage and four make jobs, in a clone of bd51ed2
whose build folder started empty, and later commits were pulled into that
clone between runs. Stages rerun when the content of their inputs changes, so
each run redid the stages downstream of what had changed.

First run: bd51ed2
------------------

``make signoff`` ran from 03:07 UTC. Before the partition's sign-off started,
1f083eb was pulled in: sign-off allows twelve bench runs and the chip's list
already held twelve, so the four master-phase cases moved from the bench lists
into the ``train_master`` run. The layouts came out with these misses:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hist.u_hist_ram.u_macro/A_DOUT[5] 69.53 fF (at most 64), u_hist.u_hist_ram.u_macro/A_DOUT[1] 67.19 fF (at most 64)
   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/slow_1p08V_125C/sysclk: 0.5571 ns (at most 0.5), dac_a[2]$_DFFE_PN0P_/CLK at 3.403, mean 2.846; 3 of 43 port registers over
   FAIL skew_slow: 1 of 582 pairs across u_pair_a above 0.5 ns, worst 0.598 ns
         skew 0.598 ns  next_a[0] (3.414) -> u_pair_a/tx_own_q[0] (2.816)

The first is the partition's sign-off, the second the chip's, the third the
project's port-register skew check across the boundary.

- The history RAM sits on the partition's south edge with its pins on that
  edge. Each of its outputs drove one buffer that repair had placed about
  200 um along the edge (A_DOUT[5] at 71.75, 122.43 um, its buffer at 278.4,
  160.9 um), beyond the RAM's keep-out, and the detailed route took more
  than the 20% margin that the repair on the global route keeps.
- ``next_a[0]`` hung on a local clock buffer that the chip's CTS had added
  behind a leaf for loads more than 300 um from it, one stage later than its
  tree, while a leaf of the same gated tree (the one that clocks
  ``next_a[1]``) lay 22 um away. ``dac_a[2]`` hung on another local buffer
  behind a leaf, with no leaf of its tree near it. Balancing delays early
  branches and cannot bring a late one forward.

Fixes
-----

- Chip CTS (05bb4aa, ``flow/cts_chip.tcl``, Long clock leaves). A distant
  load moves to the nearest leaf of its own tree where one lies within
  150 um, and only the rest get a local buffer, which now takes the leaf's
  input. On the placed chip of the first run (placement parasitics, slow
  corner) ``next_a[0]`` came from 3.661 to 3.170 ns, ``dac_a[2]`` from 3.618
  to 3.378 ns and the latest chip flop from 3.659 to 3.405 ns; 12 loads moved
  to a nearer leaf and 4 local buffers remained.
- Partition route repair (``flow/grt.tcl``). A trial at a 40% capacitance
  margin instead of 20% left ``A_DOUT[3]`` at 80 fF and was dropped. 201c853
  places a buffer just outside the keep-out beside every RAM output whose
  loads lie over 50 um away (56 buffers); in a trial on a copy of the first
  run's build no pin was over its capacitance. The second run (201c853) then
  failed the partition's slew on two history RAM inputs:

  .. code-block:: text

     fail slew/func/slow_1p08V_125C: 5 pins over; worst u_hist.u_hist_ram.u_macro/A_DIN[17] 0.6609 ns (at most 0.5952), u_hist.u_hist_ram.u_macro/A_DIN[13] 0.6254 ns (at most 0.5952)

  bcfb4e4 gives inputs whose driver lies over 50 um away a buffer beside the
  pin as well. The second run was stopped at that point, before the chip's
  sign-off.

Third run: bcfb4e4
------------------

With bcfb4e4 pulled in, ``make signoff`` ran again in the same folder from
04:33 UTC and exited 0 at 05:52. It redid ``pair_dsp`` from global routing
(335 RAM pin buffers; global route 92 s, detailed route 660 s) and the chip
from its floorplan (detailed route 381 s, repair 487 s, timing ECO 74 s),
then every check.

.. code-block:: text

   SIGNOFF PASS pair_dsp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS partinico_phy: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is N/A because the locked limits cannot be compared from the clone's
folder. A
lock-only run of both configurations in the working checkout passed (2 of 2
items each). ``record`` wrote its figures to ``runs/signoff.csv`` without a
comparison, since the clone's file had none of this layout yet.

================================ ============ ============ ============ ============
Figure                           1.4 pair_dsp 1.4 chip     1.5 pair_dsp 1.5 chip
================================ ============ ============ ============ ============
setup slack, slow (ns)           +0.305       +0.111       +0.299       +0.165
hold slack (ns)                  +0.009       +0.056       +0.031       +0.091
logic cells                      20,426       4,810        20,777       4,850
clock slew (ps)                  75           79           125          74
clock port skew (ns)             0.256        0.344        0.234        0.343
IR drop                          0.037%       0.196%       0.030%       0.199%
coverage, lines and branches (%) 99.3, 98.9   99.1, 97.6   99.3, 98.7   99.2, 97.8
mutants, all and control         27/30, 16/20 29/30, 17/20 26/30, 16/20 28/30, 16/20
bench, gatesim items             14/14, 22/22 16/16, 24/24 14/14, 22/22 16/16, 24/24
================================ ============ ============ ============ ============

The retrain run's slowest route now locks 6,807 cycles (1,361 symbols)
after the pull-in starts (2,682 in release 1.4), below the goal of 15,360. The
likely reason is that the slave's other pair starts from its pre-cursor reset
taps and the preset ``b_1``, which are not trained for its channel, so the
slave can lock later, in equalizer training. Which pair's error held the lock
back was not traced.

The project's checks in the same run passed on the final netlists: loop
latency 12 cycles, DFE loop 5 cycles, no output pad unknown after reset,
every scan chain shifting intact (984 flops in the chip's two chains, 3,297 in
each partition's four), flat timing in four sessions (setup +0.165 ns, hold
+0.066 ns), port-register skew across the boundary 0.340 ns, idle power 4.3%,
the pair model cross-check (25,435 symbols, 8,392 with pre-cursor taps) and
the floorplan checks (flat utilization 54.2%; ``pair_dsp`` 61.0% with RAMs,
54.8% logic). The idle-power check kept its bench build of the first run,
whose bench predates 1f083eb; that change adds cases to ``train_master`` only,
and the idle-power check runs the workload. The hand-off views of both levels
were written and checked. ``make pictures`` and ``make integration-tables``
then ran in the same folder; the committed pictures and the integration
notes' tables come from them.

Not done: no build of the final sources from an empty folder, for lack of
time in this session. The flow repeats exactly only at a fixed thread count
and is known not to repeat across builds in one respect (README, Still
open), so a fresh build may differ from these figures.

Release bars
------------

``make release`` ran in the same folder from 05:37 UTC, ``pair_dsp`` first,
while the chip's ``--record`` run was still finishing, and ended at 06:31.
``signoff/pending`` then held only the master-phase row.

.. code-block:: text

   SIGNOFF FAIL pair_dsp (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL partinico_phy (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults
         fail pair_dsp: build/signoff/pair_dsp.release/report.json says FAIL

At the release bars only the chip bench judges ``pair_dsp``. It caught 24 of
30 drawn mutants (release 1.4: 26) and 14 of 20 in control logic (bar 70%).
The RTL change redrew the mutants. Survivors in the general draw: the FFE's
bank gate held open (``ffe.sv:293``, new with this release; a bank rewritten
without adapt or a write keeps its value, so it changes only clock gating,
read from the code and not run), a stuck scan select (``reset_sync.sv:23``), an
inverted NEXT clock gate (``clk_gate.sv:9``), the NEXT step term
(``pam5_filter.sv:175``), an unreset symbol phase (``pair_dsp.sv:190``) and the
echo taking every update symbol as -2 (``pam5_filter.sv:123``). With the
seeded echo taps and small steps the last one drifts the taps too little to
fail any run; an echo run that adapts from zero with the far end silent, in
which every tap would move alike, would catch it. No such run was written in
this session. In control logic the survivors are the correlator's done reset,
seed shift and read flag (``hist_correlator.sv:152``, ``:208``, ``:124``),
the snapshot acknowledge (``snapshot.sv:476``), the FFE's floor load
(``ffe.sv:188``) and the slicer's error load (``slicer.sv:181``). The chip's
own bars pass: 28 of 30 and 16 of 20.

The two release misses stand in ``signoff/pending`` since this run. The
release was not run again with them there.

Report excerpts of the third run
--------------------------------

Worst ``sysclk`` paths of each level's ``slack`` check under ``--record``
(func mode; setup at slow_1p08V_125C, hold at fast_1p32V_m40C), from the
reports in the run's sign-off folder:

.. code-block:: text

   pair_dsp setup  u_fecho.u_filter.fetched_level[12]$_DFF_PN0_ -> u_fecho.u_filter.coefficient[247]$_DFF_PN0_   0.2995 slack (MET)
   pair_dsp hold   hist_capture (input port clocked by sysclk) -> hist_capture_q$_DFF_PN0_                         0.0308 slack (MET)
   chip setup      u_timing_recovery.error_now[11]$_DFFE_PN0P_ -> u_timing_recovery.phase_sum[18]$_DFFE_PN0P_      0.1649 slack (MET)
   chip hold       u_decision_stage.late_a[6]$_DFFE_PN0P_ -> dec_a[0]$_DFFE_PN0P_                                  0.0906 slack (MET)

   pair_dsp global route  Total 528689 resource, 193833 demand, 36.66%, overflow 0 / 0 / 0
   chip global route      Total 1251524 resource, 92617 demand, 7.40%, overflow 0 / 0 / 0
   port_skew_ns 0.340 (u_pair_b, skew_slow)
   flat_setup_wns_ns 0.165    flat_hold_wns_ns 0.066

The chip's worst hold path ends at the new decision delay's output register.

Trials beside the runs
----------------------

- Before bd51ed2, the RTL of the pre-cursor trial was laid by ``make gds`` in
  a scratch copy. Its ``pair_dsp`` floorplan stopped with "ports without a
  place: cfg_precursor", which led to the new port's place in
  ``flow/floorplan_pair_dsp.py`` (part of bd51ed2); after that it reached GDS
  with flow-report setup +0.234 ns and hold +0.027 ns on ``pair_dsp``. Its
  chip figures were not judged by sign-off.
- A copy of the first run's ``pair_dsp`` build from CTS on, with the route
  repair's capacitance margin at 40%, left ``A_DOUT[3]`` at 80 fF against 64;
  the same copy with output buffers only (201c853) had no capacitance
  violator and flow-report setup +0.337 ns, hold +0.019 ns. The slew misses on
  the inputs showed only in the second run's sign-off.
- A copy of the first run's placed chip ran the chip's CTS with each form of
  the leaf change; the figures are in Fixes above.

CI
--

``.ci/run`` in fresh clones with an empty ``HOME`` passed at 1f083eb (13 min
2 s, beside the first run) and at 6a8d870, the records commit (14 min 25 s).
