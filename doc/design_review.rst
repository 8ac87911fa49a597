Design review of the plan
=========================

Each finding below is a failing case worked through the plan before any design
work, the fix that the plan now carries, and the test or run that covers it.
The DR rows come from the review of the plan against the requirements. The SR
rows came later from a second reading of the plan and the requirements, in
which nothing was run. Bench runs are named by their plusargs. The last section
says what has been run so far and what it showed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Chip select held the whole SPI domain in reset, so every write was
       followed by a second request that wrote address 0 with 0. A reset
       release synchronized on SCK lost the first two bits of the first frame
       after a pin reset, and a read had no time to fetch an indirect word.
     - high
     - Chip select clears only the bit counter and shift register. The
       request toggle and held word are cleared by the pin reset alone. Reads
       carry a turnaround byte. MOSI is sampled and MISO launched on the rising
       SCK edge.
     - bench ``test=spi``; MISO output budget in sign-off timing
   * - DR-2
     - The steer register at stage 9 launched 24 ns after ``conv_clk`` and
       missed the 20 ns output budget by about 4.5 ns at the slow corner.
     - high
     - The steer register launches at 8 ns, as stage 12 of the 16-cycle loop.
     - sign-off timing of ``vcxo_steer_o``; loop-latency script on the netlist
   * - DR-3
     - MII RX outputs launched at 8 ns changed inside the MAC's 10 ns hold,
       and a minimum output delay of 0 would not catch it.
     - medium
     - Launch at 16 ns, with ``-min -10`` on ``mii_rx*``, ``mii_crs_o`` and
       ``mii_col_o``.
     - output hold of those ports in sign-off timing at slow and fast
   * - DR-4
     - Without pair deskew a pair skew of 45 ns built each nibble from two
       symbol periods, and no frame got through.
     - high
     - ``pcs_rx`` deskews each pair by 0 to 3 symbols, chosen from the idle
       streams.
     - bench ``test=workload`` with 45 ns of pair skew
   * - DR-5
     - Port budgets were locked for ``func`` only, so the scan pads had no
       budget in ``shift``.
     - high
     - Converter and MII budgets apply in both modes, with a catch-all entry
       for the rest. The shift SDC defines ``sysclk`` alone.
     - ``signoff run --early`` and full timing in ``shift`` at both levels
   * - DR-6
     - In energy-detect idle neither die transmitted, so two idle dies never
       found each other after a cable was replugged.
     - high
     - ``idle_burst`` sends a short burst at a set interval while the link is
       down. Energy detect ignores the die's own burst and its echo.
     - bench ``test=idle_wake`` (pull and replug against an idle partner)
   * - DR-7
     - Entering idle mid-frame stopped the MII gate with RX_DV high, and stale
       words came out on wake.
     - medium
     - MII output and DAC registers run on the ungated clock and are held idle
       while the link is down. The gate closes after RX_DV falls, and the
       elastic buffer is cleared on wake.
     - bench ``test=idle_wake`` (lock dropped mid-frame)
   * - DR-8
     - In shift, scan flops drove asynchronous resets, so a 0011 pattern
       cleared chains mid-shift.
     - medium
     - In test mode every derived reset follows ``rst_n_i`` directly, inside
       ``pair_dsp`` too.
     - scan shift simulation on the final netlists of both levels
   * - DR-9
     - Partitions of 1,080 by 605 um held their cells and RAMs at 68.5% while
       the chip's channels stood at 19%.
     - high
     - Partitions of about 1,200 by 635 um, an east column of 140 um, and a
       utilization figure for each level beside the flat 53%.
     - placed trial of both levels with the floorplan check
   * - DR-10
     - The history RAM turned by 90 degrees put its Metal4 supply pins
       parallel to the Metal5 stripes, so no via joined them.
     - high
     - All RAMs upright, the history RAM on the inner edge at the west end,
       placed by script with 40 um gaps.
     - global route and grid of ``pair_dsp``; floorplan check in CI
   * - SR-1
     - The PDM drove the steer pin in slave mode only, so a master, and any
       die in idle, held the VCXO at one end of its pull range, and a slave
       whose part lies the other way could never lock.
     - high
     - The PDM and steer register run on the ungated clock, reset by the pin
       reset only, at 50% density whenever the loop is not active.
     - bench ``test=idle_wake`` (steer density in master mode and in idle)
   * - SR-2
     - A slave woken by the master's burst listened silently while the master
       stayed idle, so the link never started.
     - high
     - A woken slave answers each burst that it hears twice its own
       echo-ignore window after energy detect stops hearing it, until it hears
       continuous training. The master starts its solo
       phase on hearing one. No bursts in later states.
     - bench ``test=idle_wake`` (slave wakes first)
   * - SR-3
     - With the root gates closed, an indirect SPI access to a partition was
       lost or waited until wake. A datapath reset during an access left the
       register side waiting for ever.
     - high
     - The register domain holds the pair's root gate open from request to
       completion. In datapath reset accesses are refused with a status bit
       and a pending request is cleared.
     - bench ``test=spi`` (access in idle and during the datapath reset)
   * - SR-4
     - With a pair skew of half a symbol, the two pairs' phase detectors
       cancelled in a loop that summed them.
     - medium
     - The phase error comes from one pair, chosen by a register. The other
       pair's FFE and DFE absorb its fixed offset.
     - bench ``test=train_slave`` with 20 ns of pair skew

