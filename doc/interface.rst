.. ===========================================================================
.. interface.rst
.. Ports, registers and packets seen from outside
.. ===========================================================================

============================================
Weld Flaw Detector FPGA Image: Interface
============================================

1 Design
========

The image is seen from outside through its pins and through one gigabit
Ethernet port, which carries the register bus and every data stream. In
normal operation the host waits until ``STATUS`` shows every ADC ready,
writes the settings, commits them to a frame and sets ``CONTROL.RUN``. The
device then fires the 32 pulser triggers in turn and sends, for every frame,
its image packets followed by its gate packets. Snapshots and peak-hold
images are sent on request.

Section numbers below refer to the specification unless they are marked as
sections of this document. The arithmetic behind every value sent is in
sections 2 and 3 of the specification, and the timing of every pin in its
section 18.

2 Pins
======

Every top-level port is listed below with its direction, I/O standard and
behaviour. Widths are those of specification section 9. LVDS pairs are
named by their true pin and have 100 Ω differential termination in the
device. The state given for an output is the one it takes while its domain
is in reset.

======================  =====  =========  ==================================================
Port                    Dir    Standard   Behaviour
======================  =====  =========  ==================================================
``ref_clk``             in     LVCMOS25   40 MHz sample reference, also the ADC sample clock
``adc_dco``             in     LVDS       240 MHz bit clock of each ADC
``adc_fco``             in     LVDS       40 MHz frame clock of each ADC, taken as a lane
``adc_data``            in     LVDS       480 Mb/s DDR lane, channel j on bit j
``adc_sclk``            out    LVCMOS25   8.33 MHz during an SPI frame, low otherwise
``adc_sdio``            inout  LVCMOS25   driven only during an SPI write frame, high
                                          impedance otherwise
``adc_csn``             out    LVCMOS25   low for the ADC addressed by an SPI frame, high
                                          in reset
``adc_sync``            out    LVCMOS25   high to restart the ADC ramps at a known sample
                                          index, launched on the falling edge of ref, low in
                                          reset
``adc_pdn``             out    LVCMOS25   low, ADCs powered
``pulse_trig``          out    LVCMOS25   bit k high for ``TRIGGER_WIDTH`` ref cycles at the
                                          trigger of firing k, low in reset
``interlock_n``         in     LVCMOS25   while low, every trigger is held low and firing
                                          timing, records and imaging continue
``status_led``          out    LVCMOS25   high lights: bit 0 running (``STATUS`` bit 0), bit
                                          1 ``eth_rxc`` present (low once it has been
                                          absent for 255 eth cycles), bit 2 an ADC lost
                                          or training, bit 3 last frame flagged
``sram_x_clk``          out    LVCMOS25   160 MHz, runs while PLL A is locked
``sram_x_addr``         out    LVCMOS25   word address, registered in the I/O cell
``sram_x_dq``           inout  LVCMOS25   write data two cycles after a write address,
                                          high impedance otherwise and in reset
``sram_x_cen``          out    LVCMOS25   low on every access cycle, high in reset
``sram_x_wen``          out    LVCMOS25   low for a write
``sram_x_adv``          out    LVCMOS25   low, every access loads a new address
``sram_x_bwn``          out    LVCMOS25   low, every write writes all 36 bits
``eth_txc``             out    LVCMOS25   125 MHz, 2 ns after the data transitions
``eth_tx_ctl``          out    LVCMOS25   RGMII TX_EN and TX_ER, low in reset
``eth_txd``             out    LVCMOS25   RGMII transmit data, both edges
``eth_rxc``             in     LVCMOS25   125 MHz from the PHY, 2 ns after the data
``eth_rx_ctl``          in     LVCMOS25   RGMII RX_DV and RX_ER
``eth_rxd``             in     LVCMOS25   RGMII receive data, both edges
``eth_mdc``             out    LVCMOS25   1.95 MHz during an MDIO frame, low otherwise
``eth_mdio``            inout  LVCMOS25   MDIO data, high impedance except while the device
                                          drives a frame
``eth_rstn``            out    LVCMOS25   low from configuration until 10 ms after PLL B
                                          locks (assumed PHY figure), then high, and an eth
                                          reset does not pulse it
``eth_intn``            in     LVCMOS25   PHY interrupt, not used
``flash_csn``           out    LVCMOS33   low for one flash command frame, high otherwise and
                                          in reset
``flash_mosi``          out    LVCMOS33   command, address and data, SPI mode 0, changed
                                          with the falling edge of the flash clock
``flash_miso``          in     LVCMOS33   flash data, taken with the rising edge of the flash
                                          clock
