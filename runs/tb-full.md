<!-- ========================================================================
     tb-full.md
     Full-length top-level run at the stated rates
     ======================================================================== -->

# Full-Length Run at the Stated Rates

```
make tb-full
```

The target generates `full_length` into `build/cases`, builds the top-level
testbench with two threads into `build/tb/full` and runs the case in
Verilator 5.046. The case images the full 128 × 160 grid from 2,048-sample
records of all 32 channels, fired every 6,250 ref cycles (6.4 kHz), for
three frames back to back with four gates and a peak-hold scan, and then
reads out the held image in firing 2 of frame 3. Five holes and a back wall
lie inside the grid, and each frame has its own noise. The rate figures are
measured by `tb/rate_monitor.sv` from the trigger pins, the pass strobes of
pass control, the SRAM command pins, the drop strobe and counters of the
Ethernet port and the packets at the PHY (verification document, section
6.11).

## Run

The run was made with `tb/run_case.sh` on the two-thread build of commit
e007283, whose RTL is that of eb49ac3, started with `setsid nohup` and
alone apart from the short runs below, on the shared 15-core machine at a
load average of 6 to 13.

| Item | Value |
|---|---|
| Device time | 17.34 ms (ADC training and settings 1.23 ms, three frames of 5 ms, frame 3 up to the end of the readout) |
| Wall time | 2,548 s (08:45:44 to 09:28:12 UTC) |
| Speed | 6.8 µs of device time per second overall, 6.2 to 7.3 µs/s while imaging |
| Checks | 48 passed, 2 failed |

```
PASS frame 0: 128 of 128 columns, expected image, 0 mismatches, flags 0x0000, generation 1
PASS frame 0 gates: 512 results, 0 mismatches
PASS frame 2: 128 of 128 columns, expected image, 0 mismatches, flags 0x0000, generation 1
PASS host.txt:289 PEAK_READ: readout 0, 32 of 32 packets, 0 word mismatches
PASS host.txt:290 END: TX_DROPPED reads 0, 0 packets lost
PASS host.txt:290 END: 103 trigger intervals, 0 not of 156250000 ps
PASS sram_a bus protocol, 716755 reads, 723576 writes, 0 violations
tb: 103 passes, 3 frames closed by pass control, 104 triggers
FAIL rate pass_img_cycles: 102 from 10306.00 to 16183.00, mean 10482.60, 2 outside, specification 10240, bound 10240.00 to 13300.00, ...
FAIL rate pass_end_us: 102 from 156.47 to 226.51, mean 162.93, 3 outside, specification 154.6, bound - to 184.60, ...
48 passed, 2 failed
```

`make tb-full` was then run as a whole on commit d54be04 (same RTL and
testbench, with the target, the known-miss test and a cosmetic fix of the
pass lines), again with `setsid nohup`, and `TB_BUILD_JOBS=2` to keep the
build on two cores. It took 2,856 s from 09:34:31 to 10:22:07 UTC,
generation and build included, gave every figure to the last digit as
above and ended with exit status 0 on the listed misses:

```
48 passed, 2 failed
tb full_length: known miss, fails as listed (pass_end_us pass_img_cycles), build/tb_full_length.log
```

## Rates

The measured figures are listed below beside the specification's value and
the bound that the case takes from the named section. A figure with several
samples gives its range.