Status
------

What was run on the design as it stands at RTL freeze (a592feb, built at
83cdb1a), and what it showed. Bench figures come from ``signoff run
signoff/partinico_phy.toml --only bench`` and the sign-off's own runs, and the
project's own checks from ``make checks``. Each row names the run records that
hold the figures:

* Bench: Bench, coverage and mutants at RTL freeze
* Sign-off: Sign-off at RTL freeze
* Floorplan: Floorplan at RTL freeze
* Timing loop: Slave timing loop in training
* Reset: Pin reset at the SPI registers

All twelve bench runs pass, on the RTL and on both netlists of the freeze
build. With the checks added since (pin reset release, LOCK write latency,
carrier sense), all twelve pass again on the RTL and on both netlists. The
release run at fa0026f (Sign-off at release) passed them again on both
netlists of its own build, and so did the closure run at 03868cd (Sign-off at
closure), in which both levels signed off: the recovery from ``rst_n_i`` and
the chip's hold in both modes, open at RTL freeze, are met there.

The late change (the ``SKIP`` register and the history freeze) and the skip
flag have their own review below.

Release 1.3 (run record Release 1.3) laid both levels from sources that hold
the late change, the skip flag and the lock gate, with five faults mended, and
release 1.4 (run record Release 1.4) lays them again from the same sources
with two bench checks added. The sign-off of each level in both runs ran the
whole bench, every run that this review's rows name among them, on the RTL and
on that level's final netlist.

.. list-table::
   :header-rows: 1
   :widths: 8 54 14 24

   * - Id
     - Result
     - Records
     - State
   * - DR-1
     - ``test=spi`` passes: back-to-back writes at 20 MHz with CS_n rising
       2 ns after the last edge, indirect reads, a frame in the first SCK cycle
       after the pin reset. Routed, the MISO output meets its budget at every
       corner. The recovery from ``rst_n_i`` to the SPI registers misses by
       2.842 ns at the slow corner, through hold delay cells on the pin. The
       pin may rise only while chip select is high, which every bench run now
       asserts. The recovery is met from the release run on, and at closure.
     - Bench, Sign-off, Reset, Sign-off at closure
     - fixed
   * - DR-2
     - The loop-latency check counts 12 cycles from the ADC capture register
       to the steer register on the synthesized and final netlists.
       ``vcxo_steer_o`` meets setup by 10.70 ns and hold by 7.15 ns at slow and
       7.45 ns at fast.
     - Sign-off
     - fixed
   * - DR-3
     - ``-min -10`` stands on the MII receive outputs. ``mii_rxd_o`` meets
       setup by 2.16 ns at slow and the receive outputs meet hold by 5.69 ns at
       fast.
     - Sign-off
     - fixed
   * - DR-4
     - ``test=workload`` passes with 45 ns of skew on pair B (DESKEW reads 1)
       and frames checked end to end.
     - Bench
     - fixed
   * - DR-5
     - ``signoff run --early`` passes ``sdc``, ``constrained`` and
       ``exceptions`` in both modes at both levels. Shift-mode setup is met at
       both levels, ``pair_dsp`` meets shift hold, and the chip missed it by
       0.318 ns at RTL freeze on the same internal paths as in func. At
       closure the chip meets hold in both modes (+0.041 ns).
     - Sign-off, Sign-off at closure
     - fixed
   * - DR-6
     - ``test=idle_wake`` reaches its first link, and after the pull the die
       stays idle until the partner's activity wakes it. The cut frame ends in
       eight RX_ER nibbles, as the specification's PCS section fixes.
     - Bench
     - fixed
   * - DR-7
     - ``test=drop_lock`` clears the lock inside a long frame. RX_DV falls
       256 symbols later, the die holds its break-link silence until the
       partner has left the link too, and the relink passes through the
       slave's states in order.
     - Bench
     - fixed
   * - DR-8
     - The scan-shift check shifts 0011 intact through all ten chains of the
       final netlists, and every chain is held at 0 with the reset pin low.
     - Sign-off
     - fixed
   * - DR-9
     - ``pair_dsp`` places at 59.7% with RAMs (53.2% logic) and the chip at
       53.0% flat, and ``check_floorplan.py`` passes on both.
     - Floorplan
     - fixed
   * - DR-10
     - All RAMs upright, placed by script. Global route of ``pair_dsp`` has no
       overflow, and sign-off's macro, grid and IR checks pass on it (0.026%
       static drop).
     - Floorplan, Sign-off
     - fixed
   * - SR-1
     - ``test=idle_wake`` measures the steer density at 50% (0.49 to 0.51)
       in master mode and in idle.
     - Bench
     - fixed
   * - SR-2
     - The slave answers bursts in the wake state and the master starts its
       solo on hearing one. ``test=train_master`` passes, and
       ``test=train_slave`` goes through wake, acquire, equalizer, echo, NEXT
       and link and passes.
     - Bench, Timing loop
     - fixed
   * - SR-3
     - ``test=spi`` passes indirect accesses with the link idle (root gate
       held open) and refusals during the datapath reset (STATUS bit 10).
     - Bench
     - fixed
   * - SR-4
     - The phase error comes from one pair, selected by ``TIMING`` bit 6.
       ``test=train_slave`` with 20 ns of skew passes, also from three random
       register starts, once the loop filter sums 16 symbols, holds the
       integrator at the rails and locks on a target of ``L/32``.
     - Timing loop, Bench
     - fixed

