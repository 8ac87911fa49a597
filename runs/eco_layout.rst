Late change on the chip's layout
================================

The late change (the skip threshold of the phase detector and the history
freeze) is laid onto a copy of the chip's final database by ``make eco``. The
frozen RTL, scripts and database stay as they are, and the change's database,
netlist and GDS go to ``build/partinico_phy_eco/``.

Method
------

``flow/eco.py`` compares the change's synthesized netlist (``make eco-synth``)
with the frozen chip's synthesized netlist.

* Registers, pads, the partitions and ports are matched by name, an inferred
  clock gate by its clock and enable. Every net carries a signature from
  16,384 input patterns, drawn uniform, mostly low, mostly high and close to
  one shared value, and evaluated with the cells' Liberty functions. An input
  of a matched register or partition pin is changed where its signature
  differs or where it reads a new register.
* Reuse (``flow/eco_reuse.py``). A net of the change whose signature equals a
  frozen gate's output is a candidate only. yosys proves each candidate by
  SAT on a miter of the two cones over the shared registers and ports; only
  proved candidates are taken from the database. A failed, timed-out or
  unparsed proof leaves the net to be built. The case
  ``eco_reuse_unequal`` (``make eco-check-cases``, in ``make ci``) shows the
  proof refusing a pair that differs in one input pattern of 2^24.
* Shannon patches. A changed register input is split on the new registers'
  outputs, then on frozen registers that the remaining difference depends on
  (found by simulating both cofactors), until every cofactor is proved to be
  the frozen input's own net or a constant. The 14 read-back bits become four
  or five multiplexers each around their frozen nets, gated by the new
  register's select, the pending read and the write flag; the two
  ``hist_capture`` pins become one multiplexer each.
* Cut patches. An input that reads more than three new register bits (the
  timing loop's block sum reads the 12-bit threshold) is split on nets of the
  change's own logic, nearest the new registers first, until each cofactor is
  the frozen net, a constant, a net of the change that reads no new register,
  or the AND of two or three such nets. For the block sum the cuts are the
  skip compare and the held flag, and the patch keeps the frozen adder.
* Every other cone is built from the change's netlist. Each gate takes a spare
  of its kind from the nearest group within 700 um, or else a new cell
  (``eco_*``) in the nearest 20 um bin, from that group, whose cells stay
  below 40% of its free rows. New cells on wires of more than 60 um are sized
  up, and loads of the change on a frozen net move to ``sg13g2_buf_8``
  buffers beside its driver, seven to a buffer.
* Every frozen cell is locked while the new cells are legalized. The
  incremental global route follows the edits with the chip's own layer
  adjustments and no tracks over the pads, the touched nets lose their wires,
  and the detailed route keeps every untouched wire. Antennas are repaired
  with diodes in up to three rounds, and the final stage, fill, extraction
  and GDS follow in the change's own folder.

Trials
------

Each trial ran ``flow/eco.py`` and the route stage by hand, four threads, on a
working build of the chip rebuilt with its logic out of the west channel (run
record Chip logic out of the west channel), with the release run's synthesis
of the change.

.. list-table::
   :header-rows: 1

   * - Trial
     - New cells, spares, nets touched
     - Detailed route
   * - Release database (1bb354c), cones copied whole
     - 915, 85, 1,469
     - 50,966 violations after the first pass (13 minutes); stopped
   * - Proved reuse, new cells beside the groups
     - 489, 60, 1,010
     - not routed
   * - Proved reuse, bins below 60%
     - 494, 57, 1,014
     - 28,702 after the first pass
   * - Shannon patches, bins below 40%
     - 300, 57, 529
     - 4,989, 2,688, 2,424, 1,322 after four passes; 1,136 of the last were
       shorts of eight nets through the pad ring (Metal2 at 0.65)
   * - Metal2 at 0.4, new cells sized
     - 300, 57, 529
     - 3,929 after the first pass, 137 to 267 after 36 passes, all shorts of
       two nets through the east pads
   * - No tracks over the pads, antenna repair
     - 300, 57, 529
     - 3,997, 1,034, 953, 23, 0 in five passes; antenna rounds 25 and 1
       nets, then clean

Sign-off of that trial (``signoff run`` on a preview configuration with
the working builds' paths) passed equivalence, the frozen table, placement,
routing, antenna and the rest, and failed slack and electrical:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
     fail setup/func/slow_1p08V_125C: -21.508 ns, u_timing_recovery.error_now[11]$_DFFE_PN0P_/Q
          to u_timing_recovery.integral_step[25]$_DFFE_PN0P_/D; 151 of 2180 endpoints miss
   FAIL  electrical   5 of 19 items passed
     fail slew/func/slow_1p08V_125C: 99 pins over; worst eco_and2_14__7779_/A 3.882 ns
     fail capacitance/func/slow_1p08V_125C: 10 pins over; worst spare_regfile_sdfrbpq_1/Q 489.5 fF
     fail fanout/func/slow_1p08V_125C: 17 pins over; worst fanout281/X 23 (at most 8)

The setup miss was a second block-sum adder, built from spares and new cells
spread over the column behind the skip compare, 30 gates on wires of up to
0.4 pF. The electrical misses were frozen buffers that gained the change's
loads and spares on long wires. The cut patches, the buffers beside frozen
drivers and the sizing came from these two readings.

Two more versions ran on the clean run's chip database (run record Sign-off at
closure), with ``make eco-place`` and ``make eco`` in a working build folder
holding copies of that run's partition, chip and change synthesis. The timing
below is the flow's own ``sta`` on the placed change with the chip's SDC, both
corners, propagated clocks and placement parasitics, read before routing;
sign-off's figures follow in that record.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells and nets
     - Timing at placement, electrical
     - Detailed route
   * - Cut patches, one multiplexer per patched input, local placement of
       patches and buffers (03868cd)
     - 53 spares, 281 new cells, 114 buffers, 475 nets
     - sysclk setup -1.23 ns (global-route parasitics) at the phase sum:
       the skip compare ran through an XOR2 and a NAND2 of the register
       file's spare group, 540 um away, at 1.67 and 1.90 ns each, because
       eight of the threshold's twelve registers had been taken from that
       group; slew over the limit at 12 pins (spare registers on wires of up
       to a millimetre), fan-out 9 to 11 at 12 frozen drivers
     - 3,188, 1,051, 1,016 after three passes; stopped
   * - Spares within 200 um, new registers amid the logic they feed, clock
       leaves only, buffers behind weak drivers, frozen loads moved off full
       drivers (b060446)
     - 24 spares, 310 new cells, 108 buffers, 470 nets; 8 frozen loads
       moved onto the change's buffers
     - sysclk setup +0.23 ns and hold +0.04 ns; no slew, capacitance or
       fan-out violator but the pads' own
     - 3,206, 904, 893, 48, 0 in five passes; antenna rounds 13 and 1 nets,
       then clean

An intermediate build of the second version, before the clock leaves were
restricted, read hold -0.94 ns into ``read_word[9]``: the threshold's new
registers had been clocked from the root buffer's net, which also drives a few
registers, 2.4 ns before the register file's leaf.

The second version's preview sign-off (the change's configuration on the
working build) passed every check but slack, among them frozen, equivalence,
electrical, routing, DRC, bench and gate-level simulation:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.3661 ns (at least 0), seq_state[2]$_DFF_PN0_/Q
          to u_timing_recovery.phase_sum[8]$_DFFE_PN0P_/D; 26 of 2180 endpoints miss,
          by 3.952 ns in all