``reconfig_n``          out    LVCMOS25   open drain, released except for 1 µs low after a
                                          reload request has been answered and no flash
                                          erase or program is running
======================  =====  =========  ==================================================

The letter x stands for the banks a, b and c, which have identical ports.
Every SRAM, RGMII and pulser output is registered in its I/O cell, so its
timing does not depend on placement.

The flash clock has no port of its own. It leaves on the configuration
clock pin through ``USRMCLK``, runs during a frame at the rate of
specification section 18.5, is low between frames and is released in reset.

3 Ethernet Port
===============

The port is 1000BASE-T through an RGMII PHY and carries Ethernet II frames
with IPv4 headers without options. The device answers ARP requests for its
IP address and ICMP echo requests to it, and it handles UDP datagrams to port
0x5746 as register requests (section 4 of this document). Every other frame
is dropped. A frame with a bad FCS, or one cut off by a reset of rgmii_rx,
is dropped and counted in ``RX_ERRORS``. So is a datagram to port 0x5746
whose IPv4 header checksum is wrong or whose UDP checksum is neither zero
nor right. A UDP checksum of zero means that the sender computed none, and
such a datagram is taken. Fragments and frames for other hosts are dropped
without counting as errors. Every frame with a good FCS that is not counted
in ``RX_ERRORS`` is counted in ``RX_PACKETS``.

The device sends the frames below. Every UDP datagram carries the checksum
over the pseudo-header, UDP header and payload, sent as 0xFFFF when it
computes to zero. Every field is big-endian.

=====================  ===================================  =================
Frame                  Destination                          Source port
=====================  ===================================  =================
ARP reply              requester                            none
ICMP echo reply        requester                            none
Register response      MAC, IP and port of the request      0x5746
Data packets           ``DEST_MAC``, ``DEST_IP``,           0x5747
                       ``DEST_PORT``
=====================  ===================================  =================

When several frames wait, they are sent in the priority order below:

* register responses,
* ARP replies,
* ICMP echo replies,
* image and gate packets,
* snapshot blocks and peak-hold packets.

The device's own MAC and IP addresses are read from the address record in
the flash's user sector at power-up (section 5 of this document). The build
defaults of specification section 6 apply when the record is missing or its
CRC fails. A write of ``MAC_HI``, ``MAC_LO`` or ``IP`` applies from the next
frame sent, and the response to that write still carries the old addresses.
Such a write does not change the record.

4 Register Protocol
===================

The request and response layout is given in specification section 6, and
the rules for sessions, sequence numbers, retries, stored responses and
malformed requests in section 13. The rules below complete them.

A response is sent to the MAC address, IP address and UDP port from which
its request came. Its status is one of those listed below.

======  ===========  ========================================================
Status  Name         Meaning
======  ===========  ========================================================
0       OK           every word was accessed
1       unmapped     the address is not in the register map, or a write
                     addressed a read-only register
2       busy         the register refused the access, as given in section 5
                     of this document
3       in reset     the register's domain is in reset (section 5 of this
                     document)
4       malformed    the request breaks a rule of section 13.4
5       sequence     the session and sequence rule of section 13.1 refused
                     the request
======  ===========  ========================================================

A multi-word access stops at the first word whose status is not OK, and the
words before it keep their effect (section 6). An access answered with a
status other than OK has no effect on that word.

A write of ``MAC_HI``, ``MAC_LO`` or ``IP`` is answered from the old
addresses, and the new ones apply as soon as that response has left the
MAC (section 3 of this document). From then on the device answers register
requests, ARP requests and echo requests at the new addresses only, so a
retry of the write sent to the old ones is never answered. The host cannot
tell a lost request from a lost response, so it sends every retry of such a
write, with the same session and sequence, to both the old and the new
addresses. Each copy is handled as below.

=============================  =============================================
Copy sent to                   Device action
=============================  =============================================
the addresses in use           handled by the rules of section 13.1, so a
                               write that has executed is answered from
                               its stored response, which leaves from the
                               new addresses, and a write whose request
                               was lost executes
the other addresses            dropped as a frame for another host
=============================  =============================================

The stored response is matched on session and sequence alone, whatever
address, port or MAC the retry comes from. A copy dropped for its address
looks to the protocol like a lost datagram, so the write executes at most
once. The host can receive the same response twice, as after a duplicated
datagram. The device answers ARP requests for the new IP address from the
moment it applies. A host that gives up waits as section 13.2 requires and
opens its next session with a read of ``IP``, first at the new addresses
and then at the old ones.

5 Register Fields
=================

