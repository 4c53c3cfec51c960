<!-- ========================================================================
     pnr-tenth-unit-mapping.md
     Unit mapping, snapshot hand-off and wire demand, full size
     ======================================================================== -->

# Unit Mapping, Snapshot Hand-Off and Wire Demand, Full Size

The ninth runs (`runs/pnr-ninth-registered-banks.md`) met every clock but
one on the committed seed of 3edd37f and missed img and sram on both routed
seeds of 995bdf4. The changes below were taken through `make pnr` with the
default settings (static placer, router1, floorplan sram, halves and
pinned, committed seed 3, `PNR_THREADS=2`). The runs overlapped each other
and two `.ci/run` dry runs on the 15-core machine. Seeds that stalled in
router1 were stopped.

| Run | Commit | Change |
|---|---|---|
| G | ab81894 | 44a4b58 with the snapshot entry's four load copies (fdeb1e6) taken out again, to measure them alone |
| H | 065854f | snapshot copy hand-off by counted places (`sram_copy_writes`, `sram_copy_lane`); copy FIFO word registered before its block RAM write; register bank target timer compares a count ahead; each unit of the top mapped by its own ABC run |
| I | 1a1ace4 | H with the register bank's two shadow RAMs bound to row 22 |
| J | f9651fb | I with `next_valid` of the register protocol and the peak idle flags over flops, one readout start copy per bank, and the snapshot read index registered once per half |
| K | e354714 | J with `slot0_done` of the bank as one logic term and a register slice between the gate unit and the Ethernet port |
| L | 878c219 | K with a delay lane's `running` and the records' `pending_valid` as one logic term each |

## 1 Synthesis

Without `--keep-hierarchy`, `read_slang` keeps as modules only those with
inout ports (ADC capture, Ethernet port, SRAM subsystem, banks and pins),
and inlines every other unit into the top. The per-module mapping of the
ninth runs therefore still mapped pass control, the register bank, the
geometry converter, delay-and-sum, the path-delay generator, envelope and
gates in one ABC run, which relaxed them to ten LUT levels. `flow/synth.sh`
now reads with `--keep-hierarchy`, keeps each unit of the top and each
bank and its pins, flattens everything inside a unit into it, and maps
each kept module on its own. Keeping every module apart was tried first
and gave deeper cones where a cone crosses module ports, for example 5 to
9 levels on the image FIFO's write side.

The deepest clk_img groups (`scripts/lut_depth.py`) on the RTL of 4ed77dc:

