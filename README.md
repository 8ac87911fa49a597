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

The routed chip of release 1.4 (run record Release 1.4), drawn by `make
pictures-routed` without its fill cells: pad ring with bond pads, pair A to the
north and pair B mirrored to the south, each with its three RAMs (orange), the
chip's own cells in the east column and the central channel, the converter
interface alone in the west channel, and the spare cells for later metal-only
changes (green).

## Release 1.4

Release 1.4 is commit 24994a1, whose sources and flow are those of c49cb1c
with `make release` running the levels in turn. Its sources are those of release 1.3 (the late
change, the skip flag and the lock gate as ordinary RTL, five design faults
mended, the timing loop's bound met by every symbol, every functional flop in
a scan chain), with two changes: the chip bench's `taps` run checks every NEXT
product from a history captured inside a MAC frame and reads every FFE tap
after a restart whose cause a later tap gave (8d30d45), and the chip's timing
ECO repairs setup by sizing alone (c49cb1c). Both levels were laid anew. A
fresh clone of 2a4a00d (the sources and flow of c49cb1c, with run records)
with an empty build folder ran `make signoff` unattended, and `make release`
ran there after 24994a1 (the release target runs the levels in turn) was
pulled in; the figures below come from that run. An earlier build of
8d30d45 on the same machine had failed the chip's setup by 0.0055 ns, which
led to c49cb1c, and passed both with c49cb1c pulled in (run record Release
1.4). The two builds gave different `pair_dsp` layouts from the same files.
Later commits change documents and run records, and add the chip bench's
`master_phase` run, which the design fails and sign-off's bench list leaves
out (Still open).

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Open | Commit, run |
|---|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks; mutants by the chip bench alone 26 of 30 (86.7%, bar 85%) and 14 of 20 in control logic (70%, bar 70%) | little margin on the control bar and on hold (Still open) | 2a4a00d, release_1_4 (fresh clone) |
| `partinico_phy` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks; `levels` reads `pair_dsp`'s release verdict, PASS; mutants 29 of 30 and 17 of 20 | | 2a4a00d, release_1_4 (fresh clone) |

**Both levels are signed off by `make signoff` (SIGNOFF PASS, 29 and 30
checks) and pass the release bars (`make release`, SIGNOFF PASS, 30 and 31
checks).** Every project check passed on both final netlists in the same
run, and the hand-off views of both levels were written and checked.
`signoff/pending` was empty for those runs. It now holds one row of the
project's own, for the master-phase sweep (Still open), which sign-off does
not run.

### What releases 1.3 and 1.4 mend