Addresses, kinds (R, S, D) and reset values are given in specification
section 8. Every field, and the domain whose reset gives status 3 for the
register, is given below. An access to a register of any domain other than
eth also gives status 3 while img is in reset (section 13.5).

=============  ======================  ======  ===============================================
Address        Name                    Domain  Fields
=============  ======================  ======  ===============================================
0x0000         ``ID``                  img     31:0 0x57464431
0x0001         ``VERSION``             img     31:0 release number set at build
0x0002         ``STATUS``              img     0 running, from the first trigger after RUN is
                                               set until the last frame of the run has been
                                               sent. A frame counts as sent once its last
                                               gate packet has been handed to the packet
                                               buffer, dropped or discarded, and a frame lost
                                               in a reset of img or eth counts as sent. 7:4 ADC n trained and imaging. 11:8 ADC
                                               n lost. 12 a generation accepted but not yet
                                               in use by every stage. 13 the active
                                               geometry converted without error
0x0003         ``CONTROL``             img     0 RUN. 1 PEAK_FOLD_FLAGGED
0x0004         ``RESET``               eth     write 1 to reset: 0 img, 1 sram, 2 eth, 7:4
                                               adc0..3. Read: the same bit is 1 while that
                                               domain is in reset for any cause
0x0005         ``COMMIT``              img     write 31:0 target frame F. Read: last F
                                               written
0x0006         ``COMMIT_STATUS``       img     3:0 code of the last ``COMMIT`` write. 15:8
                                               newest generation in use by every stage. 23:16
                                               newest accepted generation, or while PENDING
                                               the number that the commit takes if it is
                                               accepted
0x0007         ``FRAME``               img     31:0 frame being fired, or last fired
0x0008         ``LAST_FLAGS``          img     15:0 flags of the last complete frame
0x0009         ``FLAGGED_FRAMES``      img     31:0 count, wraps
0x000A         ``PASS_CUT_COUNT``      img     31:0 count, wraps
0x000F         ``REBOOT``              eth     write 0x5245424F to reload the image, any
                                               other value has no effect. Reads 0
0x0100         ``FIRING_PERIOD``       img     15:0 ref cycles
0x0101         ``RECORD_LEN``          img     11:0 samples
0x0102         ``START_DELAY``         img     11:0 samples
0x0103         ``TRIGGER_WIDTH``       img     7:0 ref cycles, 1 to 255
0x0104         ``FRAMES``              img     31:0 frames per run, 0 runs until RUN is
                                               cleared
0x0200         ``VELOCITY``            img     13:0 m/s
0x0201         ``X0``                  img     23:0 µm, signed
0x0202         ``DX``                  img     23:0 µm/256
0x0203         ``Z0``                  img     23:0 µm, signed
0x0204         ``DZ``                  img     23:0 µm/256
0x0205         ``COLUMNS``             img     7:0
0x0206         ``ROWS``                img     7:0
0x0207         ``T0``                  img     15:0 quanta, signed
0x0220–0x023F  ``ELEM_X[j]``           img     23:0 µm, signed
0x0300–0x031F  ``OFFSET[j]``           img     11:0 signed
0x0320–0x033F  ``GAIN[j]``             img     15:0 unsigned, 12 fraction bits
0x0400–0x049F  ``CURVE[r]``            img     15:0 unsigned, 8 fraction bits
0x04F0         ``ENV_SHIFT``           img     3:0
0x0500–0x051F  ``GATE[g]``             img     +0 7:0 start row. +1 7:0 length in rows. +2
                                               15:0 threshold. +3 7:0 offset in rows,
                                               signed. Gates 0 to 3 use start and length.
                                               Gates 4 to 7 and the threshold and offset
                                               words are stored and read back but have no
                                               effect in this release
0x0520         ``PEAK_CONTROL``        sram    write 1: 0 scan start, 1 send the peak-hold
                                               image. Reads 0. Both bits may be written
                                               together, and the scan start then acts first
0x0521         ``PEAK_COUNTS``         img     31:16 flagged frames folded, 15:0 folds
                                               abandoned, both since the scan start and
                                               saturating
0x0600         ``MAC_HI``              eth     15:0 first two octets of the device MAC
0x0601         ``MAC_LO``              eth     31:0 last four octets
0x0602         ``IP``                  eth     31:0 device IPv4 address, first octet in
                                               31:24