| Figure | Measured | Specification | Bound | Source | Result |
|---|---|---|---|---|---|
| Firing period | 156.25 µs, 103 intervals | 156.25 µs | exact | spec. 3.1 | pass |
| Frame period at `pulse_trig[0]` | 5,000.00 µs, 3 intervals | 5,000 µs | exact | spec. 3.1 | pass |
| Frames complete at the host | 3 | 3 | exact | the case | pass |
| Delivery interval | 5,000.00 µs, 2 intervals | 5,000 µs | 4,971.6 to 5,028.4 µs | spec. 17, last pass at most 28 µs + START_DELAY into the next frame | pass |
| Frames per second delivered | 200.00 | 200 | 198.87 to 201.14 | spec. 1 and 17 | pass |
| First trigger to last packet | 5,427.48 µs | none | at most 10,051.6 µs | interface 6, region reused by the frame two later | pass |
| Record complete after its trigger | 52.95 µs | 51.6 µs | none | spec. 3.3 | printed |
| Pass, start to last pixel | 10,306 img cycles (99 passes), 10,348 to 11,839 (4), 16,183 (2) | 10,240 + pipeline, about 103 µs | 10,240 to 13,300 | spec. 3.3 and 17 | **miss** |
| Pass drained after its trigger | 156.47 to 226.51 µs, 3 over | 154.6 µs | at most 184.6 µs | spec. 17 | **miss** |
| Passes per frame, passes cut | 32, 0 | 32, 0 | exact | spec. 3.3 and 17 | pass |
| Accesses per bank in a pass, first firing | 6,826 to 6,827, total 20,480 | 6,827, 20,480 | 6,826 to 6,827, exact | spec. 12.4 and 17 | pass |
| Accesses per bank in a pass, other firings | 13,652 to 13,654, total 40,960 | 13,653, 40,960 | 13,652 to 13,654, exact | spec. 17 | pass |
| SRAM accesses per second, three banks | 257.72 (frame 0), 264.77 mean, 270.34 million/s (frame 2) | 270.34 million/s | at most 336 | spec. 17 | pass |
| SRAM accesses per second, one bank | 85.90 to 90.12 million/s | 90.11 | at most 112 | spec. 17 | pass |
| Bank busy over a frame | 53.69 to 56.32 % | 56.3 % | at most 70 % | spec. 17 | pass |
| Bank busy during a pass | 41.23 to 89.32 %, mean 78.70 % | 83.3 % | at most 100 % | spec. 12 and 17 | pass |
| Image payload per frame | 41,728 bytes | 41,728 | exact | interface 6 | pass |
| Gate payload per frame | 2,144 bytes | 2,144 | exact | interface 6 | pass |
| Line bytes per frame | 46,248 | 46,248 | exact | interface 6 with Ethernet framing | pass |
| UDP payload left | 110.78 MB/s | about 111 MB/s | at least 110.5 | spec. 17 | pass |
| Packets dropped, `TX_DROPPED` | 0, 0 | 0 | exact | interface 6, spec. 17 | pass |
| Flagged frames (`FLAGGED_FRAMES`, closed flags, packet flags) | 0, 0, 0 | 0 | exact | interface 5, spec. 7 | pass |
| Peak-hold readout | 781.02 µs | about 0.4 ms | none | interface 7 | printed |

The frame 0 window has no previous frame to read or fold, and frame 1
folds the scan's first frame with plain writes, so only the frame 2 window
carries the whole budget of specification section 17. It gives exactly
66 accesses for each pixel, 1,351,680 in 5 ms or 270.34 million/s.

## Miss

Each pass of firing 1 overlaps the envelope's read of the previous frame,
which runs at the link's pace for about 0.37 ms from the frame start, and
the peak-hold fold of the same pixels. Every bank then makes a frame read
and a peak-hold read and write for each of its 6,827 pixels, about
57 million accesses/s beside the 133.3 million that the pass needs at the
lane rate, and both streams go ahead of the accumulator (specification
section 12.4). The pass takes what is left.

| Frame | Fold of the frame before | Pass of firing 1 | Drained after its trigger | Pass of firing 2 |
|---|---|---|---|---|
| 1 | first fold of the scan, plain writes | 11,839 cycles | 180.21 µs | 10,348 cycles, 163.81 µs |
| 2 | compare fold | 16,183 cycles | 226.51 µs | 10,306 cycles, 179.07 µs |
| 3 | compare fold, then the readout | 16,183 cycles | 226.51 µs | 11,503 cycles, 193.66 µs |

