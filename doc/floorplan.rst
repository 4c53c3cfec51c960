.. ===========================================================================
.. floorplan.rst
.. Placement regions, bound sites and their history
.. ===========================================================================

=========================================
Weld Flaw Detector FPGA Image: Floorplan
=========================================

1 Design
========

The device grid of the LFE5U-85F runs from column 0 to 126 and from row 0
at the top to row 95. Block RAM sites lie on rows 22, 46, 70 and 82, 52 to a
row, and multiplier sites on rows 10, 34 and 58, also 52 to a row. ADCs 0
and 1 enter in bank 6 on the left edge and ADCs 2 and 3 in bank 3 on the
right edge, their pins between rows 47 and 77, so channels 0 to 15 are
recorded on the left and channels 16 to 31 on the right (pin and bank plan,
section 3).

The imaging core is split into two halves. Each half holds the records of
its 16 channels, the record word paths of its two ADCs, the delay-and-sum
side of both lanes that reads those records, and the trackers of both
path-delay lanes that feed that side. The two side sums of each lane meet
in the middle. The three SRAM bank controllers and their row FIFOs are kept
beside their pins: bank A at the top left, bank B at the top right and bank
C at the lower right. The record block RAMs and the interpolation
multipliers are bound to fixed sites, as are a few RAMs and registers that
the placer had put far from their logic.

``flow/floorplan.py`` holds the regions and the bound sites with their
reasons, and nextpnr runs it with ``--pre-place``. ``WFD_FLOORPLAN`` names
the parts to apply. ``flow/pnr.sh`` applies ``sram,halves,pinned`` by
default. The sram and halves regions are the only ones that legalise on
every seed, and the pinned part binds cells to sites, which the placer takes
as fixed. The other parts are kept for trials and are described in section
4.

2 Regions
=========

The regions of the default floorplan are listed below. Columns and rows are
inclusive. The regions are not exclusive, so a cell that no rule holds can
be placed anywhere, and the halves overlap the top regions on rows 20 to 24.

=========  ======  ==========  ========  ==============================================
Region     Part    Columns     Rows      Cells held
=========  ======  ==========  ========  ==============================================
left       halves  1 to 62     20 to 94  record channels 0 to 15, the record word paths
                                         of ADCs 0 and 1, snapshot half 0, the left
                                         side of both delay-and-sum lanes, trackers 0
                                         to 15 of both path-delay lanes
right      halves  64 to 125   20 to 94  record channels 16 to 31, the record word
                                         paths of ADCs 2 and 3, snapshot half 1, the
                                         right side of both delay-and-sum lanes,
                                         trackers 16 to 31 of both path-delay lanes
bank_a     sram    1 to 62     1 to 24   SRAM A controller and its row FIFO
bank_b     sram    64 to 125   1 to 24   SRAM B controller and its row FIFO
bank_c     sram    80 to 125   56 to 94  SRAM C controller and its row FIFO
=========  ======  ==========  ========  ==============================================

The reasons for each part are given below.

======  ======================================================================
Part    Reason
======  ======================================================================
sram    Holding the controllers and their row FIFOs at their pins took
        router2 from 12,891 to 1,773 overused wires on the same seed (run S1
        of ``runs/pnr-second-full.md``), and with them the first seed of the
        full design routed (``runs/pnr-first-routed.md``).
halves  The halves keep each record channel, its delay-and-sum channels and
        its receive trackers on the side of its ADC. Added to the sram part,
        they cut the wire length after annealing from 752,000 to 817,000 (run
        C) to 653,237 to 670,031 (run D), about a sixth, and router2's lowest
        overuse fell from 23,524 to 6,910 wires, and to 6,676 with its
        alternate weights (``runs/pnr-fifth-four-seeds.md``).
======  ======================================================================

Only logic, LUT RAM, block RAM and DSP cells are held. Pads, I/O logic and
the clock cells (CLKDIVF, ECLKSYNCB, DCCA) have fixed sites, mostly outside
the regions, and holding one would stall legalisation. A carry chain, a wide
multiplexer, a LUT RAM or a LUT with the flip-flop that takes its output is
placed as one cluster, and a cluster held in part or in two regions cannot
be legalised. Every cluster therefore takes the region of its first held
cell, which also covers the carry cells that the packer adds under names of
its own (``$nextpnr_CCU2C``).

3 Bound Sites
=============

The cells of the pinned part are bound to their sites before placement and
the placer treats them as fixed. They are listed below.

