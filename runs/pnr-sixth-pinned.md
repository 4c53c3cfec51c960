<!-- ========================================================================
     pnr-sixth-pinned.md
     Record RAMs pinned, router1, the full design routes
     ======================================================================== -->

# Record RAMs Pinned, Router1, the Full Design Routes

With the halves and SRAM regions alone, the static placer put most record
block RAMs in the two lower block RAM rows and piled the trackers and
delay-and-sum channels round them, where router2 found its worst overuse.
The `pinned` part of `flow/floorplan.py` now binds the 128 record RAMs and
the 64 interpolation multipliers to fixed sites, four channels of each half
in each of the four block RAM rows, and the placer gathers each channel's
logic round its own RAMs. Router2 still diverged on that placement, but
router1, nextpnr's default, routed the complete design for the first time
since commit fd8b455.

## 1 Experiments

Placement and routing were run apart, with `nextpnr-ecp5 --no-route
--write` and then `--no-pack --no-place` on the written netlist, so that
several routers could start from one placement. The netlist is the
synthesis of commit ee502d8 (60,167 TRELLIS_COMB, 71%; 58,048 TRELLIS_FF,
69%; 186 DP16KD; 99 MULT18X18D). Every placement used the static placer
with timing-driven placement. The routing-only runs lost the clock
constraints that the packer derives from the PLLs, so their routers and
timing reports saw a 12 MHz default and their frequencies below are not
sign-off figures.

| Floorplan | Seed | Placement wire length | Router | Best overused wires (iteration) | Outcome |
|---|---|---|---|---|---|
| sram, halves | 1 | 734,494 | router2 | 18,142 (9) | stopped at iteration 10 |
| sram, halves | 4 | 686,874 | router2, alternate weights | 10,950 (30) | stopped at iteration 30 |
| sram, halves, pinned | 4 | 647,628 | router2 | 2,737 (19) | diverged, 13,710 at iteration 31 |
| sram, halves, pinned | 4 | 647,628 | router2, alternate weights | 5,816 (39) | stopped at iteration 43 |
| sram, halves, pinned | 4 | 647,628 | router1 | | routed in 57 minutes |
| sram, halves, pinned | 2 | 639,877 | router1 | | stopped after 42 minutes with 236,000 arcs left |
| sram, pinned | 4 | 640,774 | router1 | | routed in 90 minutes |
| sram, pinned | 1 | 629,625 | | | placed only |
| sram, halves, pinned | 3 | 646,165 | | | placed only |

Pinning cut the placed wire length by 6% to 12% and router2's lowest
overuse from 10,950 or more to 2,737 on the same seed. At router2's lowest
iteration the remaining congestion was split between the right
delay-and-sum side (10%), `read_pair` (10%), the trackers (9%) and the
record channels (7%), mostly in the tiles of columns 72 to 103 and rows 32
to 63, between SRAM bank B above and bank C below. The central snapshot
multiplexer put 577 cells into that area, so the snapshot words are now
gathered per half (commit 69c097c).

The routed seed of the routing-only run reached, against the 12 MHz
default, img 75.2 MHz, sram 127.7, eth 117.8, eth_rxc 136.0 and ADC 0 to 3
168.1, 204.5, 131.4 and 192.5 MHz. Its img path ran from the register
master's request through the register bank's address decode and ADC reset
status into a write enable (13.3 ns, ten cells), so the register bank now
registers the request and the unit states that decide its status on entry.

## 2 Full Runs

`make pnr` on commit 69c097c, all four seeds, static placer, router1,
floorplan sram, halves and pinned.

The design packs to 60,227 TRELLIS_COMB (72%), 58,241 TRELLIS_FF (70%),
186 DP16KD and 99 MULT18X18D. Placement took 17 to 20 minutes a seed with
three threads. Seeds 1, 2 and 3 routed in 66 to 78 minutes of router1.
Seed 4 routed slowly from the start, with batches of 1,000 arcs taking up
to ten minutes, and was stopped after 2 hours with 114,569 arcs left, so its
figures below are the placer's estimates.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 (est.) |
|---|---|---|---|---|---|
| clk_img | 100.0 | 65.2 | 72.8 | 68.5 | 54.7 |
| clk_sram | 160.0 | 119.2 | 107.2 | 123.6 | 88.1 |
| clk_eth | 125.0 | 124.0 | 101.2 | 114.0 | 73.9 |
| eth_rxc | 125.0 | 200.2 | 162.7 | 227.3 | 173.8 |
| adc_clk[0] | 120.0 | 150.1 | 172.6 | 167.3 | 130.9 |
| adc_clk[1] | 120.0 | 202.6 | 204.4 | 206.9 | 159.4 |
| adc_clk[2] | 120.0 | 165.1 | 199.8 | 174.3 | 104.9 |
| adc_clk[3] | 120.0 | 138.5 | 187.3 | 196.7 | 143.8 |
| ref_clk | 40.0 | 72.3 | 74.2 | 72.4 | 58.1 |

Hold is met on the three routed seeds (nextpnr's post-route analysis
reports no violation), and `scripts/cdc_delays.py` finds all 138 bounded
crossing groups within their bounds on each of them. Before commit
eee4135 that check reported the block-RAM FIFOs of the Ethernet port as
unsynchronized on every netlist, and the crossing delays above come from
rerunning it with the corrected check on the routed reports.

The imaging datapath is not among the ten worst endpoint groups of any
clock on any seed. The img misses are control paths that cross the die,
led by the register bank, as in these lines of seed 3:

```
| clk_img | Slack (ns) | Endpoints | Negative | Worst endpoint |
| u_reg_bank.answer_direct | -4.60 | 96 | 7 | u_reg_bank.answer_direct_TRELLIS_FF_Q_3.DI |
| u_reg_bank.shadow_ram | -2.54 | 174 | 24 | u_reg_bank.shadow_ram.0.0_DIB1_TRELLIS_FF_Q.DI |
| u_eth_port.u_core.u_image_tx.u_fifo.storage | -1.84 | 42 | 1 | ...storage.0.0.WEA |
| u_sram.u_peak.fold_word | -1.40 | 39 | 13 | u_sram.u_peak.fold_word_TRELLIS_FF_Q_7.CE |
| u_path_delay_gen.converter.active_groups | -1.05 | 12 | 6 | ...active_groups_TRELLIS_FF_Q_3.CE |
```

The register bank's request entry registers (commit 4724f89, after this
run) remove the address decode from the two worst groups. The sram misses
are the snapshot and peak-hold merge handshakes and the port entry
registers (984 endpoints, 94 negative on seed 3), whose cells the placement
spreads along the top and right edge between the three banks (SRAM green in
`runs/pnr-sixth-placement.png`, seed 3). The eth misses are the flash port's
busy and frame byte logic behind the register protocol's word address.

Seed 3, which routed fastest and best for sram, is now the committed seed.

## 3 Not Run

The netlist smoke test, the four-state run and the release cases were not
run on these netlists. No bitstream was packed, because `flow/pnr.sh` packs
only a committed seed that meets timing. The register
bank change was not taken through place and route.
