Lock gate on the skip flag's layout
===================================

The lock gate (specification, Lock gate) is laid onto a copy of the skip
flag's final database by ``make lock-gate`` (``flow/lock_gate.py``, then the
skip flag's route script, the chip's final stage and its GDS steps). Only
spare cells change their connections: no cell is added, removed, moved or
resized, filler and base fill included. We ran the stage at four threads on a
copy of the release 1.1 run's build folder (693ea9c, run record Release 1.1),
with the working tree of this record, and judged it with ``signoff run
--only`` in a folder of its own.

How the stage finds the gate's place
------------------------------------

``flow/spare_change.py`` holds the skip flag's machinery in a general form:
every net of the database is simulated on 8,192 random states of the
registers, ports and partition pins, and a wanted function is matched to the
nets that carry it and read no other source. ``flow/skip_flag.py`` stays as
released, so that release 1.1 rebuilds from the same files.

* The late change built the rule's last terms once for each of the 19 bits of
  the block sum, so 19 nets carry "no skip", and the flag's tap of one of them
  is a 20th. A single gate on one net, as the RTL has it, would leave 18 bits
  of the block sum ungated.
* Each copy ends in a select on the kept result and a select on ``SKIP``
  bit 11 (a MUX2 whose other input is tied), and either select held low
  makes the copy read "no skip". The stage walks back from each copy to the
  pins that read those two registers' nets, 19 of each, and refuses any cell
  between a select pin and a copy that also feeds other logic.
* Before it edits, the stage evaluates each copy with both selects held low
  while unlocked and checks that it gives ``not (locked and skip)``, on the
  same states.