==============================  ======================================  ======================================
Cells                           Sites                                   Reason
==============================  ======================================  ======================================
Record block RAMs, four per     Each side spreads its 16 channels over  Left to the placer with the halves,
channel (two buffers, two       the four block RAM rows and four site   most record RAMs went to the two lower
parities), 128 in all           groups of each row. ADCs 0 and 2 take   rows and the trackers and delay-and-sum
                                rows 22 and 46, ADCs 1 and 3 rows 70    channels piled up round them. Binding
                                and 82. Groups 0, 2, 4 and 5 counted    cut the placed wire length by 6% to
                                from the left edge hold left channels,  12% and router2's lowest overuse on
                                groups 7, 8, 10 and 12 right channels.  seed 4 from 10,950 to 2,737, and
                                A channel's four RAMs are neighbours.   router1 routed the full design
                                                                        (``runs/pnr-sixth-pinned.md``).
Interpolation multipliers,      The multiplier sites of the channel's   As for the record RAMs. Every
two per channel (one per        RAM group column, on row 34 for RAM     multiplier is 12 or 24 rows from its
lane), 64 in all                rows 22 and 46 and on row 58 for RAM    channel's RAMs.
                                rows 70 and 82. The upper channel of a
                                column takes the first two sites of
                                the group, the lower one the last two.
Image FIFO RAMs of the image    The two free sites of row 22 nearest    Left to the placer, one went to row 46
transmitter, two                column 44, above the transmitter.       at the far right, and its read enable
                                                                        took 4.18 ns of routing (clk_eth
                                                                        113.8 MHz on seed 3 of 3edd37f,
                                                                        ``runs/pnr-ninth-registered-banks.md``).
Register bank shadow RAMs, two  The two free sites of row 22 nearest    Left to the placer they went to row 46
                                column 52, above the imaging core.      in the middle of the left half, and
                                                                        the bank's logic followed, 6% of the
                                                                        wire demand of the densest tile block
                                                                        (seed 1 of 065854f,
                                                                        ``runs/pnr-tenth-unit-mapping.md``).
ADC alignment reset registers,  Each ADC's alignment reset register is  On run N the alignment reset of ADC 2
one per ADC                     bound to a site beside its bank. The    was placed at (39,76) and (38,65) with
                                sites are given in                      its logic beside the bank at (117,88),
                                ``flow/floorplan.py``.                  and adc_clk[2] missed at 109.0 and
                                                                        117.9 MHz on seeds 2 and 4
                                                                        (``runs/pnr-eleventh-decode-copies.md``).
==============================  ======================================  ======================================

4 Trials Refused by the Placer
==============================

The parts and placer settings below were tried with nextpnr 0.11.1 and not
kept. The ADC, Ethernet and frame regions were meant to hold each ADC's
capture beside its pins, the Ethernet port by its pins on the left edge and
the frame path (frame reader, sum FIFOs, envelope and gates) in the top
centre between the banks. Their paths are cut by registers instead, so
that every path between the trainer and an ADC starts and ends at a
register of that ADC.

==============================  ==================================================  ==================================
Trial                           Outcome                                             Record
==============================  ==================================================  ==================================
halves and sram regions on the  Static placer, strict legalisation not finished     ``runs/pnr-second-full.md``, runs
netlists before the cluster     after 25 to 35 minutes. Heap placer, no legal       A, C, D, Q3 and Q4
rule                            placement for a carry cell, and on a later netlist
                                for a logic cell of record channel 0.
records, each channel's four    Static placer held 18% overlap in LUT RAM slices    ``runs/pnr-second-full.md``, runs
RAMs held in a group region     for 30 minutes. Heap placer placed, and router2     R1, R2 and R3
                                stood at 49,978 overused wires after three
                                iterations.
adc, eth and frame with sram,   Every static run stopped in strict legalisation     ``runs/pnr-third-floorplan.md``,
thirteen runs                   after 12 to 30 minutes. The heap placer found no    runs fp1 to fpD
                                legal site for a packer carry cell
                                (``$nextpnr_CCU2C_2184``), for a LUT of the frame
                                reader's ``take_next`` and for the ``arm``
                                flip-flop of ADC 0's lane monitor. Holding
                                flip-flops only did not help.
sram regions alone on commit    All four seeds held in strict legalisation for 2    ``runs/pnr-third-four-seeds.md``,
ab7d50a                         hours 10 minutes, then stopped. The same regions    run A0
                                had legalised within 9 minutes on the netlist of
                                the first routed run.
Heap placer capped at 65%       Placed, with the core spread but longer wiring.     ``runs/pnr-fifth-four-seeds.md``,
density with sram and halves    Router2 diverged after iteration 6.                 run E1
==============================  ==================================================  ==================================

