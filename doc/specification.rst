.. ===========================================================================
.. specification.rst
.. Weld flaw detector FPGA image specification
.. ===========================================================================

================================================
Weld Flaw Detector FPGA Image: Specification
================================================

1 Design
========

The image drives a 32-element linear array in full-matrix capture and forms a
total-focusing image of up to 128 columns by 160 rows at 200 frames/s on an
LFE5U-85F, speed grade 8, CABGA756. A frame is 32 firings at 6.4 kHz. Each
firing records 2,048 samples on all 32 channels. While the next firing
records, two delay-and-sum lanes sum the 32 records of the previous firing
into every pixel at the contact-path delay of each transmit-receive pair, and
the accumulator adds the partial sums into external SRAM. After the 32nd
firing the summed image is read back, enveloped along depth, corrected over
depth, gated per column and folded into a peak-hold image. Images, gate
results, peak-hold images, snapshots and the register bus share one gigabit
Ethernet port.

Columns run along the array axis and rows run in depth. Pixel (c, r) lies at
x = x0 + c·dx and z = z0 + r·dz. The pixel sequence number is
n = c·ROWS + r, so the image is stored and sent column by column.

The units and their clock domains are listed below.

=============================================  ==========  ======================
Unit                                           Domain      Top module
=============================================  ==========  ======================
ADC lane capture and alignment, 32 lanes       adc0..3     ``adc_capture``
Firing sequencer, 32 pulser triggers           ref         ``fire_sequencer``
Conditioning and double-buffered records       img         ``record_buffers``
Pass control                                   img         ``pass_control``
Path-delay generator, 2 lanes                  img         ``path_delay_gen``
Delay-and-sum, 2 lanes of 32 channels          img         ``das_lane``
Accumulator and SRAM bank controllers          img, sram   ``sram_subsystem``
Envelope and amplitude correction              img         ``envelope``
Gates                                          img         ``gates``
Register bank and commit generations           img         ``reg_bank``
Ethernet port and register master              eth         ``eth_port``
=============================================  ==========  ======================

2 Imaging Arithmetic
====================

Every step below is integer arithmetic, and the reference model in
``model/`` computes exactly the same values as the RTL. Rounding "half up"
means adding half of the divisor before an arithmetic (floor) shift.
Saturation to an N-bit signed value clamps to [-2^(N-1), 2^(N-1)-1].

2.1 Units and delay quanta
--------------------------

One delay quantum is 1/16 of a sample period, the time in which sound
travels the path c/(16·fs). At fs = 40 MHz a length L in micrometres is
L·640/c quanta, with c in m/s. A one-way path in quanta is therefore also a
time in 1/16 samples, and the round trip of a transmit-receive pair is the
sum of two one-way delays.

The host gives lengths in micrometres and spacings in 1/256 µm, as listed
below.

=================  ===========  ==========================================
Setting            Unit         Range
=================  ===========  ==========================================
``VELOCITY``       m/s          1,000 to 10,000
``ELEM_X[j]``      µm           signed, 24 bits
``X0``, ``Z0``     µm           signed, 24 bits (Z0 must give z ≥ 0)
``DX``, ``DZ``     µm/256       unsigned, 24 bits
``T0``             quantum      signed, 16 bits
``START_DELAY``    sample       0 to 4,095
=================  ===========  ==========================================

2.2 Geometry conversion
-----------------------

On commit, a sequential converter turns every position into whole quanta.
Each position is rounded on its own from the exact host value, so the error
is at most half a quantum at every pixel and does not grow with the index.
For a position P in µm/256 (P = 256·X0 + c·DX for a column, 256·Z0 + r·DZ for
a row and 256·ELEM_X[j] for an element) the quantized position is

   q = sign(P) · floor((2·640·\|P\| + 256·c) / (2·256·c))

which rounds half away from zero, with c the velocity in m/s.

The converter refuses the commit, with the status code given in the
register map, when any of the following holds:

* a column or element position has \|q\| > 8,191 quanta,
* a row position is outside 0 to 16,383 quanta,
* a row step z(r+1) − z(r) is outside 0 to 63 quanta,
* COLUMNS is not a multiple of 16 in 16 to 128, or ROWS is outside 8 to 160.

The bounds keep every squared distance below 2^29 and every one-way delay
below 2^15 quanta.

2.3 Path delays
---------------

The one-way delay from element j to pixel (c, r) is

   d(j, c, r) = isqrt((xe(j) − xc(c))² + zr(r)²)

in quanta, where isqrt is the exact integer square root (floor). The
transmit delay of firing element i is d(i, c, r), so the delay of pair (i, j)
is d(i, c, r) + d(j, c, r).

The RTL tracks each delay down a column. A tracker holds r = isqrt(R²) and
the residual e = R² − r². A row step adds the row increment
zr(r+1)² − zr(r)² to e, and a six-step restoring search then finds the
largest k ≤ 63 with 2·r·k + k² ≤ e, subtracts 2·r·k + k² from e and adds k
to r. Because a row step is at most 63 quanta and the delay grows by at most
the row step, k never exceeds 63 and the tracker stays exact. After every
step 0 ≤ e ≤ 2·r holds. This recurrence defines the result, and the model
emulates it. The RTL reaches the same root in the cheaper form of section
2.10, which splits r into a coarse part kept in the ring and six fine bits
found after it.

2.4 Record position and interpolation
-------------------------------------

For receive channel j the record position of the pair in quanta is

   p = d(i, c, r) + d(j, c, r) + T0 − 16·START_DELAY

T0 is the time-zero offset, signed and committed with the geometry. It
takes up the fixed latency of the converter pipeline, the pulser and the
probe face, which the sample-index labelling does not see because the ADC
test ramp bypasses the converter pipeline. The sample index is
s = p >>> 4 and the fraction f = p & 15. The contribution of the channel is

   v = (x(s)·(16 − f) + x(s+1)·f + 4) >>> 3

a 17-bit signed value, where x is the 16-bit conditioned record. A position
with s < 0 or s > RECORD_LEN − 2 contributes zero.

The RTL reads the two samples as a pair of an even-address sample E and an
odd-address sample O, whatever the parity of s. For an even s, E = x(s) and
O = x(s+1). For an odd s, E = x(s+1) and O = x(s). It forms the same value as

   v = (16·E + (O − E)·w + 4) >>> 3

where the weight w is f for an even s and 16 − f for an odd s (0 to 16). The
difference O − E is 17 bits, and the product fits in 21 signed bits because
65,535 · 16 < 2^20.

2.5 Conditioning
----------------

A 12-bit two's-complement ADC sample a is conditioned per channel to

   x = sat16(((a − OFFSET[j]) · GAIN[j] + 2^11) >>> 12)

OFFSET is a 12-bit signed value and GAIN an unsigned 16-bit value with 12
fraction bits (0x1000 is unity). A channel whose ADC is lost or untrained
records zeros.

2.6 Delay-and-sum and accumulation
----------------------------------

Each lane sums the 32 contributions of a pixel into a 22-bit signed partial
sum, which cannot overflow. The accumulator keeps one 36-bit signed word per
pixel. The first firing of a frame writes its partial sum and the other 31
add theirs, so a complete frame sum uses at most 27 bits. A pixel left out of
a pass that was cut short keeps the sum of the earlier passes.

2.7 Envelope
------------

The envelope unit reads a completed frame column by column. For pixel row
r of a column the in-phase value is

   I(r) = sat18((S(r) + 2^(ENV_SHIFT−1)) >>> ENV_SHIFT)

with the rounding term omitted when ENV_SHIFT is 0. The quadrature value
comes from a 15-tap Hilbert FIR along depth, with I taken as zero outside
rows 0 to ROWS − 1:

   Q(r) = sat18((Σ h(k)·(I(r−k) − I(r+k)) + 2^14) >>> 15),  k = 1, 3, 5, 7

The coefficients below are a Hamming-windowed ideal Hilbert response scaled
by 2^15 and rounded.

=====  =======
k      h(k)
=====  =======
1      19,910
3       4,467
5       1,056
7         238
=====  =======

The magnitude is the exact root M(r) = isqrt(I(r)² + Q(r)²), an unsigned
18-bit value.

2.8 Amplitude correction
------------------------

The corrected amplitude is

   A(r) = min(65,535, (M(r)·CURVE[r] + 2^7) >> 8)

with CURVE an unsigned 16-bit gain per row with 8 fraction bits (0x0100 is
unity). A is the 16-bit value sent in image packets, gated and held.

2.9 Gates and peak hold
-----------------------

Each of four gates g has a start row and a length common to all columns.
For every column it reports the largest A(r) over rows start to
start + length − 1 (clipped to the image) and the first row at which that
largest value occurs. A gate with zero length, or lying wholly below the
image, reports amplitude 0 and row 0xFFFF.

The peak-hold image keeps, for every pixel, the largest A seen since the
last scan start. The first fold of a scan writes A without comparing, so the
held image reads as zero until that fold has completed. A flagged frame is
folded only when ``PEAK_FOLD_FLAGGED`` is set at the start of its envelope
read. A fold that a reset cuts short is abandoned. Each pixel it reached then
holds either its earlier maximum or the maximum with the abandoned frame, and
the next fold of a scan whose first fold was abandoned again writes without
comparing.

2.10 Path-delay generator structure
-----------------------------------

Each lane of ``path_delay_gen`` contains 32 receive trackers, a setup engine
with four ways and a table of row increments. A tracker is a ring of two
states, one per column slot of the lane, and the slot at the issue point
advances its column by one row per visit. Both positions of the ring are
registers. The row sum of one slot is formed in the first and the coarse
carry of the same slot in the second, so each slot is visited every other
cycle and the ring holds no state in LUT RAM. The start states of each
tracker stay in a 16-entry LUT RAM, of which four entries are used. The
transmit delay d(i, c, r) is the receive delay of
element ``pass_element``, selected by a registered OR of the masked tracker
outputs, so ``pd_tx_delay`` follows the pixel's receive delays by one
cycle.

The trackers keep a different state from that of section 2.3 and give the
same delays. For each slot a tracker holds the coarse root a = ⌊d/64⌋ and
the excess X = R² − (64·a)², where R² = (xe − xc)² + zr². A row step adds
the row increment to X and, when X ≥ 8,192·a + 4,096, subtracts that value
and adds one to a. The delay grows by at most 63 quanta per row, so one such
step always restores 0 ≤ X < 8,192·a + 4,096. The delay is d = 64·a + β,
where β is the largest value from 0 to 63 with 128·a·β + β² ≤ X. Six
non-restoring root steps outside the ring find β. A start state is formed
by the setup engine from R² of the column's first row, with
a = isqrt(⌊R²/4,096⌋) and X taken from the remainder of that root.

The first visit of a pass waits until the start states of two column groups
are stored and falls on slot 0. A
pass without holds then emits its pixels in the order of section 4.3, one
per cycle on each lane from the first pixel to ``pd_last``. A slot moves on
to its column in the next group in the visit that follows its last row, and
that visit loads the start state and emits row 0. Each way of the
setup engine stores one start state per cycle, so the 64 start states of a
group take 16 cycles, the length of a group at ROWS = 8. Start states are
stored for two groups ahead, and groups therefore follow each other without
a gap for every ROWS from 8 to 160. At ROWS = 8 this holds only while the
setup engine takes at most 15 cycles from issuing an element to storing its
start state (9 in the RTL), because the last start state of a group is
needed 4·ROWS cycles after its slot loaded the group two before.

In a cycle in which ``issue_enable`` of the lane is low, the slot at the
issue point keeps its column and row, its state passes round the ring with
a zero increment and no pixel is emitted. The slots of a lane can then
drift apart by up to three groups. A slot whose next start state is not yet
stored waits, because the entry of a slot is rewritten only after the slot
has loaded the group stored there. ``pd_last`` marks the pixel that
completes the last slot of the lane.

The timing seen at the ports is given below in cycles of ``clk_img``,
counted from the cycle of the first event to that of the second. The first
pixel times hold when ``issue_enable`` stays high.

================================================  ============================
Interval                                          Cycles
================================================  ============================
``pass_start`` to first pixel                     51
``issue_enable`` of a visit to its pixel          7
later ``pd_last`` to ``pass_busy`` low            2
``pass_start`` to ``pass_busy`` low, no geometry  3, with no pixel
``end_strobe`` to ``geometry_busy`` low           3 + 20·(32 + COLUMNS) + 22·ROWS,
                                                  or 3 when the grid or VELOCITY
                                                  is refused
================================================  ============================

A ``pass_start`` while ``pass_busy`` is high ends the pass in progress where
it stands and starts the new pass. The old pass gives no further pixel and
no ``pd_last``, and its pixels still in the pipeline are dropped, so a pass
is cut short only after its issue has been held for 7 cycles.

The converter writes the pending tables while passes read the active ones.
The pending tables become the active ones at the ``pass_start`` whose
``pass_generation`` equals the generation of the last ``apply_strobe``, and
``active_generation`` takes that generation in the next cycle. An
``abort_strobe`` or a new ``begin_strobe`` drops the pending tables. When a
commit breaks more than one rule of section 2.2, the status is
``COMMIT_GRID_SIZE``, then ``COMMIT_RANGE``, then ``COMMIT_ROW_STEP``. A
VELOCITY outside 1,000 to 10,000 m/s is refused with ``COMMIT_RANGE``,
since the converter divides by it. A reset of img abandons a pass or
conversion in progress, and the tables of an abandoned conversion are never
used. The active geometry, an applied geometry not yet active and
``active_generation`` are kept. Until the first geometry becomes active, a
pass emits no pixel.

Besides the ports of section 4.3, the unit has the commit-bus ports below.

======================  ==========  ==========================================
Port                    Width       Meaning
======================  ==========  ==========================================
``commit_word``         49          setting stream, ``commit_word_t``
``commit_control``      44          strobes, ``commit_control_t``
``geometry_busy``       1           capture or conversion in progress
``geometry_status``     4           result of the last conversion, valid
                                    while ``geometry_busy`` is low
``geometry_valid``      1           a commit has been applied since power-up,
                                    for ``STATUS`` bit 13
``active_generation``   8           generation of the active geometry
======================  ==========  ==========================================

3 Firing, Record and Pass Timing
================================

3.1 Sample index and firings
----------------------------

The sequencer counts ref cycles from the release of its reset. This count is
the sample index, because the ADCs sample on the same 40 MHz reference. From the
rise of ``CONTROL.RUN``, a firing is triggered every ``FIRING_PERIOD`` ref
cycles (6,250 by default, 6.4 kHz) until the run stops at the end of a
frame. Firing k of a frame fires element k, and
a frame is 32 firings. The pulser trigger ``pulse_trig[k]`` is asserted for
``TRIGGER_WIDTH`` ref cycles from the ref edge that starts sample S, the
trigger sample index. Analog time zero of the firing is that edge. The ADCs
take sample S at that edge. Frames are numbered from 0 at the first trigger
after ``RUN`` is set. The run stops after the last firing of the frame in
which RUN is cleared, or of frame FRAMES − 1 when ``FRAMES`` is not zero.
``FRAMES`` acts at once, so a value written during a run counts from that
run's frame 0, and a value that the run has already reached stops it after
the frame being fired. A low ``interlock_n`` holds the triggers low but
does not stop the schedule or the firing events.

For every trigger, the sequencer sends a firing event to img carrying the
trigger sample index, frame, firing, element, settings generation and
snapshot bit (``firing_event_t``).

3.2 Records
-----------

Every ADC word in img carries the sample index of its sample. The record of
a firing with trigger index S holds the words with indices
S + START_DELAY to S + START_DELAY + RECORD_LEN − 1, for every channel,
whatever the latency of the capture FIFOs. Records alternate between the two
buffers of each channel. When the last word of every ADC has been written,
the record is complete and is handed to pass control with its tag
(``record_tag_t``). The tag flags collect every ADC loss, FCO or word-count
fault and ADC reset seen from the record's first word to one microsecond
after its last word, so a fault in the last firing of a frame flags that
frame.

