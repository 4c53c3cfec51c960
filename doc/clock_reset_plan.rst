.. ===========================================================================
.. clock_reset_plan.rst
.. Clocks, resets and their synchronizers
.. ===========================================================================

===================================================
Weld Flaw Detector FPGA Image: Clock and Reset Plan
===================================================

1 Design
========

Every clock of the image is locked to the 40 MHz sample reference
(``ref_clk``) except the RGMII receive clock, which the PHY recovers from
the link. Two fabric PLLs make the imaging, SRAM and Ethernet clocks from
the reference. Each ADC sends a 240 MHz bit clock, which drives an edge
clock of its bank and is divided by two in a CLKDIVF for the word domain of
that ADC. The domains, their sources and the reasons for their rates are
given in specification section 14, and the crossings between them in
section 15.

Every domain has its own ``reset_sync``, which asserts its reset at once
and releases it three cycles of its own clock after the request ends. A
power-on reset made in ref from flip-flop initial values starts every
request, the loss of lock of a PLL holds the domains of that PLL, and the
host resets a domain alone through the ``RESET`` register. Both ends of a
crossing are held by a link reset while either domain is in reset. The
result of each reset at the ports and registers is given in specification
section 16.

2 Clocks
========

2.1 Clock nets
--------------

The clock nets are listed below. ``constraints/wfd_timing.lpf`` sets the
frequency of the three clock pins, and nextpnr derives the PLL and CLKDIVF
outputs from them, so the targets of the derived clocks follow from the PLL
and divider settings. The routed figures are those of the committed seed of
run P (seed 1, commit de472b3, ``runs/pnr-twelfth-local-resets.md``),
which met every clock with hold.

===============  ========  ==============================  =========  ============  ==========  ==============
Net              Domain    Source                          Network    Frequency     Target      Routed, run P
                                                                      (MHz)         (MHz)       seed 1 (MHz)
===============  ========  ==============================  =========  ============  ==========  ==============
``clk_ref``      ref       ``ref_clk`` pin C5, bank 7      primary    40            40.0, LPF   77.8
``clk_img``      img       PLL A, CLKOP                    primary    100           derived     110.4
``clk_sram``     sram      PLL A, CLKOS                    primary    160           derived     178.9
``clk_eth``      eth       PLL B, CLKOP                    primary    125           derived     135.8
``clk_eth_90``   eth_90    PLL B, CLKOS, 2 ns late         primary    125           derived     not reported
``eth_rxc``      rgmii_rx  ``eth_rxc`` pin P6, bank 7      primary    125 ±100 ppm  125.0, LPF  183.4
``clk_edge``     none      ``adc_dco[n]`` pin through      edge       240           240.0, LPF  not reported
                           ECLKSYNCB
``adc_clk[0]``   adc0      CLKDIVF ÷2 of ADC 0's edge      primary    120           derived     141.3
                           clock
``adc_clk[1]``   adc1      as ADC 0, ADC 1                 primary    120           derived     183.0
``adc_clk[2]``   adc2      as ADC 0, ADC 2                 primary    120           derived     175.5
``adc_clk[3]``   adc3      as ADC 0, ADC 3                 primary    120           derived     187.3
===============  ========  ==============================  =========  ============  ==========  ==============

Ten nets use primary clock routing, of the 16 that the device has. The
four edge clocks drive only the IDDRX2F cells and the CLKDIVF of their ADC,
and ``clk_eth_90`` drives only the output register of ``eth_txc``, so the
run records give no frequency for them. The edge clock of each ADC is
named ``clk_edge`` inside its group (``u_adc_capture.g_adc[n].u_group``).

2.2 Edge clocks and dividers
----------------------------

Both ADCs of a side share one bank, so that one takes ECLK0 and the other
ECLK1 and each reaches a CLKDIVF of its own (design review finding R1). The
sites below were placed in the capture packing run
(``runs/r1-adc-capture.md``) with the committed pin file, on every seed.

===  ===============  ============  ===================  ================
ADC  Bit clock pin    Edge clock    ECLKSYNCB            CLKDIVF
===  ===============  ============  ===================  ================
0    R7, PCLKT6_0     bank 6 ECLK0  X0/Y47 ECLKSYNC0     X0/Y46 CLKDIV0
1    P5, PCLKT6_1     bank 6 ECLK1  X0/Y47 ECLKSYNC1     X0/Y46 CLKDIV1
2    R26, PCLKT3_0    bank 3 ECLK0  X126/Y47 ECLKSYNC0   X126/Y46 CLKDIV0
3    P28, PCLKT3_1    bank 3 ECLK1  X126/Y47 ECLKSYNC1   X126/Y46 CLKDIV1
===  ===============  ============  ===================  ================

