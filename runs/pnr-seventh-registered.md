<!-- ========================================================================
     pnr-seventh-registered.md
     Control paths registered, three full-size runs
     ======================================================================== -->

# Control Paths Registered, Three Full-Size Runs

The sixth runs left the imaging datapath out of every clock's ten worst
endpoint groups, and the misses were control paths: the register bank's
decode, the image FIFO, the peak-hold fold and merge handshakes, the SRAM
port queues and the flash port. These were moved onto flops in three steps,
and each step went through `make pnr` with the default settings (static
placer, router1, floorplan sram, halves and pinned, committed seed 3).

| Run | Commit | Change |
|---|---|---|
| A0 | 7991192 | register bank request and unit states registered on entry |
| A | 042cc93 | register bank status, read word and write target in a register stage; SRAM port queue, FIFO, merge, reader and fold enables over flops (`runs/ooc-sram.md`); image FIFO and flash access registered (`runs/ooc-eth.md`) |
| B | 0c27216 | register bank status inputs registered; peak-hold frame hold and envelope bubble zeroing over flops |

The three runs shared the machine with each other and with a CI run, so
their run times below are longer than those of a run alone.

## 1 Results

The design packs to 60,281 TRELLIS_COMB (72%) and 58,472 TRELLIS_FF (70%)
on run A, with 186 DP16KD and 99 MULT18X18D.
Routed frequencies in MHz, with seeds that did not route left out:

| Clock | Target | A0 s2 | A s1 | A s2 | A s3 | A s4 | B s2 | B s3 |
|---|---|---|---|---|---|---|---|---|
| clk_img | 100.0 | 72.5 | 70.2 | 69.9 | 70.1 | 70.0 | 79.0 | 66.7 |
| clk_sram | 160.0 | 130.4 | 128.8 | 127.1 | 124.7 | 135.3 | 135.8 | 135.9 |
| clk_eth | 125.0 | 108.2 | 130.0 | 122.2 | 118.0 | 112.3 | 127.7 | 124.3 |
| eth_rxc | 125.0 | 199.7 | 232.5 | 214.6 | 221.6 | 224.9 | 220.3 | 206.8 |
| adc_clk[0] | 120.0 | 166.0 | 178.2 | 146.3 | 164.0 | 184.7 | 153.6 | 146.4 |
| adc_clk[1] | 120.0 | 211.8 | 199.0 | 193.6 | 191.2 | 198.3 | 197.2 | 202.3 |
| adc_clk[2] | 120.0 | 166.1 | 139.7 | 138.4 | 170.3 | 147.1 | 163.3 | 176.0 |
| adc_clk[3] | 120.0 | 188.5 | 142.1 | 142.3 | 178.0 | 168.2 | 162.8 | 191.4 |
| ref_clk | 40.0 | 64.5 | 70.0 | 74.1 | 74.9 | 73.8 | 75.7 | 76.0 |

Every seed of run A routed, in 63 to 112 minutes of router1, the first
run in which all four did. Run A0 routed seed 2 only; seeds 1, 3 and 4
were stopped with 280, 61,651 and 26,513 arcs left when router1 slowed to
minutes per 1,000 arcs. Run B routed seeds 2 and 3 (5,491 and 6,044 s in
all); seeds 1 and 4 slowed the same way and were stopped with 47,074 and
32,875 arcs left.

Hold is met on every routed seed (nextpnr's post-route analysis reports no
violation). `scripts/cdc_delays.py` finds all 138 bounded
crossing groups within their bounds on every routed seed of the three
runs. Run B packs to 60,339 TRELLIS_COMB (72%) and 58,916 TRELLIS_FF (70%).

## 2 What the Reports Show

Run A0 (seed 2) kept the register bank's read multiplexer as its worst img
path: from the registered address through the decode into LUTs placed
beside the sequencer, whose status bits they select, and back (-3.79 ns).
Run A registered the status, read word and write target, and its three
routed seeds gave img 70.2, 69.9 and 70.0 MHz, again led by that
multiplexer, now ending at `decided_read`:

