<!-- ========================================================================
     pnr-sixteenth-run-status.md
     Run status and commit register mends, full size
     ======================================================================== -->

# Run Status and Commit Register Mends, Full Size

Three behaviours at the ports broke the interface document on the RTL of
e6d0b45 (main at d910ac2), and new top-level cases show each one. A run
whose last frame lost records on the full record queue never ended: pass
control closed no frame for a lost record, so the run status of `wfd_top`
waited for a close that never came, `STATUS` bit 0 stayed set and RUN was
refused. `STATUS` bit 13 followed the result of the last conversion, so a
refused commit cleared it while the active geometry stayed in force.
`COMMIT` had no read source and read 0.

| Commit | Change |
|---|---|
| ec1c198 | pass control closes a frame whose last record is lost once its kept records are done, flagged `PASS_CUT`, and reports the number of a frame that lost every record, which the run status takes as that frame's end; `STATUS` bit 13 is set from the first applied commit until power-up; `COMMIT` reads the last target frame written with status 0 |
| 04ad862 | ec1c198 with two timing fixes: the snapshot packet header fields load and shift outside the reset and drop priority, and pass control loads its hand-off words whenever the hand-off is free and its close words every cycle |

The layout runs used `make pnr` with the default settings (static placer,
router1, floorplan sram, halves and pinned) on the 15-core machine beside
the testbench runs.

| Run | RTL | Seeds | Threads |
|---|---|---|---|
| U | ec1c198 | 1 to 7 | 1 |
| V | ec1c198 | 1 to 8 | 2 |
| W | 04ad862 | 1 to 4, then 5 to 8 | 2 |

Runs U and V used `flow/pnr.sh` of ec1c198 and of ad3cbf6, and run W that
of ad3cbf6, which adds the thread count to the content stamp of a run.
Since runs U and V give one result for a seed on either count, main keeps
the stamp of ec1c198.

## 1 Results

Routed frequencies in MHz. Targets: clk_img 100, clk_sram 160, clk_eth and
eth_rxc 125, each ADC clock 120, ref_clk 40. Run V's seeds 2, 3, 4 and 7
gave exactly the figures of run U's, so the thread count does not change a
seed's placement or routing.

| Clock | V s1 | V s2 | V s3 | V s4 | V s6 | V s7 | W s1 | W s2 | W s3 | W s4 | W s5 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_img | 99.53 | 90.25 | 78.81 | 90.58 | 90.08 | 99.34 | 99.80 | **101.54** | 88.42 | 92.24 | **101.60** |
| clk_sram | 158.03 | **170.10** | 156.10 | **161.45** | **186.39** | **184.67** | **163.45** | **169.15** | **165.92** | **172.56** | **169.87** |
| clk_eth | 121.14 | **141.62** | **144.03** | **143.31** | 122.47 | **144.74** | **131.51** | **138.27** | **144.09** | **137.34** | 118.47 |

Every ADC clock, eth_rxc and ref_clk met on every routed seed, and every
routed seed met hold and all 154 bounded crossing groups
(`scripts/cdc_delays.py`).

Run W routed seeds 1 to 5 (2,996 to 4,548 s). Seed 2 alone meets every
clock (nextpnr exit 0), so the rule of the committed seed and one other is
not met: seed 5 meets clk_img but misses clk_eth, and seeds 1, 3 and 4 miss
clk_img. Seeds 7 and 8 slowed to minutes per 1,000 router1 iterations and
were stopped at 3,614 and 2,428 s. Seed 6 reached 125 overused arcs and
then slowed to two minutes per 1,000 iterations, and it was stopped at
6,110 s. The committed seed moved from 3 to 2 after the run, and a second
`make pnr` with the same settings reused every seed's result and packed
seed 2 (`ecppack --compress`, 1,828,714 bytes, MD5
eef52ce74bc8bd4288b7d6fecc100d0f). `pnr_report.py --require-met` fails
over seeds 1 to 8: "timing not met on the committed seed and one other".
The placement picture is that of seed 2 (`runs/pnr-sixteenth-placement.png`).