Release 1.3 mended the faults below in the sources, and each fault has a test
in the project's own bench that fails on the sources before its mend and
passes after it (run record Release 1.3, Faults and their tests, gives each
run's lines). Release 1.3's own layout did not pass the release bars, because
the chip bench alone missed too many of `pair_dsp`'s sign-off mutants; release
1.4 adds the two bench checks and the ECO change below and lays both levels
again.

| Fault | Mend | Test (bench run) | Before the mend | After |
|---|---|---|---|---|
| 1. A `COEF_DATA` read fetched at the start of a correlation returned 0 without a refusal, and the held access's late acknowledge loaded the word over a later register read | The sequencer raises the correlation request only with both access engines idle; the register file refuses and reports busy from the sequencer's handshake state, not from the partition's delayed busy flag (`rtl/sequencer.sv`, `rtl/regfile.sv`) | `spi`: a `COEF_DATA` read swept over fetch edges P + 2,525 to P + 2,575 after a strap start into solo, each followed by `STATUS` and 20 us of `ID` reads | three wrong cycles, P + 2,547 to 2,549, each 0x0000 with bit 10 clear, and an `ID` read returning 0x0100 | every read returns the tap or 0x0000 with bit 10 set; every `ID` read 0x5031 |
| 2. At some fractional pair skews the pair that the slave's loop does not follow never trained, and the slave never linked | A slave that returns from the link state to idle swaps the pair that its loop follows for the next training (`TIMING` bit 6 after a datapath reset); `STATUS` bit 14 shows the pair in use (`rtl/sequencer.sv`, `rtl/regfile.sv`) | `train_slave`, fractional skews: pair B 33 ns late with the loop on A (`TIMING` 0x24), and 6 ns late with the loop on B (0x64) | no link within the run's bound in either case | links after 13,935 and 12,547 symbols |
| 3. A shorter burst interval written while the die bursts stalled the bursts for up to 16,384 symbols | The period counter ends the interval on greater or equal (`rtl/idle_burst.sv`) | `idle_wake`: `BURST` = 0x0801 written 150 symbols after a burst | no burst within 400 symbols | next burst within 64 symbols |
| 4. The forwarded clocks gave one 8 ns pulse after every pin reset | The three clock registers are held high in reset (`rtl/clkgen.sv`); the interface note's Symbol phase says so | the monitor holds every forwarded clock pulse after a reset release to 16 ns high and 24 ns low, and `lock_resets` adds ten pin resets of 3 to 12 cycles | every run fails with `conv_clk_o` high for 8.0 ns | passes |
| 5. After a noise burst and a retrain from snapshot 0 the FFE's main tap could leave tap 0, and the loop settled off its lock point | An FFE round that finds tap 0 below L/4 or a later tap as large as tap 0 writes the reset taps instead of its update, wherever the FFE adapts (`rtl/ffe.sv`, reference model) | `retrain`: both FFEs loaded with the main tap off tap 0 during equalizer training of a retrain from snapshot 0 | taps stay moved; sampling point 2.24 ns off the lock point | main tap at tap 0 on both pairs; sampling point within 0.09 ns |
| 6. The output pads' waiver reason gave delay tables of 10 to 30 pF | The reason gives the tables' 1 to 15 pF at every corner, which covers the 10 pF board load (`signoff/partinico_phy.toml`) | the kit's Liberty of `sg13g2_IOPadOut16mA` read at slow, typical and fast | | |

Two targets that earlier releases reported as met had been eased; both are
restored and met in this layout:

- Timing loop. The loop filter takes every symbol's phase error: a running
  sum with a time constant of 16 symbols feeds the proportional term and each
  phase error feeds the integrator (specification, Timing recovery). Every
  symbol's phase error reaches the steer register 12 cycles after its newest
  sample's capture. `scripts/check_loop.py` counts every symbol, and fails at
  87 cycles on the block-sum filter of release 1.2 (`make check-cases`, case
  `loop_block_sum`). The bench's `lock_resets` run steps the converter input and
  measures the steer pad's answer at 12 cycles (`FIGURE loop_step_cycles`; 52
  on the block-sum filter).
- Full scan. The late change's flops, the skip flag and the lock gate are now
  ordinary flops of the chip, swapped to scan flops and stitched like the rest.
  `scripts/check_scan.py` fails when any functional flop of either level is in
  no chain (case `scan_flop_outside`), and on this release all 966
  flops of the chip and every flop of both partitions are in the ten chains,
  which shift intact.

### Release 1.4's changes

- Chip bench, `taps` run (8d30d45). NEXT products in data: the NEXT taps of
  pair A are loaded, a MAC frame of 700 bytes is sent and the history is
  captured 200 symbols into it, where pair B carries data symbols, and every
  NEXT product is checked against that history; this catches a stuck NEXT
  history bit (`next_canceller.sv:42`). FFE restart: with tap 6 written as
  large as tap 0, every FFE tap must read its reset value after the restart;
  this catches the restart flag loaded in every slot (`ffe.sv:201`), which
  read 280 6 150 -150 0 0 0 0 on an RTL build with that change made by hand.
- Chip timing ECO (c49cb1c, `flow/eco_timing.tcl`). Setup is repaired by
  sizing alone to a margin of 0.15 ns. The first build of this release missed
  setup by 0.0055 ns on the loop filter's carry chain after the ECO had swapped
  pins there on the resizer's estimate of the nets' load (run record Release
  1.4, First build).
- `make release` (24994a1) runs the levels one after the other, `pair_dsp`
  first, because the chip's `levels` check reads the partition's release
  verdict, which a run side by side might not yet have written.

### Still open

