.. ===========================================================================
.. verification.rst
.. Reference model, synthetic data and case files
.. ===========================================================================

=============================================
Weld Flaw Detector FPGA Image: Verification
=============================================

1 Reference Model
=================

The package ``model/wfd_model`` is a NumPy model of the imaging chain. It
takes raw 12-bit ADC words and the committed settings, and it gives every
value of sections 2.2 to 2.9 of the specification bit for bit: quantized
positions, one-way delays, conditioned records, partial and frame sums, I, Q,
magnitude, corrected amplitude, gate results and the peak-hold image. The
register addresses, commit codes, flag bits and Hilbert taps are read from
``rtl/common/wfd_pkg.sv``, so the model and the RTL share one register map.
The delays are formed with ``math.isqrt``. The column trackers are emulated
separately, and the unit tests hold them equal to the exact root. A cut pass
is described to the model by the pixels it left out, and a record taken while
its ADC was lost by a mask, so that it holds conditioned zeros.

Each frame is imaged with the settings generation that applies to it. The
commit model replays the host's register writes and commits and returns the
status that the hardware must give. It places a commit in time by the last
trigger that the host has waited for. Because the envelope switches to a new
generation only when it starts reading that generation's first frame F, a
commit is taken as busy until frame F + 1 and as free from firing 2 of frame
F + 1 on. A commit placed in firing 0 or 1 of frame F + 1 depends on pass and
link timing, so the model refuses to decide it and the case must be moved.

The specification leaves three outcomes open, and the model settles them as
follows:

* When a commit breaks more than one limit, the code is ``GRID_SIZE``, then
  ``RANGE``, then ``ROW_STEP``. ``BUSY`` is checked before the conversion and
  ``LATE`` after it.
* A pixel left out of a cut first pass has a frame sum of zero before the
  later passes add to it.
* A refused commit takes no generation number.

The peak-hold model keeps the scan rules of the interface document: the
first fold of a scan writes without comparing, the held image reads as zero
until that fold has completed, a fold cut by a reset is counted and leaves the
first-fold state unchanged, and the counts saturate. ``model/wfd_model/
packets.py`` gives the UDP payload of every peak-hold packet (type 3) and
every snapshot block (type 4) from the held image or the conditioned
records, and ``model/wfd_model/flash.py`` the address record of the user
sector with its CRC and the addresses that the device takes from it.

The model tests run with ``python3 -m pytest tests/model`` in a few
seconds.

2 Synthetic Data
================

``model/gen_case.py`` writes the full-matrix data of one case. The array is
linear, with the element positions of the case's ``ELEM_X`` settings, in
contact with a specimen of the case's sound velocity. The transmit pulse is a
cosine burst under a Gaussian window, with a fractional -6 dB bandwidth set
by the case. Side-drilled holes are point scatterers. The back wall reflects specularly and is reached
through the mirror image of the transmitter. An echo's amplitude is its
nominal value at a 20 mm round trip, scaled by the inverse square root of the
path. White Gaussian noise is added, and the sum is rounded and clipped to
12-bit two's complement.

The converter has a pipeline latency of L samples (``adc_latency``). The
record word with sample index S + START_DELAY + m carries the analog sample
taken at t = START_DELAY + m − L samples after the trigger, so a case sets T0
to 16·L to put reflectors in place. Every case has a fixed seed, and its
files are reproduced byte for byte.

A case is a JSON file in ``tests/cases`` with the fields below.

=================  ===========================================================
Field              Meaning
=================  ===========================================================
``description``    one line on the purpose of the case
``seed``           seed of the noise generator
``frames``         frames imaged and checked
``data_frames``    frames of distinct ADC data, repeated in turn, ``frames``
                   when absent
``adc_latency``    converter latency in samples, 16 when absent
``velocity_m_s``   sound velocity of the specimen
``frequency_hz``   centre frequency of the burst
``bandwidth``      fractional -6 dB bandwidth
``noise_rms_lsb``  noise level in ADC LSB
``reflectors``     list of ``x_mm``, ``z_mm`` and ``amplitude_lsb``
``back_wall``      ``z_mm`` and ``amplitude_lsb``
``registers``      settings written before the first commit, by register name
``script``         host steps, described below
``rules``          frame checks other than exact, described below
``flash_user``     an address record written to the user sector, as ``mac``,
                   ``ip``, the bytes programmed (``programmed_bytes``, 20 when
                   absent) and a bit of the record to invert (``flip_bit``)
``partial_sums``   when true, the partial sum of every frame, firing and
                   pixel is written to ``expected_partial.hex``
``adc_absent``     mask of the ADCs whose clocks are held off from
                   power-up, copied to ``meta.txt``
``held_firings``   frame and firing pairs whose trigger the interlock holds
                   low. Their records are taken as zeros, which the
                   testbench ADC gives after the window of the last trigger
``timeout_us``     simulated time limit in µs, copied to ``meta.txt``
``wall_s``         wall-clock limit in seconds, copied to ``meta.txt``
``rates``          rate figures that the testbench measures, each as
                   ``figure``, specification ``value``, ``low`` and ``high``
                   bound (null where there is none) and ``source``, copied
                   to ``rates.txt`` (section 6.11)
=================  ===========================================================

A case of zero frames fires nothing and needs none of the fields on the
data, which suits the tests of the flash port.

Unlisted settings keep their reset values, except that T0 defaults to 16·L,
and every setting is still written explicitly. The script steps are
``WAIT_ADC_READY``, ``WRITE_ALL`` (every setting of the case),
``WRITE`` with a set of named settings, ``COMMIT`` with a target frame and
the expected code name, ``RUN``, ``WAIT_FIRING``, ``WAIT_FRAME`` and
``END``. The generator stops when the commit model disagrees with an
expected code. The steps below check the register fields and drive the peak
hold, the snapshot and the flash record, and the generator works out their
expected outputs.

====================  =======================================================
Step                  Host action and model
====================  =======================================================
``READ_DEFAULTS``     read every word of a list of settings and expect the
                      reset value of its fields, with every other bit zero
``STRAY_BITS``        write every word of a set of named settings with each
                      bit outside its fields set (0x5A5A5A5A outside a
                      signed field), and expect it to read back as its
                      fields alone. The commit model takes the values given
``PEAK_SCAN``         write ``PEAK_CONTROL`` bit 0, a scan start
``FOLD_FLAGGED v``    write ``CONTROL`` with ``PEAK_FOLD_FLAGGED`` = v, and
                      RUN as the script left it
``PEAK_READ``         request a readout and compare its type 3 packets with
                      the next readout of ``expected_peak.hex``
``PEAK_READ fold``    placed after ``WAIT_FIRING F 31``, a readout asked for
                      inside the fold of frame F and written to
                      ``host.txt`` as ``PEAK_READ fold F``. The model folds
                      F first, and the host expects the first image packet
                      of F ahead of the readout
``PEAK_SEND [cut]``   as ``PEAK_READ``, but the host collects the readout
                      while the script goes on, and with cut a reset may end
                      it early (section 6.2). The model takes it at the same
                      point
``SRAM_RESET_FOLD``   write ``RESET`` bit 1 in firing 0 or 1 of frame F + 1,
                      while frame F is folded. The model abandons that fold
``SNAP_REQUEST [s]``  write ``SNAP_CONTROL`` bit 0, or with s write it once
                      and expect status s. The snapshot frame is the next
                      one to fire, which after ``WAIT_STOPPED n`` is frame n
``SNAP_HEADERS F``    written to ``host.txt`` with the generation and
                      ``RECORD_LEN`` of frame F, which becomes a snapshot
                      frame whose blocks are checked without their samples
``SNAP_HELD``         read ``SNAP_CONTROL`` until the snapshot is held, and
                      expect its block count
``SNAP_SEND_ALL``     write ``SNAP_CONTROL`` bit 2
``CHECK_ADDRESSES``   read ``FLASH_STATUS`` bit 8, ``MAC_HI``, ``MAC_LO``,
                      ``IP`` and ``FLASH_DATA`` words 0 to 4, and expect the
                      values that the record of ``flash_user`` gives
====================  =======================================================

The peak-hold model folds frame F once the host has waited for firing 2 of
frame F + 1 (the rule of the commit model), and a peak-hold step in firings
0 or 1 of that frame is refused as a race. A frame whose rule leaves its
flags open is followed along every outcome that its rule allows: clean with
the expected image, or flagged with the image of each allowed set of silent
ADCs, or with an undefined image when the rule allows ``ADC_SLIP``,
``PASS_CUT``, ``SRAM_RESET`` or ``IMG_RESET``. A readout must come out the
same along every outcome, and one that holds an undefined image is refused,
so every expected readout is exact. The one exception is a fold cut by
``SRAM_RESET_FOLD``. It is counted, and each pixel keeps its earlier maximum
or takes its maximum with the frame (interface section 7), so the model
keeps two held images, one as if the fold had reached no pixel and one as if
it had reached them all, and a readout word may equal either. The case must
time the step (``WAIT_NS``) to fall inside the fold. The model cannot check
this, so the case checks it with ``PEAK_DRAIN`` and the abandoned count. A
snapshot request in one of the last
two firings of a frame is refused too, because the frame it takes would
depend on the host's timing.

The host commands ``W``, ``R``, ``FAULT``, ``DROP_RESPONSE`` and those that
section 6.2 adds are passed to ``host.txt`` unchanged, and
none of them moves the commit model in time, so a ``W`` names only a D
register. The exception is ``WAIT_STOPPED n``, after which the commit model
takes the run as ended with frame n − 1 and every stage as using its last
generation. A ``COMMIT`` step then names a frame of the case, as
``WAIT_FIRING`` does, and is written to ``host.txt`` with that frame's
number within the next run, because the device numbers the frames of every
run from 0.

A frame is checked exactly unless a rule covers it. A rule gives a range of
frames, a kind, the flags that must be set (``required``), the flags that
may be set besides (``allowed``) and whether packets of the frame may be
lost (``lossy``). The kinds are listed below.

=============  ==============================================================
Kind           Frame passes when
=============  ==============================================================
``exact``      the flags and the image equal the expected ones
``image``      the flags obey the rule and the image is the expected one
``flags``      the flags obey the rule, and the image is not compared
``silent``     the flags obey the rule, and the image is that of the model
               with the ADCs named by flag bits 8 to 11 recording zeros,
               unless ``ADC_SLIP``, ``PASS_CUT``, ``SRAM_RESET`` or
               ``IMG_RESET`` is set, which leave the amplitudes undefined
``recover``    as ``silent``, or exact with no flag set, and once a frame of
               the run of ``recover`` frames is clean, every later one is
``snapshot``   no image or gate packet arrives. The generator gives this
               rule, with the flag ``SNAPSHOT``, to the snapshot frame and
               to a frame named by ``SNAP_HEADERS``. A case may give it to
               such a frame itself, with the flags that every block must
               and may carry besides ``SNAPSHOT``
``lost``       no image or gate packet arrives, and none is counted as
               lost, as for a frame that loses every record on the full
               record queue (specification section 3.3)
=============  ==============================================================

A frame that arrives with no flag set must always match the expected image.
A lossy frame may lose any of its image and gate packets, and the packets
that arrive are still checked.

3 Test Case Files
=================

The files of case NAME are generated into ``tests/cases/NAME`` by the
command below and are committed. They must never be edited by hand.
``tests/model/test_cases.py`` regenerates every case and fails when a
committed file differs.

::

   python3 model/gen_case.py tests/cases/NAME.json tests/cases/NAME

The cases listed in ``TB_GENERATED_CASES`` of the Makefile, ``snap_full``
and ``full_length``, hold 19 and 25 MB of files. Only their definitions are
committed, and the make target that runs them generates their files into
``build/cases/NAME`` first. For these two the model test generates the case
twice and fails unless every file of both generations is the same.

3.1 meta.txt
------------

Each line holds a key and a decimal value, as listed below. Settings that
change within a case come from ``host.txt``, and the values here are those of
frame 0. COLUMNS and ROWS never change within a case.

================  ============================================================
Key               Value
================  ============================================================
``frames``        frames in the case
``firings``       firings per frame, 32
``channels``      receive channels, 32
``columns``       COLUMNS
``rows``          ROWS
``record_len``    RECORD_LEN
``start_delay``   START_DELAY
``window_start``  first analog time t in ``adc.hex``, in samples after the
                  trigger
``window_len``    samples per firing and channel in ``adc.hex``
``adc_latency``   converter latency L in samples
``seed``          noise seed
``data_frames``   frames of data in ``adc.hex`` when fewer than ``frames``,
                  frame f using data frame f mod ``data_frames``
``timeout_us``    simulated time limit in µs, unless ``TIMEOUT_US`` is set
``wall_s``        wall-clock limit in seconds, unless ``TB_WALL_S`` is set
``device_mac``    device MAC address after start-up, for a case with a
                  user sector record
``device_ip``     device IPv4 address after start-up, likewise
``adc_absent``    mask of the ADCs whose clocks are off from power-up
``snapshot_*``    for a case with a snapshot, its ``frame``, ``generation``,
                  ``flags`` (those that every block must carry),
                  ``record_len`` and number of ``blocks``
================  ============================================================

3.2 adc.hex
-----------

The file holds the converter input, one sample per line as three hex digits
of 12-bit two's complement. The first line is a ``//`` comment naming the
case file. Samples are ordered by frame, firing, channel and then t, with t
running from ``window_start`` for ``window_len`` samples after the latest
trigger. The testbench ADC
gives zero for any t outside the window and before the first trigger. Every
record of a case lies between its own trigger and the next one.

========================  ==================================================
Item                      Value
========================  ==================================================
Index of sample           ((f·32 + firing)·32 + channel)·window_len +
                          t − window_start, with f the data frame
Converter output at S+n   input sample at t = n − adc_latency after the
                          trigger at S
========================  ==================================================

3.3 host.txt
------------

The file is the host script, one command per line, executed in order.
Addresses and data are hexadecimal and every other number is decimal.