The record unit has one window open at a time. The window of the next
firing opens about four samples after the last word of the record before
it, and a record completes only once the fault tail of the record before
has ended. ``FIRING_PERIOD`` must therefore be at least ``RECORD_LEN`` + 8,
which leaves four samples for the ADCs' words to arrive apart, and at least
48 ref cycles (1.2 µs), so that the tails do not fall behind.

3.3 Passes
----------

A pass images one record into the accumulation region of its frame. It
starts when its record is complete and the previous pass has drained, which
means that every SRAM write of that pass has completed. The first pass of
a frame also waits while the frame two back, whose region it overwrites,
waits for the envelope or is being read. A pass whose buffer is needed again
by the record two firings later is cut short when that record writes its
first word, unless the last pixel of the pass has already read its samples.
Its remaining pixels are left out, and its frame is flagged ``PASS_CUT``.
The lanes drop every pixel of the cut pass that is still in flight, so a
pixel adds either its whole partial sum or nothing. A record of a
snapshot frame is copied to the SRAM instead of imaged (section 12.11), and
the copy is cut in the same way. The frame is
complete when the pass of its last firing has drained, and only then does the
envelope unit read it.

Pass control queues four completed records. A record that arrives while all
four wait is lost and counted in ``PASS_CUT_COUNT``. A frame that loses its
last record is complete, flagged ``PASS_CUT``, once the passes of its kept
records have drained. A frame that loses every record is neither imaged nor
sent, and pass control reports its number, so that ``STATUS`` bit 0 still
clears at the end of the run. A snapshot frame that loses every record is
held at its end, flagged ``PASS_CUT``.

The timeline of a firing at default settings is given below.

=========================================  ====================
Event                                      Time after trigger
=========================================  ====================
Record starts                              START_DELAY
Record complete, 2,048 samples             51.2 µs + START_DELAY
Pass of this firing, 20,480 pixels         about 103 µs, from record complete
Next trigger                               156.25 µs
Buffer reused by the firing after next     312.5 µs + START_DELAY
=========================================  ====================

4 Unit Interfaces
=================

All ports inside the img domain are synchronous to ``clk_img``, with an
active-high synchronous reset ``rst_img``. The stages that hold committed
settings also take ``rst_settings``, the power-up reset of img (section 10).
A strobe is high for exactly one cycle. A valid/ready pair transfers on a
cycle where both are high.

4.1 ADC capture to records
--------------------------

``adc_capture`` gives one word stream per ADC in img. A word carries eight
conditioned-to-be samples, one per lane, and its sample index.

===================  =====  =============================================
Port                 Width  Meaning
===================  =====  =============================================
``word_valid``       4      word strobe per ADC
``word_index``       4×32   sample index of the word
``word_samples``     4×96   lane 0 in bits 11:0, two's complement
``adc_ready``        4      trained and labelled, words are valid data
``adc_lost``         4      clock lost, level
``adc_fault``        4      FCO or word-count mismatch, strobe
``adc_reset``        4      ADC domain in reset, level
===================  =====  =============================================

Channel j is lane j mod 8 of ADC j div 8.

4.2 Record buffers to pass control and lanes
--------------------------------------------

``record_buffers`` conditions the samples and writes the recording buffer. It
reads the imaging buffer for the two lanes through per-channel read ports. A
read port takes a sample index s (11 bits) and returns x(s) and x(s+1) three
cycles later, the one at the even address in the low half. Each buffer of a
channel is split into an even-address and an odd-address block RAM, and lane 0
reads port A while lane 1 reads port B. The block RAM output registers of the
buffer that is not imaged, and of both buffers when the channel's ADC was not
good for the record, are held in synchronous reset, so the pair is the OR of
the two buffers and reads as zero for a bad ADC. The reset is released on port
A in every cycle in which it writes, because a reset also blocks the write of
its port. A write leaves the output latch unchanged (WRITEMODE NORMAL), and
every cycle without a write resets it, so the output of a held buffer stays
zero once one cycle without a write has passed.

A change of ``read_buffer`` applies to indices presented from the third cycle
after it. Pass control changes it with ``pass_start``, and the first index of
a pass follows at least four cycles later, because the lane registers the
delays of a pixel three times before its index.

The ports are listed below.

===================  =========  ==========================================
Port                 Width      Meaning
===================  =========  ==========================================
``record_done``      1          record complete, strobe
``record_tag``       tag        frame, firing, element, generation, flags
``read_buffer``      1          buffer being imaged
``read_index``       2×32×11    sample index per lane and channel
``read_pair``        2×32×32    even-address sample of x(s), x(s+1) in
                                bits 15:0, the odd-address one in bits
                                31:16
``snap_read``        1          the snapshot copy owns the lane 0 ports
``snap_index``       11         sample index for every lane 0 port
``snap_group``       4          channels 3g to 3g+2, group 10 channels
                                30 and 31
``snap_words``       3×32       their pairs, six cycles after the index
``record_length``    12         ``RECORD_LEN`` of the active generation
===================  =========  ==========================================

4.3 Path-delay generator to delay-and-sum
-----------------------------------------

``path_delay_gen`` emits, per lane, one pixel per cycle while it may issue.
A lane covers columns in groups of two interleaved columns, so pixels
leave in the order (c0, r), (c1, r), (c0, r+1), (c1, r+1), except that a
slot in which issue is held produces no pixel and the order within a group
is then free. Lane 0 takes the first half of the columns and lane 1 the
second half, and group g of a lane holds its columns 2g and 2g + 1.

===================  =========  ==========================================
Port                 Width      Meaning
===================  =========  ==========================================
``pass_start``       1          start a pass, strobe
``pass_element``     5          firing element i
``pass_generation``  8          generation of the record
``pass_busy``        1          pixels of the pass still to issue
``issue_enable``     2          per lane, from the accumulator credit
``pd_valid``         2          pixel strobe per lane
``pd_column``        2×7        column c
``pd_row``           2×8        row r
``pd_last``          2          last pixel of the lane in this pass
``pd_rx_delay``      2×32×15    d(j, c, r), one per receive channel
``pd_tx_delay``      2×15       d(i, c, r), one cycle after the pixel
===================  =========  ==========================================

4.4 Delay-and-sum to accumulator
--------------------------------

``das_lane`` forms the record position, reads the two samples, interpolates
and sums. It has a fixed latency and never stalls. While ``pass_cut`` is
high, from its second cycle on, the lane drops every pixel that it holds or
takes. Pass control drives ``pass_cut`` with ``issue_hold``, which rises two
cycles after ``record_open`` for a cut pass and falls with the next
``pass_start``. Its output per lane is a
pixel strobe ``das_valid``, ``das_column``, ``das_row``, ``das_last`` and the
22-bit signed ``das_sum``.

4.5 Accumulator and SRAM
------------------------

``sram_subsystem`` takes both lanes' pixels in img and reports per lane an
``issue_enable`` that stays low while the in-flight pixels could overfill its
FIFOs. Pixel n = c·ROWS + r is kept in bank n mod 3 at word n div 3 of the
frame's accumulation region. A pass is opened with ``pass_open`` carrying the
region (frame parity), whether it is the first firing of the frame and the
pass generation, which selects ROWS. Pass control asserts ``pass_close``
after the last pixel of the pass, and the accumulator answers
``pass_drained`` once the last write of the pass has completed at the
SRAM. The frame reader streams a completed region in pixel order on a
valid/ready interface (``frame_valid``, ``frame_ready``, ``frame_sum`` of 36
bits, ``frame_column``, ``frame_row``, ``frame_last``).

The per-bank map is given below.

===================  ============  ==========  ==============================
Region               Base          Words       Use
===================  ============  ==========  ==============================
Accumulation 0       0x000000      8,192       even frames
Accumulation 1       0x002000      8,192       odd frames
Peak hold            0x004000      8,192       pixel maxima, 16 bits
Snapshot             0x100000      1,048,576   2 × 16-bit samples per word
===================  ============  ==========  ==============================

4.6 Envelope to Ethernet
------------------------

``envelope`` reads the frame stream, computes A(r) and writes it, one 16-bit
value per pixel in pixel order, into the image FIFO towards eth, with a frame
header word pair ahead of every frame (frame number, generation, flags). It
holds ``frame_ready`` low while the FIFO has less free space than one
column, so the reader is paced by the link.

``gates`` sits between the envelope and the image FIFO. It passes the
envelope's words through and, after the last pixel word of a frame, appends
the frame's gate results as 8·COLUMNS words, column by column and gates 0
to 3 within a column, each gate as its amplitude and then its row. Bits
17:16 of a stream word mark a header word (10), a pixel word (0x) or a gate
word (11). The gate unit also passes the frame start from pass control to
the envelope, and it holds the next start back until the last gate word of
the previous frame has been taken, so a single result memory serves. It
switches its gate settings at the same frame start as the envelope.

When a reset of sram cuts the frame being read, the frame's header words
have already entered the stream. The envelope therefore sends the frame
number once, at the first pixel that it takes with ``frame_damaged`` set,
through a ``word_handshake`` to the image transmitter in clk_eth. The
transmitter compares the number with that of the frame it is sending, in a
register a cycle ahead, and adds ``SRAM_RESET`` to the header of every image
and gate packet of that frame loaded from then on. The compare uses all 32
bits of the frame number, and the mark is cleared at the first packet header
after the frame that it has matched, so it never matches a later frame, even
one of a later run with the same number. Section 12.7 gives the ordering that
makes the flag reach every packet that holds a zeroed sum.

Pass control marks a region stale when it takes up the frame two after the
one in that region, and clears the mark when the envelope takes the next
frame of the region. The mark crosses to eth through a ``sync_bit`` for each
region, and every image or gate packet of a frame in a stale region is then
dropped as soon as it is whole in the FIFO. Readout packets are never
dropped for want of the link.

The peak-hold unit in ``sram_subsystem`` takes the corrected pixels from the
envelope (``amp_valid``, ``amp_value``, ``amp_last``), and the envelope holds
``frame_ready`` low while ``amp_room`` is low. The unit's readout packets
enter the image stream in the gate unit, one whole packet at a time and only
between frames, so a frame that starts meanwhile waits for at most one
packet. While a peak-hold readout is pending or under way, ``peak_start_hold``
keeps the gate unit from starting the next frame. A readout packet is ten
header words and its data words. The header words carry, in bits 15:0, the
packet header fields of offsets 4 to 20 (section 7) in order, with the
packet type in place of the generation's upper byte, and then the number of
data words. The image transmitter sends such a packet as it stands, and never
drops it for want of link time.

4.7 Register bus
----------------

The register master in eth reaches ``reg_bank`` in img through a request and
acknowledge handshake. A request carries ``rb_write``, a 16-bit word address
and 32-bit data, and the answer carries 32-bit read data and a 2-bit status
(OK, unmapped, busy, in reset).

5 Settings and Commit Generations
=================================

Host writes go to shadow settings. A write of ``COMMIT`` with a target frame
F copies every shadow setting into the pending set under the next generation
number, and F is the first frame to use it. Each stage switches from its
active set to the pending set when it starts work on frame F: the sequencer
at the first trigger of F, pass control and the path-delay generator at the
first pass of F, and the envelope unit when it starts reading F. A commit is
refused with ``BUSY`` while any stage has not yet switched to the previous
pending generation, and shadow writes are refused with ``BUSY`` from the
commit until the geometry conversion has finished. A commit whose frame F has
already started is refused with ``LATE``. A geometry outside the limits of
section 2.2 is refused with its range code and leaves the active and pending
sets unchanged.

A reset of img abandons a commit that is still being streamed or converted.
The commit then shows code 7 (``ABANDONED``), takes no generation number and
leaves the active and pending sets unchanged. A commit whose target frame
has already been sent to the sequencer is completed after the reset and
gives its usual code.

6 Register Protocol
===================

Registers are read and written with UDP datagrams to port 0x5746. Every
field is big-endian. A request carries a session and a sequence number. A
request whose session and sequence equal those of the last executed request
is not executed again, and the stored response is sent instead. Only one
request is outstanding at a time. The last session, sequence and response
are kept in a block that only a power-up reset clears, and a request that
resets eth or reboots the device acts only after its response has left the
MAC.

The request and response layouts are given below.

======  ======  ===========================================================
Offset  Bytes   Field
======  ======  ===========================================================
0       2       magic 0x5746
2       1       version 1
3       1       op: 1 read, 2 write; the response sets bit 7
4       2       session
6       2       sequence
8       2       first word address
10      2       word count, 1 to 64
12      2       status (response): 0 OK, 1 unmapped, 2 busy, 3 in reset,
                4 malformed
14      2       reserved, zero
16      4·N     data words, write requests and read responses
======  ======  ===========================================================

A multi-word access stops at the first word whose status is not OK and
reports that status and the address reached in the address field.

The device MAC and IP addresses are kept in the configuration flash's user
sector as one record with a CRC-32 (interface section 5). At power-up the
record is used only when its magic and CRC match. A blank sector, or one left
partly programmed by a power cut during an update, fails the check, and the
build defaults (02:57:46:44:00:01 and 192.168.10.2) are used.

7 Image Packets
===============

Image data go to ``DEST_IP``:``DEST_PORT`` from UDP port 0x5747. A frame is
sent as packets of four columns each, behind a 24-byte header, in column
order.

======  ======  ===========================================================
Offset  Bytes   Field
======  ======  ===========================================================
0       2       magic 0x5749
2       1       version 1
3       1       type: 1 image, 2 gates, 3 peak hold, 4 snapshot
4       4       frame number
8       2       generation
10      2       frame flags
12      2       first column
14      2       columns in this packet
16      2       rows
18      2       packet index within the frame
20      2       packets in the frame
22      2       reserved, zero
24      2·C·R   amplitudes, column by column, row 0 first
======  ======  ===========================================================

The frame flags are listed below. A frame with any flag set is flagged.

=====  =================  ===============================================
Bit    Name               Set when
=====  =================  ===============================================
0      ``ADC_LOST``       an ADC clock was lost during a record
1      ``ADC_SLIP``       an FCO or word-count check failed
2      ``PASS_CUT``       a pass was cut short
3      ``SRAM_RESET``     sram was reset during the frame
4      ``ADC_RESET``      an ADC domain was reset during a record
5      ``IMG_RESET``      img was reset during the frame
6      ``SNAPSHOT``       the frame was a snapshot frame, not imaged
8–11   ``ADC0..ADC3``     the ADC concerned by bits 0, 1 or 4
=====  =================  ===============================================

8 Register Map
==============

Registers are 32 bits wide at 16-bit word addresses. Settings marked S are
shadow settings that take effect through ``COMMIT``. Settings marked D act
directly. The main registers are listed below.

=======  ======================  ====  ==========  ====================================
Address  Name                    Kind  Reset       Meaning
=======  ======================  ====  ==========  ====================================
0x0000   ``ID``                  R     0x57464431  identification
0x0001   ``VERSION``             R     build       release number
0x0002   ``STATUS``              R     0           bit 0 running, bits 4–7 ADC ready,
                                                   bits 8–11 ADC lost, bit 12 commit
                                                   pending, bit 13 geometry valid
0x0003   ``CONTROL``             D     0           bit 0 RUN, bit 1 PEAK_FOLD_FLAGGED
0x0004   ``RESET``               D     state       write 1 to reset: bit 0 img, bit 1
                                                   sram, bit 2 eth, bits 4–7 adc0..3.
                                                   Read: 1 while that domain is in
                                                   reset
0x0005   ``COMMIT``              D     0           write: target frame F
0x0006   ``COMMIT_STATUS``       R     0           bits 3:0 code, bits 15:8 active
                                                   generation, bits 23:16 newest
                                                   accepted generation, or while
                                                   PENDING the one that the commit
                                                   takes if accepted
0x0007   ``FRAME``               R     0           frame number being fired
0x0008   ``LAST_FLAGS``          R     0           flags of the last complete frame
0x0009   ``FLAGGED_FRAMES``      R     0           count of flagged frames
0x000A   ``PASS_CUT_COUNT``      R     0           count of passes cut short or
                                                   lost to a full record queue
