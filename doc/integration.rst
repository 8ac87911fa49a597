Integration of partinico-phy
============================

partinico-phy is delivered as a square die of 2.25 mm with 76 pads, 19 on each
edge, with seal ring and fill. On the board it needs the companion AFE on the
converter bus, a VCXO of 125 MHz on ``sysclk_i`` steered by ``vcxo_steer_o``
through an RC filter, a MAC on the MII and an SPI host. Pin functions, the
registers and the frame formats are given in the interface note (Interface of
partinico-phy).

Pad ring
--------

Slots count from the lower end of the west and east edges and from the left
end of the south and north edges. Every signal pin is a 3.3 V pad. Inputs use
``sg13g2_IOPadIn`` and outputs the 16 mA output pad, specified into 10 pF.

.. begin pads: written from the chip's database by scripts/pad_table.py (make integration-tables)

===== ==== ================== ====== ============= ===================
Edge  Slot Pin                Dir    Supply domain Pad cell
===== ==== ================== ====== ============= ===================
West  0    ``dac_b_o[2]``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
West  1    ``conv_clk_o``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
West  2    VDD                supply core 1.2 V    sg13g2_IOPadVdd
West  3    ``dac_a_o[0]``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
West  4    ``dac_a_o[1]``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
West  5    VSS                supply core 1.2 V    sg13g2_IOPadVss
West  6    ``dac_a_o[2]``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
West  7    ``adc_a_i[0]``     in     I/O 3.3 V     sg13g2_IOPadIn
West  8    IOVDD              supply I/O 3.3 V     sg13g2_IOPadIOVdd
West  9    ``adc_a_i[1]``     in     I/O 3.3 V     sg13g2_IOPadIn
West  10   IOVSS              supply I/O 3.3 V     sg13g2_IOPadIOVss
West  11   ``adc_a_i[2]``     in     I/O 3.3 V     sg13g2_IOPadIn
West  12   ``adc_a_i[3]``     in     I/O 3.3 V     sg13g2_IOPadIn
West  13   VDD                supply core 1.2 V    sg13g2_IOPadVdd
West  14   ``adc_a_i[4]``     in     I/O 3.3 V     sg13g2_IOPadIn
West  15   ``adc_a_i[5]``     in     I/O 3.3 V     sg13g2_IOPadIn
West  16   VSS                supply core 1.2 V    sg13g2_IOPadVss
West  17   ``adc_a_i[6]``     in     I/O 3.3 V     sg13g2_IOPadIn
West  18   ``adc_a_i[7]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 0    ``dac_b_o[1]``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
South 1    ``dac_b_o[0]``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
South 2    VDD                supply core 1.2 V    sg13g2_IOPadVdd
South 3    ``adc_b_i[7]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 4    ``adc_b_i[6]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 5    VSS                supply core 1.2 V    sg13g2_IOPadVss
South 6    ``adc_b_i[5]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 7    ``adc_b_i[4]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 8    IOVDD              supply I/O 3.3 V     sg13g2_IOPadIOVdd
South 9    ``adc_b_i[3]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 10   IOVSS              supply I/O 3.3 V     sg13g2_IOPadIOVss
South 11   ``adc_b_i[2]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 12   ``adc_b_i[1]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 13   VDD                supply core 1.2 V    sg13g2_IOPadVdd
South 14   ``adc_b_i[0]``     in     I/O 3.3 V     sg13g2_IOPadIn
South 15   ``sysclk_i``       in     I/O 3.3 V     sg13g2_IOPadIn
South 16   VSS                supply core 1.2 V    sg13g2_IOPadVss
South 17   ``vcxo_steer_o``   out    I/O 3.3 V     sg13g2_IOPadOut16mA
South 18   ``mii_rx_er_o``    out    I/O 3.3 V     sg13g2_IOPadOut16mA
East  0    ``mii_rx_dv_o``    out    I/O 3.3 V     sg13g2_IOPadOut16mA
East  1    ``mii_rxd_o[0]``   out    I/O 3.3 V     sg13g2_IOPadOut16mA
East  2    VDD                supply core 1.2 V    sg13g2_IOPadVdd
East  3    ``mii_rxd_o[1]``   out    I/O 3.3 V     sg13g2_IOPadOut16mA
East  4    ``mii_rxd_o[2]``   out    I/O 3.3 V     sg13g2_IOPadOut16mA
East  5    VSS                supply core 1.2 V    sg13g2_IOPadVss
East  6    ``mii_rxd_o[3]``   out    I/O 3.3 V     sg13g2_IOPadOut16mA
East  7    ``mii_rx_clk_o``   out    I/O 3.3 V     sg13g2_IOPadOut16mA
East  8    IOVDD              supply I/O 3.3 V     sg13g2_IOPadIOVdd
East  9    ``mii_tx_er_i``    in     I/O 3.3 V     sg13g2_IOPadIn
East  10   IOVSS              supply I/O 3.3 V     sg13g2_IOPadIOVss
East  11   ``mii_tx_en_i``    in     I/O 3.3 V     sg13g2_IOPadIn
East  12   ``mii_txd_i[0]``   in     I/O 3.3 V     sg13g2_IOPadIn
East  13   VDD                supply core 1.2 V    sg13g2_IOPadVdd
East  14   ``mii_txd_i[1]``   in     I/O 3.3 V     sg13g2_IOPadIn
East  15   ``mii_txd_i[2]``   in     I/O 3.3 V     sg13g2_IOPadIn
East  16   VSS                supply core 1.2 V    sg13g2_IOPadVss
East  17   ``mii_txd_i[3]``   in     I/O 3.3 V     sg13g2_IOPadIn
East  18   ``mii_tx_clk_o``   out    I/O 3.3 V     sg13g2_IOPadOut16mA
North 0    ``spi_sck_i``      in     I/O 3.3 V     sg13g2_IOPadIn
North 1    ``spi_cs_n_i``     in     I/O 3.3 V     sg13g2_IOPadIn
North 2    VDD                supply core 1.2 V    sg13g2_IOPadVdd
North 3    ``spi_mosi_i``     in     I/O 3.3 V     sg13g2_IOPadIn
North 4    ``spi_miso_o``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
North 5    VSS                supply core 1.2 V    sg13g2_IOPadVss
North 6    ``rst_n_i``        in     I/O 3.3 V     sg13g2_IOPadIn
North 7    ``strap_master_i`` in     I/O 3.3 V     sg13g2_IOPadIn
North 8    IOVDD              supply I/O 3.3 V     sg13g2_IOPadIOVdd
North 9    ``strap_train_i``  in     I/O 3.3 V     sg13g2_IOPadIn
North 10   IOVSS              supply I/O 3.3 V     sg13g2_IOPadIOVss
North 11   ``led_link_o``     out    I/O 3.3 V     sg13g2_IOPadOut16mA
North 12   ``led_act_o``      out    I/O 3.3 V     sg13g2_IOPadOut16mA
North 13   VDD                supply core 1.2 V    sg13g2_IOPadVdd
North 14   ``test_mode_i``    in     I/O 3.3 V     sg13g2_IOPadIn
North 15   ``scan_en_i``      in     I/O 3.3 V     sg13g2_IOPadIn
North 16   VSS                supply core 1.2 V    sg13g2_IOPadVss
North 17   ``mii_crs_o``      out    I/O 3.3 V     sg13g2_IOPadOut16mA
North 18   ``mii_col_o``      out    I/O 3.3 V     sg13g2_IOPadOut16mA
===== ==== ================== ====== ============= ===================

