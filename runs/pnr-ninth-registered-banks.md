<!-- ========================================================================
     pnr-ninth-registered-banks.md
     Registered bank paths and per-module mapping, full size
     ======================================================================== -->

# Registered Bank Paths and Per-Module Mapping, Full Size

The eighth runs (`runs/pnr-eighth-enables.md`) met img on two seeds and
eth on six, but sram on none (151.8 MHz at best against 160), and the
committed seed 3 missed img on every run. Most of each sram path was wire
between the three bank controllers, which sit at their pins, and the
shared engines in between. The changes below were taken through `make pnr`
with the default settings (static placer, router1, floorplan sram, halves
and pinned, committed seed 3, `PNR_THREADS=2`).

| Run | Commit | Change |
|---|---|---|
| E | 3edd37f | every signal that enters a bank from across the die passes a plain register (link reset, rows, frame start, region, pixel count, credits); snapshot port accesses registered as they are pushed; frame reader busy from its own copy of the pixel count; snapshot write lanes per bank with the offset added on load; readout merge words registered on arrival; link reset copies one LUT from flops; register bank class decode from page flags registered a cycle ahead; envelope output through a register slice; each module mapped by its own ABC run (`flow/synth.sh`) |
| F | 995bdf4 | peak entry stage flag and snapshot entry take written a cycle ahead, the take in four register copies; readout merge fetch one LUT over flops; image FIFO RAMs bound to row 22 next to the image transmitter; net aliases kept after the flatten |

## 1 Synthesis

`synth_ecp5` maps the flattened design in one ABC9 run, and ABC relaxes
every cone up to the delay of the deepest one (`Del = 5237.00` in the log,
about seven LUT levels). A 160 MHz cone could therefore take the depth of
a slow ref_clk cone, and ABC shared LUTs between units placed far apart:
on seed 4 of 53e2b49 the frame reader's busy flag ran through a LUT placed
in bank 2, 6.9 ns of wire. A delay target (`abc9 -D 3000` and `-D 2400`)
changed nothing, because the target cannot be below the deepest cone.
`flow/synth.sh` now runs `synth_ecp5 -noflatten` and flattens afterwards,
so each module is mapped on its own. On the RTL of 5021611 the deepest
clk_sram group went from 7 to 6 LUT levels and clk_eth from 8 to 7, with
31,797 LUT4 against 31,506 (`scripts/lut_depth.py`, yosys `stat`). On
3edd37f every group of the bank's select stage is 4 levels or fewer in the
full netlist, against 7 when `flow/ooc_sram.sh` maps the flat unit.

The first netlist of this form was cleaned with `opt_clean -purge`, which
dropped the net aliases of each instance. A synchronizer's second flop
was then named only by its parent's net, and `scripts/cdc_delays.py`
reported 230 structure failures on the routed design of run E. The clean
now keeps the aliases (commit 995bdf4). Run E's crossing delays were
computed from the same RTL synthesized with the aliases kept, which gives
the same cells and names.

## 2 Results

Routed frequencies in MHz.

| Clock | Target | E s3 | E s1 | F s3 | F s2 |
|---|---|---|---|---|---|
| clk_img | 100.0 | **100.6** | **104.7** | 90.5 | 93.6 |
| clk_sram | 160.0 | **164.2** | 135.1 | 138.6 | 148.8 |
| clk_eth | 125.0 | 113.8 | 97.0 | 123.0 | **127.6** |
| eth_rxc | 125.0 | 164.3 | 176.5 | 195.8 | 175.0 |
| adc_clk[0] | 120.0 | 153.3 | 135.4 | 144.6 | 148.5 |
| adc_clk[1] | 120.0 | 218.8 | 164.4 | 185.0 | 193.4 |
| adc_clk[2] | 120.0 | 157.0 | 136.6 | 169.9 | 148.4 |
| adc_clk[3] | 120.0 | 196.5 | 176.7 | 179.9 | 202.9 |
| ref_clk | 40.0 | 78.9 | 79.9 | 71.1 | 75.8 |