0x000F   ``REBOOT``              D     0           write 0x5245424F to reload
0x0100   ``FIRING_PERIOD``       S     6250        ref cycles per firing, at least
                                                   ``RECORD_LEN`` + 8 and at least
                                                   48 (section 3.2). A shorter one
                                                   gives undefined records and
                                                   images
0x0101   ``RECORD_LEN``          S     2048        samples, even, 16 to 2048
0x0102   ``START_DELAY``         S     0           samples, 0 to 4095
0x0103   ``TRIGGER_WIDTH``       S     4           ref cycles
0x0104   ``FRAMES``              D     0           frames to run, 0 runs until stopped
0x0200   ``VELOCITY``            S     5900        m/s
0x0201   ``X0``                  S     −12700      µm, signed
0x0202   ``DX``                  S     51200       µm/256 (0.2 mm)
0x0203   ``Z0``                  S     2000        µm, signed
0x0204   ``DZ``                  S     25600       µm/256 (0.1 mm)
0x0205   ``COLUMNS``             S     128         multiple of 16
0x0206   ``ROWS``                S     160         8 to 160
0x0207   ``T0``                  S     0           quanta, signed 16 bits
0x0220   ``ELEM_X[32]``          S     pitch 0.8   µm, signed, element j at
                                                   (j − 15.5)·800
0x0300   ``OFFSET[32]``          S     0           12-bit signed
0x0320   ``GAIN[32]``            S     0x1000      u4.12
0x0400   ``CURVE[160]``          S     0x0100      u8.8 per row
0x04F0   ``ENV_SHIFT``           S     9           0 to 15
0x0500   ``GATE[8]``             S     0           per gate: +0 start row, +1 length,
                                                   +2 threshold, +3 offset
0x0520   ``PEAK_CONTROL``        D     0           bit 0 scan start (self-clearing)
0x0521   ``PEAK_COUNTS``         R     0           flagged folded, folds abandoned
0x0600   ``MAC_HI/LO``, ``IP``   D     flash       device addresses, from the record
                                                   or the build defaults
0x0603   ``DEST_MAC_HI/LO``      D     0           stream destination
0x0605   ``DEST_IP``             D     0
0x0606   ``DEST_PORT``           D     0x5748
0x0607   ``TX_PACKETS``          R     0           image packets sent
0x0608   ``TX_DROPPED``          R     0           image packets dropped
0x060B   ``MDIO``                D     0           clause-22 frame to the PHY, busy and
                                                   read data
0x0700   ``ADC_STATUS``          R     0           per ADC: ready, lost, training
0x0701   ``ADC_CONTROL``         D     0           bits 3:0 retrain ADC n
0x0702   ``ADC_SLIPS``           R     0           count of FCO and word-count faults
0x0703   ``ADC_LOSSES``          R     0           count of clock losses
0x0710   ``ADC_TAPS[32]``        R     0           trained DELAYF tap per lane
0x0800   ``SNAP_CONTROL``        D     0           snapshot request, release and block
                                                   readout, state and block count
0x0900   ``FLASH_COMMAND``       D     0           flash command code
0x0901   ``FLASH_ADDRESS``       D     0           flash byte address
0x0902   ``FLASH_STATUS``        R     0           busy, last code, record valid
0x0940   ``FLASH_DATA[64]``      D     record      page buffer
=======  ======================  ====  ==========  ====================================

The default element positions, grid and velocity describe a 32-element,
0.8 mm pitch array on steel, with the 128 × 160 grid at 0.2 mm by 0.1 mm
starting 2 mm below the probe face.

9 Top-Level Ports
=================

The ports of ``wfd_top`` are listed below. LVDS inputs are named by their
true pin; the complement pin is implied by the I/O standard. Every other pin
is LVCMOS25 except the flash pins in bank 8, which are LVCMOS33.

======================  =====  =====  ==========================================
Port                    Width  Dir    Use
======================  =====  =====  ==========================================
``ref_clk``             1      in     40 MHz sample reference
``adc_dco``             4      in     LVDS, 240 MHz bit clock per ADC
``adc_fco``             4      in     LVDS, 40 MHz frame clock per ADC
``adc_data``            32     in     LVDS, channel j on bit j
``adc_sclk``            1      out    ADC SPI clock
``adc_sdio``            1      inout  ADC SPI data, three-wire
``adc_csn``             4      out    ADC SPI chip selects
``adc_sync``            1      out    ramp restart, launched on the falling
                                      edge of ref
``adc_pdn``             1      out    ADC power-down
``pulse_trig``          32     out    pulser trigger per element
``interlock_n``         1      in     pulser interlock, low holds every trigger low
``status_led``          4      out    run, link, ADC fault, frame flagged
``sram_a_clk``          1      out    bank A; banks B and C have the same
                                      ports with ``sram_b_`` and ``sram_c_``
``sram_a_addr``         21     out
``sram_a_dq``           36     inout
``sram_a_cen``          1      out
``sram_a_wen``          1      out
``sram_a_adv``          1      out    ADV/LD#
``sram_a_bwn``          4      out
``eth_txc``             1      out    RGMII, 125 MHz, 90° after data
``eth_tx_ctl``          1      out
``eth_txd``             4      out
``eth_rxc``             1      in
``eth_rx_ctl``          1      in
``eth_rxd``             4      in
``eth_mdc``             1      out
``eth_mdio``            1      inout
``eth_rstn``            1      out
``eth_intn``            1      in
``flash_csn``           1      out    configuration flash, clock through
                                      USRMCLK
``flash_mosi``          1      out
``flash_miso``          1      in
``reconfig_n``          1      out    open drain to PROGRAMN, pulsed low to
                                      reload the image
======================  =====  =====  ==========================================

10 Commit Bus
=============

``reg_bank`` keeps the shadow settings. On a ``COMMIT`` write it asserts
``begin_strobe`` with the new generation, streams every shadow setting once
as ``commit_word_t`` (register address and data), and asserts
``end_strobe``. Each stage captures the addresses it uses into its own
pending copy. The path-delay generator then converts the pending geometry and
reports ``geometry_busy`` and ``geometry_status``. When the conversion has
succeeded and the sequencer has accepted the target frame, ``reg_bank``
asserts ``apply_strobe`` with the generation and first frame. Otherwise it
asserts ``abort_strobe`` and every stage drops its pending copy. A stage
switches its active copy to the pending one when it starts work on a frame
whose generation equals the applied generation, and reports its active
generation back to ``reg_bank`` (``active_generation``).

The active copies, the applied pending copies and every generation are
cleared only by the power-up reset (``rst_power_up_img``, the ``rst_settings``
input of each stage), so they are kept through a reset of img. That reset
stops a stream or conversion in progress without ``abort_strobe``. The words
already captured stay in the pending copies unused, because no
``apply_strobe`` follows and the next commit streams every setting again. If
the target request has already been sent, ``reg_bank`` sends it again 16
img cycles after the reset ends, since the reset may have lost the request
or its answer. The sequencer answers a request for a generation and first
frame that it already holds as accepted.

11 Assumed ADC
==============

The capture logic is built for the ADC behaviour below. Every figure here is
an assumed figure and must be checked against the chosen part.

=========================  ==============================================
Item                       Assumed behaviour
=========================  ==============================================
Sample                     12 bits, two's complement, MSB first
Lane                       DDR, one bit per DCO edge, 480 Mb/s
DCO                        240 MHz, edges centred in the data eye
FCO                        40 MHz, sent as a lane, high for bits 11 to 6
Test patterns              checkerboard (0xAAA, 0x555 alternating), ramp
SYNC                       sampled on the sample clock, the sample taken
                           at the first edge with SYNC high has ramp
                           value 0, and the ramp counts up by one per
                           sample modulo 4,096
SYNC in normal mode        no effect on converted data or lane timing, so
                           one ADC is retrained while the others image
Pipeline latency           16 samples for converted data, none for the
                           ramp
SPI                        three-wire, 24-bit frames, MSB first, data
                           taken on the rising SCLK edge, SCLK ≤ 10 MHz
SPI frame                  bit 23 read, bits 22:8 address, bits 7:0 data
Test mode register         0x0D: 0x00 normal, 0x04 checkerboard, 0x0F ramp
Power-down                 ``adc_pdn`` high powers the ADCs down
=========================  ==============================================

12 SRAM Bank Protocol
=====================

``sram_subsystem`` contains one controller per bank. Each controller makes
one access per sram cycle and runs the read-modify-write of the accumulator
as a fixed pipeline. The arbiter chooses each access one cycle ahead, in a
select stage, and holds it in a decision register for the cycle in which it
is decided. A read whose sum is to be written back reserves the write slot
seven cycles later, when its data have passed the adder, and nothing else
may use that slot. Passes are kept apart by the drain rule, so two accesses
to one word are never in flight together and the pipeline has no address
compare. The only bypass is that of the decision register into the select
stage (section 12.3). The frame reader, the peak-hold update and the
snapshot copy and readout share the bank through the same arbiter.

12.1 Ports
----------

The ports of ``sram_subsystem`` are listed below. The img ports are
synchronous to ``clk_img`` and the sram ports to ``clk_sram``. The bank
controllers' snapshot ports serve both the peak-hold unit and the snapshot.

==========================  ========  =====  ====================================
Port                        Width     Dir    Use
==========================  ========  =====  ====================================
``clk_img``, ``rst_img``    1, 1      in     img clock and its reset
``das_valid``               2         in     pixel strobe per lane
``das_column``              2×7       in     column c
``das_row``                 2×8       in     row r
``das_sum``                 2×22      in     signed partial sum
``issue_enable``            2         out    per lane, high while the FIFOs
                                             have room for every pixel in
                                             flight
``pass_open``               1         in     strobe, opens a pass
``pass_region``             1         in     accumulation region, with
                                             ``pass_open``
``pass_first``              1         in     first firing of the frame, with
                                             ``pass_open``
``pass_generation``         8         in     generation of the pass, with
                                             ``pass_open``
``pass_close``              1         in     strobe, the pass's last pixel has
                                             left the lanes
``pass_drained``            1         out    strobe, every write of the pass has
                                             reached the SRAM
``commit_control``          struct    in     commit bus of section 10
``commit_word``             struct    in     commit bus of section 10
``active_generation``       8         out    generation of the ROWS in use
``frame_read_start``        1         in     strobe, starts a frame read
``frame_read_region``       1         in     region to read, with the start
``frame_read_columns``      8         in     columns, with the start
``frame_read_rows``         8         in     rows, with the start
``frame_valid``             1         out    frame word valid
``frame_ready``             1         in     frame word taken
``frame_sum``               36        out    pixel sum
``frame_column``            7         out    column of the word
``frame_row``               8         out    row of the word
``frame_last``              1         out    last word of the frame
``frame_damaged``           1         out    word replaced by zero after a
                                             reset, see 12.7
``rst_power_up``            1         in     power-up reset of img, clears
                                             ``PEAK_COUNTS``, the scan state,
                                             ROWS and ``active_generation``
``fold_start``              1         in     strobe, the envelope takes a frame
``fold_enable``             1         in     the frame is folded, with
                                             ``fold_start``
``fold_flagged``            1         in     the frame is flagged, with
                                             ``fold_start``
``fold_generation``         8         in     generation of the frame, with
                                             ``fold_start``
``amp_valid``               1         in     corrected pixel strobe, pixel order
``amp_value``               16        in     corrected amplitude A
``amp_last``                1         in     last pixel of the frame
``amp_room``                1         out    level, the envelope may take
                                             another frame word
``peak_send``               1         in     strobe, ``PEAK_CONTROL`` bit 1
``peak_sending``            1         out    level, a readout is pending or
                                             under way
``peak_start_hold``         1         out    level, no frame may start
``peak_counts``             32        out    ``PEAK_COUNTS``
``readout_valid``           1         out    readout packet word valid
``readout_ready``           1         in     readout packet word taken
``readout_data``            18        out    readout packet word, section 4.6
``readout_last``            1         out    last word of a packet
``snap_control_write``      1         in     strobe, a ``SNAP_CONTROL`` write
``snap_control_data``       32        in     the value written
``snap_status``             32        out    ``SNAP_CONTROL`` read value
``snapshot_request``        1         out    strobe to the sequencer
``copy_start``              1         in     strobe, copy a record
``copy_firing``             5         in     its firing, with ``copy_start``
``copy_length``             12        in     its ``RECORD_LEN``
``copy_abort``              1         in     strobe, the record's buffer is
                                             needed again
``copy_done``               1         out    strobe, the record has been read
``snap_frame_closed``       1         in     strobe, the snapshot frame closed
``snap_frame_number``       32        in     its number, with the strobe
``snap_frame_generation``   8         in     its generation
``snap_frame_flags``        16        in     its flags
``record_read``             1         out    drives ``snap_read`` of section 4.2
``record_index``            11        out    drives ``snap_index``
``record_group``            3         out    drives ``snap_group``
``record_words``            4×32      in     from ``snap_words``
``host_reset_request``      1         in     strobe, ``RESET`` bit 1
``scan_start``              1         in     strobe, ``PEAK_CONTROL`` bit 0
``sram_in_reset``           1         out    level, sram in reset
``sram_reset_seen``         1         out    strobe, an sram reset began
``peak_valid``              1         out    level, the peak-hold image holds
                                             every fold since scan start
``protocol_error``          1         out    level, an unexpected marker, pass
                                             event, frame start or FIFO overflow
                                             was seen
``clk_sram``                1         in     sram clock
``rst_sram_pll``            1         in     sram reset from the clock unit
``sram_*``                            pins   section 9
==========================  ========  =====  ====================================

The pass ends on ``pass_close`` rather than on ``das_last``, which the
subsystem does not take. ``issue_enable`` is the same for both lanes.

12.2 Rows, markers and credits
------------------------------

The img side computes n = c·ROWS + r, the bank n mod 3 and the word n div 3
for each pixel and writes rows into one dual-clock FIFO per bank. A row
carries up to one pixel of each lane, and markers travel in the same FIFOs,
so the pass events stay in order with the pixels. The row layout is given
below.

=======  ===============================================================
Bits     Content
=======  ===============================================================
71       lane 1 pixel present
70:58    lane 1 word
57:36    lane 1 partial sum
35       lane 0 pixel present
34:22    lane 0 word
21:0     lane 0 partial sum
34:32    in a row with no pixel, a marker: bit 34 END, bit 33 region,
         bit 32 first firing (OPEN when bit 34 is clear)
=======  ===============================================================

``pass_open`` writes an OPEN marker to all three FIFOs in the next cycle.
``pass_close`` is delayed by the eight stages of the address pipeline and
then writes an END marker, so END always follows the pass's last pixel.
ROWS is taken from the commit bus and switches at the ``pass_open`` whose
``pass_generation`` equals the applied generation. A pixel that arrives while
an OPEN marker is still waiting for room is dropped.

``issue_enable`` falls when any FIFO has fewer than ISSUE_LATENCY + 12 free
rows, 52 rows for the default ISSUE_LATENCY of 40 img cycles. The twelve
rows cover the address pipeline, the row register, the register on
``issue_enable`` and two markers. Each FIFO holds 512 rows in two block RAMs,
so the lanes are held back only when a bank falls about 460 rows behind.

12.3 Bank pipeline
------------------

The timing of one access is given below in sram cycles after the cycle in
which it is decided, that is, in which it stands in the decision register.

=====  =================================================================
Cycle  Event
=====  =================================================================
−1     selection: the access is chosen, its source is popped and the
       decision register is loaded
0      decision: the pipeline tables and the pending flags take the access
1      command register
2      address and control in the I/O output registers, SRAM clock edge
       2.5 ns after they change (section 18.3)
4      write data and output enable in the I/O registers
5      read data taken on the falling edge in the I/O cell
6      read data in the I/O cell on the rising edge, reserved write
       selected