Every training restarts the edge clock of its ADC with the ECLKSYNCB
``STOP`` input and resets its CLKDIVF while the clock is stopped, so that
the divider starts on a known edge. The sequence is given in
specification section 16.1. The divider's ``ALIGNWD`` input is tied low,
and word alignment is done in the fabric instead.

2.3 PLL settings
----------------

Both PLLs are EHXPLLL cells in ``rtl/top/clock_reset.sv``, fed by
``ref_clk`` and fed back from CLKOP. Their dividers and phases are those of
the table in specification section 14, which the RTL matches. The other
settings, the same for both PLLs, are listed below.

======================================  ========================================
Setting                                 Value
======================================  ========================================
``PLLRST_ENA``, ``RST``                 disabled, tied low
``STDBY_ENABLE``, ``STDBY``             disabled, tied low
``DPHASE_SOURCE``                       disabled, PHASESEL tied to 0
``CLKOP_FPHASE``, ``CLKOS_FPHASE``      0
CLKOS2, CLKOS3                          unused
``ICP_CURRENT``, ``LPF_RESISTOR``       12, 8
``MFG_ENABLE_FILTEROPAMP``,             1, 2
``MFG_GMCREF_SEL``
``FREQUENCY_PIN_CLKI``                  40
``FREQUENCY_PIN_CLKOP``,                100 and 160 (PLL A), 125 and 125 (PLL B)
``FREQUENCY_PIN_CLKOS``
``LOCK``                                reset request of the PLL's domains
======================================  ========================================

The fabric never resets a PLL. The design takes a loss of lock of PLL A
after its first lock as a stopped reference, which stops every ADC clock as
well. ``reference_lost`` then marks every ADC lost for 15 img cycles after
the img reset ends, so that each ADC monitor sees it once its own copy of
the reset has been released (specification section 16.2).

3 Resets
========

3.1 Reset nets
--------------

Every reset net is listed below with the asynchronous request of its
synchronizer and its loads. A ``reset_sync`` has three stages (``STAGES``)
and is released three cycles of its clock after its request ends. The instances named here are inside ``u_clock_reset`` unless a unit
is named, and the group of ADC n is ``u_adc_capture.g_adc[n].u_group``.

====================  ========  ==========================  ==========================  ==================================
Reset                 Domain    Request                     Synchronizer                Loads
====================  ========  ==========================  ==========================  ==================================
``power_on_reset``    ref       configuration, from         counter on ``ref_clk``,     every synchronizer of
                                flip-flop initial values    256 ref cycles              ``u_clock_reset``
``rst_ref``           ref       ``power_on_reset``          ``u_rst_ref``               sequencer, ref ends of its
                                                                                        handshakes, the synchronizer of
                                                                                        the host img request
``rst_img``           img       ``power_on_reset``, PLL A   ``u_rst_img``, eight kept   sequencer img ends, ADC groups,
                                unlocked, host img request  copies of its last stage    frame flag counters, and through
                                                                                        its copies the units of section
                                                                                        3.4
``rst_power_up_img``  img       ``power_on_reset``          ``u_rst_powimg``            settings, generations and counters
                                                                                        kept through an img reset
                                                                                        (specification sections 10 and 16)
``rst_sram_pll``      sram      ``power_on_reset``, PLL A   ``u_rst_sram``              SRAM reset control, which makes
                                unlocked                                                the three resets below
``rst_sram``          sram      ``rst_sram_pll`` through a  register of                 bank controllers and pin registers
                                local register, or a host   ``u_sram.u_reset``
                                request after the drain
``link_rst_sram``     sram      ``rst_sram_pll`` through a  registers of                sram ends of every SRAM crossing
                                local register,             ``u_sram.u_reset``, six
                                ``rst_sram``, ``rst_img``   kept copies
                                through ``sync_bit``
``link_rst_img``      img       ``rst_img``,                register of                 img ends of every SRAM crossing
                                ``link_rst_sram`` through   ``u_sram.u_reset``
                                ``sync_bit``
``rst_eth``           eth       ``power_on_reset``, PLL B   ``u_rst_eth``               MAC, FIFOs, counters and the
                                unlocked, host eth request                              request in progress (specification
                                                                                        section 13.3)
``rst_power_up_eth``  eth       ``power_on_reset``          ``u_rst_poweth``            stored protocol state, addresses,
                                                                                        flash port, PHY reset timer, host
                                                                                        reset stretches
