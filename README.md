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

The routed chip of release 1.8 (the layout of e37b7ad, run record Release
1.8), drawn by `make pictures-routed` without its fill cells: pad ring with
bond pads, pair A to the north and pair B mirrored to the south, each with its
three RAMs (orange), the chip's own cells in the east column and the central
channel, the converter interface alone in the west channel, and the spare
cells for later metal-only changes (green).

## Release 1.8

Release 1.8 mends two faults in how the pairs with `cfg_precursor` set (both
pairs of a master, and the pair that a slave's loop does not follow) start
their training. Each such pair now measures its own samples before training
and starts from that measurement (specification, Adaptation, Measured start).
From its aligning round it sums `|x[n-1]|` and `s(x[n-1]) x[n] - x[n-1]
s(x[n])` over windows of 64 rounds, which see the far end's idle symbols in a
master's solo and in a slave's acquire. The first round that adapts the FFE
takes the last whole window: tap 3 at 1 to 2 times unity, so that the pulse's
early sample reaches about 32 counts, and `b_1` at the later sample through
that gain, kept below the cursor unless the later sample is the larger. The
rules of 5e318cb come with it: taps 5 to 7 held at 0, the FFE step rounded to
nearest in training, and NEXT training at FFE and DFE raises of 1 and 4 (run
record Master receive phase, Measured start).

Both levels were laid anew, with one change in the flow: `pair_dsp` now has
the chip's timing ECO on its routed database (`pair_dsp-timing-eco`,
e37b7ad), which took the partition's detailed route from -0.267 ns to
+0.150 ns by sizing 6 cells. The measured start adds about 730 cells to each
partition, and the floorplan check's upper bounds rose with it (Still open).
The chip's first sign-off on this layout failed gatesim on its final netlist
from one start seed: the bench's MAC receiver counted a frame that a random
`RX_DV` opened before the first pin reset. The bench now drops such a frame
(b28f7ff), and `make signoff` was run again on the same layout.

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Commit, run |
|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 29 checks, setup +0.150 ns, hold +0.022 ns | SIGNOFF PASS, 30 checks; mutants by the chip bench alone 27 of 30 (90%, bar 85%) and 15 of 20 in control logic (75%, bar 70%) | b28f7ff, release_1_8 |
| `partinico_phy` | SIGNOFF PASS, 30 checks, setup +0.189 ns, hold +0.053 ns | SIGNOFF PASS, 31 checks; mutants 27 of 30 and 15 of 20; `levels` reads `pair_dsp`'s release verdict as PASS | b28f7ff, release_1_8 |

**Both levels are signed off by one `make signoff` run and meet the release
bars under `make release` (SIGNOFF PASS on every run).** Both sign-off runs
compared the locked limits. Every project check passed on both final netlists
in the same make (loop latency 12 cycles, DFE loop 5 cycles, all ten scan
chains, four-state reset, flat timing +0.102/+0.053 ns, port-register skew
0.293 ns, idle power 4.3%, the pair model cross-check and the floorplan check
with its raised bounds), and the hand-off views of both levels were written
and checked. The faults are mended only in part: the cases that still fail
are listed under Still open.

### What release 1.8 mends

| Fault | Mend | Test | Before the mend | After |
|---|---|---|---|---|
| 1. A master, or a slave's other pair, whose sample lies early on the rise of its own pulse trained to a decision margin near 4 and took wrong frames or got no link-up, on pulse L at 6 to 17 ns and pulse R at 0 to 7 ns | the measured start and the rules of 5e318cb (82a31c3) | `make master-phase NOISE_SEEDS="1 2 3 4"`; `make master-phase-directed`; four directed cases at the end of the bench's `train_master` | 89 of 295 sweep cases and 4 of 6 directed cases fail (release 1.7) | 21 of 295 and 2 of 6 fail; the four directed cases in `train_master` pass (open in part, Still open) |
| 2. At 0.6 of the pulse's height the `b_1` preset of 12 L lay above the cursor, and the master never linked on pulse R's flat top | the measured start, which scales `b_1` with the measured height (82a31c3) | `make master-phase-low` (13 cases); nine of them at the end of `train_master` | 13 of 13 fail (release 1.7) | 4 of 13 fail; the nine in `train_master` pass (open in part, Still open) |