7      read data registered (``read_q``), reserved write decided
8, 9   sum in two 18-bit halves, or maximum for a peak-hold update
10     write data of the reserved write registered
11     write data of the reserved write in the I/O registers
=====  =================================================================

A write has reached the SRAM six cycles after its decision and seven after
its selection. A frame word leaves the bank one cycle after ``read_q``.

The select stage sees the pipeline as it will stand in the next cycle. It
reads the reserved write one table entry early, and the readout slot flags
are kept one phase ahead. The access in the decision register has not yet
reached the tables, so the select stage takes it from the register itself
in the three cases below. Without the second, a pass ends while its last
read-modify-write waits in the decision register, and the first read of the
same word in the next pass returns it before that write (the directed case
of ``tests/unit/sram/tb_sram_bank.sv``).

==========================  ===============================================
Access in the register      Effect on the selection
==========================  ===============================================
any write                   no read is selected (turnaround)
accumulator write or        END waits
read-modify-write read
peak-hold read or write     the peak-hold frame marker waits
==========================  ===============================================

The operations of the accumulator stream wait in a three-entry queue of
registers. An operation that is selected leaves the queue one cycle later,
and in that cycle the select stage takes the entry behind it, so one
operation can still be selected in every cycle. The snapshot port is
popped in the same way and shows the bank its head and the entry behind
it. The decision register holds only the kind of the access, and its
address, data and operand are taken in the decision cycle from the head
of its source, which still holds it.

The peak-hold handshake is registered at both ends, because the
peak-hold queues sit far from the banks. After a peak-hold update or
frame marker is taken, the bank does not serve the peak-hold stream for
at least three cycles, until the pop and the new head have come through.
A peak-hold update thus uses at most one cycle in four of a bank.

12.4 Arbitration
----------------

Each cycle the arbiter makes at most one access. It serves, in order: the
reserved write, the readout read in the readout slot, a peak-hold read, a
frame read, the head of the accumulator stream and a snapshot word. A
first-firing pixel is a write of its partial sum, any other pixel a read that
reserves its write. The rules below apply to every decision.

=====================  ==========================================================
Rule                   Condition
=====================  ==========================================================
Reserved write         a read-modify-write read decided seven cycles earlier
                       takes the cycle
Turnaround             no read is decided in the cycle after a write
Readout slot           while the readout is enabled, cycle 0 of every twelve
                       is kept for it, no write falls on cycles 11 and 0, and a
                       read whose write would fall there waits
Slot arming            the readout is selected for its slot only from eight
                       cycles after it is enabled, so decided from nine
Hold                   during a drain before reset only reserved writes are
                       selected
=====================  ==========================================================

A snapshot-port word is often granted while the head of the accumulator
stream waits for its turnaround or its write slot, and it must then be
decided with its own address and data, never with those of the waiting
operation.

The turnaround rule keeps the FPGA and the SRAM from driving DQ together.
With the timing of section 18.3, write data are driven from 2.5 ns before the
SRAM edge that takes them to 3.75 ns after it. A read decided in the next
cycle would have the SRAM drive from tCLZ (1.0 ns, assumed) after that same
edge, an overlap of 2.75 ns. With one cycle between them the SRAM starts
7.25 ns after the edge, 3.5 ns after the FPGA has stopped. A read followed by
a write needs no gap, as section 18.3 shows. When reads are always waiting,
the rules give seven reads, seven writes and one idle cycle in turn, 93% of
the cycles.

12.5 Drain rule and region lock
-------------------------------

A bank takes an END marker only when no write of the accumulator stream is
reserved, younger than six cycles or waiting in the decision register, and
then reports its part of the pass done. ``pass_drained`` is given when all
three banks have reported, at the earliest 22 img cycles after
``pass_close`` in the unit testbench. A bank that is still working through
queued rows adds that time. Pass control
opens the next pass only after ``pass_drained``, so a pixel is never read
while its write from the previous pass is in flight. A peak-hold frame
marker drains the peak-hold writes in the same way.

An OPEN marker of a first firing waits while the bank still has reads of that
region to make for a frame read. The frame of the same region two back is
then read completely before it is overwritten. Pass control opens the
first pass of a frame only once the envelope has finished reading the frame
two back, so ``frame_read_start`` of that frame always comes first. A pixel left out of a first-firing pass
that was cut short keeps the sum of an older frame, and its frame is flagged
``PASS_CUT``.

12.6 Frame reads
----------------

``frame_read_start`` sends the region and the pixel count (columns × rows) to
sram. Bank b then reads the pixels b, b + 3, b + 6 and so on at words 0, 1,
2, each read needing one of eight credits for a place in the merge queue of
its bank. The merge takes the words in pixel order, at most one every two
sram cycles, and returns the credits. img counts the columns and rows. The
first word reaches ``frame_valid`` 29 to 32 img cycles after
``frame_read_start``.

12.7 Resets
-----------

A host reset of sram stops new accesses at once. Every write already
selected, and the write of every read-modify-write already selected,
reaches the SRAM, and then sram is held in reset for 16 cycles. The pin
registers are reset only then, so a reset requested one cycle after a
write command still lets the SRAM take that write's data two cycles after
its address. The banks take the hold through two registers into the select
stage and return their idle flags through two more, so the drain looks at
the flags from five cycles after the hold is set, one cycle later than the
last access selected before the hold needs. A
loss of the sram clock or of PLL A resets sram at once, so a write in flight
may be lost, and ``peak_valid`` stays low until the next ``scan_start``.
After power-up ``peak_valid`` is low until the first ``scan_start``.

Both ends of every crossing are reset together by a link reset, which
follows any reset of img or sram and lasts at least 16 sram cycles. The
link reset takes three edges to cross and the data crossings four, so
neither end acts on a pointer or toggle that the other end's reset has
cleared. The result of each reset is given below.

==================  ==========================================================
Reset               Result at the ports
==================  ==========================================================
Host, sram          ``issue_enable`` low and ``frame_valid`` low during the
                    link reset. An open pass is opened again afterwards and
                    ends normally, a closed one is reported drained. The frame
                    being read continues with zero sums and
                    ``frame_damaged`` set up to ``frame_last``, and the
                    envelope's damage mark flags its later packets
                    ``SRAM_RESET`` (section 4.6). The frame that pass
                    control holds open and still accumulates is flagged
                    ``SRAM_RESET`` from ``sram_reset_seen``, and a reset
                    while no frame is open flags no frame. ``peak_valid``
                    is kept.
Lost clock, sram    As for the host reset, and ``peak_valid`` falls.
img                 The img side keeps ROWS and its generation, which only
                    the power-up reset sets back to 160 and 0. Accesses
                    already decided in the banks complete, and the banks and
                    the frame reader drop their streams.
==================  ==========================================================

The damage mark always reaches the transmitter before the header of a
packet that holds a zeroed sum is loaded. The mark is set in the header
flags at most two img and seven eth cycles (76 ns) after the envelope takes
the first zeroed sum. A zeroed sum at column c, row r changes the
amplitudes of rows r − 7 to r + 7 of column c alone, so the first packet
that holds one ends at or after the amplitude of row r. That amplitude
leaves the envelope at least 35 img cycles after the sum is taken, 18 of them
in the square root, and the packet's header is loaded only after the
whole packet has crossed the transmitter's FIFO. The mark therefore leads
by more than 280 ns. Packets loaded before the mark hold no zeroed sum and
keep the frame's earlier flags.

An access in the first img cycle after ``sram_in_reset`` falls is accepted.
A ``pass_open`` during the link reset is kept and acted on when the link is
back. A ``frame_read_start`` during the link reset gives a frame of zero sums
with ``frame_damaged`` set.

12.8 Clock crossings
--------------------

The crossings of ``sram_subsystem`` are listed below.

=================  ==========  ==============================================  =========
Data               From, to    Synchronizer                                    Instances
=================  ==========  ==============================================  =========
pixel rows         img, sram   ``sram_row_fifo``, pointers by ``sync_bit``     3
                               and one more flop
frame sums         sram, img   ``sram_sum_fifo``, as above                     1
pass drained       sram, img   ``sram_cdc_pulse``, toggle by ``sync_bit``      1
                               and two more flops
frame read start   img, sram   ``word_handshake``                              1
host reset         img, sram   ``pulse_sync``                                  1
img reset          img, sram   ``sync_bit``                                    1
fold entries       img, sram   ``sram_sum_fifo``, 256 deep                     1
fold done          sram, img   ``sram_cdc_pulse``                              1
readout request    img, sram   ``word_handshake``                              1
readout words      sram, img   ``sram_sum_fifo``, 16 deep                      1
copy entries       img, sram   ``sram_copy_fifo``, 512 deep, 121 bits          1
copy drained       sram, img   ``sram_cdc_pulse``                              1
block request      img, sram   ``word_handshake``                              1
block words        sram, img   ``sram_sum_fifo``, 16 deep                      1
link reset         sram, img   ``sync_bit``                                    1
sram in reset      sram, img   ``sync_bit``                                    1
protocol error     sram, img   ``sync_bit``                                    1
=================  ==========  ==============================================  =========

12.9 Model check
----------------

The bank protocol was checked with the Murphi model
``formal/murphi/sram_bank.m`` before the RTL was written, and the model was
given the select stage of section 12.3 when the RTL was. One rule is one
sram cycle of one bank with its tables: the grant register (the decision
register of the RTL), the commands in flight to their data phase, the
reservation table of read-modify-writes and the readout-slot state. In each
cycle the access in the grant register is issued first, and the select
stage then chooses the next one. It sees the issued access through the
grant register for turnaround, for END and for the peak-hold frame marker,
as the RTL does. Every other rule is a step of pass control, the lanes, the
envelope, the host or the clock unit, and may fall between any two cycles.
The model is sized where requests collide: two pixel words in each of two
regions, two firings per frame, two peak-hold amplitudes, a data phase two
cycles after the address, a reserved write three cycles after its read, a
readout slot of one cycle in four and FIFOs of two entries.

It checks the properties below. A marker, pass event or read return that a
state does not expect is an error.

=====================  ==========================================================
Property               Check
=====================  ==========================================================
Ownership              no access touches a word whose read-modify-write is in
                       flight, and no two reservations, the grant register's
                       included, hold one word
Sum                    every frame read returns the sum of all its passes,
                       unless the frame was flagged
Drain                  when pass drained is reported, every write of the pass
                       is in the SRAM
Turnaround             no read is issued in the cycle after a write
Completed frames       the envelope reads only a completed frame, and no first
                       firing opens a region being read
Peak hold              the peak-hold word equals the largest amplitude issued
                       since scan start whenever no update of it is in flight
Snapshot               readout returns the words of the last copy
Reset                  no write is in flight, or waiting in the grant
                       register, when the pins are reset
Progress               from every state a pass can drain again
=====================  ==========================================================

``formal/murphi/run_sram.sh`` runs six configurations of the model and five
planted faults, one after the other with two threads each, and fails unless
the first six pass and the five faults are found. The model itself is not
cut down, but no single run combines every behaviour, because all of them
together exceed 340 million states. The runs are given below, with figures
from ``formal/murphi/run_sram.sh`` on a shared 15-core machine.

===========  ==============================================  ==========  ======
Run          Behaviour                                       States      s
===========  ==============================================  ==========  ======
peak         accumulation, frame reads, peak hold with two   393,686     8
             amplitudes
snapshot     accumulation, frame reads, snapshot copy and    79,182      1
             readout
reset        two host resets, peak hold                      3,156,232   63
reset_snap   one host reset, snapshot                        1,708,636   37
loss_peak    one lost clock, peak hold                       3,902,300   74
loss_snap    one lost clock, snapshot                        5,336,006   142
no_drain     END taken without waiting for the writes        58          fails
reset_early  host reset applied without a drain              31          fails
end_bypass   END blind to the grant register                 62          fails
turn_bypass  read selection blind to a write in the grant    129         fails
             register
peak_rest    peak-hold stream served while it rests          499         fails
===========  ==============================================  ==========  ======

The model leaves out: peak hold and snapshot together in one run, more than
two host resets or one lost clock in a run, peak-hold amplitudes above one
in the reset runs, passes cut short, the merge across three banks and the
img-side address arithmetic. The RTL reserves its write seven cycles after
the read and keeps one slot in twelve, where the model uses three and four.
The rules depend only on the order of these events, which the smaller
figures keep. The model applies the host reset's hold to the select stage
in the cycle of the request and drains at once, where the RTL takes hold
through two registers and waits five cycles before it looks at the idle
flags (section 12.7). The model's peak-hold stream rests exactly three
cycles after it is served and pops its head at the end of the rest, where
the RTL rests three cycles or more. The operation queue of the RTL, whose pop lags its
selection by a cycle, is a plain queue in the model, because both offer
the same operation to the select stage in every cycle.

Three decisions were made while the model was written and run. A pass
opened again after a reset must still send its END when every pixel has
already been sent, or no pass drains again. The readout slot may be used
only after every write reserved before the readout was enabled has left.
A frame counts as overwritten when the bank takes the first OPEN of its
region, not when pass control sends that OPEN. With the select stage, two
more were made: END and the peak-hold frame marker also wait for a write or
reservation in the grant register, and a read is not selected while the
grant register holds a write. Without either, the model gives a
counterexample within a few cycles of a pass (the runs ``end_bypass`` and
``turn_bypass``), and ``tests/unit/sram/tb_sram_bank.sv`` shows both in
the RTL.

12.10 Peak hold
---------------

A fold starts at ``fold_start`` when ``fold_enable`` is set, which the top
level gives for a frame without flags or with ``PEAK_FOLD_FLAGGED`` set.
Pixels arrive in pixel order, so the img side counts the bank (n mod 3) and
the word (n div 3) and writes one entry per pixel into a dual-clock FIFO,
followed by an END entry after the last pixel. On the sram side each bank has
a queue of four entries. A pixel of a compare fold goes to the bank's
peak-hold port, which reads the word at ``SRAM_PEAK_BASE`` + n div 3, keeps
the larger of the stored and the new 16-bit value and writes it back seven
cycles later, as a read-modify-write of section 12.3. A pixel of a scan's
first fold is written as a plain word through the bank's snapshot port
instead. An END waits at the head of its bank's queue, so behind every plain
write of that bank, and the bank takes it only when no peak-hold write is
reserved or younger than six cycles (section 12.5). A plain write may still
wait in the snapshot port's queue when its END is taken. Once all three END
entries have been taken and no plain write waits in a port queue, eight
cycles later every write of the fold is in the SRAM, and the fold done
strobe crosses to img. ``peak_start_hold`` keeps the next frame from
starting until then and for one cycle more, in which the counts, the held
grid and the first-fold state take the fold, so two folds never overlap.

``amp_room`` falls when the entry FIFO has fewer than 96 free places. The
envelope takes no frame word while it is low, and the 96 places cover every
pixel already in the envelope's pipeline (at most 64).

A readout is requested by ``peak_send``. It starts when no fold is in
progress, and not in the cycle in which a finished or abandoned fold updates
the counts, the held grid and the first-fold state, and ``peak_start_hold`` keeps any further frame from starting
until the readout has put its last packet into the image stream, so a
readout never mixes two folds. The readout sends the columns and rows of the
last completed fold as ⌈COLUMNS/4⌉ packets. The sram side reads the held
words through the snapshot ports in the readout slot of section 12.4, with
eight credits per bank as for a frame read, merges them in pixel order and
sends them to img. There each packet's 4·ROWS words are gathered in a
1,024-word buffer before its header is sent, so a reset of sram never leaves
a packet half sent. ``PEAK_COUNTS``, the generation of the last fold and the
flags are taken when the readout starts. The flags are ``SRAM_RESET`` while
``peak_valid`` is low. Until the first fold of the scan has completed, the
data words are zero.