.. end pads

Supplies
--------

The core runs on ``VDD`` and ``VSS`` at 1.2 V and the pad ring on ``IOVDD``
and ``IOVSS`` at 3.3 V. Each edge has two core supply pads of each polarity and
one I/O supply pad of each, so the die has eight ``VDD``, eight ``VSS``, four
``IOVDD`` and four ``IOVSS`` pads. The pad ring joins each supply around the die
by abutment. The core ring lies on TopMetal1 and TopMetal2 inside the pad
ring: two rings 8 um wide and 5 um apart, the inner one 6 um from the core.
The 5 um is the kit's recommended TopMetal2 space beside a line wider than
5 um over a run of more than 50 um (rule TM2.bR), which the chip's sign-off
checks with a deck of the project's own.

At the sign-off run of commit 03868cd (Sign-off at closure) the static drop on
the core rails is 0.197% from the pads, within the 1.5% that the specification
gives to this level. The standard cells of both levels draw 115.0 mW on the
testbench's workload and 4.90 mW in energy-detect idle, at the typical corner
(``make check-idle-power`` in the same run). These
figures leave out the SRAMs and the pads.

Clocks and board timing
-----------------------

``sysclk_i`` takes the VCXO at 125 MHz. The die divides it by five and drives
``conv_clk_o``, ``mii_tx_clk_o`` and ``mii_rx_clk_o`` at 25 MHz, each high for
16 ns of its 40 ns period. Their rise at the pin follows the ``sysclk_i`` rise
that starts phase 0 by the delay below (ns, 10 pF on the pin). ``spi_sck_i``
runs at up to 20 MHz, asynchronous to ``sysclk_i``.