| Mapping | LUT4 | 10 levels | 9 levels | 8 levels | 7 levels |
|---|---|---|---|---|---|
| inlined units (ninth runs' flow, RTL of run G) | 31,759 | 5 groups | 8 | 11 | 35 |
| every module apart | 32,396 | 0 | 1 | 20 | 40 |
| units of the top apart (run H on) | 32,617 | 0 | 6 | 3 | 10 |

The register bank's `shadow_d` went from 10 levels to 5, pass control's
`queue_count` from 10 to 7 and the converter's index from 10 to 6. The
netlist keeps the names that the floorplan and `scripts/cdc_delays.py`
use: all 138 bounded crossing groups were found and met on every routed
seed of run H.

## 2 Results

Routed frequencies in MHz. Seeds left out did not route.

| Clock | Target | H s3 | H s1 | H s2 | I s2 | I s1 |
|---|---|---|---|---|---|---|
| clk_img | 100.0 | **101.5** | **101.8** | 92.9 | 90.9 | 91.4 |
| clk_sram | 160.0 | 141.9 | 148.3 | 149.0 | 136.4 | 133.7 |
| clk_eth | 125.0 | 108.5 | 101.9 | **133.2** | **136.1** | **132.8** |
| eth_rxc | 125.0 | 200.9 | 205.2 | 209.9 | 193.5 | 227.5 |
| adc_clk[0] | 120.0 | 147.1 | 147.1 | 143.8 | 136.4 | 152.8 |
| adc_clk[1] | 120.0 | 208.5 | 199.5 | 202.5 | 199.9 | 189.4 |
| adc_clk[2] | 120.0 | 152.1 | 164.2 | 157.3 | 150.2 | 161.3 |
| adc_clk[3] | 120.0 | 202.6 | 188.0 | 168.4 | 167.1 | 170.4 |
| ref_clk | 40.0 | 79.4 | 76.0 | 81.1 | 81.1 | 79.1 |

| Clock | Target | I s4 | J s2 | J s4 | K s3 | K s2 | K s1 | K s4 |
|---|---|---|---|---|---|---|---|---|
| clk_img | 100.0 | 97.3 | **104.0** | 96.3 | **110.3** | 96.6 | 99.2 | 93.3 |
| clk_sram | 160.0 | 146.2 | 153.5 | **167.0** | 154.9 | **177.5** | 159.7 | 157.9 |
| clk_eth | 125.0 | 120.3 | 120.0 | 123.4 | **125.3** | **129.1** | **132.8** | **133.0** |
| eth_rxc | 125.0 | 201.0 | 211.0 | 207.6 | 210.9 | 198.3 | 232.6 | 209.1 |
| adc_clk[0] | 120.0 | 148.8 | 152.9 | 161.1 | 138.7 | 155.8 | 172.8 | 146.3 |
| adc_clk[1] | 120.0 | 182.0 | 180.7 | 198.4 | 193.2 | 175.6 | 184.9 | 169.4 |
| adc_clk[2] | 120.0 | 150.4 | 155.7 | 158.6 | 133.7 | 125.9 | 136.7 | 168.1 |
| adc_clk[3] | 120.0 | 187.8 | 151.0 | 157.3 | 172.9 | 166.9 | 175.4 | 139.0 |
| ref_clk | 40.0 | 77.3 | 79.8 | 78.5 | 78.2 | 74.5 | 72.0 | 78.7 |

img, sram and eth figures in bold meet their targets. Run H packs to
61,781 TRELLIS_COMB (74%) and 61,271 TRELLIS_FF (73%), with 186 DP16KD and
98 MULT18X18D. Hold is met on every routed seed, and all 138 bounded
crossing groups are within their bounds on every routed seed of runs H,
I, J and K (`scripts/cdc_delays.py`). Run K packs to 61,815 TRELLIS_COMB
(74%) and 61,326 TRELLIS_FF (73%).

The table below gives each seed's place-and-route time, or for a stopped
seed the arcs left and router1's time when it was stopped.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| G | stopped, 33,949 arcs left at 5,489 s | stopped, 244,211 at 1,254 s | stopped, 166,240 at 1,266 s | stopped, 96,745 at 2,833 s |
| H | 4,139 s | 5,518 s | 3,407 s | stopped, 30,609 at 3,626 s |
| I | 4,126 s | 3,525 s | stopped, 31,118 at 4,051 s | 5,018 s |
| J | stopped, 168,304 at 1,113 s | 3,740 s | stopped, 233,220 at 1,587 s | 3,302 s |
| K | 3,477 s | 3,720 s | 3,421 s | 3,019 s |
| L | still routing at the end, 47,698 arcs left at 2,093 s | 3,078 s | 2,819 s | 3,534 s |

Every seed of run K routed, in 3,421 (seed 3), 3,720 (seed 2), 3,477
(seed 1) and 3,019 s (seed 4), the first run since the seventh in which
all four did.

Run L, seeds 3, 2 and 4, in MHz (seed 1 was still routing when the runs
had to end):

| Clock | Target | L s3 | L s2 | L s4 |
|---|---|---|---|---|
| clk_img | 100.0 | **101.8** | **106.7** | 95.2 |
| clk_sram | 160.0 | **162.3** | **161.8** | **164.3** |
| clk_eth | 125.0 | 113.2 | **128.9** | **142.4** |
| eth_rxc | 125.0 | 193.0 | 200.1 | 182.3 |
| adc_clk[0] | 120.0 | 149.0 | 154.5 | 159.9 |
| adc_clk[1] | 120.0 | 205.6 | 213.5 | 197.4 |
| adc_clk[2] | 120.0 | 147.1 | 147.1 | 135.2 |
| adc_clk[3] | 120.0 | 193.9 | 196.2 | 207.0 |
| ref_clk | 40.0 | 69.3 | 74.2 | 75.9 |

Seed 2 of run L is the first seed on which every clock meets its target
(nextpnr exit 0), with hold met and all 138 bounded crossing groups within
their bounds (`scripts/cdc_delays.py` run by hand on seeds 3, 2 and 4,
since `flow/pnr.sh` runs it only after every seed has ended). It placed
and routed in 3,078 s, seed 3 in 2,819 s and seed 4 in 3,534 s. Seed 4
met eth and sram and missed img on the records' tail count and tag
enables (-0.51 ns). Hold is met on all three. Run L packs to 61,807 TRELLIS_COMB
(74%) and 61,326 TRELLIS_FF (73%).

## 3 What the Reports Show

**Run H.** img met on seeds 3 and 1. On both seeds eth missed on the same
single flop as on seed 1 of 3edd37f: the register protocol's `next_valid`,
whose only loads are beside the port at (15,25), was placed at (64,67)
and its reset path took 8.18 ns of wire (-0.93 and -1.52 ns). The flop
had a local reset of its own, a control set that no slice near the port
had room for. Run J writes it as one logic term, and yosys then gives it
no reset and no clock enable. sram was led on all three seeds by the peak
unit's `ports_idle`, the AND of the three snapshot ports' idle flags,
which ABC had folded into a chain of five LUTs at the three ports:

```
clk-to-q 0.40  0.40 g_port[2].u_port.head_valid             (124,56)
routing  1.43  2.73 -> g_port[0] LUT                         (123,32)
routing  1.90  4.81 -> g_port[0] LUT                         (117,12)
routing  0.60  6.23 -> g_port[1] LUT                         (117,8)
setup          6.74 u_peak.u_banks.ports_idle                (117,8)
```

Run J registers each port's flag before the AND. The peak readout
counters' reset (`read_word` LSR, -0.34 ns) gets one start copy per bank.
The worst img path of seed 3 was the snapshot read flag, one register at
(97,36) that drove the record RAM addresses of both halves (5.91 ns to
channel 12 at (8,84), 0.35 ns slack). Run J keeps one copy per half.
Seed 2 missed img on the records' tail tag enable (-0.76 ns).

**Run I.** eth met on both routed seeds (136.1 and 132.8 MHz). img missed
on the gate unit's fetch, which waited on the image FIFO's ready from the
Ethernet port by the pins (rst_img copy, FIFO write reset and `image_ready`,
7.9 ns of wire to the gates at (109,23)), and on seed 1 on the register
bank's tap readback, whose address register sits at (17,17) by the register
bus crossing and whose tap registers sit by the ADCs at (22,91). sram
missed on the bank's `slot0_done`, a second lone flop with a reset of its
own, placed at (89,62) 40 tiles from its logic (-0.80 and -0.94 ns). Run K
writes it as one logic term and puts a register slice between the gate
unit and the Ethernet port.

**Run J.** sram met on seed 4 at 167.0 MHz, with the peak idle flags
over flops, and img met on seed 2 at 104.0 MHz with the snapshot index
copied per half. Neither seed met all three. Seed 4 missed img on the gate
unit's fetch again (-0.36 ns, fixed in run K) and eth on the image
transmitter's gate phase enable (-0.10 ns, a carry chain on the column
count). Seed 2 missed sram on the readout merge's spare flag into the
merge queue RAM at the far bank (-0.23 ns) and eth on the register
protocol's `request_we` (-0.05 ns), another single flop with a reset of
its own, placed at (63,59) while its logic sat at (37,44). The same form
limits img on two other paths of these seeds: a delay lane's `running`
at (74,61) with its reset logic at (69,92), and the records'
`pending_valid` at (70,50) with its reset logic at (47,18). `synth_ecp5`
has no option that keeps such flops without a local reset, so each was
rewritten in the RTL as it showed up. A check that finds every flop whose reset or
enable net has it as its only load, or a pass that moves such a reset into
the data input, would cover them all before place and route.