The peak-hold unit and the snapshot share each bank's snapshot port, the
peak-hold unit first. An access is registered as it is pushed and then
waits in a queue of two registers in front of the bank, so the bank's grant
never reaches either unit in the same cycle. The units set their read requests a cycle ahead, and the readout
enable is registered and stays set while a readout read waits in the queue.
Reads return in order, so a queue of owners routes each returning word,
which reaches its unit one cycle after the bank gives it. Each unit's
packets leave through an output register and a spare register. Readout
packets of both reach the image stream one whole packet at a time, a
peak-hold packet first when both wait. A readout packet starts into the
stream only while fewer than two readout packets have yet to leave the link.
``image_tx`` reports each one that leaves the packet buffer, is discarded or
is aborted, and holds the report while its FIFO is in reset.

A link reset during a fold abandons it. The img side skips the rest of the
frame and counts the fold, and a fold cut by a reset of img is counted in
the first cycle of that reset, because ``PEAK_COUNTS`` and the scan state are
cleared only by ``rst_power_up`` and by ``scan_start``. A link reset during a
readout ends it after the packet that is being sent, and a packet already
gathered whose header has not started into the stream is dropped. A scan
start during a
fold lets that fold complete under the old scan. It neither clears the
first-fold state nor counts a flagged frame for the new scan.

12.11 Snapshot
--------------

A ``SNAP_CONTROL`` request passes ``snapshot_request`` to the sequencer,
which marks every firing event of the next frame. Pass control copies each
record of that frame instead of imaging it. The copy engine takes the lane
0 read port of every channel and reads one sample pair s of all 32 channels
at a time, three channels per img cycle. Group g holds channels 3g to 3g+2,
and the last group, 10, holds channels 30 and 31. A record of 2,048 samples
then takes 11 × 1,024 = 11,264 cycles, which is 112.6 µs against the firing
period of 156.25 µs. Each cycle's pairs go into a dual-clock FIFO of 512
entries in four block RAMs. The engine issues a read only while the FIFO's
free count exceeds the reads in flight by more than seven, so it slows down
rather than lose words. The test is registered, and the FIFO registers each
word before it writes the block RAM, so the free count can miss the writes
of two cycles and a word is taken only while more than two places are
free. The other places cover a read issued in the cycle of the test. The engine reports ``copy_done`` once its last read
has left the buffer. A copy that the buffer's reuse overtakes is aborted,
its reads in flight are dropped, and its frame is flagged ``PASS_CUT``.

A record is stored as blocks of 256 pairs (512 samples). Block k of the
record of firing i and channel j has the slot m = (i·32 + j)·4 + k, which
holds 86 words in every bank, 352,256 words of the snapshot region in all.
Pair q of the block lies in bank (j + q) mod 3 at word ``SRAM_SNAP_BASE`` +
86·m + q div 3, with x(512k + 2q) in bits 15:0 and x(512k + 2q + 1) in bits
31:16. The three channels of a FIFO entry then fall on the three banks, one
word each, and channel 3g + c lies 344·c words above channel 3g. The entry
holds its pairs turned by q mod 3, so that field b belongs to bank b, with
q mod 3 and the word of channel 3g. Its fields are listed below.

========  =====  ==========================================================
Bits      Width  Field
========  =====  ==========================================================
31:0      32     pair for bank 0
63:32     32     pair for bank 1
95:64     32     pair for bank 2
114:96    19     word of channel 3g above ``SRAM_SNAP_BASE``, 11,008·i +
                 1,032·g + 86·k + q div 3
116:115   2      q mod 3
119:117   3      bank mask, clear for the bank of the absent third channel
                 of group 10
120       1      END
========  =====  ==========================================================

The FIFO's output is registered as the current entry, with a spare
register behind it, so the FIFO's hold comes from registers only and no
entry is lost. Each bank has a lane of its own, made of an arrival register
and a write queue of four words in registers, which the bank's snapshot
port reads. The entry is taken whole, one word to every bank of its mask,
when every lane has a free place. The free places of each lane are counted
beside the entry. A word sent takes a place, and the lane gives the place
back by a registered pulse when its port takes the word. The take thus
depends on registers beside the entry only, and every signal between the
entry and a lane runs from a register to a register through one LUT at
most, so a lane can be placed at its bank, across the die from the entry.
The registers of the hand-off are listed below.

=================  ========  ==================================================
Register           Per bank  Content
=================  ========  ==================================================
``entry``          no        entry being sent, loaded from the FIFO or the
                             spare
``spare``          no        FIFO output while the entry waits, sets the hold
``free``           yes       free places of the lane, 0 to 4, as a
                             thermometer code
``returned``       yes       place given back by the lane, one cycle
``arrival``        yes       word sent, moved on into the queue in the next
                             cycle
queue              yes       head read by the port and three places behind it
``popped``         yes       the port took the head
=================  ========  ==================================================

Copy words need no order among themselves. A bank that waits stops the copy
once four of its words are queued, so it holds up the others by four of its
entries at most. A place given back can be taken again five sram cycles
after it was last taken, so with ports that take a word every cycle the
banks take four entries in five cycles, 128 million entries/s against the
100 million that the engine gives.

After the frame's last record an END entry follows the copy words. Once it
has been taken, every place has been given back and no copy word waits in
a snapshot port's queue, the copy drained strobe crosses to img eight
cycles later and the snapshot is held.

A snapshot frame can end with no record copied, when every record is lost
on the full record queue or cut before its copy. Pass control then reports
the frame lost or closes it with ``SNAPSHOT`` set, and the snapshot is held
at once with the block count of the record length of its records. A frame
lost whole is held with the flags of its record tags and ``SNAPSHOT`` and
``PASS_CUT`` added, and a frame closed with its closing flags. Nothing is
written to the snapshot region, so the blocks hold what an earlier
snapshot left there.

A held snapshot is read out block by block. Single block requests wait in a
queue of 16 and go first, and a send-all request sweeps the block numbers in
order. The block number at the head of the queue is divided by the blocks
per record one bit a cycle, so a requested block is launched 13 img cycles
after it reaches the head at the earliest, and no sweep block goes ahead of
it meanwhile. For each block the img side sends the slot and the pair count
to sram, which reads the block's pairs through the snapshot ports in the
readout slot of section 12.4 and merges them in pair order. The reads start
a cycle after the merge, once the slot's base address 86·m has been formed
in two register steps. The merge counts virtual banks v = (b − j) mod 3, so
that pair q always comes from virtual bank q mod 3. The img side gathers the
block's samples in a buffer of 256 pairs before the packet header goes out,
and a link reset while a block is gathered drops it and ends the readout.
A release or a link reset drops a block whose header has not started into
the stream, and a block released while its pairs are read takes them all
before it is dropped.

The snapshot state is cleared only at power-up. A reset of img during the
capture holds the snapshot at once, with the frame number, generation and
record flags of the snapshot frame's record tags and with ``SNAPSHOT``,
``IMG_RESET`` and ``SRAM_RESET`` added, and the copies of the rest of that
frame are not written. The same holds for a requested snapshot once a
record of its frame is done, because the reset drops that record before
its copy. A requested snapshot with no such record stays requested through
a reset of img, and a held one stays held.

13 Register Protocol Rules
==========================

The register protocol of section 6 was checked with the Murphi model in
``formal/murphi/reg_protocol.m`` over a network that loses, duplicates and
reorders datagrams. The rules below are the ones that model needs, and the
RTL follows them.

13.1 Sessions and sequence numbers
----------------------------------

A host opens a session with a read at sequence 0 and a session number that
differs from the one it used last. Later requests of the session carry
sequence 1, 2 and so on, and wrap from 65,535 to 1. A write at sequence 0 is
never executed, because its retry after a power-up of the device would open
the session again and execute twice. A read may run twice without harm.

The device keeps one stored session, sequence and response. Its answer to a
well-formed request is given below, where the sequence after 65,535 is 1.

=================  ==========================  ===============================
Session            Sequence                    Device action
=================  ==========================  ===============================
stored             stored                      stored response sent again,
                                               nothing executes
stored             one after the stored one    executes, response stored
other, or none     0, read only                executes and opens the
                                               session, response stored
any other case                                 status 5, nothing executes or
                                               is stored
=================  ==========================  ===============================

Status 5 (sequence) extends the list of section 6. A host that receives it
for its outstanding request knows that the device has lost its stored state
through a power-up or a reload, and that the request ran once or not at
all. After a reboot request, status 5 confirms the reload.

Busy, unmapped and in-reset answers are stored like OK, so the request
counts as executed and a retry returns the same answer. A host that wants
to try again sends a new sequence number.

13.2 Retries and waits
----------------------

A host retries a request with an identical datagram. When it gives up, or
receives status 5, it waits at least 1 s before it opens a new session, so
that no datagram of the old session is still in the network. The device
takes no request for 1 s after a power-up for the same reason. A datagram
is assumed to live less than 1 s. With n usable sequence numbers the model
also needs a datagram to expire before the host has issued n − 2 further
requests, which holds for 65,535 numbers.

13.3 Stored state and eth reset
-------------------------------

Only a power-up (configuration of the device) clears the stored session,
sequence and response. An eth reset keeps them, together with the device
and destination addresses (``MAC_HI`` to ``DEST_PORT``). It clears the MAC,
the receive and transmit FIFOs, the packet counters and any request in
progress. The stored state is marked invalid while a request executes and
valid once its response is stored, so an eth reset from outside the
protocol during execution gives status 5 to the retry rather than a second
execution.

A write of ``RESET`` bit 2 or of the reload value to ``REBOOT`` acts only
after the last byte of its response frame has left the MAC. The device takes
no other request in between, nor for the 1,024 eth cycles (8.2 µs) after the
response has left, in which the reset or reload is expected to begin.
Requests that arrive then are dropped, and the host retries them. The other
bits of ``RESET`` act at once. A
retry of an eth reset request is answered from the stored response and does
not reset eth again.

13.4 Malformed requests
-----------------------

A datagram to port 0x5746 is handled as listed below. A request answered
with status 4 carries its own header and no data, and it leaves the stored
state unchanged.

=========================================  =================
Datagram                                   Device action
=========================================  =================
Shorter than 16 bytes                      dropped
Magic not 0x5746                           dropped
Arrives while a request is in progress     dropped
Version not 1                              status 4
Op not 1 or 2                              status 4
Count outside 1 to 64                      status 4
Length not 16 for a read                   status 4
Length not 16 + 4·count for a write        status 4
Address range past 0xFFFF                  status 4
=========================================  =================

13.5 Responses
--------------

A read response always carries count data words, and the words from the first
failing one on read as zero. A write response carries none. ``RESET``,
``REBOOT``, the registers from 0x0600 to 0x060B and the flash registers from
0x0900 to 0x097F belong to eth and are answered there, so they stay reachable
while img is in reset. Every other address is passed to ``reg_bank``, and
while img is in reset the answer is status 3 without an access.

13.6 ARP and ICMP echo
----------------------

The port answers an ARP request for ``IP``, broadcast or sent to the device
MAC, with a reply to the sender's hardware address. It answers an ICMP echo
request to ``IP`` by returning the request with the Ethernet and IPv4
addresses exchanged, type 0 and the ICMP checksum recomputed. The
identifier, sequence number, data and the other IPv4 header fields are
those of the request. An echo request is answered only when its IPv4 header
has no options, is not a fragment and has a valid checksum, and when its
ICMP checksum is valid. Data of up to 1,472 bytes are echoed, which is the
most an untagged frame carries.

One reply of each kind is held at a time. A request that arrives while the
previous reply of its kind waits or is being sent is dropped, and the host
asks again. The replies are sent in the order of interface section 3.

13.7 Flash port and reload
--------------------------

The flash registers of interface section 5 are answered by ``flash_port`` in
eth. Its byte shifter (``flash_spi``) drives the flash in SPI mode 0 at
eth/8 (section 18.5), with the clock on the configuration clock pin through
``USRMCLK``. The tristate input of ``USRMCLK`` is driven from the power-up
reset, because the vendor flow rejects a constant there. The port uses the
single-bit commands that common 128 Mbit parts share: read (0x03), write
enable (0x06), 64 KiB sector erase (0xD8), page program (0x02) and read
status (0x05). Chip select stays low for a half period after the last
falling clock edge of a frame, so that it rises after the clock at the flash
despite the longer ``USRMCLK`` path, and then stays high for a full period.

A read runs as one frame. An erase or program runs as a write enable, the
erase or program frame, and status frames until the write-in-progress bit
clears. The 3 s time-out is half as long again as the 2 s largest sector
erase time assumed for the flash. The page buffer of 64 words is one block
RAM with its output register, which the host reaches only while the port is
idle and the engine only while it is busy, so one write address serves both.
A word leaves the RAM two eth cycles after its address. The engine therefore
addresses the word of the next byte while a byte is shifted, and a read of
``FLASH_DATA`` is answered two eth cycles later than the other flash
registers.

The device is assumed to configure from the flash in single-bit SPI mode,
which leaves the flash in standby rather than in a continuous read mode that
would take the port's first command as an address. At power-up the port first
reads the 20-byte record, which takes 24 bytes of 64 eth cycles each, about
12 µs, far inside the register protocol's 1 s hold-off. It checks the magic
and the CRC as the bytes arrive and then hands the addresses to
``reg_protocol``, which loads ``MAC_HI``, ``MAC_LO`` and ``IP`` together. ARP
and echo replies before that use the build defaults. The port is cleared only
by the power-up reset, so an eth reset never cuts a frame short. A cut frame
could program part of a page, because a flash programs the data bytes it has
received when chip select rises on a byte boundary.

A ``REBOOT`` write raises ``reboot_request`` once its response has left the
MAC (section 13.3). The port then waits until no command is running and chip
select is high, and pulls ``reconfig_n`` low for 125 eth cycles. The wait is
needed because the device reads its next image from the same flash, which
answers no read while it erases or programs. While the reload waits, the
flash requests that need an idle port are refused with status 2.

Each 4 MiB image region holds the uncompressed LFE5U-85F bitstream of
1,927,725 bytes more than twice (``ecppack`` without ``--compress`` on a
one-counter test design). Given two images and ``--golden`` with
``--goldenaddr 0x800000``, the installed ``ecpmulti`` (Trellis
1.4-12-ge821bcb) placed the golden image at 0x800000 and its jump in the page
at 0xFFFF00, as in the layout. Given one image with ``--golden`` it aborts
with ``std::out_of_range``, so the flash file of this layout has not been
assembled yet.

The port alone synthesizes to 432 LUT4, 49 CCU2C, one PDPW16KD and 304
flip-flops (``read_slang`` of ``rtl/flash`` and ``synth_ecp5 -nowidelut``,
run on the uncommitted worktree of branch wt-lutram, based on commit
209054e). With the page buffer in LUT RAM it took 525 LUT4, 45 CCU2C, 32
TRELLIS_DPR16X4 and 302 flip-flops.

13.8 UDP checksums
------------------

A request whose UDP checksum is wrong is dropped with the frame, before
the rules of section 13.1 see it, so it neither executes nor touches the
stored state, and the host's retry is handled as the first copy. A request
with a zero checksum is taken unchecked (interface section 3).

The transmit arbiter completes each UDP checksum from the header fields and
a payload sum that its source supplies with the request. The register
engine forms the sum as it writes the response words and keeps it with the
stored response, so a repeated request is answered with the same bytes. A
data packet's payload is first read whole into one of two 2,048-byte slots
of a packet buffer, which forms its sum, and the image engine sees the
packet as sent once it is in the slot. It then fills the other slot while
the first is sent, so the link stays full. A packet that the image engine
cuts short is dropped from its slot and never reaches the MAC.

14 Clocks
=========

Every clock is locked to the 40 MHz sample reference except ``eth_rxc``,
which the PHY recovers from the link. The ADCs sample on the same reference,
so each adcN clock has the frequency of the reference but an unknown phase.

The clock domains are listed below.

==========  ====================  ============================================
Domain      Frequency             Source
==========  ====================  ============================================
ref         40 MHz                ``ref_clk`` pin, GPLL input in bank 7
adc0..3     120 MHz               ADC DCO at 240 MHz through ECLKSYNCB, then
                                  CLKDIVF ÷2, one pair per ADC
