Skip flag on the late change's layout
=====================================

The skip flag (specification, Skip flag) is laid onto a copy of the late
change's final database by ``make skip-flag`` (``flow/skip_flag.py``, then
``flow/skip_flag_route.tcl``, the chip's final stage and its GDS steps). Only
spare cells change their connections: no cell is added, removed, moved or
resized. We ran the stage on the databases of the closure run (late change at
e4b9803) at four threads, in a build folder of our own, and judged each trial
at the detailed route and with ``signoff run --only`` in a folder of its own.

How the stage finds its inputs
------------------------------

The flag needs eight signals of the late change's logic (the kept skip compare,
the phase-4 decode, the valid flag, the loop enable, the command decodes, one
select and one data bit, and the datapath reset). The stage simulates every
net of the database on 8,192 random states of the registers, ports and
partition pins, computes each wanted function from the same states, and takes
a net whose values match. A net must also read no register outside the
function's own. The stage fails, naming the kind and group, when a spare of a
needed kind is not left within 300 um of its place (case
``skip_flag_mux_used``).

* With uniform states the read decode matched an ``o21ai`` output, ``_1873_``,
  which differs from it only in rare states. A quarter of mostly-low, a quarter
  of mostly-high and a quarter of near-shared states removed it, and the
  support rule now refuses such nets as well.
* The late change keeps ``SKIP`` bit 11, which resets to 1, on a spare flop
  that resets to 0, so its net carries the bit inverted. Until the stage
  inverted it, no net matched the compare.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and fix
   * - incremental route started after the edits
     - detailed route clean, but sign-off's parasitics found 13 loaded nets
       without wires, and the fanout limit of 8 failed at
       ``u_regfile.command_select[2]`` (10) and a reset buffer (9); equiv,
       frozen with ``base_layers``, and slack passed
     - the router only follows edits made after ``-start_incremental``; the
       stage now starts it first. Sources keep to 8 loads, and a net at the
       limit is split by a spare buffer that takes one of its loads (the scan
       input of ``command_select[18]``)
   * - Metal2 to Metal5
     - antennas: the flag's reset pin 423 and the read word's input 364
       against 200, at Metal4
     - a jog on Metal5 leaves the Metal4 run beyond it joined to the gate
       alone while Metal4 is etched
   * - jumper repair on the global route
     - detailed route stalled at 2,862 violations after three passes, stopped
     - the repair rewrote guides of untouched nets too
   * - Metal2 to Metal4
     - antennas: a frozen NAND input on the tapped valid net (260) and the
       read word's input (207)
     - long Metal2 and Metal3 runs on the gate side
   * - Metal2 to Metal5, touched wires kept where a net only gained a load
     - antennas: a command data net (373) and the read word's input
     -
   * - Metal2 to Metal5, Metal5 made costly
     - one antenna violation
     -
   * - Metal3 and Metal4 only
     - detailed route clean after four passes, no antenna violation
     - taken

Layout
------

The stage's report of the taken layout (57b4f4d):

.. code-block:: text

   not_skip: eco_net_325_patch tapped by spare_timing_buf_0, 9 um from its driver, 696 um from the flag
   sample_valid: eco_net_440_buffered tapped by spare_timing_buf_2, 33 um from its driver, 700 um from the flag
   select: u_regfile.command_select\[2\] split by spare_regfile_buf_1, which also takes u_regfile.command_select\[18\]$_DFFE_PN0P_/SCD
   14 spare cells used, 31 nets touched

The picture ``runs/partinico_phy_skip_flag_routed.png`` (``make
picture-skip-flag``) marks the 14 spares put to use in cyan, in the register
file group (north-east) and the timing recovery group (south-east). No cell
is marked as added or sized.

Sign-off on the dev build
-------------------------

Every check of ``signoff/partinico_phy_skip_flag.toml`` was run on this
build, in five ``--only`` runs (each in a folder of its own), not as one run;
the folder's late change was the closure run's. All passed:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, structure, crossings, placement, antenna, grid, equiv,
       macros, frozen, parasitics, electrical, slack, corners, clocks,
       constrained, exceptions, sdc, levels
     - pass; setup +0.071 ns and hold +0.031 ns at the slow corner (the late
       change read +0.109 and +0.019 ns); frozen with ``base_layers``: 0
       cells added, removed, resized or moved, 46 nets rerouted
   * - routing, rtl
     - pass
   * - drc, lvs, power, ir
     - pass (DRC in 1,136 s)
   * - design, bench, coverage, mutants, gatesim, goals (a3b92c3 sources)
     - pass but for the locked die-area goal, which needs the layout checks in
       the same run; bench 16 of 16, gatesim 24 of 24, lines 99.1% and
       branches 97.3%, mutants 29 of 30 and 17 of 20 in control logic,
       ``FIGURE skip_flag_reads 269``

The eight mutants of the flag's own logic in ``tests/cases/skip_flag_mutants``
(clear beating the set, clear by bit 10, a drop at phase 3, a drop without the
kept result, without the loop enable or without a valid decision, the pin
reset alone, read-back in bit 14) each fail the impulse-noise run
(``make skip-flag-mutants``). The sign-off draw's survivors in control logic
are those of the late change (``regfile.sv`` toggle compare,
``timing_recovery.sv`` sample edge, a decision-stage load).

What was not run here: one sign-off run of every check together, ``--record``
and the release bars. Those belong to the fresh-clone runs (run records Release
1.1 trial and Release 1.1); the second, at 693ea9c, gives SIGNOFF PASS with
every check of the flag in one run.
