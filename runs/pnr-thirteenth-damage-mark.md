<!-- ========================================================================
     pnr-thirteenth-damage-mark.md
     Damage mark crossing, full size
     ======================================================================== -->

# Damage Mark Crossing, Full Size

Run Q placed and routed the RTL of 45ea734, which is that of de472b3
(run P, `runs/pnr-twelfth-local-resets.md`) with the damage mark: the
envelope sends the number of a frame whose readout an sram reset cut through
a word handshake to the image transmitter, which sets `SRAM_RESET` in the
packets of that frame loaded from then on. The run used `make pnr` with the
default settings and `PNR_THREADS=2`, as run P, on the 15-core machine
beside the release run of 4c2708f. The netlist has the MD5
0f6019158c57e40c25ad8f55bd0cd35d and 61,479 flops (61,402 in run P).

## 1 Results

Routed frequencies in MHz. Bold figures meet their targets.

| Clock | Target | Q s1 | Q s2 | Q s3 | Q s4 | P s1 | P s4 |
|---|---|---|---|---|---|---|---|
| clk_img | 100.0 | **104.6** | 94.0 | **101.6** | **107.4** | **110.4** | **109.4** |
| clk_sram | 160.0 | **167.3** | 155.1 | 156.5 | 152.2 | **178.9** | **171.8** |
| clk_eth | 125.0 | **141.9** | **152.7** | **133.7** | **127.1** | **135.8** | **131.2** |
| eth_rxc | 125.0 | **197.6** | **170.2** | **207.0** | **204.8** | **183.4** | **205.9** |
| adc_clk[0] | 120.0 | **132.3** | **124.8** | **148.8** | **130.7** | **141.3** | **146.5** |
| adc_clk[1] | 120.0 | **161.1** | **179.5** | **195.2** | **202.1** | **183.0** | **197.6** |
| adc_clk[2] | 120.0 | **136.0** | **149.7** | **172.2** | **178.6** | **175.5** | **144.9** |
| adc_clk[3] | 120.0 | **194.4** | **143.3** | **198.8** | **197.6** | **187.3** | **186.7** |
| ref_clk | 40.0 | **65.8** | **78.2** | **76.1** | **74.9** | **77.8** | **75.9** |

All four seeds routed (3,604 to 6,174 s each), with no hold violation and
all 141 bounded crossing groups within their bounds (138 in run P, the
mark's handshake adds three). The committed seed 1 meets
every clock. Seeds 2, 3 and 4 miss clk_sram by 2 to 5%, and seed 2 misses
clk_img as well, so this RTL does not meet the release rule of the committed
seed and one other. The longest paths of the missing seeds are new ones:

```
seed 2, clk_img, 10.64 ns, 9.42 in routing
  u_adc_capture.u_trainer.command_send (64,27) -> (29,90) -> trainer enable (64,27)
seed 2, clk_sram, 6.45 ns, 4.83 in routing
  u_snapshot.u_banks.u_writes.entry (69,62) -> lane 2 arrival_offset (112,25)
seed 3, clk_sram, 6.39 ns, 5.17 in routing
  g_bank[2].u_bank.pass_done (117,56) -> u_sram.done_seen (97,14)
seed 4, clk_sram, 6.57 ns, 5.29 in routing
  snapshot merge queue 0 RAM (37,70) -> u_merge.out_data (95,39)
```

None of them passes through the damage mark, which adds 77 flops, a
32-bit compare and one word handshake. The changed netlist moved every
placement, and the seeds that met on run P now meet on seed 1 alone.

## 2 Not Run

The placement picture of this run was not committed. No fix of the paths
above was tried, and no other seed was placed.
