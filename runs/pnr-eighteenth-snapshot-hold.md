<!-- ========================================================================
     pnr-eighteenth-snapshot-hold.md
     Snapshot held without a copy, full size
     ======================================================================== -->

# Snapshot Held Without a Copy, Full Size

On the RTL of ce1b17c a requested snapshot left the requested state only
when pass control started the copy of a snapshot record. A snapshot frame
that lost every record on the full record queue therefore left the
snapshot requested until power-up, because the sequencer marks one frame
only and a reset of img keeps the request. Pass control's report of a
frame lost whole reached the run status and nothing else. The same hang
followed a snapshot frame whose kept records were all cut before their
copy, and an img reset that dropped the snapshot frame's records before
their copy.

| Commit | Change |
|---|---|
| 4601961 | `sram_snapshot` takes pass control's frame-lost report; a loss of the frame of the snapshot records seen, a snapshot-flagged close and an img reset after a snapshot record, each while requested, hold the snapshot with the block count of the record length seen with those records |
| ff8b74a, d0e53b2 | interface sections 7 and 8 and specification sections 3.3 and 12.11 give the hold |
| 78df1c0, 1530c20, e1fd65a | top-level cases `snap_lost_whole_frame` and `snap_img_reset_queued` |
| b9e3114 | snapshot unit bench: frame lost whole, another frame's loss, close with no copy, img reset with and without a snapshot record done |

A frame lost whole is held with the flags of its record tags and
`SNAPSHOT` and `PASS_CUT` added, a close with the frame's closing flags,
and a reset with `SNAPSHOT`, `IMG_RESET` and `SRAM_RESET` added, as a
capture cut by the reset is. The capture that such a reset used to start
late from the frame's later records is gone. Nothing is written to the
snapshot region in any of the three, so the blocks hold what an earlier
snapshot left there. The loss report comes two img cycles after the
frame's last record, when the snapshot's copy of the record tag already
holds that frame, and the compare of the two frame numbers is registered.

On 92f12f5 (RTL of ce1b17c) both new cases fail with the snapshot
requested:

```
snap_lost_whole_frame  49 passed, 20 failed
[745562500] FAIL host.txt:31 WAIT_READ 0x0800: 0x00000001 after 102 us, 0x04000003 expected under mask 0xffff0003
[1510000000] FAIL host.txt:41 WX 0x0800: status 2, 0 expected
snap_img_reset_queued  31 passed, 7 failed
[511762500] FAIL host.txt:31 WAIT_READ 0x0800: 0x00000001 after 53 us, 0x04000003 expected under mask 0xffff0003
```

With the mend, `snap_lost_whole_frame` passes 64 checks: the snapshot of
frame 5 is held with 1,024 blocks, blocks 0, 517 and 1,023 carry frame 5,
`SNAPSHOT` and `PASS_CUT`, the release answers 0, and a request between
runs captures the second run's first frame, whose blocks equal the
records. `snap_img_reset_queued` passes 38.

Run Y placed and routed 4601961 with `make pnr` and the default settings
(static placer, router1, floorplan sram, halves and pinned), seeds 1 to 10
on one thread each, beside the testbench runs on the 15-core machine.
`flow/pnr.sh` is main's. The netlist has 61,775 flops and 62,238 logic
cells (61,746 and 62,052 on ce1b17c).

## 1 Results

Routed frequencies in MHz. Targets: clk_img 100, clk_sram 160, clk_eth and
eth_rxc 125, each ADC clock 120, ref_clk 40.

| Clock | Y s6 | Y s10 | Y s3 | X s4 (ce1b17c) |
|---|---|---|---|---|
| clk_img | **109.42** | **102.61** | **111.17** | **105.83** |
| clk_sram | **172.18** | **169.00** | 138.77 | **177.56** |
| clk_eth | **129.17** | **133.67** | 118.72 | **138.66** |
| eth_rxc | **206.31** | **203.58** | **173.10** | **197.51** |
| adc_clk[0] to [3], least and most | **146.11**, **193.12** | **140.75**, **190.80** | **142.31**, **197.71** | **159.31**, **201.45** |
| ref_clk | **81.75** | **79.82** | **79.89** | **74.02** |

Seeds 6 and 10 meet every clock, and nextpnr exits 0 on both. Seed 3
routes and misses clk_sram and clk_eth. No routed seed has a hold
violation, and all 154 bounded crossing groups are within their bounds on
all three (`scripts/cdc_delays.py`). The rule of the committed seed and
one other is met, and `pnr_report.py --require-met` passes over seeds 1
to 10. The committed seed moved from 4 to 6, whose smallest margin (clk_eth
3.3%) is larger than seed 10's (clk_img 2.6%). A last `make pnr` with the
same settings and seeds reused every seed's result and packed seed 6
(`ecppack --compress`, 1,835,252 bytes, MD5
5ffedccd0395f9a33747313f068823b4). The placement picture is that of seed
6 (`runs/pnr-eighteenth-placement.png`). The routed I/O figures of seed 6
(`scripts/io_budget.py`) are those of seed 4 of run X.

```
summary.md   | 3 | 1 | True | 4634 | 0 | PASS | clk_sram, clk_eth |
summary.md   | 6 | 0 | True | 4309 | 0 | PASS | none |
summary.md   | 10 | 0 | True | 3786 | 0 | PASS | none |
seed6 log    Info:     808960 |   261889     534657 |  273   665 |         0|       6.31    2857.84|
seed10 log   Info:     738598 |   221600     504584 |  178   411 |         0|       3.73    2599.72|
seed3 log    Info:     764447 |   232215     519818 |  105   326 |         0|       3.73    3286.21|
```

