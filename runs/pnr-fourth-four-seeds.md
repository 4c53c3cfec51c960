<!-- ========================================================================
     pnr-fourth-four-seeds.md
     Unit sizes, congestion by unit and four seeds after the size cuts
     ======================================================================== -->

# Unit Sizes, Congestion and Four Seeds After the Size Cuts

The snapshot copy path and the record word delay were made smaller, and
the whole design was taken through `make pnr` on four seeds again. It packs
to 81% of the logic cells, against 85% before, but no seed routed. router2
reached its lowest count of overused wires at the fourth or fifth iteration
on every seed and then diverged, as in the earlier runs. Heat maps of the
router show that the imaging core holds most of the congestion, so the cut
in total size did not make the design routable.

## 1 Runs

| Run | Commit | Command | Result |
|---|---|---|---|
| D | 5787a2a (RTL), `flow/pnr.sh` of aad5dfb | `SEEDS="1 2" PNR_THREADS=3 PNR_TIMING_DRIVEN=0 PNR_HEATMAP=1 flow/pnr.sh` | seed 1 placed in 435 s, router2 lowest 59,908 overused wires at iteration 4, 64,809 at 6, stopped; seed 2 stopped after 25 min in strict legalisation |
| E | 99ffbaf | `SEEDS="1 2 3 4" PNR_THREADS=2 PNR_HEATMAP=1 make pnr` | every seed placed (static placer, 442 to 615 s of annealing), no seed routed, stopped after 38 min |

Run D asked whether router2 converges when neither the placer nor the
router weighs timing. It does not, so the divergence is not caused by the
timing-driven weights. Both runs shared the 15-core machine with unit and
testbench simulations.

## 2 Size

`make sizes` (`flow/sizes.sh`) synthesizes the design with its hierarchy
kept and lists every unit. The logic-cell count is one per LUT4, two per
CCU2C and four per DPR16X4, whose write port takes a RAMW site of its own,
and it is a little above the flattened synthesis of `make synth`. The
table below gives the largest units on commit 99ffbaf.

| Unit | Logic cells | DPR16X4 | Flip-flops | EBR | MULT18 |
|---|---|---|---|---|---|
| Path-delay generator | 18,671 | 1,068 | 16,881 | 6 | 10 |
| Delay-and-sum and records | 15,554 | 0 | 18,159 | 144 | 80 |
| SRAM unit | 9,820 | 61 | 10,066 | 13 | 3 |
| ADC capture | 6,472 | 96 | 6,914 | 0 | 0 |
| Ethernet port | 5,813 | 6 | 3,838 | 7 | 0 |
| Envelope | 1,944 | 20 | 2,939 | 1 | 7 |
| Whole design | 62,055 | 1,283 | 61,836 | 174 | 101 |

Two cuts were made in this work. The record word delay of each ADC
(133 bits, 16 deep) moved from LUT RAM into four DP16KD per ADC, and the
snapshot copy now takes three channels per cycle, which puts one word in
each bank, so the per-bank LUT RAM queues went and the copy FIFO moved into
block RAM (specification section 12.11). Packed figures of the two runs are
given below.

| Resource | Run D (5787a2a) | Run E (99ffbaf) |
|---|---|---|
| TRELLIS_COMB | 71,706 (85%) | 68,425 (81%) |
| TRELLIS_FF | 61,725 (73%) | 60,867 (72%) |
| TRELLIS_RAMW | 1,577 | 1,283 |
| DP16KD | 154 | 174 |

## 3 Router Progress

The overused wires of run E at each router2 iteration are listed below.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| 1 | 113,616 | 80,651 | 68,074 | 64,757 | 66,007 | 69,859 | |
| 2 | 113,505 | 79,820 | 66,678 | 62,970 | 64,188 | 67,341 | 72,309 |
| 3 | 114,738 | 81,095 | 69,730 | 67,428 | 68,371 | 72,067 | |
| 4 | 115,562 | 81,326 | 68,938 | 65,497 | 66,269 | 69,834 | 75,383 |

The lowest count, 62,970, is above the 52,298 of run B in
`runs/pnr-third-four-seeds.md` at 85%, so a 4% smaller design did not route
better. The placer's estimates of run E (`make pnr` summary) are img 50.6
to 55.6 MHz, sram 52.2 to 69.0 and eth 51.9 to 71.3, all far below target.

## 4 Congestion by Unit

`scripts/congestion_summary.py` sums router2's per-net congestion map by
unit. The shares at iteration 4 of run E, seed 2 (138,596 units), are given
below.

| Net group | Share |
|---|---|
| Record channels (`u_das_core.u_records`) | 25.4% |
| Path-delay lanes, of which 15.4% inside the trackers | 24.7% |
| ADC capture | 9.0% |
| Delay-and-sum lanes | 8.2% |
| Record read pairs to the lanes | 6.6% |
| Ethernet port | 3.3% |
| SRAM bank controllers | 2.5% |
| Record read indices and receive delays | 3.9% |
| Snapshot | 1.3% |

The imaging core (trackers, records, lanes and the buses between them)
holds about 70% of the congestion, and run D gives the same shares. Most
of it is local: the nets inside the 64 trackers, whose carry cells use
all four inputs of each half and whose rings and start states sit in LUT
RAM, and the RAM outputs, write data and address selects of the 32 record
channels. The placement picture `runs/pnr-fourth-placement.png` (seed 4)
shows the trackers (red) spread over the upper half of the die among the
delay-and-sum lanes (blue) and the records (light blue) in the middle.

## 5 Options for the Generator

Two ways to make the path-delay generator smaller were costed from the RTL
of `rtl/pdg/delay_tracker.sv`; neither was built.

| Option | Change | Estimated saving |
|---|---|---|
| 1/8-sample quantum | coarse step of 32 quanta, five fine root steps, 20-bit excess | about 30 logic cells per tracker, 1,900 in all (2.3%); the 29-bit state still needs eight DPR16X4 per memory, so no LUT RAM |
| One ring for both lanes on adjacent rows | two row steps per visit, one setup engine | 512 DPR16X4 and one setup engine, less a second row step in each tracker, about 2,300 cells in all; changes the pixel order of section 4.3 and the SRAM pixel input |

Neither comes near the 10,000 logic cells that would bring the design to
the 70% at which router2 converged without regions in the earlier runs,
and neither reduces the record channels' share of the congestion. The
1/8-sample quantum also halves the delay resolution, which the model's
sensitivity and resolution figures would have to show acceptable.

## 6 Not Run

No seed routed, so routed frequencies, hold, crossing delays and the
worst endpoint groups of the routed design were not produced, and the
bitstream was not packed. The reset and address fixes merged after commit
99ffbaf (commit 9c629fd) were not in run E.