img         100 MHz               PLL A, CLKOP
sram        160 MHz               PLL A, CLKOS
eth         125 MHz               PLL B, CLKOP
eth, 90°    125 MHz, 2 ns late    PLL B, CLKOS, drives only ``eth_txc``
rgmii_rx    125 MHz ±100 ppm      ``eth_rxc`` pin
==========  ====================  ============================================

Both PLLs take ``ref_clk`` and are fed back from CLKOP, so CLKOP runs at
40 MHz · CLKFB_DIV / CLKI_DIV and the VCO at CLKOP · CLKOP_DIV. A CPHASE of
DIV − 1 gives zero phase, and each further step delays the output by one VCO
period. The EHXPLLL parameters are given below.

==================  ==========  ==============
Parameter           PLL A       PLL B
==================  ==========  ==============
CLKI_DIV            2           8
CLKFB_DIV           5           25
FEEDBK_PATH         CLKOP       CLKOP
CLKOP_DIV           8           4
CLKOP_CPHASE        7           3
CLKOS_DIV           5           4
CLKOS_CPHASE        4           4
CLKOS_FPHASE        0           0
Phase detector      20 MHz      5 MHz
VCO                 800 MHz     500 MHz
CLKOP               100 MHz     125 MHz
CLKOS               160 MHz     125 MHz, 90°
==================  ==========  ==============

The CLKOS step of PLL B is one period of its 500 MHz VCO, 2 ns or 90° at
125 MHz. PLL A runs its VCO at the top of the 400 to 800 MHz range.

Ten clocks use primary clock routing: ``clk_ref``, the four CLKDIVF outputs,
``clk_img``, ``clk_sram``, ``clk_eth``, ``clk_eth_90`` and ``eth_rxc``. The
device has 16. The four 240 MHz ADC clocks stay on edge clock routing, one
ECLK0 and one ECLK1 on each side.

The adcN side of ``adc_group`` exports its divided clock (``adc_clk``) and its
word phase (``adc_word_phase``, the one of three cycles that carries a word),
so every port on the divided clock carries that clock and its phase at the
boundary.

14.1 Phase relation of img and adcN
-----------------------------------

The img clock and every adcN word rate are locked to ref, so 50 ns holds
exactly five img cycles and two ADC words, and the pattern repeats for as long
as the ADC clock runs. The word count of each ADC is Gray-coded, crosses to
img through ``sync_bit`` and is decoded into a register. Each ADC group counts
the img phase, one of five, with its own counter, and the trainer reads the
count and the phase of the ADC it trains from that group, so the monitor and
the trainer see the same pair. At training the phase that lies farthest from
the count's changes is chosen. From then on the count sampled at
that phase must grow by exactly two from one sample to the next, and any
other value flags the frame and retrains the ADC. The count changes every
25 ns and an img edge lies within 5 ns of any instant, so the chosen phase is
at least 7.5 ns from a change. That margin covers the routed skew of the
crossing and the phase wander of the ADC clock after training.

15 Clock Crossings
==================

Every signal that passes between two domains goes through one of the
synchronizers below. Those of ``rtl/common`` serve every unit, and the
FIFOs and strobe of ``rtl/eth`` and ``rtl/sram`` are built from their
``sync_bit``.

====================  ==========================================================
Synchronizer          Rule
====================  ==========================================================
``sync_bit``          two-flop level, for single bits and Gray codes only
``pulse_sync``        strobe carried as a toggle, and strobes closer than three
                      destination cycles merge
``word_handshake``    word held from send until acknowledge, with toggle
                      request and acknowledge through ``sync_bit``
``async_fifo``        dual-clock FIFO, Gray pointers through ``sync_bit``
``reset_sync``        asynchronous assertion, release three cycles after the
                      clock runs
``ram_fifo``          dual-clock FIFO in block RAM, Gray pointers through
                      ``sync_bit``
``sram_sum_fifo``,    dual-clock FIFOs in block RAM of the SRAM unit, Gray
``sram_copy_fifo``,   pointers through ``sync_bit`` in ``sram_fifo_control``
``sram_row_fifo``
``sram_cdc_pulse``    strobe carried as a toggle through ``sync_bit``, reset by
                      the link reset
====================  ==========================================================

Two bounds are checked on the routed design for every crossing. The routed
delay of a path that ends at a synchronizer's first flop, or that carries a
held word or FIFO storage to the destination, must be shorter than one
destination clock period. On a Gray-coded bus the longest and shortest bit
delays must differ by less than one source clock period, so that no more than
one bit is ever in flight. The data of ``word_handshake`` and ``async_fifo``
is then settled before the request or pointer that announces it is seen. The
read pointer of a FIFO crosses back with the roles of the two clocks swapped.
The ``arst`` input of ``reset_sync`` is asynchronous and has no bound.

The crossings of one ADC group are listed below, and each of the four groups
has the same set. The bounds are in nanoseconds, for the data path and, on
Gray buses, the skew.

===================  ============  =======================  ========  ==========================
Instance             From, to      Synchronizer             Bound     Data
===================  ============  =======================  ========  ==========================
``u_fifo``           adcN, img     ``async_fifo``, 16 deep  10, 8.3   eight 12-bit samples
``u_count_sync``     adcN, img     ``sync_bit``, 6 bits     10, 8.3   word count, Gray
``u_fco_fault``      adcN, img     ``pulse_sync``           10        FCO pattern fault
``u_strobe_sync``    adcN, img     ``sync_bit``             10        word strobe toggle for
                                                                      the clock monitor
``u_reset_view``     adcN, img     ``sync_bit``             10        adcN in reset
``u_command``        img, adcN     ``word_handshake``       8.3       training command
``u_result``         adcN, img     ``word_handshake``       10        training result
``u_reset_sync``     img, adcN     ``reset_sync``           none      ``domain_hold``
``u_iddr_reset``     img, adcN     ``reset_sync``           none      divider reset, for the
                                                                      IDDRX2F cells
===================  ============  =======================  ========  ==========================

The other crossings are listed below by the unit that holds them. Their
instance names are those of the RTL as built.

==================  ===========================  =============  =====================  ========  ==========================
Unit                Instance                     From, to       Synchronizer           Bound     Data
==================  ===========================  =============  =====================  ========  ==========================
``fire_sequencer``  ``u_event``                  ref, img       ``word_handshake``     10        firing event
                                                                                                 (``firing_event_t``)
                    ``u_commit``                 img, ref       ``word_handshake``     25        sequencer settings and
                                                                                                 target frame of a commit
                    ``u_answer``                 ref, img       ``word_handshake``     10        target accepted or late
                    ``u_frames``                 img, ref       ``word_handshake``     25        ``FRAMES``, sent again as
                                                                                                 soon as each transfer is
                                                                                                 acknowledged
                    ``u_sync_request``           img, ref       ``word_handshake``     25        SYNC request of the ADC
                                                                                                 trainer
                    ``u_sync_answer``            ref, img       ``word_handshake``     10        sample index of the SYNC
                                                                                                 edge
                    ``u_snapshot_request``       img, ref       ``word_handshake``     25        snapshot request
                    ``u_run_sync``               img, ref       ``sync_bit``           25        ``CONTROL.RUN``
                    ``u_running_sync``           ref, img       ``sync_bit``           10        sequencer firing
                    ``u_interlock_sync``         pin, ref       ``sync_bit``           25        ``interlock_n``
``sram_subsystem``  ``g_row_fifo[0..2]``         img, sram      ``sram_row_fifo`` × 3  6.25, 10  partial-sum rows, one FIFO
                                                                                                 per bank
                    ``u_request``                img, sram      ``word_handshake``     6.25      frame read, region and
                                                                                                 pixel count
                    ``u_drained``                sram, img      ``sram_cdc_pulse``     10        pass drained
                    ``u_sums``                   sram, img      ``sram_sum_fifo``      10, 6.25  completed-frame sums
                    ``u_error``                  sram, img      ``sync_bit``           10        SRAM protocol error
                    ``u_peak.u_entries``         img, sram      ``sram_sum_fifo``      6.25, 10  peak-hold fold entries
                    ``u_peak.u_done``            sram, img      ``sram_cdc_pulse``     10        peak-hold fold done
                    ``u_peak.u_request``         img, sram      ``word_handshake``     6.25      peak-hold readout request
                    ``u_peak.u_words``           sram, img      ``sram_sum_fifo``      10, 6.25  peak-hold readout words
                    ``u_snapshot.u_copy``        img, sram      ``sram_copy_fifo``     6.25, 10  snapshot copy entries of
                                                                                                 three sample pairs
                    ``u_snapshot.u_drained``     sram, img      ``sram_cdc_pulse``     10        snapshot copy drained
                    ``u_snapshot.u_request``     img, sram      ``word_handshake``     6.25      snapshot block request
                    ``u_snapshot.u_words``       sram, img      ``sram_sum_fifo``      10, 6.25  snapshot block words
                    ``u_reset.u_request``        img, sram      ``pulse_sync``         6.25      host reset of sram
                    ``u_reset.u_img_reset``      img, sram      ``sync_bit``           6.25      img in reset, for the link
                                                                                                 reset
                    ``u_reset.u_link``           sram, img      ``sync_bit``           10        link reset
                    ``u_reset.u_in_reset``       sram, img      ``sync_bit``           10        sram in reset
``image_tx``        ``u_fifo``                   img, eth       ``ram_fifo``           8, 10     image and gate stream with
                                                                                                 readout packets
                    ``u_damage_sync``            img, eth       ``word_handshake``     8         number of a frame read as
                                                                                                 zeros (damage mark)
                    ``u_stale0_sync``            img, eth       ``sync_bit``           8         region 0 stale
                    ``u_stale1_sync``            img, eth       ``sync_bit``           8         region 1 stale
                    ``u_wr_reset_sync``          img, eth       ``sync_bit``           8         FIFO write side in reset
                    ``u_eth_reset_sync``         eth, img       ``sync_bit``           10        eth in reset, for the FIFO
                                                                                                 write side
                    ``u_readout_done_sync``      eth, img       ``pulse_sync``         10        readout packet left the
                                                                                                 packet buffer, discarded
                                                                                                 or aborted
                    ``u_frame_end_sync``         eth, img       ``pulse_sync``         10        end of an image frame, for
                                                                                                 ``STATUS`` bit 0
``eth_core``        ``u_rx_fifo``                rgmii_rx, eth  ``ram_fifo``           8, 8      received bytes with
                                                                                                 control and error
                    ``u_rx_receiving_sync``      rgmii_rx, eth  ``sync_bit``           8         frame being received, so
                                                                                                 that a frame cut by a
                                                                                                 receive reset is counted
                    ``u_rx_reset_sync``          rgmii_rx, eth  ``sync_bit``           8         rgmii_rx in reset
``reg_master``      ``held_request``             eth, img       held request           10        register request
                    ``held_answer``              img, eth       held answer            8         register answer
                    ``u_reset_sync``             img, eth       ``sync_bit``           8         img in reset
``eth_port``        ``u_rx_clock_sync``          rgmii_rx, eth  ``sync_bit``           8         receive clock toggle for
                                                                                                 the clock monitor
                    ``u_rx_reset``               eth, rgmii_rx  ``reset_sync``         none      eth reset and absence of
                                                                                                 ``eth_rxc``
``mdio_master``     ``u_mdio_sync``              pin, eth       ``sync_bit``           8         ``eth_mdio`` read data
``clock_reset``     ``u_img_request_sync``       eth, ref       ``sync_bit``           25        host img reset level
                    ``u_rst_*``,                 any, any       ``reset_sync``         none      power-up, lock and host
                    ``u_lock_view``                                                              resets
``wfd_top``         ``u_sram_reset_cross``       eth, img       ``pulse_sync``         10        host reset of sram
                    ``g_adc_reset_cross[0..3]``  eth, img       ``pulse_sync`` × 4     10        host reset of adcN
                    ``u_img_reset_view``         img, eth       ``sync_bit``           8         img in reset, read in
                                                                                                 ``RESET``
                    ``u_sram_reset_view``        sram, eth      ``sync_bit``           8         sram in reset, read in
                                                                                                 ``RESET``
                    ``g_adc_reset_view[0..3]``   img, eth       ``sync_bit`` × 4       8         adcN in reset, read in
                                                                                                 ``RESET``
==================  ===========================  =============  =====================  ========  ==========================

The register bus is a four-phase handshake of its own in ``reg_master``.
The eth side holds the request (``held_request``) from the rise of its
request level until the acknowledge has returned, and the img side copies it
into ``taken_request`` once its ``sync_bit`` has seen the level. The answer
(``held_answer``) is held while the acknowledge is high and copied into
``taken_answer`` in eth. Both are listed handshakes of
``constraints/cdc_domains.txt``, bounded like a held word, and a testbench
assertion (``tests/unit/eth/bus_crossing_check.sv``) checks that neither
changes while it may be sampled.

Every FIFO writer except the ADC and receive writers waits for
``wr_ready``, so a FIFO depth that is not given above affects only
throughput. The ADC FIFO is read on every img cycle at 2.5 times its write
rate, and the receive FIFO is read on every eth cycle. Their frequency offset
of at most 200 ppm moves the level by less than one entry over a 1,522-byte
frame.

16 Resets
=========

Every domain has its own ``reset_sync``. A domain is held in reset while its
clock or PLL is absent, and released three of its cycles after the cause
ends. The causes are listed below.

==========  ==================================================================
Domain      Reset by
==========  ==================================================================
ref         power-up only
adcN        power-up, ``RESET`` bit 4+n, a reset of img, a retrain, and
            loss of its clock (detected within 1 µs) until the clock has been
            present for 1 ms
img         power-up, loss of lock of PLL A, ``RESET`` bit 0
sram        power-up, loss of lock of PLL A, ``RESET`` bit 1 once the writes
            already issued have completed
eth         power-up, loss of lock of PLL B, ``RESET`` bit 2 once its response
            has left the MAC
rgmii_rx    power-up, every eth reset, and absence of ``eth_rxc``
==========  ==================================================================

Both sides of a crossing are held in reset while either domain is in reset
(``link_rst`` in ``adc_group``). A FIFO or handshake with one side reset alone
would replay old entries or deliver a word that was never sent. A
``word_handshake`` source shows ``src_busy`` low while it is reset and drops
a word sent then, so a sender must not send while its side of the crossing is
in reset.

No port accepts a transfer while the logic behind it is in reset. An
``async_fifo`` write side shows ``wr_ready`` low, and the register bus answers
status 3 (in reset). Every port accepts a transfer in the first cycle after
its reset ends.

The register protocol's last session, sequence and response, every stored
setting of kind S or D, and the flash port are cleared only by the power-up
reset. So are the active and pending settings of every stage and their
generations (section 10). Counters are cleared at power-up and by a reset of
the domain in which they count, except ``PEAK_COUNTS``, which only a scan
start and power-up clear.

The result of a reset of each domain alone, as seen at the ports and
registers, is given below.

==========  ==================================================================
Domain      Result of its reset alone
==========  ==================================================================
ref         Not possible alone. The sample index and frame count start from
            zero at power-up. If the reference stops, both PLLs lose lock and
            every ADC is lost, so every other domain is reset as well.
adcN        Channels 8n to 8n+7 record zeros from the reset until the ADC has
            been trained again and rejoins at a frame boundary. Every frame
            with a record in that time has ``ADC_RESET`` and bit 8+n set.
            ``ADC_TAPS`` of the ADC answer status 3. The other ADCs keep
            imaging.
img         Records, passes, envelope readout and packets in progress are
            abandoned, and the sequencer keeps firing. Imaging resumes with
            the first firing of the next frame, with the settings in force
            before the reset. A commit still being streamed or converted is
            abandoned with code ``ABANDONED`` (section 5), and the next
            commit is accepted as usual. Every frame from the one in
            which the reset began to the first one imaged in full has
            ``IMG_RESET`` set, and its amplitudes are undefined. Every ADC is
            reset with img and trained again, so the frames until it rejoins
            also have ``ADC_RESET`` set. A fold in progress is abandoned and
            counted, and the peak-hold image is marked not valid until the
            next scan start. An access to a register held in img
            answers status 3 while img is in reset (section 13.5).
