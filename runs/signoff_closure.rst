Sign-off at closure
===================

The repository at 03868cd was cloned into a fresh folder beside the project,
with an empty build folder on a machine whose build cache was empty, and
``make signoff`` ran there at its defaults (four flow threads, four sign-off
jobs). This record gives what ran, what was stopped or started again by hand,
the verdicts, and the figures of each class of the closure work against the
RTL freeze and the release.

What ran
--------

- Both levels went from synthesis to GDS in the clean folder in about 75
  minutes, with the partition's abstract, the floorplan check and the
  pictures of both routed levels.
- The late change's layout then started on the chip's final database. Its
  global route was read with the flow's own ``sta`` beside the run: the
  sysclk setup of the change stood at -1.23 ns, for the reason given in the
  run record Late change on the chip's layout (the skip compare on spares of
  the register file's group, 540 um away). Its detailed route stood at 1,016
  violations after three passes, so it was stopped, and ``make signoff`` went
  on to the sign-off of the partition and then the chip.
- Stopping the change's layout left the change's sign-off without a database.
  That run was stopped too, and the change's sign-off was started by hand
  later in the same folder, after its layout was rebuilt there (below).
- The change's layout code was corrected in a working folder on copies of
  this run's databases (commit b060446 and later, run record Late change on
  the chip's layout) and pulled into the clean folder. Those commits change
  ``flow/eco.py`` and the Makefile only; no stage of the frozen levels reads
  either, so nothing of the frozen levels was rebuilt; ``make gds`` at
  e4b9803 found every stage of both levels up to date. The layout of
  b060446 was built in the clean folder to its GDS but judged only by a
  preview in the working folder (setup -0.366 ns); ``make eco`` then rebuilt
  the change's layout at e4b9803 in the clean folder, from its placement to
  its GDS, and that is the layout signed off here.
- The change's first sign-off there (``--record``) passed 30 checks and
  failed one: the ``rtl`` check stopped at 14 s on a missing file of the
  change's patched sources (FileNotFoundError on
  ``build/eco/src/rtl/next_canceller.sv``). ``make -k checks-eco handoff``
  had been started beside it, and ``make eco-rtl``, which every make of the
  change's targets runs, empties and copies that source folder again. The
  sign-off was run again in full with nothing beside it that remakes those
  sources, and ``make release`` on the change ran beside that second run.
- ``make signoff``'s last step, the project's checks and the hand-off views
  three at a time, stopped after the change's hand-off failed for want of its
  database: make ran without ``-k``, so ``make checks`` did not start. It was
  started by hand in the same folder (``make -k checks``), and the Makefile
  now runs both of its make steps with ``-k``.
- ``make release`` ran on ``pair_dsp`` and the chip as soon as their
  records existed, and on the change after its first record run had written
  the change's figures, beside the second.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``pair_dsp``
     - ``make signoff`` (``--record``)
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - ``partinico_phy``
     - ``make signoff`` (``--record``)
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults,
       record
   * - late change
     - by hand in the same folder (``--record``)
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, faults, record
       (its first run: 30 passed, rtl failed on the missing source file
       described above)
   * - ``pair_dsp``
     - release bars
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - ``partinico_phy``
     - release bars
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults
   * - late change
     - release bars
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults

Figures by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - RTL freeze (83cdb1a)
     - Release (fa0026f)
     - Closure (03868cd)
   * - Chip clock tree against the partitions: port-register skew at slow
     - 1.854 ns
     - 0.426 ns
     - 0.398 ns
   * - Chip setup, func and shift
     - -1.936 ns (125 endpoints)
     - -0.916 ns (17)
     - +0.043 ns
   * - Chip hold, func and shift
     - -0.318 ns
     - -0.070 ns (shift only)
     - +0.041 ns
   * - Resets: recovery from ``rst_n_i``
     - -2.842 ns
     - met
     - met
   * - Shift-mode clocks
     - 510 ps SPI clock slew at typical
     - met
     - met; chip clock slew 68 ps, port skew 0.290 ns
   * - Electrical
     - 10 slew and 2 capacitance pins
     - met
     - met
   * - ``pair_dsp`` setup, hold
     - -0.265, +0.021 ns
     - +0.256, +0.023 ns
     - +0.256, +0.023 ns
   * - Mutants, chip and ``pair_dsp`` draws
     - 29/30 and 16/20, 22/30 and 14/20
     - 29/30 and 17/20, 27/30 and 16/20
     - 29/30 and 17/20, 27/30 and 16/20
   * - Flat timing, setup and hold
     - -2.842, -0.589 ns
     - -0.916, -0.070 ns
     - +0.043, +0.041 ns
   * - Chip wire length
     - 
     - 927,741 um
     - 686,890 um

