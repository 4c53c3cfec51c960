<!-- ========================================================================
     sizes-block-ram.md
     Small LUT RAMs moved into block RAM
     ======================================================================== -->

# Small LUT RAMs moved into block RAM

```
flow/sizes.sh build/sizes
```

The whole design packed to 81% of the logic cells and no seed routed. A
TRELLIS_DPR16X4 takes two slices and a third for its write port, so the
LUT RAMs outside the path-delay generator were moved into block RAM. The
device had 34 spare EBR, and twelve were taken.

## Changes

Each memory below is a PDPW16KD with its output register, except the
receive FIFO, where the `ram_style` attribute makes synthesis infer one.

| Memory | Module | DPR16X4 saved | EBR | Timing change |
|---|---|---|---|---|
| Flash page buffer, 64 × 32 | `flash_port` | 32 | 1 | `FLASH_DATA` read answered two eth cycles later |
| Image FIFO, 64 × 18 | `envelope` | 20 | 1 | word at `image_data` three img cycles after its push, was one |
| Completed-frame sums, 16 × 36 | `sram_sum_fifo` | 9 | 1 | none |
| Snapshot block words, 16 × 32 | `sram_sum_fifo` | 8 | 1 | none |
| Peak-hold readout words, 16 × 16 | `sram_sum_fifo` | 4 | 1 | none |
| Snapshot merge queues, 3 × 8 × 32 | `sram_peak_merge` | 24 | 3 | word taken three sram cycles after arrival, was one |
| Peak-hold merge queues, 3 × 8 × 16 | `sram_peak_merge` | 12 | 3 | as above |
| Ethernet receive FIFO, 32 × 11 | `ram_fifo` | 6 | 1 | none |

The fold entry FIFO, also a `sram_sum_fifo`, was already in block RAM and
now uses the output register as well. The ADC word FIFOs (96 TRELLIS_DPR16X4)
stay in LUT RAM, because at 96 bits they need three EBR per ADC, twelve in
all. The snapshot request queue (4) stays, because its head is read
combinationally in several places.

## Result

Before is `flow/sizes.sh` on an export of commit 209054e, after is the
uncommitted worktree of branch wt-lutram on that commit. Logic cells count
one per LUT4, two per CCU2C and four per TRELLIS_DPR16X4.

| Unit | Logic before | Logic after | DPR16X4 before | DPR16X4 after | FF before | FF after | EBR before | EBR after |
|---|---|---|---|---|---|---|---|---|
| `u_flash` | 744 | 537 | 32 | 0 | 302 | 304 | 0 | 1 |
| `u_envelope` | 1,943 | 1,805 | 20 | 0 | 2,939 | 2,937 | 1 | 2 |
| `u_sram` | 10,030 | 9,829 | 61 | 4 | 10,902 | 10,707 | 13 | 22 |
| `u_eth_port` | 5,812 | 5,771 | 6 | 0 | 3,923 | 3,912 | 7 | 8 |
| `wfd_top` | 62,264 | 61,676 | 1,283 | 1,168 | 62,772 | 62,566 | 174 | 186 |

```
wfd_top            61676   32390  12307    1168   62566  186   99
  u_sram            9829    7999    907       4   10707   22    1
  u_envelope        1805     953    426       0    2937    2    7
  u_flash            537     439     49       0     304    1    0
```

The SRAM unit's LUT4 rise by 27, from the fetch and hold flags of the six
merge queues. Units that were not changed differ by up to 7 logic cells
between the two runs.

## Checks run

The flash, das (envelope), gates, sram, peak and eth unit testbenches pass,
as do `scripts/lint.sh`, `make cdc` (312 crossing groups, no finding, the
sum FIFOs' block RAMs recognized by their pointer synchronizers) and
`make xcheck`. All 16 CI cases of the top-level testbench pass. Planted
faults in copies were caught: the page buffer addressed with the current
byte's word, a page buffer read answered early, the image FIFO and a merge
queue with the output register always enabled, and a sum FIFO read port on
the write clock, which `make cdc` reports as unsynchronized.

Place and route, the release cases and the netlist smoke test were not run.