img, sram and eth figures in bold meet their targets. Run E packs to 60,879
TRELLIS_COMB (73%) and 60,675 TRELLIS_FF (73%), with 186 DP16KD and 98
MULT18X18D. Hold is met on every routed seed: nextpnr's post-route
analysis reports no hold or minimum-delay violation. All 138 bounded
crossing groups are within their bounds on every routed seed
(`scripts/cdc_delays.py`).

Seed 3 of run E placed and routed in 4,545 s and seed 1 in 8,194 s. Seed
4 was stopped in router1 with 174,326 arcs left after 1,000 iterations
had taken 850 s, and seed 2 was still routing with 19,863 arcs left when
the runs had to end. Run F started 90 minutes after run E. Seeds 1 and 4
of run F were stopped in router1 with 209,966 and 219,960 arcs left, at
150 and 635 s per 1,000 iterations. Seeds 3 and 2 of run F routed in
4,572 and 4,383 s. Both routed seeds of run F meet hold and all 138
bounded crossing groups.

## 3 What the Reports Show

**Run E, seed 3.** clk_sram met its target for the first time on any
seed, 164.2 MHz, and clk_img met on the committed seed for the first time,
100.6 MHz. The worst img path now starts at pass control's issue hold and
ends at a path-delay lane's running flag (0.35 ns slack, 8.54 ns of wire).
The sram groups are all positive, led by the peak-hold link reset copy
(0.16 ns) and the snapshot entry's lane flags (0.25 ns). clk_eth missed,
113.8 MHz, on the image FIFO's read enable:

```
clk-to-q 0.40  0.40 u_image_tx.u_fifo.stage_full              (46,11)
routing  ...        counted, packet_ready, fetch_more         (42,5)
routing  4.18  8.53 u_image_tx.u_fifo.fetch -> storage.0.1    (105,46)
setup    0.26  8.79 storage.0.1.CEB
1.37 ns logic, 7.42 ns routing
```

One of the FIFO's two RAMs was placed on row 46 at the far right, and its
output register group (`rd_data`, -0.72 ns) followed it. Run F binds both
RAMs to the free sites of row 22 nearest column 44, above the transmitter.

**Run E, seed 1.** img met (104.7 MHz). sram missed at 135.1 MHz on the
bank's slot flag reset (`slot0_done`, -0.86 ns) and eth at 97.0 MHz on a
single flop of the register protocol (`next_valid`) that the placer put
at (47,77), 4.27 ns from the rest of the port at (16,15).

**Run F.** The FIFO RAMs sat on row 22 at columns 35 and 37 as bound,
and the image FIFO no longer limits eth: seed 2 met eth at 127.6 MHz and
seed 3 reached 123.0. img and sram fell on both seeds. On seed 3 the sram
limit is the snapshot entry's new load copies and take (`entry_load` -0.97
ns, `entry_take` -0.84 ns), which the placement spread from the lanes they
enable, and img is limited by the snapshot copy FIFO's write enable
(`u_copy.g_ram` CEA, -0.89 ns) and the register bank's target timer
(-0.27 ns). The figures of one commit move by 10 to 15% between seeds, so
run F does not show whether its RTL changes help on their own. Placement
picture: `runs/pnr-ninth-placement.png` (run E, seed 3).

## 4 Checks and What Was Not Run

`.ci/run` on a clean clone of 3edd37f passed every stage but `make xcheck`:
Icarus 13 could not compile the packed array parameters of the register
bank's class decode. 1237b9a writes the classes as plain OR terms, and
`make xcheck` passed on it.
`.ci/run` on a clean clone of 58d4faf, the RTL of run F, passed every
stage in 72 minutes. The floorplan and the synthesis clean of 995bdf4
came after it; CI does not use the floorplan, and run F packed and placed
the netlist of the new clean. No out-of-context run was made of run F's
floorplan or of the slice. The Murphi models were not rerun, because no
stage, bypass or stall of the bank's pipeline changed.

