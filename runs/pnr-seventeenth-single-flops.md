<!-- ========================================================================
     pnr-seventeenth-single-flops.md
     Single flops and the grid size enable, full size
     ======================================================================== -->

# Single Flops and the Grid Size Enable, Full Size

Run W (`runs/pnr-sixteenth-run-status.md`) placed and routed the RTL of
04ad862 with the mends of the run status, `STATUS` bit 13 and the `COMMIT`
read. Seed 2 met every clock, and no other seed did. Three paths limited
the other seeds, and each has a fix in this run's RTL. None of them
changes a port's behaviour.

| Commit | Change |
|---|---|
| 07b692d | the records' `open_pending` is one expression with no reset or enable of its own |
| 5fb717e | `udp_tx` registers its four requests with no logic in front and no reset, and takes the winner from those flops |
| ce1b17c | `wfd_top` registers the generation compare of the grid size a cycle ahead, and `tb/generation_match_check.sv` asserts it against the compare in every img cycle |

Run X placed and routed ce1b17c with `make pnr` and the default settings
(static placer, router1, floorplan sram, halves and pinned, two threads a
seed) on the 15-core machine beside the testbench runs: seeds 1 to 7, then
8 to 10 and 11 and 12 as stalled seeds were stopped. `flow/pnr.sh` is
main's, so its content stamp is the one of a `make pnr` on main. The
netlist has 61,746 flops and 62,052 logic cells (61,748 and 62,021 on
04ad862).

## 1 Results

Routed frequencies in MHz. Targets: clk_img 100, clk_sram 160, clk_eth and
eth_rxc 125, each ADC clock 120, ref_clk 40.

| Clock | X s4 | X s7 | X s10 | X s11 | X s12 | W s2 (04ad862) |
|---|---|---|---|---|---|---|
| clk_img | **105.83** | **102.53** | **105.52** | 94.53 | 99.44 | **101.54** |
| clk_sram | **177.56** | **173.28** | **180.21** | **174.86** | **174.52** | **169.15** |
| clk_eth | **138.66** | **147.06** | **139.39** | **141.68** | **141.30** | **138.27** |
| eth_rxc | **197.51** | **210.75** | **229.36** | **182.95** | **202.22** | |
| adc_clk[0] to [3], least and most | **159.31**, **201.45** | **147.41**, **203.46** | **143.33**, **210.08** | **142.51**, **197.86** | **144.45**, **213.45** | |
| ref_clk | **74.02** | **86.49** | **82.46** | **79.45** | **84.64** | |

Seeds 4, 7 and 10 meet every clock, and nextpnr exits 0 on each. Seeds
11 and 12 route and miss clk_img only. No routed seed has a hold
violation, and all 154 bounded crossing groups are within their bounds on
all five (`scripts/cdc_delays.py`). The rule of the committed seed and one
other is met, and `pnr_report.py --require-met` passes over seeds 1 to 12.
The committed seed moved from 2 to 4, the seed with the largest clk_img
margin, and a last `make pnr` with the same settings and seeds 1 to 12
reused every seed's result and packed seed 4 (`ecppack --compress`,
1,831,614 bytes, MD5 0dade2c741ded6e5d6f23159aed9d7cd). The placement
picture is that of seed 4 (`runs/pnr-seventeenth-placement.png`). The
routed I/O figures of seed 4 (`scripts/io_budget.py`) are those of seed 2
of run W.

```
summary.md   | 4 | 0 | True | 5750 | 0 | PASS | none |
summary.md   | 7 | 0 | True | 5746 | 0 | PASS | none |
summary.md   | 10 | 0 | True | 4884 | 0 | PASS | none |
summary.md   | 11 | 1 | True | 3711 | 0 | PASS | clk_img |
summary.md   | 12 | 1 | True | 3371 | 0 | PASS | clk_img |
seed4 log    Info:     742702 |   225436     504852 |  175   508 |         0|       4.97    3969.48|
seed7 log    Info:     804230 |   250655     541161 |   92   138 |         0|       7.34    4224.79|
seed10 log   Info:     809097 |   263628     533055 |   50    46 |         0|       1.88    3326.51|
```