0x0603         ``DEST_MAC_HI``         eth     15:0 first two octets of the destination MAC
0x0604         ``DEST_MAC_LO``         eth     31:0 last four octets
0x0605         ``DEST_IP``             eth     31:0 destination IPv4 address
0x0606         ``DEST_PORT``           eth     15:0 destination UDP port
0x0607         ``TX_PACKETS``          eth     31:0 data packets sent, wraps
0x0608         ``TX_DROPPED``          eth     31:0 image and gate packets dropped on a busy
                                               link (section 6 of this document), wraps
0x0609         ``RX_PACKETS``          eth     31:0 frames accepted, wraps
0x060A         ``RX_ERRORS``           eth     31:0 frames dropped as errors, wraps
0x060B         ``MDIO``                eth     write: 26 operation (1 write, 0 read), 25:21
                                               PHY address, 20:16 PHY register, 15:0 data,
                                               sent as one clause-22 frame. Read: 31 busy,
                                               26:16 as last written, 15:0 data of the last
                                               write, or of the last read once it has ended
0x0700         ``ADC_STATUS``          img     for ADC n, bit 8n ready, 8n+1 lost, 8n+2
                                               training
0x0701         ``ADC_CONTROL``         img     write 1 to bit n to retrain ADC n. Reads 0
0x0702         ``ADC_SLIPS``           img     31:0 FCO and word-count faults, wraps
0x0703         ``ADC_LOSSES``          img     31:0 clock losses, wraps
0x0704         ``ADC_SPI``             img     write: 25:24 ADC, 22:8 register address, 7:0
                                               data, sent as one SPI write frame. Read: bit
                                               0 busy, from the write until its frame has
                                               been sent, and while the trainer sends a
                                               frame
0x0710–0x072F  ``ADC_TAPS[j]``         adcN    6:0 trained DELAYF tap of channel j, where
                                               n = j div 8
0x0800         ``SNAP_CONTROL``        sram    write 1: 0 request, 1 release, 2 send all
                                               blocks, 3 send block 31:16. Read: 1:0 state
                                               (0 idle, 1 requested, 2 capturing, 3 held),
                                               4 sending, 5 block queue full, 31:16 blocks
                                               in the snapshot
0x0900         ``FLASH_COMMAND``       eth     write 3:0 flash command code. Read: last code
                                               written
0x0901         ``FLASH_ADDRESS``       eth     23:0 flash byte address of the next command
0x0902         ``FLASH_STATUS``        eth     0 busy. 7:4 code of the last command. 8 the
                                               address record was valid at power-up. 9 a
                                               reload is waiting
0x0940–0x097F  ``FLASH_DATA[k]``       eth     31:0 page bytes 4k to 4k+3, byte 4k in 31:24
=============  ======================  ======  ===============================================

Bits outside the fields are ignored on a write and read as zero. An S
register reads back its shadow value. The ranges of specification sections
2.1 and 8 apply. A geometry outside them is refused at commit, and any other
setting outside its range gives an undefined image but never stops the
device. Counters are cleared at power-up and by a reset of their domain,
except ``PEAK_COUNTS``, which only a scan start and power-up clear. Every
stored setting of kind S or D is cleared only by the power-up reset.

A ``COMMIT`` write answers status 0, or status 2 while an earlier ``COMMIT``
write is PENDING, and its outcome is read in ``COMMIT_STATUS``. The codes are
listed below.

====  ============  ==========================================================
Code  Name          Meaning
====  ============  ==========================================================
0     OK            accepted, the new generation applies from frame F
1     PENDING       the geometry is being converted or the target checked
2     BUSY          refused, an earlier generation is not yet in use by every
                    stage
3     LATE          refused, frame F has started
4     RANGE         refused, a position is out of range
5     ROW_STEP      refused, a row step is outside 0 to 63 quanta
6     GRID_SIZE     refused, ``COLUMNS`` or ``ROWS`` is out of range
7     ABANDONED     refused, img was reset before the target frame was sent
                    to the sequencer
====  ============  ==========================================================

A refused commit takes no generation number and leaves the active and
pending settings unchanged. When a commit breaks several limits the code is
``GRID_SIZE``, then ``RANGE``, then ``ROW_STEP``.

The registers that can answer status 2 (busy) are listed below.

=====================  ======================================================
Register               Busy while
=====================  ======================================================
any S register         a ``COMMIT`` write has been taken and
                       ``COMMIT_STATUS`` still shows ``PENDING``
``COMMIT``             an earlier ``COMMIT`` write is still being processed
                       (``COMMIT_STATUS`` shows ``PENDING``)
``CONTROL``            the write sets RUN from 0 while ``STATUS`` bit 0 is
                       still set from the previous run
``PEAK_CONTROL``       bit 1 is written while a peak-hold readout is pending
                       or being sent