``rst_rx``            rgmii_rx  ``rst_eth``, or             ``u_rx_reset`` of           RGMII receive registers, receive
                                ``eth_rxc`` absent for 255  ``u_eth_port``              FIFO write side
                                eth cycles
``adc_rst[n]``        adcN      ``domain_hold`` of ADC n    ``u_reset_sync`` of the     three kept copies, released one
                                (section 3.5)               group                       adcN cycle later (specification
                                                                                        section 16.1)
``iddr_rst``          adcN      divider reset of ADC n      ``u_iddr_reset`` of the     IDDRX2F cells of ADC n
                                                            group
``link`` of ADC n     img       img reset, hold, or domain  registers of ``g_adc[n]``   img ends of the ADC group's
                                in reset                                                crossings
``eth_rstn`` (pin)    eth       ``rst_power_up_eth``        timer of 1,250,000 eth      PHY
                                                            cycles
====================  ========  ==========================  ==========================  ==================================

3.2 Host resets
---------------

A write of 1 to a bit of ``RESET`` (specification section 8) makes a
one-cycle strobe in eth, which reaches its domain as listed below.

==========  ========  ==================================================================
Bit         Domain    Path
==========  ========  ==================================================================
0           img       The strobe is stretched into a level of 31 eth cycles, which
                      ``u_img_request_sync`` takes into ref. A ref counter then holds the
                      request of ``u_rst_img`` for 15 more ref cycles, so that it
                      outlasts the register answer that follows.
1           sram      ``u_sram_reset_cross`` (``pulse_sync``) carries the strobe to img
                      and ``u_sram.u_reset.u_request`` on to sram. New accesses stop at
                      once, and ``rst_sram`` follows for 16 sram cycles once the
                      writes already issued are idle, at least five cycles later
                      (specification section 12.7).
2           eth       Sent only once the response has left the MAC (specification
                      section 13.3). The strobe is stretched into a level of 31 eth
                      cycles, which is the request of ``u_rst_eth``. The stretch
                      registers are on ``rst_power_up_eth``, so the reset does not
                      cut its own request.
4 to 7      adc0..3   ``g_adc_reset_cross[n]`` (``pulse_sync``) carries the strobe to
                      img, and the group of ADC n holds ``domain_hold`` for 16 img
                      cycles.
==========  ========  ==================================================================

3.3 Release order
-----------------

The resets are released after power-up in the order below. Steps 3 and 4
depend on the PLLs and may come in either order.

====  ==============================================================================
Step  Release
====  ==============================================================================
1     ``power_on_reset`` falls 256 ref cycles after configuration.
2     ``rst_ref``, ``rst_power_up_img`` and ``rst_power_up_eth`` are released three
      cycles of their clocks later.
3     Once PLL A locks, ``rst_img`` and ``rst_sram_pll`` are released three cycles
      later. ``rst_sram`` falls two cycles after ``rst_sram_pll``, and the link
      reset outlasts both by at least 16 sram cycles. ``link_rst_img``
      follows the link reset through a ``sync_bit``, so the img end of every
      SRAM crossing is released last.
4     Once PLL B locks, ``rst_eth`` is released three eth cycles later, and
      ``rst_rx`` three ``eth_rxc`` cycles after that once the receive clock runs.
5     After the img reset each ADC clock is treated as absent until its word
      strobe has been seen for 1 ms (100,000 img cycles). ``domain_hold`` then
      falls, ``adc_rst[n]`` is released three adcN cycles later and its copies
      one cycle after it. Training then restarts the edge clock and releases
      the IDDRX2F reset (specification section 16.1).
6     ``eth_rstn`` rises 1,250,000 eth cycles (10 ms) after ``rst_power_up_eth``
      is released.
====  ==============================================================================

3.4 Copies of the img reset
---------------------------

``u_rst_img`` drives ``rst_img`` and eight kept copies of its last stage,
each set and released in the same cycle as ``rst_img``, so that every unit
takes a reset that can be placed beside it. The copies are listed below.

====  ==============================================================
Copy  Unit
====  ==============================================================
0     register bank (``u_reg_bank``)
1     records and delay-and-sum (``u_das_core``)
2     pass control (``u_pass_control``)
3     path-delay generator (``u_path_delay_gen``)
4     SRAM subsystem (``u_sram``)
5     envelope and its output register slice
6     gates and their output register slice
7     img side of the Ethernet port (``u_eth_port``)
====  ==============================================================

