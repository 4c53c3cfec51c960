<!-- ========================================================================
     pnr-fourteenth-port-mends.md
     Port behaviour mends, full size
     ======================================================================== -->

# Port Behaviour Mends, Full Size

Run R placed and routed the RTL of b2bd645, which mends the behaviour at
the ports in one change set: run control (`FRAMES` acting directly, a
cleared RUN completing its frame, the interlock holding only the triggers,
`STATUS` bit 0 until the last packet has left), passes cut without partial
sums, first passes waiting only on the region that they overwrite, image
packets dropped at once when their region is needed again, sram reset flags
kept to the frames that the reset hit, readouts that wait out a fold's
update and follow the link, a snapshot held through an img reset, and the
`RESET`, field mask, `ADC_SPI`, `status_led` and `STATUS` bit 13 registers
and pins. The run used `make pnr` with the default settings and
`PNR_THREADS=3`, on the 15-core machine beside the CI, coverage, netlist
and long top-level runs of 7bd29f9, whose RTL is that of b2bd645. The
netlist has 61,592 flops (61,479 in run Q) and 61,941 logic cells.

## 1 Results

Routed frequencies in MHz. Bold figures meet their targets.

| Clock | Target | R s1 | R s2 | R s3 | R s4 | Q s1 |
|---|---|---|---|---|---|---|
| clk_img | 100.0 | 65.1 est. | 98.8 | 67.3 est. | **101.6** | **104.6** |
| clk_sram | 160.0 | 122.5 est. | **183.2** | 116.0 est. | 155.0 | **167.3** |
| clk_eth | 125.0 | 93.5 est. | **133.3** | 66.8 est. | **133.1** | **141.9** |
| eth_rxc | 125.0 | 180.1 est. | **228.4** | 206.8 est. | **207.2** | **197.6** |
| adc_clk[0] | 120.0 | 124.2 est. | **136.4** | 114.5 est. | **154.6** | **132.3** |
| adc_clk[1] | 120.0 | 166.3 est. | **173.0** | 201.1 est. | **196.6** | **161.1** |
| adc_clk[2] | 120.0 | 116.9 est. | **142.1** | 129.8 est. | **149.2** | **136.0** |
| adc_clk[3] | 120.0 | 144.0 est. | **207.6** | 148.0 est. | **185.6** | **194.4** |
| ref_clk | 40.0 | 78.2 est. | **84.7** | 75.4 est. | **76.3** | **65.8** |

Seeds 2 and 4 routed (5,322 and 4,916 s) with no hold violation and all
154 bounded crossing groups within their bounds (141 in run Q, the mends add
thirteen). Seed 2 misses clk_img by 1.2% and seed 4 misses clk_sram by 3.1%.
Seeds 1 and 3 stalled in router1. Seed 3 stayed near 130,000 overused arcs
from the fortieth minute of routing and was stopped by hand at 7,915 s, and
the committed seed 1 went from 25,000 to 18,000 overused arcs in its last
40 minutes and was stopped at 9,577 s, both to leave time for the record.
Their figures are the placer's estimates. No seed meets every clock, so
this RTL meets neither the committed seed nor the rule of the committed
seed and one other, and `flow/pnr.sh` packed no bitstream. `ecppack
--compress` packs the routed configurations of seeds 2 and 4 by hand
(1,825,683 and 1,821,104 bytes).

```
summary.md   | 2 | 1 | True | 5322 | 0 | PASS | clk_img |
summary.md   | 4 | 1 | True | 4916 | 0 | PASS | clk_sram |
seed1 log    Info:     645000 |   184963     448450 |  570   430 |     18329|
seed3 log    Info:     256000 |    39820     213072 |  321   679 |    129946|
```

## 2 Failing Paths

The longest paths of the seeds that miss are reset and enable nets that
the placement stretched across the die, none of them through new logic of
the mends except the snapshot header of seed 4's img path.

```
seed 4, clk_sram, 6.45 ns, 5.77 in routing
  u_clock_reset.rst_sram_pll (24,65) -> u_sram.u_reset.reset_count (99,11)
seed 2, clk_img, 10.13 ns, 8.65 in routing
  u_clock_reset.rst_img_copy[5] (20,44) -> envelope start ready (70,21)
  -> gates -> pass control handoff (57,25) -> u_pass_control.env_frame (15,36)
seed 4, clk_img, 9.84 ns, 8.37 in routing (met)
  u_clock_reset.rst_img_copy[5] (26,42) -> snapshot header_field (54,19)
```

The clk_sram miss of seed 4 is the sram reset of the clock and reset unit
at (24,65), which resets the drain state of `sram_reset_control` at (99,11)
directly, 5.77 ns of routing on one net. The link logic of the same module
already takes that reset through a local register (`pll_reset_local`), and
the drain state does not. The clk_img miss of seed 2 is the envelope's frame
start ready, which an img reset copy gates, passed through the gate unit
into pass control's frame handoff and the enable of `env_frame`, five LUT
levels and 3.33 ns on the reset copy alone. Neither path was changed by
the mends, and no fix was tried in this run.

## 3 Not Run

The stalled seeds were not routed to the four-hour limit, and no fix of
the paths above or of the stalls was tried. The placement picture is that
of the committed seed 1 before routing (`runs/pnr-fourteenth-placement.png`).
The routed I/O figures of `scripts/io_budget.py` were not compared with
run Q, and no out-of-context run was made of the changed units.