## Still open

- A master, and the pair that a slave's loop does not follow, now start
  training from a measurement of their own samples (82a31c3; specification,
  Adaptation, Measured start). That mends the faults at 0.6 of the pulse's
  height on pulse R's flat top, but not the band where the own sample lies
  early on pulse L's 21 ns rise. `make master-phase NOISE_SEEDS="1 2 3 4"`
  fails 21 of 295 cases (89 at release 1.7). Five are the pulse R case at
  8.5 ns and full height, which clips outside the converter's range. The
  others are pulse L at 0.68 to 0.74 of its height at 7.1 to 13.7 ns, with
  `MSE` up to 172 and wrong nibbles in one run, and at 20.3 ns with pair B
  3 symbols late, where pair B gets no link-up in two seeds. `make
  master-phase-directed` fails 2 of 6 (13.7 and 12.4 ns, `MSE_A` 109 and
  131, every frame good), and `make master-phase-low` fails 4 of 13 (pulse R
  at 3.4 ns without link-up, pulse L at 9.7 and 10.7 ns with wrong nibbles,
  and at 12.1 ns with `MSE_B` 120). In that band training still stops near a
  decision margin of 4 on the model, against least-squares margins of 5 to 7,
  and the link's own steps hold it there even from the least-squares taps
  (run record Master receive phase, Measured start; pending `master-phase`
  and `low-height`). The 13 cases of the three targets that pass run at the
  end of the bench's `train_master`, and the failing ones only in their
  targets. The slave's other pair was run only by the bench's slave runs,
  with no height or phase sweep.
- The measured start costs area. The partition's synthesized cells rose
  from 20,777 to 21,509, and the placed design reads 62.1% in the partition
  with its RAMs and 55.2% flat, above the 61% and 54.5% that the floorplan
  check held until now. The check's upper bounds are now 63% and 55.5%. The
  requirements' 53% at RTL freeze was met then (53.0%).
