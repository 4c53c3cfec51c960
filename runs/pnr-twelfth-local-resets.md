<!-- ========================================================================
     pnr-twelfth-local-resets.md
     Local reset registers and bound ADC resets, full size
     ======================================================================== -->

# Local Reset Registers and Bound ADC Resets, Full Size

Seeds 1 and 2 of run M (0cd4656, `runs/pnr-eleventh-decode-copies.md`)
missed img on the register bank's shared decode term and sram on the PLL
reset and the readout merge's queue enable. Both runs below used `make pnr`
with the default settings (static placer, router1, floorplan sram, halves
and pinned, `PNR_THREADS=2`, seeds started in the order 3, 2, 1, 4), on the
15-core machine shared with testbench runs.

| Run | Commit | Change |
|---|---|---|
| O | dfbdd69 | the register bank's three kept address copies and the local PLL reset register of the SRAM link logic (from run N); the readout merge moves a queue's read latch into its head only while the head is empty; each ADC's alignment reset register bound four columns in from the middle of its lanes, and the alignment logic takes it through a kept local register |
| P | de472b3 | O with the records control block taking the img reset through a kept local register, and the ADC eye ring moving on the state alone, outside the reset |

## 1 Causes and Fixes

**Readout merge.** On seed 1 of run M the output enable of a queue RAM was
a LUT over the turn, the take and the queue flags. The latch now moves into
the head only while the head is empty, so the enable is one LUT over the
queue's own two flags. The next turn of a bank comes at least six cycles
after its pop, and the head is full again two cycles after it.

**ADC alignment reset.** In run N the reset register of ADC 2 was placed in
the middle of the die. Run O binds each group's `rst_align` to a flop site
beside its lanes, at (4, 55), (4, 71), (122, 55) and (122, 71), and the
alignment logic takes it through a kept register of its own. Commands stay
gated by the input reset, which the local copy follows a cycle later, so a
command in the first cycle after release is not lost. On seed 4 of run O the
local register at (24, 31) still reached the eye ring's enables, because the
ring was written inside the reset's else branch:

```
seed 4 of dfbdd69, adc_clk[0], 8.13 ns (123.0 MHz)
clk-to-q 0.40  0.40 g_adc[0].u_group.u_align.rst_local        (24,31)
routing  2.60  2.99 -> run_start enable                        (16,72)
routing  1.36  4.53 -> best_start enable                       (33,72)
routing  3.42  8.13 u_align.best_length CE                     (66,36)
```

Run P moves the ring on the state alone. A reset cycle that moves it costs
nothing, because the first tap of a scan starts every lane afresh.

**Records reset.** On the committed seed 3 of run O the img reset copy of
the clock unit reached the record tag LSR terms across the die:

```
seed 3 of dfbdd69, clk_img, 10.14 ns (98.6 MHz)
clk-to-q 0.40  0.40 u_clock_reset.rst_img_copy                 (17,15)
routing  4.89  5.29 -> record_done LSR term                    (56,83)
routing  1.91  7.38 -> record_done LSR term                    (57,47)
routing  2.58 10.14 u_records.record_tag LSR                   (67,85)
```

Run P gives the control block of the record buffers its own kept reset
register. The ADC record channels keep the shared copy.

## 2 Results

Routed frequencies in MHz. Figures of seeds that did not route are not
given. Bold figures of the fast clocks meet their targets.

| Clock | Target | O s3 | O s1 | O s4 | P s3 | P s1 | P s4 |
|---|---|---|---|---|---|---|---|
| clk_img | 100.0 | 98.6 | **111.3** | **102.6** | **113.0** | **110.4** | **109.4** |
| clk_sram | 160.0 | **167.4** | **161.7** | **172.9** | 153.1 | **178.9** | **171.8** |
| clk_eth | 125.0 | **137.0** | **135.9** | **139.3** | **144.8** | **135.8** | **131.2** |
| eth_rxc | 125.0 | 205.7 | 196.5 | 212.5 | 173.2 | 183.4 | 205.9 |
| adc_clk[0] | 120.0 | 152.1 | 169.1 | 123.0 | 162.6 | 141.3 | 146.5 |
| adc_clk[1] | 120.0 | 195.2 | 186.2 | 184.2 | 195.8 | 183.0 | 197.6 |
| adc_clk[2] | 120.0 | 158.7 | 153.4 | 174.6 | 170.8 | 175.5 | 144.9 |
| adc_clk[3] | 120.0 | 199.1 | 176.5 | 205.0 | 194.0 | 187.3 | 186.7 |
| ref_clk | 40.0 | 78.9 | 78.4 | 73.0 | 84.4 | 77.8 | 75.9 |