```
summary.md   | 1 | 1 | True | 3354 | 0 | PASS | clk_img |
summary.md   | 2 | 0 | True | 2996 | 0 | PASS | none |
summary.md   | 3 | 1 | True | 3072 | 0 | PASS | clk_img |
summary.md   | 4 | 1 | True | 3863 | 0 | PASS | clk_img |
summary.md   | 5 | 1 | True | 4548 | 0 | PASS | clk_eth |
seed6 log    Info:     826000 |   265542     548046 |  514   486 |       125|
```

A run of the records' `open_pending` written as one expression, the fix of
W's seed 1, was placed on seeds 1 to 4 beside run W. Seeds 2 and 3 stalled
and seeds 1 and 4 were stopped unrouted after 3,699 s to free the machine
for the checks, so that change was not kept.

Run U routed seeds 2, 3, 4 and 7 in 3,127 to 3,313 s. Seed 5 slowed to
minutes per 1,000 router1 iterations and was stopped at 3,145 s. Seeds 1
and 6 were stopped at about 4,180 s, when run V began, and the run's
post-processing then failed, because `flow/pnr.sh` was edited under it.
Run V routed seeds 1, 2, 3, 4, 6 and 7 (2,980 to 4,139 s), and seeds 5 and
8 were stopped at 1,706 and 1,197 s. The netlist of ec1c198 has 61,747
flops and 62,007 logic cells, and that of 04ad862 61,748 and 62,021 (61,642
and 61,957 on e6d0b45).

## 2 Causes and Fixes

**Run status.** Pass control closes a frame when the record of its last
firing drains, or when a record of another frame reaches the head of the
queue. A record that finds the four places of the queue full is lost and
counted in `PASS_CUT_COUNT`. When that record was the last firing's, the
frame had nothing left to end it, and at the end of a run no later record
came. Pass control now keeps the frame of the newest record taken. A lost
last record whose frame still has records queued or open sets
`end_pending`, and the frame closes with `PASS_CUT` once the queue is
empty. A lost last record of a frame with no record taken pulses
`frame_lost` with its number, and `wfd_top` clears `last_open` on it as it
does on the close of the last frame fired. A frame that lost records in the
middle of a run now closes as soon as its kept records are done, rather than
when the next frame's first record reaches the head.

**STATUS bit 13.** The geometry converter now keeps `geometry_valid`, set
by the first apply strobe of a converted geometry and cleared only by the
power-up reset. Only a geometry converted without error is applied, and a
refused commit changes neither the applied nor the active geometry, so the
bit follows the geometry in force.

**COMMIT.** The register bank keeps the data of every `COMMIT` write
answered with status 0 in `commit_written`, which is the read source of
`COMMIT`.

**Timing (run V, ec1c198).** Every routed seed of run V missed clk_img:

```
seed 3, 78.81 MHz, 12.69 ns, 7 LUTs
  u_sram.u_snapshot.state (42,33) -> packet drop and readout ready (108,35)
  -> u_snapshot.u_packets.header_field CE (53,31)
seed 7, 99.34 MHz, 10.07 ns, 7 LUTs
  u_envelope.state -> envelope and gates ready -> pass control
  handoff_free -> env_frame CE
seeds 2 and 4, 90.25 and 90.58 MHz, 3 LUTs, up to 4.13 ns a net
  u_das_core.u_records open_pending -> first_write -> write_select,
  broadcast to the 32 record channels
seed 1, 99.53 MHz, fetch of the path-delay lane into tracker 19, 6.19 ns
seed 6, 90.08 MHz, the snapshot header enable again
```

The snapshot header fields load at a launch and shift with each header
word taken. They no longer skip the reset and the drop of a held header,
both of which end in `P_IDLE`, where the next launch loads every field
again, so their enable no longer waits on the stream's ready. Pass control
loads `env_frame`, `env_generation`, `env_flags` and `env_region` whenever
the hand-off is free, and its close words in every cycle. The envelope,
the gates, the peak unit and `wfd_top` read them only with
`env_start_valid` or `frame_closed`, so every value read is the one of
before. In run W the snapshot header and the hand-off no longer appear,
and the misses are elsewhere:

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