The failing paths run from the sequencer's state register through its decode
and a chain of five BUF1 fan-out buffers into the phase sum, the proportional
term and one clock-gate enable. In the frozen chip they passed by 0.27 to
0.67 ns; the phase sum's path went from +0.600 to -0.366 ns, 0.97 ns. Read
stage by stage with the flow's placement parasitics against the frozen chip,
0.70 ns of it shows there: taps of the change on the state register, an INV1
and a NOR2 of the decode (0.33 ns, with the slower edges that follow), the
patch's multiplexer (0.29 ns) and the longer wire to it. The rest came with
the routed wires of the touched nets, laid among the frozen ones. The
integral's paths from ``timing_ki``, without a cell of the change, lost about
0.06 ns and missed by up to 0.020 ns.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells and nets
     - Timing at global route (flow's ``sta``), endpoints of the failing paths
     - Detailed route
   * - Second version (b060446), as signed off above
     - 24 spares, 310 new cells, 108 buffers, 470 nets
     - ``phase_sum[8]`` -0.014 ns, ``proportional[14]`` +0.015 ns,
       ``integral[19]`` -0.519 ns
     - clean after five passes
   * - Taps on weak frozen drivers through BUF2 or BUF4, two-NAND patches,
       no buffer where the patch is the only load
     - 24 spares, 380 new cells, 126 buffers, 540 nets
     - +0.068, +0.210, -0.517 ns
     - 3,591, 1,267, 1,316, 92, 0 in five passes; stopped in the antenna
       rounds for the next version
   * - And cells of drive 1 or 2 on the paths within 0.7 ns at placement
       sized up (e4b9803)
     - as above, and 124 cells sized up, 114 of them frozen cells in place
     - +1.456, +1.758, +0.100 ns
     - see the run record Sign-off at closure

The flow's global-route figures are the flow's own estimate and differ from
sign-off by up to half a nanosecond either way on these paths (-0.014 ns
against sign-off's -0.366 ns for the phase sum, -0.519 ns against -0.020 ns
for the integral); they are used here only to compare versions.

Clean run
---------

See the run record Sign-off at closure for the change's layout and sign-off
in the clean run.

History
-------

Earlier versions reused frozen gates wherever a net of the change had the same
signature. Sign-off's equivalence disproved them: with the mixed patterns 4
registers still differed, among them ``lock_lost``, whose input was built on a
frozen gate of the lock detector that agrees with it in every pattern but not
while the lock is clear. Reuse without proof was then dropped, and the
change's cones were copied whole (835 new cells on an earlier build, 915 on
the release database), which the east column could not route. The SAT proof
above is what makes reuse safe again.
