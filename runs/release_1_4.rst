Release 1.4
===========

Release 1.4 takes the sources of release 1.3 with two changes: the chip bench
gains two checks in its ``taps`` run, which catch two mutants of
``pair_dsp``'s sign-off draw that the chip bench had missed, and the chip's
timing ECO repairs setup by sizing alone. Both levels were built anew twice
on one machine at four threads a stage and four make jobs, each time from an
empty build folder: a first build of 8d30d45, into which c49cb1c was pulled
after it failed the chip's setup, and a fresh clone of 2a4a00d, whose run the
README's figures come from. Both were signed off by ``make signoff`` and
``make release``.

Bench change (8d30d45)
----------------------

At the release bars only the design's own bench counts, and for ``pair_dsp``
that is the chip bench. Release 1.3 missed both of the partition's bars by
one mutant each (25 of 30 and 13 of 20). The ``taps`` run gains:

- NEXT products in data. The NEXT taps of pair A are loaded with
  ±(40 + 3k), a MAC frame of 700 bytes is sent, and the history is captured
  (``ADAPT`` bit 7) 200 symbols into the frame, where pair B carries data
  symbols; every NEXT product is checked against the captured history.
  Before it, the history that the bench captured came from idle symbols, in
  which a stuck history bit (mutant 9, ``next_canceller.sv:42``) changed no
  product that the bench read.
- FFE restart. Tap 0 of pair A at 400, taps 2 and 3 at ±150 and tap 6 at 300;
  then ``COEF_SEL`` = FFE tap 0, ``ADAPT`` = 1 (FFE LMS at the smallest
  step), ``COEF_DATA`` = 280, ``ADAPT`` = 0. Tap 6 is then as large as tap 0,
  so the next FFE round restarts; all eight taps must then read their reset
  values (256 and seven 0) within 24 LMS steps. The committed RTL reads 256 0
  0 0 0 0 0 0. An RTL build with the restart load made unconditional by hand
  (mutant 98, ``ffe.sv:201``; an uncommitted copy) read 280 6 150 -150 0 0 0
  0 and failed.

An earlier form of the change (9bbe6f9) also judged two partition ports in
every test through hierarchical references into the design (a correlation
acknowledged only while requested; a decision and its error changing only with
``dec_valid``). It caught mutant 112 (``slicer.sv:181``) as well, but
sign-off's ``design`` check fails a bench that reaches inside the design
("bench/inside"), so 8d30d45 removed it. Mutant 112 survives the chip bench.

All eleven chip bench runs passed on the committed RTL in a build without
optimization, and on the mutant netlist of release 1.3's draw the ``taps`` run
failed on mutant 9.

First build: 8d30d45
--------------------

