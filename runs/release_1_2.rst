Release 1.2
===========

A fresh clone of 88c307c with an empty build folder ran ``make signoff`` and
then ``make release``, unattended, at four threads a stage and four make
jobs. Nothing was changed, added or started by hand in that folder. The clone
holds every patch of the lock gate (RTL, model and bench) on top of those of
the skip flag and the late change, so this is the first run that judges all
five levels from one commit. This run makes release 1.2.

Commit 88c307c differs from 854eb7a, the last commit that changes code, only
in run records and the README.

Timeline
--------

Every stage of every level ran from nothing. Times are those of each level's
GDS file and of the logs.

========================= ============== ================================
Step                      Finished (UTC) After the start
========================= ============== ================================
start                     13:37
``pair_dsp`` GDS          13:59          22 min
chip GDS                  14:30          53 min
late change GDS           14:44          1 h 7 min
skip flag GDS             14:59          1 h 21 min
lock gate GDS             15:12          1 h 35 min
``make signoff`` ends     15:47          2 h 9 min (real 129 min 25 s)
``make release`` ends     16:28          2 h 51 min (real 41 min 26 s)
========================= ============== ================================

``make signoff`` exited with 0, and so did ``make release``. The run was
faster than that of release 1.1 (2 h 35 min for four levels) on a machine of
the same kind; the stages and their thread counts are the same.

Sign-off with ``--record``
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``pair_dsp``
     - SIGNOFF PASS, 29 checks
     - setup +0.256 ns, hold +0.023 ns, as in releases 1.0 and 1.1
   * - ``partinico_phy``
     - SIGNOFF PASS, 30 checks
     - setup +0.043 ns, hold +0.041 ns, as in releases 1.0 and 1.1
   * - late change
     - SIGNOFF PASS, 31 checks
     - setup +0.109 ns, hold +0.019 ns, as in releases 1.0 and 1.1
   * - skip flag
     - SIGNOFF PASS, 31 checks
     - setup +0.071 ns, hold +0.031 ns, ``FIGURE skip_flag_reads 269``, as
       in release 1.1
   * - lock gate
     - SIGNOFF PASS, 31 checks
     - setup +0.046 ns, hold +0.031 ns; ``[frozen]`` ports, pins, pin order,
       outline, placement and base_layers each 0 changes; 0 cells added,
       removed, resized or moved, 25 nets rerouted; bench 16 of 16, gatesim
       24 of 24, coverage 99.08% of lines and 97.28% of branches, mutants 29
       of 30 and 17 of 20 in control logic; goal ``retrain_lock_cycles``
       2,682 against the specification's 15,360; ``FIGURE skip_flag_reads
       315``, ``FIGURE lock_held_cycles 50000``

The lock gate's verdict line:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 62 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS partinico_phy-lock_gate: 31 passed; not applicable: rebuilt, faults, record

The gate's stage made the same choices as on the dev build (run record Lock
gate on the skip flag's layout): 20 copies of the rule, 19 select pins of
each kind, the same six spare cells of the register file's group, 18 nets
touched, the gated selects' wires of 321 um and 720 um to their farthest
loads. The five layout pictures that the run drew are byte for byte those
in ``runs/``. ``runs/signoff.csv`` from the clone adds the gate's 20 rows
and leaves every other row as it was; it is committed as it came.

The retrain run, as the gate's sign-off ran it:

.. code-block:: text

   retrain by loss of lock with CTRL bit 2: timing lock at most 2582 cycles after the pull-in started, STATUS 00002023
   retrain by return to idle: timing lock at most 2475 cycles after the pull-in started, STATUS 00002022
   retrain by start of training: timing lock at most 2682 cycles after the pull-in started, STATUS 00002022
   retrain by datapath reset pulse: timing lock at most 2682 cycles after the pull-in started, STATUS 00002022
   FIGURE retrain_lock_cycles 2682

``STATUS`` bit 13 read 0 on all 260 reads taken between the fall of the lock
and its rise. At the first read with the lock set it reads 1 on every route.
The specification's Lock gate section lets the gated rule drop from the
lock's rise on, on that symbol's error or on a result kept from the last
unlocked compare (the review's LG-7), and the run starts each pull-in 6 ns
off the sampling point. Which of the two set the flag was not probed: a
probe build of the bench with a monitor on the drop was stopped after 80
minutes of compiling. The run does not judge the flag once the lock is set,
and no bench run retrains with errors that stay within the threshold after
the lock, the case in which the specification says the flag never sets.

Release bars (``make release``)
-------------------------------

.. code-block:: text

   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS partinico_phy: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS partinico_phy-eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS partinico_phy-skip_flag: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS partinico_phy-lock_gate: 32 passed; not applicable: rebuilt, faults

The record check compares each level's figures with ``runs/signoff.csv`` as
the run before it wrote them (22 of 22 items for the lock gate). The five
levels ran side by side; the lock gate's was the last to end.

Project checks
--------------

In the same folder, on the netlists of each level (frozen chip with
``pair_dsp``, late change, skip flag, lock gate): loop latency 12 cycles
(limit 16), DFE loop 5 cycles over 5 register hops, no output pad unknown
after reset, scan shift 0011 through all ten chains and the chains held by the
reset pin, flat timing of both levels in four sessions with no negative slack,
skew across the partition boundary within 0.5 ns, idle power 4.3%, 4.6%, 4.6%
and 4.5% of the workload's (limit 15%), the pair model cross-check (13,261
symbols compared), the floorplan checks, the skip flag's refusal case, and the
lock gate's (``lock_gate_nor2_used``: with nine NOR2 spares used, the stage
fails with "no nor2 spare left for threshold_gated"). All passed. The
hand-off views of all five levels were written and checked.

Read and left alone
-------------------

- The gate's stage reports a setup slack of -1.505 ns (hold 0.061 ns) on
  placement parasitics before its route, the same figures as the skip flag's
  stage reports in the same folder; the routed, extracted databases sign off
  at +0.046 ns and +0.071 ns. The estimate was not looked into further.
- The sign-off draws' survivors are those of releases 1.0 and 1.1 (run record
  Bench, coverage and mutants): ``decision_stage.sv:33``,
  ``snapshot.sv:206``, ``regfile.sv`` toggle compare and
  ``timing_recovery.sv`` sample edge.
