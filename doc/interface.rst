Interface of partinico-phy
==========================

This note gives everything that is seen at the pins of the die, at the ports of
the ``pair_dsp`` partition and in the SPI registers. The testbench is written
from it and from the specification. Times are counted in ``sysclk`` cycles of
8 ns unless a unit is given.

Symbol phase
------------

The clock generator holds the symbol phase counter ``sym_phase``. It counts
0, 1, 2, 3, 4, 0, ... once per ``sysclk`` cycle and is cleared by the pin reset
only. "Phase P" is the cycle during which the counter holds P, and "the end of
phase P" is the ``sysclk`` rising edge that ends that cycle. The forwarded
clocks ``conv_clk_o``, ``mii_tx_clk_o`` and ``mii_rx_clk_o`` are high during
phases 0 and 1, so they rise at the start of phase 0. While ``rst_n_i`` is low
they are held high, so the first pulse after the release also lasts phases 0
and 1 (16 ns). All interface times below are counted from the rising edge.

=============================================== ================= ========== =====================
Pins                                            Register          Edge       Time after clock rise
=============================================== ================= ========== =====================
``adc_a_i``, ``adc_b_i``                        capture           end of 3   32 ns
``mii_txd_i``, ``mii_tx_en_i``, ``mii_tx_er_i`` capture           end of 3   32 ns
``dac_a_o``, ``dac_b_o``                        launch            end of 0   8 ns
``vcxo_steer_o``                                launch            end of 0   8 ns
``mii_rxd_o``, ``mii_rx_dv_o``, ``mii_rx_er_o`` launch            end of 1   16 ns
``mii_crs_o``, ``mii_col_o``                    launch            end of 1   16 ns
``led_link_o``, ``led_act_o``                   launch            end of 0   8 ns
=============================================== ================= ========== =====================

Each of these registers loads only at its edge. The testbench asserts the phase
of every capture and launch enable.

Pins of the die
---------------

All signal pins are 3.3 V pads. Outputs use the 16 mA output pad and are
specified into 10 pF.

==================== ===== ====== ===================================================
Pin                  Dir   Width  Function
==================== ===== ====== ===================================================
``adc_a_i``          in    8      ADC sample of pair A, two's complement
``adc_b_i``          in    8      ADC sample of pair B, two's complement
``dac_a_o``          out   3      transmit symbol of pair A, two's complement, -2 to 2
``dac_b_o``          out   3      transmit symbol of pair B
``conv_clk_o``       out   1      converter clock, 25 MHz
``sysclk_i``         in    1      125 MHz clock from the VCXO
``vcxo_steer_o``     out   1      pulse-density steer of the VCXO
``mii_tx_clk_o``     out   1      MII transmit clock, 25 MHz
``mii_txd_i``        in    4      MII transmit data
``mii_tx_en_i``      in    1      MII transmit enable
``mii_tx_er_i``      in    1      MII transmit error
``mii_rx_clk_o``     out   1      MII receive clock, 25 MHz
``mii_rxd_o``        out   4      MII receive data
``mii_rx_dv_o``      out   1      MII receive data valid
``mii_rx_er_o``      out   1      MII receive error
``mii_crs_o``        out   1      carrier sense
``mii_col_o``        out   1      collision
``spi_sck_i``        in    1      SPI clock, up to 20 MHz
``spi_cs_n_i``       in    1      SPI chip select, active low
``spi_mosi_i``       in    1      SPI data in
``spi_miso_o``       out   1      SPI data out
``rst_n_i``          in    1      pin reset, active low
``strap_master_i``   in    1      1 makes the die the master of the link
``strap_train_i``    in    1      1 starts training from reset without software
``led_link_o``       out   1      link up
``led_act_o``        out   1      activity, stretched
``test_mode_i``      in    1      test mode
``scan_en_i``        in    1      scan shift enable
==================== ===== ====== ===================================================

In test mode the scan chains enter on ``adc_a_i[4:0]`` and ``adc_b_i[4:0]`` and
leave on ``dac_a_o``, ``dac_b_o`` and ``mii_rxd_o``.

Converter bus
~~~~~~~~~~~~~

