Release 1.6
===========

Release 1.6 signs off the layout of 2e16e09 (run record After release 1.5)
with the bench of ab16bcb, under ``make signoff`` and the release bars. It
holds one change of the design since release 1.5: a master's equalizer
training adapts the FFE, the DFE and the echo only, and NEXT and the far echo
adapt from NEXT training on, in the requirements' training order (2e16e09).
The bench gained the ``train_master`` checks of that order, the bench run
``adaptation`` of ``pair_dsp``'s list and the extended master-phase sweep
(2f4d80e and the commits before it).

The layout
----------

Both levels were laid anew from 2e16e09 in an empty build folder, with four
threads a stage (``make gds pair_dsp-abstract``, about 40 minutes; run record
After release 1.5). From 2e16e09 to ab16bcb no file under ``rtl/``, ``flow/``,
``constraints/`` or ``signoff/`` other than ``signoff/pending`` changed; the
Makefile gained the sweep's targets and the bench changed. ``make signoff`` at
ab16bcb in that folder found every layout stage of both levels up to date
(the stages compare the content of their inputs) and reran sign-off, the
project's checks, the pictures and the hand-off views.

``make signoff``
----------------

``make signoff NUM_THREADS=4 SIGNOFF_PARALLEL=3`` at ab16bcb, 16:14 to 17:29
UTC, exit status 0:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS partinico_phy: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs compared the locked limits (``lock``, 2 of 2 items each). Figures of
the two runs and of the project's checks in the same make:

================ ======================================= =======================================
Item             ``pair_dsp``                            ``partinico_phy``
================ ======================================= =======================================
setup, hold      +0.299, +0.031 ns                       +0.152, +0.043 ns
bench            15 of 15 items                          16 of 16 items
gatesim          24 of 24 items                          24 of 24 items
coverage         lines 99.3%, branches 98.7%             lines 99.2%, branches 97.8%
mutants          26 of 30, 16 of 20 in control (with     28 of 30, 16 of 20 in control
                 the vector bench); by the chip bench
                 alone 26 of 30 (86.7%) and 14 of 20
                 (70.0%)
clock port skew  0.200 ns (func, slow)                   0.283 ns (func, slow)
IR drop          VDD 0.030%, VSS 0.028%                  VDD 0.199%, VSS 0.167%
counted cells    20,777                                  4,893
================ ======================================= =======================================

.. code-block:: text

   PASS loop latency 12 cycles, limit 16
   PASS decision feedback in 5 cycles over 5 register hops, one symbol is 5
   PASS all ten chains shift with the reset pin high and are held by it when low
   port_skew_ns 0.282 (u_pair_a, skew_slow)
   PASS skew across the partition boundary within 0.5 ns
   flat_setup_wns_ns 0.152
   flat_hold_wns_ns 0.043
   PASS flat timing of both levels, 4 sessions, no negative slack
   PASS idle standard-cell power 4.4% of the workload's, limit 15.0%
   PASS no output pad unknown after reset
   PASS hand-off views of pair_dsp in build/handoff/pair_dsp
   PASS hand-off views of partinico_phy in build/handoff/partinico_phy

Mutant survivors of the partition's draw by the chip bench alone: 3
(``ffe.sv:293``, the FFE bank gate held open), 8 (``reset_sync.sv:23``, the
datapath reset ending two cycles early in test mode), 13 (``clk_gate.sv:9``,
an inverted clock at a NEXT clock gate) and 24 (``pair_dsp.sv:190``, an
unreset symbol phase); in control logic 100 (``snapshot.sv:476``), 101
(``hist_correlator.sv:208``), 108 (``ffe.sv:188``) and 109
(``hist_correlator.sv:124``). The chip's draw leaves 5
(``hist_correlator.sv:166``), 6 (``sequencer.sv:535``) and, in control logic,
90 (``snapshot.sv:206``), 95 (``regfile.sv:170``), 101
(``timing_recovery.sv:63``) and 108 (``decision_stage.sv:42``). Survivors 3,
13 and 24 were judged from the code to change no output, without a proof; 8
changes a latency that the documents do not state.

``make release``
----------------

``make release NUM_THREADS=4`` in the same folder right after, 17:29 to 18:37
UTC, exit status 0. Each level ran ``signoff run --release`` in a folder of its
own, the partition first:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS partinico_phy: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars only the chip bench counts for ``pair_dsp``'s mutants:
26 of 30 (86.7%, bar 85%) and 14 of 20 in control logic (70%, bar 70%), with
the same survivors as above. The chip's draw gave 28 of 30 and 16 of 20, its
``levels`` check read the partition's release verdict as PASS, and both
``record`` checks compared the figures recorded by ``make signoff`` (16 and
23 items). Release 1.6 is the first release since 1.4 that meets the release
bars.

Not mended
----------

A master's wrong frames at some receive phases (run record Master receive
phase, The band of pulse L and The rate of training in the band) are not
mended in this release: ``make master-phase NOISE_SEEDS="1 2 3 4"`` fails 89
of 295 cases at 2e16e09, and the RTL of this release is that of 2e16e09. The
sweep is not in sign-off's bench list and was not run again at ab16bcb.