Each ADC group registers ``rst_img`` again on arrival (``rst_local``, kept
once per group), so no reset net of an ADC leaves its group.

The envelope and the gates hold their ready and valid outputs low while
img is in reset through a flop of each unit's own (``img_live``), which
copy 5 or 6 clears asynchronously and which is set again on the first img
edge after the copy's release. Their handshakes therefore stay closed for
one cycle more than the reset, and no handshake path begins at a copy.

3.5 Reset of an ADC domain
--------------------------

``domain_hold`` of ADC n is an img register of its group. It is set while
the group's copy of the img reset is asserted, while the clock is absent
(no word strobe for 90 img cycles, until the strobe has been present for
1 ms), and for 16 img cycles after a host request or the start of a
retrain. The adcN synchronizer ``u_reset_sync`` drives three copies, one
for each load group, and ``u_reset_view`` carries the copy ``rst_cross``
back to img, where ``adc_reset`` falls once img sees the domain out of
reset. The load groups are those of specification section 16.1.

3.6 Resets of the SRAM crossings
--------------------------------

``u_sram.u_reset`` keeps both ends of every crossing between img and sram
in reset together. The link reset of sram is written into six kept
registers, kept apart in synthesis so that each can be placed beside its
loads, and every copy switches in the same cycle as ``link_rst_sram``. The
copies are listed below.

====  ================================================================
Copy  Loads
====  ================================================================
0     peak-hold unit (``u_peak``)
1     snapshot unit (``u_snapshot``)
2     bank 0 snapshot port and row FIFO read side
3     bank 1 snapshot port and row FIFO read side
4     bank 2 snapshot port and row FIFO read side
5     pass drained flags of the three banks
====  ================================================================

The drain and the link logic take ``rst_sram_pll`` through a register of
their own (``pll_reset_local``). The clock and reset unit is placed across
the die from the SRAM pins: on seed 2 of run M the PLL reset reached the
link reset copies through two LUTs in one cycle and missed clk_sram by
0.42 ns, and on seed 4 of run R it reached the drain state directly and
missed clk_sram at 155.0 MHz.

4 Synchronizers
===============

Every crossing goes through a synchronizer of ``rtl/common`` or of the SRAM
unit, whose rules are given in specification section 15. ``make cdc`` runs
``scripts/cdc_report.py``, which elaborates the RTL, finds every path from
a flip-flop, RAM or pin of one domain to a register of another, and
classifies it by the kinds below. On the present RTL it gives 331 crossing
groups, none unsynchronized and none waived. The counts below are the
groups of each kind in its report, where a group joins the bits of one
source register and one destination register.

==================  ======  ======================================================
Kind                Groups  Synchronizer
==================  ======  ======================================================
``sync_bit``        104     first flop of a two-flop ``sync_bit`` that drives only
                            its second flop, for levels, Gray codes, the toggles
                            inside ``pulse_sync``, ``word_handshake`` and
                            ``sram_cdc_pulse``, and the pointers of the SRAM
                            unit's FIFOs, whose control is a module of its own
``fifo_pointer``    12      ``sync_bit`` carrying a Gray pointer of a dual-clock
                            FIFO (``async_fifo``, the RAM FIFOs of the Ethernet
                            port)
``fifo_storage``    20      FIFO storage read across, in ``async_fifo``,
                            ``ram_fifo``, ``sram_row_fifo``, ``sram_sum_fifo`` and
                            the snapshot copy FIFO's block RAMs, each recognized
                            by its pointer synchronizers
``handshake_data``  23      word held by ``word_handshake`` from send until
                            acknowledge, and the register bus words held by
                            ``reg_master`` (listed handshakes of
                            ``constraints/cdc_domains.txt``)
``reset_sync``      23      asynchronous request of a ``reset_sync``
``io_register``     149     pin taken by an I/O input register of its domain, the
                            IDDRX2F of the ADC lanes and the IDDRX1F of the SRAM
                            data and RGMII receive pins
Total               331
==================  ======  ======================================================

``constraints/cdc_domains.txt`` names each domain, its period and the net
that starts it, gives the domain of the serial inputs whose timing is
budgeted in a domain (``eth_mdio`` and ``flash_miso`` in eth, ``adc_sdio``
in img) and lists the two held words of the register bus. Every other pin
counts as asynchronous. On the routed design ``scripts/cdc_delays.py``
checks the bounds of specification section 15. All 154 bounded crossing
groups of the present RTL were within them on seeds 3, 6 and 10 of run Y
(commit 4601961), the three seeds of that run that routed.
