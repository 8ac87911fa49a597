Release 1.1 trial
=================

A fresh clone of cc9f301 with an empty build folder ran ``make signoff``
unattended, at four threads a stage and four make jobs, on the rebuilt graph:
each level's sign-off starts once its GDS exists (after ``pair_dsp``'s own),
and each level's project checks once its netlist exists. The clone predates
the skip flag's model and bench patches (a3b92c3), so the flag was judged
there with the late change's bench alone. ``make release`` was not run in
this session.

Layout stages
-------------

Every stage of every level ran from nothing. The flag's stage made the same
choices as on the dev build (same report, same GDS size), and the two frozen
levels came out with release 1.0's figures.

========================= ========= ======================================
Stage                     Time (s)  Note
========================= ========= ======================================
``pair_dsp`` detailed     1,488     beside the chip's synthesis and checks
route
chip detailed route       944
chip route repair         1,116
late change placement     198
late change route         983
late change GDS           706
skip flag placement       10
skip flag route           211
skip flag GDS             746
========================= ========= ======================================

The flag's GDS was written 2 h 9 min after the start.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``pair_dsp``
     - SIGNOFF PASS, 29 checks
     - setup +0.256 ns, hold +0.023 ns, as in release 1.0
   * - ``partinico_phy``
     - SIGNOFF PASS, 30 checks
     - setup +0.043 ns, hold +0.041 ns, as in release 1.0
   * - late change
     - SIGNOFF PASS, 31 checks
     - setup +0.109 ns, hold +0.019 ns, as in release 1.0
   * - skip flag
     - SIGNOFF FAIL, 30 passed, goals failed
     - setup +0.071 ns, hold +0.031 ns, as on the dev build; 0 cells added,
       removed, resized or moved, 46 nets rerouted; bench on the late
       change's bench only

Project checks
--------------

In the same folder, on the netlists of each level (frozen chip with
``pair_dsp``, late change, skip flag): loop latency 12 cycles, DFE loop 5
cycles, four-state reset, scan shift through all ten chains, flat timing in
four sessions, port-register skew within 0.5 ns, idle power 4.3%, 4.6% and
4.6% of the workload's, the pair model cross-check (13,261 symbols) and the
skip flag's refusal case: all passed. The hand-off views of all four levels
were written and checked.

The skip flag's only failure is its own goal. The clone's sources held the
flag's RTL but not yet its bench (a3b92c3 came after the clone), so the bench
printed no ``skip_flag_reads`` figure:

.. code-block:: text

   ERROR goals        3 of 4 items passed, 0 s
           error bench_skip_flag_reads: this run measured no figure bench_skip_flag_reads; ...
   SIGNOFF FAIL partinico_phy-skip_flag (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

``make signoff`` took 155 min in all and exited with 2 for that verdict.
``make release`` started after it and was stopped unfinished with the
session. ``runs/signoff.csv`` holds the figures that this run recorded, the
skip flag's among them.

Next run
--------

A fresh clone of the final commit, ``make signoff`` and then ``make release``,
left alone: about 2 h 35 min and 50 min on this machine.

That run followed at 693ea9c (run record Release 1.1): 2 h 35 min and
36 min.