sram        A host reset waits until every write already issued has taken its
            data, so the SRAM keeps its contents. The frame being accumulated
            and the frame being read out have ``SRAM_RESET`` set, the latter
            from its first packet that holds a zeroed sum, a fold in
            progress is abandoned and counted, and imaging resumes at the next
            frame boundary. A snapshot being captured is held with
            ``SRAM_RESET`` set, and a peak-hold or snapshot readout ends after
            the packet being sent. After a loss of clock, which cannot wait
            for the writes, every peak-hold packet has ``SRAM_RESET`` set
            until the next scan start.
eth         The frame being sent is cut off and the frame being received is
            dropped. Image packets due during the reset are dropped, and so
            are the snapshot and peak-hold packets of a readout in progress,
            which runs on, so the host asks again for the packets it is
            missing. The device and destination
            addresses and the stored register response are kept, so a
            repeated request is answered from the stored response. A flash
            command in progress completes.
rgmii_rx    The frame being received is dropped and counted in ``RX_ERRORS``.
            Transmission is not affected.
==========  ==================================================================

A reset of sram or img by loss of PLL A resets both together, and the results
of both rows apply.

16.1 ADC domain resets
----------------------

Each ADC group holds the reset logic of its own domain, so that no reset net
of an ADC leaves the group. The img side of the group works from its own
registered copy of ``rst_img``. ``domain_hold``, an img register of the group,
is the asynchronous request of the adcN ``reset_sync`` (``u_reset_sync``).
It is set while img is in reset, while the clock is absent (section 16.2),
and for 16 img cycles after a host request or the start of a retrain. A
retrain starts on an FCO or word-count fault, or on an ``ADC_CONTROL``
request for an ADC that is trained, and the trainer takes the ADC up again
only once its domain has been released. ``adc_reset`` rises with the request
and falls when img sees the domain leave reset. The synchronizer drives three
flops, which are asserted with it and released one adcN cycle after it, one
for each load group below.

=============  ==============================================================
Copy           Loads
=============  ==============================================================
``rst_align``  eye scan, word alignment and word assembly (``u_align``)
``rst_fifo``   write side of the word FIFO
``rst_cross``  adcN sides of both handshakes and of the FCO fault strobe, and
               the reset view that img reads back
=============  ==============================================================

The IDDRX2F cells take their reset from a second ``reset_sync`` in adcN
(``u_iddr_reset``), whose request is the divider reset. Every training
restarts the edge clock of its ADC in the order below, counted in img cycles
from the start of the step.

============  ================================================================
img cycles    Action
============  ================================================================
0 to 47       ECLKSYNCB ``STOP`` high, the edge clock is stopped
16 to 31      CLKDIVF ``RST`` high, and the IDDRX2F reset asserted at once
48            ``STOP`` low, the edge clock and adcN run again
48 and later  IDDRX2F reset released three adcN cycles after the clock runs
============  ================================================================

The divider is released while the edge clock is stopped, so it starts on a
known edge. The IDDRX2F reset cannot be released while its SCLK is stopped,
so it is released synchronously to SCLK once the clock runs. The gearbox may
then start on any bit of a word, which the frame search takes up. It tries
every bit offset of FCO, and each data lane up to two bits either side of
FCO.

16.2 ADC loss and rejoin
------------------------

A clock is lost when img has seen no word strobe of that ADC for 90 img
cycles (0.9 µs), which is less than one firing. ``adc_lost`` is then set,
the domain is held in reset and the trainer drops ``adc_ready``. ``adc_lost``
clears once the strobe has been seen without a gap of more than 16 cycles for
1 ms, and the trainer then trains that ADC alone, with SPI and SYNC as at
power-up. The other ADCs keep imaging, and SYNC restarts only the test ramp.

After any reset of img the clock is treated as absent in the same way, so
training waits until the strobe has been present for 1 ms. ``adc_lost`` is
not set in that time unless the strobe is missing for 90 cycles, because
only a real loss of the clock is reported as one. A reset of img by a loss
of lock of PLL A after its first lock is such a loss, because only a stopped
reference unlocks it and the ADCs sample on that reference. Every ADC is then
reported lost, and counted in ``ADC_LOSSES``, from the end of the reset
until its strobe has been present for 1 ms. A record of an ADC that is
not ready has ``ADC_LOST`` while the ADC's ``adc_lost`` is set and
``ADC_RESET`` otherwise, with bit 8+n in both cases.

A trained ADC rejoins when the firing event of the last firing of a frame
reaches img, and ``adc_ready`` rises two img cycles later. The records of
the next frame then see the ADC ready from their first word, and every
frame with a record in between has the ADC's flags set. While the sequencer
is stopped an ADC rejoins as soon as it is trained. An FCO or word-count
fault, a loss or a reset while an ADC waits to rejoin sends it back to
training.

17 External SRAM Budget
=======================

The three banks are 2M × 36 pipelined no-bus-turnaround SRAMs at 160 MHz,
with the pixel placement and address map of section 4.5. The access budget at
200 frames/s is given below.

=============================================  =============  ===============
Traffic                                        Per frame      Million/s
=============================================  =============  ===============
Accumulator writes                             32 × 20,480    131.07
Accumulator reads                              31 × 20,480    126.98
Envelope read of the completed frame           20,480         4.10
Peak-hold read and write                       2 × 20,480     8.19
Total imaging                                                 270.34
Usable at 70% of 3 × 160 million                              336.00
=============================================  =============  ===============

The imaging total leaves 65.7 million accesses/s for snapshot readout.
The 70% efficiency is the requirements' planning figure. A bank controller
that issues one access on every cycle reaches 100% on these banks, because
they need no cycle between a read and a write.

A pass of a firing other than the first in its frame makes 2 × 20,480 /
3 = 13,653 accesses on each bank, and a first-firing pass makes 6,827
writes. At one access per cycle the two lanes (200 million pixels/s) need
133.3 million accesses/s per bank. The readout slot of one cycle in twelve
leaves 146.7 million cycles/s, so a pass that has a bank to itself runs at
the lane rate, 102.4 µs plus the pipeline, as in section 3.3. At the 70%
figure a bank gives 102.7 million accesses/s outside the readout slot, and
such a pass takes 133.0 µs. It ends 184.2 µs + START_DELAY after its
trigger, before the next record is complete at 207.45 µs + START_DELAY.
These two figures hold only for a pass that no other stream slows down.

While the first passes of a frame run, the envelope reads the previous
frame and the peak hold folds it, and both streams go ahead of the
accumulator (section 12.4). Each pixel costs its bank a frame read and a
peak-hold read and write, 3 × 6,827 = 20,480 accesses per bank for a frame.
The reader is held while the image FIFO lacks room for a column (section
4.6), so it runs at the pace of the link. An image packet carries 640
pixels in 1,370 bytes of line time (10.96 µs), which is 58.4 million
pixels/s. The pixels are spread over the three banks, so the frame read and
the fold take 58.4 million accesses/s of every bank, and the 32 image
packets take 350.7 µs. The read starts when the previous frame closes, at
most 28.0 µs + START_DELAY into the frame, behind at most one readout or
snapshot packet, and ends at most 389.6 µs + START_DELAY into the frame.
Only at its start does the reader run ahead of the link, by the 2,048 words
of the image FIFO and the 64 of the envelope's pipeline, which adds 2,112
accesses per bank.

The rate that a bank leaves for the pass while the frame read and fold run
is given below in million accesses/s, with the time of a read-modify-write
pass that they overlap throughout.

================================================  ===========  ===========
Item                                              Bank rate    70% figure
================================================  ===========  ===========
Cycles outside the readout slot                   146.7        102.7
Frame read and fold                               58.4         58.4
Left for the pass                                 88.3         44.3
Pass of 13,653 accesses, overlapped throughout    154.7 µs     308.4 µs
================================================  ===========  ===========

At the bank rate the pass of firing 1 ends at most 205.9 µs + START_DELAY
after its trigger, even when the frame read overlaps all of it, so it
delays no later pass. The first-firing pass keeps the lane rate, because
its 6,827 writes and the reader's 2,112 accesses of head start take
101.3 µs at 88.3 million/s. The bank rate is only an upper limit, however.
The turnaround rule of section 12.4 leaves a cycle idle after every write
that a read follows, and the three streams put reads after writes more
often than the accumulator alone does. The bounds are therefore taken at
the 70% figure.

At the 70% figure the first-firing pass takes (6,827 + 2,112) / 44.3
million = 201.9 µs and ends 253.1 µs + START_DELAY after its trigger. The
passes of firings 0 and 1 together make 20,480 accesses per bank, as many as
the whole frame read and fold. If all of these fell between the start of
the pass of firing 0, 51.2 µs + START_DELAY into the frame, and the end of
the pass of firing 1, the 40,960 accesses would take 399.0 µs. The pass of
firing 1 thus ends at most 450.2 µs + START_DELAY into the frame, which is
294.0 µs + START_DELAY after its trigger, and it takes at most 242.8 µs
from its start. The frame read has ended by then. Every later pass takes
133.0 µs and gains 23.25 µs on the firing period, so the passes of firings
2 to 5 start late by at most 86.5, 63.3, 40.0 and 16.8 µs. When the pass of
firing 1 ends early instead, the pass of firing 2 starts on time and can
overlap the last 25.9 µs of the frame read, and it then takes
(13,653 + 25.9 × 58.4) / 102.7 = 147.8 µs. The bounds at the 70% figure
are given below for every firing of a frame.

=========  ==============================  =============  ===================
Firing     Pass                            Pass time      End after trigger
=========  ==============================  =============  ===================
0          overlapped throughout           201.9 µs       253.1 µs + SD
1          overlapped up to 389.6 µs +     242.8 µs       294.0 µs + SD
           SD into the frame
2          late by up to 86.5 µs, or       147.8 µs       270.7 µs + SD
           overlapped for 25.9 µs
3          late by up to 63.3 µs           133.0 µs       247.5 µs + SD
4          late by up to 40.0 µs           133.0 µs       224.2 µs + SD
5          late by up to 16.8 µs           133.0 µs       201.0 µs + SD
6 to 31    neither                         133.0 µs       184.2 µs + SD
=========  ==============================  =============  ===================

SD stands for START_DELAY. Every pass then ends at least 18.5 µs before its
buffer is reused at 312.5 µs + START_DELAY. The pass of firing 31 is not
delayed, so the last pass of a frame ends at most 28 µs + START_DELAY into
the next frame, and the frame closes within the frame period.

These bounds apply when the frame read starts at the close of the frame. A
peak-hold readout holds the start of the next frame until its last packet
has been queued, 0.69 ms for the full grid (interface section 7), so the
frame read can then start at the start of any pass and overlap it
throughout. At the 70% figure that pass would take 308.4 µs at the pace of
the link, and up to 332.5 µs if the whole frame read and fold fell inside
it, more than the 261.3 µs between its record and the reuse of its buffer.
It would be cut and its frame flagged ``PASS_CUT``. The 70% figure thus does
not meet the hard limit in this case. At the bank rate the same pass takes
178.6 µs with the head start and ends 229.8 µs + START_DELAY after its
trigger. The pass is kept whole in this case only if a bank reaches at least
81% of its cycles outside the readout slot (118.7 million accesses/s, of
which 58.4 million go to the frame read and fold).

A snapshot frame writes 32 × 32,768 = 1,048,576 words in 5 ms, 209.7
million/s. The copy of one firing's records takes 112.6 µs at three words
per img cycle (300 million/s), a rate that the banks give even at the 70%
figure of 336 million/s. The copy fits in the 261.3 µs between the record's
completion and the buffer's reuse, and it ends within the firing period of
156.25 µs, so the copies of a frame do not fall behind. The
snapshot frame is not imaged, so only the envelope read and the peak-hold
fold of the previous frame (12.3 million/s) share the banks with the copy.

Snapshot readout of full blocks is paced by the readout engine, because
each block is read whole before it is sent and the next block is launched
only after the last word of the current one. Shorter blocks, which the
engine makes faster than the link sends them, are held to the link rate,
because a readout packet enters the stream only while fewer than two
readout packets have yet to leave the link. The steps of one block of 512
samples are given below, as measured in the top-level testbench
(verification section 6.10) beside the figure that each follows from.

============================================  ==========  ===================
Step                                          Measured    Derived
============================================  ==========  ===================
Hand-off from the last word of a block to     0.32 µs
the first read word of the next
Read of 256 pairs, 85 or 86 on one bank in    6.37 µs     86 × 12 × 6.25 ns
the readout slot                                          = 6.45 µs
Packet into the image stream, 522 words       5.23 µs     522 × 10 ns
Block period of the readout engine            11.92 µs    0.32 + 6.45 + 5.22
                                                          = 11.99 µs
Packet buffer fill, 1,048 bytes               8.42 µs     1,048 × 8 ns
Slot full to frame start                      0.13 µs
Frame on the wire, 1,114 bytes with preamble              1,114 × 8 ns
and gap                                                   = 8.91 µs
============================================  ==========  ===================

The read and the send of a block add, and the packet buffer and the link
work on earlier blocks meanwhile, so the link carries a block in every
11.92 µs and is idle for about 3 µs of them. The 4,096 blocks of a snapshot
of 2,048-sample records take 4,096 × 11.92 µs = 48.8 ms, or 48.9 ms while a
small grid is imaged, as measured. With 86 pairs of every block on one bank
they take at most 4,096 × 11.99 µs = 49.1 ms. A small grid imaged meanwhile
puts its image and gate packets, about 500 stream words or 5 µs in every
frame period of 5 ms, ahead of the readout packets, so the bound of a full
snapshot readout is 49.2 ms, or 12.01 µs for each block of 1,114 line bytes.
A readout of shorter blocks is held to the same time for each line byte.
The readout reads 21.5 million words/s, all in the
readout slots, which give 40 million cycles/s over three banks whether or
not a pass is running. With the full grid at 200 frames/s, each frame's
image and gate packets (46,248 bytes, 370 µs of the link every 5 ms) enter
the stream ahead of the next readout packet, so the readout then takes
about 53 ms.

A readout paced by the link alone, 4,096 × 8.91 µs = 36.5 ms or about 39 ms
beside the full-grid image stream, would need the read of a block to overlap
the send of the one before. The link pacing allows two readout packets on
their way, the one on the wire and one queued, and does not cover a block
read meanwhile, so the read and the send are kept in series.

18 Interface Timing Budgets
===========================

Each external interface has a budget below. Figures that belong to a part
outside the FPGA, or to the board, are marked assumed and must be checked
against the chosen parts and layout. Figures for the FPGA's own I/O cells are
also assumed until the routed I/O delays replace them. Section 18.7 gives the
routed figures that nextpnr reports. It reports the routing at the I/O and
clock cells, but it models the global and edge clock trees without delay and
gives no delay through an I/O cell, so those figures stay assumed.

18.1 ADC data lanes
-------------------

Each lane is a 480 Mb/s DDR pair captured by IDDRX2F on the 240 MHz edge
clock, with a DELAYF in the data path. Training centres every lane in the eye
of the checkerboard pattern. A DELAYF has 128 taps of about 25 ps (assumed),
3.2 ns in all, which is 1.5 unit intervals. Training takes up a static skew
of up to one unit interval (2.08 ns) between a data lane and its FCO lane. The budget of one lane is given below.

==============================================  ==========
Item                                            ps
==============================================  ==========
Unit interval at 480 Mb/s                       2,083
ADC jitter, ISI and duty cycle (assumed)        −350
IDDRX2F setup and hold window (assumed)         −640
Delay tap step, half a tap each side            −25
Drift after training (assumed)                  −300
Margin                                          768
==============================================  ==========

The margin is ±384 ps about the trained centre. Drift beyond it shows up as
FCO pattern faults, which retrain the ADC.

18.2 ADC SYNC
-------------

