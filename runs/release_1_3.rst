Release 1.3
===========

Release 1.3 lays both levels anew from sources that hold the late change, the
skip flag and the lock gate as ordinary RTL, with five design faults mended,
the timing loop's filter updated every symbol and every functional flop in a
scan chain. Two fresh clones ran ``make signoff`` at four threads a stage and
four make jobs, each with an empty build folder. The first (15fff76) found
the chip's slack and two project checks failing; the second (8ca226d, with
d9ecef3 pulled in before its checks began) carries the fixes and makes the
release. ``make release`` followed in the second clone's folder.

First clone: 15fff76
--------------------

Started 05:29 UTC. ``pair_dsp`` was at GDS after 29 minutes and the chip's
final database was written after 57. ``make signoff`` exited with 1:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL partinico_phy (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   fail setup/func/slow_1p08V_125C: -0.086716 ns (at least 0), u_sequencer.in_state[1]$_DFF_PN0_/Q to u_sequencer.pair_swapped$_DFFE_PN0P_/D; 1 of 2226 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.13213 ns (at least 0), spi_mosi_i to spi_address[0]$_DFFE_PN0P_/D; 2 of 2221 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.14454 ns (at least 0), spi_mosi_i to spi_address[0]$_DFFE_PN0P_/D; 2 of 2221 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.12693 ns (at least 0), spi_mosi_i to spi_address[0]$_DFFE_PN0P_/D; 2 of 2221 endpoints miss

The project's flat timing showed the same three misses. Two more project
checks failed:

- ``make check-floorplan``: "forwarded clocks from their own registers
  (conv_clk_o None, ...)". The three forwarded clock registers now reset high
  (fault 4 below), and the kit builds such a register from a reset-low flop
  with an inverter at its output, which the check did not follow.
- ``make check-idle-power``: "verilator timed out after 3600 s". The bench
  has grown by the folded changes' and the mends' runs, and its initial blocks
  make one C++ file of 27 MB, which gcc at -Os had not compiled after an hour.
  The build's make and compiler stayed running after the check's time-out
  until they were stopped by hand.

Causes read from the reports and the stage logs:

- Setup into ``pair_swapped`` (the followed pair's flag, fault 2): the route
  repair stage repaired it to +0.027 ns and then routes the chip afresh, which
  left it at -0.087 ns. A NAND4 of least drive drives 72 fF to the flag.
- Hold from ``spi_mosi_i`` in shift: the shift hold repair after the tree
  reached +0.130 ns, and the design repair that follows it in the same stage
  buffered the long pad nets, which put the path back at -0.125 ns at the tree
  and -0.127 ns at sign-off.

Fixes (commits 8639287 to d9ecef3)
----------------------------------

- ``flow/hold_shift_chip.tcl`` repairs shift hold once more after its design
  repair. On the same placement the tree stage then reads +0.108 ns.
- ``flow/repair_route.tcl`` repairs setup to a margin of 0.15 ns instead of
  0.02. On a dev build from the first clone's database, the fresh route after
  it still left ``pair_swapped`` at -0.057 ns and a hold path into the PCS
  transmitter (``mii_tx_er`` to ``u_pcs_tx.error_1``) at -0.080 ns.
- New stage ``chip-timing-eco`` (``flow/eco_timing.tcl``): on the routed
  chip's own extraction it sizes and swaps pins for setup and adds hold
  buffers, legalizes only those cells and routes only their nets again beside
  every other wire. The extraction runs in a session of its own
  (``flow/extract_routed.tcl``), because a detailed route after extraction in
  the same session stopped on wires that extraction had left (DRT-1010). On
  the dev build: 3 pin swaps and 4 hold buffers, 11 cells and 30 nets touched,
  the detailed route ended with no violation and no antenna violation; sign-off
  ``--only parasitics,slack`` 36 of 36 (setup +0.064 ns, hold +0.057 ns), flat
  timing of both levels in four sessions with no negative slack, port-register
  skew within 0.5 ns.
- ``scripts/check_floorplan.py`` follows inverters as well as buffers from a
  forwarded clock pad to its register; each pad still needs a register of its
  own. On the dev build it names ``conv_clk_pad$_DFF_PN1_``,
  ``mii_tx_clk_pad$_DFF_PN1_`` and ``mii_rx_clk_pad$_DFF_PN1_``.
- ``scripts/idle_power.py`` splits the bench's functions, moves every C++ file
  over 4 MB to Verilator's slow classes, which compile without optimization,
  and builds on four jobs. On the dev build the bench built in about two
  minutes and the check passed at 4.3%.

Second clone: 8ca226d with d9ecef3
----------------------------------

A fresh clone of 8ca226d with an empty build folder ran ``make signoff``.
d9ecef3, which changes ``scripts/idle_power.py`` alone, was pulled into it at
08:09, before any project check had started. Nothing else was changed or
started by hand in that folder, except ``make release`` for each level and,
after the run, ``make integration-tables`` and ``make pictures``.

========================= ============== ================================
Step                      Finished (UTC) After the start
========================= ============== ================================
start                     07:54
``pair_dsp`` GDS          08:18          24 min
chip GDS                  09:00          1 h 6 min
``pair_dsp`` sign-off     09:03          1 h 9 min
chip sign-off             09:41          1 h 47 min
``make signoff`` ends     09:41          1 h 47 min, exit 0
``make release`` pair_dsp 09:47          started 09:06, 40 min, exit 2
``make release`` chip     10:26          started 09:45, 41 min, exit 2
========================= ============== ================================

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
     - setup +0.280 ns, hold +0.005 ns (fast); 20,426 counted cells; bench 14
       of 14 through the chip, gatesim 22 of 22; coverage 99.32% of lines and
       98.93% of branches; mutants 27 of 30 and 15 of 20 in control logic
       with the vector bench; IR drop 0.037%; clock slew 72 ps; DRC 0
   * - ``partinico_phy``
     - setup +0.068 ns, hold +0.073 ns; 4,810 counted cells of its own,
       45,662 over both levels; 966 flops; bench 16 of 16, gatesim 24 of 24;
       coverage 99.10% of lines and 97.56% of branches; mutants 29 of 30 and
       17 of 20; IR drop 0.196%; clock slew 71 ps, port skew 0.241 ns (func,
       slow); DRC 0; goals ``symbol_cycles`` 5, ``mii_mbps`` 100,
       ``retrain_lock_cycles`` 2,682 (at most 15,360); ``FIGURE
       lock_held_cycles 50000``, ``loop_step_cycles 12``, ``steer_swing
       1307``, ``skip_flag_reads 315``

The chip's timing ECO on this clone: before it, setup -1.533 ns (the flow's
multi-corner view of the forwarded clocks, which sign-off times one corner at
a time) and hold +0.020 ns; 1 cell sized and 1 pin swap for setup, 5 hold
buffers; 12 cells and 33 nets touched; the detailed route ended with no
violation, one antenna round mended two nets. It did not make the same
choices as on the dev build, and the chip's slacks differ from the dev
build's (+0.064 and +0.057 ns); the ``pair_dsp`` slacks differ from the first
clone's (+0.305 and +0.009 ns) although its sources and flow are the same.
Why the flow did not repeat exactly was not looked into.

Release bars (``make release``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 2404 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
           fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
   SIGNOFF FAIL pair_dsp (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail pair_dsp: build/signoff/pair_dsp.release/report.json says FAIL
   SIGNOFF FAIL partinico_phy (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The chip's own checks all pass under the release bars (mutants 29 of 30 and
17 of 20, record 23 of 23); it fails only because it reads the partition's
release verdict.

At the release bars only the design's own bench counts, which for
``pair_dsp`` is the chip bench; the partition's vector bench
(``tb/tb_pair.sv``) caught mutants 9, 20, 97 and 112 of the draw under
``--record``. The chip bench leaves these alive:

.. code-block:: text

   all      8  rtl/reset_sync.sv:23: u_reset_sync.test_mode stuck at 1 (u_dfe.u_filter.rst_n)
   all      9  rtl/next_canceller.sv:42: u_next.history[18] stuck at 1
   all     12  rtl/clk_gate.sv:9: clock inverted at the CLK pin of u_next.u_filter.g_bank[1].g_used.u_gate.u_cell
   all     20  rtl/pam5_filter.sv:175: 'fetched_level[lane][0] | fetched_level[lane][3]' stuck at 0 (u_next lane 0 step)
   all     22  rtl/pair_dsp.sv:186: phase is never reset
   control 97  rtl/hist_correlator.sv:152: u_hist.done is never reset
   control 98  rtl/ffe.sv:201: the load condition of 'restart <= moved' stuck at 1
   control 101 rtl/snapshot.sv:476: u_snapshot.snap_ack stuck at 1
   control 102 rtl/hist_correlator.sv:208: u_echo.seed_shift stuck at 1
   control 109 rtl/ffe.sv:179: the load condition of 'floor <= level[11:2]' stuck at 1
   control 110 rtl/hist_correlator.sv:124: u_hist.ram_reading stuck at 1
   control 112 rtl/slicer.sv:181: the load condition of the slicer's error stuck at 1

Mutants 98 and 109 sit in the FFE's main-tap rule of this release. Read from
the code and not run: with 98 the restart flag follows the check in every
slot of the round instead of being taken once at slot 0, and tap 0 is written
last, so a restart caused by a later tap as large as tap 0 (with tap 0 above
the floor) stops once that tap is cleared and leaves taps 0 to 3 as they
were. The retrain run's moved taps put tap 0 below the floor, which keeps the
flag up to the end of the round, and its checks after the relink cannot tell
the two apart. A test that loads such taps and reads every FFE tap right after
the restart would; it was not written in this release. Mutant 109 reloads the
floor from the level register in every slot, which differs only within the
symbol of a write of that register. The chip's own draw leaves the four
survivors of earlier releases (``decision_stage.sv:33``,
``snapshot.sv:206``, the register file's toggle compare at
``regfile.sv:170`` and ``timing_recovery.sv:63``).

Project checks
~~~~~~~~~~~~~~

In the same run, on the final netlists of both levels (and on the
synthesized ones where the check has both): loop latency 12 cycles (limit
16), DFE loop 5 cycles over 5 register hops, no output pad unknown after
reset, every functional flop in a chain (3,293 in each partition, 966 in the
chip) with all ten chains shifting 0011 intact and held by the reset pin,
flat timing of both levels in four sessions with no negative slack (setup
+0.068 ns, hold +0.072 ns), port-register skew within 0.5 ns (0.401 ns at
slow), idle power 4.3% of the workload's (limit 15%), the pair model
cross-check (13,261 symbols), the floorplan checks (chip 53.7% flat,
``pair_dsp`` 60.4% with RAMs and 54.1% logic; the forwarded clocks each from
their own register) and the hand-off views of both levels. All passed.

``make check-cases`` ran on the dev build at 9a478f4 (09:11 to 09:28): each
of the project's checks failed on its bad input and named the fault, the two
bench cases, the spare flop in use, the loop with extra stages and with the
block-sum filter (87 cycles), the DFE stage, the open reset, the scan reset
from a flop and the flop outside the chains, the unlinked partition, the late
port register, the open clock gates (33.0% idle power) and the missing
hand-off views.

Faults and their tests
~~~~~~~~~~~~~~~~~~~~~~

Lines from the chip bench as the chip's sign-off ran it. The figures before
each mend come from the same tests on the sources before it, run while the
mends were made; those runs' logs did not survive the machine's stop.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and lines after the mend
     - Before the mend
   * - 1. coefficient read at the correlation start
     - ``spi``: "COEF_DATA fetched at P + 2525 to P + 2575 against the
       correlation start: ttttttttttttttttttttttrrrrrrrrrrrrrrrrrrrrrrrrrrrrr
       (t tap, r refused, x wrong)"; every ``ID`` read of the next 20 us
       0x5031
     - three wrong reads at P + 2,547 to 2,549 (0x0000 with bit 10 clear) and
       an ``ID`` read returning 0x0100
   * - 2. fractional pair skew
     - ``train_slave``: "pair B 33 ns late: link-up 5369 symbols after the
       start, loop on pair A", "link lost, STATUS 00004000", "link-up 13935
       symbols after the start, loop on pair B", "MSE_A 31 MSE_B 32"; "pair B
       6 ns late: link-up 12547 symbols after the start, loop on pair A"
     - no link within the run's bound in either case
   * - 3. shorter burst interval
     - ``idle_wake``: "first burst 2 symbols after BURST 0x0801 was written"
     - no burst within 400 symbols
   * - 4. forwarded clocks after a pin reset
     - every run passes the monitor's pulse-width rule; ``lock_resets`` adds
       ten pin resets of 3 to 12 cycles
     - every run fails with "conv_clk_o high for 8.0 ns"
   * - 5. FFE main tap off tap 0
     - ``retrain``: "main tap moved: sampling point 0.09 ns from the lock
       point 3000 symbols after the relink", main tap at tap 0 on both pairs
     - taps stayed moved; sampling point 2.24 ns off
   * - loop bound
     - ``lock_resets``: "loop latency, step 0: steer pad follows 12 cycles
       after the capture" for all eight steps; ``FIGURE loop_step_cycles 12``
     - 52 cycles on the block-sum filter

In the case of pair B 33 ns late the slave first linked on pair A, lost the
link after about 2,000 symbols, swapped to pair B and linked again. Each
fractional skew ran at one seed, on the bench's pulse; the windows of the
21 ns linear pulse were not run.

Not run
~~~~~~~

- The release bars of ``pair_dsp`` with a bench that kills the surviving
  mutants (see above).
- A slave at a skew at which neither pair trains, which now alternates the
  followed pair on each return to idle.
- The sub-case of the loop's older error: the phase error of a symbol also
  takes the previous symbol's error, whose sample reaches the steer register
  17 cycles after its capture. The loop check and the bench count from the
  newest sample (specification, Pipeline and loop latency).
