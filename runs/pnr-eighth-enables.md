<!-- ========================================================================
     pnr-eighth-enables.md
     Enables, readies and resets over flops, four full-size runs
     ======================================================================== -->

# Enables, Readies and Resets Over Flops, Four Full-Size Runs

The seventh runs (`runs/pnr-seventh-registered.md`) left img at 79.0 MHz at
best, limited by the register bank, sram at 135.9 MHz, limited by the
snapshot copy queues and FIFO flags, and eth one seed short of its target.
The changes since then were taken through `make pnr` in four runs, each
with the default settings (static placer, router1, floorplan sram, halves
and pinned, committed seed 3). Runs B, C and D set `PNR_THREADS=2`.

| Run | Commit | Change |
|---|---|---|
| A | 79b63b3 | register bank decode in a register stage with one-hot read selects and an AND-OR read word, power-up fill in two stages; SRAM readies and takes over flops (`runs/ooc-sram.md`); Ethernet header shift registers, registered grant and image FIFO write pointers (`runs/ooc-eth.md`); imaging control enables (`runs/ooc-das.md` section 7) |
| B | cde07d7 | register bank entry status from address-class and refusal flags registered beside the decode; record length checked from words-left flags; frame reader queue levels in one process per bank (no logic change) |
| C | 831de93 | flash port time-out flagged in a flop |
| D | 53e2b49 | eight kept copies of the img reset synchronizer's last stage, one per unit |

The runs shared the machine with each other, with `.ci/run` on clean
clones and with an out-of-context run of `das_core`, at a load of 30 to
42 on 15 cores, so their run times are longer than those of a run alone.
Seeds that stalled in router1 were stopped.

## 1 Results

Routed frequencies in MHz. A seed that did not route is left out.

| Clock | Target | A s3 | A s4 | B s2 | B s3 | B s4 | C s1 | C s2 | C s3 | D s4 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_img | 100.0 | 96.3 | 81.8 | 90.9 | 91.5 | **102.6** | **104.5** | 89.3 | 92.8 | 94.9 |
| clk_sram | 160.0 | 139.0 | 143.0 | 151.8 | 137.4 | 132.9 | 126.5 | 135.8 | 132.7 | 125.0 |
| clk_eth | 125.0 | **132.9** | 115.1 | **134.0** | 121.3 | 119.8 | **137.3** | **134.7** | 119.3 | **130.2** |
| eth_rxc | 125.0 | 223.4 | 212.1 | 206.9 | 211.9 | 221.7 | 212.4 | 220.6 | 220.2 | 218.7 |
| adc_clk[0] | 120.0 | 136.8 | 161.5 | 162.4 | 148.7 | 160.2 | 165.2 | 159.8 | 164.2 | 173.9 |
| adc_clk[1] | 120.0 | 208.7 | 205.6 | 194.1 | 200.1 | 197.6 | 199.7 | 207.9 | 200.5 | 208.7 |
| adc_clk[2] | 120.0 | 126.5 | 164.4 | 160.5 | 151.1 | 150.2 | 129.5 | 137.4 | 162.8 | 160.3 |
| adc_clk[3] | 120.0 | 195.4 | 188.1 | 184.7 | 199.8 | 199.7 | 133.0 | 179.7 | 205.9 | 198.8 |
| ref_clk | 40.0 | 76.2 | 71.5 | 81.0 | 81.5 | 77.5 | 81.7 | 84.0 | 62.6 | 73.8 |

img and eth figures in bold meet their targets. Seed 1 of run C is the
first seed on which every clock but sram meets its target.

Run A packs to 60,667 TRELLIS_COMB (72%) and 59,600 TRELLIS_FF (71%), run
B to 60,608 and 59,613, with 186 DP16KD and 98 MULT18X18D. Hold is met on
every routed seed: nextpnr's post-route analysis reports no hold or
minimum-delay violation. `scripts/cdc_delays.py` finds all 138 bounded
crossing groups within their bounds on every routed seed of runs A and B; for runs C and D see below.

Run times of the routed seeds, placement and routing together: A 8,793
and 8,386 s (seeds 3 and 4), B 9,002, 6,473 and 4,523 s (seeds 2 to 4), C
7,904, 9,973 and 7,027 s (seeds 1 to 3), D 5,093 s (seed 4). Router1
stalled on the others: seed 1 of run A was stopped with 259,697 arcs left,
seed 2 of run A with 90,869 and seed 1 of run B with 54,309. Seed 4 of run
C (38,774 arcs left) and seeds 1 to 3 of run D (28,532, 173,902 and 41,379
arcs left, each at 10 to 15 minutes per 1,000 iterations) were still
routing when the runs had to end, and are reported as not routed. On run D
only seed 4 routed, so the committed seed 3 has no routed figure on the
last commit. The crossing delays of runs C and D were computed with
`scripts/cdc_delays.py` on each routed seed by hand, since `flow/pnr.sh`
computes them only once every seed has ended: all 138 bounded groups are within their bounds on seeds 1 to 3 of run C and seed 4 of run D.

## 2 What the Reports Show