**Run K.** eth met on all four seeds (125.3 to 133.0 MHz) and hold and
every crossing on all four. The committed seed 3 met img at 110.3 MHz and
eth, and missed sram at 154.9 MHz. Seed 2 met sram at 177.5 MHz and eth,
and missed img at 96.6 MHz. Seed 1 missed sram by 0.01 ns (159.7 MHz)
and img at 99.2 MHz. No seed met all three, and the requirement of the
committed seed and one other is not met.

The limits that remain:

| Seed | Clock | Group | Slack (ns) | Cause |
|---|---|---|---|---|
| 3 | clk_sram | `u_sram.done_seen` | -0.21 with setup and skew | bank 2's pass done at (109,59) gathered with the other banks at (90,14), 3.27 ns of wire |
| 1 | clk_sram | snapshot lane `slot` | -0.01 | the lane's offset adder, with a register of lane 0 shared into lane 2's logic across the bank's side of the die |
| 1, 2 | clk_img | delay lane `running` | -0.06 | a single flop with its own reset placed at (73,51) and (49,50), its reset logic at (53,92) and (66,93), behind the issue enable and issue hold from pass control and the SRAM pixel input at the top |
| 4 | clk_img | records `record_tag` | -0.72 | the img reset copy from (29,3) through the record done reset at (57,72) and (57,28) |

