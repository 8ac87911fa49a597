Runs
====

One row per run that decided something. The sign-off's own figures of the last
recorded run of each level are in ``signoff.csv``, which ``signoff run
--record`` writes and later runs compare against. Timing is at the slow corner
(slow_1p08V_125C) with 5% derates and 240 ps setup uncertainty, in ns. Hold is
the worst hold slack where the run gives one. Area is the placed standard-cell
area without fill.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - echo_taps
     - ff7287a
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - placement_trial
     - 08a3579
     - pair_dsp
     - global route
     - -0.124 (placed), -0.888 (global route, no repair)
     - -4.60 (placed)
     - -0.54 (ideal clock)
     - 0
     - not run
     - 337,500
   * - placement_trial
     - 08a3579
     - partinico_phy
     - placement
     - -0.131
     - -0.131
     - not judged
     - not run
     - not run
     - 89,000
   * - routing_trial
     - c3a43c4 (copy)
     - pair_dsp
     - GDS
     - -1.268 (global route), +1.569 (flow's extraction, not trusted)
     - -619.8 (global route)
     - -0.032
     - 0
     - 0 (router)
     - 
   * - routing_trial
     - c3a43c4 (copy)
     - partinico_phy
     - GDS
     - -0.295 (routed, both corners in one session)
     - -1.70
     - -0.397
     - 0
     - 0 (router)
     - 
   * - signoff_first
     - c3a43c4 (copy)
     - pair_dsp
     - sign-off
     - -1.117
     - -123
     - +0.025
     - 0
     - 0 (kit deck)
     - 374,962
   * - signoff_first
     - c3a43c4 (copy)
     - partinico_phy
     - sign-off
     - -0.835
     - -4.81
     - -0.378
     - 0
     - fill density (7 rules)
     - 105,618
   * - timing_loop
     - afd8f1d
     - partinico_phy
     - bench probe
     - 
     - 
     - 
     - 
     - 
     - 
   * - chip_signoff_items
     - f27cb99
     - partinico_phy
     - sign-off checks on rebuilt copies
     - -1.036
     - 
     - -0.032 (func)
     - 10 (current RTL, stock adjustments)
     - 5 density rules
     - 
   * - chip_channel_and_tree
     - 7a2ab3f (with the changes it records)
     - partinico_phy
     - routed, sign-off timing and layout checks
     - -0.746
     - -10.66
     - +0.045
     - 0 (stock adjustments)
     - not run
     - 130,960
   * - pair_dsp_closure
     - 7a2ab3f (working tree)
     - pair_dsp
     - sign-off
     - +0.179 (sign-off and the flow's own report)
     - 0
     - +0.041
     - 0
     - 0 (kit deck)
     - 415,844
   * - bench_and_mutants
     - a592feb
     - partinico_phy
     - RTL function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - freeze_floorplan
     - a549bbb (working tree)
     - pair_dsp
     - global route (routed for the abstract)
     - +0.107 (placed), -0.504 (global route)
     - -2.42 (global route)
     - -0.002 (global route)
     - 0
     - 0 (router)
     - 378,758
   * - freeze_floorplan
     - a549bbb (working tree)
     - partinico_phy
     - global route, failed
     - -5.455 (placed), -3.239 (tree)
     - -21.2 (placed)
     - +0.046 (tree)
     - 3
     - not run
     - 103,138
   * - signoff_freeze
     - 83cdb1a
     - pair_dsp
     - sign-off
     - -0.265
     - -1.234
     - +0.021
     - 0
     - 0 (kit deck)
     - 419,732
   * - signoff_freeze
     - 83cdb1a
     - partinico_phy
     - sign-off
     - -1.936 (setup), -2.842 (recovery)
     - 
     - -0.318
     - 0
     - 0 (kit deck, density in)
     - 143,764
   * - handoff_views
     - 83cdb1a
     - both
     - hand-off views, read back in sta (func, slow)
     - -0.265 (pair_dsp), -2.842 (partinico_phy, recovery)
     - 
     - +0.128 (pair_dsp), -0.318 (partinico_phy)
     - 
     - 
     - 
   * - spi_reset_release
     - 60d12c5 (working tree, database of 83cdb1a)
     - partinico_phy
     - early constraint checks and bench
     - -2.842 (recovery, unchanged)
     - 
     - 
     - 
     - 
     - 
   * - pair_dsp_setup
     - 60d12c5 (working tree)
     - pair_dsp
     - sign-off (timing, layout and decks)
     - +0.256
     - 0
     - +0.023
     - 0
     - 0 (kit deck)
     - 418,680
   * - eco_bench
     - 2aaa71a (working tree)
     - partinico_phy, late change
     - RTL function checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - spare_cells
     - 60d12c5 (working tree)
     - partinico_phy
     - global route
     - -2.171 (tree), -2.829 (global route)
     - -155.2 (global route)
     - -0.195 (global route)
     - 0
     - not run
     - 106,024
   * - chip_clock_balance (run 9 after route repair)
     - 86b4808 (working tree)
     - partinico_phy
     - sign-off timing checks
     - -0.897
     - 
     - -0.051
     - 0
     - not run
     - 
   * - chip_clock_balance (preview of the release code)
     - c125f71 (working tree)
     - partinico_phy
     - sign-off timing checks
     - -0.906
     - -2.30
     - -0.085 (shift/fast)
     - 0
     - not run
     - 
   * - signoff_release
     - fa0026f
     - pair_dsp
     - sign-off, record and release bars
     - +0.256
     - 0
     - +0.023
     - 0
     - 0 (kit deck)
     - 418,680
   * - signoff_release
     - fa0026f
     - partinico_phy
     - sign-off, record
     - -0.916
     - -3.08
     - -0.070 (shift/fast)
     - 0
     - 0 (kit deck, density in)
     - 147,180
   * - eco_layout
     - 2aaa71a (working tree)
     - partinico_phy, late change
     - detailed route, two passes
     - -157.29
     -
     - -0.279
     -
     - 10,926 (router)
     - 154,699
   * - chip_clock_balance (trial after the release run)
     - 2947319 (working tree)
     - partinico_phy
     - route repair, stopped (RSZ-0074)
     - 
     - 
     - 
     - 
     - not run
     - 
   * - eco_layout (release database)
     - 1bb354c
     - partinico_phy, late change
     - detailed route, stopped after the first pass
     - not run
     - 
     - 
     - congested
     - 50,966 router violations
     - 
   * - chip_west_channel
     - 2b4552e (working build)
     - partinico_phy
     - sign-off timing checks
     - +0.043
     - 0
     - +0.041
     - 0
     - not run
     - 
   * - eco_layout (second version, preview sign-off)
     - b060446 (working build)
     - partinico_phy, late change
     - sign-off, preview configuration
     - -0.366
     - -3.95
     - met
     - 0
     - 0 (kit deck)
     - 
   * - signoff_closure
     - 03868cd
     - pair_dsp
     - sign-off, record and release bars
     - +0.256
     - 0
     - +0.023
     - 0
     - 0 (kit deck)
     - 418,680
   * - signoff_closure
     - 03868cd
     - partinico_phy
     - sign-off, record and release bars
     - +0.043
     - 0
     - +0.041
     - 0
     - 0 (kit deck, density in)
     - 132,578
   * - signoff_closure
     - e4b9803
     - partinico_phy, late change
     - sign-off, record and release bars
     - +0.109
     - 0
     - +0.019
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - signoff_closure (the change's first record run)
     - e4b9803
     - partinico_phy, late change
     - sign-off, record: FAIL, rtl stopped on a source file rewritten by a
       make beside it
     - +0.109
     - 0
     - +0.019
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - signoff_closure (first late-change layout of the clean run)
     - 03868cd
     - partinico_phy, late change
     - detailed route, stopped after three passes
     - -1.23 (flow's sta at global route)
     - 
     - 
     - 
     - 1,016 router violations
     - 
   * - CI trial (fresh clone, .ci/run)
     - 03868cd
     - all
     - make ci: FAIL, eco-check-cases wrote into a build folder that did
       not exist yet; passed at f4d2950 and again at ce51e15
     - 
     - 
     - 
     - 
     - 
     - 
   * - skip_flag_layout (incremental route started after the edits)
     - 07cfbfe
     - skip flag
     - detailed route; sign-off subset FAIL: 13 nets unrouted, fanout 10 at
       ``command_select[2]``
     - 
     - 
     - 
     - 
     - 0 router violations
     - 140,309
   * - skip_flag_layout (Metal2 to Metal5, jumper repair, Metal2 to Metal4)
     - c40f648 working tree
     - skip flag
     - detailed route: two antenna violations in each trial; the jumper
       repair stopped at 2,862 violations
     - 
     - 
     - 
     - 
     - 0 or 2,862 router violations
     - 140,309
   * - skip_flag_layout (Metal3 and Metal4 only)
     - 57b4f4d
     - skip flag
     - detailed route clean, no antenna violation; sign-off subset PASS
       (lock to levels, without bench, DRC, LVS and power)
     - +0.071
     - 0
     - +0.031
     - 0
     - 0
     - 140,309
   * - release_1_1_trial
     - cc9f301
     - all four levels
     - fresh clone, make signoff: pair_dsp, chip and late change SIGNOFF
       PASS; skip flag FAIL on its goal only (bench patch not in the clone)
     - +0.256, +0.043, +0.109, +0.071
     - 0
     - +0.023, +0.041, +0.019, +0.031
     - 0
     - 0 (kit deck, density in)
     - 
   * - release_1_1
     - 693ea9c
     - pair_dsp
     - fresh clone, make signoff and make release: SIGNOFF PASS (29 checks
       with --record, 30 under the release bars)
     - +0.256
     - 0
     - +0.023
     - 0
     - 0 (kit deck)
     - 418,680
   * - release_1_1
     - 693ea9c
     - partinico_phy
     - same run: SIGNOFF PASS (30 and 31 checks)
     - +0.043
     - 0
     - +0.041
     - 0
     - 0 (kit deck, density in)
     - 132,578
   * - release_1_1
     - 693ea9c
     - partinico_phy, late change
     - same run: SIGNOFF PASS (31 and 32 checks)
     - +0.109
     - 0
     - +0.019
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - release_1_1
     - 693ea9c
     - skip flag
     - same run: SIGNOFF PASS (31 and 32 checks), goal skip_flag_reads 269
     - +0.071
     - 0
     - +0.031
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - 1dca935
     - all
     - make ci: PASS in 9 min 36 s (model tests, chip bench, coverage and
       mutants through signoff --only, pair_dsp placement, check cases)
     - 
     - 
     - 
     - 
     - 
     - 
   * - lock_gate_layout (select loads back on the register)
     - dc5ac62 working tree
     - lock gate
     - detailed route clean; the threshold register drove 0.216 pF at a
       slew of 1.36 ns, setup +0.033 in the flow's session
     - +0.033
     - 
     - +0.040
     - 0
     - 0 router violations
     - 140,309
   * - lock_gate_layout (select loads on an ungated buffer)
     - dc5ac62
     - lock gate
     - detailed route clean, no antenna violation; sign-off subset PASS, 25
       of 25 (lock, logic, layout, decks, timing, levels); project checks
       pass on its netlist
     - +0.046
     - 0
     - +0.031
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - fe4f764
     - all
     - make ci: PASS in 10 min 12 s (model tests with each change's
       patches, chip bench, coverage and mutants through signoff --only,
       pair_dsp placement, check cases)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_2
     - 88c307c
     - pair_dsp
     - fresh clone, make signoff and make release: SIGNOFF PASS (29 checks
       with --record, 30 under the release bars)
     - +0.256
     - 0
     - +0.023
     - 0
     - 0 (kit deck)
     - 418,680
   * - release_1_2
     - 88c307c
     - partinico_phy
     - same run: SIGNOFF PASS (30 and 31 checks)
     - +0.043
     - 0
     - +0.041
     - 0
     - 0 (kit deck, density in)
     - 132,578
   * - release_1_2
     - 88c307c
     - partinico_phy, late change
     - same run: SIGNOFF PASS (31 and 32 checks)
     - +0.109
     - 0
     - +0.019
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - release_1_2
     - 88c307c
     - skip flag
     - same run: SIGNOFF PASS (31 and 32 checks), goal skip_flag_reads 269
     - +0.071
     - 0
     - +0.031
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - release_1_2
     - 88c307c
     - lock gate
     - same run: SIGNOFF PASS (31 and 32 checks), goal retrain_lock_cycles
       2,682 against 15,360; 0 cells added, removed, resized or moved
     - +0.046
     - 0
     - +0.031
     - 0
     - 0 (kit deck, density in)
     - 140,309
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - 0fe4475
     - all
     - make ci: PASS in 9 min 36 s (model tests with each change's
       patches, chip bench, coverage and mutants through signoff --only,
       pair_dsp placement, check cases)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release 1.2, first fresh clone (no record of its own)
     - 854eb7a
     - all five levels
     - fresh clone, make signoff: pair_dsp, chip and late change SIGNOFF PASS
       (29, 30 and 31 checks); the skip flag's and the lock gate's sign-offs
       were still running when the machine stopped, which ended the run; no
       make release. The run of release_1_2 replaced it
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - 15fff76
     - all
     - make ci: PASS in 17 min 53 s (model tests, chip bench 16 of 16,
       coverage and mutants through signoff --only, pair_dsp placement and
       the early runs of both levels)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_3 (first clone)
     - 15fff76
     - pair_dsp
     - fresh clone, make signoff: SIGNOFF PASS (29 checks)
     - +0.305
     - 0
     - +0.009
     - 0
     - 0 (kit deck)
     - 423,163
   * - release_1_3 (first clone)
     - 15fff76
     - chip
     - same run: SIGNOFF FAIL on slack (setup into pair_swapped, shift hold
       from spi_mosi_i); floorplan and idle power checks failed
     - -0.087
     - -0.087
     - -0.145 (shift, typ)
     - 0
     - 0 (kit deck, density in)
     - 134,316
   * - release_1_3 (dev build, timing ECO)
     - a19fc3e
     - chip
     - chip from the tree on with the second shift hold repair and the
       timing ECO stage: signoff --only parasitics,slack 36 of 36
     - +0.064
     - 0
     - +0.057
     - 0
     - 
     - 
   * - release_1_3
     - 8ca226d, d9ecef3
     - pair_dsp
     - fresh clone, make signoff: SIGNOFF PASS (29 checks); make release:
       SIGNOFF FAIL on mutants by the chip bench alone (25 of 30, 13 of 20)
     - +0.280
     - 0
     - +0.005
     - 0
     - 0 (kit deck)
     - 423,203
   * - release_1_3
     - 8ca226d, d9ecef3
     - chip
     - same run: SIGNOFF PASS (30 checks); make release: SIGNOFF FAIL on levels alone (pair_dsp's release verdict)
     - +0.068
     - 0
     - +0.073
     - 0
     - 0 (kit deck, density in)
     - 134,402
   * - release_1_4 (first build)
     - 8d30d45
     - pair_dsp
     - fresh clone, make signoff: SIGNOFF PASS (29 checks); make release:
       SIGNOFF PASS (30 checks), mutants by the chip bench alone 26 of 30 and
       14 of 20
     - +0.132
     - 0
     - +0.008
     - 0
     - 0 (kit deck)
     - 423,212
   * - release_1_4 (first build)
     - 8d30d45
     - chip
     - same run: SIGNOFF FAIL on slack (setup into the loop filter's
       phase_sum[18] after the ECO's pin swaps)
     - -0.0055
     - -0.0055
     - +0.051
     - 0
     - 0 (kit deck, density in)
     - 134,510 (rounded)
   * - release_1_4 (dev build, timing ECO)
     - c49cb1c
     - chip
     - copy of the first build's folder, timing ECO by sizing alone:
       signoff --only parasitics,slack 36 of 36
     - +0.119
     - 0
     - +0.051
     - 0
     - 
     - 
   * - release_1_4 (first build, c49cb1c pulled in)
     - c49cb1c
     - pair_dsp
     - c49cb1c pulled into the first build's folder, make signoff: SIGNOFF
       PASS (29 checks); make release: SIGNOFF PASS (30 checks), 26 of 30
       and 14 of 20 by the chip bench alone
     - +0.132
     - 0
     - +0.008
     - 0
     - 0 (kit deck)
     - 423,212
   * - release_1_4 (first build, c49cb1c pulled in)
     - c49cb1c
     - chip
     - same run, chip rebuilt from its timing ECO on: SIGNOFF PASS (30
       checks); make release: SIGNOFF PASS (31 checks)
     - +0.119
     - 0
     - +0.051
     - 0
     - 0 (kit deck, density in)
     - 134,525
   * - release_1_4 (fresh clone)
     - 2a4a00d, 24994a1
     - pair_dsp
     - fresh clone, make signoff: SIGNOFF PASS (29 checks); make release:
       SIGNOFF PASS (30 checks), 26 of 30 and 14 of 20 by the chip bench
       alone
     - +0.305
     - 0
     - +0.009
     - 0
     - 0 (kit deck)
     - 423,160 (rounded)
   * - release_1_4 (fresh clone)
     - 2a4a00d, 24994a1
     - chip
     - same run: SIGNOFF PASS (30 checks); make release: SIGNOFF PASS (31 checks)
     - +0.111
     - 0
     - +0.056
     - 0
     - 0 (kit deck, density in)
     - 134,490 (rounded)
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - 24994a1
     - all
     - make ci: PASS in 12 min 55 s, beside the fresh clone's make signoff
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase
     - 044b753
     - chip bench
     - make master-phase, clean checkout: 14 of 17 cases fail (no link-up
       from 4.6 to 12 ns)
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (CI function trial)
     - 044b753
     - chip bench
     - make ci-function, clean checkout: design, bench (16 runs), coverage
       and mutants PASS with the new bench tasks; SIGNOFF PARTIAL as the
       target intends
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (pre-cursor taps)
     - bd51ed2
     - chip bench
     - make master-phase NOISE_SEEDS="1 2 3 4" in the working checkout: 15
       of 17 cases pass at the bench's own noise, 59 of 68 over four seeds
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_5 (first run)
     - bd51ed2, 1f083eb
     - both
     - make signoff: pair_dsp electrical fails (history RAM A_DOUT at 69.5
       fF against 64); chip clocks fail (port skew 0.557 ns) and
       port-register skew across the boundary 0.598 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - 1f083eb
     - all
     - make ci: PASS in 13 min 2 s, beside the first run
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_5 (second run)
     - 201c853
     - pair_dsp
     - make signoff, stopped after pair_dsp failed electrical (history RAM
       A_DIN slew 0.661 ns against 0.595)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_5 (third run)
     - bcfb4e4
     - pair_dsp
     - make signoff: SIGNOFF PASS (28 checks)
     - +0.299
     - 0
     - +0.031
     - 0
     - 0 (kit deck)
     - 432,901 (sign-off cell area)
   * - release_1_5 (third run)
     - bcfb4e4
     - chip
     - same run: SIGNOFF PASS (29 checks); every project check passed
     - +0.165
     - 0
     - +0.091
     - 0
     - 0 (kit deck, density in)
     - 135,327 (sign-off cell area)
   * - release_1_5 (release bars)
     - bcfb4e4
     - both
     - make release: pair_dsp SIGNOFF FAIL (mutants by the chip bench alone
       24 of 30, bar 85%; 14 of 20 in control); chip SIGNOFF FAIL on levels
       only (29 checks pass, mutants 28 of 30 and 16 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - 6a8d870
     - all
     - make ci: PASS in 14 min 25 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - after_release_1_5
     - 2e16e09
     - pair_dsp
     - make signoff (bench of 2e16e09): 28 checks pass; mutants fails only
       on the stale release row of signoff/pending (26 of 30, 15 of 20)
     - +0.299
     - 0
     - +0.031
     - 
     - 0 (kit deck)
     - 
   * - after_release_1_5
     - 2e16e09
     - chip
     - same run: 29 checks pass, levels open on the stale release row;
       every project check passed
     - +0.152
     - 0
     - +0.043
     - 
     - 0 (kit deck, density in)
     - 
   * - master_phase (pulse L)
     - 2e16e09
     - chip bench
     - make master-phase NOISE_SEEDS="1 2 3 4": 89 of 295 cases fail,
       every pulse L age from 6.0 to 15.9 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - after_release_1_5 (mutants)
     - 7586ac8
     - pair_dsp
     - signoff run --only mutants: 26 of 30 and 14 of 20 by the chip bench
       alone; FAIL only on the stale release row of signoff/pending
     - 
     - 
     - 
     - 
     - 
     - 
   * - after_release_1_5 (merged bench)
     - 2f4d80e
     - both
     - signoff run --only design,bench: PASS (15 and 16 bench items)
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI trial (fresh clone, .ci/run, empty HOME)
     - 31531ee
     - all
     - flow through placement, chip design, bench, coverage and mutants
       passed, no FAIL line; exit status not captured (about 17 min)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_6
     - ab16bcb
     - pair_dsp
     - make signoff on 2e16e09's layout: SIGNOFF PASS, 29 checks; make
       release: SIGNOFF PASS, 30 checks, mutants by the chip bench alone
       26 of 30 and 14 of 20
     - +0.299
     - 0
     - +0.031
     - 
     - 0 (kit deck)
     - 
   * - release_1_6
     - ab16bcb
     - chip
     - make signoff: SIGNOFF PASS, 30 checks, every project check passed;
       make release: SIGNOFF PASS, 31 checks
     - +0.152
     - 0
     - +0.043
     - 
     - 0 (kit deck, density in)
     - 
   * - master_phase (rate of training)
     - 59d183f
     - model
     - band_study.py --genie, --conditioning and held taps: LMS on the
       error's value with correct decisions also stops near 4 to 5 in the
       band; no mend found
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_7
     - ad1aab7
     - both
     - make gds pair_dsp-abstract from an empty folder, core rings 5 um
       apart; pair_dsp's figures as in release 1.6
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1_7
     - ad1fcf3
     - pair_dsp
     - make signoff: SIGNOFF PASS, 29 checks (own/topmetal2_wide, no
       marker); make release: SIGNOFF PASS, 30 checks, mutants by the chip
       bench alone 26 of 30 and 14 of 20
     - +0.299
     - 0
     - +0.031
     - 
     - 0 (kit deck and own deck)
     - 432,900
   * - release_1_7
     - ad1fcf3
     - chip
     - make signoff, first run: SIGNOFF FAIL on electrical alone (one
       nor4_1 at 2.90 ns slew, limit 2.51 ns); own/topmetal2_wide no marker
     - 
     - 
     - 
     - 
     - 0 (kit deck and own deck, density in)
     - 
   * - release_1_7
     - 327c2cb
     - chip
     - timing ECO sizes the gate up; make signoff (the partition's run
       kept): SIGNOFF PASS, 30 checks, every project check passed;
       make release: SIGNOFF PASS, 31 checks; CI trial passed
     - +0.141
     - 0
     - +0.052
     - 
     - 0 (kit deck and own deck, density in)
     - 138,471
   * - release_1_7
     - 327c2cb
     - chip
     - signoff --only electrical,timing on the ECO's GDS: electrical 19 of
       19, timing passed (SIGNOFF PARTIAL); started the full sign-off
     - +0.141
     - 
     - +0.052
     - 
     - 
     - 
   * - master_phase (start trial)
     - 78352ac, sources changed by hand
     - chip bench
     - make master-phase NOISE_SEEDS="1 2 3" with the reset taps' main tap at
       512 and the b_1 preset at 24 L (not committed): 31 of 236 cases fail,
       7 to 12 ns on pulse L in every sweep; no mend
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (directed cases)
     - 88057a4
     - chip bench
     - make master-phase-directed: 4 of 6 cases fail on release 1.7's RTL
       (pulse L at 10.5, 13.3, 13.7 and 12.4 ns)
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (CI function trial)
     - 88057a4
     - chip bench
     - make ci-function with the bench's lag-0 echo and NEXT: lock, design,
       bench (16 runs), coverage and mutants PASS, the same survivors as
       release 1.7; SIGNOFF PARTIAL as the target intends
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (link error dump)
     - 6162d39
     - chip bench
     - single master-phase runs with scripts/link_error_dump.sv: link error
       rms 27 to 36 units with 1 count of noise while MSE reads 31; the
       register cannot fall below 31
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (training rules trial)
     - 5e318cb
     - chip bench
     - make master-phase NOISE_SEEDS="1 2 3 4": 10 of 295 fail (5 out of
       range); make master-phase-directed: 6 of 6 pass; signoff run --only
       lock,design,bench: train_slave, idle_wake, spi fail; reverted in
       8a7135f
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (training rules variants)
     - 5e318cb, sources changed by hand
     - chip bench
     - sweeps of 295: 15, 26, 23, 42, 263, 10, 12, 32, 19 and 90 failures;
       with the old start the chip bench passes but 5 of 6 directed cases
       fail; no mend (run record Master receive phase)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pair_dsp (training rules trial)
     - 5e318cb
     - pair_dsp
     - make gds: 8_grt stopped with ORD-2018 in repair_design after the
       bypass of chained rebuffers; the stage finished with the route repair
       unbuffered (4a944fd, +0.105 ns on the route estimate); reverted with
       the trial, no layout kept
     - 
     - 
     - 
     - 
     - 
     - 
   * - master_phase (measured start variants)
     - 08d2b0e, sources changed by hand
     - chip bench
     - master-phase-low, the sweep over seeds 0 to 4 and the directed
       cases for five starts: 10, 10, 10, 9 and 9 of 13; 257, 260, 262, 278
       and 274 of 295; 4, 5, 6, 4 and 4 of 6 pass; the chip bench's 16
       items pass for the two windowed starts, 15 for the held start
       (run record Master receive phase, Measured start)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pair_dsp (held start, uncommitted)
     - 08d2b0e, sources changed by hand
     - pair_dsp
     - make gds: final; setup path from the start's sums through its
       multipliers into b_1; utilization 62.5% with RAMs, 55.4% flat
     - -0.182
     - -1.516
     - 0.053
     - 
     - 0
     - 403,416
   * - master_phase (measured start)
     - 82a31c3
     - chip bench
     - master-phase-low 9 of 13, sweep over seeds 0 to 4 274 of 295,
       directed 4 of 6 pass; train_master with 17 receive-phase cases
       passes at 82f735f and fails on release 1.7's RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - pair_dsp (measured start)
     - 82a31c3
     - pair_dsp
     - make signoff: final before the partition's timing ECO (9_route),
       far-echo product chain; 62.1% with RAMs, 56.3% logic rows
     - -0.267
     - -1.021
     - 0.054
     - 
     - 0
     - 
   * - pair_dsp (timing ECO)
     - e37b7ad
     - pair_dsp
     - 9_timing_eco on the routed partition: 8 endpoints, 6 cells sized,
       detailed route with 0 violations
     - 0.150
     - 0
     - 0.054
     - 
     - 0
     - 
   * - release_1_8 (first make signoff)
     - e37b7ad
     - both
     - make signoff: pair_dsp SIGNOFF PASS (29 checks); the chip failed
       gatesim 12 of 24, every final run from seed 2 at 304 ns (the bench
       judged RX_DV before the pin reset)
     - 0.150
     - 0
     - 0.022
     - 
     - 0
     - 446,934
   * - release_1_8 (make signoff)
     - b28f7ff
     - both
     - make signoff: SIGNOFF PASS on pair_dsp (29 checks) and the chip (30
       checks), every project check passed; chip figures in the second row
     - 0.150
     - 0
     - 0.022
     - 
     - 0
     - 446,934
   * - release_1_8 (make signoff, chip)
     - b28f7ff
     - partinico_phy
     - as above
     - 0.189
     - 0
     - 0.053
     - 
     - 0
     - 138,263
   * - release_1_8 (make release)
     - b28f7ff
     - both
     - make release: SIGNOFF PASS on pair_dsp (30 checks) and the chip (31
       checks); mutants by the chip bench 27 of 30 and 15 of 20 on both
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI trial
     - 6173315
     - both
     - .ci/run in a fresh clone with an empty HOME and no lock folder beside
       it: model tests 225 pass, the chip's bench 16 of 16, coverage and
       mutants pass, the placed partition's floorplan check and both early
       runs PARTIAL as wanted, exit status 0 in about 25 minutes
     - 
     - 
     - 
     - 
     - 
     - 