- A master cannot link at cable lengths that put its samples early on the
  rise of the received pulse. A master samples both pairs at the phase that
  its clock and the round trip give; where the previous symbol's pulse is
  still on its top there, training follows the previous symbol and leaves the
  pair's own pulse as a pre-cursor that no tap cancels. The same cause reaches
  the pair that a slave's loop does not follow. `make master-phase` sweeps the
  sample age over a whole symbol with both pairs at one phase and fails 14 of
  17 cases: no link-up from 4.6 to 12 ns, wrong frames at 3 ns (044b753, run
  record Master receive phase). The sweep runs beside sign-off and not in its
  bench list. At full height the converter clips at ages of about 10 to 14 ns
  with PAM5 both ways, so the sweep takes those ages at three quarters of the
  height. There pair A reads 51 to 224 at ages of 16 to 38 ns where pair B
  reads about 32, with wrong frames at 16 ns; without the channel's echo it
  reads 34, so pair A's echo canceller leaves the residue, for a cause not
  yet found.
- `pair_dsp` meets the release's control-logic mutant bar with no mutant to
  spare (14 of 20, bar 70%). Survivors of the chip bench: a stuck scan select
  in a reset synchronizer (`reset_sync.sv:23`), an inverted clock at a NEXT
  clock gate (`clk_gate.sv:9`), a NEXT step term (`pam5_filter.sv:175`), an
  unreset symbol phase (`pair_dsp.sv:186`); in control logic the correlator's
  done reset, seed shift and read flag (`hist_correlator.sv:152`, `:208`,
  `:124`), the snapshot acknowledge (`snapshot.sv:476`), the FFE's floor load
  (`ffe.sv:179`) and the slicer's error load (`slicer.sv:181`). The
  partition's vector bench catches the step term, the done reset and the
  error load, which counts under `make signoff` and not at the release bars.
  Read from the code and not run: the read flag mutant cannot be told apart
  with the kit's RAM model, which holds its output when not read; the done
  reset and the error load change only the partition's ports, which the chip
  bench may not reach (sign-off's `design` check fails a bench that reaches
  inside the design).
- `pair_dsp` hold is met by +0.009 ns at the fast corner, little margin.
  The flow does not repeat exactly: this release's two builds of `pair_dsp`
  from the same files gave setup +0.305 and +0.132 ns (release 1.3's +0.305
  and +0.280), and their detailed placements differ in the orientation of one
  flop, from one global placement. The cause inside the placement step was
  not looked into. The chip's port-register skew across the boundary was
  0.455 ns against 0.5 ns in the fresh clone (0.396 ns in the first build).
- Test patterns are not delivered (integration notes, What stays open).
- LG-1: a retrain in manual mode with the lock still set keeps the software
  rule of the interface note (design review, Review of the lock gate).
- LC-9 has no test, and LG-5 and LG-11 are stated in the specification and not
  run by the bench. No bench run retrains with errors within the threshold
  after the lock and checks that `STATUS` bit 13 stays clear.
- Fault 2 is tested at two skews, one seed each, on the bench's pulse; the
  windows of the 21 ns linear pulse were not run. A slave now swaps its pair on
  every loss of its link, also where both pairs would train; at a skew at which
  neither pair trains it alternates between them on each return to idle, which
  no run covers.
- The loop count starts at the newest sample of a symbol's phase error. The
  detector also takes the previous symbol's error, whose sample is one symbol
  (5 cycles) older and so reaches the steer register 17 cycles after its
  capture; the specification's Pipeline and loop latency section states this.
- The mutants that survive in the chip's sign-off draw (1 of 30, 3 of 20) are
  listed in the run record Release 1.3; the draw is the same.

## Earlier releases

Each earlier release is rebuilt and signed off by `make signoff` and `make
release` in a checkout of its commit. Release 1.0 to 1.2 kept the chip's
base layout of release 1.0 and added each change on top of it, from patches in
`eco/` and the change stages of the Makefile of their time; those stages run
at 88c307c. Their scripts (`flow/eco.py`, `flow/eco_route.tcl`,
`flow/skip_flag.py`, `flow/skip_flag_route.tcl`, `flow/lock_gate.py` and their
support scripts), the patches in `eco/` and their sign-off configurations
(`signoff/partinico_phy_eco.toml`, `signoff/partinico_phy_skip_flag.toml`,
`signoff/partinico_phy_lock_gate.toml`) stay in the tree, outside the build and
CI of this release. Release 1.3 was the first layout of the present sources;
release 1.4 replaces it.