The AFE samples on the rising edge of ``conv_clk_o`` and drives the sample so
that it is valid 18 ns after that edge at the latest. The die captures it at
32 ns. The die launches a transmit symbol at 8 ns, and the AFE takes it on the
next rising edge of ``conv_clk_o``. Symbol values outside -2 to 2 are never
driven. While the link is down and no burst is sent, and during the datapath
reset, both DAC buses carry 0.

MII
~~~

``mii_tx_clk_o`` and ``mii_rx_clk_o`` are 25 MHz and come from the die. The MAC
launches ``mii_txd_i``, ``mii_tx_en_i`` and ``mii_tx_er_i`` on the rising edge of
``mii_tx_clk_o`` and the die captures them at 32 ns. The die launches the
receive outputs at 16 ns, so they hold 16 ns past the edge that the MAC uses and
are valid 24 ns before the next one.

Carrier sense covers the streams on the line in both directions. With the link
up, ``mii_crs_o`` launched in a symbol period is high when ``mii_rx_dv_o`` is
launched high at the same edge, or when ``mii_tx_en_i`` was captured high in
any of the five periods before it. So for a frame from the MAC it rises at the
launch edge of the period after the first nibble is captured and falls at the
launch edge six periods after the last one, which spans the two start symbols,
the data and the two end symbols that the die sends. ``mii_col_o`` is high when
both terms are, as half-duplex MACs expect.

While the link is down, and from the start of the datapath reset, the receive
outputs are held at 0. They change only at their launch edge, so the datapath
reset takes effect at the next launch edge, not at once. The DAC outputs and
the LEDs behave the same way at theirs.

SPI
~~~

SCK idles low. MOSI is sampled and MISO is launched on the rising SCK edge.
Number the rising edges 1, 2, ... from the fall of ``spi_cs_n_i``. The first
byte is the command: bit 7 is 1 for a read and 0 for a write, bits 6 to 0 are
the address, most significant bit first, sampled at edges 1 to 8.

* Write: 16 data bits, most significant first, sampled at edges 9 to 24. The
  write takes effect in the register domain after edge 24, even when
  ``spi_cs_n_i`` rises right after that edge.
* Read: edges 9 to 16 are a turnaround byte, during which the die fetches the
  word (indirect words too). Data bit 15 is launched at edge 16 and data bit
  ``15 - j`` at edge ``16 + j``. The master samples each bit at the next rising
  edge, so it samples bit 15 at edge 17 and bit 0 at edge 32. MOSI is ignored
  after the command.

``spi_cs_n_i`` high clears the bit counter and the shift register at once and
nothing else. A frame that ends early is dropped. MISO is 0 outside the data
bits. The first frame after a pin reset ends keeps every bit.

The request crosses to ``sysclk`` through a two-flop synchronizer. A write
reaches its register at the fourth ``sysclk`` rising edge after edge 24, and a
read fetches its word at the fourth ``sysclk`` rising edge after edge 8, with
the value that the register held before that edge. Each takes one edge more
when the change of the request falls too close to an edge for the
synchronizer's first stage.

Reset
~~~~~

``rst_n_i`` low resets the whole die at once. Its release is synchronized to
``sysclk`` for the ``sysclk`` domain. The SPI registers run on SCK, which only
the master drives, so they take the pin without a synchronizer. The pin must
therefore rise only while ``spi_cs_n_i`` is high and SCK is low, and SCK must
not rise within 25 ns after it. Chip select may fall at once. The testbench
asserts this rule on every run.

Ports of ``pair_dsp``
---------------------

Every port is registered on the partition side. Settings (``cfg_``) are held
values. Requests (``hist_corr_req``, ``coef_req``, ``snap_req``) use a
four-phase handshake: the request rises with its fields stable, the partition
raises the acknowledge once the access is complete (read data valid while it is
high), the request falls, and the acknowledge falls. Fields stay stable while
the request is high. The chip issues one request at a time to each partition.