The other seeds stalled in router1, slowing to between half a minute and
15 minutes per 1,000 iterations with 27,917 to 278,234 arcs overused, and
were stopped:

| Seed | Stopped after (s) | Router1 iterations | Overused arcs | Seconds for the last 1,000 |
|---|---|---|---|---|
| 1 | 3,051 | 116,000 | 218,884 | 45.9, then none in 5 minutes |
| 2 | 3,051 | 31,000 | 278,234 | 231.4 |
| 3 | 3,051 | 101,000 | 241,622 | 110.0 |
| 5 | 5,117 | 630,000 | 27,917 | 250.7 |
| 6 | 4,329 | 356,000 | 98,890 | 900.2 |
| 8 | 2,828 | 81,000 | 252,512 | 32.2 |
| 9 | 2,828 | 70,000 | 245,878 | 233.9 |

Seeds 8 to 10 were started when seeds 1, 2 and 3 were stopped together, and
seeds 11 and 12 when seed 5 was stopped. Router1 took 2,233 to 4,225 s on the five seeds that routed.

The placer's estimate of clk_img after placement was 61.8 to 81.0 MHz on
the twelve seeds, against 59.3 to 66.4 on seeds 1 to 5 of run W. Routing
added 28 to 53% to it on the routed seeds: seed 4 70.86 to 105.83, seed 7
69.88 to 102.53, seed 10 75.44 to 105.52, seed 11 61.78 to 94.53 and seed
12 77.89 to 99.44.

## 2 Causes and Fixes

Run W's misses were these:

```
seed 1, clk_img 99.80 MHz, 10.02 ns, 4 LUTs
  u_das_core.u_records.adc_done (64,85) -> complete -> open_pending LSR,
  a reset net of its own, 3.53 ns to the flop at (70,27)
seeds 3 and 4, clk_img 88.42 and 92.24 MHz, 11.31 and 10.84 ns, 7 LUTs
  u_envelope.state -> envelope and gates ready -> generation compare
  -> frame_columns and frame_rows CE of wfd_top
seed 5, clk_eth 118.47 MHz, 8.44 ns, 3 LUTs
  u_eth_port.u_core.u_arp.pending (35,37) -> arp_request -> udp_tx
  winner LSR, a reset net of its own, 3.72 ns to the flop at (69,42)
```

**`open_pending`.** The flag was set at a record's arming and cleared by
the first write, completion and reset, each in its own branch, so the
mapping gave it a reset net built from the completion logic that drove no
other flop. It is now one expression,
`!rst_control && !complete && !first_write && (arming[2] || open_pending)`,
with the priority of the branches it replaces.

**`udp_tx` winner.** The winner was registered from the priority encoder
of the requests with a reset. Yosys took the encoder's higher-priority
requests as the flops' synchronous reset, a net of their own. The four
requests are now registered as they come, with no reset, and the winner,
its index and its valid flag are taken from those flops, so the grant
still follows a request by two cycles. Every source clears its request in
reset, and the state stays in IDLE, so the request flops need no reset.

**Grid size enable.** `frame_columns` and `frame_rows` load when a frame
start is taken and the frame's generation is the applied one. The compare
of two 8-bit words sat behind the start handshake, whose ready comes
through the envelope and the gates. `generation_match` now holds that
compare, made a cycle ahead from the values that both words take:
`handoff_generation` (pass control's `frame_generation`, which
`env_generation` loads whenever the hand-off is free) or `env_generation`,
against the applied generation after the apply strobe and the power-up
reset. The enable is the handshake and that flop. The check of
`tb/generation_match_check.sv` compares the flop with the compare of the
words in every img cycle after the first power-up reset cycle. A copy of
the RTL that compares the present `env_generation` stopped `ci_commit`:

```
[934267500] %Fatal: generation_match_check.sv:30: Assertion failed in tb_top.dut.u_generation_match_check:
FAIL tb_top.dut.u_generation_match_check: generation_match 0, env_generation 1, applied_generation 1
```

`scripts/single_flop_controls.py` on the netlist of ce1b17c lists neither
`open_pending` nor the `udp_tx` request flops.

The worst routed paths of the two seeds that met:

```
seed 4 clk_img  9.45 ns  u_clock_reset.rst_img_copy[5] (21,68) -> envelope
                         read_start reset logic -> header_shift LSR (44,40)
seed 4 clk_eth  7.21 ns  u_mac_tx.step -> udp_tx at_last and fetch_next
                         -> packet_read LSR of eth_core
seed 4 clk_sram 5.63 ns  snapshot merge queue RAM -> out_data
seed 7 clk_img  9.75 ns  u_adc_capture.u_trainer.joining -> its own LSR
seed 7 clk_eth  6.80 ns  u_arp.pending -> accept -> next_byte
seed 7 clk_sram 5.77 ns  snapshot write entry -> entry_load
seed 10 clk_img 9.48 ns  path-delay lane 0 fetch (63,83) -> tracker 19
                         excess_head (110,31), a 4.99 ns net
```

The two seeds that miss clk_img miss it elsewhere:

```
seed 11, 94.53 MHz, 10.58 ns, 3 LUTs
  u_records.g_adc[1] write_valid (61,83) -> first_write -> write_select,
  3.99 ns to channel 19's recording flop at (107,33)
seed 12, 99.44 MHz, 10.06 ns
  u_path_delay_gen.converter.depth (22,56) -> multiplier -> z0_square
  (89,18), a 5.42 ns net
```

The records' write select, broadcast to the 32 channels, limited run V's
seeds 2 and 4 too, and the path-delay lane fetch run V's seed 1.

## 3 Checks on the RTL of ce1b17c

| Check | Result |
|---|---|
| `make lint` | clean |
| `make unit` | all nine unit benches pass (9 min 5 s beside placement) |
| `make tb-ci` | 35 of 37 cases pass and `busy_link_peak_read` and `run_lost_whole_frame` fail as listed; the generation check ran in every case, up to 9 frame starts a case, and `ci_commit` took a start whose generation was not the applied one |
| `make tb-release` | `domain_resets` 71, `adc_resets` 63 and `ref_stop` 45 checks pass; `snap_full` 41 of 41, every 2,048-sample copy in 112.72 µs, 4,096 of 4,096 blocks equal the records, readout 48,987.4 µs (11.96 µs a block against 12.01), frames 2 to 10 exact, 8,897 s of simulation (2 h 31 min for the stage) |
| `make tb-full` | 54 checks pass and the listed readout pace fails (781.02 µs); every rate line is that of 04ad862 (45 min beside place and route) |
| `make coverage` | 96.9% of 6,009 lines, every case passing or failing as listed, lowest `mdio_master.sv` 48.7% |
| `make smoke` | 16 checks pass, 292 s of simulation |
| `make cdc` | 331 crossing groups, no finding |
| `flow/ooc_eth.sh` | `eth_core` clk_eth 167.62 and 155.71 MHz against the script's 166 on seeds 1 and 2, img side 164.91 and 188.47, rx 231.05 and 220.95; seed 2 misses on the IP sum carry chain of `udp_rx` and seed 1's img side on the eth reset seen in img into the image writer state, neither in `udp_tx` (167.2 and 168.0 on e6d0b45) |
| `.ci/run` on a clean clone of f153b59 | passed in 14 min 54 s with an empty home folder beside `snap_full`: 35 of 37 cases pass and two fail as listed, 139 model and 72 sign-off tests pass, 3 of 3 planted faults caught |

## 4 Not Run

No out-of-context run was made of the delay-and-sum unit with the new
records. The stopped seeds were not run to the 4-hour limit. The records'
write select, the path-delay lane fetch and the converter's multiplier
input, which limit seeds 11 and 12, were not changed.