Spare cells (class 7) and the documents and lock (class 8) were closed before
the release (run records Spare cells for the late change and Sign-off at
release). The chip's setup and hold closed with its logic out of the west
channel (run record Chip logic out of the west channel); the clean run gave
the same figures as the working builds of that record.

Project checks
--------------

``make -k checks`` ran in the clean folder on the final netlists of both
levels, after the two sign-offs, and every check passed (58 PASS lines, no
FAIL):

- loop latency: 12 cycles from the ADC capture register to the steer
  register on the synthesized and final netlists, limit 16;
- DFE loop: 5 cycles over 5 register hops, one symbol being 5;
- four-state reset: every output pad known in every cycle after reset;
- scan shift: all ten chains shift 0011 intact and are held at 0 by the reset
  pin;
- flat timing: both levels joined with their SPEF in four sessions, setup
  +0.043 ns and hold +0.041 ns, no negative slack;
- port-register skew: 0.398 ns at slow across ``u_pair_b``, limit 0.5 ns;
- idle power: 4.3% of the workload's standard-cell power (4.903 of
  114.975 mW, typical corner), limit 15%.

``make check-pair-model`` (``pair_dsp`` against the reference model, symbol
by symbol) passed in ``make signoff``'s last step, and the hand-off views of
``pair_dsp`` and the chip were built and checked there.

The late change
---------------

The change's layout at e4b9803 (run record Late change on the chip's layout):
24 spare cells used and 506 cells added (380 new cells and 126 buffers), 114
frozen cells sized up in place, no frozen cell moved or removed, 1,275 nets
routed again. The detailed route was clean after five passes, and two antenna
rounds (4 nets, then 1) left no antenna violation. Sign-off's figures for the
change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip (03868cd)
     - Late change (e4b9803)
   * - Setup, hold at sign-off (ns)
     - +0.043, +0.041
     - +0.109, +0.019
   * - Standard-cell area (um2)
     - 132,578
     - 140,309
   * - Wire length (um)
     - 686,890
     - 797,307
   * - Port skew of the clocks (ns), clock slew (ps)
     - 0.290, 68
     - 0.323, 102
   * - Power on the workload (mW)
     - 61.61
     - 61.76
   * - IR drop
     - 0.197%
     - 0.197%
   * - Impulse-noise run: cycles with lock held
     - loses lock 20,829 cycles after the first burst (run record Late change bench record)
     - 50,000 of 50,000
   * - Mutants of the change's draw, coverage
     - 
     - 29/30 and 17/20, 98.6% and 96.8%

The project's checks ran on the change's netlist (``make -k checks-eco`` in
the clean folder). Loop latency (12 cycles), the DFE loop (5 cycles), the
four-state reset check, the scan shift through all ten chains, flat timing
(setup +0.109 ns, hold +0.019 ns) and the port-register skew (0.493 ns at
slow, limit 0.5 ns, from the freeze register on a spare flop of pair A's
group to that pair's ``hist_capture`` port register)
passed. The idle power check timed out there: its Verilator build of the
change's netlist ran past the check's 1,800 s limit while both of the change's
sign-off runs and a CI trial shared the machine. It was run again in the same
folder, beside the change's two later sign-off runs, with a limit of 3,600 s
(``CHECK_TIMEOUT=3600``) and passed: 4.6%
of the workload's standard-cell power (5.267 of 115.464 mW, typical corner),
limit 15%. The hand-off views of all three levels (``make handoff``) were
built and checked there.

The change's routed layout at e4b9803, drawn by ``make picture-eco`` without
its fill cells, like the chip's picture (the spare groups in green; the
change's new cells are drawn like any other cell):

.. image:: partinico_phy_eco_routed.png
   :width: 500

Report excerpts
---------------

The last lines of the three recorded runs in the clean folder:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS partinico_phy: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS partinico_phy-eco: 31 passed; not applicable: rebuilt, faults, record

The change's first recorded run, which failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 14 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))
   SIGNOFF FAIL partinico_phy-eco (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, faults, record

The change's worst endpoints in its second recorded run (sign-off's
``sta.tsv``, slack in ns, endpoint, start point):

.. code-block:: text

   func/slow  setup  0.109046  u_timing_recovery.phase_sum[17]$_DFFE_PN0P_/D  slicer_scale[5]$_DFFE_PN0P_/Q
   func/slow  hold   0.044744  u_pcs_rx.noise_1[0]$_DFFE_PN0P_/D              dec_a[1]$_DFFE_PN0P_/Q
   func/fast  hold   0.019365  u_pcs_rx.history_a_1[0]$_DFFE_PN0P_/D          dec_a[0]$_DFFE_PN0P_/Q
   shift/fast hold   0.019361  u_pcs_rx.history_a_1[0]$_DFFE_PN0P_/D          dec_a[0]$_DFFE_PN0P_/Q
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          20 of 20 items passed
