.. ===========================================================================
.. design_review.rst
.. Faults found in the architecture and their fixes
.. ===========================================================================

============================================
Weld Flaw Detector FPGA Image: Design Review
============================================

1 Findings
==========

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Every fault that could be shown is
listed below with its failing case, its severity, the fix now in the
architecture and the test or run that covers it. Coverage marked open does
not exist yet.

===  ==================================  ========  ==================================  ==================================
ID   Failing case                        Severity  Fix                                 Covered by
===  ==================================  ========  ==================================  ==================================
R1   ADCs 0 and 1 in banks 7 and 6 both  high      Both ADCs of a side share one       ``flow/r1_adc_pack.sh``,
     need CLKDIVF x0, because nextpnr              64-pin bank (6 and 3), one on       ``runs/r1-adc-capture.md``
     gives every bank's first edge                 ECLK0 and one on ECLK1.
     clock ECLK0, and routing fails.
R2   A DCO dropout of 25 to 50 ns loses  high      The FCO bits of every word are      ``tests/unit/adc`` (word, cycle
     one word, or a lost ECLK edge                 checked, and the word count         and edge dropped, 30 µs loss and
     flips the CLKDIVF phase. No check             sampled at the trained img phase    rejoin), ``tests/cases/adc_slip``
     fires, and channels 16 to 23 stay             must grow by two every five img     and ``adc_clock_loss`` at top
     one sample late.                              cycles. A mismatch flags the frame  level (slip and lost edge flag
                                                   and retrains.                       their frame, the ADC retrains
                                                                                       alone with ``ADC_RESET``)
R3   With the golden image at address    high      The updatable image sits at         ``tests/unit/flash`` (golden and
     0, release 1.0 boots after every              address 0, the golden copy higher   jump erase and program refused,
     power cycle.                                  with the jump in the last page.     nothing sent, flash unchanged),
                                                   Those sectors are write-protected,  ``tests/cases/flash_golden`` at
                                                   and the SPI master refuses writes   top level (code 2, no flash
                                                   outside the primary region and the  frame). Flash file with the
                                                   user sector.                        golden image open
R4   A 4 MiB snapshot readout during     high      One cycle in twelve of each bank    ``tests/unit/peak`` (blocks read
     imaging gets no SRAM slots, and at            is kept for readout during a pass.  through the readout slot, also
     line rate it crowds out image                 The engine reads a block, then      with passes going on),
     packets.                                      sends it, slower than the link, so  ``tests/cases/snap_imaging`` (128
                                                   a frame's image packets wait for    blocks during imaging, no frame
                                                   at most one readout packet.         lost or flagged, 2.97 µs a block
                                                                                       against 3.39 µs), ``snap_full``
                                                                                       in tb-release (4,096 blocks during
                                                                                       imaging, 48.9 ms against 49.2 ms
                                                                                       of specification section 17)
R5   A commit mid-frame changes z0,      medium    Each commit carries a generation    ``tests/cases/ci_commit``
     gains and gates while the last                and first frame, and each stage
     pass of the frame is still                    switches when it starts that
     running, so one frame is wrong and            frame.
     unflagged.
R6   SRAM data pins need capture and     medium    Every SRAM pin register runs on     ``runs/pnr-first-routed.md``:
     output registers on two clocks,               sram, and reads are taken by input  the pin registers are in the I/O
     which one ECP5 I/O cell cannot                delay and capture edge.             logic of the routed design (128
     hold.                                                                             of 141 SIOLOGIC).
                                                                                       ``runs/pnr-twelfth-local-resets.md``:
                                                                                       sram 178.9 and 171.8 MHz on seeds
                                                                                       1 and 4 of de472b3, met; every
                                                                                       SRAM pin 0.10 ns from its I/O
                                                                                       logic (specification 18.7). SRAM
                                                                                       budget in the specification, 18.3
R7   The snapshot copy at two words per  medium    A snapshot path of three channels   ``tests/unit/peak`` (600-sample
     img cycle takes 163.8 µs per                  per img cycle, one word per bank,   records copied at 2.90 words per
     firing against 156.25 µs.                     11 × 1,024 cycles or 112.6 µs per   img cycle, every copy write and
                                                   firing.                             the blocks read back against the
                                                                                       records),
                                                                                       ``tests/cases/snap_imaging`` with
                                                                                       112-sample records at top level,
                                                                                       ``snap_full`` at full length in
                                                                                       tb-release, ``snap_start_delay``
                                                                                       (copies end after the trigger of
                                                                                       the firing after next, none cut)