```
clk-to-q  0.40 u_reg_bank.address_q              [47, 45]
routing   1.50 ...adc_ready decode               [36, 33]
routing   4.66 u_reg_bank.direct_read mux        [77, 92]
routing   3.16 u_reg_bank.direct_read mux        [55, 26]
setup          u_reg_bank.decided_read   -4.28 ns slack (seed 4)
```

Below the register bank, the img groups of run A seed 1 are within 0.25 ns
of the 10 ns period: `u_gates.pending_valid` +0.12 ns, the record tags
-0.24 ns and the tracker heads +0.07 ns. So run B registers every status
word that the bank reads back, as the unit states already were.

eth met on seed 1 of run A (130.0 MHz) for the first time; seed 2 missed on
the header multiplexer of `udp_tx` (-0.14 ns) and seed 4 on the register
master's timeout counter, whose enable takes eight LUTs from the request
level across the die (-0.90 ns). sram rose from 107 to 124 MHz in the
sixth runs to 127 to 135 MHz, limited by the snapshot copy queues' head
and entry registers (`u_snapshot.u_banks`, -0.8 to -1.5 ns on 242 to 306
endpoints) and the peak-hold merge's queue fetch.

Run B met eth on seed 2 (127.7 MHz) and reached img 79.0 MHz there, where
the worst img path is now the shadow RAM's power-up fill: the default value
of each setting is computed from the fill index through a multiplier
(`800 * index` for the element positions, 3.07 ns in the MULT18X18D) and an
adder into the RAM's data register (-2.65 ns). The read multiplexer follows
at -2.32 ns. On seed 3, the committed seed, the multiplexer is worse than
ever (-4.99 ns, img 66.7 MHz): its LUTs sit at the top edge of the die
(rows 89 to 93) while the address and the read register sit at rows 25 to
31, so the path crosses the die twice:

```
clk-to-q  0.40 u_reg_bank.address_q             [27, 25]
routing   5.00 read multiplexer                 [67, 93]
routing   1.90 read multiplexer                 [33, 90]
routing   3.58 read multiplexer                 [43, 31]
setup          u_reg_bank.decided_read   -4.99 ns slack
```

Registering the status words did not bring the multiplexer together,
because its 32-way select of 32-bit words still shares LUTs with logic
whose other inputs lie near their sources. The next step is a read
multiplexer in two registered stages, each word selected by a one-hot
decode of the registered address, and the power-up fill with its default
value registered a cycle ahead of the write. eth missed on seed 3 by
0.05 ns on the `udp_tx` header multiplexer (124.3 MHz). sram reached
135.8 and 135.9 MHz, led by the snapshot copy FIFO's word-present flag
(`u_snapshot.u_copy.ram_has_word`, -1.11 ns on both seeds), the peak-hold
END take and the reader's queue flags.

## 3 Deep Cones

A LUT-level count over the synthesized netlist (LUT4 and carry cells,
from flip-flop to flip-flop) puts the deepest cones of run B in the
register bank: the commit sequence's `pending_generation` (eleven LUTs)
and the shadow RAM's power-up fill, whose data is the default value of
`shadow_address(init_index)` with an adder, seven LUTs into the RAM input
(`shadow_ram` DIB, -2.15 to -3.17 ns in run A). Both are the next fixes.

A synthesis with ABC9's area recovery switched off (`abc9 -W 300 -script`
with `&if -W 300 -F 0 -A 0 -v`, run on the RTL of 7a60aca and not kept)
gave 32,781 LUT4 against 31,063 and no fewer endpoints deeper than five
LUTs by the same count. So the deep cones come from the logic as written,
not from area recovery stretching short cones, and the remedy stays in
the RTL.

The placement of run B seed 3 is in `runs/pnr-seventh-placement.png`.

## 4 Not Run

Seeds that stalled in router1 were stopped and are listed as not routed.
The netlist smoke test, the four-state run and the release cases were not
run on these netlists. No bitstream was packed, because `flow/pnr.sh`
packs only a committed seed that meets timing.
