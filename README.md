# partinico-phy

partinico-phy is the DSP die of a two-pair, 100 Mb/s long-reach industrial
Ethernet PHY in IHP SG13G2 at 125 MHz. Each pair carries PAM5 at 25 MBd in both
directions. The die equalizes (8-tap FFE, 8-tap DFE), cancels echo (24 taps),
far echo and NEXT (16 taps each), decides symbols and recovers timing for both
pairs, and steers the board VCXO in slave mode. The pair datapath is hardened
once as `pair_dsp` and placed twice under the chip top `partinico_phy`, which
holds the 76-pad ring, the PCS, MII, SPI registers, start-up sequencer and
timing recovery. Each partition holds three SRAMs.

![Routed chip](runs/partinico_phy_routed.png)

The routed chip of the closure run (run record Sign-off at closure), drawn by
`make pictures-routed` without its fill cells: pad ring with bond pads, pair A
to the north and pair B mirrored to the south, each with its three RAMs
(orange), the chip's own cells in the east column and the central channel, the
converter interface alone in the west channel, and the spare cells for later
changes (green).

## Release 1.0

Release 1.0 is commit e4b9803, built and judged by one `make signoff` in a
fresh clone with an empty build folder (run record Sign-off at closure). The
clone started at 03868cd. The late change's layout code was corrected in the
course of the run (b060446, then e4b9803) and pulled into the same folder,
where only the change's stages were rebuilt: those commits change
`flow/eco.py` and the Makefile only, and `make gds` at e4b9803 found every
stage of the frozen levels up to date. The change's sign-off, the project's
checks and `make release` were started by hand in that folder where `make
signoff` could not reach them (the record says why). Commits after e4b9803
change documents, run records and comments only; the corrected comments in
`flow/eco.py` and `flow/eco_route.tcl` make `make` rebuild the change's
layout, from the same code.

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Open | Commit, run |
|---|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | nothing | 03868cd, signoff_closure |
| `partinico_phy` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | nothing | 03868cd, signoff_closure |
| late change (ECO) | SIGNOFF PASS, 31 checks (run by hand in the same folder) | SIGNOFF PASS, 32 checks | nothing | e4b9803, signoff_closure |

**The design is signed off at all three levels.** `signoff/pending` is
empty, and every project check (loop latency, DFE loop, four-state reset, scan
shift, flat timing, port-register skew, idle power, the pair model
cross-check) passes on both levels and on the late change's netlist.

## Release 1.1

Release 1.1 is commit 693ea9c. It adds the metal-only skip flag (section Skip
flag below) to the three levels of release 1.0, which it leaves as they are.
One unattended `make signoff` of a fresh clone of 693ea9c with an empty build
folder rebuilt all four levels from nothing and judged them, and `make
release` followed in the same folder (run record Release 1.1: 2 h 35 min and
36 min). Commits after 693ea9c change run records and documents only.

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Open | Commit, run |
|---|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | nothing | 693ea9c, release_1_1 |
| `partinico_phy` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | nothing | 693ea9c, release_1_1 |
| late change (ECO) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | nothing | 693ea9c, release_1_1 |
| skip flag (metal-only) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | nothing | 693ea9c, release_1_1 |

