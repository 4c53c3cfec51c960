<!-- ========================================================================
     netlist-smoke.md
     Netlist smoke test, cause of the imaging mismatch
     ======================================================================== -->

# Netlist smoke test on ci_points

```
scripts/netlist_smoke.sh
```

The script synthesizes `wfd_top` with `synth_ecp5 -nowidelut`, writes the
netlist with `write_verilog` and runs the first frame of `ci_points` on it
in the top-level testbench, with the cell models of `tb/ecp5_netlist` for
the cells that synthesis adds. It does not apply `scripts/trim_carry.py`,
so the netlist it simulates is the one before the carry trim.

## Cause

On commit ee502d8 the register protocol, ADC training, SRAM bus protocol
and RGMII framing passed on the netlist, and the image and gates did not.

```
frame 0 column 0 row 0: 0x0d7c, 0x0d75 expected
FAIL frame 0: 16 of 16 columns, expected image, 313 mismatches, flags 0x0000, generation 1
FAIL frame 0 gates: 64 results, 47 mismatches
14 passed, 2 failed
```

The imaging units were first run alone on their own netlists, each
synthesized with `synth_ecp5 -nowidelut` and simulated in its unit
testbench with the same cell models. `das_lane`, `record_buffers`,
`envelope`, `pass_control` and `path_delay_gen` all passed, so the fault
lay between the units or in a unit that had not been tried.

A probe bound into the top-level testbench then logged the imaging path of
the RTL and of the netlist on the same case: the ADC words into the record
buffers, firings, committed settings, pass starts, the delays of every
pixel, the lane sums, the SRAM pins, the sums read back from the SRAM and
the envelope outputs. The two logs agree, event for event and to the
picosecond, up to and including the lane sums. The first difference is on
the SRAM data pins at the first accesses of the frame: the first lane sum
written to bank C (0x39d) is on the bus at the SRAM clock edge of
935.909 µs in the netlist and at the next edge, 935.915 µs, in the RTL. The sums read back then
differ in 179 of 320 pixels.

The data pins are the only pads that the RTL builds from `BB`. In the RTL
simulation the `BB` model of `tb/ecp5` applies the I/O cell delays of the
SRAM interface budget, 3.0 ns out and 1.25 ns in, against which the read
capture delay is set. Synthesis replaces every `BB` with a BIDIR
`TRELLIS_IO`, whose model had no delay, so in the netlist the write data
met the read data of the previous cycle on the bus and the read data
reached the capture register early. The bus protocol checks of the SRAM
model look at the control pins and do not see this.

## Fix

The `TRELLIS_IO` model now gives a BIDIR pad the same delays as `BB`, in the
same form. `tests/signoff/test_netlist_models.py` drives a `BB` and a BIDIR
`TRELLIS_IO` side by side and compares pad and input at every 100 ps. The
model passes with no mismatch in 313,953 samples, and the zero-delay model
that it replaces (`tests/cases/netlist/zero_delay_trellis_io.sv`) fails
with 102,685.

## Result

| Run | Image mismatches | Gate mismatches | Checks |
|---|---|---|---|
| Before, commit ee502d8 | 313 of 320 | 47 of 64 | 14 passed, 2 failed |
| After, with the `TRELLIS_IO` model of this change | 0 of 320 | 0 of 64 | 16 passed, 0 failed |

```
PASS frame 0: 16 of 16 columns, expected image, 0 mismatches, flags 0x0000, generation 1
PASS frame 0 gates: 64 results, 0 mismatches
16 passed, 0 failed
netlist_smoke: PASS, one frame of ci_points in 471 s wall clock ($finish at 1ms)
```

With the fix, the probe logs of the RTL and the netlist are identical line
for line, times and SRAM pins included. The run after the fix reused the netlist synthesized from commit ee502d8
(`NETLIST_JSON`), since no RTL changed. Its 471 s of wall time were taken
on a machine with a load average of about 30, and the Verilator build before it
took 32 minutes at two compile jobs.

## Not run

The smoke test was run on one frame of `ci_points` only, with the netlist
before the carry trim. The trimmed netlist that `flow/synth.sh` gives
nextpnr has carry cells with an injected carry, which the `CCU2C` model of
`tb/ecp5_netlist` does not cover and stops on, so it was not simulated.
`make tb-ci` was not run, because no RTL changed.
