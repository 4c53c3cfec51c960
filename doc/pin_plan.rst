.. ===========================================================================
.. pin_plan.rst
.. Pins and banks of the LFE5U-85F in CABGA756
.. ===========================================================================

=================================================
Weld Flaw Detector FPGA Image: Pin and Bank Plan
=================================================

1 Design
========

The image runs on an LFE5U-85F in the CABGA756 package. Every bank runs at
2.5 V except bank 8, the configuration bank, which runs at 3.3 V for the
flash. The ports are those of specification section 9 and their behaviour
is given in section 2 of the interface document.

The forty ADC input pairs sit on the left and right sides, the only sides
with LVDS, and both ADCs of a side share one 64-pin bank (bank 6 on the
left, bank 3 on the right). Channels 0 to 15 therefore enter on the left
and channels 16 to 31 on the right.

The three SRAMs sit above and below the device. Each needs 65 signals (21
address, 36 data, clock, CE#, WE#, ADV/LD# and four BW#), 195 in all, while
the top and bottom banks 0, 1 and 4 bond 56 + 48 + 24 = 128 pins. Bank 8
also lies on the bottom edge but is kept for the flash at 3.3 V. The
remaining 67 SRAM signals take the nearest side banks: 9 of SRAM A in bank
7, 17 of SRAM B and 17 of SRAM C in bank 2, and 24 of SRAM C in bank 3.

The left side also holds the sample reference, the RGMII port and its PHY
management, the ADC control and all 32 pulser triggers. The pin of every
signal is kept in ``constraints/pinplan.csv``, from which
``scripts/pinplan.py`` writes ``constraints/wfd_pins.lpf``.

2 Banks
=======

.. Generated tables begin, python3 scripts/pinplan.py --doc

The tables of this section are generated from ``constraints/pinplan.csv``
and the package and bank data of the Trellis database (``iodb.json`` of the
LFE5U-85F) by ``python3 scripts/pinplan.py --doc``, and ``make pins`` fails
when they differ from a fresh generation. To change them, the pin plan is
edited and the tables are generated again.

2.1 Banks
---------

The package bonds 365 user I/O, which lie in the banks listed below. The
span gives the device rows or columns that the pins of a bank occupy. A pin
counts as used when a signal or the complement of an LVDS pair takes it.

=====  ======  =================  =====  ==============  ====  ====  ====
Bank   Side    Span               VCCIO  Standards       Pins  Used  Free
=====  ======  =================  =====  ==============  ====  ====  ====
0      top     columns 4 to 65    2.5 V  LVCMOS25        56    56    0
1      top     columns 69 to 121  2.5 V  LVCMOS25        48    48    0
2      right   rows 11 to 44      2.5 V  LVCMOS25        48    35    13
3      right   rows 47 to 92      2.5 V  LVCMOS25, LVDS  64    64    0
4      bottom  columns 96 to 121  2.5 V  LVCMOS25        24    24    0
6      left    rows 47 to 92      2.5 V  LVCMOS25, LVDS  64    63    1
7      left    rows 11 to 44      2.5 V  LVCMOS25        48    48    0
8      bottom  columns 4 to 18    3.3 V  LVCMOS33        13    3     10
Total                                                    365   341   24
=====  ======  =================  =====  ==============  ====  ====  ====

2.2 Interfaces by bank
----------------------

The signals of each interface are listed below by bank. An LVDS input is
named by its true pin and takes two pins.

====  ====================  ====  ====================================================
Bank  Interface             Pins  Signals
====  ====================  ====  ====================================================
0     SRAM A                56    ``sram_a_clk``, ``sram_a_dq[35:0]``,
                                  ``sram_a_bwn[3:0]``, ``sram_a_cen``, ``sram_a_wen``,
                                  ``sram_a_adv``, ``sram_a_addr[11:0]``
1     SRAM B                48    ``sram_b_clk``, ``sram_b_dq[35:0]``,
                                  ``sram_b_bwn[3:0]``, ``sram_b_cen``, ``sram_b_wen``,
                                  ``sram_b_adv``, ``sram_b_addr[3:0]``
2     SRAM B                17    ``sram_b_addr[20:4]``
2     SRAM C                17    ``sram_c_addr[20:4]``
2     reconfiguration       1     ``reconfig_n``
3     ADC 2 lanes           20    ``adc_dco[2]``, ``adc_fco[2]``, ``adc_data[23:16]``
3     ADC 3 lanes           20    ``adc_dco[3]``, ``adc_fco[3]``, ``adc_data[31:24]``
3     SRAM C                24    ``sram_c_dq[35:23]``, ``sram_c_bwn[3:0]``,
                                  ``sram_c_cen``, ``sram_c_wen``, ``sram_c_adv``,
                                  ``sram_c_addr[3:0]``
4     SRAM C                24    ``sram_c_clk``, ``sram_c_dq[22:0]``
6     ADC 0 lanes           20    ``adc_dco[0]``, ``adc_fco[0]``, ``adc_data[7:0]``
6     ADC 1 lanes           20    ``adc_dco[1]``, ``adc_fco[1]``, ``adc_data[15:8]``
6     pulser triggers       18    ``pulse_trig[31:14]``
6     interlock and status  5     ``interlock_n``, ``status_led[3:0]``
7     sample reference      1     ``ref_clk``
7     SRAM A                9     ``sram_a_addr[20:12]``
7     pulser triggers       14    ``pulse_trig[13:0]``
7     ADC control           8     ``adc_sclk``, ``adc_sdio``, ``adc_csn[3:0]``,
                                  ``adc_sync``, ``adc_pdn``
7     RGMII                 12    ``eth_rxc``, ``eth_rxd[3:0]``, ``eth_rx_ctl``,
                                  ``eth_txc``, ``eth_txd[3:0]``, ``eth_tx_ctl``
7     PHY management        4     ``eth_mdc``, ``eth_mdio``, ``eth_rstn``,
                                  ``eth_intn``
8     configuration flash   3     ``flash_csn``, ``flash_mosi``, ``flash_miso``
====  ====================  ====  ====================================================

2.3 Clock and configuration pins
--------------------------------

The clock inputs and the flash signals take pins with the dedicated
functions below, named as in the database.

==============  ===  ==========  ====  ========================
Signal          Pin  Complement  Bank  Function
==============  ===  ==========  ====  ========================
``ref_clk``     C5               7     ULC_GPLL0T_IN
``adc_dco[0]``  R7   T7          6     PCLKT6_0
``adc_dco[1]``  P5   P4          6     PCLKT6_1
``adc_dco[2]``  R26  T26         3     PCLKT3_0
``adc_dco[3]``  P28  P29         3     PCLKT3_1
``eth_rxc``     P6               7     PCLKT7_0
``flash_csn``   AJ3              8     HOLDN/DI/BUSY/CSSPIN/CEN
``flash_mosi``  AK2              8     D0/MOSI/IO0
``flash_miso``  AJ2              8     D1/MISO/IO1
==============  ===  ==========  ====  ========================

2.4 Free pins
-------------

The pins that no signal uses are listed below with their dedicated function,
where the database gives one.

====  ===  =============
Bank  Pin  Function
====  ===  =============
2     J27
2     K26
2     K27
2     K28
2     L26  GR_PCLK2_0
2     L27
2     L29
2     N26  PCLKC2_1
2     N27  PCLKT2_1
2     N29
2     N30  GR_PCLK2_1
2     P26  PCLKC2_0
2     P27  PCLKT2_0
6     AE1  LLC_GPLL0C_IN
8     AG1  D7/IO7
8     AG3  SN/CSN
8     AH1  D6/IO6
8     AH3  CS1N
8     AJ1  D5/MISO2/IO5
8     AK1  D4/MOSI2/IO4
8     AK3  DOUT/CSON
8     AL1  D3/IO3
8     AL3  WRITEN
8     AM2  D2/IO2
====  ===  =============

.. Generated tables end

3 Placement of the Interfaces
=============================

The reason for the place of each interface is given below.

======================  =======  ==================================================
Interface               Banks    Reason
======================  =======  ==================================================
ADC lanes               6, 3     LVDS is available on the left and right sides
                                 only. An ECP5 side has two CLKDIVF, and the one at
                                 index n takes only edge clock n of that side.
                                 nextpnr gives the first edge clock of every bank
                                 ECLK0, so two ADCs of a side in two banks would
                                 both need the same CLKDIVF and the design would
                                 not pack. With both ADCs of a side in one bank
                                 (ADCs 0 and 1 in bank 6, ADCs 2 and 3 in bank 3),
                                 one takes ECLK0 and the other ECLK1 (design review
                                 finding R1, ``runs/r1-adc-capture.md``). Each bit
                                 clock is on a PCLK true pin of its own pair, and
                                 the frame clock and data lanes of an ADC share the
                                 bank of its bit clock, whose edge clock drives
                                 their IDDRX2F.
SRAM A                  0, 7     The chip sits above the device on the left. Bank
                                 0 holds 56 of its signals, and address bits 12 to
                                 20 go to bank 7, the upper bank of the left side.
SRAM B                  1, 2     The chip sits above the device on the right. Bank
                                 1 holds 48 of its signals, and address bits 4 to
                                 20 go to bank 2, the upper bank of the right side.
SRAM C                  4, 3, 2  The chip sits below the device on the right. Bank
                                 4 holds its clock and 23 data bits, bank 3 takes
                                 24 signals on the pins that the right ADCs leave,
                                 and address bits 4 to 20 go to bank 2.
Sample reference        7        ``ref_clk`` is on a dedicated PLL input
                                 (ULC_GPLL0T_IN), the source of both PLLs in
                                 specification section 14.
RGMII                   7        ``eth_rxc`` is on a PCLK true pin, so the receive
                                 clock enters primary clock routing directly. The
                                 other RGMII pins share its bank.
PHY management          7        Beside the RGMII port of the same PHY.
ADC control             7        ``adc_sync`` is launched by an I/O register on the
                                 falling edge of ref, and its budget (specification
                                 section 18.2) runs from the ``ref_clk`` pin, which
                                 is in the same bank.
Pulser triggers         7, 6     Every trigger is on the left side, in two
                                 neighbouring banks, so the skew budget of
                                 specification section 18.6 has only the clock
                                 skew between banks 6 and 7 to cover.
Interlock and status    6        Static or asynchronous, with no budget. They take
                                 pins that the ADCs and triggers leave in bank 6.
Configuration flash     8        The dedicated SPI configuration pins (CSSPIN, MOSI
                                 and MISO). The flash clock leaves through
                                 ``USRMCLK`` and has no pin of its own in the plan.
Reconfiguration         2        ``reconfig_n`` drives PROGRAMN through an open
                                 drain from a 2.5 V bank, so the pin check keeps it
                                 out of bank 8. It takes a free pin of bank 2.
======================  =======  ==================================================

Note that the free pins of bank 2 include two PCLK input pairs, and the free
pin of bank 6 is the complement input of the lower-left PLL
(LLC_GPLL0C_IN). The free pins of bank 8 carry configuration functions of
other boot modes.

4 Pin Rules
===========

``make pins`` runs ``scripts/pinplan.py --check``, which reads the package
pins and their banks and functions from the Trellis database and fails on
any of the violations below. The LPF written from the plan sets
``DIFFRESISTOR=100`` on every LVDS input and ``OPENDRAIN=ON`` on
``reconfig_n``.

==========================  ====================================================
Rule                        Checked
==========================  ====================================================
Ports                       every bit of every port of specification section 9
                            has exactly one row, and no row names another port
Pins                        every pin is a CABGA756 user I/O in the bank that
                            the row gives, and no pin is taken twice
I/O standards               LVCMOS25, LVCMOS33 or LVDS, with one voltage per bank
LVDS inputs                 in banks 2, 3, 6 or 7, on the true pin of a pair,
                            with the complement pin free
``ref_clk``                 on a GPLL input of bank 7
``eth_rxc``                 on a PCLK true pin
ADC bit clocks              both ADCs of a side in one bank, each bit clock on a
                            PCLK true pin of its own pair
ADC lanes                   every frame clock and data lane in the bank of its
                            bit clock
Flash                       ``flash_csn``, ``flash_mosi`` and ``flash_miso`` on
                            the CSSPIN, MOSI and MISO pins of bank 8
``reconfig_n``              outside bank 8
LPF                         ``constraints/wfd_pins.lpf`` equals a fresh
                            generation from the plan
Tables                      the tables of section 2 equal a fresh generation
==========================  ====================================================

5 I/O Cell Timing
=================

The interface budgets of specification section 18 take the delays of the
FPGA's own I/O cells as assumed figures until the routed I/O delays replace
them. Those figures are listed below. No routed design has yet been read
for them.

=====================  ==========================================  ============  ==============================
Interface              I/O cell figure                             Assumed (ns)  Routed (ns)
=====================  ==========================================  ============  ==============================
ADC lanes (18.1)       IDDRX2F setup and hold window               0.64          to be taken from the committed
                                                                                 seed's routed design
ADC lanes (18.1)       DELAYF tap                                  0.025         to be taken from the committed
                                                                                 seed's routed design
``adc_sync`` (18.2)    ``ref_clk`` pin to ``adc_sync`` pad         3.0 to 6.0    to be taken from the committed
                                                                                 seed's routed design
SRAM (18.3)            output cell, register to pad                2.5 to 3.5    to be taken from the committed
                                                                                 seed's routed design
SRAM (18.3)            input cell, pad to register                 1.0 to 1.5    to be taken from the committed
                                                                                 seed's routed design
SRAM (18.3)            skew between output pins                    ±0.3          to be taken from the committed
                                                                                 seed's routed design
SRAM (18.3)            input register setup and hold window        0.6           to be taken from the committed
                                                                                 seed's routed design
RGMII (18.4)           receive register window, half               0.3           to be taken from the committed
                                                                                 seed's routed design
RGMII (18.4)           receive clock insertion after data delay    0.4           to be taken from the committed
                                                                                 seed's routed design
RGMII (18.4)           transmit skew between clocks and cells      0.4           to be taken from the committed
                                                                                 seed's routed design
RGMII (18.4)           ``eth_rxc`` insertion delay, modulo 4 ns,   none          to be taken from the committed
                       which sets the receive data delay                         seed's routed design
Triggers (18.6)        clock skew between banks 6 and 7            0.3           to be taken from the committed
                                                                                 seed's routed design
Triggers (18.6)        output buffer spread                        0.2           to be taken from the committed
                                                                                 seed's routed design
=====================  ==========================================  ============  ==============================