``SNAP_CONTROL``       bit 0 is written in any state but idle, or bit 1, 2 or
                       3 in any state but held, or bit 3 names a block past
                       the end or is written while 16 block requests wait
``ADC_SPI``            the SPI master is busy or an ADC is training
``FLASH_COMMAND``,     ``FLASH_STATUS`` bit 0 is set, for a write
``FLASH_ADDRESS``
``FLASH_DATA``         ``FLASH_STATUS`` bit 0 is set, for a read or a write
``MDIO``               the write falls while ``MDIO`` bit 31 shows a frame in
                       progress
=====================  ======================================================

The configuration flash is a 128 Mbit serial NOR flash with 256-byte pages
and 64 KiB sectors. The device loads the image at address 0 at power-up, and
it boots the golden image through the jump in the last page when that image
fails to load. The layout is given below.

=================  ==========  ==========  =================================
Region             First       Last        Flash port
=================  ==========  ==========  =================================
Primary image      0x000000    0x3FFFFF    read, erase and program
Not used           0x400000    0x7EFFFF    refused
User sector        0x7F0000    0x7FFFFF    read, erase and program
Golden image       0x800000    0xBFFFFF    refused, write-protected
Not used           0xC00000    0xFFFEFF    refused, write-protected
Jump page          0xFFFF00    0xFFFFFF    refused, write-protected
=================  ==========  ==========  =================================

The upper half is write-protected by the flash's own block-protect bits,
which are set when the board is programmed. The port never writes the
flash's status register, so it cannot lift that protection. It also refuses
every command outside the primary image and the user sector before anything
is sent to the flash.

A command works on the page or sector that holds ``FLASH_ADDRESS``, and the
address bits below that boundary are ignored. The commands are listed below.

====  ========  ==============================================================
Code  Command   Action
====  ========  ==============================================================
1     READ      the page is copied into ``FLASH_DATA``
2     ERASE     the sector is erased to 0xFF
3     PROGRAM   ``FLASH_DATA`` is programmed into the page. Programming only
                clears bits, so the page must have been erased, and a word of
                0xFFFFFFFF leaves its four bytes as they are
====  ========  ==============================================================

A write of ``FLASH_COMMAND`` while the port is idle answers status 0, and its
outcome is read in bits 7:4 of ``FLASH_STATUS``. The host polls bit 0 until
it clears. Bit 0 is also set during the start-up read of the address record
and while a reload waits. The codes are listed below.

====  ========  ==============================================================
Code  Name      Meaning
====  ========  ==============================================================
0     OK        the last command completed
1     RUNNING   the command is running, and bit 0 is set
2     REFUSED   the address is outside the primary image and the user
                sector, and nothing was sent to the flash
3     UNKNOWN   the command code is not 1, 2 or 3, and nothing was sent
4     TIMEOUT   the flash still showed a write in progress 3 s after the
                erase or program was sent
====  ========  ==============================================================

The address record sits at the start of the user sector in the layout below.
Its CRC is the CRC-32 of the Ethernet FCS over bytes 0 to 15, stored most
significant byte first. At power-up the port reads the record, and its
addresses are used only when the magic and the CRC both match. A blank
sector, or one that a power cut left partly erased or programmed, fails the
check, and the build defaults apply. The host saves new addresses by erasing
the user sector and programming its first page with the record followed by
0xFF bytes, and they are used from the next power-up or reload.

======  =====  ============================================================
Offset  Bytes  Field
======  =====  ============================================================
0       4      magic 0x57464E41
4       2      reserved, zero
6       6      device MAC, first octet first
12      4      device IPv4 address, first octet first
16      4      CRC-32 of bytes 0 to 15
======  =====  ============================================================

The record fills ``FLASH_DATA`` words 0 to 4, so word 1 reads like
``MAC_HI``, word 2 like ``MAC_LO`` and word 3 like ``IP``. After the start-up
read, ``FLASH_DATA`` holds the record as it was read.

6 Data Packets
==============

Every data packet has the 24-byte header of specification section 7. A
frame's image packets go out in column order and are followed by its gate
packets. A flagged frame is sent like any other, with its flags in the
header. A snapshot frame is not imaged and sends no image or gate packets.
Its flags, with ``SNAPSHOT`` set, are seen in ``LAST_FLAGS`` and in the
header of every snapshot block.