- The release bars are met with one mutant to spare in control logic. By
  the chip bench alone `pair_dsp`'s draw catches 27 of 30 (90%, bar 85%) and
  15 of 20 (75%, bar 70%), and the chip's draw 27 of 30 and 15 of 20.
  Survivors in `pair_dsp`'s draw: a stuck scan select in a reset
  synchronizer (`reset_sync.sv:23`), an inverted clock at a NEXT clock gate
  (`clk_gate.sv:9`), an unreset symbol phase (`pair_dsp.sv:190`), the
  measured start's rounding flag loaded in every cycle instead of with the
  adapt bits (`ffe.sv:200`, also in the chip's draw), the correlator's done
  flag unreset and its seed shift stuck (`hist_correlator.sv:152`, `:208`),
  the FFE's floor load (`ffe.sv:200`) and the snapshot acknowledge
  (`snapshot.sv:476`). The chip's draw also leaves the DFE adapting during
  the measurement's hold (`pair_dsp.sv:375`), which no chip run reaches,
  since every training in the bench has a whole window behind it; a slave
  run with an acquire time of 0 would reach it, and none was written. Its
  other survivors are the correlator's request (`hist_correlator.sv:166`),
  the slave's swap on leaving the link (`sequencer.sv:541`), a snapshot slot
  match (`snapshot.sv:206`), the register file's toggle compare
  (`regfile.sv:170`), the loop's sample edge (`timing_recovery.sv:63`) and
  the decision delay's load (`decision_stage.sv:42`). That last one delays a
  slave's followed pair A by three cycles instead of three symbols, which
  the deskew absorbs while the cable's skew is small; a slave run with pair
  B two symbols late and the loop on pair A would tell it apart, and none is
  in the bench yet.
- The flow does not repeat exactly across builds: release 1.4's two builds of
  `pair_dsp` from the same files gave setup +0.305 and +0.132 ns, with
  detailed placements that differ in the orientation of one flop from one
  global placement, and the cause inside the placement step was not looked
  into. Release 1.5 was built once, in one folder across three runs, and
  release 1.6's layout once from an empty folder at 2e16e09. Release 1.7's
  `pair_dsp`, built from release 1.6's inputs in an empty folder on another
  machine, gave release 1.6's sign-off figures exactly; the chip was changed
  and not compared. Release 1.8 was built once, from an empty folder on a new
  machine.
- The retrain bound's slowest route rose from 2,682 cycles (release 1.4) to
  6,807 with the pre-cursor taps (release 1.5), within 15,360, for a reason
  that was not traced.
- The model cross-check does not cover an aligning round, or the measured
  start's round, inside a snapshot save, restore or correlation, where the
  model drops it and the RTL probably writes the reset taps; nor a coefficient request on the first symbol after
  a change of `cfg_precursor`, where the RTL and the model differ by one
  round (the stimulus keeps requests two symbols away).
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
- The timing loop misses the requirements' 16 cycles by the older of its two
  error samples. The phase detector takes the previous symbol's error as well
  as the newest one, and that sample is one symbol (5 cycles) older, so it
  reaches the steer register 17 cycles after its capture. `make check-loop`
  counts the 12 cycles from the newest sample only (pending
  `loop-older-error`).

## Earlier releases

### Release 1.7

Release 1.7 mends one layout fault of the chip, found on release 1.6's
layout: the two core rings, 8 um wide on TopMetal2, lay 4 um apart along the
whole south and north sides, which breaks the kit's recommended rule TM2.bR
(5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than
50 um) in two places, at (1125.12, 365.78) and (1125.12, 1883.32) um. The
rings are now 5 um apart. No file of the RTL, the bench or the constraints
changed (run record Release 1.7).

Sign-off's `drc` check runs the kit's deck with its recommended rules, but
the kit's TM2.bR hides a pair of lines that are both wide, so it cannot show
this fault; on the rings moved back to 4 um it reports no TM2.bR. A deck of
the project's own, `signoff/decks/topmetal2_wide.drc`, checks the rule
without that blind spot, and sign-off runs it on both levels (`decks.own`,
item `own/topmetal2_wide`). It fails on its two bad inputs (`make
check-deck-cases`, `make check-deck-ring-case`), the second being this chip
with the rings moved back, where it marks the two places above.

Both levels were laid anew in an empty build folder. `pair_dsp` came out with
release 1.6's figures. The chip's first sign-off failed its electrical check
on one slew (a `sg13g2_nor4_1` driving 272 um of wire, 2.90 ns against
2.51 ns); the chip's timing ECO now sizes up such drivers on the routed wires
(327c2cb), and sized that one gate.

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Commit, run |
|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 29 checks, `own/topmetal2_wide` with no marker | SIGNOFF PASS, 30 checks; mutants by the chip bench alone 26 of 30 (86.7%, bar 85%) and 14 of 20 in control logic (70%, bar 70%) | ad1fcf3, release_1_7 |
| `partinico_phy` | SIGNOFF PASS, 30 checks, `own/topmetal2_wide` with no marker | SIGNOFF PASS, 31 checks; mutants 28 of 30 and 16 of 20; `levels` reads `pair_dsp`'s release verdict as PASS | 327c2cb, release_1_7 |

**Both levels are signed off by `make signoff` and meet the release bars
under `make release` (SIGNOFF PASS on every run).** `pair_dsp`'s runs are of
ad1fcf3 and the chip's of 327c2cb; `pair_dsp`'s layout and sign-off inputs
are the same at both (run record Release 1.7 gives each run). Both sign-off
runs compared the locked limits.
Every project check passed on both final netlists in the same make (loop
latency 12 cycles, DFE loop 5 cycles, all ten scan chains, four-state reset,
flat timing +0.127/+0.052 ns, port-register skew 0.311 ns, idle power 4.4%),
and the hand-off views of both levels were written and checked. The kit's own
deck, run by its `run_drc.py` on the topmetal2 table with its recommended
rules, finds nothing on the chip's final GDS (327c2cb).

#### What release 1.7 mends

| Fault | Mend | Test | Before the mend | After |
|---|---|---|---|---|
| 9. The chip's core rings, 8 um wide on TopMetal2, lay 4 um apart along the south and north sides (TM2.bR asks 5 um) | The rings are drawn 5 um apart (`flow/pdn_chip.tcl`, ad1aab7); the ring takes 27 um from the core edge | `own/topmetal2_wide` in both levels' `drc` check; `make check-deck-ring-case` puts the 4 um back on the chip's GDS | the deck gives two TM2.bR markers, at (1125.12, 365.78) and (1125.12, 1883.32), on this chip with the rings moved back to 4 um (`ring_spacing_4um`); the kit's deck gives none | no marker (327c2cb, release_1_7) |

Each earlier release is rebuilt and signed off by `make signoff` and `make
release` in a checkout of its commit. Release 1.0 to 1.2 kept the chip's
base layout of release 1.0 and added each change on top of it, from patches in
`eco/` and the change stages of the Makefile of their time; those stages run
at 88c307c. Their scripts (`flow/eco.py`, `flow/eco_route.tcl`,
`flow/skip_flag.py`, `flow/skip_flag_route.tcl`, `flow/lock_gate.py` and their
support scripts), the patches in `eco/` and their sign-off configurations
(`signoff/partinico_phy_eco.toml`, `signoff/partinico_phy_skip_flag.toml`,
`signoff/partinico_phy_lock_gate.toml`) stay in the tree, outside the build and
CI of this release. Releases 1.3 to 1.7 laid the sources of their time anew;
release 1.8 replaces them.
Every release from 1.0 to 1.6 draws the chip's core rings 4 um apart, which
breaks the kit's recommended rule TM2.bR in two places; sign-off's deck does
not show it (Release 1.7).

| Release | Commit | Levels signed off | Run record |
|---|---|---|---|
| 1.0 | e4b9803 | `pair_dsp`, chip, late change (ECO) | Sign-off at closure |
| 1.1 | 693ea9c | the three of 1.0 and the metal-only skip flag | Release 1.1 |
| 1.2 | 88c307c | the four of 1.1 and the metal-only lock gate | Release 1.2 |
| 1.3 | d9ecef3 | `pair_dsp` and the chip laid anew, SIGNOFF PASS under `make signoff`; the release bars failed on `pair_dsp`'s mutant draw by the chip bench alone (25 of 30, 13 of 20) and on the chip's `levels` check that reads it | Release 1.3 |
| 1.4 | 24994a1 | `pair_dsp` and the chip laid anew from release 1.3's sources with two bench checks and the chip's timing ECO by sizing alone; SIGNOFF PASS under `make signoff` and `make release` | Release 1.4 |
| 1.5 | bcfb4e4 | `pair_dsp` and the chip laid anew with pre-cursor taps; SIGNOFF PASS under `make signoff`; the release bars failed on `pair_dsp`'s mutant draw by the chip bench alone (24 of 30) and on the chip's `levels` check that reads it | Release 1.5 |
| 1.6 | f9d2412 | `pair_dsp` and the chip laid anew with the requirements' training order (2e16e09); SIGNOFF PASS under `make signoff` and `make release`; the chip's core rings broke TM2.bR, which sign-off's deck did not show (mended in 1.7) | Release 1.6 |
| 1.7 | e507868 | `pair_dsp` and the chip laid anew with the core rings 5 um apart; SIGNOFF PASS under `make signoff` and `make release` | Release 1.7 |

### Release 1.6

Release 1.6 signs off the layout of 2e16e09 with the bench of ab16bcb (run
record Release 1.6). It changes one thing in the design since release 1.5: a
master's equalizer training adapts the FFE, the DFE and the echo only, and
NEXT and the far echo adapt from NEXT training on, in the requirements'
training order (2e16e09; specification, Start-up). The bench gained the
checks of that order in `train_master`, a `pair_dsp` run `adaptation` that
checks every LMS update of pair A against the captured history with a frame
in the window and the correlation's length, and a master-phase sweep with
pulse L, pair B early and six directed cases (59 cases).

Both levels were laid anew from 2e16e09 in an empty build folder (run record
After release 1.5). `make signoff` and then `make release` ran at ab16bcb in
that folder; no file of the RTL, flow, constraints or sign-off configuration
had changed since 2e16e09, and every layout stage of both levels was found up
to date.

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Commit, run |
|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks; mutants by the chip bench alone 26 of 30 (86.7%, bar 85%) and 14 of 20 in control logic (70%, bar 70%) | ab16bcb, release_1_6 |
| `partinico_phy` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks; mutants 28 of 30 and 16 of 20; `levels` reads `pair_dsp`'s release verdict as PASS | ab16bcb, release_1_6 |

**Both levels are signed off by `make signoff` and meet the release bars
under `make release` (SIGNOFF PASS on every run).** This is the first
release since 1.4 that meets the release bars; `pair_dsp`'s control-logic
bar is met with no mutant to spare (Still open).
Every project check passed on both final netlists in the `make signoff` run
(loop latency 12 cycles, DFE loop 5 cycles, all ten scan chains, four-state
reset, flat timing, port-register skew 0.282 ns, idle power 4.4%), and the
hand-off views of both levels were written and checked. Both sign-off runs
compared the locked limits.

**Not mended in this release:** a master still gives wrong frames or no
link-up at some receive phases on a pulse with a long edge (Still open, first
item). Its cause was traced on the model to the rate of training, and no
change of the design was found that mends it.

#### What release 1.6 mended

| Fault | Mend | Test (bench run) | Before the mend | After |
|---|---|---|---|---|
| 8. A master's equalizer training adapted NEXT and the far echo, ahead of the requirements' training order; a master retrain from snapshot 0 moved the NEXT taps away from the snapshot there | The sequencer's equalizer state adapts the FFE, the DFE and the echo in either role; NEXT and the far echo adapt from NEXT training on (`rtl/sequencer.sv`; specification, Start-up) | `train_master` reads all NEXT taps of both pairs in a master's equalizer training, which must read 0, and in the equalizer training of a master retrain from snapshot 0 (CTRL bit 2), which must keep snapshot 0's values | 51113d9's sequencer: 15 and 14 taps differ, 16 and 15 in the retrain (run record Master receive phase) | pass (ab16bcb, release_1_6; bench 16 of 16) |

### Release 1.5

Release 1.5 gives every pair that the timing loop does not follow pre-cursor
taps, so that a master links at cable lengths that put its samples early on
the rise of the received pulse (bd51ed2; specification, Adaptation). Both
levels were laid anew, because the partition gained an input. The sign-off
run is that of bcfb4e4 in a clone of bd51ed2 whose build folder started
empty, into which the bench change 1f083eb and the flow fixes 05bb4aa, 201c853
and bcfb4e4 were pulled between runs, each run redoing the stages whose inputs
had changed (run record Release 1.5). `make release` ran in the same folder
afterwards. This release does not replace release 1.4 as the signed-off
release at the release bars.

| Level | `make signoff` (`--record`) | Release bars (`make release`) | Open | Commit, run |
|---|---|---|---|---|
| `pair_dsp` | SIGNOFF PASS, 28 checks | SIGNOFF FAIL, 28 checks pass; mutants by the chip bench alone 24 of 30 (80%, bar 85%) and 14 of 20 in control logic (70%, bar 70%) | release mutant bar (met in release 1.6) | bcfb4e4, release_1_5 |
| `partinico_phy` | SIGNOFF PASS, 29 checks | SIGNOFF FAIL, 29 checks pass; `levels` fails on `pair_dsp`'s release verdict; mutants 28 of 30 and 16 of 20 | `levels` at the release | bcfb4e4, release_1_5 |

**Both levels are signed off by `make signoff` (SIGNOFF PASS, 28 and 29 checks), and every project check passed on both final netlists in the same run. The release bars are not met:** the chip bench alone catches 24 of `pair_dsp`'s 30 drawn mutants against the bar of 85%, and the chip's `levels` check reads that verdict. The hand-off views of both levels were written and checked.
The sign-off runs were made in a folder from which the locked limits cannot
be compared, so their `lock` check is N/A; a lock-only run of both
configurations in the working checkout passed (2 of 2 items each).

#### What release 1.5 mended

| Fault | Mend | Test (bench run) | Before the mend | After |
|---|---|---|---|---|
| 7. A master never linked at sample ages of about 4.6 to 12 ns and gave wrong frames at 3 ns, because sign training followed the previous symbol and the causal FFE left the own symbol as a pre-cursor | Both pairs of a master, and the pair that a slave's loop does not follow, keep the FFE cursor on tap 3 or 4 in training and the link, with `b_1` preset to 12 L; a master's equalizer training adapts every filter; a slave's followed pair is delayed three symbols ahead of the deskew (`rtl/ffe.sv`, `rtl/dfe.sv`, `rtl/pair_dsp.sv`, `rtl/sequencer.sv`, `rtl/decision_stage.sv`, `rtl/partinico_phy.sv`, reference model) | `train_master` ends with four master-phase cases (3.0 and 4.6 ns at full height, 4.6 and 9.5 ns at three quarters); `make master-phase` sweeps 17 | the four cases fail on release 1.4's RTL with this bench (wrong frames at 3.0 ns; no link-up, `MSE_A` 415 to 474, in the other three; c3e4228's RTL with the bench of 1f083eb, run record Master receive phase); the sweep failed 14 of 17 at 044b753 | the four pass (bcfb4e4, release_1_5); the sweep fails 2 of 17 (bd51ed2, master_phase; Still open) |

The chip bench's other runs keep their checks, with three brought to the new
rule: snapshot 0's main tap in `train_master`, the read at the correlation
start in `spi` and the main-tap check in `retrain` (run record Master receive
phase, Pre-cursor taps).

#### Release 1.5's flow changes

- Chip CTS (05bb4aa, `flow/cts_chip.tcl`). A clock load far from its leaf moves
  to a near leaf of its own tree, and only the rest get a local buffer, which
  takes the leaf's input. Hung behind the leaf, such a buffer had put
  `next_a[0]` 0.598 ns after the partition's port registers and `dac_a[2]`
  0.557 ns after the mean of the chip's port registers in the first run.
- Partition route repair (201c853, bcfb4e4, `flow/grt.tcl`). Every RAM pin
  whose other end lies over 50 um away gets a buffer just outside the RAM's
  keep-out. The history RAM's outputs had read 69.5 fF against 64 and, with
  output buffers alone, two of its inputs 0.66 ns of slew against 0.595.

### What releases 1.3 and 1.4 mended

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

Two targets that earlier releases reported as met had been eased, and both
were restored:

- Timing loop. The loop filter takes every symbol's phase error: a running
  sum with a time constant of 16 symbols feeds the proportional term and each
  phase error feeds the integrator (specification, Timing recovery). Every
  symbol's phase error reaches the steer register 12 cycles after its newest
  sample's capture, and 17 after the capture of the previous symbol's error,
  which the detector also takes (Still open). `scripts/check_loop.py` counts every symbol, and fails at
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

## Targets and results

Figures come from the release 1.8 runs on the layout of e37b7ad (run record
Release 1.8): `make signoff` at b28f7ff, both levels and the project's checks
(written `b28f7ff, release_1_8` below), unless a row names another run.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup at slow, 5% OCV, 240 ps | 8.0 ns met | `pair_dsp` +0.150 ns after its timing ECO (-0.267 ns on its detailed route); chip +0.189 ns | b28f7ff, release_1_8 | met |
| Hold at slow and fast | no violation | `pair_dsp` +0.022 ns; chip +0.053 ns | b28f7ff, release_1_8 | met |
| Flat timing, both levels with SPEF | met | setup +0.102 ns, hold +0.053 ns, no negative slack in four sessions | b28f7ff, release_1_8, `make check-flat-timing` | met |
| Port-register skew across the boundary | 0.5 ns | 0.293 ns at slow (pair B) | b28f7ff, release_1_8, `make check-port-skew` | met |
| Clocks: slew, port skew | 150 ps, 0.5 ns | both levels pass in both modes (slew 134 and 76 ps, port skew 0.196 and 0.325 ns in func at slow for `pair_dsp` and the chip) | b28f7ff, release_1_8 | met |
| Electrical | kit and SDC limits | both levels pass | b28f7ff, release_1_8 | met |
| Size | 44,251 counted cells planned at RTL freeze with `ECHO_TAPS` = 24, replacing the estimate of about 31,000 made before the first synthesis | 2 x 21,509 in `pair_dsp` plus 4,895 in the chip, 47,913, with the three changes, release 1.3's mends, the pre-cursor taps, the training order and the measured start in the sources; within the locked sizes (40,000 and 10,000) | b28f7ff, release_1_8 | met |
| Utilization at RTL freeze | 53% flat | 53.0% flat placed; `pair_dsp` 59.7% with RAMs, 53.2% logic | 03868cd, `make check-floorplan`, signoff_closure | met at RTL freeze; 55.2% flat placed in this layout; `pair_dsp` 62.1% with RAMs, 56.3% logic (`make check-floorplan`, b28f7ff, release_1_8), within the check's bounds raised for the measured start (pending `floorplan-bounds`; Still open) |
| Symbol rate | one decision per pair every 5 cycles | `FIGURE symbol_cycles 5` | b28f7ff, release_1_8 | met |
| MII rate | 100 Mb/s each way | `FIGURE mii_mbps 100` | b28f7ff, release_1_8 | met |
| Retrain with `SKIP` left at its locked value | from a sampling point 2 to 6 ns into the pre-cursor edge, lock within 3,072 symbols (15,360 cycles) of the pull-in's start, every route | 6,601 cycles on the slowest of four routes (`FIGURE retrain_lock_cycles`, sign-off goal); 6,807 in release 1.7, 2,682 in release 1.4 | b28f7ff, release_1_8 | met |
| Impulse noise with `SKIP` at 0x080 | the slave holds timing lock | 50,000 of 50,000 cycles (`FIGURE lock_held_cycles`) | b28f7ff, release_1_8 | met |
| Timing loop | at most 16 cycles from the ADC sample register to the steer pad | 12 cycles from the newest sample of a symbol's phase error, on the synthesized and final netlists, and the bench's step answer 12 cycles (`FIGURE loop_step_cycles`); 17 cycles from the sample of the previous symbol's error, which the phase detector also takes | b28f7ff, release_1_8, `make check-loop`; the 17 from the pipeline table (specification, Pipeline and loop latency) | missed by the older error's sample (pending `loop-older-error`; Still open) |
| DFE feedback | within one symbol | 5 cycles over 5 register hops, one symbol being 5 | b28f7ff, release_1_8, `make check-dfe` | met |
| Static IR drop | 1.5% in the partition, 1.5% pads to partition | 0.029% in `pair_dsp`, 0.202% at the chip | b28f7ff, release_1_8 | met |
| Idle power | at most 15% of full load | 4.3% (standard cells, typical corner) | b28f7ff, release_1_8, `make check-idle-power` | met |
| Link at every receive phase and height of a master | link-up and error-free frames at every phase and every received height (the requirements' long reach, every cable length legal) | `make master-phase NOISE_SEEDS="1 2 3 4"`: 274 of 295 cases pass (206 at release 1.7); `make master-phase-directed`: 4 of 6 pass (2); `make master-phase-low`: 9 of 13 pass (0); the failures lie in pulse L's band at 0.6 to 0.74 of its height, pulse R at 3.4 ns and 0.6, and the out-of-range pulse R case | 82a31c3, master_phase | open (Still open) |
| Bench | every run passes | 16 of 16 items at the chip and 15 of 15 at `pair_dsp` on the RTL, `train_master` with 17 receive-phase trainings; gatesim 24 of 24 at both levels on the final netlists | b28f7ff, release_1_8 | met |
| Coverage | 90% of lines and branches | chip 99.4% and 98.0%; `pair_dsp` 99.4% and 98.4% | b28f7ff, release_1_8 | met |
| Mutants | 85% caught, 70% in control logic | `make signoff`: chip draw 27 of 30 and 15 of 20; `pair_dsp` draw 27 of 30 and 17 of 20 with the partition's vector bench; at the release bars (`make release`) the chip draw 27 of 30 and 15 of 20, `pair_dsp` by the chip bench alone 27 of 30 and 15 of 20 | b28f7ff, release_1_8 | met |
| DRC and LVS | clean | both levels clean, the chip's metal density included, and no TM2.bR marker from the project's own deck (`own/topmetal2_wide`), which the kit's deck cannot show on two wide lines | b28f7ff, release_1_8 | met |
| Scan | full scan through the functional pads | every functional flop of both levels in one of the ten chains (984 at the chip, spare flops aside), all chains shift 0011 intact and are held by the reset pin, on the stitched and final netlists | b28f7ff, release_1_8, `make check-scan` | met |

The requirements estimated about 31,000 cells before the first synthesis. No
accepted echo length comes near that, so the specification plans the cells
counted at the least accepted length, 24 taps, and gives the reasons in its
Levels section. Sign-off's size check holds each synthesized netlist to the
locked planned sizes (40,000 cells for `pair_dsp`, 10,000 for the chip's own).

## Tools

The project needs these tools where the machine installs them: the sign-off
command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang built in, Verilator, Icarus Verilog 13, KLayout
and Python 3 with NumPy. KLayout also runs the project's own deck for the
kit's recommended rule TM2.bR, which sign-off runs beside the kit's deck
(`signoff/decks/topmetal2_wide.drc`), since the kit's own TM2.bR does not
flag two wide lines side by side. The IHP SG13G2 kit with its SRAM and I/O libraries is
read from `$PDK_ROOT`, and the flow's platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`. pytest comes from PyPI, and `.ci/run`
installs it.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench, coverage and mutants through `signoff --only lock,design,bench,coverage,mutants`, `pair_dsp` through placement with the flow's guards and the floorplan check, `signoff run --early` on the placed partition and the synthesized chip, and `make check-deck-cases` |
| `make synth` | synthesis of both levels |
| `make pair_dsp-grt` | `pair_dsp` through global route |
| `make chip-place` | the chip through placement, with its spare cells for later metal-only changes |
| `make gds` | both levels to GDS; each level's last stage before its final database is a timing ECO on its routed database (`make pair_dsp-timing-eco`, `make chip-timing-eco`: drivers over their slew limit and setup by sizing, hold by buffers) |
| `make signoff` | both levels to GDS, `signoff run --record` on `pair_dsp` and then on the chip as soon as its GDS exists, the project's own checks on the final netlists, pictures and the hand-off views, as one parallel make (`SIGNOFF_PARALLEL`, default 4 jobs) |
| `make release` | `signoff run --release` on each level in turn, `pair_dsp` first since the chip's `levels` check reads its verdict, each in a folder of its own |
| `make handoff` | the hand-off views of `pair_dsp` and the chip (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) in `build/handoff/<level>/` |
| `make integration-tables` | the pad list, scan chains, spare cells and board timing of the integration notes, from the levels' databases and a sign-off run (`SIGNOFF_TIMING`) |
| `make checks` | loop latency, DFE loop, four-state reset check, scan shift, flat timing, port-register skew and idle power on the netlists of both levels |
| `make check-cases` | each project check on a bad input, which it must fail, the bench's pin reset rule on its bad inputs (`make check-bench-cases`) and the project's TopMetal2 deck on its bad inputs |
| `make check-deck-cases`, `make check-deck-ring-case` | the project's TopMetal2 deck on line pairs on either side of TM2.bR's figures, and on the chip's GDS with its core rings moved back to 4 um apart; each must give its markers |
| `make check-pair-model` | `pair_dsp` against the reference model, symbol by symbol |
| `make master-phase` | the chip bench's sweep of a master's receive phase over a whole symbol, pulses R and L (59 cases; fails on this design, Still open); `NOISE_SEEDS="1 2 3 4"` runs it again once per noise seed |
| `make master-phase-directed` | six directed trainings of a master at one receive phase each, with echo at lags 0 to 3, NEXT at lags 0 and 1 and 1 count of noise (fails on this design, Still open) |
| `make master-phase-low` | thirteen trainings of a master at 0.6 of the pulse's height, nine on pulse R and four on pulse L, set up as the directed cases (fails on this design, Still open) |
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
| `signoff/` | sign-off configurations, locked limits and the pending list, with the configurations of the three changes of releases 1.0 to 1.2; `decks/` holds the project's own KLayout deck that sign-off runs |
| `eco/` | the patches of the late change, the skip flag (`eco/skip_flag/`) and the lock gate (`eco/lock_gate/`) as releases 1.0 to 1.2 applied them; the sources of this release already hold them |
| `doc/` | specification, interface note, integration notes and design review |
| `runs/` | run records, the table of runs and layout pictures |
| `tests/` | the pair cross-check, the generator of the partition's vectors, and inputs (the vectors among them) that the project's tests read or that its checks are shown to fail on |