Review of the late change and the skip flag
-------------------------------------------

The late change as released in 1.0 and the skip flag's specification were
each reviewed once, before the flag's patches were written, by a reviewer who
had no part in them and got only the requirements and the sections concerned
(Late change, Skip flag, Resets, Symbol schedule, and the interface note's SPI
registers and Where requests meet). The LC rows are about the late change and
the SF rows about the flag. Where the fix is a rule of the documents, the
silicon of 1.0 stays as it is. Where no test covers a row yet, the last column
says so. Release 1.2 added the lock gate for LC-1 and bench cases for LC-2,
LC-3 with SF-6 and LC-4, and the rows name them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-1, SF-1
     - ``SKIP`` is 128 after lock, and a retrain follows (loss of lock with
       ``CTRL`` bit 2, a return to idle, ``CTRL`` bit 1 or a datapath reset
       pulse). Only the pin reset restores 0x800, so acquire pulls in with
       errors of about 250 rms and drops most phase errors.
     - high
     - The lock gate drops phase errors only while timing is locked
       (specification, Lock gate), outside manual mode (LG-1).
     - bench ``test=retrain``: with ``SKIP`` left at 0x080, every route
       locks again within the specification's retrain bound; without the
       gate the flag sets before the lock, and three routes do not lock
       within 30,720 cycles
   * - LC-2
     - A write of 1 to ``SKIP`` bit 12 reaches the freeze flop in the cycle of
       the loss-of-lock pulse. The resume wins, so that loss does not freeze
       the history.
     - medium
     - None in 1.0. The interface note states that the resume wins
       (Where requests meet). The pulse is one cycle long, so software that
       resumes while the link is unstable can miss one freeze.
     - bench ``test=lock_resets``: the lock is cleared at a known edge by a ``LOCK`` write,
       and a pair A resume that reaches ``SKIP`` at that edge or up to two
       after it leaves pair A capturing, one or two before it leaves it
       frozen, while pair B freezes every time. The pins cannot show that the
       lock's falling edge is the cycle of the internal loss pulse.
   * - LC-3, SF-6
     - The edge at which a ``SKIP`` threshold write takes effect is given two
       ways ("one cycle after its command", and the common register write
       timing), and a compare at that edge may use either value.
     - medium
     - The specification now says that a compare at edge E uses the value
       that ``SKIP`` held before E and that ``SKIP`` writes follow the common
       write timing. Which value a compare within one edge of the load uses
       is free.
     - bench ``test=lock_resets``: a write from 0x800 to
       0x080 that reaches ``SKIP`` one edge before a compare sets the flag,
       and one at the compare's edge does not; the reverse write gives the
       opposite, and a write one edge before the kept result's compare
       leaves the kept result as compared
   * - LC-4
     - A frozen pair, a datapath reset pulse, then a history read: whether the
       datapath reset clears the write pointer is not stated.
     - medium
     - Specification (Loss of lock and the history freeze): the datapath
       reset and the partition restart clear the write pointer and end a
       freeze, and the RAM keeps its words, so a read after either returns
       the frozen history rotated by the stopped pointer.
     - bench ``test=lock_resets``: each frozen word for
       address ``a`` reads back at address ``P + a`` after a datapath reset
       (``P`` = 173 in the run), and the freeze bits read 0
   * - LC-5
     - The freeze latency from the fall of the lock to the fall of
       ``hist_capture`` is not given as edges.
     - medium
     - None in this release. The bench checks the frozen words (address 255
       the last word before the loss) rather than the edge.
     - bench ``test=impulse``, ``test=drop_lock``
   * - LC-6
     - The requirements place the logic beside the history SRAMs, but the
       compare sits in the timing recovery.
     - medium
     - None. The freeze gates sit at each partition's capture pin, the
       nearest chip-level point to the history RAMs inside the partitions.
       The compare reads the timing recovery's own error register, so the
       loop keeps its 12 cycles.
     - loop-latency check on the chip's netlist
   * - LC-7, SF-3, SF-8
     - "Registers are cleared by the pin reset only" and "hardware writes only
       ``STATUS`` fields" are false for ``STATUS`` bit 13 and ``SKIP`` bits
       12 and 13.
     - low
     - The interface note and the Resets table list those bits as cleared by
       the datapath reset too, and name the bits that hardware writes.
     - documents only
   * - LC-8, SF-4
     - ``valid`` and ``loop_enable`` are not defined where the drop is, and
       invalid decisions and the master role are not covered.
     - low
     - The Skip flag section defines both, with a table of the loop enable by
       state and role, and gives the edge of the drop.
     - bench ``test=impulse``: the skip compare with the loop off and on, and
       a clean link at the reset ``SKIP``
   * - LC-9
     - A correlation soon after a software resume mixes old and new history
       words.
     - low
     - None. Software resumes capture only with the sequencer out of its
       capture steps, as the specification's start-up order gives.
     - none: no register can request a correlation (only the sequencer's
       solo and echo steps do, at a cycle that ``STATUS`` shows to one poll),
       and the echo seed that it gives is rounded and then moved by the
       LMS, so the words it used cannot be told apart over SPI
   * - SF-2
     - The claim that no drop is lost between a read and the clearing write
       is false: a drop after the read and before the write is cleared
       unseen.
     - medium
     - The claim is withdrawn. Software that must see every drop writes 1
       first and reads afterwards.
     - bench ``test=impulse``: a write of 1 one cycle before a drop leaves the
       flag set, and one after it clears the flag
   * - SF-5
     - The value that a read returns is worded two ways ("before the cycle"
       against "before the edge").
     - low
     - A read that fetches at edge F returns the flag as it stood just before
       F, and a drop at F is seen by the next read.
     - bench ``test=impulse``: reads and writes of 1 forced onto the edges
       before, at and after a drop
   * - SF-7
     - The kept compare result is not cleared on a return to idle, so the
       first phase error of the next acquire can use the result kept from
       before and set the flag.
     - low
     - Documented in the Skip flag section. The kept result is cleared by the
       datapath and pin resets only.
     - bench ``test=impulse``: after a return to idle from manual mode, a
       kept result over the threshold sets the flag in acquire, and a held
       error of +1,008 at the reset ``SKIP`` does not