=========================  ===================================================
Command                    Action
=========================  ===================================================
``W addr data``            write register ``addr`` (4 digits) with ``data``
                           (8 digits, signed settings in two's complement)
``C frame``                write ``COMMIT`` with target ``frame``, then read
                           ``COMMIT_STATUS`` until the code is no longer
                           ``PENDING``, and expect ``OK``
``CX frame code``          as ``C``, but expect the refusal ``code``
``WAIT_ADC_READY``         read ``STATUS`` until exactly the ADCs whose clocks
                           run are ready
``WAIT_FRAME n``           read ``FRAME`` until it is at least ``n``
``WAIT_FIRING frame k``    wait for ``pulse_trig[k]`` of that frame
``RUN``                    set ``CONTROL.RUN``
``END frames``             collect that many frames, then finish
=========================  ===================================================

The destination registers address the testbench host as MAC
02:00:00:00:00:02, IP 10.0.0.2 and UDP port 0x5748.

3.4 Expected outputs
--------------------

The expected outputs are listed below. Each holds one value per line, frame
by frame, in hexadecimal.

==========================  ====================================================
File                        Content
==========================  ====================================================
``expected_image.hex``      corrected amplitude A, 4 digits, per pixel in the
                            order n = c·ROWS + r
``expected_flags.txt``      frame flags, 4 digits
``expected_gates.hex``      per column and gate 0 to 3, the peak amplitude in
                            the upper 4 digits and its row in the lower 4
``frame_rules.txt``         for a case with rules, per frame the kind, the
                            required and allowed flags in 4 digits each and 1
                            for a lossy frame, else 0
``expected_silent.hex``     for every ``silent`` or ``recover`` frame and every
                            set of silent ADCs its allowed flags name, the
                            frame, the ADC mask, the amplitudes and the gates
``expected_peak.hex``       per peak-hold readout of the script, the number of
                            packets, the 16-bit words per packet and then every
                            UDP payload word of every packet, 4 digits
``expected_peak_cut.hex``   for a case with ``SRAM_RESET_FOLD``, the same
                            readouts with the values of the pixels that the cut
                            fold reached, either of which a word may take
``expected_partial.hex``    for a case with ``partial_sums``, the 22-bit
                            partial sum of each firing, 6 digits of two's
                            complement, by frame, firing and pixel
                            n = c·ROWS + r
``expected_snapshot.hex``   the conditioned samples of the snapshot, 4 digits of
                            two's complement, by firing, channel and sample, so
                            that block b starts at record b div B, sample
                            512·(b mod B)
``flash_user.hex``          input, not output: the first page of the user
                            sector, one byte per line, written into the flash
                            model before the device reads it
``rates.txt``               input, not output: per rate figure its name, the
                            specification value, the low and the high bound
                            (``-`` where there is none) and its source after
                            a ``#``
==========================  ====================================================

4 Cases
=======

The cases of the imaging chain, the ADC faults, the resets, the snapshot,
the peak hold and the flash port are listed below. All use 32 channels, two
lanes of eight columns, a 16 × 20 grid and fractional spacings (DX 115,300 and DZ
38,467 in µm/256). ``ci_points``, ``ci_commit`` and ``latency_t0`` fire every
400 ref cycles. The directed cases fire every 200 ref cycles with 112-sample
records from START_DELAY 80, so a frame lasts 160 µs, and they repeat one
frame of ADC data (``data_frames`` 1), so every frame of a generation has
the same expected image.

==========================  ======  ======  ====================================
Case                        Frames  Record  Content
==========================  ======  ======  ====================================
``ci_points``               2       256     three holes and a back wall below
                                            the grid, every round trip inside
                                            the record, one channel at GAIN
                                            0xFFFF and OFFSET −37 so that
                                            conditioning saturates, ADC
                                            clipping
``ci_commit``               3       192     four holes and a back wall, with
                                            positions before the record start
                                            in frames 0 and 1. Z0, START_DELAY,
                                            GAIN and CURVE change from frame 2,
                                            which brings the back wall into the
                                            grid and positions past the record
                                            end. Commits are refused with
                                            ``BUSY`` in frame 0 and with
                                            ``LATE`` and ``BUSY`` in frame 1
``latency_t0``              2       224     three holes and a back wall with a
                                            converter latency of 23 samples and
                                            T0 = 368
``adc_slip``                6       112     a DCO word dropped on ADC 2 and an
                                            ECLK edge lost on ADC 1, both in
                                            frame 1
``slip_last_firing``        5       112     a DCO word dropped on ADC 3 five
                                            samples after the last record word
                                            of frame 1
``adc_clock_loss``          6       112     the clock of ADC 0 stopped for
                                            40 µs in firing 6 of frame 1
``eth_retry``               4       112     the response to an eth reset lost
                                            and the request retried
``throttled_link``          8       112     a 64-word register read and an ARP
                                            request, each sent so that its
                                            answer is ready as the frame ahead
                                            of it ends, for 600 µs from frame 1
``ref_stop``                12      112     ``ref_clk`` stopped for 3 µs in
                                            firing 10 of frame 1
``domain_resets``           19      112     host resets of adc2, sram, eth and
                                            img and a cut of ``eth_rxc`` in
                                            turn, two frames or more apart,
                                            the adc2 reset 2.9 µs after a
                                            trigger, inside the records
``adc_resets``              10      112     host resets of adc0, adc1 and adc3
                                            alone in frames 1, 4 and 7, each
                                            2.9 µs after the trigger of firing
                                            5, inside the records
``peak_sram_reset``         7       112     a scan from frame 0, then a host
                                            reset of sram 6.9 µs after the
                                            first trigger of frame 3, while
                                            the compared fold of frame 2 writes
                                            back, readouts after it and after
                                            frame 5. Three frames of ADC data
                                            in turn, so that the folds differ
``peak_clock_loss``         5       112     a peak-hold readout at power-up,
                                            the clock of ADC 0 stopped for
                                            120 µs from firing 6 of frame 1, a
                                            scan over frames 0 and 1 read out,
                                            then a scan of frame 2 alone with
                                            ``PEAK_FOLD_FLAGGED`` set
``snap_imaging``            5       112     a snapshot of frame 1 with three
                                            channels at other GAIN and OFFSET,
                                            three single blocks and the first
                                            125 of the send-all sweep read
                                            during frames 2 to 4, then a
                                            release
``snap_full``               11      2,048   the snapshot of frame 1 at the
                                            default firing period, all 4,096
                                            blocks read during frames 2 to 10
``full_length``             3       2,048   the full 128 × 160 grid at the
                                            default firing period, five holes
                                            and a back wall inside the grid, a
                                            curve rising over depth, four
                                            gates, a peak-hold scan over every
                                            frame and its readout in frame 3
``flash_reload``            0       none    ``REBOOT`` with the port idle, then
                                            during a user sector erase, with
                                            flash requests refused meanwhile
``flash_golden``            0       none    erase, program and read outside
                                            the primary image and the user
                                            sector, and an unknown command,
                                            then a user sector read
``flash_record``            0       none    a valid address record of
                                            02:57:46:44:12:34 and 10.0.5.23
``flash_partial``           0       none    the same record with its last two
                                            CRC bytes not programmed
``flash_crc``               0       none    the same record with one IP bit
                                            inverted
==========================  ======  ======  ====================================

The snapshot and peak-hold cases use the settings of ``adc_clock_loss``, and
``snap_full`` changes only the firing period (6,250), ``RECORD_LEN`` (2,048)
and ``ENV_SHIFT`` (5, so that the longer records do not saturate the image).

``full_length`` keeps the reset geometry, the full grid at 0.2 mm by
0.1 mm from x0 = −12.7 mm and z0 = 2 mm, and sets START_DELAY to 16 so
that the record starts at the trigger. Each frame has its own noise (seed
41031), so the peak hold takes its maximum over three different images.
``FRAMES`` is 0, so firing goes on past frame 2, and the readout is
requested in firing 2 of frame 3, once the fold of frame 2 has begun. The
largest amplitude is 36,363 at ``ENV_SHIFT`` 5.

The cases below test run control, the register fields, the order of
accumulation, a busy link, readouts against imaging and the commit
registers. The first five
that fire, ``peak_read_next_pass`` and ``sram_reset_next_run`` use a 16 × 8
grid fired every 80 ref cycles with 48-sample records from START_DELAY 24.
In the first seven cases the clocks of ADCs 1 to 3 are off from power-up
(``adc_absent``), except in ``status_leds``, so their frames are checked
with those ADCs silent. ``peak_fold_read`` and the two snapshot cases use the
16 × 20 grid of the cases above.

==========================  ======  ======  ====================================
Case                        Frames  Record  Content
==========================  ======  ======  ====================================
``run_frames_direct``       1       48      ``FRAMES`` 1 written after the
                                            commit, one frame, then firing
                                            stops and ``STATUS`` bit 0 clears
                                            once the frame has been sent
``run_clear_mid_frame``     3       48      RUN cleared in firing 2 of frame 1,
                                            which completes and is sent, then
                                            a second run of one frame that
                                            holds nothing of the first
``run_interlock``           2       48      ``interlock_n`` low for 390 ref
                                            cycles from firing 3 of frame 0,
                                            firings 4 to 7 recorded without
                                            a trigger and imaged, and the run
                                            completed
``run_status_sending``      1       48      ``STATUS`` bit 0 set until the last
                                            packet has left, and RUN set
                                            meanwhile refused with status 2
``register_fields``         3       48      ``RESET``, ``STATUS`` and the
                                            settings at power-up with every
                                            ADC clock off, then ADC 0 started
                                            and every setting written with
                                            stray bits, read back and
                                            committed to frame 2
``adc_spi``                 0       none    ``ADC_SPI`` writes to ADC 0 and
                                            ADC 3, each one write frame at the
                                            pins, with the busy bit
``status_leds``             0       none    ``status_led`` bit 2 while ADC 0
                                            trains and bit 1 while ``eth_rxc``
                                            is stopped for 100 µs
``pass_cut_sums``           3       16      a 32 × 18 grid fired every 120 ref
                                            cycles from START_DELAY 2, with
                                            L = 2 and T0 = −1,500. The passes
                                            take longer than the firing
                                            period and fall behind until one
                                            is cut
``peak_read_next_pass``     6       48      a scan with ``PEAK_FOLD_FLAGGED``
                                            and readouts 2.2 µs after the last
                                            trigger of frames 1, 2 and 3
``busy_link_drops``         9       112     a 64 × 8 grid fired every 260 ref
                                            cycles, with the link kept busy
                                            for 1.1 ms from firing 4 of
                                            frame 1
``busy_link_peak_read``     9       112     the same, with a scan and a
                                            readout asked for just before the
                                            link is made busy
``sram_reset_next_run``     9       48      three runs of three frames, an
                                            sram reset 4.7 µs after the first
                                            run's last trigger and one between
                                            the second and third runs
``peak_fold_read``          3       112     ADCs 1 to 3 stopped from frame 0,
                                            so that every frame is flagged and
                                            folded under ``PEAK_FOLD_FLAGGED``.
                                            A readout 12.0 µs after the last
                                            trigger of frame 1, inside its
                                            fold, then a scan start in frame 2
                                            and a readout 10.5 µs after its
                                            last trigger. Three frames of ADC
                                            data in turn
``snap_short_blocks``       3       16      a snapshot of frame 0 from
                                            START_DELAY 160, a send-all sweep
                                            from firing 29 of frame 1 and a
                                            release 40 µs later. Frame 1's
                                            first image packet is timed
                                            against frame 2's
``snap_img_reset``          2       128     a snapshot of frame 0, fired every
                                            320 ref cycles, a host reset of
                                            img after its firing 10, and the
                                            blocks of three records of
                                            firings 0, 3 and 7 read after it
``run_lost_last_frame``     5       48      ``FRAMES`` 4, a scan and a readout
                                            asked for 20 µs after frame 0 has
                                            arrived, then the link kept busy
                                            for 600 µs with echo requests of
                                            120 bytes, so that frame 3 keeps
                                            its first records and loses the
                                            rest to the full record queue.
                                            RUN is then set again and cleared
                                            in firing 5 of the new run's
                                            first frame (frame 4)
``run_clear_lost_records``  4       48      the power-up readout of the full
                                            grid asked for in firing 5 of
                                            frame 0, which holds the envelope
                                            for 0.72 ms, and RUN cleared in
                                            firing 5 of frame 2, which keeps
                                            its first records and loses the
                                            rest. A second run is cleared in
                                            firing 5 of its first frame
                                            (frame 3)
``run_lost_whole_frame``    6       48      as ``run_lost_last_frame`` with
                                            ``FRAMES`` 5 and the link kept
                                            busy for 900 µs, so that the
                                            queue holds frame 3's first
                                            records through the whole of
                                            frame 4, which loses every record.
                                            A second run is cleared in firing
                                            5 of its first frame (frame 5)
``snap_lost_whole_frame``   18      16      ``FRAMES`` 16 and the power-up
                                            readout asked for just before RUN,
                                            so that frame 2 keeps four records
                                            and frames 3 to 9 lose every
                                            record. A snapshot asked for in
                                            firing 0 of frame 4 takes frame 5,
                                            and blocks 0, 517 and 1,023 are
                                            read after the run with their
                                            samples not compared. After the
                                            release, a snapshot asked for
                                            between runs takes frame 16, the
                                            first of a second run cleared in
                                            firing 5 of frame 17, and blocks
                                            0, 101 and 999 are compared
``snap_img_reset_queued``   8       16      the same readout and a snapshot
                                            asked for in firing 2 of frame 1.
                                            Frame 2, the snapshot frame, keeps
                                            its first four records waiting
                                            behind frame 0 and loses the rest,
                                            and a host reset of img in firing
                                            2 of frame 3, 6.9 µs after frame
                                            2's last trigger, comes before any
                                            copy. Blocks 0, 517 and 1,023 are
                                            read with their samples not
                                            compared
``commit_refused_status``   2       48      a run of one frame, commits
                                            refused with ``RANGE``
                                            (``ELEM_X[31]`` at 400 mm),
                                            ``ROW_STEP`` (``DZ`` of 2 mm) and
                                            ``GRID_SIZE`` (``COLUMNS`` 24),
                                            then a commit with Z0 moved to
                                            2,150 µm and a second run of one
                                            frame
``commit_read``             0       none    ``COMMIT`` read at power-up, after
                                            a commit to frame 0xED97, after a
                                            write refused while that commit is
                                            pending and after a commit refused
                                            with ``BUSY``
==========================  ======  ======  ====================================

``run_lost_last_frame``, ``run_clear_lost_records`` and
``run_lost_whole_frame`` use the 64 × 8 grid of ``busy_link_drops``, fired
every 260 ref cycles, with the 48-sample records from START_DELAY 24, and
``commit_refused_status`` and the last two snapshot cases use the 16 × 8
grid of the run-control cases, the snapshot cases with 16-sample records
from START_DELAY 40. In all seven the clocks of ADCs 1 to 3 are off from
power-up, so the compared snapshot blocks are those of channels 0 to 7.

5 Sign-off Checks
=================

A release runs the checks below on the whole design (``wfd_top``) from a
clean checkout, and CI runs the crossing check (``make cdc``) as well. Each check writes its report under ``build/signoff`` and
exits with a non-zero status when it fails. A check that cannot run because
a tool, a file or a report section is missing, or because a line of its
input cannot be parsed, fails in the same way.

The checks, their inputs and their pass criteria are listed below.

============================  ================================  ================================
Check                         Reads                             Passes when
============================  ================================  ================================
``scripts/cdc_report.py``     the RTL of ``rtl/files.f``,       every clock source has a domain,
                              elaborated and flattened by       every crossing is of a kind in
                              yosys, and the domain and waiver  section 5.1 or waived, and
                              files in ``constraints``          every waiver matches a crossing
``scripts/cdc_delays.py``     the synth_ecp5 netlist given to   every bounded crossing has a
                              nextpnr and its ``--report``      routed path within its bound of
                              with                              section 5.2
                              ``--detailed-timing-report``
``scripts/xcheck.sh``         the RTL of ``rtl/files.f`` in     no output of ``wfd_top`` and no
                              ``tb/xcheck/xcheck_tb.sv``,       pad driver is X or Z in the
                              compiled by Icarus 13             30 µs after the resets end
``scripts/coverage.sh N``     Verilator line coverage of the    at least N percent of the
                              CI cases                          instrumented lines under
                                                                ``rtl`` are hit (90 at a
                                                                release)
``scripts/netlist_smoke.sh``  the carry-trimmed netlist of      the first frame of
                              ``flow/synth.sh`` with the cell   ``ci_points`` passes the
                              models of ``tb/ecp5_netlist``     testbench
``scripts/pnr_report.py``     the nextpnr log, ``--report``     every clock meets its target and
                              with                              nextpnr's post-route analysis
                              ``--detailed-timing-report``,     reports no hold violation, on
                              exit code and run time of each    the committed seed and on one
                              seed                              other
============================  ================================  ================================

nextpnr's final timing analysis after routing checks setup and hold on
every path with the clock skew of the routed clock nets, and prints every
hold violation that it finds (the ten worst in full). A log without that
analysis fails the report. The report also lists, for every clock, the ten
endpoint groups with the least setup slack, where a group is one register
or memory across every instance of a generate loop, so that a structure
copied for 32 channels is seen once.

``scripts/coverage.sh 90`` over the fifteen CI cases that passed on commit
22ab6a3 and the two reset cases of ``make tb-release`` gave 95.1% of 5,392
lines (``mdio_master.sv`` lowest at 48.7%). ``scripts/netlist_smoke.sh`` on
the carry-trimmed netlist of commit 5e0b5d5 (RTL of 0cd4656) passes all 16
checks of the first frame of ``ci_points``, with every image value and gate
result exact. Before the ``TRELLIS_IO`` model took the ``BB`` delays, 313 of
320 image values and 47 of 64 gate results were wrong on the netlist of
ee502d8, because the SRAM data pins of the netlist had no I/O cell delay
(``runs/netlist-smoke.md``).

5.1 Clock Crossings
-------------------

The crossing check traces the clock of every flop, memory port and I/O
register back through buffers, DCCA, ECLKSYNCB and delay cells to a top
port or to the output of a PLL, CLKDIVF or other clock cell.
``constraints/cdc_domains.txt`` names the domain and period of each source.
A pin is asynchronous (domain ``pin``) unless that file gives it a domain.
Every path from a flop, memory or pin of one domain to a sequential input of
another is a crossing, and it is classified as below.

==================  ==========================================================
Kind                Crossing
==================  ==========================================================
``sync_bit``        captured by the first flop of a ``sync_bit``
``fifo_pointer``    captured by the first flop of a ``sync_bit`` inside a
                    dual-clock FIFO
``fifo_storage``    FIFO storage read in the read domain of its FIFO; a block
                    RAM in a generate block belongs to the module around it
``handshake_data``  ``held_word`` of a ``word_handshake`` captured by its own
                    ``dst_word``, or a register of a listed handshake read in
                    the domain of its listed request synchronizer
``reset_sync``      the asynchronous reset of a ``reset_sync``
``io_register``     a pin captured by an input register cell, which the
                    interface budgets time
``async_reset``     another asynchronous reset input, a failure unless waived
``unsynchronized``  anything else, a failure unless waived
==================  ==========================================================

A dual-clock FIFO is an ``async_fifo``, or any instance that holds a memory
written in one domain together with a multi-bit ``sync_bit`` that carries a
pointer from that domain to the domain that reads the memory. Two more
faults fail the check and cannot be waived. The first is logic that merges
more than one signal of another domain ahead of the first synchronizer flop,
because it can glitch. The second is a first synchronizer flop that drives
anything other than its own second flop.

A listed handshake is a ``handshake`` line of
``constraints/cdc_domains.txt``. It names held registers and the
``sync_bit`` that carries their request into the reading domain. The held
registers must not change from the request until its answer has returned,
and a testbench assertion must show this, because the check cannot. A
listed handshake whose synchronizer does not exist, or that matches no
crossing, fails the check.

A waiver in ``constraints/cdc_waivers.txt`` holds the source register, the
destination register and a written reason, on one line. The register names
are those of the report, with ``*`` and ``?`` as wildcards.

5.2 Routed Delay Bounds
-----------------------

The delay check applies the bounds of section 15 of the specification to
every crossing found in the netlist that nextpnr placed and routed, as listed
below.

==========================  ===================================  ==============
Kind                        Delay                                Bound
==========================  ===================================  ==============
``sync_bit``,               source flop to first synchronizer    destination
``fifo_pointer``            flop                                 period
``handshake_data``          held word to destination register    destination
                                                                 period
``fifo_storage``            FIFO storage to destination          destination
                            register                             period
multi-bit ``sync_bit``      longest bit delay minus shortest     source period
``reset_sync``,             none                                 none
``io_register``
==========================  ===================================  ==============

The delay is the arrival time that nextpnr reports at the destination input.
It is exact where the source drives that input directly. Through logic, the
largest arrival at the input is taken, which bounds the crossing from above.
nextpnr leaves the write-clock-to-output arc of a distributed RAM out of its
timing graph, so for FIFO storage in LUT RAM the read-side arrival is taken
and 0.717 ns is added, the value nextpnr holds for that arc.

5.3 Four-State Run and Netlist Smoke Test
-----------------------------------------

The four-state run compiles the RTL with Icarus 13 (``-g2012``), together
with the primitive models of ``tb/ecp5`` and the CCU2C, DP16KD and
MULT18X18D models of ``tb/ecp5_netlist``. Its testbench
(``tb/xcheck/xcheck_tb.sv``) drives clocks and quiet pins only, because the
models of the top-level testbench need Verilator and because ADC training
alone would take nearly two hours in Icarus. The power-up waits are cut as in
section 6.4, and the ADC clock presence wait to 200 img cycles. The pins
are driven as listed below.

=================================  =========================================
Pin                                Stimulus
=================================  =========================================
``ref_clk``                        40 MHz
``adc_dco``                        240 MHz on every ADC, locked to ``ref_clk``
``adc_fco``                        frame clock 0xFC0, bit 11 on a rising DCO
                                   edge
``adc_data``, ``eth_rx_ctl``,      low
``eth_rxd``
``eth_rxc``                        125 MHz
``interlock_n``, ``eth_intn``,     high
``flash_miso``
``adc_sdio``, ``eth_mdio``         pull-up, as on the board
``sram_a_dq`` to ``sram_c_dq``     weak pull-down in place of the SRAMs
=================================  =========================================

yosys finds every ``reset_sync`` of the design (fifteen: six in
``clock_reset``, two per ADC group and the RGMII receive reset), and a
reset counts as released once it has been seen asserted and then low. The
window opens at the first whole microsecond after the last release and
stays open for 30 µs (``XCHECK_US``). Every reset must release within
100 µs of device time (``XCHECK_LIMIT_US``) and the run must end within
600 s (``XCHECK_WALL_S``). A pin fails when it is unknown at any time in the
window, as listed below.

================================  ==========================================
Output                            Fails when
================================  ==========================================
plain output (31 ports)           any bit is X or Z
pad driven through ``BB`` or a    the enable is X or Z, or the data is X
named tristate enable (111 bits)  while the enable drives the pad
open-drain output whose enable    the pin is X (Z is its released state)
has no name (none at present)
================================  ==========================================

An undriven bus is therefore not a failure. The compile fails on any Icarus
error and on any implicit wire, because Icarus 13 turns a package constant
that a wildcard import brings into a port connection into an undriven
implicit wire.

Icarus 13 rejects or misreads a few constructs that Verilator and slang
accept. The RTL and the models of ``tb/ecp5`` are written around them as
follows.

=========================================  ===================================
Construct                                  Written as
=========================================  ===================================
named assignment pattern                   field by field, or a positional
(``'{valid: ...}``)                        pattern
unpacked array as a parameter              a function with a case
field of an element of an unpacked array   a packed array of structs
of structs
field of an element indexed by a           a local copy of the element,
variable, as a target                      changed and written back whole
select after a variable index into a       a size cast of a shift, a local
multi-dimensional packed array             copy, or a generate loop that makes
                                           the index constant
conditional of enumeration constants, or   a cast to the enumeration type
an element of a packed array of
enumerations, assigned to an enumeration
package constant in a port connection      the package-qualified name
continuous and procedural drivers on one   ``always_comb`` in place of the
unpacked array                             continuous assignments
automatic variable in a static block       an intra-assignment delay under
(primitive models)                         ```ifdef __ICARUS__``, because
                                           Icarus loses the value of a forked
                                           automatic and Verilator ignores
                                           such a delay
=========================================  ===================================

With those rewrites the RTL compiles under Icarus 13 exactly as listed.
The first run on them (commit aebf4eb with the rewrites) failed on two
findings of the RTL, which were then fixed (commit 9a5c430). The IDDRX2F
resets of ADCs 1 to 3 were first asserted only when lane training reached
their ADC, after the 100 µs limit, so the trainer now holds every divider
and IDDRX2F reset while it is itself reset. The SRAM address pins were X
while the banks were idle, because an idle decision took the address of
the unwritten snapshot write queues, so an idle decision now keeps the
stream's address. On commit 9a5c430 ``scripts/xcheck.sh`` passes: all 15
resets have released by 8.46 µs, and the window from 9 to 39 µs sees no
unknown on the 31 outputs and 111 pad drivers. In that window lane training
on ADC 0 has started and its first SPI write is under way, while the SRAM
ports and the Ethernet transmitter are idle. The run sees no host traffic,
register write, firing, imaging, SRAM access, trained ADC or reset after
power-up, so an unknown that arises only there is not caught. An ``if`` on
an unknown condition takes its ``else`` branch in simulation, so an unknown
that only reaches a condition can stay hidden. The netlist run with
``+netlist_x_init`` below does not have that optimism.

``tests/unit/xcheck/run.sh`` runs the check on the device and on the planted
faults below, each a change to a copy of one file. Every fault must fail
with its own finding.

=================  ==========================================  ======================================
Fault              Change                                      Finding
=================  ==========================================  ======================================
``reload_count``   ``reload_count`` of ``flash_port`` keeps    X on the ``reconfig_n`` enable
                   its value at power-up reset
``mdio_drive``     ``mdio_drive`` of ``mdio_master`` keeps     X on the ``eth_mdio`` enable
                   its value at reset and when idle
``spi_select``     ``csn`` of ``adc_spi`` keeps its value at   X on ``adc_csn``
                   reset
``named_pattern``  a named assignment pattern in               Icarus cannot compile the device
                   ``setup_engine``
``time_out``       ``XCHECK_WALL_S`` of 5 s                    time-out
``no_icarus``      ``PATH`` without ``iverilog``               missing tool
=================  ==========================================  ======================================

On commit 9a5c430 all seven runs pass (the device passes and every fault
fails with its own finding), in about 10 minutes on one core of a loaded
machine.

The netlist smoke test cuts the case to its first frame (``FRAMES`` and
``END`` set to 1, case files shortened) and runs it on the netlist that
``flow/synth.sh`` gives nextpnr, after the carry trim, synthesized with the
shortened start-up parameters of ``tb/build.sh``. Cells instantiated by the
RTL keep the models of ``tb/ecp5``. The cells that synthesis adds are
modelled in ``tb/ecp5_netlist`` from their documented behaviour, and a model
that meets a mode it does not cover (a registered multiplier) stops the run.
The ``CCU2C`` model covers carry injection as the yosys ECP5 cell library
defines it. The sums and carry outs that the trim disconnects are left open
in the simulated copy, because Verilator refuses an output tied to x. Synthesis turns every ``BB`` of the RTL, which are the SRAM data
pins, into a BIDIR ``TRELLIS_IO``, so that model applies the 3.0 ns output
and 1.25 ns input delays of the ``BB`` model (section 6.1) and the netlist
meets the SRAM with the timing that the RTL simulation assumes. The LUT model gives X only where the table entries that an unknown
input selects between differ, and ``+netlist_x_init`` starts every flop at X
instead of its set or reset value, so the netlist can also be run four-state.

5.4 Tests of the Checks
-----------------------

The tests in ``tests/signoff`` run the checks on the small designs in
``tests/cases/cdc`` and ``tests/cases/netlist``, as listed below. They run
with ``python3 -m pytest tests/signoff`` in about a minute.

==============================  ===================================================
Test                            Content
==============================  ===================================================
``test_cdc_report.py``          a two-flop level and strobe crossing, a FIFO, a
                                block-RAM FIFO, a handshake and a listed
                                handshake pass, the block-RAM FIFO without its
                                pointer synchronizer fails, the same
                                held registers unlisted or listed with a missing
                                synchronizer fail, a raw crossing and a gate ahead of
                                a synchronizer are reported, waivers are applied
                                and a stale or bare waiver fails, a clock without
                                a domain and an unmodelled cell fail, and the
                                synthesized netlists give the same kinds
``test_cdc_delays.py``          the routed case meets its bounds, and tight
                                periods, a missing path, a report without net
                                timings and a truncated report fail
``test_netlist_models.py``      every cell model matches the RTL it was
                                synthesized from, and a model with an inverted
                                multiplexer select is caught; a BIDIR
                                ``TRELLIS_IO`` matches ``BB`` at the pad and
                                input every 100 ps, and a zero-delay one is
                                caught; ``CCU2C`` is proved equal to the yosys
                                library cell for every injection setting and
                                gives the sums that the carry trim expects on
                                the chains it rewrites in
                                ``tests/cases/netlist/carry_starts.sv``, and a
                                model with the injection sense inverted fails
                                both
``test_pnr_report.py``          the routed case of ``tests/cases/hold`` meets
                                setup and hold, its variant with the launch clock
                                delayed through four LUTs fails on hold, and a
                                log without the post-route analysis or a run
                                without its timing report fails
``test_unit_sizes.py``          per-unit totals follow the hierarchy, and a
                                report without statistics or with a missing
                                submodule fails
``test_congestion_summary.py``  router2 heat-map nets fold into units, and an
                                unparsed line or a folder without maps fails
==============================  ===================================================

6 Top-Level Tests
=================

The top-level testbench (``tb/tb_top.sv``) drives the pins of ``wfd_top``
in Verilator and checks every image and gate value that leaves the
Ethernet port against the expected files of a case. It holds a 40 MHz
``ref_clk``, four ADC models, three SRAM models with the board delays of
the SRAM budget, an RGMII PHY, a configuration flash and a host. The flash
is blank unless the case writes an address record into its user sector.
``interlock_n`` and ``eth_intn`` are held high, and ``reconfig_n`` has a
pull-up, so a low pulse that no ``REBOOT`` of the script asked for fails the
run.

6.1 Models
----------

The models and the figures they assume are listed below. The ADC, SRAM and
RGMII figures are those of the interface timing budgets in section 18 of
the specification, and the primitives in ``tb/ecp5`` carry the port and
parameter names of the Lattice library.

====================  ==========================================================
Model                 Behaviour
====================  ==========================================================
``adc_model``         Eight DDR lanes and FCO at 480 Mb/s with the DCO edge
                      centred, bit 11 first on a rising DCO edge, locked to
                      ``ref_clk``. Data edge jitter ±175 ps, drift of data
                      against DCO ±150 ps with a 3 ms period and of the whole
                      output ±500 ps with a 1 ms period. Three-wire SPI of
                      24-bit frames, SCLK period at least 100 ns,
                      checkerboard, ramp and SYNC with 1 ns setup and hold.
                      Converted data lag L samples, the ramp none
``zbt_sram``          2M × 36 pipelined no-turnaround SRAM with sparse storage.
                      Command on the rising clock, write data taken two edges
                      later, read data valid 3.2 ns after the next edge and held
                      1.0 ns after the one after, driven 1.0 ns and released
                      3.0 ns after an edge, random between hold and valid.
                      Setup 1.4 ns and hold 0.4 ns on every input. Byte writes
                      with the command, linear bursts on ADV
``rgmii_phy``         Receive clock at 125 MHz + 100 ppm, 2 ns after the data,
                      in-band status between frames. Transmit data must be
                      stable 1.0 ns around each TXC edge, and every frame needs
                      seven preamble bytes, SFD, a good FCS, 64 to 1,522 bytes
                      and a gap of 12 bytes
``host``              UDP over IPv4 as MAC 02:00:00:00:00:02, IP 10.0.0.2, port
                      0x5748, to the device at 02:57:46:44:00:01 and
                      192.168.10.2 without ARP. One request outstanding, five
                      retries of the same datagram after 100 µs each
``spi_flash``         128 Mbit SPI NOR flash with 256-byte pages and 64 KiB
                      sectors, upper half protected by its block-protect bits.
                      Read, write enable, sector erase, page program and read
                      status. Chip select high for at least 50 ns, first
                      clock 5 ns after it falls, clock period at least 20 ns.
                      Program 20 µs and erase 100 µs, shortened. It takes
                      the clock from ``USRMCLK`` by path, so a build on
                      another device list sees a blank flash
SRAM board            Output cell 3.0 ns on clock, address and control, trace
                      1.0 ns each way, and the ``BB`` model with 3.0 ns out and
                      1.25 ns in on the data pins
``IDDRX2F``           Q0 holds the oldest of four bits. A data change within
                      320 ps of an ECLK edge captures a random bit
``DELAYF``            128 taps of 25 ps, ``DIRECTION`` 0 adds delay, one tap per
                      rising edge of ``MOVE``, ``LOADN`` low restores
                      ``DEL_VALUE``, ``CFLAG`` at the end in the direction set
``EHXPLLL``           Output periods and phases from the dividers, CPHASE,
                      FPHASE and the measured input period, with the feedback
                      output aligned to ``CLKI``. LOCK after about 68 input
                      periods
====================  ==========================================================

Analog time zero of a firing is the last rising edge of ``ref_clk`` at or
before the rising edge of its ``pulse_trig`` bit. A trigger that a register
launches on a ref edge therefore takes that edge. Frame numbers count the
rising edges of ``pulse_trig[0]`` from zero. The ADC word for the sample
taken t samples after time zero carries the value of ``adc.hex`` at analog
time t − L of the latest trigger, and zero outside its window.

6.2 Host Script
---------------

The host reads the ID register first, at sequence 0 of a new session,
at the device addresses of ``meta.txt`` or else the build defaults, and
repeats the read for up to 12 ms until the device answers. It then points
the data stream at itself and runs ``host.txt`` in the format of section
3.3. A write
answered with status 2 is sent again with a new sequence number. ``RUN``
reads ``CONTROL`` and writes it back with bit 0 set. ``END`` returns once
every frame has been received, or once the triggers and the data packets
have both been quiet for 2 ms, and then reads ``TX_DROPPED``, which must
equal the number of packets lost from lossy frames. A frame is complete
when its last packet has arrived, so a lost packet fails the frame without
stopping the run.

The further commands of the directed tests are listed below.

================================  ===============================================
Command                           Action
================================  ===============================================
``R addr data [mask]``            read a register and compare it, in hexadecimal
``FAULT kind adc frame ...``      ``FAULT kind adc frame firing offset
                                  [length]`` arms an ADC fault offset samples
                                  after the trigger of that firing:
                                  ``drop_word`` (no DCO edges for one word),
                                  ``drop_eclk`` (one DCO period missing, which
                                  flips the CLKDIVF phase) or ``stop_clock``
                                  (DCO, FCO and data stopped for length samples)
``DROP_RESPONSE n``               discard the next n register responses, so that
                                  the host retries
``WAIT_US n``                     wait n µs
``WAIT_NS n``                     wait n ns
``RESETS domain n``               expect n resets of the domain (``ref``,
                                  ``img``, ``sram``, ``eth``, ``rgmii_rx``,
                                  ``adc0`` to ``adc3``) since the last
                                  ``RESETS`` of that domain, or only mark the
                                  count when n is ``*``
``TRIGGER_PERIOD n``              from now on, expect every trigger n ref cycles
                                  after the one before, checked at ``END``. The
                                  first trigger after a ``WAIT_STOPPED`` has seen
                                  bit 0 clear starts a new run and is not
                                  measured
``FLOOD n [mixed|paced|busy]``    read 64 registers, then for n µs send that
                                  request again as soon as the line is free, or
                                  with ``mixed`` that request, an echo request of
                                  1,400 data bytes and an ARP request in turn.
                                  With ``paced``, send that request and an ARP
                                  request at set times after the end of each
                                  register response (section 6.7), and then
                                  expect ``TX_DROPPED`` not to be zero. With
                                  ``busy [bytes]``, keep that request, an ARP
                                  request and an echo request of 32 data bytes
                                  (or the number given) in flight, each sent
                                  again as soon as its reply has arrived.
                                  Every answer goes out ahead of image packets
``CUT_RX n``                      hold ``eth_rxc`` low for n µs from 300 ns
                                  after the start of the next frame to the device
``STOP_RXC n``                    hold ``eth_rxc`` low for n µs from now
``STOP_REF n``                    hold ``ref_clk`` low for n µs from its next
                                  falling edge, and wait until it runs again
``ADC_CLOCK n v``                 stop (v = 0) or start (v = 1) the clocks of
                                  ADC n
``LOSS_WITHIN adc n``             expect the device's loss report of the ADC
                                  (``adc_lost``) within n µs of its clock stop
``RELEASES``                      expect every port probe to have been ready in
                                  the first cycle after each of its resets
``RELEASES adcN [*]``             expect the probes of ADC n's group to have seen
                                  a release since the last mark, each ready in
                                  its first cycle, or only mark them with ``*``
``RESET_IN_RECORD adcN``          expect the last reset of adcN to have begun
                                  inside the records of its firing, START_DELAY
                                  to START_DELAY + RECORD_LEN samples after the
                                  trigger
``PEAK_DRAIN``                    expect, since the last ``PEAK_DRAIN``, a host
                                  reset of sram that found at least one peak-hold
                                  read-modify-write in flight in a bank, and no
                                  such write lost before the bank's reset
``PEAK_READ``                     write ``PEAK_CONTROL`` bit 1 and compare every
                                  type 3 packet with the next readout of
                                  ``expected_peak.hex``, word for word, then
                                  check the readout time (section 6.3)
``PEAK_READ fold F``              as ``PEAK_READ``, then expect the first image
                                  packet of frame F ahead of the first type 3
                                  packet
``PEAK_SEND``                     write ``PEAK_CONTROL`` bit 1 and collect the
                                  readout behind the later commands, until every
                                  packet has arrived or none has for 2 ms. It is
                                  compared as for ``PEAK_READ``, with no pace
                                  bound, because a busy link may hold its packets
``PEAK_SEND cut``                 as ``PEAK_SEND`` for a readout that a reset
                                  may end early. The packets that arrive are
                                  compared, and the readout is taken as ended
                                  once none has arrived for 200 µs
``PEAK_WAIT``                     wait until the readout of ``PEAK_SEND`` has
                                  been collected or has failed
``READOUT_AHEAD F R``             wait up to 2 ms for the first image packets of
                                  frames F and R. Then expect at least one
                                  readout packet between F's last trigger and
                                  its first image packet, and that image packet
                                  no later after the trigger than R's, plus the
                                  line time of the longest readout packet
                                  received
``SNAP_HELD [n]``                 read ``SNAP_CONTROL`` until the state is held
                                  (within 40 ms, or n µs), and expect the block
                                  count of ``meta.txt`` in bits 31:16
``SNAP_BLOCK b [s]``              request block b (``SNAP_CONTROL`` bit 3), or
                                  with s write the request once and expect
                                  status s
``SNAP_HEADERS F G L``            restart the block counts, and hold the blocks
                                  that follow to a snapshot of frame F with
                                  generation G and ``RECORD_LEN`` L and the
                                  flags of F's rule, without comparing their
                                  samples
``SNAP_COMPARE``                  restart the block counts, and hold the blocks
                                  that follow to the snapshot of ``meta.txt``
                                  again
``SNAP_COLLECT n [q]``            wait until n different blocks, or ``all``,
                                  have arrived, each within 2 ms (or q µs) of
                                  the one before, then check the readout pace
                                  when a send-all has been requested (section
                                  6.3)
``SNAP_RELEASE``                  release the snapshot, then expect at most two
                                  more blocks in 100 µs, none in the 200 µs after,
                                  and the state idle
``WX addr data status``           write once, without a repeat on busy, and
                                  expect the status
``FLASH_WAIT``                    read ``FLASH_STATUS`` until bit 0 clears
``FLASH_FRAMES n``                expect n flash command frames (falls of
                                  ``flash_csn``) since the last ``FLASH_FRAMES``,
                                  or only mark the count when n is ``*``
``REBOOT``                        write the reload value to ``REBOOT`` and expect
                                  status 0
``RELOAD_WITHIN n``               expect one ``reconfig_n`` pulse since the last
                                  ``REBOOT``, falling after the last byte of its
                                  response has reached the PHY and within n µs
                                  of it, with the flash idle (chip select high,
                                  no write in progress), for 1 µs ± one eth
                                  cycle
``RUN_AGAIN``                     set ``CONTROL.RUN`` as ``RUN`` does, once the
                                  script has cleared it, and hold the frames of
                                  the new run, numbered from 0 again, to the
                                  case frames from the next frame fired on
``NEXT_RUN n``                    hold the frames of the next run to the case
                                  frames from n on
``WAIT_SENT n``                   wait until the first n frames of the case and
                                  their gate packets have arrived, or until 2 ms
                                  pass without a packet, and expect them
``WAIT_STOPPED n limit``          read ``STATUS`` until bit 0 clears (within
                                  limit µs). Every image and gate packet of
                                  frames 0 to n − 1 must have arrived before
                                  that response. A lossy frame need not arrive
                                  whole, but none of its packets may follow
                                  the response
``WAIT_READ addr data mask n``    read a register until its value under the mask
                                  is the one given, and expect it within n µs
``TRIGGERS n``                    expect n triggers on any ``pulse_trig`` bit
                                  since the last ``TRIGGERS``, or only mark the
                                  count when n is ``*``
``INTERLOCK n period``            hold ``interlock_n`` low for n ref cycles from
                                  now, while a trigger is high. Expect that
                                  trigger low within three ref cycles, none
                                  rising while the pin is low, and the next one
                                  a whole number of periods after the held one,
                                  with its firing number advanced by as many
``ADC_SPI adc addr data``         write ``ADC_SPI`` and expect status 0, one
                                  24-bit write frame on that ADC's ``adc_csn``
                                  and none on the others, and bit 0 read as 1
                                  during the frame and 0 after it
``LED mask value``                expect ``status_led`` under the mask to equal
                                  the value
``END frames after_eth_reset``    as ``END``, but ``TX_DROPPED``, which an eth
                                  reset clears, need not exceed the lost packets
================================  ===============================================

The testbench counts the resets of each domain from its first release on
and records the time at which an ADC model stops its clock. Every
``async_fifo``, ``ram_fifo`` and ``sram_fifo_control`` write side and every
``word_handshake`` source carries a probe, which notes whether the port can
take a transfer (``wr_ready`` high, ``src_busy`` low) in the first cycle
after its reset ends. Each run prints the number of releases seen and of
ports not ready, and ``RELEASES`` makes them a check. Because a port cannot
be reached from the pins in a chosen cycle, this is how the access in the
first cycle after a reset is tested. The probes of an ADC group (the word
FIFO, written with the group's first word after the release, and the command
and result handshakes of the trainer) are also counted for that ADC alone,
for ``RELEASES adcN``. The start of each adcN reset is noted against the
latest trigger for ``RESET_IN_RECORD``.

Each SRAM bank carries a drain probe, which counts the peak-hold
read-modify-writes whose read the bank has decided and whose write it has
not. When the bank takes the hold of a host reset of sram, the count is
added to the writes in flight, and whatever is still counted when the bank
is reset is added to the writes lost. Each run prints both totals, and
``PEAK_DRAIN`` makes them a check.

The spacing checks of ``tb/sram_spacing_check.sv`` are bound into the
peak-hold and snapshot engines and the frame reader. A check stops the run
with a failure when a bank is granted reads in two consecutive sram cycles,
because each engine loads its last-read flag from a count that settles a
cycle after it steps. It does the same when the frame reader gets a start
in the cycle after a start, which the word handshake in front of it cannot
deliver and the reader's own error flag does not see. Each run prints the
number of grants and starts checked. On the copies of section 6.9 the
peak-hold check stopped ``peak_clock_loss`` and the snapshot check stopped
``snap_imaging``.

The damage check of ``tb/damage_flag_check.sv`` notes the first column of
each frame that the envelope takes as zeroed sums. It stops the run with a
failure when an image packet of that frame that holds the column or a later
one, or any gate packet of the frame, is loaded for sending without
``SRAM_RESET``. Each run with such a frame prints the packets checked and
the least time by which the mark reached the transmitter ahead of their
headers. Frame numbers start again at 0 with each run, so the check forgets
the mark of a frame number when the envelope reads a frame of that number
again.

The generation check of ``tb/generation_match_check.sv`` covers the
registered compare in ``wfd_top`` that lets a frame start load the grid
size of the packet headers. The compare is made a cycle ahead from the
values that ``env_generation`` and ``applied_generation`` take, so it is a
retimed copy of the compare of the two words. From the cycle after the
first power-up reset cycle on, the check stops the run with a failure in
any img cycle where the register differs from that compare, and each run
prints the cycles and frame starts checked and the starts that took the
applied grid. A copy of the RTL whose register compares the present
``env_generation`` instead of the value it takes stopped ``ci_commit`` at
934.3 µs, in the first cycle in which both words held generation 1.

The reset watches, the probes and the spacing, damage and generation
checks name signals inside ``wfd_top``, so a build with another device list
(``RTL_FILES``) leaves them out.

The accumulation check of ``tb/accumulation_check.sv`` runs for a case with
``expected_partial.hex``. Each SRAM model reports every word that it stores
with the word that it replaces. From the first trigger on, every store into
an accumulation region must be the partial sum of firing 0, or the replaced
word plus the partial sum of a later firing of the frame (specification
section 2.6). Passes never overlap, so a store into the other region starts
the next frame, and frame f must use region f mod 2. A pass ends where one
of its pixels is stored again. It also ends at a store into the first group
of a lane that fits none of its firings while that group is not yet whole
in the pass. A pass takes the lowest firing that all its stores fit. At the
end of each frame, the pixels that each pass reached must be, in each lane,
whole groups of two columns followed by at most one partly reached group
(specification sections 3.3 and 4.3). The check reads only the SRAM models,
so it runs on every build.

6.3 Results
-----------

The run ends with the line ``N passed, N failed`` and exits with a
non-zero status when any check failed or none passed. The checks are
counted as listed below.

=============================  ==================================================
Check                          Passes when
=============================  ==================================================
Device ID                      the first read returns 0x57464431
Each ``C``, ``CX`` and ``R``   the commit code or the value is the one expected
``WAIT_ADC_READY``             exactly the ADCs whose clocks run became ready
Each frame                     every amplitude and the flags obey the frame's
                               rule (exact by default), the headers are well
                               formed and in order, and the generation is
                               constant within the frame and never falls. The
                               flags are the union over the frame's packets,
                               and a later packet may differ from an earlier
                               one only by an added ``SRAM_RESET``
Each frame's gates             every amplitude and row equals those of the
                               image the frame was held to
``TX_DROPPED``                 the packets lost from lossy frames at ``END``
Register protocol              no request went unanswered after its retries
Each ADC                       no SPI, SYNC or fault error
Each SRAM bank                 no setup, hold, undriven or unknown input
RGMII                          no framing, FCS, gap or timing error, except one
                               cut frame per eth reset
Reload                         ``reconfig_n`` fell once per ``REBOOT`` of the
                               script and at no other time
Flash                          no chip select, clock or command fault, and no
                               command while a write is in progress
Each ``RESETS``, ``RELEASES``  the reset count or the port probes are as
and ``LOSS_WITHIN``            expected, and the loss was reported in time
``TRIGGER_PERIOD``             every trigger interval within a run since the
                               command was the one given
Each ``PEAK_READ``             every packet of the readout arrived, equal to
                               the model's, and no type 3 packet arrived
                               without a readout
Each ``PEAK_READ fold``        as ``PEAK_READ``, and the first image packet of
                               frame F ahead of the first type 3 packet
Each ``PEAK_SEND``             every packet of the readout arrived, equal to the
                               model's, with no pace bound
Each ``PEAK_READ`` pace        the readout time within its bound, below
Each ``SNAP_COLLECT`` pace     after a send-all request, the blocks within
                               their bound, below
Each ``RESET_IN_RECORD`` and   the reset inside the records, the writes in
``PEAK_DRAIN``                 flight and none lost, as given in section 6.2
Each ``SNAP_HELD``,            the state and count, every block against the
``SNAP_COLLECT`` and           model's records and header fields, no block more
``SNAP_RELEASE``               often than requested, the sweep in block order,
                               and the release as given in section 6.2
Each ``READOUT_AHEAD``         a readout packet between frame F's last trigger
                               and its first image packet, and that packet no
                               later after the trigger than frame R's, plus the
                               line time of the longest readout packet
Each ``TRIGGERS``,             the trigger count, the register value, the frames
``WAIT_READ``, ``WAIT_SENT``,  received, the packets sent before ``STATUS`` bit 0
``WAIT_STOPPED``,              cleared, the trigger and its schedule, the SPI
``INTERLOCK``, ``ADC_SPI``     frame and busy bit or the LEDs as given in
and ``LED``                    section 6.2
Accumulation writes            for a case with ``expected_partial.hex``, every
                               store fits a firing, lies in its frame's region
                               and leaves each pass a leading part of each
                               lane's groups, and every frame of the case was
                               written (section 6.2)
Each ``WX``, ``FLASH_WAIT``,   the status, the port idle, the frame count or
``FLASH_FRAMES``,              the pulse as given in section 6.2
``REBOOT`` and
``RELOAD_WITHIN``
=============================  ==================================================

A missing case file, an unknown script command, a missing packet and the
end of the simulated time set by ``+timeout_us`` are failures.

The readout bounds come from the link rate, and each is one parameter of
``tb/models/host.sv``. A link frame carries 66 bytes besides its UDP payload
(preamble and SFD 8, MAC header 14, IPv4 20, UDP 8, FCS 4 and gap 12). The
bounds are listed below.

=================  ===========================  ===================================
Readout            Figure                       Bound in the testbench
=================  ===========================  ===================================
Peak hold          0.72 ms for the full grid    ``PEAK_READOUT_BOUND_US`` 720 for
                   (interface section 7)        32 packets, 22.5 µs for each packet
                                                of a readout, from the arrival of
                                                the request's response to that of
                                                the last packet
Snapshot           49.2 ms for 4 MiB in 1,024-  ``SNAP_READOUT_BOUND_US`` 49,200
                   byte blocks (specification   for 4,096 blocks of 1,114 line
                   section 17)                  bytes, 12.01 µs a block, shared out
                                                by line bytes: 3.39 µs for a block
                                                of 112 samples (314 line bytes),
                                                from the arrival of the send-all
                                                request's response to that of the
                                                last block
=================  ===========================  ===================================

The peak-hold bound is kept per packet, not per byte, because a readout of
a small grid still waits for its launch and first reads, which the four
packets of a 16 × 20 grid (250 line bytes each) would not cover. A snapshot
sweep of 125 blocks or more covers its first block's gather, so the per-byte
share is kept there. The power-up readout is always that of the full grid.

6.4 Running
-----------

``tb/build.sh`` builds the testbench with the RTL of ``rtl/files.f`` into
``build/tb/top``, and ``tb/run_case.sh tests/cases/ci_points`` builds and
runs one case. The build cuts the register holdoff and the PHY reset of
``wfd_top`` to 1,000 eth cycles each, the ADC eye-scan dwell to 64 img
cycles per tap and the ADC clock presence wait to 20 µs, because 1 s, 10 ms
and 1 ms of device time cannot be simulated in CI. ``TB_DUT_PARAMS``
replaces those parameter overrides. ``TB_THREADS`` sets the simulation
threads (4 by default, 1 in ``make tb-ci`` and 2 in ``make tb-release``) and
``TB_BUILD_JOBS`` the compile jobs. The simulated time limit is
``TIMEOUT_US``, else the case's ``timeout_us``, else 20 ms, and the
wall-clock limit is ``TB_WALL_S``, else the case's ``wall_s``, else
5,400 s. ``make tb-ci`` sets 8 ms and ``make tb-release`` 80 ms. ``make tb-full``
generates ``full_length`` into ``build/cases``, builds the testbench with two
threads into ``build/tb/full`` and runs the case alone, with the 25 ms and
4 hour limits of the case and its log in ``build/tb_full_length.log``.
``+adc_latency=N`` overrides the
converter latency of a case and ``+dump=PREFIX`` writes every received
image to ``PREFIX_frameN.hex``. ``tests/unit/tb/run.sh`` builds the model tests
and the testbench on a behavioural stand-in for ``wfd_top``, and runs the
tests of section 6.6.

6.5 Test List
-------------

The top-level tests are listed below with the case that runs them. ``make
tb-ci`` builds the testbench once with one thread and runs the CI cases side
by side, each with its own log in ``build``, and fails when any case fails
or cannot run. ``make tb-release`` runs the longer cases in the same way,
and ``make tb-full`` runs ``full_length`` alone. A release runs both. The
status is that of the runs named in sections 6.8 and 6.11.

A case that fails on the RTL is listed in ``TB_KNOWN_MISSES`` of the
Makefile, and both targets then report it as a known miss and fail when it
passes. An entry ``NAME:PATTERN`` lists only the checks whose ``FAIL`` lines
match the extended regular expression PATTERN. Such a case counts as a known
miss only when its run ends with its summary line and every ``FAIL`` line
matches, so its other checks still gate the stage. A copy of the targets'
loop run on made-up logs reported a listed case as failed when it also had
another failing check, when its run had no summary and when it passed, and
as a known miss when only the listed check failed.

===========================  ==========================  ================================  ==============================
Test                         Case                        Checks                            Status
===========================  ==========================  ================================  ==============================
Image and gates              ``ci_points``               two frames, 256-sample records,   passes, CI
                                                         time zero with T0 = 16·L for
                                                         L = 16
Commit mid-frame (R5)        ``ci_commit``               settings that change from frame   passes, CI
                                                         2, every frame against its own
                                                         generation
Second commit refused        ``ci_commit``               ``BUSY`` while the first is       passes, CI
                                                         pending and ``LATE`` after frame
                                                         F started
Commit across an img reset   ``tests/unit/eth``          ``ABANDONED`` in the stream and   unit level, top level not
                             (``tb_commit``)             the conversion with no word or    built
                                                         apply after the reset, a lost
                                                         target asked again, shadow
                                                         values kept
Time zero with another       ``latency_t0``              image and gates with L = 23 and   passes, CI
ADC latency (R13)                                        T0 = 368
DCO word dropped and ECLK    ``adc_slip``                ``ADC_SLIP`` and bits 9 and 10    passes, CI
edge lost mid-frame (R2)                                 on frame 1, each ADC reset once
                                                         by its retrain and no other ADC
                                                         reset, zeros until it rejoins at
                                                         a frame boundary, then every
                                                         channel on the same sample
Word slip in the last        ``slip_last_firing``        a slip five samples after the     passes, CI
firing (R16)                                             last word flags frame 1, whose
                                                         image is exact, and frame 2 only
                                                         with ``ADC_RESET``
Clock loss (R2, probe swap)  ``adc_clock_loss``          loss reported within 1 µs,        passes, CI
                                                         ``ADC_LOST``, zeros from that
                                                         ADC, no other ADC reset,
                                                         ``ADC_LOSSES`` 1, retrain after
                                                         the presence wait and rejoin at
                                                         a frame boundary, then exact
Retry of an eth reset (R10)  ``eth_retry``               response dropped, the retry       passes, CI
                                                         answered from the stored
                                                         response, eth reset exactly
                                                         once, addresses kept
Retry of an address write    ``tests/unit/eth``          a write of ``IP`` answered from   passes, unit level
                             (``tb_eth``)                the old address, its retry
                                                         silent there and answered at the
                                                         new one with the stored bytes
                                                         and no execution, ARP answered
                                                         for the new address only, and a
                                                         lost write retried at both
                                                         addresses executed once with one
                                                         answer per retry
Packets without a            ``tests/unit/eth``          image, gate, peak-hold and        passes, unit level
destination                  (``tb_eth``)                snapshot packets discarded while
                                                         ``DEST_IP`` is zero and counted
                                                         in neither ``TX_PACKETS`` nor
                                                         ``TX_DROPPED``, then sent and
                                                         counted once it is set
Throttled host link (R8)     ``throttled_link``          600 µs of answers that leave the  passes, CI
                                                         link no gap (section 6.7), image
                                                         packets dropped, lost packets
                                                         equal ``TX_DROPPED``, every
                                                         trigger on its period
Reset of each domain alone   ``domain_resets``           adc2, sram, eth, rgmii_rx and     passes, release (9 minutes)
in mid-traffic                                           img in turn, with the results of
                                                         specification section 16, the
                                                         frame cut by the rgmii_rx reset
                                                         in ``RX_ERRORS``, and the reset
                                                         counts of every domain
Reset of adc0, adc1 and      ``adc_resets``,             each reset alone and inside the   passes, release (6 minutes)
adc3 alone in mid-traffic    ``domain_resets``           records of a firing, its frame
                             (adc2)                      flagged ``ADC_RESET`` and bit
                                                         8+n, the other ADCs imaging,
                                                         that ADC silent until it
                                                         rejoins at a frame boundary,
                                                         then exact, one reset of it and
                                                         none of any other domain
                                                         (specification section 16)
Access in the first cycle    ``domain_resets``,          every FIFO write side and         passes, release: 72 of 72
after each reset             ``adc_resets``              handshake source ready in the     releases ready (section 6.8),
                                                         first cycle after its reset, and  and 3 of 3 for each ADC reset
                                                         for each ADC reset the word FIFO
                                                         and both trainer handshakes of
                                                         its group
Reference stopped            ``ref_stop``                every other domain reset, the     passes, release
                                                         ref domain not, every ADC lost,
                                                         stored response and addresses
                                                         kept, recovery without a host
                                                         reset
Peak-hold write in flight    ``peak_sram_reset``         host reset of sram with peak-     passes, CI (failed before the
at a sram reset                                          hold read-modify-writes of a      damage mark, section 6.8).
                                                         compared fold in flight, none     Also at unit level (6.9)
                                                         lost, the fold abandoned and
                                                         counted, every pixel at its
                                                         earlier maximum or its maximum
                                                         with the cut frame, flags of
                                                         the readout zero, frames 2 and
                                                         3 flagged ``SRAM_RESET``, every
                                                         packet that holds a zeroed sum
                                                         flagged, later folds exact
Peak hold over a clock loss  ``peak_clock_loss``         a readout at power-up (128 × 160  passes, CI
(R11)                                                    zeros, ``SRAM_RESET``), a scan
                                                         whose flagged frame is not
                                                         folded, then a flagged frame
                                                         folded and counted with
                                                         ``PEAK_FOLD_FLAGGED``, type 3
                                                         packets and ``PEAK_COUNTS``
                                                         equal to the model's
Peak-hold readout            ``peak_clock_loss``         type 3 packets equal the          passes, CI
                                                         model's, word for word
Peak-hold readout time       ``peak_clock_loss``,        the readout time bound of         passes, CI: the power-up
(interface section 7)        ``peak_sram_reset``         section 6.3, 0.72 ms for the      readout takes 715.4 µs
                                                         power-up readout of the full
                                                         grid
Snapshot at full record      ``snap_full``               all 4 MiB against the records     passes, release (97 minutes)
length (R7)                                              while imaging continues, copy
                                                         time per firing
Rates at full length         ``full_length``             three full-grid frames and the    release, failed the pass bounds
                                                         held image against the model,     then given, within those of the
                                                         frame, pass, SRAM and link rates  corrected section 17, not rerun
                                                         within their bounds               (6.11)
Snapshot readout during      ``snap_imaging``            blocks against the records, no    passes, CI
imaging (R4, R7)                                         image frame lost or flagged,
                                                         every trigger on its period,
                                                         release
Snapshot readout pace        ``snap_imaging``,           the pace bound of section 6.3,    passes, CI: 2.97 µs a block of
(specification section 17)   ``snap_full``               12.01 µs for a block of 1,024     112 samples against 3.39 µs;
                                                         bytes                             release: ``snap_full`` took
                                                                                           11.94 µs a block on eb49ac3
Snapshot copy up to the      ``snap_start_delay``        no copy cut that ends before the  passes, CI (failed before the
next record's first word                                 first word of the record two      buffer select moved to the
                                                         firings later                     first word, section 6.8)
Reload pulse (R17)           ``flash_reload``            a ``REBOOT`` write answered and   passes, CI
                                                         ``reconfig_n`` low for 1 µs
                                                         after its response has left,
                                                         and after a running erase, with
                                                         flash requests refused meanwhile
Partly programmed user       ``flash_record``,           a valid record sets the device    passes, CI
sector (R18)                 ``flash_partial``,          addresses, a record cut before
                             ``flash_crc``               its CRC or with one bit inverted
                                                         gives the build defaults, and
                                                         ``FLASH_DATA`` holds the record
                                                         as read
Golden region refused (R3)   ``flash_golden``            erase, program and read above     passes, CI
                                                         the user sector and in the
                                                         unused region refused with code
                                                         2, an unknown command with code
                                                         3, and no frame sent to the
                                                         flash
FRAMES written directly      ``run_frames_direct``       ``FRAMES`` 1 written after the    passes, CI
                                                         commit ends the run after one
                                                         frame and 32 triggers, and
                                                         ``STATUS`` bit 0 clears only
                                                         once that frame has been sent
RUN cleared mid-frame        ``run_clear_mid_frame``     the frame completes its 32        passes, CI
                                                         firings and is sent, ``STATUS``
                                                         bit 0 clears after it, and the
                                                         next run holds nothing of it
                                                         (interface section 6)
RUN set while the last run   ``run_status_sending``      ``STATUS`` bit 0 set until the    passes, CI
is sending                                               last packet has left, and RUN
                                                         set meanwhile refused with
                                                         status 2
Interlock during a run       ``run_interlock``           the trigger that is high falls    passes, CI
                                                         within three ref cycles, none
                                                         rises while ``interlock_n`` is
                                                         low, the next keeps its
                                                         schedule, the held firings are
                                                         imaged from zero records, and
                                                         the run completes
Register fields and reset    ``register_fields``         ``RESET`` and ``STATUS`` with     passes, CI
values                                                   every ADC clock off, every
                                                         setting at its reset value,
                                                         every setting written with
                                                         stray bits read back as its
                                                         fields and committed to frame 2
ADC SPI from the host        ``adc_spi``                 one 24-bit write frame on the     passes, CI
                                                         chip select of the ADC named,
                                                         none on the others, and the
                                                         busy bit set during the frame
                                                         and clear after it
Status LEDs                  ``status_leds``             bit 2 high while ADC 0 trains     passes, CI
                                                         and low once every ADC is
                                                         ready, bit 1 low while
                                                         ``eth_rxc`` is stopped and
                                                         high again after
Accumulation order with      ``pass_cut_sums``           every store adds one firing's     passes, CI
cut passes                                               partial sum, and every pass
                                                         reaches a leading part of the
                                                         groups of each lane
                                                         (specification sections 2.6,
                                                         3.3 and 4.3)
Readout beside the next      ``peak_read_next_pass``     three readouts equal to the       passes, CI
frame's passes                                           model's, every frame exact and
                                                         ``PASS_CUT_COUNT`` 0
Busy link                    ``busy_link_drops``         image and gate packets that       passes, CI
                                                         cannot leave in time dropped,
                                                         the lost packets equal to
                                                         ``TX_DROPPED``, every frame that
                                                         arrives exact,
                                                         ``PASS_CUT_COUNT`` 0 and every
                                                         trigger on its period (interface
                                                         section 6)
Readout held by a busy       ``busy_link_peak_read``     the readout collected behind      fails ``TX_DROPPED`` alone, a
link                                                     the busy link equal to the        known miss of CI (section 6.8)
                                                         model's, frames flagged with
                                                         ``PASS_CUT`` at most, the lost
                                                         packets equal to ``TX_DROPPED``
sram resets between runs     ``sram_reset_next_run``     a reset during the readout of     passes, CI
                                                         a run's last frame flags that
                                                         frame ``SRAM_RESET``, a reset
                                                         with no run flags nothing, and
                                                         the later runs are exact,
                                                         although their frame numbers
                                                         start again
Readout during a fold        ``peak_fold_read``          readouts asked for inside the     passes, CI
                                                         folds of frames 1 and 2, the
                                                         second after a scan start,
                                                         equal to the model's, each
                                                         behind the first image packet
                                                         of its frame
Snapshot sweep across a      ``snap_short_blocks``       blocks against the records, at    passes, CI
frame close                                              most two after the release, and
                                                         frame 1's first image packet
                                                         behind readout packets by the
                                                         line time of one at most,
                                                         against frame 2
img reset during a           ``snap_img_reset``          the snapshot held with its        passes, CI
snapshot                                                 block count, its blocks with
                                                         ``SNAPSHOT`` and ``SRAM_RESET``
                                                         and the records copied before
                                                         the reset, frame 1 imaged after
                                                         it (interface section 8)
Last frame of a run cut by   ``run_lost_last_frame``     frame 3 sent with ``PASS_CUT``    passes, CI
the full record queue                                    and never ``IMG_RESET``,
                                                         ``STATUS`` bit 0 clear once it,
                                                         frames 0 and 2 and the readout
                                                         have been sent, RUN set again
                                                         with status 0, the new run's
                                                         frame completed and sent before
                                                         bit 0 clears, the readout equal
                                                         to the model's and the lost
                                                         packets of frame 1 equal to
                                                         ``TX_DROPPED`` (interface
                                                         sections 5, 6 and 8)
RUN cleared in a frame cut   ``run_clear_lost_records``  the same for frame 2, in which    passes, CI
by the full record queue                                 RUN was cleared, behind the
                                                         power-up readout
Last frame of a run lost     ``run_lost_whole_frame``    frame 4 neither imaged nor sent   fails ``TX_DROPPED`` alone, a
whole                                                    and its records counted in        known miss of CI (section 6.8)
                                                         ``PASS_CUT_COUNT``, frame 3 sent
                                                         with ``PASS_CUT``, ``STATUS``
                                                         bit 0 clear once the readout and
                                                         the frames kept have been sent,
                                                         RUN set again with status 0 and
                                                         the new run as in
                                                         ``run_lost_last_frame``
                                                         (interface sections 5, 6 and 8)
Snapshot frame lost whole    ``snap_lost_whole_frame``   the snapshot held at the end of   passes, CI
                                                         its frame with 1,024 blocks,
                                                         blocks with its frame number,
                                                         ``SNAPSHOT`` and ``PASS_CUT``,
                                                         the release and the next request
                                                         answered with status 0, frames 3
                                                         to 9 sending nothing, and the
                                                         next run's first frame taken and
                                                         its blocks compared (interface
                                                         sections 7 and 8)
img reset while the          ``snap_img_reset_queued``   the snapshot held at once with    passes, CI
snapshot frame's records                                 1,024 blocks, its blocks with
wait                                                     ``SNAPSHOT``, ``IMG_RESET`` and
                                                         ``SRAM_RESET``, the release
                                                         answered with status 0, and the
                                                         readout and the frames waiting
                                                         for the envelope ended by the
                                                         reset (interface sections 7 and
                                                         8, specification section 16)
Refused commits              ``commit_refused_status``   ``COMMIT_STATUS`` with each       passes, CI
                                                         refusal code and generation 1
                                                         still in use, ``STATUS`` bit 13
                                                         kept set, and the next valid
                                                         commit imaging the next run with
                                                         its own settings
``COMMIT`` read back         ``commit_read``             the target frame of the last      passes, CI
                                                         write answered with status 0,
                                                         not that of a write refused with
                                                         status 2
===========================  ==========================  ================================  ==============================

The ADC unit testbench (``tests/unit/adc``) also covers R2 at unit level. It
drops one DCO word, one DCO
cycle and one DCO edge, and stops a DCO for 30 µs in the middle of a frame
with the sequencer running. It checks the flags of the ADC, that the ADC is
retrained alone once its clock has been present for the shortened wait, that
it rejoins at the firing event of a frame's last firing, and the label of
every word after it.

The host port unit testbench (``tests/unit/eth/run.sh``) lints the port and
runs ``tb_eth``, which drives ``eth_port`` and ``reg_bank`` through RGMII,
and ``tb_commit``. ``tb_eth`` sends register requests, retries, malformed
and foreign datagrams, ARP and echo requests and a stream of image, gate and
readout packets, and checks every frame that the port sends, with resets of
eth, img and the receive clock in mid-traffic. Three frames get a damage
mark: one with the last word of its packet 5 while the link is backed up,
one during the frame ahead of it, and one with the last word of its first
packet on an idle link, where the mark has no lead over the packet. Every
packet from the marked one on and every gate packet of those frames must
carry ``SRAM_RESET``, and a peak-hold packet numbered like a marked frame
and the frames after the marks must not. On the RTL of 8f60393 it ran in
about 1.5 minutes, most of them spent building.
``tests/unit/eth/planted.sh`` runs it on copies of the RTL with each bug
listed in the script, one at a time, and fails unless every one is caught. On commit 093c782 it caught all 40 in
5.0 hours. Two of them belong to the unit-level rows above:
``discard_counted`` counts the packets discarded without a destination as
dropped (7 counted), and ``addresses_never_move`` never applies an address
write, so its retry is answered at the old address. ``receive_cut_not_counted``
is caught by lint alone, because the planted line leaves a signal unused.
Each check of the two rows was also seen to fail on a copy of the testbench
with its expected value inverted, 24 failures in all.


6.6 Model Tests
---------------

Each model is tested on its own, and every check is made to fail once by a
planted fault, as listed below.

===================  =================================  ===========================
Test                 Checks                             Planted fault
===================  =================================  ===========================
``prim_tb``          PLL periods and phases of both     every expected value moved
                     specified PLLs, LOCK and reset,    (``+perturb``), and a
                     CLKDIVF period and ALIGNWD slip,   reversed IDDRX2F bit order
                     bit order through ODDRX2F into     fails the loop check
                     IDDRX2F and ODDRX1F into IDDRX1F,
                     DELAYF taps, limits and LOADN,
                     ECLKSYNCB stop without a glitch
``adc_rx_tb``        SPI write and three-wire read,     trigger sample moved by
                     lane training with DELAYF and      one (``+perturb``)
                     IDDRX2F on every lane, ADC 2
                     failing at tap 0, checkerboard,
                     ramp restart at SYNC, every
                     converted word of six firings,
                     word drop, ECLK drop and clock
                     stop
``sram_tb``          random reads, writes, byte writes  write data a cycle late,
                     and bursts against a reference     read a cycle early, an
                                                        address change in the setup
                                                        window, data never driven
``sram_x_tb``        an undriven write is flagged       none, the check is the
                     under Icarus                       fault
``sram_board_tb``    reads back to back with writes     capture a cycle early
                     through the budgeted I/O cells,
                     four cycles after the address
Stand-in device      pass on ``ci_points`` and on a     wrong amplitude and gate,
                     synthetic case, register retry     lost packet, bad FCS, short
                                                        gap, wrong flags, SYNC on
                                                        the rising edge, time-out,
                                                        bad script, missing case
===================  =================================  ===========================

6.7 Limits
----------

Verilator is two-state and resolves a bus driven from two sides as the OR
of both, so an undriven SRAM write is seen there only as wrong data. The
check of the undriven bus works under Icarus. The SRAM board delays are
right only when the data pins pass through ``BB``, because the testbench
cannot delay the drive of a plain inout port, and without that delay a
write following a read at the minimum spacing drives the bus while the read
is still being taken. The IDDRX2F bit order and the DELAYF step on
``MOVE`` follow the Lattice library descriptions and have not been checked
against the technical notes. Simulation runs at about 100 µs of device time
per second with the models alone, at about 4.5 µs per second with
``wfd_top`` on two threads and at about 10 µs per second on one thread
with the C++ at -O1. Every case spends its first 0.9 ms of device time, about
1.5 minutes on one thread, on ADC training (0.64 ms) and on writing the
settings.

The device answers one request of each kind at a time and drops the
others, so a flood of requests sent as fast as the line allows leaves gaps
in which the image packets are sent. A host that times its requests closes
the gaps. At the end of each register response the ``paced`` flood asks for
the next ARP reply 100 byte times later and for the register response after
next 395 byte times later, so that one of the two is ready whenever the
frame ahead of it ends and the link carries 338 and 84 byte times in turn.
With ``starve_images`` of ``tests/unit/eth``, run alone with each offset,
the link stayed full with the request sent 370, 380, 389 or 420 byte times
after the end of a response and not with 360 or 430. The image packets then
wait past
the drop time of 100 µs and are dropped and counted, except the two that
the packet buffer already holds.

6.8 Runs
--------

The results below come from ``tb/run_case.sh`` on the testbench built by
``TB_THREADS=2 tb/build.sh`` from the worktree on top of commit 7595930,
with its changes to the testbench and cases not yet committed. Two cases
ran at a time on two threads each, on a machine loaded by other runs
(load average about 10 on 15 cores). The wall time is that of the
simulation, and the build takes about 3.5 minutes with two compile jobs.

========================  =======  =======  ============  ========
Case                      Passed   Failed   Device time   Wall
========================  =======  =======  ============  ========
``ci_points``             18       0        1.55 ms       238 s
``ci_commit``             24       0        1.87 ms       279 s
``latency_t0``            18       0        1.55 ms       205 s
``adc_slip``              24       7        1.88 ms       248 s
``slip_last_firing``      22       3        1.72 ms       234 s
``adc_clock_loss``        30       2        1.88 ms       259 s
``eth_retry``             24       0        1.56 ms       204 s
``throttled_link``        32       0        2.20 ms       306 s
``domain_resets``         51       17       4.00 ms       593 s
``ref_stop``              39       5        2.89 ms       395 s
========================  =======  =======  ============  ========

The eight cases of ``make tb-ci`` together take about 2,000 s of simulation
and 4,000 s of processor time at two threads each, so on the 15 cores of the CI
machine the stage should last five to eight minutes beside the other stages,
against the eleven minutes of the two CI cases at four threads before. The
stage as a whole has not been timed.

The checks that fail are misses of the RTL, each against the rule named
below, and they stay in until the RTL is fixed.

===============================  ==================================  ==========================================
Miss                             Rule                                Seen
===============================  ==================================  ==========================================
A retrain or a host reset of an  specification section 16, adcN,     ``adc_slip`` frames 1 to 3 flagged 0x0603,
ADC flags ``ADC_LOST`` and not   and interface section 8, retrain    0x0601 and 0x0201, ``slip_last_firing``
``ADC_RESET``                                                        frame 2 0x0801, ``domain_resets`` frame 1
                                                                     0x0411 after ``RESET`` bit 6
A retrain does not reset the     specification section 16, causes    ``adc_slip``: 0 resets of adc1 and adc2,
adcN domain                      of an adcN reset                    ``slip_last_firing``: 0 of adc3
An ADC rejoins in mid-frame,     specification section 16, adcN,     the flagged frame equals the model with
not at a frame boundary          and interface section 8             the ADC silent up to a firing and present
                                                                     after it: ``slip_last_firing`` frame 2
                                                                     from firing 31, ``adc_clock_loss`` frame
                                                                     2 from 18, ``domain_resets`` frame 2 from
                                                                     3, ``adc_slip`` frame 3 from 6, each with
                                                                     no mismatch
rgmii_rx is not reset while      specification section 16, causes    ``domain_resets``: a 3 µs cut drops the
``eth_rxc`` is absent            of an rgmii_rx reset                frame and counts it in ``RX_ERRORS``, and
                                                                     the retry is answered, but rgmii_rx is
                                                                     not reset
An img reset flags the ADCs      specification section 16, img       ``domain_resets`` frames 10 to 14 flagged
``ADC_LOST`` and not                                                 0x0F21, 0x0F01, 0x0701, 0x0601 and
``ADC_RESET``                                                        0x0401, each image exact with those ADCs
                                                                     silent. After the reset the ADC monitor
                                                                     starts out lost and ``adc_reset`` low,
                                                                     and a record flags every ADC that is not
                                                                     ready as lost
===============================  ==================================  ==========================================

The rules that pass are the others of the list in section 6.5: the slip in
the last firing flags that frame and not the next, every channel is on the
same sample once an ADC has rejoined, a lost clock is reported within
0.90 µs, only the lost ADC is retrained, ``ADC_LOSSES`` counts one loss,
the flagged records hold zeros up to the rejoin, an sram reset flags only
its frame and imaging resumes with the next, an eth reset acts once after
its response and keeps the addresses and the stored response, and a
reference stop resets every domain but ref.

Each new check was seen to fail. ``latency_t0`` run with ``+adc_latency=16``
fails both frames with 320 of 320 amplitudes and 64 of 64 gate results
wrong. A copy of ``adc_clock_loss`` whose ``host.txt`` expects the loss
within 0 µs, one reset of adc1 and a trigger period of 199 ref cycles fails
those three checks (loss 903 ns after the stop, 0 resets, 191 of 191
intervals of 5,000 ns). The frame rules, ``RESETS`` and ``RELEASES`` fail on the
RTL above, and ``TX_DROPPED`` failed in a ``domain_resets`` run whose
``END`` lacked ``after_eth_reset`` (0 read, 5 packets lost).

``domain_resets`` and ``ref_stop`` were run again, as above, on commit
aebf4eb with the settings kept through an img reset (specification section
10), against the same commit unchanged. ``ci_commit`` passes on the change
with 24 of 24 checks.

========================  ================  ================
Case                      aebf4eb           With the change
========================  ================  ================
``domain_resets``         52 passed, 16     60 passed, 8
                          failed            failed
``ref_stop``              37 passed, 7      44 passed, 0
                          failed            failed
========================  ================  ================

Before the change, the commit after the img reset was refused with ``BUSY``
and the later frames were flagged 0x0F22 with a wrong image. With it, the
commit is accepted with code 0, its generation applies from frame 13, and
every frame after the reset matches the model with the ADCs that have not
yet rejoined silent. The eight checks that still fail in ``domain_resets``
are the ``ADC_LOST`` flags after the adc2 and img resets (frames 1, 2 and
10 to 14) and ``RX_ERRORS`` after the receive cut. Every one of the 75
port releases is ready in its first cycle in both runs.

After the fixes that followed, every case was run again on the merged
design. The ADC retrain now passes through its own domain reset and flags
``ADC_RESET``, a retrained ADC rejoins at a frame boundary, the receive
domain is reset while ``eth_rxc`` is absent, every FIFO write side is ready
in the first cycle after its reset, and the settings survive an img reset.
The eight CI cases pass in ``.ci/run`` on a clean clone of commit 5ec88d9,
and ``domain_resets`` on the same commit passes 67 of its 68 checks. The
one that fails is ``RX_ERRORS`` after the receive cut: the receive domain's
reset drops the cut frame before it is counted, against the rgmii_rx row of
specification section 16. ``ref_stop`` on commit bae624d passes 43 of its
44 checks. Its first frame after the stop is flagged 0x0F30
(``ADC_RESET``, ``IMG_RESET``, every ADC) where the case expects
``ADC_LOST``, because the specification's ref row says that every ADC is
lost when the reference stops. Since the retrain fix the ADC monitor,
held in reset with img, reports the ADCs as reset, not lost. The case
passed all 44 checks before that fix.

Three changes then closed the remaining misses. A frame that a receive
reset cuts is counted in ``RX_ERRORS`` in eth, where ``mac_rx``'s frame
level is synchronized and sampled as the receive reset begins, since the
receive domain itself is reset. A loss of lock of PLL A after its first lock
marks every ADC lost once img leaves reset (specification section 16.2). A
write of the device addresses applies once its response has left. The
cases below were run one at a time with ``tb/run_case.sh`` on the testbench
built by ``TB_THREADS=2 tb/build.sh`` from the worktree of these changes on
top of commit 5787a2a, on a machine with a load average of about 8.

========================  =======  =======  ==========================================
Case                      Passed   Failed   Wall
========================  =======  =======  ==========================================
``domain_resets``         68       0        530 s, ``RX_ERRORS`` 1 after the cut
``ref_stop``              44       0        394 s, frame 1 flagged 0x0F31
``throttled_link``        32       0        276 s, 4 packets dropped, ``TX_DROPPED`` 4
``adc_clock_loss``        32       0        235 s
``adc_slip``              31       0        203 s
``slip_last_firing``      25       0        180 s
``eth_retry``             24       0        166 s
========================  =======  =======  ==========================================

The other CI cases (``ci_points``, ``ci_commit``, ``latency_t0``) were not
run on these changes.

The peak-hold, snapshot and flash cases were first run with
``tb/run_case.sh``, one at a time, on the testbench built by
``TB_THREADS=2 tb/build.sh`` from the worktree on top of commit 5787a2a,
before the three-channel snapshot copy and the SRAM port queues were merged.
The results are listed below, and the copy times in this section are those
of the four-channel copy.

========================  =======  =======  ============  ========
Case                      Passed   Failed   Device time   Wall
========================  =======  =======  ============  ========
``peak_clock_loss``       31       0        1.85 ms       238 s
``snap_imaging``          28       0        2.07 ms       283 s
``snap_start_delay``      22       1        1.58 ms       178 s
``flash_reload``          24       0        0.25 ms       24 s
``flash_golden``          32       0        0.22 ms       27 s
``flash_record``          23       0        0.05 ms       5 s
``flash_partial``         23       0        0.05 ms       5 s
``flash_crc``             23       0        0.05 ms       7 s
``snap_full``             40       0        60.4 ms       5,818 s
========================  =======  =======  ============  ========

In ``peak_clock_loss`` the power-up readout sends 32 packets of zeros
flagged ``SRAM_RESET`` in 0.72 ms while the ADCs train (section 6.10), the first scan holds frame 0 alone although frame 1
(flags 0x0113) and frame 2 (0x0111) are flagged, and the second scan, with
``PEAK_FOLD_FLAGGED`` set, holds frame 2 with ADC 0 silent and counts it in
``PEAK_COUNTS`` (0x00010000). In ``snap_imaging`` each record of 112 samples
is copied in 4.55 µs, and the 128 blocks are read in 366 µs while frames 2
and 3 are imaged exactly, with every trigger on its period and no packet
dropped. After the release two blocks that were already queued arrive and
then none. In ``flash_reload`` ``reconfig_n`` falls 42 ns after the last byte
of the response reaches the PHY, and 101 µs after it when an erase of 100 µs
is running, for 1.000 µs each time. ``FLASH_ADDRESS`` and
``FLASH_COMMAND`` writes in between are refused with status 2. Requests that
arrive in the 8.2 µs for which the register protocol halts after a
``REBOOT`` (``HALT_CYCLES``) are dropped and retried, so the case waits
20 µs before its next request.

The eight cases added to ``make tb-ci`` take about 780 s of simulation at
two threads, with no case over five minutes, so they lengthen the stage by
about as much as one of the longer cases when they run side by side. The
stage has not been timed with them.

On commit bccef29, with both merged, ``make tb-ci`` ran all sixteen CI cases
side by side in 9 minutes including the build: fifteen passed, and
``snap_start_delay`` failed its one ``SNAP_COLLECT`` check as listed. In
``snap_imaging`` each copy of a 112-sample record now takes 6.23 µs.

``snap_start_delay`` failed on the RTL then, and the cause was fixed.
``record_buffers`` selected the new record's buffer for writing, and raised
``record_open``, on which ``pass_control`` cuts the pass or copy that reads
that buffer, when it took the firing event, although the record writes
nothing before sample S + START_DELAY (specification section 3.3 places the
reuse at 312.5 µs + START_DELAY). The buffer select and ``record_open`` now
follow the record's first written word, and the select reaches the channels
in the same cycle as that word. A record that writes no word keeps the old
buffer readable. With the three-channel copy the case's first settings
(112-sample records every 200 ref cycles) no longer let the copies keep up
with the firings, so it now copies 64-sample records from START_DELAY 80
every 156 ref cycles. Run with ``tb/run_case.sh`` on commit 22ab6a3's RTL,
every copy is cut 2.97 µs after it began and the case fails one check; with
the fix every copy completes in 3.59 µs and all 23 checks pass.
``TB_KNOWN_MISSES`` in the Makefile was then empty again. A listed case
still runs, its failure is reported, and the stage fails if it passes.

Each new check was seen to fail on a bad copy of its case (in
``build/bad``). A user sector whose CRC byte was changed, and a
``flash_partial`` sector holding a valid record, both leave the host unable
to reach the device at the addresses it expects, and the run times out. In
``flash_golden`` with one erase aimed at the user sector, the status check
and ``FLASH_FRAMES 0`` fail (90 frames). In ``flash_reload`` with a 50 µs
limit and an extra plain ``REBOOT`` write, ``RELOAD_WITHIN`` and the pulse
count fail. A ``peak_clock_loss`` copy cut to its power-up readout, with one
expected word changed, fails that readout with one mismatch, and a
``snap_imaging`` copy with one expected sample of block 1023 changed fails
``SNAP_COLLECT`` with one mismatch. The pulse checks for a busy flash and
for a pulse ahead of the response were not seen to fail at top level, and
the flash unit test covers them.

In ``snap_full`` every record of 2,048 samples is copied in 81.99 µs, none
is cut, and the snapshot is held with 4,096 blocks at 11.24 ms. All 4,096
blocks equal the model's records, and frames 2 to 10 are imaged exactly
while they are read, with every trigger on its period and no packet dropped.
The readout takes 48.9 ms, 11.9 µs per block, which section 6.10 explains
(specification section 17 first gave 39 ms, from the link's payload rate
alone). Rerun on the
RTL of commit bccef29, with the three-channel copy and the SRAM port
queues, every record is copied in 112.71 µs, none is cut, all 40 checks
pass and the readout again takes 48.9 ms (101 minutes of wall time). The run
took 97 minutes on two threads, at about 10 µs of device time per second,
and it was paused for six minutes in the middle while the testbench was
rebuilt.

The ADC reset, peak-hold reset and readout time tests were run with
``tb/run_case.sh`` on the testbench built by ``TB_THREADS=1 tb/build.sh``
from the worktree of these tests on the RTL of commit eb49ac3, three cases
side by side on a machine with a load average of 8 to 13, and ``snap_full``
later on its own. The results are listed below.

========================  =======  =======  ============  ========
Case                      Passed   Failed   Device time   Wall
========================  =======  =======  ============  ========
``adc_resets``            63       0        2.55 ms       345 s
``domain_resets``         71       0        3.99 ms       566 s
``peak_sram_reset``       38       2        2.07 ms       284 s
``peak_clock_loss``       33       1        1.85 ms       225 s
``snap_imaging``          28       1        2.08 ms       253 s
``snap_full``             40       1        60.5 ms       6,622 s
========================  =======  =======  ============  ========

In ``adc_resets`` each host reset of adc0, adc1 and adc3 begins 2,855 ns
after the trigger of firing 5, inside that firing's records (2.0 to 4.8 µs),
and so does the adc2 reset of ``domain_resets``. Each resets its own domain
once and no other domain. Its frame is flagged 0x0110, 0x0210 or 0x0810
(``ADC_RESET`` and bit 8+n), the next frame equals the model's image with
that ADC silent under the same flags, and the frame after it is exact. The
word FIFO and both trainer handshakes of the group are released after each
reset and are ready in their first cycle, and ``ADC_STATUS`` reads
0x01010101 at the end.

In ``peak_sram_reset`` the fold of frame 2 starts 4.1 µs after the first
trigger of frame 3, and the reset, sent 6 µs after that trigger, reaches
sram at 6.9 µs. The banks hold two read-modify-writes of the fold in flight
as they take the hold, and both write back. The fold is abandoned and
counted (``PEAK_COUNTS`` 0x00000001). The readout that follows has zero
flags, as the interface document gives for a host reset, and every word at
one of its two values, 32 of them at the value with frame 2. Frame 3 is
flagged ``SRAM_RESET``, and after the folds of frames 4 and 5 the held image
is exact.

In ``snap_full`` every record is copied in 112.72 µs and every check but
the readout pace passes. ``make tb-ci`` on commit adb3862 passed in 863 s
with the build, on a machine otherwise idle: 14 cases pass, and
``peak_clock_loss``, ``snap_imaging`` and ``peak_sram_reset`` fail as
listed, each with only the checks named below.

The readout time checks failed against the first bounds of 0.4 ms and
39 ms as listed below. With the bounds of the corrected figures (section
6.10) ``peak_clock_loss`` and ``snap_imaging`` pass on the RTL of de472b3,
and with the damage mark ``peak_sram_reset`` passes, so
``TB_KNOWN_MISSES`` is empty. The later readouts of ``peak_clock_loss`` and
``peak_sram_reset``, four packets each, take 12.2 µs against 50 µs.

===========================  ============================  =====================================
Miss                         Rule                          Seen
===========================  ============================  =====================================
Power-up peak-hold readout   interface section 7, first    ``peak_clock_loss``, 32 packets in
too slow                     0.4 ms for the full grid      715.4 µs, during ADC training
Snapshot readout too slow    specification section 17,     ``snap_imaging``, 127 blocks of 112
                             first 39 ms for 4 MiB         samples in 376.8 µs after the
                                                           send-all, 2.97 µs a block, 10.53 µs
                                                           for a 1,024-byte block against 9.52.
                                                           ``snap_full``, 4,097 blocks in
                                                           48,903.5 µs, 11.94 µs a block
===========================  ============================  =====================================

Each new check was seen to fail. ``RESET_IN_RECORD`` failed for all three
ADCs of ``adc_resets`` when each reset was sent at the trigger and began
855 ns after it. ``RELEASES adc2`` after a mark, in a copy of
``adc_resets``, failed with no release of ADC 2's ports. ``PEAK_DRAIN``
failed with no write in flight when the reset of ``peak_sram_reset`` was
sent at the trigger and reached sram 0.9 µs after it, before the fold of
frame 2 began, and ``PEAK_COUNTS`` and the readout's header failed with it.
On a copy of the RTL whose banks reset at the hold of a host reset, as a
loss of the clock does, ``PEAK_DRAIN`` finds both writes in flight lost, and
one word of the readout after it holds neither of its two values. A copy of
``peak_sram_reset`` whose ``expected_peak_cut.hex`` equals
``expected_peak.hex`` fails readout 0 with 32 mismatches, and one with a
header word changed in that file fails as the case is loaded. The model
tests of the cut fold fail with ``PeakHold.abandon`` ignoring the pixels
reached, and with the cut fold left uncounted in the held image without the
frame.

Until commit 8f60393, frame 2 of ``peak_sram_reset`` arrived with flags
0x0000 and zero amplitudes from column 10 on, 120 of 320 values and 24 of
64 gate results wrong, and the case was listed as a miss. The frame was
being read out when the reset reached sram. Its header words, with the
flags known at its start, had entered the image stream, and the
subsystem's ``frame_damaged``, set on the zeroed sums, was not connected.
The envelope now sends the frame number to the image transmitter at the
first zeroed sum, and the transmitter adds ``SRAM_RESET`` to every image
and gate packet of that frame loaded after the mark has arrived
(specification sections 4.6 and 12.7). The packets sent before the reset
keep the earlier flags, so the host model now holds a frame to the union of
its packets' flags and lets a later packet add ``SRAM_RESET`` alone. The
testbench check ``tb/damage_flag_check.sv`` fails the run when a packet
that holds a zeroed sum, or a gate packet of that frame, is loaded without
the flag.

After the change the cases below were run with ``tb/run_case.sh`` on the
testbench built by ``TB_THREADS=1 TB_BUILD_JOBS=3 tb/build.sh`` from the
RTL and testbench of commit 1e8dc84 (6 minutes), one at a time, on a
machine with a load average of 12 to 19 from other runs. The earlier
figures are those of the two tables above.

========================  ========  ========  ============  ========
Case                      Before    After     Device time   Wall
========================  ========  ========  ============  ========
``peak_sram_reset``       38 of 40  40 of 40  2.07 ms       271 s
``peak_clock_loss``       33 of 34  33 of 34  1.85 ms       240 s
``ci_points``             18 of 18  19 of 19  1.59 ms       172 s
``domain_resets``         71 of 71  71 of 71  3.99 ms       613 s
========================  ========  ========  ============  ========

``peak_clock_loss`` fails only its listed readout pace check, as before,
and the three other cases pass every check, the flags of each frame among
them. Neither sram reset of ``domain_resets`` reaches a frame readout, so
none of its frames is read as zeros. The first table counted 18 checks of
``ci_points`` on an older testbench, and this run counts 19.

The log of ``peak_sram_reset`` shows the zeroed sums, the frame's flags and
the check::

    [1413537500] tb: frame 2 read as zeros from column 10
    [1422143500] PASS frame 2: 16 of 16 columns, amplitudes not compared, 0 mismatches, flags 0x0008, generation 1
    tb: 3 packets of 1 frames read as zeros carry SRAM_RESET, mark 2384 ns ahead at least

Image packets 2 and 3 and the gate packet hold zeroed sums, and the mark
reached the transmitter 2.38 µs before the first of their headers was
loaded. The check was seen to fail on a copy of the RTL whose transmitter
takes the mark a number of eth cycles late, set by a plusarg. With the mark
400 cycles (3.2 µs) late, and with the mark never taken, which acts as the
RTL without the added flag, the run stops at 1,415.96 µs on the image
packet of frame 2 from column 8, sent with flags 0x0000.
``tb_envelope`` of ``tests/unit/das`` fails on a copy of the envelope that
marks every zeroed sum instead of the first of its frame, and ``tb_eth``
fails 37 checks, from packet 5 of frame 90 on, on the copy of the
transmitter that never takes the mark.

On the same commit ``make lint`` and ``make xcheck`` passed, ``make cdc``
found 318 crossing groups with no finding, and the unit testbenches of the
touched units passed: the envelope bench of ``tests/unit/das``,
``tests/unit/gates``, ``tests/unit/eth`` and ``tests/unit/peak``. The rest
of ``make tb-ci`` and ``make tb-release``, the planted faults, synthesis,
place and route with the routed crossing delays, and the model tests were
not run for this change. The model has no part in it. With
``peak_sram_reset`` out of ``TB_KNOWN_MISSES``, the case loop of the
Makefile, called for that case alone on the same build, reports it as
passing (295 s).

The fifteen cases of the second table of section 4 were then added to
``make tb-ci``, which now runs 32 cases. All 32 were run on the merged RTL
of commit b2bd645, eleven at a time with one thread each, in 8 minutes 42
seconds of wall time. Every case passes except ``busy_link_peak_read``,
which fails its ``TX_DROPPED`` check at ``END`` and no other. The seventeen
earlier cases passed every check, and the results of the fifteen are listed
below. The device time is that of the last line of the log. On commit
04ad862 (``runs/pnr-sixteenth-run-status.md``) ``make tb-ci`` runs 37
cases: 35 pass, and ``busy_link_peak_read`` and ``run_lost_whole_frame``
fail on their listed checks alone.

========================  =======  =======  ============  ===========
Case                      Passed   Failed   Device time   Wall
========================  =======  =======  ============  ===========
``run_frames_direct``     20       0        0.36 ms       26 s
``run_clear_mid_frame``   25       0        0.49 ms       40 s
``run_interlock``         24       0        0.41 ms       30 s
``run_status_sending``    21       0        0.34 ms       26 s
``register_fields``       133      0        0.80 ms       51 s
``adc_spi``               20       0        0.21 ms       13 s
``status_leds``           20       0        0.65 ms       80 s
``pass_cut_sums``         23       0        1.24 ms       164 s
``peak_read_next_pass``   35       0        1.31 ms       162 s
``busy_link_drops``       29       0        2.82 ms       413 s
``busy_link_peak_read``   27       1        2.83 ms       not printed
``sram_reset_next_run``   38       0        1.56 ms       194 s
``peak_fold_read``        27       0        1.17 ms       124 s
``snap_short_blocks``     25       0        1.31 ms       153 s
``snap_img_reset``        23       0        1.18 ms       146 s
========================  =======  =======  ============  ===========

A failed run stops before Verilator prints its wall time, so the wall time
of ``busy_link_peak_read`` is not known. In ``pass_cut_sums`` every frame is
flagged ``PASS_CUT`` and the accumulation check passes::

    [1243400000] PASS accumulation writes, 3 of 3 frames, 34814 words, 0 adding no firing's partial sum, 184 lane passes cut short, 0 reaching a group after one left out, 0 in the wrong region

In ``busy_link_drops`` frame 1 lost 14 of its 16 image packets, frames 2 to
4 lost all of theirs, and those four frames lost their gate packets, 70
packets in all, which ``TX_DROPPED`` counts. In ``peak_fold_read`` the first
peak-hold packet of each readout arrives 11,992 ns and 11,344 ns after the
first image packet of frames 1 and 2. In ``snap_short_blocks`` no block
follows the release, and the first image packet of frame 1 arrives
13,996 ns after its last trigger, behind 10 readout packets, against
14,180 ns for frame 2 and a bound of 15,156 ns. In ``snap_img_reset`` the
copies of firings 0 to 8 ended before the reset, the snapshot is held with
1,024 blocks, and frame 1 arrives with flags 0x0F10. In
``sram_reset_next_run`` the first reset reaches the readout of frame 2 from
column 3, and the frames of the later runs arrive without a flag.

The miss of ``busy_link_peak_read`` is listed below.

===============================  ==================================  ==========================================
Miss                             Rule                                Seen
===============================  ==================================  ==========================================
Frames left out behind a held    section 6.2, ``TX_DROPPED`` equals  ``busy_link_peak_read``: no packet of
readout are not counted in       the packets lost from lossy frames  frames 1, 2, 4 and 5 arrives, 72 packets,
``TX_DROPPED``                                                       and ``TX_DROPPED`` reads 36
===============================  ==================================  ==========================================

The peak-hold readout asked for before the flood waits for the busy link
and holds the envelope's read of the next frame, so the record queue fills
and later passes are cut. A frame whose records all meet the full queue is
neither imaged nor sent, and its records are counted in ``PASS_CUT_COUNT``
alone, not in ``TX_DROPPED`` (interface section 6). The host counts every
packet of a lossy frame that does not arrive, so the two counts differ. The
readout itself equals the model's, and every frame that arrives obeys its
rule. The log gives::

    [2283362500] PASS host.txt:137 PEAK_SEND: readout 0 behind other traffic, 16 of 16 packets, 0 word mismatches
    [2825362500] FAIL host.txt:140 END: TX_DROPPED reads 36, 72 packets lost

``TB_KNOWN_MISSES`` lists the check as ``busy_link_peak_read:TX_DROPPED.reads``,
so ``make tb-ci`` reports the case as a known miss while every other check
of it still gates the stage.

The three run cases of the record queue and the two commit cases at the end
of the test list of section 6.5 were run with ``tb/run_case.sh`` on the RTL
of commit eec742a, with the testbench built by ``TB_THREADS=1
TB_BUILD_JOBS=4 tb/build.sh``, and in ``.ci/run`` on commit 04ad862
(section 7.4). Every one passes except
``run_lost_whole_frame``, which fails its ``TX_DROPPED`` check alone.

In the run cases the readout asked for in frame 1 waits behind the busy link
and holds the envelope's read of frame 1. The first pass of frame 3 would
reuse the region of frame 1, so the first records of frame 3 wait in the
record queue and its later records meet the full queue. Once the readout has
left, the envelope takes frame 1, pass control takes up frame 3, which drops
the packets of frame 1 as stale (``TX_DROPPED`` 18), and frame 2 is sent.
Pass control closes frame 3 with ``PASS_CUT`` when the records it kept are
done. Those records are cut as well, because their buffers have been written
again, so ``PASS_CUT_COUNT`` reads 32. ``run_clear_lost_records``
reaches the same state for frame 2 through the power-up readout of the full
grid, which holds the envelope for 0.72 ms with no other traffic.

In ``run_lost_whole_frame`` the link is kept busy until after the end of
frame 4, so the queue holds the first records of frame 3 for the whole of
frame 4 and every record of frame 4 meets it. Pass control reports frame 4
lost, which ends the run for ``STATUS`` bit 0, and its 32 records bring
``PASS_CUT_COUNT`` to 64. No packet of frame 4 arrives. The host counts its
16 image and 2 gate packets as lost with those of frame 1, for the reason
given for ``busy_link_peak_read`` above, so the check fails as listed below.

===============================  ==================================  ==========================================
Miss                             Rule                                Seen
===============================  ==================================  ==========================================
A frame lost whole on the full   section 6.2, ``TX_DROPPED`` equals  ``run_lost_whole_frame``: no packet of
record queue is not counted in   the packets lost from lossy frames  frame 4 arrives, 36 packets are lost with
``TX_DROPPED``                                                       those of frame 1, and ``TX_DROPPED``
                                                                     reads 18
===============================  ==================================  ==========================================

The log gives::

    [1820862500] FAIL host.txt:45 END: TX_DROPPED reads 18, 36 packets lost

``TB_KNOWN_MISSES`` lists the check as
``run_lost_whole_frame:TX_DROPPED.reads``, as for ``busy_link_peak_read``.

6.9 Peak-Hold and Snapshot Unit Tests
-------------------------------------

``tests/unit/peak/run.sh`` builds ``sram_subsystem`` with three SRAM models
and the image transmitter, whose packets a stand-in for the link takes at a
random pace, and compares every payload byte with the model. It runs two
seeds of each bench in about eight minutes. The benches are listed below.

===================  ==========================================================
Bench                Checks
===================  ==========================================================
``tb_peak``          A script from ``vectors.py`` folds frames of 16 × 12 and
                     32 × 9 pixels and reads the held image as type 3
                     packets: at power-up (zero, ``SRAM_RESET``), after a
                     first fold, with flagged frames skipped and then folded
                     and counted, with a send and a scan start during a fold,
                     after a first fold cut by a host reset of sram, after a
                     fold cut by a reset of img, after a loss of the sram
                     clock and after the next scan start.
                     ``PEAK_COUNTS`` is compared after every step
``tb_snapshot``      A capture of 16-sample records is sent whole (1,024
                     blocks), and captures of 600 and 1,100-sample records
                     (two and three blocks per record) block by block, each
                     block against the records, with the state and block
                     count of ``SNAP_CONTROL``. A stand-in for the record
                     buffers answers the copy reads. Every copy write is
                     traced from its bank and word back to a firing,
                     channel and pair and compared with the records, and
                     the writes of a capture are counted. Snapshot frames
                     with no record copied follow the script. A frame lost
                     whole (16 and 1,100-sample records), a loss report of
                     another frame, a frame closed with no copy and a reset
                     of img while requested, with and without a snapshot
                     record done, are each checked for state, block count,
                     block headers and bank writes, and a capture follows
``tb_registers``     the access rules of ``PEAK_CONTROL``, ``PEAK_COUNTS``
                     and ``SNAP_CONTROL`` in ``reg_bank``: busy, in reset and
                     read-only answers and the strobes passed on
===================  ==========================================================

On otherwise idle banks the snapshot bench copies a 600-sample record of 32
channels in 3,306 img cycles, 2.90 words per cycle against the 32 words in
11 cycles (2.91) of the design, so a 2,048-sample record takes about 113 µs
(``tests/unit/peak/run.sh``, seeds 1 and 2, on the worktree of commit
5787a2a with the three-channel copy). The copy-write check was seen to fail
on copies of the RTL with the group 10 bank mask removed and with the words
turned the wrong way for q mod 3 = 1.

The checks of snapshot frames with no record copied print a PASS or FAIL
line each. Each was seen to fail on a copy of ``sram_snapshot`` with one of
the following faults:

* no hold on the loss report, or the loss held without ``PASS_CUT``,
  with the block count of the previous snapshot or with the flags of the
  last record tag only
* the loss held whatever its frame number
* no hold on a snapshot frame closed while requested
* no hold at a reset of img after a snapshot record, a hold at every reset
  while requested, or the hold without ``IMG_RESET``

The second seed runs the snapshot bench with passes of a 16 × 8 grid going
on throughout (``+load``) and checks every pass's sums in the SRAM models
once it has drained. It first failed: when a word waited at a bank's
snapshot port while the head of the accumulator stream was a
read-modify-write held back by the turnaround rule, ``sram_bank`` granted
the snapshot word but decided it with the stream's address, so the word
landed in the accumulation region. A first-fold write of the peak hold that
meets a held read-modify-write during a pass hit the same fault. The
decision register now takes the stream's address only for a granted stream
access, and the run passes 2,414 checks (``tests/unit/peak/run.sh`` on
commit aebf4eb).

Both benches and the sram unit testbench are built with the spacing checks
of section 6.2. Each fails unless the check of its own block has seen a
grant or a start (the readout reads in ``tb_peak``, the block reads in
``tb_snapshot`` and the frame starts in ``tb_sram``). Each check was seen to
stop its bench with a failure on a copy of the RTL. The peak-hold check
failed with the peak ready of ``sram_snapshot_port`` kept high after a take,
the snapshot check with ``issue_offer`` no longer withheld after a grant,
and the frame start check with every start repeated a cycle later.

The snapshot read path of ``record_buffers`` is checked in the record bench
of ``tests/unit/das``, which reads the first pairs of every record through
it, and the copy sequencing of pass control in the pass-control bench there.
The cut bench (``tb_pass_cut``) opens a record's buffer again at eight
points of a pass or copy and checks ``PASS_CUT``, ``PASS_CUT_COUNT``,
``copy_abort`` and the rise of ``issue_hold`` within two cycles of
``record_open``. The lane bench checks that a lane passes the 11 pixels that
reach its output within two cycles of ``pass_cut`` and drops the other 29.
The gate bench of ``tests/unit/gates`` offers a readout packet between frames
and one while a frame start waits, checks that each goes into the stream
whole and ahead of that frame, and holds a start with ``start_hold``. Its
planted bugs include a packet let into the middle of a frame and a start
hold that is ignored.

``tests/unit/peak/planted.sh`` runs ``tb_peak`` on copies of the RTL with
the bugs below, and each must be caught except the one shown to be
equivalent.

=================================  ================================================
Planted bug                        Effect
=================================  ================================================
``first_fold_compares``            a scan's first fold compares with the old image
``flagged_not_counted``            a folded flagged frame is not counted
``scan_start_mid_fold_ignored``    a fold overtaken by a scan start counts as new
``readout_ignores_fold``           a readout starts during a fold
``no_zero_fill``                   the image before a scan's first fold is sent
``valid_flag_ignored``             ``SRAM_RESET`` never set in type 3 packets
``no_settle_after_end``            fold done before its last writes are in,
                                   equivalent and expected to pass, because
                                   the fold done strobe and a readout request
                                   take longer to cross than the six cycles
                                   in which the last write reaches the SRAM
``raw_fields_swapped``             the readout header fields in reverse order
``img_reset_not_counted``          a fold cut by an img reset is not counted
=================================  ================================================

A full-length snapshot test is not run at unit level. It needs only
``RECORD_LEN`` 2,048 in ``vectors_snapshot.py``: 32 copies of 11,264 img
cycles and 4,096 blocks of 1,024 bytes, about 40 ms of device time or about
18 minutes at the bench's 37 µs per second. At top level ``snap_full`` is that
test, with imaging going on (section 6.8).

6.10 Readout Pacing
-------------------

The snapshot readout of ``snap_full`` took 48.9 ms against the 39 ms first
derived in specification section 17, and the power-up peak-hold readout of
``peak_clock_loss`` took 0.72 ms against the 0.4 ms first given in
interface section 7. Both come from the readout engines, not from the link.
Each engine reads a packet's words from the banks into its img-side buffer,
then sends the packet into the image stream, and only then reads the next.
The reads are made only in the readout slot, one cycle in twelve of each
bank (``read_ok_idle`` in ``sram_bank`` keeps other snapshot-port reads
back while the readout is enabled), even on banks with nothing else to do.
The merge limit of one word in two sram cycles is never reached. The
transmit path is faster than either engine, so the link waits.

The steps were timed with the top-level testbench built from a scratch copy
of commit eb49ac3 with printouts of the engine states, the image
transmitter's packet buffer, the arbiter and the MAC added to ``tb_top``
(not committed). The snapshot was timed on a case derived from
``snap_imaging`` with ``RECORD_LEN`` 512 and ``FIRING_PERIOD`` 2,000, so
that each block holds 512 samples, over the first 60 blocks of the send-all
sweep (10 minutes of wall time, two threads). The peak hold was timed on
``peak_clock_loss`` itself. The figures per packet are given below.

=============================================  ==============  ===============
Step                                           Snapshot block  Peak-hold
                                                               packet
=============================================  ==============  ===============
Words read, packet words sent                  256, 522        640, 650
Hand-off, last word sent to next word read     0.32 µs         0.01 µs
Reads in the readout slot                      6.37 µs         15.17 µs
Packet into the image stream                   5.23 µs         6.49 µs
Engine period                                  11.92 µs        21.68 µs
Packet buffer fill                             8.42 µs         10.46 µs
Slot full to frame start                       0.13 µs         0.13 µs
Frame on the wire with its gap (bytes × 8 ns)  8.91 µs         10.96 µs
Link idle per packet                           3.0 µs          10.7 µs
=============================================  ==============  ===============

Bank 0 granted every readout read in its slot: 85 or 86 per snapshot block
and 213 or 214 per peak-hold packet, and no snapshot-port read outside it.
The peak-hold engine asks for the whole image at once, so about 33 words are
read ahead into the merge queues and its FIFO while a packet is sent, which
is why its hand-off is short. The mean period over the 60 blocks is
11.925 µs, so 4,096 blocks take 48.8 ms, and ``snap_full`` gave 48.9 ms with
its frames of 16 × 20 pixels in between. The 32 peak-hold packets were
requested 28.5 µs after power-up, the last entered the transmit queue
694.7 µs later and left the link at 744.8 µs, and the host counted 0.72 ms
from its write to the last packet.

The ADC training has no part in the peak-hold figure. Between the request
and the last packet the MAC sent 33 frames, the 32 packets and the answer to
the ``PEAK_CONTROL`` write. The case writes its settings and starts firing
only after the readout, so no pass, fold or frame read used the banks, and
the readout slot sets the read rate whether or not they do.

Overlapping the read of the next packet with the send of the current one
would bring the snapshot engine to about 6.7 µs a block, faster than the
link. It is not done. Only two readout packets may be on their way to the
link, so the overlap would gain nothing where the link is the limit. The peak-hold readout could not
reach 0.4 ms even then, because 20,480 reads in the readout slots take
0.51 ms. Both documents now give the measured figures with their
arithmetic. The full-grid figure of about 53 ms is derived and was not run.

The host model bounds each readout by the corrected figures. A peak-hold
readout of the full grid must end 0.72 ms after its request (interface
section 7), 22.5 µs for each packet of a smaller one. A snapshot readout
must end within 49.2 ms for 4,096 blocks of 1,024 bytes (specification
section 17), 12.01 µs for each 1,114 line bytes, which is 3.39 µs for a
block of 112 samples.

6.11 Full-Length Rates
----------------------

``full_length`` is checked as every other case, image, gates, flags and
the peak-hold readout word for word against the model. The rate monitor of
``tb/rate_monitor.sv`` then measures the figures below from the device's
own signals, and the host notes the payload, line bytes and arrival time
of every image and gate packet. The monitor reaches into ``wfd_top``, so a
build on another device list fails a case that lists rates.

Every figure that the case lists in ``rates.txt`` must have been measured
at least once, and each of its samples must lie within the listed bounds.
A figure that was not measured fails, and a figure that is measured but
not listed is only printed. The specification value, the bounds and the
source section of each figure are given in ``tests/cases/full_length.json``.
The figures and the signals they are taken from are listed below.

===============================  ==================================================
Figure                           Measured from
===============================  ==================================================
``firing_period_us``,            rising edges of ``pulse_trig``, and of bit 0 for
``frame_period_us``              the frame
``frames_delivered``,            arrival of the last image or gate packet of each
``delivery_interval_us``,        complete frame at the host, against the frame's
``frame_rate_per_s``,            first trigger for the latency
``delivery_latency_us``
``record_complete_us``           ``record_done`` of the record buffers against
                                 the record's trigger
``pass_img_cycles``,             img cycles from ``pass_start`` to the cycle in
``pass_img_cycles_delayed``,     which both lanes have given ``das_last``, for
``pass_img_cycles_overlapped``   firings 6 to 31, 2 to 5 and 0 to 1
``pass_end_us``,                 ``pass_drained`` against the pass's trigger, for
``pass_end_us_delayed``,         the same three groups of firings
``pass_end_us_overlapped``
``passes_per_frame``,            drained passes of each frame, and
``passes_cut``                   ``PASS_CUT_COUNT``
``sram_pass_bank``,              commands with CEN low at each bank's pins to the
``sram_pass_total``,             pass's accumulation region between
``sram_first_pass_bank``,        ``pass_open`` and ``pass_drained``, for a first
``sram_first_pass_total``        firing and for the others
``sram_rate_total_m_per_s``,     every command at the bank pins between two
``sram_rate_bank_m_per_s``,      frame starts, over the window and over the bank's
``bank_busy_frame_percent``      clock cycles
``bank_busy_pass_percent``       every command at a bank's pins over its cycles
                                 between ``pass_open`` and ``pass_drained``
``image_bytes_per_frame``,       UDP payload of the image and gate packets of each
``gate_bytes_per_frame``         frame
``line_bytes_per_frame``         those packets with Ethernet, IPv4 and UDP headers,
                                 FCS, preamble and the 12-byte gap
``payload_left_mb_per_s``        125 MB/s less the line bytes of a frame times the
                                 frame rate, in full-size datagrams (1,472 bytes of
                                 payload in 1,538), as specification section 17
                                 reckons it
``packets_dropped``              the image transmitter's drop strobes and
                                 ``TX_DROPPED``
``flagged_frames``,              ``FLAGGED_FRAMES``, the flags of each frame that
``flagged_frames_at_host``       pass control closes and those of the packets
``peak_readout_us``              answer to the ``PEAK_CONTROL`` write to the last
                                 type 3 packet
===============================  ==================================================

On commit e007283, whose RTL is that of commit eb49ac3, the run passed 48
checks and failed 2 (``runs/tb-full.md``). All three frames and the held
image equal the model's, every trigger kept its period, the frames reached
the host exactly 5,000 µs apart, no packet was dropped, no frame was
flagged and every pass read and wrote each of its pixels once. The pass of
firing 1 missed the pass bounds that specification section 17 then gave
for every pass, in frames 2 and 3, with 16,183 img cycles against 13,300
and an end 226.51 µs after its trigger against 184.6 µs. That pass runs
while the envelope reads the previous frame at the link's pace and the peak
hold folds it, and the frame read and the peak-hold reads go ahead of the
accumulator in every bank (specification section 12.4). In frame 1, whose
fold is the first of the scan and writes at the lowest priority, the same
pass took 11,839 cycles. No pass was cut, because the buffer is reused only
at 312.9 µs, and from firing 3 on the passes ran at 10,306 cycles again.
The run was checked with the two figures listed as known misses.

Section 17 was corrected after this run. It now counts the frame read and
fold against the passes that they overlap and gives bounds for three groups
of firings, and the rate monitor checks each pass against the bound of its
group. The bounds and the figures of the run are given below.

================================  ==========  ================  ================
Figure                            Firings     Bound             Run on e007283
================================  ==========  ================  ================
``pass_img_cycles_overlapped``    0 and 1     10,240 to 24,280  10,306 to 16,183
``pass_img_cycles_delayed``       2 to 5      10,240 to 14,780  10,306 to 11,503
``pass_img_cycles``               6 to 31     10,240 to 13,300  10,306
``pass_end_us_overlapped``        0 and 1     at most 294.4     156.47 to 226.51
``pass_end_us_delayed``           2 to 5      at most 271.1     160.62 to 193.66
``pass_end_us``                   6 to 31     at most 184.6     160.62
================================  ==========  ================  ================

Every figure of the run lies within the corrected bounds, so
``TB_FULL_KNOWN_MISSES`` lists no rate figure. The release run below
repeated the full run with them. The bounds hold while the frame read starts at the frame close. When
a peak-hold readout holds the frame read back until a pass starts, section
17 shows that the 70% figure would cut that pass, and no case covers this.
``make tb-full`` on commit d54be04 gave the same figures and ended on
the known miss with exit status 0, in 48 minutes with generation and build.
The simulation of 17.34 ms took 42 minutes on two threads, about 7 µs of
device time per second while imaging.

The checks were each seen to fail once. A copy of a reduced case (the
``full_length`` settings on a 16 × 20 grid with 256-sample records every
400 ref cycles, built in ``build/scratch``) with one expected amplitude of
frame 1 raised by one failed that frame with one mismatch, 22 passed and 1
failed, where the unchanged copy passed all 23 checks. A run of
``full_length`` cut at 1.9 ms with the upper bound of ``pass_img_cycles``
lowered to 10,300 failed that figure with 4 of 4 samples outside, where the
same cut run with the case's bounds passed it. The same cut runs fail every
figure that needs a whole frame as not measured. The known-miss test of
``make tb-full`` fails when either listed figure passes, when any other
check fails and when the summary line is missing, each tried on an edited
copy of the run's log. With the list empty, the same test fails on the
run's own log, on a copy with a further failed figure, on a copy without
the summary and on a copy whose checks all pass but whose exit status is
not zero, and it passes on a copy in which every check passes.

In the release run of commit 4c2708f (RTL of de472b3) ``make tb-full`` gave
the figures of the table above again, 54 checks passed in 3,456 s, and one
check failed. The pace check of the host model, added with the top-level
reset cases after commit d54be04, ran at full length for the first time.
The peak-hold readout took 781.0 µs against 0.72 ms, because it was
requested while frame 2 was still being sent and the gate unit inserts
readout packets only between frames. Interface section 7 gives 0.72 ms
with no frame under way. ``TB_FULL_KNOWN_MISSES`` now holds patterns over
the FAIL lines, and it lists this check (``PEAK_READ:.readout.pace``). On
the run's log the target reports the known miss. On edited copies it fails
with every check passing, with one more failed figure and without the
summary. The target has not been run again since.

7 Continuous Integration
========================

``.ci/run`` installs the Python packages and ``ccache`` (from Debian, when
it is missing), stops with ``missing tool`` when a tool is not on the path,
empties the build folder and runs ``make test``. ``make test`` starts every
stage at once under ``make -j7``, the planted faults and the top-level cases
first, and prints each stage's lines when that stage ends. A stage that
fails, or that cannot run, fails the run. The Verilator builds of a run
share one ``ccache`` folder in the build folder.

``make tb-ci`` runs 37 cases since the cases of the second table of section
4 were added. ``busy_link_peak_read`` and ``run_lost_whole_frame`` fail on
their listed ``TX_DROPPED`` checks, which the stage reports as known misses
(section 6.8). The figures of
sections 7.1 and 7.4 are of the earlier lists of 16 and 17 cases.

7.1 Stages
----------

Every stage was timed by itself from an empty build folder on three cores
of the shared machine, before and after the changes of this section. The
load average (15 cores) was taken before and after each stage, because
other simulations and place-and-route runs shared the machine. The
processor time includes every process of the stage.

===================  ==============  ==============  =============  =================
Stage                Before: wall,   After: wall,    Load average   Change
                     processor       processor
===================  ==============  ==============  =============  =================
``lint``             19 s, 19 s      same            1.7 to 2.2
``model-test``       111 s, 139 s    same            2.2 to 4.9
``pins``             0.1 s           same            4.9
``cdc``              13 s, 14 s      same            4.9 to 5.1
``xcheck``           44 s, 45 s      same            9.6 to 8.6
``synth``, ``pack``  205 s + 18 s    same            8.6 to 7.8
unit ``pdg``         78 s, 99 s      same            6.2 to 8.9
unit ``das``         25 s, 56 s      same            8.9 to 10.3
unit ``sram``        82 s, 109 s     same            10.3 to 15.1
unit ``eth``         372 s, 392 s    53 s, 67 s      15.1 to 10.2   bench at -O0
unit ``adc``         852 s, 1,297 s  414 s, 1,070 s  11.9 to 6.8    side by side, -O1
unit ``gates``       10 s, 21 s      same            9.9 to 9.7
unit ``flash``       29 s, 49 s      same            9.7 to 9.8
unit ``peak``        448 s, 487 s    283 s, 605 s    9.8 to 11.6    side by side, -O1
unit ``tb``          103 s, 244 s    56 s, 78 s      9.6 to 10.1    one thread
testbench build      122 s, 271 s    141 s, 272 s    5.3 to 7.6     one thread, -O1
16 CI cases          see below       2,354 s         6.1 to 8.1     one thread
``faults``           about 600 s     652 s, 1,852 s  7.0 to 10.7    see section 7.2
===================  ==============  ==============  =============  =================

The unit figures after the change were taken with the compiler cache on, in
which 139 of 295 compiles were hits (the Verilator runtime files and the
unchanged files of the planted copies). The ``peak`` figure after the change
is of four simulations on three cores, and its benches ran at the same
speed per core as before. The testbench build before the change had two
threads and after it one, both with three compile jobs. The ``faults`` stage
before the change was not timed by itself, and it took about 600 s after
the other stages in the CI run of commit e29e77a (from the times of its
files).

The 16 cases of ``make tb-ci`` were run three at a time on three cores, each
on one thread at Verilator's -Os, and all passed. Their processor times are
listed below. In the CI run of commit e29e77a the same cases took 644 to
996 s of processor time each on two threads beside the other stages.

=======================  ===============  =======================  ===============
Case                     Processor time   Case                     Processor time
=======================  ===============  =======================  ===============
``ci_points``            183 s            ``peak_clock_loss``      220 s
``ci_commit``            221 s            ``snap_imaging``         227 s
``latency_t0``           178 s            ``snap_start_delay``     151 s
``adc_slip``             225 s            ``flash_reload``         25 s
``slip_last_firing``     205 s            ``flash_golden``         22 s
``adc_clock_loss``       229 s            ``flash_record``         4 s
``eth_retry``            190 s            ``flash_partial``        4 s
``throttled_link``       266 s            ``flash_crc``            4 s
=======================  ===============  =======================  ===============

7.2 Planted Faults
------------------

``scripts/plant_faults.py run`` copies the tracked files once for each row
of ``tests/faults/faults.csv`` that is not listed as equivalent and once
without a fault, and runs the copies side by side. A fault runs only the
stages that read its file: the pin check for the pin plan and the pin LPF,
and lint, the testbench build and ``ci_points`` for the RTL. The copy
without a fault runs every stage and must pass them all. A row whose file
no stage reads is an error. The testbench is built with one thread and three
compile jobs, and ``ci_points`` stops at 2,000 µs of device time, since a
passing run ends at 1,585 µs. Each verdict line gives the row's wall time.

On three cores the stage took 652 s (baseline 597 s, faults 2 and 4 650 s
and 605 s, fault 3 below a second), and every fault was caught. The stage
was also run on a scratch copy whose table held fault 1 with its
equivalence removed, fault 3, and a row in ``constraints/wfd_timing.lpf``,
which no stage reads. It failed as it must:

::

    baseline copy: every stage passed, 208 s
    fault 1: MISSED (every stage passed), 263 s
    fault 3: CAUGHT (python3 scripts/pinplan.py --check), 0 s
    fault 5: ERROR (no stage reads constraints/wfd_timing.lpf), 0 s
    1 passed, 2 failed

With ``nextpnr-ecp5`` left off the path, ``.ci/run`` stopped with ``missing
tool: nextpnr-ecp5`` before any stage. With the machine's older Debian
Verilator in place of Verilator 5.046, ``make faults`` failed on the copy
without a fault (``baseline copy failed: scripts/lint.sh``) and ``make
tb-ci`` on its build.

7.3 Build and Simulation Settings
---------------------------------

The settings below were measured on the shared machine, the -O1 runs side
by side with their -Os runs, each on a core of its own.

==============================  ======================================  ========================
Setting                         Measurement                             Used in
==============================  ======================================  ========================
One simulation thread a case    ``ci_points`` 164 s (164 s processor)   ``make tb-ci``, faults,
                                on one thread, 187 s (372 s) on two     testbench self-test
C++ at -O1 for the top level    ``ci_points`` 152 s against 173 s,      ``tb/build.sh``
                                ``throttled_link`` 220 s against
                                270 s at -Os, same compile time and
                                same logs
C++ at -O1 for the ADC unit     ``tb_adc_capture`` 193 s against 237 s  ``tests/unit/adc``
C++ at -O2                      ``ci_points`` 181 s, compile 815 s of   not used
                                processor time against 264 s at -Os
Ungrouped C++ files             compile 567 s of processor time         not used
                                against 264 s in three groups
Ethernet bench at -O0           build 37 s and run 12 s, against 364 s  ``tests/unit/eth``
                                and 2 s at -Os
==============================  ======================================  ========================

The Ethernet bench keeps ``--output-split-cfuncs 0``, because with split
functions Verilator 5.046 declares a fork's sync variable in one part and
uses it in another, and the C++ does not compile. A testbench built from a
copy with one changed RTL line shares only the three Verilator runtime
files with the build of the unchanged RTL in the compiler cache (3 of 107
compiles were hits), so the cache shortens the planted copies' builds
little, and the unfaulted copy's build only when it starts after the build
of ``make tb-ci`` has ended.

7.4 Clean Run
-------------

``.ci/run`` was started three times on clean clones of the branch (commit
9668e68, then 1adc272, which changes only this document) with an empty home
folder, as CI runs it. No run reached its end. In each, every process of the
run received SIGTERM at one moment from outside the run, at 592 s, at about
400 s and at about 145 s, while the load average stood at 33 to 64 from
other runs on the machine. The stages that had ended by then passed, and
the times at which they printed their lines are listed below.

====================  ===================  ===================
Stage                 First run (load      Second run (load
                      51 to 64)            33 to 49)
====================  ===================  ===================
``lint``              108 s                85 s
``cdc``               163 s                130 s
``pins``              164 s                165 s
``xcheck``            242 s                191 s
``model-test``        395 s                330 s
``unit``              pdg, das, sram,      not ended
                      eth, gates, flash
                      and tb passed by
                      601 s; adc and peak
                      ended by the signal
====================  ===================  ===================

The testbench build of ``make tb-ci``, synthesis, the planted faults and the
16 cases had not ended when the signal came, so the wall time of a whole
``make test`` after these changes is not known. From the processor times of
section 7.1 the stages add up to about 6,700 s of processor time (2,000 s
in the 16 cases at -O1, 1,850 s in the planted faults, 2,100 s in the unit
testbenches and 730 s in the rest), against about 19,000 s in the CI run of
commit e29e77a, so the run should take about 16 minutes on seven free cores.

After the merge, ``.ci/run`` ran to its end on a clean clone of commit
35c0582 with an empty home folder in 11 minutes 39 seconds of wall time
(133 minutes of processor time), while other jobs kept the load average at
16 to 23 on the 15 cores. Every stage passed, the three cases then listed
failed on their listed checks alone, and 3 of 3 planted faults were caught.
The times below are those at which each stage ended, from the times of its
output files.

====================  ===========
Stage                 Ended after
====================  ===========
``lint``              34 s
``cdc``               96 s
``xcheck``            100 s
``model-test``        about 3 min
``pack``              7 min 50 s
``unit``              9 min 25 s
``tb-ci``             11 min 1 s
``faults``            11 min 39 s
====================  ===========

The planted faults end last. Faults 2 and 4 each build the top-level
testbench and run ``ci_points`` to 2,000 µs (628 and 626 s).

On a clean clone of commit 11b4e41, with the damage mark, ``.ci/run`` passed
in 9 minutes 51 seconds on an otherwise idle machine, with all 17 top-level
cases passing and 3 of 3 planted faults caught.

With the fifteen cases of the second table of section 4, ``.ci/run``
passed on a clean clone of commit 7bd29f9 in 19 minutes 51 seconds, while
place and route on four seeds, ``snap_full`` and ``full_length`` ran on the
same machine. Thirty-one of the 32 cases passed, ``busy_link_peak_read``
failed on its listed check alone, and 3 of 3 planted faults were caught.
The two planted faults that run ``ci_points`` took 1,033 and 1,024 s and
ended last.

On a clean clone of commit 448dfc9, with the timing fixes of runs S and T,
``.ci/run`` passed in 15 minutes 39 seconds with an empty home folder on an
otherwise idle machine. Thirty-one of the 32 cases passed,
``busy_link_peak_read`` failed on its listed check alone, and 3 of 3
planted faults were caught; the two that run ``ci_points`` took 890 and
836 s and ended last.

With the five run-status and commit cases, ``.ci/run`` passed on a clean
clone of commit 04ad862 in 16 minutes 15 seconds with an empty home
folder, while the last seed of run W and an out-of-context run of the SRAM
subsystem shared the machine. Thirty-five of the 37 cases passed,
``busy_link_peak_read`` and ``run_lost_whole_frame`` failed on their listed
checks alone, and 3 of 3 planted faults were caught. The two that run
``ci_points`` took 877 and 719 s.

With the three timing fixes of run X and the generation check, ``.ci/run``
passed on a clean clone of commit f153b59 in 14 minutes 54 seconds with an
empty home folder, while ``snap_full`` ran on the same machine.
Thirty-five of the 37 cases passed, ``busy_link_peak_read`` and
``run_lost_whole_frame`` failed on their listed checks alone, 139 model and
72 sign-off tests passed, and 3 of 3 planted faults were caught. The two
that run ``ci_points`` took 830 and 800 s.

With the snapshot hold and its two cases, ``.ci/run`` passed on a clean
clone of commit 03f6782 in 16 minutes 10 seconds with an empty home folder,
while ``snap_full``, ``full_length`` and the netlist smoke test ran on the
same machine. Thirty-seven of the 39 cases passed, ``busy_link_peak_read``
and ``run_lost_whole_frame`` failed on their listed checks alone, 142 model
and 72 sign-off tests passed, and 3 of 3 planted faults were caught. The
two that run ``ci_points`` took 869 and 867 s.