```
seed 2, clk_img
clk-to-q 0.40  0.40 u_pass_control.issue_hold                 (64,19)
routing  3.58  3.97 issue_hold -> LUT                         (64,89)
routing  0.98  5.13 -> lanes[0].lane_unit.issue               (56,90)
routing  2.92 10.06 running LSR -> running flop               (73,51)
setup    0.29 10.35
1.58 ns logic, 8.77 ns routing
```

Placement picture: `runs/pnr-tenth-placement.png` (run K, seed 3).

**Run L.** With `running` and `pending_valid` written without a reset of
their own, the committed seed 3 met img (101.8 MHz) and sram (162.3 MHz)
and missed eth at 113.2 MHz, and seed 2 met every clock. The eth limit
of seed 3 is the image transmitter's `gate_phase` enable: the column
count at (9,38), its compare carry chain at (5,2) and the flop at (32,37),
7.16 of 8.83 ns in routing. The same group was -0.10 ns on seed 4 of
f9651fb. The requirement of the committed seed and one other is therefore
still one clock short on the committed seed.

```
seed 3, clk_eth
clk-to-q 0.40  0.40 u_image_tx.columns[4]                     (9,38)
routing  2.81  3.21 -> next_columns compare carry             (5,2)
routing  2.89  8.83 gate_phase CE -> gate_phase               (32,37)
1.67 ns logic, 7.16 ns routing
```

## 4 Wire Demand

`flow/dump_placement.py` now also writes each net's bounding box, and
`scripts/wire_demand.py` sums the RUDY estimate of each placement by
blocks of 8 × 8 tiles and by unit. The mean tile demand is 96 to 101 on
every placement of runs G to K. The densest blocks lie in the imaging core
on both sides of the centre spine (columns 40 to 47 and 72 to 87, rows 40
to 71), at 9,400 to 10,600 against a die mean of about 6,200 per block.
Their demand comes from the delay-and-sum lanes (15 to 40%), the
path-delay generator's lanes (13 to 37%), the record channels (12 to
18%), the record read pairs (4 to 12%) and the delay words (3 to 7%).

The stalled seeds are not denser by this estimate. On run G's placements
the densest block held 10,304 (seed 2, stopped at 244,211 arcs), 9,898
(seed 3, stopped at 166,240) and 9,833 (seed 1, which got furthest). Run
H's seed 4, which stalled, had 10,317, and its seed 1, which routed,
10,382. All four seeds of run K routed with densest blocks of 9,841 to
10,546, the highest of any placement measured. What stalls router1 is therefore not the total demand of a block
but something more local that this estimate does not show.

The path-delay generator is the plan's next lever while seeds stall. The
1/8-sample quantum of the specification removes the widest of the six fine
root steps and two bits of the excess from each of the 64 trackers, about
27 of their 139 carry halves, so it would take an estimated 15% off the
trackers, or 2 to 4% off the demand of the densest blocks. That is smaller
than the spread between seeds, it changes the imaging chain from the
geometry converter to the interpolation weights, and it needs its own
specification, review and model figures. It was not made in these runs.

## 5 Checks and What Was Not Run

`.ci/run` on a clean clone of 065854f (run H's RTL and flow) passed every
stage in 36 minutes, on a clean clone of e354714 (run K's RTL, flow and
floorplan) in 41 minutes, and on a clean clone of the tree of 878c219
(run L) in 35 minutes. The unit testbenches of each changed unit
were run on every RTL change. The changes of runs J and K were placed and
routed while their tests ran, and all of them passed. The Murphi models
were not rerun, because no stage, bypass or stall of the bank's pipeline
changed. No out-of-context run was made with the unit mapping, and no
netlist simulation of the new netlist.