The other seven seeds stalled in router1 and were stopped, 4,791 s after
the run's start at the latest:

| Seed | Stopped after (s) | Router1 iterations | Overused arcs | Seconds for the last 1,000 |
|---|---|---|---|---|
| 1 | 3,649 | 123,000 | 224,907 | 146.2 |
| 2 | 4,791 | 304,000 | 120,417 | 142.3 |
| 4 | 3,649 | 271,000 | 124,054 | 304.8 |
| 5 | 3,099 | 69,000 | 260,107 | 652.2 |
| 7 | 4,791 | 417,000 | 71,878 | 83.0, then none in 19 minutes |
| 8 | 3,099 | 102,000 | 231,815 | 127.0, then none in 8 minutes |
| 9 | 4,791 | 366,000 | 96,672 | 226.4 |

Router1 took 2,600 to 3,286 s on the three seeds that routed. The
placer's estimate of clk_img was 68.8 to 84.5 MHz on the ten seeds, and
routing added 21 to 55% to it on the routed seeds: seed 6 76.05 to
109.42, seed 10 84.54 to 102.61 and seed 3 71.75 to 111.17.

## 2 Worst Paths

The worst routed paths of the two seeds that meet every clock:

```
seed 6 clk_img   9.14 ns  path-delay lane 1 fetch (60,84) -> tracker 19
                          excess_head (113,30), a 5.30 ns net
seed 6 clk_eth   7.74 ns  u_arp.pending -> accept -> pending (61,32)
seed 6 clk_sram  5.81 ns  snapshot merge queue RAM (89,70) -> out_data (88,24)
seed 10 clk_img  9.75 ns  path-delay lane 0 setup factor (63,50) -> multiplier
                          -> product (63,75)
seed 10 clk_eth  7.48 ns  u_mac_tx.step (4,38) -> udp_tx fetch_next
                          -> response_read (26,40)
seed 10 clk_sram 5.92 ns  snapshot banks issue_start (101,17) -> issue_address
                          (124,30)
```

Seed 3 misses elsewhere:

```
seed 3, clk_sram 138.77 MHz, 7.21 ns, 4 LUTs
  snapshot merge spare_valid (70,36) -> take, a 2.62 ns net -> spare_valid
seed 3, clk_eth 118.72 MHz, 8.42 ns, 3 LUTs
  u_arp.in_frame (59,77) -> sender_ip (7,4), a 3.55 ns net
```

None of these paths runs through the changed logic, which is on the img
side of `sram_snapshot` and registered. The path-delay lane fetch limited
seed 10 of run X as well.

## 3 Checks on the RTL of 4601961

The worktree runs were made on d0e53b2, whose RTL is that of 4601961 and
whose tests are main's.

| Check | Result |
|---|---|
| `make lint` | clean |
| `make unit` | all nine unit benches pass; the snapshot bench has 1,406 and 3,994 checks on seeds 1 and 2 (1,166 and 3,754 before) |
| `make cdc` | 331 crossing groups, no finding |
| `make tb-ci` | 37 of 39 cases pass and `busy_link_peak_read` and `run_lost_whole_frame` fail as listed; `snap_lost_whole_frame` passes 64 checks and `snap_img_reset_queued` 38, and `snap_imaging` 29, `snap_img_reset` 23, `snap_short_blocks` 25 and `snap_start_delay` 23 as before |
| `make tb-release` | `domain_resets` 71, `adc_resets` 63 and `ref_stop` 45 checks pass; `snap_full` 41 of 41, every 2,048-sample copy in 112.72 µs, 4,096 of 4,096 blocks equal the records, readout 48,987.4 µs (11.96 µs a block against 12.01), frames 2 to 10 exact, 8,191 s of simulation beside place and route and the other runs |
| `make tb-full` | 54 checks pass and the listed readout pace fails (781.02 µs); every rate line is that of ce1b17c |
| `make coverage` | 96.9% of 6,034 lines over the 39 CI cases and the two reset cases, `sram_snapshot.sv` 94.6%, lowest `mdio_master.sv` 48.7% |
| `make smoke` | 16 checks pass, 903 s wall clock beside the long cases |
| model and sign-off tests | 142 and 72 pass |
| `.ci/run` on a clean clone of 03f6782 | passed in 16 min 10 s with an empty home folder beside `snap_full`, `full_length` and the smoke test: 37 of 39 cases pass and two fail as listed, 3 of 3 planted faults caught |
| `flow/ooc_sram.sh` | clk_sram 192.8 and 159.4 MHz against the script's 213.3 on seeds 1 and 2, img 133.5 and 136.0 against 133.3 (186.9 and 177.9, img 127.0 and 137.1 on 04ad862); seed 1 on a snapshot write lane's head valid into its slot register, seed 2 on port 1's ring-full flag into its snapshot ready, neither in the changed logic |

## 4 Not Run

The stopped seeds were not run to the 4-hour limit. The case of a
snapshot frame whose kept records are all cut before their copy is
checked in the unit bench only, with no top-level case. An img reset
after the snapshot frame has begun but before its first record is done
still leaves the snapshot requested, and its later records are then
captured.

An img reset within about three ref cycles of a snapshot request's write
can drop the request in its toggle handshake to the sequencer while the
snapshot state stays requested. This follows from the RTL and was not
run.