**Run A.** On seed 4 the worst img group was the register bank's entry
status (`u_reg_bank.entry_status_d`, -2.22 ns): its refusal decode ran
from `address_q` through nine LUT levels by `scripts/lut_depth.py`,
including a 16-bit compare of the snapshot length. Run B registers the
address class and each refusal condition side by side and forms the
status from those flops. On seed 3, the committed seed, img reached 96.3
MHz, led by the frame reader's column counter (`u_sram.u_output.frame_column`,
-0.23 ns), the snapshot copy FIFO's RAM enable and the envelope's flush
counter. Its critical path started at the img reset:

```
clk-to-q 0.40  0.40 u_sram.u_reset.link_rst_img           (33,48)
routing  3.22  3.62 u_sram.link_rst_img -> envelope       (79,33)
routing  ...        amp_room, accept (envelope, frame reader)
setup    0.29 10.38 u_envelope.flush_count LSR            2.12 ns logic, 8.26 ns routing
```

eth met on seed 3 at 132.9 MHz and missed on seed 4 (115.1 MHz) on the
image transmitter's reader state (-0.69 ns). sram reached 139.0 and 143.0
MHz, led by the frame reader's queue levels, the snapshot write queue
heads and the port heads (-0.47 to -0.94 ns).

**Run B.** img met for the first time on the full design: 102.6 MHz on
seed 4, every img group with positive slack, the least the register bank's
new `class_plain_d` (0.39 ns) and the sum FIFO control (0.40 ns). On seed 3
the same handshake chain as in run A left img at 91.5 MHz, now from the
synchronizer flop of `rst_img` itself:

```
clk-to-q 0.40  0.40 rst_img                                (7,49)
routing  4.66  5.06 rst_img -> peak-hold packets           (86,20)
routing  0.81  6.26 image_tx writer -> envelope credit     (99,20)
routing  1.05  9.64 u_envelope.accept -> frame reader      (80,4)
setup    0.29 10.93 u_sram.u_output.frame_row LSR          1.94 ns logic, 8.98 ns routing
```

The one `rst_img` flop drove every img unit, and several units gate their
ready or valid outputs with it, so the reset net sat in the longest
handshake of the design. Run D gives each unit its own copy of the
synchronizer's last stage, set and released in the same cycle, so that
each copy can be placed near its unit. On seed 2, img reached 90.9 MHz,
led by the snapshot copy FIFO's write enable, whose `wr_accept` ran
3.56 ns across the die to the FIFO RAM (-0.84 ns), and the register bank's
address class decode (-0.55 ns).

eth met on seed 2 (134.0 MHz) and missed on seeds 3 and 4 (121.3 and 119.8
MHz). On seed 4 the worst eth path ran from the flash port's time-out
counter through a 29-bit compare and 2.96 ns across the die into the
enable of the flash status code (-0.35 ns); run C flags the time-out in a
flop. sram reached 151.8 MHz on seed 2, its best so far, led by the
peak-hold stage go flag (-0.34 ns), the bank's frame read region and the
port's bank flags; on seed 4 the snapshot entry's `lane_clear` loop ran
twice across 50 columns (2.39 and 2.73 ns of routing, -1.27 ns).

**Runs C and D.** Run C met img and eth together on seed 1 (104.5 and
137.3 MHz) and eth on seed 2 (134.7 MHz); the flash status code left the
eth worst lists. On seed 1 sram reached only 126.5 MHz, led by the
snapshot write queue heads (-1.66 ns on 48 endpoints), the bank's
`slot0_done` reset and `frame_left` enable. The committed seed 3 reached
img 92.8 MHz. Run D (reset copies) routed only seed 4: img 94.9 MHz, led
by the register bank's `class_plain_d` (-0.54 ns, the 16-bit address
compare of the class decode) and the frame reader's region and row
enables, eth met at 130.2 MHz and sram 125.0 MHz. Whether the reset copies
remove the reset net from the handshake on the seeds where it limited img
is not known from this one seed.

Across the nine routed seeds img met on two, eth on six and sram on none.
No seed met every clock, and the committed seed 3 met neither img nor sram
on any run.

## 3 Logic Levels

`scripts/lut_depth.py` counts LUT4, multiplexer and carry levels from
register to register in the synthesized netlist. On run A it gave, for
clk_img, six endpoint groups of nine levels and 27 of eight, for clk_sram
eight groups of seven, and for clk_eth one group of ten (the image
transmitter's reader state) and five of eight. The img groups of nine
levels were the envelope's flush counter and the frame reader's damaged
flag, both behind the image stream's ready chain, the register bank's
entry status, fixed in run B, and the path-delay generator's geometry
converter. The record buffers' record flags and tail tag had ten levels
out of context, from an adder and compare of the word count; run B
replaces them with words-left flags.

## 4 Placement

The placement of run B seed 3 is in `runs/pnr-eighth-placement.png`.

## 5 Not Run

No bitstream was packed, because `flow/pnr.sh` packs only a committed
seed that meets timing. The netlist smoke test, the four-state run on the
netlist and the release cases were not run on these netlists. The
sensitivity of the results to the machine load was not measured.