``adc_sync`` is launched by an I/O register on the falling edge of ref, and
each ADC samples it on the rising edge of its own sample clock, the same
reference. The budget is given below, from the rising edge at the ADC that
precedes the launch.

===================================================  ==========
Item                                                 ns
===================================================  ==========
Launch at the falling edge                           12.5
``ref_clk`` pin to ``adc_sync`` pad (assumed)        3.0 to 6.0
Board trace (assumed)                                1.0
Reference skew, FPGA pin to ADC pins (assumed)       ±1.0
Arrival at the ADC                                   15.5 to 20.5
ADC setup and hold (assumed)                         1.0, 1.0
Setup margin to the edge at 25 ns                    3.5
Hold margin to the next launch, earliest at 40.5 ns  14.5
===================================================  ==========

18.3 SRAM
---------

Every SRAM pin is registered in its I/O cell on ``clk_sram``. The SRAM clock
(``sram_x_clk``) is forwarded by an ODDRX1F and delayed 2.5 ns (100 taps) by
an output DELAYG, so address, control and write data lead each SRAM clock
edge by 2.5 ns. Read data are taken by IDDRX1F on the falling edge of
``clk_sram`` through an input delay of about 1.65 ns (66 taps) and are moved
to the rising edge inside the I/O cell. The part is taken as a 200 MHz-grade
pipelined SRAM.

The figures used are listed below.

===================================================  ==============
Item                                                 ns
===================================================  ==============
SRAM clock to output valid, tCO (assumed)            3.2
SRAM output hold, tOH (assumed)                      1.0
SRAM clock to output high impedance, tCHZ (assumed)  3.0
SRAM setup tS and hold tH (assumed)                  1.4, 0.4
Board trace each way (assumed)                       1.0
Output cell, register to pad (assumed)               2.5 to 3.5
Input cell, pad to register (assumed)                1.0 to 1.5
Skew between output pins (assumed)                   ±0.3
Input register setup and hold window (assumed)       0.6
===================================================  ==============

The margins that follow from these figures are given below. Time zero is the
``clk_sram`` edge that launches an address.

============================  ==========================================  ======
Check                         Arithmetic                                  Margin
============================  ==========================================  ======
Setup at the SRAM             2.5 − 0.3 − 1.4                             0.8
Hold at the SRAM              6.25 − 2.5 − 0.3 − 0.4                      3.05
Read data valid, latest       2.5 + 3.5 + 1 + 6.25 + 3.2 + 1 + 1.5        18.95
Read data change, earliest    2.5 + 2.5 + 1 + 12.5 + 1.0 + 1 + 1.0        21.5
Read capture at 21.875 ns     (21.5 − 18.95 − 0.6) / 2                    ±0.98
Read to write turnaround      6.25 − 3.0 − 2.5 − 0.3                      0.45
============================  ==========================================  ======

The read window is 2.55 ns wide and centred on the falling edge after the
third cycle, so a read returns four cycles after its address. The
turnaround gap is the time between the SRAM releasing the bus and the FPGA
driving write data after a read. An unshifted forwarded clock fails hold at
the SRAM, and an inverted one overlaps the SRAM by up to 0.18 ns at a
turnaround, which is why the clock is delayed by 2.5 ns instead.

18.4 RGMII
----------

The PHY adds its 2 ns receive clock delay (assumed), so ``eth_rxc`` arrives
centred in each 4 ns data half-period, and its own transmit delay is off
(assumed). The transmit clock is the 90° copy of eth, so ``eth_txc`` is
centred in the transmit data. The budgets are given below, in nanoseconds
per side of the eye.

==============================================  ========  ========
Item                                            Receive   Transmit
==============================================  ========  ========
Eye half-width at the pins, nominal             2.0       2.0
PHY output skew (assumed)                       −1.0
Register window, half (assumed)                 −0.3
Clock insertion after data delay (assumed)      −0.4
Skew between clocks and cells (assumed)                   −0.4
Board skew (assumed)                            −0.1      −0.1
PHY setup and hold (assumed)                              −1.0
Margin                                          0.2       0.5
==============================================  ========  ========

The receive data delay would be set from the routed insertion delay of
``eth_rxc`` after the data, modulo 4 ns, with the capture edges swapped after
an odd number of 4 ns half-periods. The routed part of that insertion is
0.20 ns (section 18.7), within the 0.4 ns that the budget allows, so the
receive data are captured without an input delay. The global tree from the
clock buffer to the I/O cells is not in the routed figure and must be
measured on the board before the 0.2 ns margin is relied on.

18.5 Management, SPI and flash
------------------------------

The slow serial interfaces have large margins, listed below. Each clock is
made by a counter in its domain, and data move on the edge opposite the one
on which they are taken.

==========  ==========  ===========  ==========================================
Interface   Clock       Half period  Margin
==========  ==========  ===========  ==========================================
MDIO        1.95 MHz,   256 ns       setup at the PHY 256 − 10 (assumed
            eth / 64                 output skew) − 10 (setup) = 236 ns, read
                                     at the next rising edge 512 − 16
                                     (synchronizer) − 300 (PHY delay) − 10 −
                                     10 = 176 ns
ADC SPI     8.33 MHz,   60 ns        setup at the ADC 60 − 2 (assumed skew) −
            img / 12                 2 (assumed setup) = 56 ns, writes only
Flash SPI   15.6 MHz,   32 ns        setup at the flash 32 − 10 (USRMCLK
            eth / 8                  path, assumed) − 2 (assumed) = 20 ns,
                                     read 32 − 10 − 8 (assumed output delay) −
                                     1 − 3 = 10 ns
==========  ==========  ===========  ==========================================

The flash clock leaves through ``USRMCLK``, whose path delay is the assumed
figure above. ``flash_miso`` is taken in an input register at the eth edge
that raises the clock, a full half period after the flash launched the bit,
and ``flash_csn`` and ``flash_mosi`` change with the falling edge.

A write of ``MDIO`` sends one clause-22 frame of 64 bits, most significant
first: 32 preamble ones, start 01, operation (10 read, 01 write), PHY
address, register address, turnaround and 16 data bits. ``eth_mdc`` runs
only during the frame, which takes 32.8 µs, and is low otherwise. The device
changes ``eth_mdio`` at each falling edge of ``eth_mdc``, 256 ns before the
PHY samples it. It drives the line for all 64 bits of a write and for the
first 46 bits of a read, and releases it at the falling edge that follows.
Read data pass through a ``sync_bit``, so the bit taken at a rising edge is
the level of the pin two eth cycles (16 ns) earlier. That is the
synchronizer term above, and it gives 16 ns of hold against a PHY that
changes its output at the rising edge itself. An eth reset cuts a frame in
progress, and the PHY finds the start of the next one after its preamble.

18.6 Pulser triggers
--------------------

Every ``pulse_trig`` output is registered in its I/O cell on ``clk_ref``. Its
fixed latency is taken up by T0, but the skew between elements is not, so it
must stay below half a delay quantum (0.78 ns). The budget is given below.

=================================================  ==========
Item                                               ns
=================================================  ==========
Half a delay quantum                               0.78
Clock skew between banks 6 and 7 (assumed)         −0.3
Output buffer spread (assumed)                     −0.2
Board trace matching (assumed)                     −0.1
Margin                                             0.18
=================================================  ==========

The remaining pins (``interlock_n``, ``eth_intn``, ``status_led``,
``adc_pdn``, ``eth_rstn`` and ``reconfig_n``) are static or asynchronous and
need no budget.

18.7 Routed I/O figures
-----------------------

The figures below come from the routed design of the committed seed 6 of
commit 4601961 (run Y). Seed 4 of commit ce1b17c (run X), seed 2 of commit
04ad862 (run W), seed 3 of commit e6d0b45 (run T), seed 1 of commit
de472b3 (run P) and seeds 3, 1 and 4 of commit dfbdd69 (run O) give the
same figures.
``scripts/io_budget.py`` reads them from the ``io_delays.json`` that
``make pnr`` saves for every seed.

=================================================  ================  ================
Item                                               Routed (ns)       Budget row
=================================================  ================  ================
``eth_rxc`` pad to its clock buffer                0.25              18.4 insertion
RGMII receive data pad to I/O logic                0.05              18.4 insertion
``eth_rxc`` insertion after data, routed part      0.20              18.4 insertion
SRAM clock, I/O logic to pad, each bank            0.10              18.3 output skew
SRAM address, control and data outputs             0.10              18.3 output skew
SRAM data inputs, pad to I/O logic                 0.05              18.3 input cell
ADC DCO pad to ECLKSYNCB, each ADC                 0.25              18.1
ECLKSYNCB to edge clock buffer, each ADC           0.10              18.1
Edge clock buffer to the nine IDDRX2F, each ADC    0 (not modelled)  18.1
=================================================  ================  ================

The forwarded SRAM clock and every other SRAM output leave their I/O logic
with the same routed delay, so the routing adds nothing to the ±0.3 ns skew
between output pins. The register-to-pad and pad-to-register delays of the
I/O cells, the DELAYG and DELAYF tap size and the clock tree delays stay as
assumed in sections 18.1, 18.3 and 18.4.

19 Resource Budget
==================

The device has 83,640 LUTs, 208 EBR, 156 MULT18 and 365 user I/O, of which
the pin plan uses about 340. The requirements' estimate per unit is given
below.

=================================================  ========  ====  ======
Unit                                               LUT       EBR   MULT18
=================================================  ========  ====  ======
ADC lane capture and alignment, 32 lanes           5,600     0     0
Firing sequencer, 32 pulser triggers               1,500     0     0
Conditioning and double-buffered records           4,500     128   16
Path-delay generator, 2 lanes                      8,000     4     16
Delay-and-sum, 2 lanes of 32 channels              17,000    0     64
Accumulator and SRAM controllers, 3 banks          5,500     6     0
Envelope, correction, gates and peak hold          5,000     4     10
Ethernet port and register bus                     4,000     6     0
Total                                              51,100    148   106
Share of the device                                61%       71%   68%
=================================================  ========  ====  ======

A bottom-up count of the exact path-delay generator is larger than its
estimate. A tracker holds a root, a residual, a six-step restoring search
and the registers of eight interleaved columns, about 280 LUTs. The 66
trackers of both lanes take about 18,500, and with column loading, the two
setup engines and the geometry converter the unit takes about 20,000. The
design total becomes 51,100 − 8,000 + 20,000 = 63,100 LUTs, 75% of the
device.

The requirements' estimate of 51,100 LUTs is kept as the stated figure, and
63,100 is the planning figure.

If the synthesized total passes 66,912 LUTs (80% of the device), the delay
quantum becomes 1/8 sample. That removes one step of the restoring search
from every tracker, and the reference model reports what it costs in image
quality. The synthesized design takes 57,397 LUT4 before packing (26,199
logic, 23,008 carry, 5,460 RAM and 2,730 RAM write-port LUT4), 69% of the
device, so the quantum stays at 1/16 sample. After packing it occupies
61,918 logic cells (74%) and 55,054 flip-flops (66%). The path-delay
generator takes 22,388 of the logic cells, of which about 3,500 hold the
tracker rings in LUT RAM.

The peak-hold unit and the snapshot path add three EBR to the SRAM unit
(the fold entry FIFO and the two readout packet buffers), for about 151 EBR
(73%). Their logic is larger than planned. The out-of-context synthesis of
the SRAM unit (the synthesis step of ``flow/ooc_sram.sh`` with yosys, on
commit 7595930 before and on its worktree with these units added after)
gives the figures below. The design total grows by about 6,700 LUT4 to
about 64,000 (77%), still under the 66,912 of the 1/8-sample rule.

=====================  ==========  ==========
Resource               Before      After
=====================  ==========  ==========
LUT4                   3,339       8,404
CCU2C                  427         927
TRELLIS_DPR16X4        39          249
TRELLIS_FF             6,537       10,395
DP16KD and PDPW16KD    6           9
MULT18X18D             0           3
=====================  ==========  ==========

With every unit built, the snapshot copy in block RAM and the record word
delay in block RAM, the whole design takes 63,402 LUT4 before packing
(75%), under the 66,912 of the 1/8-sample rule, so the quantum stays at 1/16
sample. After packing it occupies 68,425 logic cells (81%), 60,867
flip-flops (72%), 174 DP16KD (83%) and 101 MULT18X18D (65%), from the
nextpnr log of commit 99ffbaf. ``make sizes`` lists every unit.

LUT RAM is costly on this device. A TRELLIS_DPR16X4 of 16 × 4 bits takes
two slices and a third for its write port, about six LUT positions per 64
bits. The smaller LUT RAMs outside the path-delay generator are therefore
kept in block RAM, which adds twelve EBR:

- the flash page buffer (section 13.7), one EBR
- the image FIFO of ``envelope``, one EBR
- the completed-frame sums, snapshot block words and peak-hold readout
  words in ``sram_sum_fifo``, one EBR each
- the merge queues of the peak-hold and snapshot readouts in
  ``sram_peak_merge``, one EBR per bank because all three banks can deliver
  in the same cycle, six in all
- the Ethernet receive FIFO (``ram_fifo``), one EBR

Each is a PDPW16KD with its output register, except the receive FIFO, which
synthesis infers. The image FIFO now passes a word three img cycles after its
push instead of one, and a merge queue passes a word three sram cycles after
it arrives instead of one. Readouts are paced by the link, so the two extra
cycles in each bank's credit loop do not slow them. Two LUT RAMs are kept.
The ADC word FIFOs are 96 bits wide and would take three EBR per ADC, twelve
in all, to save 96 TRELLIS_DPR16X4. The snapshot request queue takes only
four TRELLIS_DPR16X4 and is read combinationally at its head.

``make sizes`` on commit 209054e (before) and on its uncommitted worktree
with these changes (after) gives the figures below. Logic cells are counted
as the packer places them: one per LUT4, two per CCU2C and four per
TRELLIS_DPR16X4. The units left unchanged differ by up to 7 logic cells
between the two runs.

==================  ============  ===========  ==============  =============  ===========  ==========
Unit                Logic before  Logic after  DPR16X4 before  DPR16X4 after  EBR before   EBR after
==================  ============  ===========  ==============  =============  ===========  ==========
``flash_port``      744           537          32              0              0            1
``envelope``        1,943         1,805        20              0              1            2
``sram_subsystem``  10,030        9,829        61              4              13           22
``eth_port``        5,812         5,771        6               0              7            8
Whole design        62,264        61,676       1,283           1,168          174          186
==================  ============  ===========  ==============  =============  ===========  ==========

The flip-flops fall from 62,772 to 62,566, because the RAM output registers
replace slice registers.

With two column slots per lane (section 4.3), the carry ends trimmed after
synthesis (``scripts/trim_carry.py``) and these block RAM moves, the whole
design packs to 59,998 logic cells (72%), 57,353 flip-flops (69%), 186
DP16KD (89%) and 99 MULT18X18D (63%), from the nextpnr log of commit
517ab35. The quantum stays at 1/16 sample.

20 Reference Model
==================

The image is the total-focusing sum over all 1,024 transmit-receive pairs,
each taken at the pair's time of flight, as in Efficient Acceleration for
Total Focusing Method Based on Advanced Parallel Computing in FPGA, section
2.1. That paper takes the magnitude of a sum of analytic signals. Here the
real records are summed and a Hilbert FIR along depth is applied once to the
summed pixels, the approach of its section 6, which shows that both give
equivalent images. The time of flight is computed per pixel in the fabric
rather than read from tables, as in its section 4, but by an exact integer
root tracker instead of CORDIC. Linear interpolation between two samples is
the two-coefficient case of the fractional delay filter in Real Time Fast
Ultrasound Imaging Technology and Possible Applications, section 2, with 16
fractions per sample.

The reference model (``model/wfd_model``) computes section 2 in the same
integer arithmetic as the RTL, and the RTL must match its image, envelope
and gate outputs exactly. Sensitivity and resolution figures come from the
model alone, run on synthetic full-matrix data with point reflectors, back
walls and noise. The model, its data generator and its case files are
described in the verification document.