=========================== ==== ===== ====================================================
Port                        Dir  Width Function
=========================== ==== ===== ====================================================
``clk``                     in   1     ``sysclk`` from the pair's root gate
``rst_n``                   in   1     datapath reset, active low, asynchronous
``sym_phase``               in   3     symbol phase of the chip
``rx_sample``               in   8     ADC capture register of this pair (stage 0)
``tx_own``                  in   3     own transmit symbol, one symbol ahead of the DAC
``tx_other``                in   3     other pair's transmit symbol, one symbol ahead
``cfg_mu_ffe``              in   3     FFE step exponent
``cfg_mu_dfe``              in   3     DFE step exponent
``cfg_mu_echo``             in   3     echo step exponent
``cfg_mu_fecho``            in   3     far-echo step exponent
``cfg_mu_next``             in   3     NEXT step exponent
``cfg_adapt``               in   5     adapt enables: FFE, DFE, echo, far echo, NEXT (bit 0 to 4)
``cfg_fecho_delay``         in   8     far-echo delay in symbols, 16 to 255
``cfg_slicer_scale``        in   12    PAM5 level spacing ``L``
``cfg_dec_zero``            in   1     force decisions to 0 (echo training in silence)
``cfg_dec_idle``            in   1     decide the sign alone (training on idle symbols)
``cfg_corr_shift``          in   3     correlation scaling shift
``cfg_precursor``           in   1     main cursor on FFE tap 3 or 4 instead of tap 0 (specification, Adaptation)
``hist_capture``            in   1     history ring buffer captures while high
``hist_corr_req``           in   1     request an echo seeding by correlation
``hist_corr_done``          out  1     acknowledge of the correlation
``coef_req``                in   1     coefficient access request
``coef_we``                 in   1     1 writes, 0 reads
``coef_index``              in   7     coefficient index
``coef_wdata``              in   16    write data
``coef_ack``                out  1     acknowledge
``coef_rdata``              out  16    read data, valid while ``coef_ack`` is high
``snap_req``                in   1     snapshot or memory word request
``snap_op``                 in   2     0 save, 1 restore, 2 read snapshot word, 3 read history word
``snap_slot``               in   2     snapshot slot for save and restore
``snap_addr``               in   8     word address for reads
``snap_ack``                out  1     acknowledge
``snap_rdata``              out  32    read data, valid while ``snap_ack`` is high
``dec_symbol``              out  3     decision, two's complement
``dec_error``               out  12    slicer error, saturated
``dec_valid``               out  1     high for one cycle when a new decision is out
``stat_mse``                out  16    mean-square error
``stat_busy``               out  1     a correlation, save or restore is running
``scan_en``                 in   1     scan shift enable
``test_mode``               in   1     test mode
``scan_in``                 in   4     scan chain inputs
``scan_out``                out  4     scan chain outputs
=========================== ==== ===== ====================================================

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The chip's ADC capture register loads at the end of phase 3 and drives
``rx_sample``. The partition registers it at the end of phase 4. The decision,
error and ``dec_valid`` change at the end of phase 2 of the next symbol period,
so ``dec_valid`` is high during phase 3. ``tx_own`` and ``tx_other`` change at
the end of phase 0, together with the DAC launch, and carry the symbol that the
DAC will launch at the next launch edge. The symbol ``t_own[n]`` that goes with
the sample ``x[n]`` is the one that the DAC launched at the end of phase 0 of
the same symbol period, 24 ns before ``x[n]`` is captured. So ``tx_own`` holds
``t_own[n + 1]`` while ``x[n]`` is captured, and ``tx_other`` likewise.

Coefficient index
~~~~~~~~~~~~~~~~~

============ ==================================== ==========
Index        Coefficient                          Width
============ ==================================== ==========
0 to 7       FFE taps 0 to 7                      12
8 to 15      DFE taps 1 to 8                      16
16 to 31     NEXT taps 0 to 15                    16
32 to 47     far-echo taps 0 to 15                16
48 and up    echo taps 0 to ``ECHO_TAPS`` - 1     16
============ ==================================== ==========

A write to an FFE coefficient takes bits 11 to 0, and a read returns the
coefficient sign-extended to 16 bits. An index at or beyond the last
coefficient reads 0 and ignores writes.

Snapshot and history words
~~~~~~~~~~~~~~~~~~~~~~~~~~

A snapshot slot ``s`` holds words ``64 s`` to ``64 s + 47`` of the snapshot RAM.
Word ``w`` of a slot holds coefficient ``2 w`` in bits 15 to 0 and coefficient
``2 w + 1`` in bits 31 to 16, sign-extended where narrower, and 0 for indices
beyond the last coefficient. A restore loads every coefficient from the slot,
FFE taps from bits 11 to 0 of their half-word. Snapshot word reads return the
word at ``snap_addr`` of the snapshot RAM.