Review of the lock gate
-----------------------

The lock gate's specification was reviewed once, before its testbench patch
and its layout were final, by a reviewer who had no part in it and got only
the requirements and the sections concerned (Start-up with the sequencer's
states, Resets, Late change, Skip flag, Lock gate and Symbol schedule, and the
interface note's Symbol phase, SPI registers and Where requests meet). Each
LG row is a case worked through that text, the fix that the documents or the
patches now carry, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LG-1
     - A locked slave in manual mode changes its phase (coefficients loaded,
       or the loop held with ``ADAPT`` bit 5 clear and then set again) with
       ``SKIP`` at 0x080. The lock is still set, so the pull-in is gated
       open and most phase errors are dropped, as in release 1.1. A lock
       that never falls never closes the gate.
     - high
     - Specification (Lock gate, Retrains): manual mode has no restart, the
       detector keeps updating there, and software that retrains in manual
       mode keeps the software rule of release 1.1. An armed register
       cleared on every loop start would close the case in logic, but needs
       a spare flop and two gates beside the timing recovery, where none are
       left.
     - none; the documents carry the rule
   * - LG-2
     - Nothing said that the lock stays clear from a restart or datapath
       reset until acquire, through the break-link hold, idle and wake.
     - high
     - Specification (Lock gate, Retrains): in idle and wake the partitions'
       clocks are stopped and no decision is valid, so the detector holds
       the lock clear until acquire.
     - bench ``test=retrain``: ``STATUS`` bit 5 is 0 at the entry to acquire
       on every route
   * - LG-3
     - A write of ``CTRL`` bit 1 outside idle was not defined, and might start
       a pull-in with the lock still set.
     - medium
     - Specification (Lock gate, Retrains): the write arms the sequencer and
       changes no state outside idle, so the route is a datapath reset or a
       return to idle with ``strap_train_i`` low, followed by the write.
     - bench ``test=retrain``, route ``CTRL`` bit 1
   * - LG-4
     - The retrain from snapshot 0 has no cycle in which the loop becomes
       enabled, since the slave's loop runs in the link state and in
       equalizer training, and the tail of a burst after the lock falls is
       no longer dropped.
     - medium
     - Specification (Lock gate, Retrain bound): that route counts from the
       fall of the lock, and the tail that release 1.1 dropped now reaches
       the loop, as stated under Retrains.
     - bench ``test=retrain``, route ``CTRL`` bit 2
   * - LG-5
     - A datapath reset in manual mode with ``ADAPT`` bit 5 set enables the
       loop at the reset's release, which was not one of the bound's starts.
     - low
     - Specification (Lock gate, Retrain bound): added to the table of
       starts.
     - none; the retrain run does not take this route
   * - LG-6
     - Where the gate acts was not stated. If the block sum and the flag took
       different copies of the lock, or one took a registered copy, the flag
       could set on a kept phase error or miss a dropped one at the lock's
       edges. "The cycle of the compare, the end of phase 4" mixed a cycle
       with an edge.
     - medium
     - Specification (Lock gate): ``locked`` is the detector's output
       register, the block sum and the flag take the same gated rule, and the
       text names the edges.
     - sign-off equivalence of the chip's netlist; bench ``test=retrain``
   * - LG-7
     - At the reset ``LOCK`` the lock can rise while the errors are still
       near 250 rms, and ``T`` then applies to the rest of the pull-in.
     - medium
     - Specification (Lock gate, Retrains): the gate holds only up to the
       lock's rise, ``T`` then slows the rest of the pull-in, and a lock that
       the errors push back above ``LOCK`` falls and closes the gate again.
     - bench ``test=retrain``: the lock measured to its first rise on every
       route. The flag is judged only up to the lock: it reads 1 at the first
       read with the lock on every route, which this row allows, and no run
       retrains with errors within ``T`` after the lock and judges the flag
       there
   * - LG-8
     - The interface note still said that a symbol over the threshold is
       skipped, and listed only the reset ``SKIP`` as a case in which the
       flag never sets.
     - medium
     - Interface note (SPI registers, Where requests meet): the ``SKIP`` row,
       the ``STATUS`` bit 13 paragraph and a new entry for the lock against
       the compare.
     - documents only
   * - LG-9
     - "Software no longer writes 0x800" assumes a driver can tell release
       1.2 from 1.1, and ``ID`` reads the same code on both.
     - medium
     - Specification (Lock gate, Retrains): the release 1.1 rule stays
       correct on 1.2 and costs nothing, so a driver that cannot tell the
       releases apart keeps it.
     - documents only
   * - LG-10
     - The Skip flag and Late change sections still said that a drop can come
       as soon as a datapath reset ends in manual mode, left "while unlocked"
       out of the list of cases without a drop, and said that software writes
       ``T`` once the loop has locked as if it had to.
     - low
     - Each sentence now names release 1.1 or 1.2 where they differ.
     - documents only
   * - LG-11
     - The bound's margin for the mean-square error's lag behind the settled
       phase was not given.
     - low
     - Specification (Lock gate, Retrain bound): the error's time constant of
       32 symbols and the 316 symbols that the bound leaves for it.
     - none at the reset ``SKIP``; the retrain run at 0x080 locks within
       6,807 cycles on its slowest route (2,682 before the pre-cursor taps)

Cases of the pre-cursor taps
----------------------------

The pre-cursor taps of the pairs that the timing loop does not follow change
the architecture of the pair datapath (Adaptation, Timing recovery, Start-up).
No outside review was held. Each MP row is a case worked through the
specification while the change was made, the fix that the design carries and
what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MP-1
     - A master samples both pairs at the one phase that its clock and the
       round trip give. Where that sample lies early on the rise of the own
       pulse, sign training follows the previous symbol and leaves the own
       symbol as a pre-cursor that no causal tap cancels. The master never
       links at ages of about 5 to 10 ns, and at 3 to 5 ns it links with
       wrong frames.
     - high
     - Every pair that the loop does not follow keeps its main cursor on FFE
       tap 3 or 4 in training and the link, so taps 0 to 2 cancel
       pre-cursors, and starts from its measured start (MP-7).
     - ``make master-phase`` (59 cases; open, Still open); bench
       ``test=train_master`` runs four of them and four directed cases
   * - MP-2
     - With the cursor on tap 3 a pair decides three symbols later. A slave
       with one such pair would need the deskew to cover three more symbols.
     - high
     - The decision stage delays the followed pair's decisions by three
       symbols ahead of ``pcs_rx``.
     - bench ``test=train_slave``, ``test=retrain``
   * - MP-3
     - Taps written by software, the reset taps and snapshots would mean
       different things in a master and a slave if the setting held in every
       state.
     - medium
     - Idle, wake and manual mode set ``cfg_precursor`` in neither pair.
       Only training and the link set it.
     - bench ``test=spi``, ``test=snapshot``, ``test=taps``
   * - MP-4
     - The master seeds its echo in solo on the FFE's reset taps, and training
       then raises the FFE's gain and adds a second main tap, so the echo
       residue at link entry grows.
     - medium
     - The master adapts its echo in equalizer training, and equalizer and
       NEXT training raise the echo step by 2.
     - ``make master-phase``; at 7 ns and three quarters of the height pair A
       still reads above the sweep's bound of 100 (open)
   * - MP-5
     - A round that writes the reset taps whenever the taps have moved, also
       with the FFE's adapt bit clear, undoes every software write that the
       rule counts as moved, and never ends for ``L`` of 1,028 or more.
     - medium
     - A datapath reset or a change of the setting checks the taps in one
       whole round only.
     - model tests; pair model cross-check
   * - MP-6
     - At full height, two cursors of PAM5 both ways plus the echo exceed the
       converter's range from about 8.5 to 14 ns, and a clipped sample cannot
       be decided.
     - medium
     - none in the design; the converter's range is the AFE's
     - ``make master-phase`` case at 8.5 ns and full height (open)
   * - MP-7
     - A fixed ``b_1`` preset of 12 L and ``f_3`` of 256 put the preset above
       the cursor wherever the received cursor is below 24 counts. At 0.6 of
       the pulse's height on pulse R's flat top the decision follows the
       previous symbol from the start and the master never links.
     - high
     - The measured start: ``f_3 = 64 Q`` and ``b_1`` from the mean magnitude
       and the order sum of the pair's own samples, with ``b_1`` at most three
       quarters of the early sample unless the later one is larger.
     - ``make master-phase-low`` (13 cases, four fail, open); bench
       ``test=train_master`` runs the nine that pass
   * - MP-8
     - The master's aligning round comes at the start of solo, before the
       slave transmits, so a window taken then measures the echo residue
       alone.
     - high
     - Windows repeat until training, and the start takes the last whole
       one. The solo time covers the slave's acquire and equalizer times
       (Start-up), so the slave's idle symbols fill at least the last unit
       of solo.
     - the master-phase cases of bench ``test=train_master`` and ``make
       master-phase-low`` (``TIMERS`` 0x3226); bench ``test=train_slave`` for
       the slave's other pair in acquire
   * - MP-9
     - Software or manual mode can adapt the FFE in the round after the
       aligning round, with no whole window behind it.
     - medium
     - The FFE and DFE hold until a window is whole, and the start follows.
     - model tests; pair model cross-check (478 held rounds, 8 starts)
   * - MP-10
     - A retrain from snapshot 0 restores trained taps, which a new
       measurement would overwrite.
     - medium
     - A restore is no aligning round, and only an aligning round starts a
       measurement.
     - bench ``test=train_master`` (master retrain from snapshot 0),
       ``test=retrain``