A fresh clone of 8d30d45 with an empty build folder ran ``make signoff`` from
16:46 UTC. ``pair_dsp`` was at GDS after 12 minutes and the chip after 29.

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL partinico_phy (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   fail setup/func/slow_1p08V_125C: -0.005501 ns (at least 0), u_timing_recovery.error_now[11]$_DFFE_PN0P_/Q to u_timing_recovery.phase_sum[18]$_DFFE_PN0P_/D; 1 of 2226 endpoints miss, by 0.005501 ns in all

``pair_dsp`` came out at setup +0.132 ns and hold +0.008 ns, against +0.280
and +0.005 ns in release 1.3 from the same sources and flow (and +0.305 and
+0.009 ns in release 1.3's first clone): the flow did not repeat the
partition's layout on this machine. ``make release RELEASE_LEVELS=pair_dsp``
in the same folder (17:28 to 17:52) passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1445 s
   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's miss is on the timing loop filter's carry chain. The timing ECO
(``flow/eco_timing.tcl``) had read +0.016 ns there on its extraction of the
route, below its setup margin of 0.05 ns, and swapped pins on two cells. A
pin swap gives its net the resizer's estimate in place of the extracted
parasitics: a NAND3 on the path drove 51 fF routed and 45 fF estimated, and
the session read +0.11 ns. After the ECO's route the path was back at
-0.006 ns with the same cells (session of ``flow/extract_routed.tcl`` and
``report_checks`` on the ECO's database, slow corner).

Fix (c49cb1c)
-------------

The ECO repairs setup by sizing alone (no pin swaps, no buffering), to a
margin of 0.15 ns, and reports the slack after its repair. On a copy of the
first build's folder: 5 cells sized up, 11 nets touched, no wire removed; the
session read +0.120 ns after the repair and the routed result +0.119 ns on
the ECO's own extraction; ``signoff run --only parasitics,slack`` gave 36 of
36 items, setup +0.119 ns and hold +0.051 ns.

Second run: c49cb1c in the first build's folder
-----------------------------------------------

c49cb1c was pulled into the first build's clone at 17:59 and ``make signoff``
was run again. The stages rebuild when the content of their inputs changes,
so only the chip's timing ECO, its final database, GDS, pictures and hand-off
views were built again; every sign-off run and project check ran anew.

========================================= ============== ==============================
Step                                      Finished (UTC) Time
========================================= ============== ==============================
first ``make signoff`` (8d30d45)          17:44          from 16:46, 58 min, exit 2
``make release`` pair_dsp, first build    17:52          from 17:28, 24 min, exit 0
c49cb1c pulled, ``make signoff`` again    18:50          from 17:59, 52 min, exit 0
chip timing ECO, final, GDS               18:05          6 min
``pair_dsp`` sign-off                     18:26
chip sign-off                             18:50
``make release`` pair_dsp                 18:55          from 18:31, 24 min, exit 0
``make release`` chip                     19:16          from 18:54, 22 min, exit 0
========================================= ============== ==============================

Sign-off with ``--record``
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS partinico_phy: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Figures
   * - ``pair_dsp``
     - setup +0.132 ns, hold +0.008 ns (fast); 20,426 counted cells; bench 14
       of 14 through the chip, gatesim 22 of 22; coverage 99.32% of lines and
       98.93% of branches; mutants 27 of 30 and 16 of 20 in control logic
       with the vector bench; IR drop 0.037%; clock slew 75 ps, port skew
       0.259 ns (func, slow); DRC 0
   * - ``partinico_phy``
     - setup +0.119 ns, hold +0.051 ns; 4,810 counted cells of its own,
       45,662 over both levels; bench 16 of 16, gatesim 24 of 24; coverage
       99.10% of lines and 97.56% of branches; mutants 29 of 30 and 17 of 20;
       IR drop 0.196%; clock slew 73 ps, port skew 0.219 ns (func, slow); DRC
       0; goals ``symbol_cycles`` 5, ``mii_mbps`` 100,
       ``retrain_lock_cycles`` 2,682 (at most 15,360); ``FIGURE
       lock_held_cycles 50000``, ``loop_step_cycles 12``, ``steer_swing
       1307``, ``skip_flag_reads 315``

The ECO stage in this run made the same choices as on the copy (5 cells
sized up, 0 wires removed, +0.120 ns in its session).

Release bars (``make release``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1452 s
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
           control: 70 % (at least 70), 14 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1295 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS partinico_phy: 31 passed; not applicable: frozen, rebuilt, faults

The partition's control bar is met with no mutant to spare. By the chip
bench alone the partition's draw leaves these alive:

.. code-block:: text

   all      8  rtl/reset_sync.sv:23: u_reset_sync.test_mode stuck at 1 (u_dfe.u_filter.rst_n)
   all     12  rtl/clk_gate.sv:9: clock inverted at the CLK pin of u_next.u_filter.g_bank[1].g_used.u_gate.u_cell
   all     20  rtl/pam5_filter.sv:175: 'fetched_level[lane][0] | fetched_level[lane][3]' stuck at 0 (u_next lane 0 step)
   all     22  rtl/pair_dsp.sv:186: phase is never reset
   control 97  rtl/hist_correlator.sv:152: u_hist.done is never reset
   control 101 rtl/snapshot.sv:476: u_snapshot.snap_ack stuck at 1
   control 102 rtl/hist_correlator.sv:208: u_echo.seed_shift stuck at 1
   control 109 rtl/ffe.sv:179: the load condition of 'floor <= level[11:2]' stuck at 1
   control 110 rtl/hist_correlator.sv:124: u_hist.ram_reading stuck at 1
   control 112 rtl/slicer.sv:181: the load condition of the slicer's error stuck at 1

Mutants 9 and 98 are caught by the ``taps`` run. The partition's vector
bench (``tb/tb_pair.sv``) also catches 20, 97 and 112, which counts under
``--record`` and not at the release bars. Read from the code and not run:
mutant 110 reads the history RAM in every cycle, and the kit's model of the
RAM holds its output when it is not read, so that no simulation with that
model tells it apart; 97 (the correlator's done flag left unreset) and 112
(the slicer's error loaded between decisions) change what the partition's
ports carry, and, as far as the chip's code was read, nothing that reaches the
die's pins, which are all that the chip bench may judge.

Project checks
~~~~~~~~~~~~~~

In the second ``make signoff``, on the final netlists of both levels (and on
the synthesized ones where the check has both): loop latency 12 cycles (limit
16), DFE loop 5 cycles over 5 register hops, no output pad unknown after
reset, every functional flop in a chain (3,293 in each partition, 966 in the
chip) with all ten chains shifting 0011 intact and held by the reset pin,
flat timing of both levels in four sessions with no negative slack (setup
+0.119 ns, hold +0.051 ns), port-register skew within 0.5 ns (0.396 ns at
slow), idle power 4.2% of the workload's (limit 15%), the pair model
cross-check (13,261 symbols), the floorplan checks (chip 53.7% flat,
``pair_dsp`` 60.4% with RAMs and 54.1% logic; the forwarded clocks each from
their own register) and the hand-off views of both levels. All passed.
The integration notes' tables and the committed pictures come from the fresh
clone below.

``make check-cases`` ran on a copy of the first build's folder at c49cb1c
(18:57 to 19:10, exit 0): each of the project's checks failed on its bad
input and named the fault, and the bench's pin reset rule failed on its bad
inputs, with the bench of this release.

Fresh clone: 2a4a00d
--------------------

A fresh clone of 2a4a00d (the sources and flow of c49cb1c, with the records
above) with an empty build folder ran ``make signoff`` from 19:29 UTC, left
alone; a CI trial (``.ci/run`` with an empty HOME, 12 min 55 s, exit 0) ran
beside it from 19:32. The wrapper that was to start ``make release`` after it
was stopped at 19:31, before any check, so that the levels' release runs
would not start side by side (24994a1); ``make signoff`` itself went on, and
its exit status was therefore not captured: its log ends with both verdicts
and names no failed target. 24994a1, which changes the release target and
the README only, was then pulled into the clone, and ``make release`` ran
there.

========================================= ============== ==============================
Step                                      Finished (UTC) Time
========================================= ============== ==============================
``pair_dsp`` GDS                          19:44          15 min
chip GDS                                  20:09          40 min
``pair_dsp`` sign-off                     20:15
chip sign-off                             20:37
``make signoff`` ends                     20:38          68 min
``make release``, both levels in turn     21:33          from 20:45, exit 0
========================================= ============== ==============================

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS partinico_phy: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
     (mutants by the chip bench alone: 26 of 30, 86.667 %; control 14 of 20, 70 %; the same survivors as above)
   SIGNOFF PASS partinico_phy: 31 passed; not applicable: frozen, rebuilt, faults
     (levels: pair_dsp's release verdict PASS; mutants 29 of 30 and 17 of 20; record 23 of 23)

.. list-table::
   :header-rows: 1

   * - Level
     - Figures
   * - ``pair_dsp``
     - setup +0.305 ns, hold +0.009 ns (fast); 20,426 counted cells; bench 14
       of 14 through the chip, gatesim 22 of 22; coverage 99.32% of lines and
       98.93% of branches; mutants 27 of 30 and 16 of 20 in control logic
       with the vector bench; IR drop 0.037%; clock slew 75 ps, port skew
       0.256 ns (func, slow); DRC 0
   * - ``partinico_phy``
     - setup +0.111 ns, hold +0.056 ns; 4,810 counted cells of its own; bench
       16 of 16, gatesim 24 of 24; coverage 99.10% of lines and 97.56% of
       branches; mutants 29 of 30 and 17 of 20; IR drop 0.196%; clock slew
       79 ps, port skew 0.344 ns (func, slow); DRC 0; the same goals and bench
       figures as above

The chip's timing ECO here: before it setup -1.569 ns (the forwarded clocks
in the flow's two-corner view) and hold -0.080 ns; after its repair +0.111
and +0.050 ns in the session; 14 cells new or sized, 33 nets touched, 11
wires removed. Project checks, all passed: loop latency 12 cycles, DFE loop 5
cycles, four-state reset, scan (ten chains shift intact), flat timing in four
sessions with no negative slack (setup +0.111 ns, hold +0.056 ns),
port-register skew 0.455 ns at slow (limit 0.5), idle power 4.3%, the pair
model cross-check, the floorplan checks (53.7% flat; ``pair_dsp`` 60.4% and
54.1%) and the hand-off views of both levels. The figures of the README come
from this clone; ``runs/signoff.csv`` is as it wrote it.

Report excerpts of the fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst items of each level's ``slack`` check under ``--record``, as the
reports give them:

.. code-block:: text

   pair_dsp       setup/func/slow_1p08V_125C  0.30505 ns   u_echo.u_filter.fetched_level[6]$_DFF_PN0_/Q to u_echo.u_filter.coefficient[160]$_DFF_PN0_/D
   pair_dsp       hold/func/fast_1p32V_m40C   0.011141 ns  coef_index[2] to coef_index_q[2]$_DFF_PN0_/D
   partinico_phy  setup/func/slow_1p08V_125C  0.11113 ns   u_sequencer.in_state[0]$_DFF_PN1_/Q to u_sequencer.pair_swapped$_DFFE_PN0P_/D
   partinico_phy  hold/shift/fast_1p32V_m40C  0.055522 ns  read_word[15]$_DFFE_PN0P_/Q to spi_miso_pad$_DFF_PN0_/D

The partition's recorded figure ``hold_slack_ns`` is 0.009491, below the
worst hold item's 0.011141 ns; which path the figure takes was not looked
into, and the README gives the figure. The partition's worst hold item
starts at an input port, which the chip drives from its own register, which
fits the flat check's higher hold slack (+0.056 ns); that was not traced
path by path.

Repeatability
~~~~~~~~~~~~~

The two builds of ``pair_dsp`` from the same files differ from the placement
stage on: the global placement databases are byte for byte equal, and the
DEFs of the detailed placement differ in the orientation of one flop
(``u_dfe.u_filter.term[7]``, FN in one and N in the other, same location).
The fresh clone's partition has the slacks of release 1.3's first clone
(+0.305 and +0.009 ns); the first build's (+0.132 and +0.008 ns) match no
earlier run. Whether the earlier runs differed the same way was not checked.
The cause inside the placement step was not
looked into. On the chip, a rerun of the timing ECO on the same database
repeated its choices exactly.

Not run
~~~~~~~

- Tests that would catch the surviving mutants listed above.
