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

Sign-off of the last trial (``signoff run`` on a preview configuration with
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
