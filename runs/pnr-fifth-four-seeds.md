<!-- ========================================================================
     pnr-fifth-four-seeds.md
     Carry trim, two-slot generator, block RAM moves and regions
     ======================================================================== -->

# Carry Trim, Two-Slot Generator, Block RAM Moves and Regions

Three size cuts were made and the whole design was taken through
`flow/pnr.sh` in five runs. The design now packs to 71.7% of the logic
cells, against 81% in the last record, and the halves and SRAM regions of
`flow/floorplan.py` legalise on every seed. With them the placed wire
length falls by about a sixth and router2's lowest count of overused wires
falls from 23,524 to 6,676. No seed routed, so no routed frequency, hold
figure, endpoint group or crossing delay was produced in these runs.

## 1 Size Cuts

The cuts are listed below with the packed logic cells (TRELLIS_COMB) of the
run that followed each.

| Change | Commit | TRELLIS_COMB |
|---|---|---|
| Starting point, last record | 99ffbaf | 68,425 (81.8%) |
| Unread carry outs and constant carry ins disconnected after synthesis (`scripts/trim_carry.py`) | 8c9b21c | 65,865 (78.7%) |
| Two column slots per lane, tracker ring in its two loop registers, trackers on the lane's shared registers | 28f35ee, e576ded | 60,948 (72.9%) |
| LUT RAM outside the imaging core moved to block RAM (`runs/sizes-block-ram.md`) | 517ab35 | 59,998 (71.7%) |

On 517ab35 the design takes 57,353 flip-flops (68.6%), 656 TRELLIS_RAMW,
186 DP16KD (89%) and 99 MULT18X18D.

## 2 Runs

Every run used the static placer, router2, timing-driven placement and
routing, and nextpnr-ecp5 0.11.1 on the 15-core machine.

| Run | Commit | Floorplan | Options | Seeds | Lowest overused wires (iteration) |
|---|---|---|---|---|---|
| A | 8c9b21c | none | | 1, 2 | 69,757 (4) |
| B | 28f35ee | none | | 1 to 4 | 36,235 (7, seed 3) |
| C | 517ab35 | none | | 1, 2 | 39,744 and 32,556 |
| C | 517ab35 | sram | | 3, 4 | 35,433 and 23,524 (7, seed 4) |
| D | 517ab35 (RTL) | sram, halves | | 1 to 4 | 8,257, 8,745, 12,098 and 6,910 (12, seed 4) |
| E1 | 21f6717 (RTL of 517ab35) | sram, halves | heap placer, `--placer-heap-beta 0.65` | 1, 4 | 34,319 and 34,408 (6) |
| E2 | 21f6717 (RTL of 517ab35) | sram, halves | `--router2-alt-weights` | 1, 4 | 7,298 (128) and 6,676 (109) |

Runs A to D diverged after their lowest iteration, as in every earlier
record. Run D was stopped at iterations 22 to 27 with 28,000 to 35,000
overused wires. Run E2 did not diverge but stayed between 6,700 and 8,600
overused wires from iteration 40 on, and was stopped after 145 and 195
iterations. Run E1 placed with the heap placer capped at 65%
density, which spread the core but lengthened the wiring, and diverged
after iteration 6. Runs A to C were kept only as iteration lists and their
logs were lost with the build folder, so their placement figures are not
repeated here.

The placed wire length of the static placer's final annealing pass is
given below for run D. Run C, without the halves regions, ended between
752,000 and 817,000.

| Seed | HPWL after strict legalisation | Wire length after annealing |
|---|---|---|
| 1 | 774,639 | 656,099 |
| 2 | 763,788 | 653,237 |
| 3 | 760,362 | 657,160 |
| 4 | 792,403 | 670,031 |

Placement took about 30 minutes a seed with three threads and each router2
iteration about 4.5 minutes in run D.

## 3 Congestion

Router2's heat map of run D, seed 4, iteration 12 (`scripts/congestion_summary.py
--iteration 12 --depth 4`) holds 13,940 congestion units, of which these
groups take the most.

| Net group | Share |
|---|---|
| Path-delay trackers | 13.6% |
| Record channels | 12.3% |
| Delay-and-sum lanes, right and left sides | 14.1% |
| `read_pair` | 7.6% |
| `pd_rx_delay` | 3.8% |
| `read_index` | 3.2% |
| ADC record word paths | 2.9% |

The congestion lies in the lower middle of the die, in the 8 × 8 tile
blocks of columns 24 to 63 and rows 72 to 103, where the trackers and the
delay-and-sum sides of both lanes meet the record block RAM rows. The
placement of run D, seed 4, before routing is shown in
`runs/pnr-fifth-placement.png` (trackers red, generator control orange,
delay-and-sum blue, records light blue, SRAM green, ADC yellow, Ethernet
violet).

## 4 What Follows

The overuse left by run E2 is local to the imaging core. The cuts that
remain are the 1/8-sample quantum of the specification (about 1,900 logic
cells by `runs/model-fullsize.md`), the ADC word FIFOs into block RAM (about
600 logic cells and 12 DP16KD), and the register pipelines of the
delay-and-sum lanes' `read_pair` and delay words, which carry the largest
single share after the trackers. None of these was built. No frequency,
hold or crossing delay of the current design has been measured after
routing, and the last routed figures remain those of
`runs/pnr-first-routed.md` (commit fd8b455).
