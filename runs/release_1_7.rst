Release 1.7
===========

Release 1.7 mends one layout fault of the chip: its two core rings, 8 um wide
on TopMetal2, lay 4 um apart along the whole south and north sides, where the
kit's recommended rule TM2.bR asks 5 um beside a TopMetal2 line wider than
5 um over a parallel run of more than 50 um. Sign-off's drc check passed the
layouts of release 1.6 and before with this in them. No file of the RTL, the
bench or the constraints changed.

The fault and why sign-off passed it
------------------------------------

``flow/pdn_chip.tcl`` drew the rings with ``-spacings 4.0``. On the chip the
gap ran from y = 363.78 to 367.78 um on the south side and from 1881.32 to
1885.32 um on the north side, each about 1,545 um long, with its centre at
x = 1125.12 um.

Sign-off runs the kit's KLayout deck with its recommended rules
(``no_recommended=false`` in the commands that sign-off wrote under
``build/signoff/*/drc``). The kit's TM2.bR takes the wide parts of TopMetal2
by an opening and measures TopMetal2 against them with KLayout's default
shielding, under which the wide line's own edge, which lies on its TopMetal2
edge, hides a pair where both lines are wide. The kit's deck was run here by
its own ``run_drc.py --table=topmetal2`` (recommended rules enabled, as its log
says) on two layouts:

* the line-pair case below: it flags only the 8 um line beside the 2 um line
  at 4.99 um, not the two 8 um lines 4 um apart;
* the chip of this release with its outer rings moved back 1 um toward the
  core (case ``ring_spacing_4um``): no TM2.bR marker. It reports TM2.a
  slivers instead, where the case's move leaves short pieces of other
  TopMetal2 shapes behind; those are the case's own.

So the sign-off command's deck cannot show the rings' fault. It is the kit's
rule as written, run as sign-off runs it, and no ``tool:`` row was added: the
project's own deck below stands in, and sign-off runs it.

The project's own deck
----------------------

``signoff/decks/topmetal2_wide.drc`` checks TM2.bR transparently: the wide
parts of TopMetal2 outside IND areas (an opening by 2.5 um) against all
TopMetal2, 5 um, parallel run over 50 um, each place reported once. Both
levels' sign-off configurations run it (``decks.own``), so each level's
``drc`` check holds the item ``own/topmetal2_wide`` and an item for each rule
with markers.

It is seen to fail on two bad inputs (``make check-deck-cases`` and
``make check-deck-ring-case``; both are in ``make check-cases``, and the first
is in ``make ci``):

.. code-block:: text

   PASS topmetal2_wide_lines: FAIL TM2.bR: 2 markers
   PASS topmetal2_wide_lines: the log names 'marker TM2.bR at (50.00, 10.00)'
   PASS topmetal2_wide_lines: the log names 'marker TM2.bR at (230.00, 10.50)'
   PASS ring_spacing_4um: FAIL TM2.bR: 2 markers
   PASS ring_spacing_4um: the log names 'marker TM2.bR at (1125.12, 365.78)'
   PASS ring_spacing_4um: the log names 'marker TM2.bR at (1125.12, 1883.32)'

The line-pair case (``tests/cases/topmetal2_wide_lines.py``) holds six pairs:
two that break the rule (two 8 um lines 4 um apart over 100 um; an 8 um and a
2 um line 4.99 um apart over 60 um) and four that keep it (5 um apart; two
5 um lines 3 um apart; a run of exactly 50 um; the first pair under IND). The
ring case (``tests/cases/ring_spacing_4um.py``) moves the chip's outer south
and north TopMetal2 rings 1 um toward the core, which gives back the 4 um gap;
the deck's two markers lie at the places of the fault.

The mend and the layout
-----------------------

``flow/pdn_chip.tcl`` draws the rings 5 um apart (ad1aab7). The ring now takes
27 um from the core edge: the inner ring 6 um off the core, the outer ring's
outer edge at 352.68 um in x and 354.78 um in y on the south-west, read from
the chip's ``4_pdn.odb``; 33 to 35 um are left to the pad cells for the pad
escapes.

The machine's build folder was empty at the start, so both levels were laid
anew with four threads a stage: ``make gds pair_dsp-abstract NUM_THREADS=4``
at ad1aab7, 15:50 to about 16:42 UTC. ``pair_dsp``'s inputs are those of
release 1.6, and its sign-off figures came out identical to release 1.6's
(``runs/signoff.csv`` kept every ``pair_dsp`` row; the routed picture is the
same byte for byte).

A first ``make signoff NUM_THREADS=4 SIGNOFF_PARALLEL=3`` at ad1fcf3 (17:15 to
18:28 UTC) passed ``pair_dsp`` (SIGNOFF PASS, 29 checks, ``own/topmetal2_wide``
with no marker) and failed the chip on one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 50 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_clkgen.pair_a_enable$_DFF_PN1_/D 2.897 ns (at most 2.507), _4256_/Y 2.896 ns (at most 2.507)

``_4256_`` was a ``sg13g2_nor4_1`` placed 272 um from the flop it drives
(0.111 pF of wire). Every other check of the chip passed in that run, the
``drc`` check with ``own/topmetal2_wide`` and no marker among them. Whether the
rings' move or the flow's variation from build to build placed it there was
not found; the layout before the move was not built on this machine.

The chip's timing ECO now sizes up the driver of each pin over its slew limit,
one drive step a round, on the routed wires and before its setup and hold
repairs (327c2cb, ``flow/eco_timing.tcl``). ``make chip-gds NUM_THREADS=4``
reran the chip from that stage (18:46 to 18:58 UTC):

.. code-block:: text

   eco_timing: slew: _4256_ sg13g2_nor4_1 -> sg13g2_nor4_2
   eco_timing: slew: 1 cells sized, 0 pins over their limit outside the pads

Before the full run, ``signoff run signoff/partinico_phy.toml --only
electrical,timing`` on that GDS (19:00 UTC, its own folder) passed
``electrical`` 19 of 19 and every timing check (SIGNOFF PARTIAL, 8 passed),
which decided the start of the chip's sign-off below.

``make signoff``
----------------

``pair_dsp``'s layout and sign-off inputs did not change after the first run
(the deck's comment changed in 5e24ac9, its rule did not), so its run of
17:15 stands. The chip's sign-off, the project's checks, the pictures and the
hand-off views ran at 327c2cb as ``make -o signoff-pair_dsp -k -j3 signoff-all
NUM_THREADS=4 CHECK_TIMEOUT=3600`` (the body of ``make signoff`` with the
partition's run kept), 19:01 to 19:40 UTC, exit status 0:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS partinico_phy: 30 passed; not applicable: frozen, rebuilt, faults, record

Both compared the locked limits (``lock``, 2 of 2 items each).

================ ======================================= =======================================
Item             ``pair_dsp`` (17:15 run)                ``partinico_phy`` (19:01 run)
================ ======================================= =======================================
setup, hold      +0.299, +0.031 ns                       +0.141, +0.052 ns
drc              own/topmetal2_wide, 1 rule, no marker;  own/topmetal2_wide, 1 rule, no marker;
                 kit deck 862 rules                      kit deck 862 rules and density
bench            15 of 15 items                          16 of 16 items
gatesim          24 of 24 items                          24 of 24 items
coverage         lines 99.3%, branches 98.7%             lines 99.2%, branches 97.8%
mutants          26 of 30, 16 of 20 in control (with     28 of 30, 16 of 20 in control
                 the vector bench)
clock port skew  0.200 ns (func, slow)                   0.266 ns (func, slow)
clock slew       125 ps (typical)                        78 ps (typical)
IR drop          VDD 0.030%, VSS 0.028%                  VDD 0.199%, VSS 0.167%
counted cells    20,777                                  4,893
================ ======================================= =======================================

.. code-block:: text

   PASS loop latency 12 cycles, limit 16
   PASS decision feedback in 5 cycles over 5 register hops, one symbol is 5
   PASS all ten chains shift with the reset pin high and are held by it when low
   port_skew_ns 0.311 (u_pair_a, skew_slow)
   PASS skew across the partition boundary within 0.5 ns
   flat_setup_wns_ns 0.127
   flat_hold_wns_ns 0.052
   PASS flat timing of both levels, 4 sessions, no negative slack
   PASS idle standard-cell power 4.4% of the workload's, limit 15.0%
   PASS no output pad unknown after reset
   PASS chip: flat utilization 54.2%, 51.5% to 54.5% wanted
   PASS hand-off views of pair_dsp in build/handoff/pair_dsp
   PASS hand-off views of partinico_phy in build/handoff/partinico_phy

The kit's deck, ``run_drc.py --table=topmetal2`` with its recommended rules
(its log: ``RECOMMENDED enabled: true``, ``Executing rule TM2.bR``), on the
chip's GDS of ad1aab7 and again on the final GDS of 327c2cb: no violation in
either.

``make release``
----------------

``make release RELEASE_LEVELS=pair_dsp NUM_THREADS=4`` (18:47 to 19:27 UTC)
on ``pair_dsp``'s record of the 17:15 run:

.. code-block:: text

   SIGNOFF PASS pair_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

By the chip bench alone 26 of 30 (86.7%, bar 85%) and 14 of 20 in control
logic (70%, bar 70%). Survivors 3 (``ffe.sv:293``), 8 (``reset_sync.sv:23``),
13 (``clk_gate.sv:9``) and 24 (``pair_dsp.sv:190``); in control logic 97
(``hist_correlator.sv:152``, the correlator's done flag never reset), 100
(``snapshot.sv:476``), 101 (``hist_correlator.sv:208``), 108 (``ffe.sv:188``),
109 (``hist_correlator.sv:124``) and 111 (``slicer.sv:181``); the control
draw also has 3 mutants proved equivalent.

``make release RELEASE_LEVELS=partinico_phy NUM_THREADS=4`` at 327c2cb
(19:46 to 20:21 UTC), after the partition's release run had written its
verdict:

.. code-block:: text

   SIGNOFF PASS partinico_phy: 31 passed; not applicable: frozen, rebuilt, faults

The chip's draw gave 28 of 30 (93.3%) and 16 of 20 in control logic (80%),
``levels`` read ``pair_dsp``'s release verdict as PASS, and ``record``
compared the 23 figures that the chip's sign-off run of 19:01 recorded, all
within their bounds. The drc check held ``own/topmetal2_wide`` with no marker.

CI trial: a fresh clone of 327c2cb with an empty ``HOME``, ``.ci/run``, 20 min
10 s, exit status 0 (model tests 201 passed; bench 16 of 16, coverage and
mutants 2 of 2 in ``ci-function``; the floorplan check; both early runs
SIGNOFF PARTIAL as intended; ``check-deck-cases`` passed).

Pictures
--------

``make pictures-routed`` ran inside the chip's sign-off make and ``make
pictures`` after it, on this build. ``runs/partinico_phy_routed.png`` and
``runs/partinico_phy_place.png`` are this build's; ``pair_dsp``'s routed and
placed pictures came out byte for byte as committed before.

Not changed
-----------

The master's receive phase (run record Master receive phase) is as in
release 1.6: the RTL is that of 2e16e09 and the sweep was not run again. The
sign-off configurations of the changes of releases 1.0 to 1.2
(``signoff/partinico_phy_eco.toml`` and the two beside it) stay outside the
build and do not run the project's deck.
