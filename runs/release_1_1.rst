Release 1.1
===========

A fresh clone of 693ea9c with an empty build folder ran ``make signoff`` and
then ``make release``, unattended, at four threads a stage and four make
jobs. Nothing was changed, added or started by hand in that folder. The clone
holds every patch of the skip flag (RTL, model and bench), so this is the
first run that judges all four levels from one commit. This run makes release
1.1.

Timeline
--------

Every stage of every level ran from nothing.

========================= ============== ================================
Step                      Finished (UTC) After the start
========================= ============== ================================
start                     01:05
``pair_dsp`` GDS          01:42          37 min
chip GDS                  02:30          1 h 25 min
late change GDS           02:49          1 h 44 min
skip flag GDS             03:04          1 h 59 min
``make signoff`` ends     03:40          2 h 35 min (real 154 min 40 s)
``make release`` ends     04:16          3 h 11 min (real 36 min 26 s)
========================= ============== ================================

``make signoff`` exited with 0, and so did ``make release``.

Sign-off with ``--record``
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``pair_dsp``
     - SIGNOFF PASS, 29 checks
     - setup +0.256 ns, hold +0.023 ns, IR 0.026%, as in release 1.0
   * - ``partinico_phy``
     - SIGNOFF PASS, 30 checks
     - setup +0.043 ns, hold +0.041 ns, IR 0.197%, as in release 1.0
   * - late change
     - SIGNOFF PASS, 31 checks
     - setup +0.109 ns, hold +0.019 ns, as in release 1.0; 506 cells added,
       114 resized, none moved or removed, 1,275 nets rerouted
   * - skip flag
     - SIGNOFF PASS, 31 checks
     - setup +0.071 ns, hold +0.031 ns; ``[frozen]`` ports, pins, pin order,
       outline, placement and base_layers each 0 changes; 0 cells added,
       removed, resized or moved, 46 nets rerouted; bench 16 of 16, gatesim
       24 of 24, coverage 99.08% of lines and 97.28% of branches, mutants 29
       of 30 and 17 of 20 in control logic, ``FIGURE skip_flag_reads 269``

The skip flag's verdict line:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 79 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS partinico_phy-skip_flag: 31 passed; not applicable: rebuilt, faults, record

The flag's stage made the same choices as on the dev build and in the trial
(14 spare cells, 31 nets touched, the same cell for each function), and every
level's GDS has the same size in bytes as on the dev build. The four layout
pictures that the run drew are byte for byte those already in ``runs/``.

Release bars (``make release``)
-------------------------------

.. code-block:: text

   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS partinico_phy: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS partinico_phy-eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS partinico_phy-skip_flag: 32 passed; not applicable: rebuilt, faults

The record check compares each level's figures with ``runs/signoff.csv`` as
the run before it wrote them (21 of 21 items for the flag). The file from the
clone adds one row against the trial's, the flag's ``bench_skip_flag_reads``
(269), and is committed as it came.

Project checks
--------------

In the same folder, on the netlists of each level (frozen chip with
``pair_dsp``, late change, skip flag): loop latency 12 cycles (limit 16), DFE
loop 5 cycles over 5 register hops, no output pad unknown after reset, scan
shift 0011 through all ten chains and the chains held by the reset pin, flat
timing of both levels in four sessions with no negative slack, skew across the
partition boundary within 0.5 ns, idle power 4.3%, 4.6% and 4.6% of the
workload's (limit 15%), the pair model cross-check (13,261 symbols
compared), the floorplan checks, and the skip flag's refusal case (``skip_flag_mux_used``: the stage fails naming
the mux2 spare, 985 um away against a reach of 300 um). All passed. The
hand-off views of all four levels were written and checked.

Read and left alone
-------------------

- The flat timing sessions print OpenSTA's warning 101 (object ``NULL`` not
  found) 40 times each, from the line of ``scripts/flat_session.tcl`` that
  counts a level's driven nets: for an output pin without a net,
  ``get_nets`` gives ``NULL`` and the next query warns and finds no load, so
  the pin is not counted, which is what the count wants. This was read, not
  changed.
- The sign-off draws' survivors are those of release 1.0 (run record Bench,
  coverage and mutants, sections Survivors at freeze and The chip's
  survivors): ``decision_stage.sv:33``, ``snapshot.sv:206``,
  ``regfile.sv`` toggle compare and ``timing_recovery.sv`` sample edge.