The ADC, Ethernet and frame regions were not tried with the heap placer's
default attempt limit on the last rule, and the records part was not tried
again with the cluster rule.

5 Utilization by Region
=======================

``make pnr`` writes the cells placed in each region of the committed seed
(seed 3, ``flow/committed_seed``) to ``build/pnr/latest/regions_seed3.txt``,
counted by
``scripts/region_utilization.py`` from the placement and the sites that
``flow/dump_placement.py`` saves before routing. A cell counts for every
region whose box holds it, whether a rule holds it there or not. Runs
before commit a4d0991 saved no cell types and cannot be counted.

The sites in each region are given below. They were counted by
``scripts/region_utilization.py`` from the site list that
``flow/dump_placement.py`` wrote from nextpnr-ecp5 0.11.1 on a small test
design, since the sites do not depend on the design. Bank A's region and the
left half share rows 20 to 24, bank B's region and the right half likewise,
and bank C's region lies inside the right half.

======  ===========  ===========  =========  ===========
Region  Logic cells  Flip-flops   Block RAM  Multipliers
======  ===========  ===========  =========  ===========
left    33,184       33,184       108        54
right   33,184       33,184       100        48
bank_a  10,248       10,248       27         27
bank_b  10,248       10,248       25         24
bank_c  12,600       12,600       38         18
Device  83,640       83,640       208        156
======  ===========  ===========  =========  ===========

The cells placed in each region of seed 6 of commit 4601961 (run Y,
``runs/pnr-eighteenth-snapshot-hold.md``) are given below. The committed
seed was seed 3 until run P, seed 1 from run P, in which seed 3 missed
clk_sram, seed 3 again from run T, in which seed 1 missed clk_img and seed
3 had the largest clk_img margin of the four seeds that met every clock,
seed 2 from run W, the one seed of that run that met every clock, seed 4
from run X, the seed with the largest clk_img margin of the three that met
every clock, and seed 6 from run Y, whose smallest margin was the larger
of the two seeds that met every clock. Each move was made after its run.

======  =====================  =====================  =========  ===========
Region  Logic cells            Flip-flops             Block RAM  Multipliers
======  =====================  =====================  =========  ===========
left    24,682 (74%)           24,554 (74%)           92         51
right   24,617 (74%)           24,697 (74%)           94         41
bank_a  7,896 (77%)            7,368 (72%)            27         1
bank_b  7,739 (76%)            7,646 (75%)            25         3
bank_c  9,701 (77%)            9,741 (77%)            32         14
Device  62,238 (74%)           61,775 (74%)           186        98
======  =====================  =====================  =========  ===========

6 Placement Picture
===================

``scripts/placement_picture.py`` draws each placed seed at four pixels per
tile, row 0 at the top, and ``flow/pnr.sh`` writes the picture of the
committed seed. Each tile takes the colour of the unit that holds most of
its cells, and a cell belongs to the first unit in the legend below whose
instance prefix it matches. The newest committed picture is
``runs/pnr-eighteenth-placement.png``, seed 6 of run Y on commit 4601961.

======================  ===============  ============================================
Unit                    Colour (RGB)     Instances
======================  ===============  ============================================
Path-delay trackers     230, 90, 60      ``u_path_delay_gen.lanes[*].lane_unit.trackers``
Path-delay control      250, 170, 120    the rest of ``u_path_delay_gen``
Delay-and-sum lanes     70, 140, 230     ``u_das_core.g_lane``
Records                 120, 200, 250    ``u_das_core.u_records``
SRAM controllers        90, 200, 90      ``u_sram``
ADC capture             240, 220, 70     ``u_adc_capture``
Ethernet                200, 110, 220    ``u_eth_port``
Envelope and gates      150, 240, 200    ``u_envelope`` and ``u_gates``
Other                   170, 170, 170    every other cell, the register bank and
                                         pass control among them
No cell                 25, 25, 30       tile with no placed cell
======================  ===============  ============================================

The colours are red, orange, blue, light blue, green, yellow, violet, mint
and grey in the order of the legend, and empty tiles are near black. In the
picture of run M the block RAM and multiplier rows show as dark lines
dotted with the blocks placed on them. The Ethernet port lies in the upper
left and the SRAM controllers along the top right and down the right edge.
The envelope and gates sit near the top centre, and the trackers,
delay-and-sum lanes and records fill the middle rows of both halves. The
ADC capture fills the lower corners and the bottom rows.