A history word holds one symbol:

========= ==========================================================================
Bits      Field
========= ==========================================================================
7 to 0    ADC sample ``x[n]``, or ``x[n-3]`` in a pair with ``cfg_precursor`` set
          (partinico-phy specification, Echo seeding)
10 to 8   own transmit symbol ``t_own[n]``
13 to 11  other pair's symbol ``t_other[n]``
25 to 14  slicer error, saturated to 12 bits
28 to 26  decision ``d[n]``
31 to 29  0
========= ==========================================================================

A history read at address ``a`` returns the word written ``256 - a`` symbols
before the next one to be written, so 255 is the newest word and 0 the oldest.

SPI registers
-------------

Addresses are 7 bits and words 16 bits. Reserved addresses and bits read 0 and
ignore writes. Registers are cleared by the pin reset only, and the datapath
reset leaves them alone, except the status bits that follow the datapath
(``STATUS`` bit 13 and ``SKIP`` bits 12 and 13), which both resets clear.

======= =============== ====== ======== ==========================================================
Address Name            Access Reset    Content
======= =============== ====== ======== ==========================================================
0x00    ``ID``          RO     0x5031   design code
0x01    ``CTRL``        RW     0x0000   bit 0 datapath reset; bit 1 start training (write 1, reads 0);
                                        bit 2 retrain from snapshot 0 on loss of lock; bit 3 role override
                                        enable; bit 4 role when overridden (1 master); bit 5 manual mode
0x02    ``STATUS``      RO/W1C 0x0000   bits 3 to 0 sequencer state; bit 4 link up; bit 5 timing lock;
                                        bit 6 energy; bit 7 master (0 during the datapath reset); bit 8
                                        scrambler lock; bit 9 deskew done; bit 10 access refused (write 1
                                        clears); bit 11 pair A busy; bit 12 pair B busy; bit 13 symbol
                                        skipped (write 1 clears); bit 14 pair that the timing loop
                                        follows (0 A, 1 B)
0x03    ``STEP``        RW     0x0001   step exponents: FFE 2:0, DFE 5:3, echo 8:6, far echo 11:9,
                                        NEXT 14:12
0x04    ``ADAPT``       RW     0x0000   manual mode only: bits 4 to 0 adapt enables, bit 5 timing loop,
                                        bit 6 decisions forced to 0, bit 7 history capture, bit 8 sign
                                        decisions
0x05    ``SLICER``      RW     0x0200   bits 11 to 0 level spacing ``L``, which also sets the timing
                                        loop's pre-cursor target ``L >> 5``
0x06    ``FECHO_A``     RW     0x0040   bits 7 to 0 far-echo delay of pair A in symbols
0x07    ``FECHO_B``     RW     0x0040   far-echo delay of pair B
0x08    ``CORR``        RW     0x0000   bits 2 to 0 correlation shift
0x09    ``TIMING``      RW     0x0024   bits 2 to 0 proportional shift; 5 to 3 integral shift;
                                        bit 6 phase-error pair (0 A, 1 B), which the sequencer
                                        inverts on each return of a slave from the link state to
                                        idle (``STATUS`` bit 14)
0x0A    ``LOCK``        RW     0x0400   mean-square error below which the link counts as locked
0x0B    ``ENERGY``      RW     0x4008   bits 7 to 0 energy threshold in ADC counts; 15 to 8 echo-ignore
                                        window in symbols; the echo-ignore window plus the burst length
                                        must stay below the burst interval
0x0C    ``BURST``       RW     0x0410   bits 7 to 0 burst interval in units of 64 symbols; 11 to 8 burst
                                        length in units of 4 symbols; an interval of 0 counts as 256
                                        units, and a length of 0 sends no burst; the interval must leave
                                        room for the woken slave's answer delay (specification,
                                        Start-up) and the answer before the sender's next burst
0x0D    ``TIMERS``      RW     0x444C   training timers in units of 256 symbols: solo 3:0, acquire 7:4,
                                        equalizer 11:8, NEXT 15:12; the solo time also sets the
                                        break-link hold on a return to idle