Section 17 derives the 133.0 µs and the 184.2 µs + START_DELAY from the
bank rate and the readout slot alone, and counts the frame read and the
fold only in the per-second total. The late pass delays the start of the
next one, and from firing 3 on the passes are back at 10,306 cycles
(frame 2) or at about 11,470 while the readout holds its slot (frame 3).
Nothing reaches a hard limit: no pass is cut, since the buffer is reused at
312.9 µs, every image is exact, no packet is dropped and the frames reach
the host 5,000 µs apart. The two figures are listed as the known misses of
`make tb-full` (`TB_FULL_KNOWN_MISSES`), and the bounds were left as
specification section 17 gives them. The RTL was not changed.

Section 17 was corrected after this run. It now counts the frame read and
fold, 58.4 million accesses/s of every bank at the link's pace, against the
passes that they overlap. At the 70% figure it bounds the passes of firings
0 and 1 by 242.8 µs (24,280 img cycles) and an end 294.0 µs + START_DELAY
after the trigger, those of firings 2 to 5, which can start up to 86.5 µs
late, by 147.8 µs (14,780) and 270.7 µs + START_DELAY, and those of
firings 6 to 31 by 133.0 µs (13,300) and 184.2 µs + START_DELAY as before.
The rate monitor now checks each pass against the bound of its group.
Every figure of this run lies within these bounds, so the known-miss list
is empty. `make tb-full` has not been run again with them. The same
section shows that at the 70% figure a pass that the frame read overlaps
throughout, as it can after a peak-hold readout holds the frame read back,
would be cut.

## Threads and Trace

A short piece of the case (settings, then 0.77 ms of imaging) was run on
builds of the testbench with two and with four threads before the full run,
with no trace. With one thread the cut run of 1.9 ms was timed instead.

| Build | Run | Wall | Speed while imaging |
|---|---|---|---|
| 2 threads | 1.23 to 2.0 ms | 108 s | 7.1 µs/s |
| 4 threads | 1.23 to 2.0 ms | 149 s | 5.1 µs/s |
| 2 threads | 0 to 1.9 ms | 219 s | |
| 1 thread | 0 to 1.9 ms | 225 s | |

The machine was shared and loaded differently in each run, so the figures
are rough. Four threads were slower, and one thread was within 3% of two,
so `make tb-full` keeps two threads, the setting of `make tb-ci`. No
waveform trace is written, and the monitor prints one line per pass.

## Checks Seen to Fail

* A reduced copy of the case (16 × 20 grid, 256-sample records every 400
  ref cycles, generated in `build/scratch`) passed all 23 checks, and with
  one expected amplitude of frame 1 raised by one it failed
  `frame 1 column 9 row 13: 0x06cb, 0x06cc expected`, 22 passed and 1
  failed.
* `full_length` cut at 1.9 ms (four passes) passed `pass_img_cycles`; the
  same run with its upper bound lowered to 10,300 failed it with
  `4 x 10306.00, 4 outside`. Both cut runs fail every figure that needs a
  whole frame as not measured.
* The known-miss test of `make tb-full`, applied to this run's log, reports
  the known miss. On edited copies of the log it fails when
  `pass_end_us` passes, when `frame_period_us` fails as well and when the
  summary line is missing.
* The generator check of `tests/model/test_cases.py` fails on a copy of the
  generator with an unseeded noise source (`adc.hex differs between two
  generations`, for both generated cases), and the folder check fails with a
  `snap_full` folder present and with the `ci_points` folder missing.

## Not Run

`make release` as a whole was not run. `make tb-ci` was not run as the
target runs it, sixteen cases side by side on two threads each, because of
the core limit of this work; the cases were run instead on a one-thread
build of the same testbench, as listed in the verification document. The
planted-fault stage, coverage and the netlist smoke test, which build the
same testbench, were not run. `snap_full` was not run after its files moved
to the build folder; its generated files are byte for byte those that were
committed.