The `frame_columns` enable takes the start handshake and an eight-bit
generation compare, and the mapping puts the ready at the start of that
chain. A registered compare would have to be made from the values that the
hand-off words take in the same cycle, and it was not tried. The records'
`open_pending` and the winner of `udp_tx` are single flops with a reset net
of their own, which `scripts/single_flop_controls.py` lists.

## 3 Checks on the RTL

The new cases were written from the interface document and ran first on
d910ac2, where each failed on the rule that it checks:

```
run_lost_last_frame     WAIT_STOPPED: STATUS 0x00002e11, bit 0 still set after 2000 us
                        WX 0x0003: status 2, 0 expected
run_clear_lost_records  WAIT_STOPPED: STATUS 0x00002e11, bit 0 still set after 400 us
                        WX 0x0003: status 2, 0 expected
run_lost_whole_frame    WAIT_STOPPED: STATUS 0x00002e11, bit 0 still set after 2000 us
                        WX 0x0003: status 2, 0 expected
commit_refused_status   R 0x0002: 0x00000e10, 0x00002e10 expected (three times)
commit_read             R 0x0005: 0x00000000, 0x0000ed97 expected
```

The first form of the run cases ended the case while RUN, set again, had
started a second run, and their trigger check took the gap between the runs
for a period error. They now follow the second run to its end, and the
trigger check starts again with each run.

| Check | ec1c198 | 04ad862 |
|---|---|---|
| `make lint` | clean | clean |
| unit benches | all nine pass | all nine pass, in `.ci/run` |
| new cases | `run_lost_last_frame` 34, `run_clear_lost_records` 30, `commit_refused_status` 37, `commit_read` 22 checks pass; `run_lost_whole_frame` 33 pass and fails its `TX_DROPPED` check, listed | as ec1c198 for `run_lost_last_frame` and `run_lost_whole_frame`; snapshot cases and `ci_points` pass |
| `make tb-release` cases `domain_resets`, `adc_resets`, `ref_stop` | 71, 63 and 45 checks pass | 71, 63 and 45 checks pass |
| `make coverage` | 96.9% of 6,006 lines, every case passing or failing as listed | 96.9% of 6,012 lines, as ec1c198 |
| `make smoke` | 16 checks pass, 268 s of simulation | 16 checks pass, 281 s of simulation |
| `make tb-full` | 54 checks pass and the listed readout pace fails (781.02 µs), every pass figure as on e6d0b45 | as ec1c198 |
| `make cdc` | 331 crossing groups, no finding | 331 crossing groups, no finding |
| `flow/ooc_das.sh`, pass control | 163.13 and 172.59 MHz against 133 on seeds 1 and 2 (173.37 and 169.20 on d910ac2 with the same script) | 181.85 and 187.69 MHz |
| `flow/ooc_sram.sh` | | clk_sram 186.9 and 177.9 MHz against 213.3, img 127.0 and 137.1 against 133.3 on seeds 1 and 2: missed, on a port's snapshot ready and ring flags into its head and on the frame output's last-row compare (166.4 and 178.3, img 130.4 and 133.2 on e6d0b45) |
| `.ci/run` on a clean clone | | passed in 16 min 15 s, 35 of 37 cases pass and two fail as listed, 3 of 3 planted faults caught |

`run_lost_whole_frame` fails as `busy_link_peak_read` does: the testbench
counts the packets of the frame lost whole as dropped, and `TX_DROPPED`
does not, as interface section 6 requires. Both are listed in
`TB_KNOWN_MISSES`.

## 4 Not Run

`snap_full` was not run. No out-of-context run was made of the geometry
converter or the register bank after their changes.
The stalled seeds were not run to the 4-hour limit. The record write
select, broadcast from `record_buffers` to the 32 channels (run V seeds 2
and 4), the `frame_columns` enable of `wfd_top` (run W seeds 3 and 4), the
path-delay lane fetch (run V seed 1) and the single flops of run W's seeds
1 and 5 were not changed, so the rule of the committed seed and one other
stays unmet on main's RTL.