* The selects reach the copies through six ``buf_8`` of the late change. Each
  keeps its place: its input moves to the gate, and its other loads move to
  an ungated buffer of the same register (the ``SKIP`` register's hold mux
  and the threshold's inverter) or, for the kept result, to its register.

In the first try the threshold's two other loads went back onto its register,
a ``sdfrbpq_1``, whose output then drove 0.216 pF with a slew of 1.36 ns. They
now go to the one ungated ``buf_8`` of that register.

Gate and wires
--------------

The timing recovery's spare group holds only XOR2 and BUF after the skip
flag, so both AND terms are formed in the register file's group, the nearest
that holds NAND2 and NOR2, beside the lock register. The stage's report
(``build/partinico_phy_lock_gate/lock_gate.rpt``):

.. code-block:: text

   rule copies: 20, select pins: kept result 19, threshold bit 11 19
   kept_unlocked_low: spare_regfile_nand2_3 at 1820.2 1253.1 um
   kept_gated: spare_regfile_inv_0 at 1858.3 1256.8 um
   unlocked: spare_regfile_inv_3 at 1860.7 1256.8 um
   threshold_gated: spare_regfile_nor2_3 at 1869.1 1298.4 um
   kept: gated select lock_gate_kept_drive, 478 um half-perimeter, 321 um from the gate to its farthest load
   threshold: gated select lock_gate_threshold_drive, 727 um half-perimeter, 720 um from the gate to its farthest load
   left in regfile: buf 1, inv 2, sdfrbpq 8, xor2 4
   left in timing: buf 2, xor2 4
   6 spare cells used, 18 nets touched

==================== =========================== ============================================
Term                 Cells                       Inputs
==================== =========================== ============================================
kept result gated    NAND2, INV, BUF (drive)     the kept result's register, ``timing_locked``
threshold gated      INV, NOR2, BUF (drive)      ``SKIP`` bit 11 from a threshold buffer, the
                                                 lock through the INV
==================== =========================== ============================================

Each term's ``buf_1`` drives the long wire back to its select buffers, about
320 um to those of the kept result and 720 um to those of the threshold in the
timing recovery. The NOR2's threshold input also crosses about 700 um from a
threshold buffer there. Paths through the wires, from a session on the
routed database with the slow SPEF:

.. code-block:: text

   through lock_gate_kept_drive:      error_over_last -> flag register          2.516
                                      timing_locked -> phase_sum[2]             2.484
   through lock_gate_threshold_drive: spare_timing_sdfrbpq_2 -> flag register   1.984
                                      timing_locked -> phase_sum[12]            2.923
   spare_regfile_buf_3/X: 0.199 pF, slew 1.258 ns (limits 0.3 pF, 2.507 ns)

The detailed route is clean after its passes on Metal3 and Metal4, and
``check_antennas`` finds no violation.

Sign-off
--------

``signoff run signoff/partinico_phy_lock_gate.toml --only
lock,logic,layout,decks,timing,levels`` on this layout gave 25 of 25 checks
passed (SIGNOFF PARTIAL, since the function groups, the goal and the record
were left for the bench patch): equiv, rtl, structure, crossings and frozen
(ports, pins, pin order, outline, placement and ``base_layers`` unchanged
from the skip flag's database), DRC, LVS, antenna, routing, grid, IR, power,
slack, clocks and electrical.

=============================== ============ ============
Figure                          skip flag    lock gate
=============================== ============ ============
setup, func, slow (ns)          +0.071       +0.046
hold, worst (ns)                +0.031       +0.031
IR drop                         not read     0.197%
power (mW)                      not read     61.76
DRC violations                  0            0
=============================== ============ ============

The worst setup path is the frozen read path into ``read_word[5]``, 0.025 ns
slower than on the skip flag's layout.
The cells on it are unchanged, and its net ``_5118_`` reads 0.148 pF against
0.142 pF there, which we take for coupling to the rerouted wires. We did not
move the new wires away from it.

The project's checks passed on the gate's final netlist (``make
checks-lock-gate``, same build): loop latency 12 cycles, DFE loop 5 cycles,
four-state reset, scan shift through all ten chains, flat timing in four
sessions with no negative slack, port-register skew within 0.5 ns and idle
power at 4.5% of the workload's. ``make handoff-lock-gate`` wrote and checked
the gate's views, and ``make lock-gate-cases`` shows the stage refusing when
every NOR2 spare is in use (``FAIL lock_gate: no nor2 spare left for
threshold_gated``).

Bench
-----

The bench patch (``eco/lock_gate/03-bench.patch``, as committed in 854eb7a)
was written from the specification and run on RTL in scratch Verilator builds
of the gate's sources and of release 1.1's with the same bench patch.

The retrain run trains the slave, writes ``SKIP`` to 0x080 once the link is
locked and leaves it there through four retrains. Before each pull-in both
pairs' far-end pulses move 6 ns earlier, so the loop starts about 7.4 ns into
the pre-cursor edge with errors of about 350 rms (a step of 5 ns was not
enough: release 1.1 still locked in time on the snapshot route). Each count
runs from the start that the Retrain bound table gives to the first
``STATUS`` read with bit 5 set, so it can be up to about 420 cycles long but
never short. ``STATUS`` bit 5 must read 0 at the entry to acquire, and bit 13
must stay clear until the lock rises.

============================= ===================== =========================================
Route                         Lock gate (cycles)    Release 1.1 sources
============================= ===================== =========================================
``CTRL`` bit 2                2,582                 flag set before the lock, no lock in 30,720
return to idle                2,475                 flag set, no lock in 30,720
``CTRL`` bit 1                2,682                 flag set, lock at 23,100
datapath reset                2,682                 flag set, no lock in 30,720
============================= ===================== =========================================

The gate's run prints ``FIGURE retrain_lock_cycles 2682`` against the bound of
15,360. On release 1.1 the run stops at its watchdog during the recovery and
prints no figure.

The impulse-noise run holds the lock for 50,000 of 50,000 cycles and judges
bit 13 on 315 ``STATUS`` reads (269 with the release 1.1 bench). Its skip
cases now run with the lock set, a new case with the lock clear expects no
drop, and the SF-7 case (the kept result over the threshold after a return to
idle from manual mode) now expects no drop in acquire, with bit 5 reading 0
there. The sign-off's design check allows 12 bench runs, so ``resets`` and
``pcs_lock`` run in turn inside a new run, ``lock_resets``, beside the cases
for LC-2, LC-3 with SF-6 and LC-4 (design review). Both old runs keep their
names in the bench, and release 1.1's run list is unchanged.

``signoff run --only design,bench`` on the gate's sources gave design PASS and
bench PASS with ``bench_retrain_lock_cycles`` 2682.

Mutants
-------

``make lock-gate-mutants`` builds each mutant of the gate's RTL line in
``tests/cases/lock_gate_mutants/`` and judges every one of the retrain,
impulse and ``lock_resets`` runs. All eight are caught:

=============================== =====================================
Mutant                          Caught by
=============================== =====================================
``gate_removed``                retrain, impulse
``gate_on_kept_result_only``    retrain, impulse
``gate_on_compare_only``        retrain, impulse
``gate_from_loop_enable``       retrain, impulse
``gate_on_flag_only``           retrain, impulse
``gate_on_loop_only``           retrain (flag checks only), impulse
``gate_inverted``               retrain, impulse, ``lock_resets``
``gate_from_lock_compare``      retrain, impulse (lock lost in the bursts)
=============================== =====================================

``signoff run --only lock,design,bench,coverage,mutants,gatesim,goals`` on a
copy of the gate's sources with the committed patches (854eb7a) gave bench 16
of 16, coverage 99.1% of lines and 97.3% of branches, gatesim 24 of 24 and
mutants 29 of 30 and 17 of 20 in control logic. The draw's survivors are
those of release 1.1 (``decision_stage`` ``dec_valid``, the snapshot's slot
match, the register file's toggle compare and ``sample_edge`` in the timing
recovery). The goal ``bench_retrain_lock_cycles`` (2682 against at most
15,360) passed, and the goals check failed only on ``die_area_um2``, a layout
figure that this subset did not measure.