Every packet of a frame carries the same flags, with one exception. A reset
of sram while the frame is read out replaces the rest of its sums by zero.
Every image packet from the first one that holds a zeroed sum on, and every
gate packet of the frame, then has ``SRAM_RESET`` added, and so may image
packets ahead of it that had not left when the reset came. The other
packets keep the earlier flags, so the host must take a frame's flags as
the union over its packets. ``LAST_FLAGS`` and
``FLAGGED_FRAMES`` are taken when the frame's accumulation ends, before its
readout, and do not see the added flag. The same reset flags the frame
being accumulated, which they do count. Whether a frame is folded into the
peak-hold image is decided from its flags when the envelope starts it, and
the reset abandons a fold under way (section 7).

The header fields that depend on the packet type are given below. C is the
number of columns in a packet and R the value of ``ROWS``.

=========  ============  ============  =================  ==================
Offset     Image (1)     Gates (2)     Peak hold (3)      Snapshot (4)
=========  ============  ============  =================  ==================
4          frame number  frame number  ``PEAK_COUNTS``    frame number
8          generation    generation    generation of the  generation
                                       last fold
10         frame flags   frame flags   0 or               frame flags
                                       ``SRAM_RESET``
12         first column  first column  first column       firing i
14         C = 4         C ≤ 32        C = 4              channel j
16         R             gates, 4      R                  first sample
18         packet index  packet index  packet index       block number b
20         COLUMNS / 4   ⌈COLUMNS/32⌉  COLUMNS / 4        1,024 · B
24         2·C·R bytes   4·C·gates     2·C·R bytes        2 bytes per sample
=========  ============  ============  =================  ==================

A gate packet carries, for each column in turn and each gate 0 to 3 within
it, the peak amplitude and then its row, 2 bytes each (specification section
2.9). The gate count in offset 16 keeps the format when more gates are used.
Gate packets are numbered from 0 within their frame, apart from its image
packets, and packet k starts at column 32·k.

A peak-hold packet carries the held amplitudes in the image layout, for the
columns and rows of the last completed fold, or 128 × 160 before the first
fold since power-up. A scan start keeps the grid and generation of the last
fold.
Its frame number field holds the value of ``PEAK_COUNTS`` when the readout
started. Its flags are zero, or ``SRAM_RESET`` when the peak-hold image is
not valid, which is the case from power-up, from a loss of the sram clock
and from a reset of img until the next scan start. Until the first fold of a scan has completed,
every amplitude is zero.

A snapshot holds, for every firing i and channel j, the ``RECORD_LEN``
conditioned samples of that record as 16-bit two's complement values. Each
record is sent as B = ⌈RECORD_LEN / 512⌉ blocks. Block k of the record
(k = 0 to B − 1) holds samples 512·k onwards, at most 512, and has block
number b = (i·32 + j)·B + k. Its sample count is the UDP payload length less
24, divided by 2.

Image and gate packets that cannot be sent before their frame's
accumulation region is needed again are dropped and counted in
``TX_DROPPED``, so the imaging chain never waits on the link, except that a
peak-hold readout waiting for a busy link holds the envelope's read of the
next frame, so later passes may be cut and flagged ``PASS_CUT``. A frame
whose records all arrive while the record queue is full is then neither
imaged nor sent, and its records are counted in ``PASS_CUT_COUNT`` alone, not
in ``TX_DROPPED``. Snapshot and
peak-hold packets wait for the link however long it takes and are never
dropped for want of it. They enter the transmit queue only between frames,
and only while fewer than two of them have yet to leave the link, so a
frame's image packets wait for at most the readout packet on the wire and
one more. An image or gate packet is dropped after waiting 100 µs for the
link, and at once when pass control takes up the frame two later, whose
first pass reuses the region. A packet already in the packet buffer, at
most two, is sent when the link is free, however long that takes.

While ``DEST_IP`` is zero, every image, gate, peak-hold and snapshot packet
is discarded as it reaches the head of the transmit queue, and it is
counted in neither ``TX_PACKETS`` nor ``TX_DROPPED``. ``TX_DROPPED`` thus
counts only packets lost on a busy link, and the frames imaged before a
host sets the destination do not add to it. A peak-hold readout or snapshot sweep asked for while
``DEST_IP`` is zero runs to its end with every packet discarded.

7 Snapshot and Peak Hold
========================

A snapshot is taken as follows:

1. The host writes ``SNAP_CONTROL`` bit 0. The state becomes requested.
2. At the next frame boundary the state becomes capturing, and every record
   of that frame is copied to the SRAM instead of imaged.
3. After the frame's last copy the state becomes held, and bits 31:16 give
   the number of blocks.
4. The host writes bit 2 to have every block sent in order, and bit 3 with a
   block number for each block it has missed. Imaging continues meanwhile.
   Requested blocks are sent ahead of the send-all sweep, each once per
   request, and up to 16 requests wait at a time.