| Release | Commit | Levels signed off | Run record |
|---|---|---|---|
| 1.0 | e4b9803 | `pair_dsp`, chip, late change (ECO) | Sign-off at closure |
| 1.1 | 693ea9c | the three of 1.0 and the metal-only skip flag | Release 1.1 |
| 1.2 | 88c307c | the four of 1.1 and the metal-only lock gate | Release 1.2 |
| 1.3 | d9ecef3 | `pair_dsp` and the chip laid anew, SIGNOFF PASS under `make signoff`; the release bars failed on `pair_dsp`'s mutant draw by the chip bench alone (25 of 30, 13 of 20) and on the chip's `levels` check that reads it | Release 1.3 |

## Targets and results

Figures come from the release 1.4 run in a fresh clone of 2a4a00d (the sources
and flow of c49cb1c; run record Release 1.4, Fresh clone) unless a row names
another run.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup at slow, 5% OCV, 240 ps | 8.0 ns met | `pair_dsp` +0.305 ns; chip +0.111 ns | 2a4a00d, release_1_4 | met |
| Hold at slow and fast | no violation | `pair_dsp` +0.009 ns; chip +0.056 ns | 2a4a00d, release_1_4 | met |
| Flat timing, both levels with SPEF | met | setup +0.111 ns, hold +0.056 ns, no negative slack in four sessions | 2a4a00d, `make check-flat-timing`, release_1_4 | met |
| Port-register skew across the boundary | 0.5 ns | 0.455 ns at slow | 2a4a00d, `make check-port-skew`, release_1_4 | met |
| Clocks: slew, port skew | 150 ps, 0.5 ns | both levels pass in both modes (slew 75 and 79 ps, port skew 0.256 and 0.344 ns in func at slow) | 2a4a00d, release_1_4 | met |
| Electrical | kit and SDC limits | both levels pass | 2a4a00d, release_1_4 | met |
| Size | 44,251 counted cells planned at RTL freeze with `ECHO_TAPS` = 24, replacing the estimate of about 31,000 made before the first synthesis | 2 x 20,426 in `pair_dsp` plus 4,810 in the chip, 45,662, with the three changes and release 1.3's mends in the sources; within the locked sizes (40,000 and 10,000) | 2a4a00d, release_1_4 | met |
| Utilization at RTL freeze | 53% flat | 53.0% flat placed; `pair_dsp` 59.7% with RAMs, 53.2% logic | 03868cd, `make check-floorplan`, signoff_closure | met at RTL freeze; 53.7% flat placed in this layout; `pair_dsp` 60.4% with RAMs, 54.1% logic (`make check-floorplan`, 2a4a00d, release_1_4) |
| Symbol rate | one decision per pair every 5 cycles | `FIGURE symbol_cycles 5` | 2a4a00d, release_1_4 | met |
| MII rate | 100 Mb/s each way | `FIGURE mii_mbps 100` | 2a4a00d, release_1_4 | met |
| Retrain with `SKIP` left at its locked value | from a sampling point 2 to 6 ns into the pre-cursor edge, lock within 3,072 symbols (15,360 cycles) of the pull-in's start, every route | 2,682 cycles on the slowest of four routes (`FIGURE retrain_lock_cycles`, sign-off goal) | 2a4a00d, release_1_4 | met |
| Impulse noise with `SKIP` at 0x080 | the slave holds timing lock | 50,000 of 50,000 cycles (`FIGURE lock_held_cycles`) | 2a4a00d, release_1_4 | met |
| Timing loop | at most 16 cycles from the ADC sample register to the steer pad | 12 cycles for every symbol, counted from the newest sample of its phase error, on the synthesized and final netlists; the bench's step answer 12 cycles (`FIGURE loop_step_cycles`) | 2a4a00d, `make check-loop`, release_1_4 | met |
| DFE feedback | within one symbol | 5 cycles over 5 register hops, one symbol being 5 | 2a4a00d, `make check-dfe`, release_1_4 | met |
| Static IR drop | 1.5% in the partition, 1.5% pads to partition | 0.037% in `pair_dsp`, 0.196% at the chip | 2a4a00d, release_1_4 | met |
| Idle power | at most 15% of full load | 4.3% (standard cells, typical corner) | 2a4a00d, `make check-idle-power`, release_1_4 | met |
| Bench | every run passes | 16 of 16 items at the chip and 14 of 14 at `pair_dsp` on the RTL; gatesim 24 of 24 and 22 of 22 on the final netlists | 2a4a00d, release_1_4 | met |
| Coverage | 90% of lines and branches | chip 99.1% and 97.6%; `pair_dsp` 99.3% and 98.9% | 2a4a00d, release_1_4 | met |
| Mutants | 85% caught, 70% in control logic | chip draw 29 of 30 and 17 of 20; `pair_dsp` draw 27 of 30 and 16 of 20 with the partition's vector bench, 26 of 30 and 14 of 20 by the chip bench alone, which binds at the release bars | 2a4a00d (`make signoff`) and 24994a1 (`make release`), release_1_4 | met; `pair_dsp`'s control bar at the release with no mutant to spare |
| DRC and LVS | clean | both levels clean, the chip's metal density included | 2a4a00d, release_1_4 | met |
| Scan | full scan through the functional pads | every functional flop of both levels in one of the ten chains (966 at the chip, spare flops aside), all chains shift 0011 intact and are held by the reset pin, on the stitched and final netlists | 2a4a00d, `make check-scan`, release_1_4 | met |