0x0E    ``DESKEW``      RO     0x0000   bits 1 to 0 delay of pair A, 3 to 2 delay of pair B, in symbols
0x0F    ``STEER``       RO     0x0800   bits 11 to 0 PDM input (mid-scale 0x800)
0x10    ``COEF_SEL``    RW     0x0000   bits 6 to 0 coefficient index; bit 8 pair (0 A, 1 B)
0x11    ``COEF_DATA``   RW     0x0000   write: writes the selected coefficient; read: fetches it
0x12    ``SNAP_CTRL``   RW     0x0000   write: bits 1 to 0 operation (0 save, 1 restore), 3 to 2 slot,
                                        bit 8 pair, starts it; read: bit 0 busy
0x13    ``MEM_SEL``     RW     0x0000   bits 7 to 0 word address; bit 8 pair; bit 9 RAM (0 snapshot,
                                        1 history)
0x14    ``MEM_LO``      RO     0x0000   read: fetches the selected word and returns bits 15 to 0
0x15    ``MEM_HI``      RO     0x0000   bits 31 to 16 of the word that the last ``MEM_LO`` read fetched
0x16    ``MSE_A``       RO     0x0000   mean-square error of pair A
0x17    ``MSE_B``       RO     0x0000   mean-square error of pair B
0x19    ``SKIP``        RW/W1C 0x0800   bits 11 to 0 phase-detector skip threshold (a symbol whose
                                        error magnitude exceeds it is skipped, only while
                                        ``STATUS`` bit 5 is 1); bit 12 history of
                                        pair A frozen, bit 13 of pair B (write 1 resumes capture)
======= =============== ====== ======== ==========================================================

Address 0x18 stays reserved. ``SKIP`` and the history freeze are described in
the specification (partinico-phy specification, Skip rule and history
freeze). At the reset value of ``SKIP`` no symbol is skipped.

``STATUS`` bit 13 is the skip flag (partinico-phy specification, Skip flag).
It is set in the cycle in which the timing loop's skip rule drops a phase
error and holds until software writes 1 to it. The pin reset and the datapath
reset clear it. It never sets at the reset value of ``SKIP``, and never while
``STATUS`` bit 5 reads 0 (partinico-phy specification, Lock gate).

``STATUS`` bit 14 reads ``TIMING`` bit 6 after a datapath reset. A slave that
leaves the link state for idle inverts it for the next training, except after
a retrain from snapshot 0 (partinico-phy specification, Start-up). A write that
changes ``TIMING`` bit 6 inverts it as well.

The sequencer states are 0 idle, 1 solo, 2 acquire, 3 equalizer training,
4 echo training, 5 NEXT training, 6 link, 7 manual and 8 wake.

Where requests meet
-------------------

* SPI write to a coefficient while LMS updates it. The written value replaces
  the coefficient between two symbols, and the update of that coefficient for
  that symbol is lost. Later updates start from the written value. Which symbol
  boundary is used is free. While the FFE adapts, a write that leaves its main
  taps as the specification's Adaptation counts them moved (tap 0 below
  ``L/4``, or a later tap as large as tap 0 in magnitude, in idle, wake and
  manual mode) is undone by the next round, which writes the reset taps. So is
  such a write in the round after a datapath reset or a change of
  ``cfg_precursor``, even while the FFE does not adapt.
* Snapshot restore during adaptation. Adaptation is held while the restore
  runs, and the updates from those symbols are dropped. While it runs,
  decisions and errors are free until the acknowledge. After the acknowledge
  every coefficient equals the snapshot, and adaptation goes on from there.
  A save holds adaptation the same way, so a slot always holds one consistent
  set.
* History read during capture. The read returns the word at its address
  counted from the write pointer at the time of the read. Whether a capture
  write in the same symbol comes before or after the read is free.
* Change of ``CORR`` during a correlation. The correlator reads the shift at
  every history word, so ``CORR`` must be held from the request to the
  acknowledge. The sequencer never writes it, and software must not while
  ``SNAP_CTRL`` bit 0 or ``STATUS`` bit 11 or 12 reads busy.
* Correlation request while capture is on. Capture stops for the whole
  correlation, and the correlator reads the last 256 words written.