.. begin forwarded-clocks: written from sign-off's reports by scripts/board_timing.py (make integration-tables)

.. list-table::
   :header-rows: 1

   * - Pin
     - Delay, slow
     - Delay, fast
   * - ``conv_clk_o``
     - 9.71
     - 4.10
   * - ``mii_rx_clk_o``
     - 7.84
     - 3.33
   * - ``mii_tx_clk_o``
     - 7.86
     - 3.34

.. end forwarded-clocks

Every interface is timed at the die's pins against the rise of its clock pin,
with 10 pF on every output and the SDC's ``sg13g2_buf_4`` driving every input.
The budgets are the specification's. The other columns are sign-off's own
figures at the slow and fast corners in the functional mode, each the budget
moved by the worst slack over the pins of the row.

An input may change only inside its window, counted in ns from each rise of
its reference, and must be stable outside it. "Latest" is the latest time at
which the word launched at a rise may settle. "Earliest" is the earliest time
at which that word may start to replace the previous one, so a negative figure
lets the change begin before the rise.

.. begin board-inputs: written from sign-off's reports by scripts/board_timing.py (make integration-tables)

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Setup budget
     - Latest, slow
     - Latest, fast
     - Hold budget
     - Earliest, slow
     - Earliest, fast
     - Window
   * - ``adc_a_i[7:0]``, ``adc_b_i[7:0]``
     - rise of ``conv_clk_o``
     - 18.0
     - 18.26
     - 26.10
     - 0.0
     - -17.81
     - -12.12
     - -12.12 to 18.26
   * - ``mii_tx_en_i``, ``mii_tx_er_i``, ``mii_txd_i[3:0]``
     - rise of ``mii_tx_clk_o``
     - 18.0
     - 20.19
     - 26.91
     - 0.0
     - -16.78
     - -11.68
     - -11.68 to 20.19
   * - ``spi_cs_n_i``, ``spi_mosi_i``
     - rise of ``spi_sck_i``
     - 20.0
     - 46.03
     - 48.23
     - 0.0
     - -1.88
     - -0.77
     - -0.77 to 46.03

.. end board-inputs

An output is valid from "valid before" ns ahead of the rise at which the
board samples it until "held after" ns past that rise.

.. begin board-outputs: written from sign-off's reports by scripts/board_timing.py (make integration-tables)

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Setup budget
     - Valid before, slow
     - Valid before, fast
     - Hold budget
     - Held after, slow
     - Held after, fast
     - Window
   * - ``dac_a_o[2:0]``, ``dac_b_o[2:0]``
     - rise of ``conv_clk_o``
     - 16.0
     - 29.85
     - 31.10
     - 0.0
     - 6.81
     - 7.20
     - -29.85 to 6.81
   * - ``vcxo_steer_o``
     - rise of ``conv_clk_o``
     - 20.0
     - 32.76
     - 32.19
     - 0.0
     - 4.80
     - 6.41
     - -32.19 to 4.80
   * - ``mii_col_o``, ``mii_crs_o``, ``mii_rx_dv_o``, ``mii_rx_er_o``, ``mii_rxd_o[3:0]``
     - rise of ``mii_rx_clk_o``
     - 20.0
     - 22.93
     - 23.36
     - 10.0
     - 14.82
     - 15.25
     - -22.93 to 14.82
   * - ``spi_miso_o``
     - rise of ``spi_sck_i``
     - 25.0
     - 41.04
     - 46.04
     - 0.0
     - 7.51
     - 2.96
     - -41.04 to 2.96

.. end board-outputs

The figures come from sign-off's timing reports of the chip at commit 03868cd
(Sign-off at closure), in which the chip signed off, so every
interface pin in these tables met its budget at both corners. Paths into scan
data pins are left out in the functional mode, because ``scan_en_i`` is held
low there. The LED outputs change once per symbol period at most and have no
board timing. After the final sign-off run the tables are refreshed with
``make integration-tables SIGNOFF_TIMING=<run>/timing``, which reads the chip's
database and the run's ``sta.tsv`` files again.

Reset, straps and test pins
---------------------------

``rst_n_i`` low resets the whole die at once. Its release is synchronized to
``sysclk_i``, so it may come at any time while ``sysclk_i`` runs. The SPI logic
takes the pin directly, so ``rst_n_i`` must be released while SCK is stopped
with ``spi_cs_n_i`` high. The constraints bound it as an asynchronous input,
and it meets that bound.

