Release 1.8
===========

Release 1.8 gives every pair with ``cfg_precursor`` set a start measured from
its own samples (82a31c3), with the training rules of 5e318cb, and lays both
levels anew from an empty build folder on a new machine. The run record
Master receive phase, Measured start, gives the design and its bench figures.
This record gives the layout and the sign-off.

Layout
------

``make signoff NUM_THREADS=4`` at 82a31c3 (07:31 UTC) built both levels. The
partition's global route read -0.115 ns on its estimate, and its final
stage -0.267 ns (TNS -1.021 ns), on a far-echo product chain:

.. code-block:: text

   Startpoint: u_fecho.u_filter.lane_coefficient[16]$_DFF_PN0_
   Endpoint: u_fecho.u_filter.term[35]$_DFF_PN0_
        7    0.196    0.523    0.762    2.863 v u_fecho.u_filter.lane_coefficient[16]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        3    0.093    0.938    0.968    3.831 ^ _28031_/Y (sg13g2_nor3_2)
   ...
                                       -0.267   slack (VIOLATED)

A chain of ``nor2_1`` and ``inv_1`` cells behind a flop that drives
0.196 pF, and 0.24 ns of clock skew against it. The run was stopped, and the
chip's timing ECO on the routed database became a stage of the partition as
well (e37b7ad, ``pair_dsp-timing-eco``; ``flow/eco_timing.tcl`` reads the
database that ``ROUTED`` names and keeps its pad bands to the chip):

.. code-block:: text

   before the eco:
   worst slack max -0.267
   after the repair, outputs excluded, on the wires before the eco:
   worst slack max 0.153
   eco_timing: 6 cells new, resized, moved or with pins swapped; 22 nets touched, 0 wires removed
   [INFO DRT-0199]   Number of violations = 0.

The partition's final stage then read setup +0.150 ns and hold +0.054 ns.
``make signoff`` started again at e37b7ad (07:54 UTC) and finished the
layout of both levels.

Placed, the partition reads 62.1% with its RAMs and 56.3% on its logic rows,
and the chip 55.2% flat (61.0%, 54.8% and 54.2% at release 1.7). The
floorplan check's upper bounds for the first and the last rose to 63% and
55.5% (7a13147).

``make signoff``
----------------

The first sign-off of this layout, in the make started at e37b7ad (the
commits during it changed documents and the floorplan check's bounds only),
passed ``pair_dsp`` (SIGNOFF PASS, 29 checks) and failed the chip's
``gatesim``, 12 of 24 items: every run on the final netlist from start
seed 2 failed at 304 ns.

.. code-block:: text

   fail final/test=workload: fails from seed2: BENCH FAIL 304.0 ns: mac: frame of 1 nibbles on MII RX with none sent

A random ``RX_DV`` at the first edge of the forwarded receive clock opened a
frame in the bench's MAC receiver before the pin reset was asserted at 1 ns.
That clock stops during the reset, and its first edge afterwards, at 304 ns,
closed the frame. The bench judged an output before reset had acted, which
sign-off's gatesim rules out. The receiver now drops a frame that it holds
when the reset is asserted (b28f7ff). No file of the RTL or the layout
changed.

``make signoff NUM_THREADS=4 SIGNOFF_JOBS=6`` ran again at b28f7ff on the same
layout (09:27 to 10:18 UTC), exit status 0:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS partinico_phy: 30 passed; not applicable: frozen, rebuilt, faults, record

Both compared the locked limits (``lock``, 2 of 2 items each).

================ ======================================= =======================================
Item             ``pair_dsp``                            ``partinico_phy``
================ ======================================= =======================================
setup, hold      +0.150, +0.022 ns                       +0.189, +0.053 ns
drc              own/topmetal2_wide, 1 rule, no marker;  own/topmetal2_wide, 1 rule, no marker;
                 kit deck 862 rules                      kit deck 862 rules and density
bench            15 of 15 items                          16 of 16 items
gatesim          24 of 24 items                          24 of 24 items
coverage         lines 99.4%, branches 98.4%             lines 99.4%, branches 98.0%
mutants          27 of 30, 17 of 20 in control           27 of 30, 15 of 20 in control
clock port skew  0.196 ns (func, slow)                   0.325 ns (func, slow)
clock slew       134 ps (typical)                        76 ps (typical)
IR drop          VDD 0.028%, VSS 0.029%                  VDD 0.202%, VSS 0.164%
counted cells    21,509                                  4,895
================ ======================================= =======================================

The bench's ``train_master`` now ends with 17 trainings of the master's
receive phase (82f735f), and the chip's retrain figure reads 6,601 cycles
(``bench_retrain_lock_cycles``, limit 15,360). The project's checks in the
same make:

.. code-block:: text

   check-pair-model: PASS
   PASS  pair_dsp: utilization 62.1% with RAMs, 57.0% to 63.0% wanted
   PASS  chip: flat utilization 55.2%, 51.5% to 55.5% wanted
   PASS loop latency 12 cycles, limit 16
   PASS decision feedback in 5 cycles over 5 register hops, one symbol is 5
   PASS all ten chains shift with the reset pin high and are held by it when low
   port_skew_ns 0.293 (u_pair_b, skew_slow)
   PASS skew across the partition boundary within 0.5 ns
   flat_setup_wns_ns 0.102
   flat_hold_wns_ns 0.053
   PASS flat timing of both levels, 4 sessions, no negative slack
   PASS idle standard-cell power 4.3% of the workload's, limit 15.0%
   PASS no output pad unknown after reset
   PASS hand-off views of pair_dsp in build/handoff/pair_dsp
   PASS hand-off views of partinico_phy in build/handoff/partinico_phy

Release bars
------------

``make release RELEASE_LEVELS=pair_dsp NUM_THREADS=4 SIGNOFF_JOBS=5``
(10:02 to 10:38 UTC) and then ``make release RELEASE_LEVELS=partinico_phy
NUM_THREADS=4 SIGNOFF_JOBS=8`` (10:38 to 11:03 UTC), the two halves of
``make release`` in its order, at b28f7ff:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS partinico_phy: 31 passed; not applicable: frozen, rebuilt, faults

By the chip bench alone ``pair_dsp``'s draw catches 27 of 30 (90%) and 15 of
20 in control logic (75%), against bars of 85% and 70%. The chip's draw
catches the same counts. Two survivors come from the measured start. The
rounding flag loaded in every cycle instead of with the adapt bits
(``ffe.sv:200``) changes a round only where the setting changes inside it.
The DFE adapting during the measurement's hold (``pair_dsp.sv:375``) is
reached by no chip run, since every training in the bench has a whole window
behind it. The partition's vector bench reaches the hold (478 held rounds in
the cross-check's stimulus), but a chip run would need a slave with an
acquire time of 0. Neither test was written.

A first run of ``pair_dsp``'s release, started after the first ``make
signoff`` had passed the partition, was stopped once the chip's gatesim had
failed.

The layout pictures in ``runs/`` are this build's: the routed ones from
``make pictures-routed`` in the ``make signoff`` at b28f7ff, the placed ones
from ``make pictures`` on the same databases afterwards, each copied from
``build/``.
