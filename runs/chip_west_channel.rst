Chip logic out of the west channel
==================================

The release run (run record Sign-off at release) left the chip with setup
-0.916 ns at 17 endpoints and hold -0.070 ns on one path in shift. These runs
found the cause of the setup misses in the placement, changed the chip's
global placement and the tree stage's shift hold session, and rebuilt the chip
from its floorplan in working build folders on the release partition
(commit 2b4552e), at eight and then at four threads. Both thread counts gave
the same final netlist and the same timing. The figures below come from
``signoff run --only timing`` on those builds; the clean run's figures are in
the run record Sign-off at closure.

Cause
-----

The failing path of the release run, read with the placement of each cell:

.. code-block:: text

     u_sequencer.activity_count[0]   x  394 um   (west channel)
     wire2186 -> wire2185            x  380 -> 1746 um, 0.51 ns
     _5911_ ... _5928_               x 1757 um   (east column)
     wire2054 -> wire2053            x 1789 ->  409 um, 0.51 ns
     _5929_ ... _7546_               x  390 um   (west channel)
     wire2044 -> wire2043            x  382 -> 1783 um, 0.53 ns
     _8052_/GATE                     x 1765 um   (east column)

- The sequencer's 20-bit activity counter had bits 0 to 3 and 13 to 19 in the
  west channel and bits 4 to 12 in the east column, 1.35 mm apart across the
  partitions. Its borrow chain, which also gives the clock gate's enable,
  crossed the die three times, about 1.6 ns of wire and repeaters.
- The idle burst counter's path from ``burst_interval`` crossed twice in the
  same way (-0.23 ns).
- In the release database 1,487 of the chip's cells without a module name and
  another 130 named ones (PCS skew counter, idle burst, energy detector,
  sequencer, timing recovery) sat in the 40 um west channel, which the
  floorplan meant for the converter interface only. Placement by wire length
  put such logic first over the partitions, between its pins on both edges,
  and spreading then pushed it off to the nearer side, so a module was split
  where its cells happened to fall.

Change
------

``flow/gpl_west.tcl`` places the chip twice. After the first pass, the cells
on a net of a west pad and the drivers of the partitions' input pins on their
west edges are held where they are; a soft blockage over the west channel
then sends every other cell east in a second pass. A first trial that also
held the loads of the ADC sample registers split the energy detector across
the partitions (-0.18 ns at placement with ideal clocks), so only drivers are
held.

The shift hold session of the tree stage now also repairs hold into the
register file's toggle synchronizer, which takes the SPI request toggle across
in shift.

Figures
-------

===========================================  ====================  ======================
Item                                         release run           rebuilt chip
===========================================  ====================  ======================
Cells in the west channel after placement    817                   22
Setup at placement, ideal clocks             +0.001 ns             -0.009 ns
Worst sysclk setup after global route        -0.916 ns (signoff)   -0.463 ns (flow)
Setup at sign-off, func and shift            -0.916 ns             +0.043 ns
Hold at sign-off, func and shift             -0.070 ns             +0.041 ns
===========================================  ====================  ======================

The flow's global route figure is the flow's own estimate before the route
repair stage; the worst path there was the timing recovery's integral adder,
a path of logic depth, which route repair closed by sizing (+0.026 ns in the
flow). The flow's reports also list the MII outputs at about -1.5 ns; that
figure comes from the flow's own model of the forwarded clock's latency and
sign-off times those outputs with positive slack, as before.