R8   The envelope reader bursts at 200   medium    The reader is paced by the          ``tests/cases/throttled_link``
     MB/s into a FIFO that the port                transmit FIFO's space, and packets  (imaging never waits; with the
     drains at 119.6 MB/s, and a packet            are dropped only when the link is   link kept full, 4 packets are
     drops every frame.                            congested.                          dropped and counted in
                                                                                       ``TX_DROPPED``), ``tests/unit/eth``,
                                                                                       ``full_length`` in tb-full (three
                                                                                       full-grid frames, no packet
                                                                                       dropped, 110.78 MB/s left)
R9   Rounding the grid spacing to whole  medium    Spacings keep 8 fraction bits and   ``tests/model/test_geometry.py``
     quanta puts column 127 0.36 mm                each position is rounded on its     (every position within half a
     off.                                          own.                                quantum),
                                                                                       ``tests/cases/ci_points``
R10  A host eth reset clears the stored  medium    eth reset and reload act after      ``formal/murphi/reg_protocol.m``,
     sequence, the response is lost,               their response has left, and the    ``runs/murphi-reg.md``,
     and the retry resets eth again.               stored state is cleared only at     ``tests/cases/eth_retry``
                                                   power-up.
R11  Frames flagged during an ADC loss   medium    A register chooses whether flagged  ``tests/unit/peak`` (flagged
     are folded into the peak hold                 frames are folded, and every        frames skipped, then folded and
     without a mark.                               readout carries the fold counts.    counted with the bit set, counts
                                                                                       in every type 3 packet),
                                                                                       ``tests/cases/peak_clock_loss``
                                                                                       at top level (flagged frame
                                                                                       skipped, then folded and counted)
R12  Exact trackers bring the LUT total  medium    The bottom-up figure is carried,    ``runs/ooc-pdg.md``,
     to 74 to 79%.                                 and past 66,912 LUTs the quantum    ``runs/pnr-second-full.md``: 57,397
                                                   becomes 1/8 sample.                 LUT4 (69%), under 66,912.
                                                                                       ``runs/pnr-fourth-four-seeds.md``:
                                                                                       63,402 LUT4 (75%) with every unit,
                                                                                       81% of the logic cells, no seed
                                                                                       routes; the 1/8 quantum is costed
                                                                                       at 1,900 logic cells, not built.
                                                                                       ``runs/pnr-fifth-four-seeds.md``:
                                                                                       two column slots per lane, 71.7%
                                                                                       of the logic cells, no seed
                                                                                       routes.
                                                                                       ``runs/pnr-sixth-pinned.md``: 72%
                                                                                       of the logic cells, three of four
                                                                                       seeds route with pinned record
                                                                                       RAMs; clocks miss on control
                                                                                       paths.
                                                                                       ``runs/pnr-seventh-registered.md``:
                                                                                       72%, all four seeds route on
                                                                                       042cc93; clocks miss on control
                                                                                       paths.
                                                                                       ``runs/pnr-twelfth-local-resets.md``:
                                                                                       74% of the logic cells on
                                                                                       de472b3, every clock met on seeds
                                                                                       1 and 4, three of four seeds
                                                                                       route; the quantum is not needed
R13  Nothing offsets time zero, so the   high      The T0 offset in the record         ``tests/cases/ci_points`` (ADC
     fixed ADC pipeline and pulser                 position (specification section     latency 16 samples, T0 = 256),
     latency move every reflector                  2.4), and an ADC model with         ``tests/cases/latency_t0`` (23
     deeper (16 samples is 1.2 mm in               pipeline latency.                   samples, T0 = 368)
     steel).
R14  An sram reset one cycle after a     medium    A host reset waits for issued       ``formal/murphi/sram_bank.m``,
     peak-hold write address drops the             writes, and a lost clock marks the  ``tests/unit/sram`` (host reset
     data that the SRAM takes two                  peak-hold image invalid until the   with a write in flight),
     cycles later, and the held pixel              next scan start.                    ``tests/unit/peak`` (host reset
     is corrupted.                                                                     mid-fold abandons and counts it,
                                                                                       a lost clock marks the packets
                                                                                       until the scan start)