On de472b3 (run P) seeds 1 and 4 meet every clock (nextpnr exit 0), with
hold met and all 138 bounded crossing groups within their bounds. Seed 3
misses clk_sram at 153.1 MHz on a link reset copy at (88,24) that reaches
the peak readout merge's spare register at (80,53) through two LUTs at
(105,64), 5.5 of 6.5 ns in routing. Seed 2 stalled in router1 on both runs:
on run O it was stopped after 1,885 s with 176,417 arcs overused at 484 s
per 1,000 iterations, and on run P it ran to the 4-hour limit with 21,604
arcs overused at 887 s per 1,000 iterations. The summary of
`scripts/pnr_report.py` for run P:

```
| Seed | Exit | Routed | Time (s) | Hold violations | Crossing delays | Clocks failing |
| 3 | 1 | True | 5050 | 0 | PASS | clk_sram |
| 2 | 124 | False | 14400 | not routed | not routed | clk_sram, adc_clk[2], adc_clk[1], clk_eth, clk_img |
| 1 | 0 | True | 4011 | 0 | PASS | none |
| 4 | 0 | True | 8056 | 0 | PASS | none |
```

The committed seed is now seed 1 (`flow/committed_seed`), because seed 3
misses clk_sram on the final RTL and seed 1 has the larger img margin of
the two seeds that meet every clock. Its longest paths are 9.06 ns on
clk_img (a tracker's `excess_head`), 5.59 ns on clk_sram (the sum FIFO RAM
write) and 7.36 ns on clk_eth (the image transmitter's `loads_left`). The
bitstream of seed 1 packs with `ecppack --compress` (1,828,144 bytes), by
hand with the command of `flow/pnr.sh`, since the script packs the seed
that was committed when the run started. Run P packs to 61,882 logic cells
(74%), 61,402 flops (73%), 186 block RAMs and 98 multipliers. The netlist
of run P has the MD5 97b157dc6a37ce9d0f8ad41119963fca.

Placed cells of seed 1 by region, from `scripts/region_utilization.py`:

| Region | Logic cells | Flops | Block RAM | Multipliers |
|---|---|---|---|---|
| bank_a | 7,782 of 10,248 (76%) | 7,229 (71%) | 27 of 27 | 1 of 27 |
| bank_b | 7,718 of 10,248 (75%) | 7,383 (72%) | 25 of 25 | 2 of 24 |
| bank_c | 9,590 of 12,600 (76%) | 9,634 (76%) | 31 of 38 | 17 of 18 |
| left | 24,499 of 33,184 (74%) | 24,645 (74%) | 93 of 108 | 50 of 54 |
| right | 24,517 of 33,184 (74%) | 24,606 (74%) | 93 of 100 | 43 of 48 |

The routed I/O figures, from `scripts/io_budget.py` on seed 1 of run P,
equal those of seeds 3, 1 and 4 of run O: `eth_rxc` 0.25 ns from its pad to
its clock buffer against 0.05 ns for the receive data, every SRAM output
0.10 ns from its I/O logic to its pad, every SRAM data input 0.05 ns, and
each ADC's DCO 0.25 ns to its ECLKSYNCB and 0.10 ns on to its edge clock
buffer. nextpnr models the clock trees without delay.

Placement picture: `runs/pnr-twelfth-placement.png` (run P, seed 1).

## 3 Checks and What Was Not Run

`scripts/cdc_delays.py` ran on every routed seed through `flow/pnr.sh`.
Hold comes from nextpnr's post-route analysis. The adc and das records unit
testbenches passed on each RTL change before its run, and the sram and
peak unit testbenches on the merge change. `make test` runs on the merged
commit through CI. Not run: the netlist smoke test and the Murphi models on
de472b3, and a second placement of seed 2 with another router.