* Register write during the datapath reset. Registers take the write.
  Coefficient, snapshot and memory accesses are refused: ``STATUS`` bit 10 is
  set, reads return 0 and writes are dropped. A request already in flight when
  the datapath reset rises is cleared in the register domain as well as in the
  partition, and counts as refused.
* Indirect access during the one-cycle restart of the partitions on a return
  to idle. It is refused as in the datapath reset, and a request in flight is
  cleared and counts as refused, so a save never stores reset coefficients.
* Indirect access while the link is idle. The register domain holds the pair's
  root clock gate open from the request until the acknowledge has fallen, so
  the access completes as with the link up.
* Indirect access while an earlier snapshot operation on the same pair is
  still busy, whether software or the sequencer started it. The access is
  refused as above. Software polls ``SNAP_CTRL`` bit 0 first.
* Indirect access while a correlation runs on the pair, or against its start.
  The sequencer raises the correlation request only in a cycle in which no SPI
  command is decoded and neither access engine is busy, and the capture step
  lasts until then. From the edge that raises the request until both acknowledges have fallen,
  every indirect access to either pair is refused as above, and ``STATUS``
  bits 11 and 12 and ``SNAP_CTRL`` bit 0 read busy. So an access is either
  accepted and complete before the correlation starts, or refused. An
  accepted access never waits behind a correlation, and every read returns its
  own register.
* ``LOCK`` write while the lock detector counts. The detector compares the
  larger of ``MSE_A`` and ``MSE_B`` with ``LOCK`` once per symbol, at the end of
  phase 3, using the value that ``LOCK`` holds before that edge. A write does not
  restart the count, so a run of comparisons that disagree with the lock bit
  goes on when the new value disagrees too. When the errors stay on one side of
  the new value, timing lock (``STATUS`` bit 5) changes at the 256th comparison
  after the register takes the write, 1,276 to 1,280 cycles after it.
* Write of the ``SKIP`` threshold while symbols are in flight. Each symbol's
  error is compared once, at the end of phase 4 of its period, against the
  threshold held then: a compare at edge E uses the value that ``SKIP`` held
  before E. ``SKIP`` takes a write at the edge at which every register write
  takes effect, so symbols compared before that edge use the old value and
  later ones the new. A phase error whose two errors were compared on either
  side of the write uses one result from each value.
* Change of timing lock against the skip compare. The lock
  detector updates ``STATUS`` bit 5 at the end of phase 3, and the skip rule
  uses the new value at the end of phase 4 of the same symbol period. At the
  lock's rise a kept result from a symbol compared while unlocked counts, and
  from the period of the lock's fall no phase error is dropped.
* Loss of lock while a history read is in flight. The read returns the word
  at its address counted from the write pointer at the time of the read, as
  during capture. Every read after the freeze returns the frozen words, with
  255 the last word written before the loss.
* Correlation while a history is frozen. The correlator reads the 256 frozen
  words, and the history stays frozen afterwards. The sequencer does not wait
  for capture to resume, so a slave that loses lock in its echo capture step
  seeds its echo taps from the symbols before the loss. A freeze that arrives
  while a correlation runs changes nothing in it, since capture is already
  stopped then.
* Resume and loss of lock in the same cycle. The resume wins, and the next
  loss of lock during capture freezes the history again.
* Write of 1 to ``STATUS`` bit 13 at the edge of a drop. The set wins and the
  flag stays 1. A drop before that edge, even one after the last read, is
  cleared by the write, so software that must see every drop writes 1 first
  and reads afterwards.
* ``STATUS`` read at the edge of a drop. The read returns the flag as it stood
  before that edge, 0 if it was clear, and the next read returns 1. Reads
  never clear the flag.
* Datapath reset during an impulse-noise burst. The flag clears with the reset
  and stays 0 through it. Training then starts again from idle, where no
  phase error is dropped, and in manual mode with ``ADAPT`` bit 5 the loop
  runs again as soon as the reset ends. The first SPI read that can follow a
  reset fetches about 50 cycles after its release.
* Two SPI frames cannot overlap. A register write and a hardware update of the
  same register do not meet. Hardware writes ``STATUS`` fields and ``SKIP``
  bits 12 and 13, and software writes only ``STATUS`` bits 10 and 13 and the
  ``SKIP`` threshold and resume bits. Where both act on one bit, the rules
  above give the outcome.