5. The host writes bit 1 to release the snapshot. The blocks already handed
   to the transmitter, at most two, are completed, and no further block is
   sent.

The snapshot holds the records with the ``RECORD_LEN`` of its frame's
generation, and a channel whose ADC was lost holds conditioned zeros. The
frame's flags are those of the frame, with ``SNAPSHOT`` set, ``PASS_CUT`` when
a copy could not finish before the record's buffer was needed again, and
``SRAM_RESET`` when a reset of sram or img cut the copy. A snapshot frame
that loses every record on the full record queue is held at its end,
flagged ``PASS_CUT``, and its blocks are not defined. A reset of img
during the capture holds the snapshot at once with the records copied
before it, and its flags then also have ``IMG_RESET`` set. This includes a
snapshot frame with a record done but not yet copied. A snapshot requested
for a frame that has no record done yet, and a held snapshot, are kept
through a reset of img.

The peak-hold image keeps each pixel's largest corrected amplitude since the
scan start. A write of ``PEAK_CONTROL`` bit 0 starts a new scan and clears
``PEAK_COUNTS`` at once. The scan's first fold writes the frame's amplitudes
without comparing. A flagged frame is folded only when
``CONTROL.PEAK_FOLD_FLAGGED`` is set when the envelope starts reading it, and
it is then counted. A fold that cannot finish, because of a reset of sram or
img, is counted as abandoned, and each pixel it reached holds either its
earlier maximum or the maximum with the abandoned frame. When the abandoned
fold was the first of its scan, the next fold again writes without
comparing. Both counts saturate at 65,535.

A write of bit 1 sends the peak-hold image once, as ⌈COLUMNS/4⌉ packets of
type 3 in column order. The envelope starts no frame from the request until
the last packet has entered the transmit queue, so the image packets of that
frame are delayed, not dropped. For the full grid this takes 0.69 ms, and
the last packet leaves the link 22 µs later, 0.72 ms after the write. The
held words are read only in the readout slot of each bank, one read in
twelve sram cycles, so the 640 words of a packet take 16.0 µs of reads. A
packet is gathered whole before it enters the transmit queue in 6.5 µs, and
the reads stop once the merge and its FIFO are full, so a packet leaves every
21.7 µs, about twice its 10.96 µs on the link (1,370 bytes with preamble,
headers, FCS and gap).

8 Collisions
============

Where two requests can meet on one register, frame, SRAM bank or resource,
the outcome is given below. Where the order is free, the table says so, and
either order is correct.

======================================  =========================================================
Case                                    Outcome
======================================  =========================================================
S write during a commit                 Refused with status 2 from the ``COMMIT`` write until
                                        ``COMMIT_STATUS`` leaves ``PENDING``. The setting keeps
                                        its value, and the commit broadcast carries the values
                                        from before the write. D writes and reads proceed.
Second commit while one is pending      Code 2 (``BUSY``) until every stage uses the earlier
                                        generation. The earlier commit is not affected.
Commit whose frame F has started        Code 3 (``LATE``), the pending set is dropped.
img reset during a commit               Code 7 (``ABANDONED``) while the settings are streamed
                                        or converted. Once the target frame has been sent, the
                                        commit completes after the reset with code 0 or 3. The
                                        active settings are kept in both cases.
Commit to a snapshot frame              Applies as usual. A stage that does not work on the
                                        snapshot frame switches at the next frame it works on.
Snapshot request during a snapshot      Refused with status 2 until the host releases the
                                        snapshot. The snapshot held is not affected.
Release during a block                  The packets already handed to the transmitter, at most
                                        two (the one on the wire and one in the packet
                                        buffer), are completed, and no further one is sent.
Release before the snapshot is held     Refused with status 2. A request cannot be withdrawn,
                                        and the next frame fired is the snapshot frame.
img reset during a snapshot             A snapshot being captured, or whose frame has a record
                                        done, is held at once with its block count and
                                        ``SNAPSHOT``, ``IMG_RESET`` and ``SRAM_RESET`` set. A
                                        requested snapshot with no record of its frame done
                                        stays requested, and a held one stays held while a
                                        readout in progress is abandoned with the other packets
                                        of img.
Record while the record queue is full   The record is left out and counted in
                                        ``PASS_CUT_COUNT``, and the frame whose first or last
                                        records it hides is flagged ``PASS_CUT``, never
                                        ``IMG_RESET``.
Block request during a send-all         Every requested block is sent once, and the order is
                                        free.