``strap_master_i`` selects the link role (1 for master) and ``strap_train_i``
starts training from reset without software. Both pass through synchronizers.
``strap_train_i`` is taken in the first cycle after each reset ends, while the
role follows ``strap_master_i`` at all times unless ``CTRL`` bit 3 overrides
it, so both straps are tied on the board.

``test_mode_i`` and ``scan_en_i`` must be tied low in operation. In test mode
every derived reset follows ``rst_n_i`` and the SPI registers move onto
``sysclk``, so the tester holds ``rst_n_i`` high through shift and capture and
releases it only while ``sysclk`` is stopped.

Scan access
-----------

Scan runs with ``test_mode_i`` high. With ``scan_en_i`` high the ten chains
shift once per rise of ``sysclk_i`` at 25 MHz, and with ``scan_en_i`` low a
``sysclk_i`` rise captures. A chain takes one cycle per flop, since its lockup
latches pass their bit within the cycle, so a full load takes as many cycles
as the longest chain has flops. Every functional flop of both levels is in a
chain, and only the spare flops stay out. Each partition carries four chains
and the chip two. Chip chain 0 runs from ``adc_a_i[4]`` to ``mii_rxd_o[2]``
and chip chain 1 from ``adc_b_i[4]`` to ``mii_rxd_o[3]``. The chains of the
build are these (from each level's ``scan_chains.json``):

.. begin scan-chains: written from the builds' chain files by scripts/scan_table.py (make integration-tables)

============== ============== ================ ===== ==============
Chain          Scan in        Scan out         Flops Lockup latches
============== ============== ================ ===== ==============
``u_pair_a`` 0 ``adc_a_i[0]`` ``dac_a_o[0]``   825   16
``u_pair_a`` 1 ``adc_a_i[1]`` ``dac_a_o[1]``   824   23
``u_pair_a`` 2 ``adc_a_i[2]`` ``dac_a_o[2]``   824   10
``u_pair_a`` 3 ``adc_a_i[3]`` ``mii_rxd_o[0]`` 824   1
``u_pair_b`` 0 ``adc_b_i[0]`` ``dac_b_o[0]``   825   16
``u_pair_b`` 1 ``adc_b_i[1]`` ``dac_b_o[1]``   824   23
``u_pair_b`` 2 ``adc_b_i[2]`` ``dac_b_o[2]``   824   10
``u_pair_b`` 3 ``adc_b_i[3]`` ``mii_rxd_o[1]`` 824   1
chip 0         ``adc_a_i[4]`` ``mii_rxd_o[2]`` 492   20
chip 1         ``adc_b_i[4]`` ``mii_rxd_o[3]`` 492   19
============== ============== ================ ===== ==============

.. end scan-chains

In shift, sign-off times the scan pins against the rise of ``sysclk_i`` at the
pin, in the same form as the board timing above.

.. begin scan-inputs: written from sign-off's reports by scripts/board_timing.py (make integration-tables)

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Setup budget
     - Latest, slow
     - Latest, fast
     - Hold budget
     - Earliest, slow
     - Earliest, fast
     - Window
   * - ``adc_a_i[4:0]``, ``adc_b_i[4:0]``
     - rise of ``sysclk_i``
     - 18.0
     - 36.39
     - 38.39
     - 0.0
     - -0.53
     - -0.20
     - -0.20 to 36.39

.. end scan-inputs

.. begin scan-outputs: written from sign-off's reports by scripts/board_timing.py (make integration-tables)

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Setup budget
     - Valid before, slow
     - Valid before, fast
     - Hold budget
     - Held after, slow
     - Held after, fast
     - Window
   * - ``dac_a_o[2:0]``, ``dac_b_o[2:0]``
     - rise of ``sysclk_i``
     - 16.0
     - 29.83
     - 35.65
     - 0.0
     - 7.97
     - 3.10
     - -29.83 to 3.10
   * - ``mii_rxd_o[3:0]``
     - rise of ``sysclk_i``
     - 20.0
     - 28.23
     - 34.96
     - 0.0
     - 7.63
     - 2.97
     - -28.23 to 2.97

.. end scan-outputs

The project ships no test patterns. ``make check-scan`` shifts 0011 through all
ten chains of the final netlists and fails when a functional flop of either
level is in no chain.

Skip threshold and skip flag
----------------------------

``SKIP`` at address 0x19 holds the slave phase detector's threshold on the
slicer error in bits 11 to 0. At the reset value 0x800 no symbol is skipped,
so the loop takes every phase error until software writes a threshold (0x80
suits the testbench's channel). The rule drops phase errors only while timing
is locked, so outside manual mode the threshold may stay in place through a
retrain. Bits 12 and 13 read 1 while the history of pair A or B is frozen
after a loss of lock, and a write of 1 resumes its capture. ``STATUS`` bit 13
is set when the skip rule drops a phase error and cleared by a write of 1 or
by either reset. The specification (Skip rule and history freeze, Skip flag,
Lock gate) and the interface note give the full behavior.

Spare cells
-----------

The chip carries four groups of spare cells for later metal-only changes,
placed with the chip: one beside each partition's capture pin (``hist_a``,
``hist_b``), one in the timing recovery (``timing``) and one beside the
register file (``regfile``). A spare counts as left while all its inputs are
still on its group's tie cells. The table gives what each group holds in the
chip's database.

.. begin spares: written from the levels' databases by scripts/spare_table.py (make integration-tables)

.. list-table::
   :header-rows: 1

   * - Group
     - Left after
     - Flops
     - NAND2
     - NOR2
     - MUX2
     - XOR2
     - INV
     - BUF
   * - ``hist_a``
     - chip
     - 3
     - 5
     - 4
     - 2
     - 2
     - 5
     - 6
   * - ``hist_b``
     - chip
     - 3
     - 5
     - 4
     - 2
     - 2
     - 5
     - 6
   * - ``regfile``
     - chip
     - 10
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
   * - ``timing``
     - chip
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4

.. end spares

Hand-off views
--------------

``make handoff`` writes the views of every level, each from its own database
as built, into a folder of its own under ``build/handoff/``. The views never
rebuild a level, so ``make gds pair_dsp-abstract`` must run first.
``make handoff-pair_dsp`` and ``make handoff-partinico_phy`` write one level's
views alone. With unchanged inputs a second run does nothing. Each level's
target ends by checking that every view exists, is not empty and opens as its
format does.

============ ================================= ========================
Level        Folder                            Database
============ ================================= ========================
``pair_dsp`` ``build/handoff/pair_dsp/``       ``build/pair_dsp``
chip         ``build/handoff/partinico_phy/``  ``build/partinico_phy``
============ ================================= ========================

Each folder holds the same views, named by the level's top cell
(``pair_dsp`` or ``partinico_phy``):

=================================== ==============================================================
File                                Content
=================================== ==============================================================
``TOP.gds``                         layout with fill, the chip's with seal ring and ``pair_dsp``
``TOP.lef``                         abstract (``write_abstract_lef``)
``TOP_slow.lib``, typ, fast         timing model, each written in a session with only its corner
``TOP.v``                           netlist without supply pins, as sign-off reads it
``TOP.pg.v``                        netlist with supply pins
``TOP_slow.spef``, typ, fast        parasitics, each extracted in a session of its own
``TOP_func.sdc``, ``TOP_shift.sdc`` constraints of each mode, written after the tree
=================================== ==============================================================

The SPEF matches sign-off's extraction net by net, with capacitance scaled by
1.12 at slow and 0.88 at fast as sign-off scales it. The timing models are
written from that SPEF without input drivers, so the integrator's own take
their place. The chip's netlists hold ``u_pair_a`` and ``u_pair_b`` as
``pair_dsp`` cells, whose netlist is the partition's own.

The SDC files are written by ``write_sdc`` after the tree, with propagated
clocks, and not copied from ``constraints/``. The project's files source
sign-off's own helper, which sets the partition's port budgets, and read the
flow's ``::clock_tree_built``, and no other tool has either. Written back from a session
with the routed tree and the slow SPEF, they are plain SDC that equals
sign-off's effective constraints at the slow corner. Times are in ns and
capacitance in pF. The partition's budgets are given against the register
nearest the mean clock arrival at the slow corner, which sign-off picks again
at each corner.

The views of commit 83cdb1a were read back into ``sta`` alone, with the kit's
slow Liberty and, for the chip, the partition's abstract. The netlist, slow
SPEF and ``func`` SDC of each level gave sign-off's own worst slacks at the
slow corner: setup -0.265 ns and hold +0.128 ns for ``pair_dsp``, setup
-2.842 ns and hold -0.318 ns for the chip. The views of releases 1.3 and 1.4
were built by the same steps and not read back.

What stays open
---------------

* In the chip's timing models, the three forwarded clock outputs carry arcs
  from themselves instead of from ``sysclk_i``, because their clocks are
  defined on those pins. The models therefore hold no delay from ``sysclk_i``
  to them. That delay stands in the table of forwarded clocks, and the board
  timing above is the reference for the interfaces.
* No test patterns are delivered.