R15  A second commit overwrites a gain   medium    A commit is refused with ``BUSY``   ``tests/cases/ci_commit``
     curve that is pending but not yet             while any stage has not switched
     in use.                                       (specification section 5).
R16  A word slip in a frame's last       medium    A record's flags collect faults     ``tests/unit/das`` record
     firing is seen after the frame has            until 1 µs after its last word      testbench (fault in the 1 µs
     closed and flags the next frame.              (specification section 3.2).        tail),
                                                                                       ``tests/cases/slip_last_firing``
                                                                                       (the slip flags its own frame)
R17  The reload register has no pin      medium    ``reconfig_n`` drives ``PROGRAMN``  ``scripts/pinplan.py`` (pin and
     that restarts the device.                     as an open-drain output.            standard), testbench check that
                                                                                       ``reconfig_n`` falls only on
                                                                                       request, ``tests/unit/flash`` and
                                                                                       ``tests/cases/flash_reload``
                                                                                       (pulse after the response and
                                                                                       after a running erase)
R18  A power cut while the network       medium    The addresses are stored with a     ``tests/unit/flash`` (a partly
     addresses are saved leaves a                  CRC, and the build defaults apply   written record and one wrong CRC
     partly written user sector that is            when it fails.                      bit give the defaults),
     taken as valid.                                                                   ``tests/cases/flash_record``,
                                                                                       ``flash_partial`` and ``flash_crc``
                                                                                       at top level
===  ==================================  ========  ==================================  ==================================

2 Two-Slot Path-Delay Generator
===============================

The path-delay generator was changed from eight interleaved columns per
lane to two (specification sections 2.10 and 4.3), so that each tracker's
ring is its two loop registers and the 512 ring LUT RAMs go. The change was
reviewed against the specification and the eight-slot RTL before it was
built, with a cycle model of the lane and setup-engine control that gives
the old first-pixel times of 153 and 89 cycles exactly. Delay values do not
change, so the model and its sensitivity and resolution figures stand. The
findings are listed below.

===  ==================================  ========  ==================================  ==================================
ID   Finding                             Severity  Resolution                          Covered by
===  ==================================  ========  ==================================  ==================================
S1   The first pixel comes 51 cycles     medium    The 6-cycle wait for slot 7 goes    ``tests/unit/pdg``
     after ``pass_start``, not 57.                 with the eight-slot counter. The    (``FIRST_PIXEL`` 51, every
                                                   specification gives 51.             geometry without holds)
S2   The saving alone does not make the  high      The ring removal is one of the      ``runs/pnr-seventh-registered.md``
     design route.                                 size cuts of the complete design.   (all four seeds route on 042cc93
                                                                                       with the record RAMs pinned)
S3   At ROWS = 8 the setup engine keeps  medium    The specification states the        ``tests/unit/pdg`` (16 × 8 and
     up with 6 cycles to spare, so its             bound of 15 cycles from issue to    wider grids at ROWS 8 to 160,
     depth may not grow past 15.                   store. The RTL takes 9.             no holds, order checked)
S4   The ring must stay exactly two      low       Every tracker stays exact, a held   ``tests/unit/pdg`` (every delay
     register stages, or slots mix.                visit neither loads nor steps, and  in every hold mode)
                                                   an entry is rewritten at least 10
                                                   cycles after it is read.
S5   Nothing downstream depends on the   low       The SRAM pixel input computes each  ``make tb-ci``, every case
     eight-column order.                           pixel's bank and word. Its bursts
                                                   to one bank shrink from 8 to 2.
S6   A hold pattern that repeats every   low       It costs throughput only. The       ``tests/unit/pdg`` (hold mode 4
     eighth cycle no longer holds one              testbench holds every other cycle,  holds one slot, slot waits
     slot, and slots drift up to three             and the specification gives three   reached)
     groups apart.                                 groups.
S7   Section 19 and the review table     low       Updated with the figures of the     ``doc/specification.rst``
     describe eight columns.                       complete design.                    section 19
===  ==================================  ========  ==================================  ==================================