Scan start during a fold                The fold in progress completes under the old scan and
                                        is not counted in the new one. ``PEAK_COUNTS`` clears
                                        at once, and the next fold is the new scan's first.
Peak-hold send during a fold            The readout starts when the fold has finished, so it
                                        never mixes two folds.
Frame start during a peak-hold readout  The envelope starts the frame once the readout's last
                                        packet has entered the transmit queue, and the frame is
                                        folded after that.
Peak-hold send during a readout         Refused with status 2. The readout in progress is not
                                        affected.
Scan start during a readout             The readout sends the image and ``PEAK_COUNTS`` as they
                                        were when it started.
sram reset during a peak-hold readout   The packets already handed to the transmitter, at most
                                        two (the one on the wire and one in the packet
                                        buffer), are completed, and no further one is sent,
                                        so the host sends again. A fold cut by the
                                        same reset is abandoned and counted.
sram reset during a frame's readout     Image packets from the first one that holds a zeroed
                                        sum on and every gate packet of the frame have
                                        ``SRAM_RESET`` added. Whether an earlier packet that had
                                        not left at the reset carries it is free (section 6).
sram reset during a snapshot readout    A block being sent completes, the block being gathered
                                        is dropped, and the send-all sweep and the block
                                        requests are cleared. The snapshot stays held, and the
                                        host asks again for the blocks it is missing.
Reset of a domain against a request     A request that reaches a domain in reset answers status
                                        3 and has no effect. A request that was executing when
                                        its domain was reset completes or answers status 3, and
                                        the order is free. It never stalls the bus and never
                                        takes effect in part.
eth reset or reload request             Acts after the last byte of its response has left the
                                        MAC (section 13.3). A retry is answered from the stored
                                        response, or with status 5 after a reload.
Repeated sequence number                The stored response is sent again and nothing executes,
                                        whatever the rest of the request holds (section 13.1).
Request while another executes          Dropped without a response (section 13.4).
RUN cleared mid-frame                   The frame completes its 32 firings and is imaged and
                                        sent. Firing then stops, and ``STATUS`` bit 0 clears
                                        when that frame has been sent.
RUN set while the last run is sending   A ``CONTROL`` write with RUN set is refused with status 2
                                        while ``STATUS`` bit 0 is set and either RUN is clear or
                                        the run has fired its last frame, because frame 0 would
                                        accumulate into the region still being read. A write
                                        during a run that is still firing is accepted.
FRAMES reached                          Firing stops after the last frame. RUN stays set, and
                                        ``STATUS`` bit 0 clears when the last frame has been
                                        sent. The host clears and sets RUN to run again.
Retrain request during imaging          ADC n is reset and trained again. Its channels record
                                        zeros, and every frame with a record in that time has
                                        ``ADC_RESET`` and bit 8+n set, until it rejoins at a
                                        frame boundary. A request for an ADC that is lost or
                                        training has no effect.
ADC loss during a record                Samples the ADC did not deliver are zero. The record
                                        completes when the other ADCs have written their last
                                        word. The frame has ``ADC_LOST`` and bit 8+n set. The ADC
                                        is retrained once its clock has been present for 1 ms
                                        and rejoins at a frame boundary.
Fault after a frame's last word         A loss, FCO or word-count fault or ADC reset up to 1 µs
                                        after a record's last word flags that record's frame
                                        (section 3.2).
Two requests on one SRAM bank           Imaging accesses go first, except that one cycle in
                                        twelve is kept for readout during a pass. The order
                                        within a bank follows specification section 12.
Trigger and interlock                   A trigger asserted when ``interlock_n`` goes low is
                                        released within three ref cycles. No flag is set.
Write of the device addresses           The response goes out with the old addresses, and the
                                        new ones apply from the next frame sent. A retry is
                                        answered at the new addresses from the stored response
                                        and never at the old ones (section 4 of this document).
                                        The record in the flash is not changed.
Flash request while the port is busy    A command, address or data write and a data read are
                                        refused with status 2 while ``FLASH_STATUS`` bit 0 is
                                        set, and the running command is not affected.
                                        ``FLASH_STATUS`` can be read at any time.
Reload request during a flash command   The response is sent, and ``reconfig_n`` is pulled low
                                        once the erase or program has finished or timed out.
                                        Flash requests in between are refused with status 2.
eth reset during a flash command        The command completes, because the flash port is
                                        cleared only at power-up.
Power cut during a flash erase or       The sector or page is left partly written. A user
program                                 sector in that state fails the record check, and a
                                        primary image fails to load, so the golden image boots.
Counter read while it counts            Either the old or the new value is returned, and the
                                        order is free.
======================================  =========================================================