The requirements estimated about 31,000 cells before the first synthesis. No
accepted echo length comes near that, so the specification plans the cells
counted at the least accepted length, 24 taps, and gives the reasons in its
Levels section. Sign-off's size check holds each synthesized netlist to the
locked planned sizes (40,000 cells for `pair_dsp`, 10,000 for the chip's own).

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
| `make ci` | the test command: model tests, the bench, coverage and mutants through `signoff --only lock,design,bench,coverage,mutants`, `pair_dsp` through placement with the flow's guards and the floorplan check, and `signoff run --early` on the placed partition and the synthesized chip |
| `make synth` | synthesis of both levels |
| `make pair_dsp-grt` | `pair_dsp` through global route |
| `make chip-place` | the chip through placement, with its spare cells for later metal-only changes |
| `make gds` | both levels to GDS; the chip's last stage before its GDS is a timing ECO on its routed database (`make chip-timing-eco`) |
| `make signoff` | both levels to GDS, `signoff run --record` on `pair_dsp` and then on the chip as soon as its GDS exists, the project's own checks on the final netlists, pictures and the hand-off views, as one parallel make (`SIGNOFF_PARALLEL`, default 4 jobs) |
| `make release` | `signoff run --release` on each level in turn, `pair_dsp` first since the chip's `levels` check reads its verdict, each in a folder of its own |
| `make handoff` | the hand-off views of `pair_dsp` and the chip (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) in `build/handoff/<level>/` |
| `make integration-tables` | the pad list, scan chains, spare cells and board timing of the integration notes, from the levels' databases and a sign-off run (`SIGNOFF_TIMING`) |
| `make checks` | loop latency, DFE loop, four-state reset check, scan shift, flat timing, port-register skew and idle power on the netlists of both levels |
| `make check-cases` | each project check on a bad input, which it must fail, and the bench's pin reset rule on its bad inputs (`make check-bench-cases`) |
| `make check-pair-model` | `pair_dsp` against the reference model, symbol by symbol |
| `make master-phase` | the chip bench's sweep of a master's receive phase over a whole symbol (fails on this design, Still open) |
| `make pictures`, `make pictures-routed` | layout pictures of both placed or routed levels |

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
| `flow/` | OpenROAD Tcl stages and Python on OpenDB, with the change stages of releases 1.0 to 1.2, which this release does not run |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list, with the configurations of the three changes of releases 1.0 to 1.2 |
| `eco/` | the patches of the late change, the skip flag (`eco/skip_flag/`) and the lock gate (`eco/lock_gate/`) as releases 1.0 to 1.2 applied them; the sources of this release already hold them |
| `doc/` | specification, interface note, integration notes and design review |
| `runs/` | run records, the table of runs and layout pictures |
| `tests/` | the pair cross-check, the generator of the partition's vectors, and inputs (the vectors among them) that the project's tests read or that its checks are shown to fail on |