**All four levels are signed off.** The frozen levels and the late change
came out with release 1.0's figures (setup +0.256, +0.043 and +0.109 ns,
hold +0.023, +0.041 and +0.019 ns), and the four layout pictures that the run
drew are byte for byte those in `runs/`. Every project check (loop latency,
DFE loop, four-state reset, scan shift, flat timing, port-register skew, idle
power at 4.3%, 4.6% and 4.6%, the pair model cross-check, the floorplan
checks and the skip flag's refusal case) passed on the frozen chip's, the late
change's and the flag's netlists in the same run, and the hand-off views of
all four levels were written and checked. `signoff/pending` is empty.

Still open, outside sign-off: test patterns (integration notes, What stays
open), and findings of the review of the late change (design review, Review
of the late change and the skip flag). LC-1, the skip threshold kept through
a retrain, is answered by a software rule only, since a hardware gate would
change the late change's frozen logic; LC-2, LC-4 and LC-9 have no fix in
this release; LC-1, LC-2, LC-3 (with SF-6), LC-4 and LC-9 have no test.

## Release 1.2

Release 1.2 is commit 88c307c. It adds the metal-only lock gate (section Lock
gate below) to the four levels of release 1.1, which it leaves as they are.
One unattended `make signoff` of a fresh clone of 88c307c with an empty build
folder rebuilt all five levels from nothing and judged them, and `make
release` followed in the same folder (run record Release 1.2: 2 h 9 min and
41 min). Commits after 88c307c change run records and documents only.

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Open | Commit, run |
|---|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | nothing | 88c307c, release_1_2 |
| `partinico_phy` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | nothing | 88c307c, release_1_2 |
| late change (ECO) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | nothing | 88c307c, release_1_2 |
| skip flag (metal-only) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | nothing | 88c307c, release_1_2 |
| lock gate (metal-only) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | nothing | 88c307c, release_1_2 |

**All five levels are signed off.** The four levels of release 1.1 came out
with its figures (setup +0.256, +0.043, +0.109 and +0.071 ns, hold +0.023,
+0.041, +0.019 and +0.031 ns), and the lock gate with setup +0.046 ns and hold
+0.031 ns, no cell added, removed, moved or resized, and the goal
`retrain_lock_cycles` at 2,682 against the specification's 15,360. The five
layout pictures that the run drew are byte for byte those in `runs/`. Every
project check (loop latency, DFE loop, four-state reset, scan shift, flat
timing, port-register skew, idle power at 4.3%, 4.6%, 4.6% and 4.5%, the pair
model cross-check, the floorplan checks and both changes' refusal cases)
passed on each chip netlist in the same run, and the hand-off views of all
five levels were written and checked. `signoff/pending` is empty.

Closed in this release: LC-1 outside manual mode (the lock gate; the retrain
run fails on the release 1.1 sources on every route), and bench cases now pin
LC-2, LC-3 with SF-6, and LC-4, whose write-pointer rule the specification
states (design review, Review of the late change and the skip flag).

Still open, outside sign-off:

- Test patterns (integration notes, What stays open).
- LG-1: a retrain in manual mode with the lock still set keeps the release 1.1
  software rule; the logic fix needs a spare flop and two gates beside the
  timing recovery, where none are left (design review, Review of the lock
  gate).
- LC-9 has no test: no register can request a correlation, and the words it
  used cannot be told apart over SPI. LG-5 (datapath reset in manual mode)
  and LG-11 (the bound's margin) are stated in the specification and not run
  by the bench. LC-5 to LC-8 stand as in release 1.1.
- The retrain run judges `STATUS` bit 13 only up to the lock: it reads 0 on
  all 260 reads before the lock and 1 at the first read with the lock on every
  route. The specification lets the gated rule drop from the lock's rise on,
  on that symbol's error or on a result kept from the last unlocked compare
  (Lock gate, Function; LG-7), and the run starts each pull-in 6 ns off the
  sampling point; which of the two set the flag was not probed. No bench run
  retrains with errors within 0x080 after the lock and checks that the flag
  stays clear, the case in which the specification says it never sets.
- The mutants that survive in the sign-off draws are those of release 1.0.

## Targets and results

Figures come from the closure run (run record Sign-off at closure): the frozen
levels at 03868cd, the late change at e4b9803. The release 1.1 run (693ea9c,
run record Release 1.1) measured the same figures for those three levels and
gives the skip flag's; the release 1.2 run (88c307c, run record Release 1.2)
measured the same again for all four and gives the lock gate's. A row that
names another commit or run says so.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup at slow, 5% OCV, 240 ps | 8.0 ns met | `pair_dsp` +0.256 ns; chip +0.043 ns; late change +0.109 ns; skip flag +0.071 ns; lock gate +0.046 ns | 03868cd and e4b9803, signoff_closure; all four again at 693ea9c, release_1_1; all five at 88c307c, release_1_2 | met |
| Hold at slow and fast | no violation | `pair_dsp` +0.023 ns; chip +0.041 ns; late change +0.019 ns; skip flag +0.031 ns; lock gate +0.031 ns | 03868cd and e4b9803, signoff_closure; all four again at 693ea9c, release_1_1; all five at 88c307c, release_1_2 | met |
| Flat timing, both levels with SPEF | met | setup +0.043 ns, hold +0.041 ns, no negative slack in four sessions; no negative slack on the late change's, the flag's and the gate's netlists | 03868cd, `make check-flat-timing`, signoff_closure; 693ea9c, release_1_1; 88c307c, release_1_2 | met |
| Port-register skew across the boundary | 0.5 ns | 0.398 ns at slow; within 0.5 ns on the frozen chip's and each change's netlist (check passed, figure not copied out) | 03868cd, `make check-port-skew`, signoff_closure; 88c307c, release_1_2 | met |
| Clocks: slew, port skew | 150 ps, 0.5 ns | both levels pass in both modes; chip clock slew 68 ps, port skew 0.290 ns | 03868cd, signoff_closure | met |
| Electrical | kit and SDC limits | both levels, the late change, the skip flag and the lock gate pass | 03868cd and e4b9803, signoff_closure; 693ea9c, release_1_1; 88c307c, release_1_2 | met |
| Size | 44,251 counted cells at `ECHO_TAPS` = 24, replacing the estimate of about 31,000 made before the first synthesis | 2 x 19,788 in `pair_dsp` plus 4,675 in the chip, 44,251 | 03868cd, signoff_closure | met |
| Utilization at RTL freeze | 53% flat | 53.0% flat placed; `pair_dsp` 59.7% with RAMs, 53.2% logic | 03868cd, `make check-floorplan`, signoff_closure | met |
| Symbol rate | one decision per pair every 5 cycles | `FIGURE symbol_cycles 5` | 03868cd, signoff_closure | met |
| MII rate | 100 Mb/s each way | `FIGURE mii_mbps 100` | 03868cd, signoff_closure | met |
| Retrain with `SKIP` left at its locked value | lock within 3,072 symbols (15,360 cycles) of the pull-in's start, every route | 2,682 cycles on the slowest of four routes at 0x080 (`FIGURE retrain_lock_cycles`, sign-off goal) | 88c307c, release_1_2 | met |
| Timing loop | at most 16 cycles ADC to steer | 12 cycles on the synthesized and final netlists | 03868cd, `make check-loop`, signoff_closure | met |
| DFE feedback | within one symbol | 5 cycles over 5 register hops, one symbol being 5 | 03868cd, `make check-dfe`, signoff_closure | met |
| Static IR drop | 1.5% in the partition, 1.5% pads to partition | 0.026% in `pair_dsp`, 0.197% at the chip | 03868cd, signoff_closure | met |
| Idle power | at most 15% of full load | 4.3% (4.90 of 115.0 mW, standard cells, typical corner); late change and skip flag 4.6% each; lock gate 4.5% | 03868cd, `make check-idle-power`, signoff_closure; 693ea9c, release_1_1; 88c307c, release_1_2 | met |
| Bench | every run passes | 16 of 16 items at the chip and 14 of 14 at `pair_dsp`, on RTL and netlists (gatesim 24 of 24 and 22 of 22); skip flag 16 of 16 and 24 of 24, `FIGURE skip_flag_reads 269`; lock gate 16 of 16 and 24 of 24, `FIGURE skip_flag_reads 315` | 03868cd, signoff_closure; skip flag 693ea9c, release_1_1; lock gate 88c307c, release_1_2 | met |
| Coverage | 90% of lines and branches | chip 98.6% and 96.7%; `pair_dsp` 99.3% and 98.9%; skip flag and lock gate 99.1% and 97.3% each | 03868cd, signoff_closure; skip flag 693ea9c, release_1_1; lock gate 88c307c, release_1_2 | met |
| Mutants | 85% caught, 70% in control logic | chip draw 29 of 30 and 17 of 20; `pair_dsp` draw 27 of 30 and 16 of 20; skip flag draw 29 of 30 and 17 of 20, and 8 of 8 of the flag's own mutants; lock gate draw 29 of 30 and 17 of 20, and 8 of 8 of the gate's own mutants | 03868cd, signoff_closure; skip flag 693ea9c, release_1_1 and a3b92c3, skip_flag_layout; lock gate 88c307c, release_1_2 and 854eb7a working tree, lock_gate_layout | met |
| DRC and LVS | clean | both levels clean, the chip's metal density included; the late change, the skip flag and the lock gate clean | 03868cd, signoff_closure; 693ea9c, release_1_1; 88c307c, release_1_2 | met |
| Scan | every chain shifts | all ten chains shift 0011 intact and are held by the reset pin, on all four chip netlists | 03868cd, `make check-scan`, signoff_closure; 693ea9c, release_1_1; 88c307c, release_1_2 | met |

Closed since RTL freeze: `pair_dsp` setup (chained rebuffers from the route
repair), the partition's mutant draw, the chip's clock tree against the
partitions (port-register skew from 1.854 ns), the recovery from `rst_n_i`,
the SPI clock in shift, the chip's electrical items, the chip's hold, and the
chip's setup (the chip's logic out of the west channel, run record Chip logic
out of the west channel). Nothing that sign-off judges is open. Not delivered: test
patterns (integration notes, What stays open). The mutants that survive in the
passing draws are listed in the run record Bench and mutants.

The requirements estimated about 31,000 cells before the first synthesis. No
accepted echo length comes near that, so the specification now plans the
44,251 cells counted at the least accepted length, 24 taps, and gives the
reasons in its Levels section. Sign-off's size check holds each synthesized
netlist to the locked planned sizes (40,000 cells for `pair_dsp`, 10,000 for
the chip's own).

## Late change

The interop fix adds the `SKIP` register (0x19): the slave's phase detector
skips symbols whose slicer error exceeds its threshold, and each pair's
history freezes on loss of lock (the specification's Late change section).
RTL, model and bench changes are patches in `eco/` that `make eco-rtl`
applies to a copy, so `make` still rebuilds the frozen design. `make eco`
lays the change onto a copy of the signed-off chip database (run record Late
change on the chip's layout).

| Item | Result | Commit, run |
|---|---|---|
| Bench, impulse-noise run | the slave holds lock for 50,000 of 50,000 cycles with `SKIP` at 0x80; the frozen design loses it 20,829 cycles after the first burst | 2aaa71a working tree, eco_bench; the change's figure again (50,000) at e4b9803, signoff_closure |
| Frozen bench on the change | 16 of 16 items pass, on RTL and on the change's netlist | e4b9803, signoff_closure |
| Mutants of the change's draw | 29 of 30 and 17 of 20 in control logic; coverage 98.6% and 96.8% | e4b9803, signoff_closure |
| Layout (picture: runs/partinico_phy_eco_routed.png) | on the signed-off chip database: 24 spare cells used and 506 cells added (380 new cells, 126 buffers), 114 frozen cells sized up in place, none moved or removed, 1,275 nets routed again; detailed route clean after five passes, antennas clean after two rounds | e4b9803, eco_layout and signoff_closure |
| Sign-off of the change | SIGNOFF PASS with `--record` (31 checks) and under the release bars (32 checks), at the chip's locked limits, with the `[frozen]` table from the frozen chip's database; every project check passes on the change's netlist | e4b9803, signoff_closure; again at 693ea9c, release_1_1 |

## Skip flag (metal-only change)

`STATUS` bit 13 is a sticky "symbol skipped" flag: set in the cycle in which
the skip rule drops a phase error, cleared by a write of 1 and by the pin and
datapath resets (the specification's Skip flag section). It arrives after the
base masks, so `make skip-flag` builds it from the spare cells of the late
change's routed database and changes only metal and vias: no cell is added,
removed, moved or resized, and sign-off's `[frozen]` table keeps the base
layers. Its RTL, model and bench changes are patches in `eco/skip_flag/` on
top of the late change's (run record Skip flag on the late change's layout).
The pictures of both changes, drawn in the fresh clone, mark each change's own
cells against its start: added in magenta, spares put to use in cyan, sized
cells in yellow.

| Item | Result | Commit, run |
|---|---|---|
| Layout (picture: runs/partinico_phy_skip_flag_routed.png) | 14 spare cells used (one flop, four MUX2, three NAND2, three NOR2, three BUF), no cell added, removed, moved or resized, 31 nets touched and 46 rerouted; detailed route clean, no antenna violation, on Metal3 and Metal4 only; the same layout again in both fresh clones | 57b4f4d, skip_flag_layout (dev build); cc9f301, release_1_1_trial; 693ea9c, release_1_1 |
| Sign-off of the flag | SIGNOFF PASS with `--record` (31 checks) and under the release bars (32 checks), at the chip's locked limits, with `[frozen]` keeping ports, pins, pin order, outline, placement and `base_layers` (0 changes each); setup +0.071 ns, hold +0.031 ns, bench 16 of 16, gatesim 24 of 24, coverage 99.1% and 97.3%, mutants 29 of 30 and 17 of 20, goal `skip_flag_reads` 269; every project check passes on the flag's netlist | 693ea9c, release_1_1 |
| Mutants of the flag's own logic | 8 of 8 caught by the impulse-noise run (`make skip-flag-mutants`) | a3b92c3, skip_flag_layout |

## Lock gate (metal-only change)

The skip rule drops a phase error only while timing is locked (`STATUS`
bit 5), so a retrain with `SKIP` left at its locked threshold pulls in on
every phase error, as at the reset value, and the skip flag sets only on the
gated drops (the specification's Lock gate section). Release 1.1 left this to
a software rule. Like the skip flag it comes after the base masks: `make
lock-gate` builds it from six spare cells of the skip flag's routed database
and changes only metal and vias. The late change formed the rule's last terms
once per bit of the block sum, so the stage gates all 20 copies at their
selects on the kept result and on `SKIP` bit 11 (run record Lock gate on the
skip flag's layout). Its RTL, model and bench changes are patches in
`eco/lock_gate/` on top of the skip flag's. The design review's LG rows hold
its review, and manual mode keeps the release 1.1 software rule (LG-1).

| Item | Result | Commit, run |
|---|---|---|
| Layout (picture: runs/partinico_phy_lock_gate_routed.png) | 6 spare cells used (one NAND2, one NOR2, two INV, two BUF) in the register file's group, no cell added, removed, moved or resized, 18 nets touched; the gated threshold crosses 720 um back to the timing recovery through a spare buffer; detailed route clean, no antenna violation, on Metal3 and Metal4 only; the same layout again in the fresh clone | dc5ac62, lock_gate_layout (dev build); 88c307c, release_1_2 |
| Layout sign-off groups | `signoff --only lock,logic,layout,decks,timing,levels`: 25 of 25, with `[frozen]` keeping ports, pins, pin order, outline, placement and `base_layers`; setup +0.046 ns, hold +0.031 ns | dc5ac62, lock_gate_layout (dev build) |
| Sign-off of the gate | SIGNOFF PASS with `--record` (31 checks) and under the release bars (32 checks), at the chip's locked limits, with `[frozen]` keeping ports, pins, pin order, outline, placement and `base_layers` (0 changes each, 25 nets rerouted); setup +0.046 ns, hold +0.031 ns, bench 16 of 16, gatesim 24 of 24, coverage 99.1% and 97.3%, mutants 29 of 30 and 17 of 20, goal `retrain_lock_cycles` 2,682 against 15,360; every project check passes on the gate's netlist | 88c307c, release_1_2 |
| Project checks on the gate's netlist | loop latency 12 cycles, DFE loop 5 cycles, four-state reset, scan shift through ten chains, flat timing in four sessions, port-register skew, idle power 4.5% | dc5ac62, lock_gate_layout (dev build); again at 88c307c, release_1_2 |
| Retrain run, `SKIP` at 0x080 | every route locks again within the specification's 15,360 cycles, slowest 2,682 (`FIGURE retrain_lock_cycles`), and the flag reads clear on every read up to the lock (260 reads); it is set at the first read with the lock, which the gated rule allows from the lock's rise on (LG-7); on the release 1.1 sources every route fails | 854eb7a working tree, lock_gate_layout; the same figures at 88c307c, release_1_2 |
| Impulse-noise run | lock held 50,000 of 50,000 cycles, 315 `STATUS` reads judged | 854eb7a working tree, lock_gate_layout; again at 88c307c, release_1_2 |
| Mutants of the gate's own logic | 8 of 8 caught (`make lock-gate-mutants`) | 854eb7a working tree, lock_gate_layout |

## Tools

The project needs these tools where the machine installs them: the sign-off
command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang built in, Verilator, Icarus Verilog 13, KLayout
and Python 3 with NumPy. The IHP SG13G2 kit with its SRAM and I/O libraries is
read from `$PDK_ROOT`, and the flow's platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`. pytest comes from PyPI, and `.ci/run`
installs it.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests (frozen, and with the skip flag's and the lock gate's patches), the bench, coverage and mutants through `signoff --only lock,design,bench,coverage,mutants`, `pair_dsp` through placement with the flow's guards and the floorplan check, `signoff run --early` on the placed partition and the synthesized chip, and the late change's bad-input cases |
| `make synth` | synthesis of both levels |
| `make pair_dsp-grt` | `pair_dsp` through global route |
| `make chip-place` | the chip through placement, with its spare cells for later changes |
| `make gds` | both levels to GDS |
| `make eco` | the late change on a copy of the chip's final database, on its spare cells, routed again where it touches and written with its GDS to `build/partinico_phy_eco/` |
| `make skip-flag` | the metal-only skip flag on a copy of the late change's final database, from spare cells alone, written with its GDS to `build/partinico_phy_skip_flag/`; `make skip-flag-cases` shows the stage refusing when a needed spare is out of reach |
| `make lock-gate` | the metal-only lock gate on a copy of the skip flag's final database, from spare cells alone, written with its GDS to `build/partinico_phy_lock_gate/`; `make lock-gate-cases` shows the stage refusing when no spare of a needed kind is left, and `make lock-gate-mutants` runs the gate's mutants against the bench |
| `make signoff` | every level to GDS with the three changes, `signoff run --record` on `pair_dsp` and then on the chip and each change as soon as its GDS exists, the project's own checks on each netlist as soon as it exists, pictures and the hand-off views, as one parallel make (`SIGNOFF_PARALLEL`, default 4 jobs) |
| `make release` | `signoff run --release` on each level, in a folder of its own |
| `make handoff` | the hand-off views of `pair_dsp`, the chip and the three changes (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) in `build/handoff/<level>/` |
| `make integration-tables` | the pad list, scan chains, spare cells left by each change and board timing of the integration notes, from the levels' databases and a sign-off run (`SIGNOFF_TIMING`) |
| `make checks` | loop latency, DFE loop, four-state reset check, scan shift, flat timing, port-register skew and idle power on the netlists of both levels; `make checks-eco`, `make checks-skip-flag` and `make checks-lock-gate` run them on each change's netlist |
| `make check-pair-model` | `pair_dsp` against the reference model, symbol by symbol |
| `make pictures`, `make pictures-routed`, `make picture-eco`, `make picture-skip-flag`, `make picture-lock-gate` | layout pictures of both placed or routed levels, and of each change's routed layout with its own cells marked |

Stages save a database each under `build/<level>/` and rerun when the content
of their inputs changes. `NUM_THREADS` (default 4) is pinned, so placement
repeats exactly.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `phy_pkg.sv` holds `ECHO_TAPS` |
| `tb/` | the self-checking chip testbench and its models, and `tb_pair.sv`, which checks `pair_dsp` alone against the model's vectors |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | OpenROAD Tcl stages and Python on OpenDB |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | the late change as patches to the RTL, the model and the bench, in `eco/skip_flag/` the skip flag's patches on top of them, and in `eco/lock_gate/` the lock gate's on top of those |
| `doc/` | specification, interface note, integration notes and design review |
| `runs/` | run records, the table of runs and layout pictures |
| `tests/` | the pair cross-check, the generator of the partition's vectors, and inputs (the vectors among them) that the project's tests read or that its checks are shown to fail on |
