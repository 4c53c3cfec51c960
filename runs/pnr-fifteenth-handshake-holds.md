<!-- ========================================================================
     pnr-fifteenth-handshake-holds.md
     Handshake holds, header and tag registers, single flops, full size
     ======================================================================== -->

# Handshake Holds, Header and Tag Registers and Single Flops, Full Size

Run R (`runs/pnr-fourteenth-port-mends.md`) placed and routed the port
mends of b2bd645: seeds 2 and 4 missed clk_img and clk_sram on reset paths,
and seeds 1 and 3 stalled in router1. The two runs below fix the paths that
each run before them reported and change no behaviour at the ports. Both
used `make pnr` with the default settings (static placer, router1,
floorplan sram, halves and pinned) and `PNR_THREADS=2`, with more seeds
than the default four (`SEEDS`), on the 15-core machine beside the
testbench runs of the same RTL.

| Run | Commit | Seeds | Change |
|---|---|---|---|
| S | 071de22 | 1 to 6 | the envelope and the gates hold their ready and valid terms with a flop of their own (`img_live`) that the img reset copy clears, in place of the reset copy itself; the drain of `sram_reset_control` takes the PLL reset through `pll_reset_local` |
| T | e6d0b45 | 1 to 8 | S with the envelope's header words leaving from a shift register, the records' tail tag enabled by `tail_valid` alone, and `damage_seen` of the image transmitter, `fault_seen` of each ADC group and `spare_valid` of the peak readout merge written as one expression each, without an enable or reset of their own |

## 1 Results

Routed frequencies in MHz; est. marks the placer's estimate of a seed that
did not route. Targets: clk_img 100, clk_sram 160, clk_eth and eth_rxc
125, each ADC clock 120, ref_clk 40.

| Clock | S s4 | S s6 | T s1 | T s2 | T s3 | T s6 | T s7 |
|---|---|---|---|---|---|---|---|
| clk_img | 99.07 | 96.74 | 96.90 | **103.38** | **115.02** | **109.05** | **107.34** |
| clk_sram | **177.40** | **180.31** | **179.47** | **187.55** | **172.03** | **187.09** | **186.29** |
| clk_eth | 81.15 | **148.85** | **146.16** | **137.53** | **147.93** | **149.37** | **148.24** |
| eth_rxc | **176.27** | **220.12** | **178.32** | **227.32** | **232.40** | **189.21** | **215.70** |
| adc_clk[0] | **150.99** | **147.19** | **176.55** | **188.01** | **158.48** | **165.07** | **152.11** |
| adc_clk[1] | **195.27** | **205.97** | **195.50** | **208.46** | **190.62** | **195.01** | **167.34** |
| adc_clk[2] | **179.18** | **141.64** | **168.29** | **180.02** | **172.71** | **169.75** | **154.27** |
| adc_clk[3] | **188.82** | **179.47** | **211.86** | **214.78** | **205.21** | **195.16** | **208.86** |
| ref_clk | **78.59** | **89.12** | **78.55** | **78.90** | **70.98** | **79.04** | **81.11** |

Run T routed seeds 1, 2, 3, 6 and 7 (3,493, 4,159, 3,560, 7,386 and
4,516 s). Seeds 2, 3, 6 and 7 meet every clock (nextpnr exit 0), and all
five routed seeds meet hold and all 154 bounded crossing groups
(`scripts/cdc_delays.py`). Seed 1, the committed seed when the run began,
misses clk_img. Seeds 4, 5 and 8 slowed to minutes per 1,000 router1
iterations and were stopped after 6,176 s, with 9,417, 23,393 and 187,461
arcs overused. The committed seed then moved to 3, the seed with the
largest clk_img margin, and a second `make pnr` with the same settings
reused every seed's result and packed seed 3 (`ecppack --compress`,
1,824,891 bytes, MD5 d230a2ffb880a39e37ad793e4a3bcaf3). `pnr_report.py
--require-met` passes over seeds 1 to 8 and over the default seeds 1 to 4.
The netlist has 61,642 flops and 61,957 logic cells (61,594 and 61,936 in
run S). The placement picture is that of seed 3
(`runs/pnr-fifteenth-placement.png`).

```
summary.md   | 1 | 1 | True | 3493 | 0 | PASS | clk_img |
summary.md   | 2 | 0 | True | 4159 | 0 | PASS | none |
summary.md   | 3 | 0 | True | 3560 | 0 | PASS | none |
summary.md   | 6 | 0 | True | 7386 | 0 | PASS | none |
summary.md   | 7 | 0 | True | 4516 | 0 | PASS | none |
seed4 log    Info:     704000 |   212457     479544 |  455   545 |      9417|
seed8 log    Info:     162000 |    25081     136766 |  442   555 |    187461|
```

Run S routed seeds 4 and 6 (3,972 and 3,393 s). Seeds 1, 2, 3 and 5
slowed to minutes per 1,000 router1 iterations and were stopped after
4,296 s, with 128,531, 27,563, 242,513 and 17,658 arcs overused. Both
routed seeds met hold and every bounded crossing group, and both missed
clk_img.

## 2 Causes and Fixes

**Handshakes and the img reset (run R).** The longest img path of run R's
seed 2 began at img reset copy 5 in the clock and reset unit, 3.3 ns of
routing from the envelope, whose frame start ready it gated, and ran
through the gates into pass control's handoff and the `env_frame` enable
(10.13 ns). Seed 4's began at copy 6 through the gates' readout ready into
the snapshot's header fields. The ready and valid terms of both units now
take `img_live`, a flop of each unit that its reset copy clears at once and
that is set on the first edge after the release, so the handshakes stay
closed in reset as before and one cycle longer. The gates hold their start
towards the envelope with the same flop: without it the unit bench of the
gates saw two envelope starts for one handshake in the cycle after a reset.

**Drain reset (run R).** On seed 4 the PLL reset from the clock and reset
unit at (24,65) reset the drain state at (99,11) directly, 5.77 ns of
routing. The drain now takes it through `pll_reset_local`, which the link
logic already used, so `rst_sram` follows the PLL reset two cycles later
instead of one.

**Envelope header (run S, seed 6, 96.74 MHz).** The four header words were
a multiplexer over the frame registers, which are placed beside pass
control, into the FIFO RAM's write data:

```
seed 6 of 071de22, clk_img, 10.34 ns
clk-to-q 0.40  u_envelope.header_word                  (75,17)
routing  3.26  -> header multiplexer                   (12,21)
routing  3.81  -> write data multiplexer               (105,21)
routing  1.70  -> u_envelope.u_fifo_ram                (105,46)
```

The words are now loaded into `header_shift` with the frame and leave from
its top, so the write data is one LUT from flops.

**Records tail tag (run S, seed 4, 99.07 MHz).** The completion, a gather
of the done flags of the four ADCs, enabled the 120 flops of the tail tag
through two more LUTs across the die (10.09 ns, four LUT levels). The tag
now follows the record while no tail runs and is held by `tail_valid`
alone, so it keeps the values of the completion's cycle as before.

**Single flops (run S, seed 4, clk_eth 81.15 MHz).** `damage_seen` of the
image transmitter had an enable and a reset net of its own, so its flop
needed a slice to itself and was placed at (59,88), 5.2 ns of routing each
way from its logic at (8,20). `scripts/single_flop_controls.py` on the six
placements of run S gives it the largest span of the 439 such nets on
every seed (up to 119 tiles). It is now one expression with no enable or
reset, and so are the next largest of the img and sram domains, each ADC
group's `fault_seen` (up to 78 tiles) and the peak merge's `spare_valid`
(up to 63 tiles). Each expression gives the same next state as the
branches that it replaces.

## 3 Remaining Paths

The longest paths of run T's routed seeds, from `report.json`:

```
seed 1, clk_img, 10.32 ns, 8.67 in routing, 7 LUTs (misses)
  u_sram.u_snapshot.write_bits_q (49,17) -> snapshot packet logic and
  readout ready (79..88,14) -> u_snapshot.u_packets.header_field CE (84,14)
seed 2, clk_img, 9.67 ns, 8.02 in routing, 7 LUTs
  u_image_slice.spare_valid (76,29) -> gates readout ready -> snapshot
  packet logic -> u_snapshot.u_packets.header_field (79,16)
seed 7, clk_img, 9.32 ns, 8.27 in routing, 2 LUTs
  u_adc_capture.u_trainer.joining (52,29), its own reset net
seed 3, clk_img, 8.69 ns, 5.23 in routing, 1 LUT
  u_envelope.curve_value (59,47) -> u_envelope.scaled (93,30)
seed 3, clk_sram, 5.81 ns, 4.52 in routing, 5 LUTs
  u_sram.g_bank[2].u_bank.snap_taken (122,60) -> g_port[2] peak_ready (117,36)
```

The snapshot readout's header enable, seven LUT levels from the readout
ready of the gates through the snapshot's packet logic, is the one path
that misses, and it is the longest img path of seed 2 as well. The
trainer's `joining` flops take a reset net of their own, as `damage_seen`
did; `scripts/single_flop_controls.py` lists them with spans of up to 72
tiles on run S. Neither was changed in run T.

## 4 Checks on the RTL

Each was run on e6d0b45, or on 071de22 where named, with the figures of
the README:

| Check | Result |
|---|---|
| `make lint` | clean, with the two waivers of the reset nets that clear `img_live` |
| `make unit` | every unit bench passes on 071de22 and on e6d0b45; the gate unit bench failed on the first form of the hold (two envelope starts for one handshake) |
| `make tb-ci` | 31 of 32 cases pass and `busy_link_peak_read` fails on its listed check alone, on 071de22 and on e6d0b45 |
| `make tb-release` with `domain_resets`, `adc_resets`, `ref_stop` | 71, 63 and 45 checks pass, on 071de22 and on e6d0b45 |
| `make tb-full` | 54 checks pass and the listed readout pace fails (781.02 µs); firings 2 to 5 take up to 11,505 img cycles (11,503 on the release RTL) |
| `make smoke` | 16 checks pass, on 071de22 and on e6d0b45 |
| `make coverage` | 96.8% of 5,977 lines |
| `make cdc` | 331 crossing groups, no finding |
| `flow/ooc_das.sh`, envelope | 169.29 and 168.24 MHz against 133 MHz on seeds 1 and 2 (e6d0b45) |
| `flow/ooc_das.sh`, gates | 159.95 and 159.77 MHz against 133 MHz on seeds 1 and 2 (071de22, gates unchanged since) |
| `flow/ooc_eth.sh` | clk_eth 167.17 and 168.01 MHz against 166 on seeds 1 and 2, rx 187.44 and 219.64, flash port 180.67 and 183.25; img side 156.27 and 157.48 against the script's 166, on a path that e6d0b45 did not change |
| `flow/ooc_sram.sh` | clk_sram 166.4 and 178.3 MHz against 213.3, img 130.4 and 133.2 against 133.3, on seeds 1 and 2: missed, on the snapshot copy lanes and a port's ring flags |

## 5 Not Run

`snap_full` was not run on either commit. The out-of-context run of the
records (`das_core`) on e6d0b45 was still routing when this record was
written, and none was made of the ADC capture after its change or of pass
control. The
stalled seeds were not run to the 4-hour limit. No fix of the snapshot
header enable or of the trainer's `joining` resets was tried.
