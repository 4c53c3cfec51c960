#!/usr/bin/env bash
# ===========================================================================
# pnr.sh
# Full-size place and route on four seeds
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${SEEDS:-"1 2 3 4"}
committed_seed=$(cat flow/committed_seed)
placer=${PLACER:-static}

# Router2 diverged on every placement of the full design, while router1,
# the tool's default, kept cutting its unrouted arcs on the pinned
# placement (runs/pnr-sixth-pinned.md).
router=${ROUTER:-router1}
threads=${PNR_THREADS:-3}
time_limit=${PNR_TIME_LIMIT:-4h}

# PNR_TIMING_DRIVEN=0 places and routes for wire length and congestion
# alone, to show that the design routes; a release keeps it on.
timing=()
if [ "${PNR_TIMING_DRIVEN:-1}" = 0 ]; then
  timing=(--no-tmdriv)
fi

# PNR_HEATMAP=1 writes router2's congestion maps of each seed.
heatmap=${PNR_HEATMAP:-0}

# PNR_DENSITY caps the heap placer's cell density (its beta), which
# spreads the imaging core where router2 finds it congested. PNR_ALT_WEIGHTS=1
# uses router2's alternate cost weights.
tuning=()
if [ -n "${PNR_DENSITY:-}" ]; then
  tuning+=(--placer-heap-beta "$PNR_DENSITY")
fi
if [ "${PNR_ALT_WEIGHTS:-0}" = 1 ]; then
  tuning+=(--router2-alt-weights)
fi

# flow/floorplan.py applies the parts of the floorplan that WFD_FLOORPLAN
# lists (halves, sram, pinned, records, adc, eth, frame), or none when it is
# "none". The default holds the two halves of the imaging core and the SRAM
# controllers, the only parts that the static placer legalises on every
# seed (runs/pnr-fifth-four-seeds.md), and the record block RAMs and
# interpolation multipliers on fixed sites (runs/pnr-sixth-pinned.md).
floorplan=()
export WFD_FLOORPLAN=${WFD_FLOORPLAN:-sram,halves,pinned}
if [ "$WFD_FLOORPLAN" != none ]; then
  floorplan=(--pre-place flow/floorplan.py)
fi

# Content stamps: a stage reruns only when its inputs change. Synthesis
# depends on the RTL alone, place and route also on the constraints, the
# floorplan and the options.
synth_stamp=$( (cat rtl/files.f; cat $(cat rtl/files.f); cat flow/synth.sh flow/ecp5_map.ys scripts/trim_carry.py; yosys -V) |
               sha256sum | cut -c1-16)
stamp=$( (echo "$synth_stamp"; cat constraints/*.lpf flow/pnr.sh flow/floorplan.py flow/dump_placement.py flow/io_delays.py;
          echo "$placer $router $WFD_FLOORPLAN ${timing[*]} ${tuning[*]} $heatmap"; nextpnr-ecp5 --version 2>&1) |
         sha256sum | cut -c1-16)
synth=build/synth_cache/$synth_stamp
out=build/pnr/$stamp
mkdir -p "$out"
ln -sfn "$stamp" build/pnr/latest

# Synthesis
if [ ! -f "$synth/wfd_top.json" ]; then
  flow/synth.sh "$synth"
fi
ln -sfn "../../synth_cache/$synth_stamp" "$out/synth"

# Place and route, seeds side by side. A clock that misses its target
# fails the run, so the placement is saved before routing for the picture.
# The routed delays at the I/O and clock cells are saved after routing for
# the interface budgets.
pids=()
for seed in $seeds; do
  dir=$out/seed$seed
  mkdir -p "$dir"
  if [ -f "$dir/done" ]; then continue; fi
  congestion=()
  if [ "$heatmap" = 1 ]; then
    congestion=(--router2-heatmap "$dir/heat")
  fi
  ( start=$(date +%s)
    set +e
    WFD_PLACEMENT_OUT=$dir/placement.json WFD_NETS_OUT=$dir/nets.json WFD_IO_DELAYS_OUT=$dir/io_delays.json WFD_SITES_OUT=$dir/sites.json timeout "$time_limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
      --json "$out/synth/wfd_top.json" \
      --lpf constraints/wfd_pins.lpf --lpf constraints/wfd_timing.lpf \
      --placer "$placer" --router "$router" --seed "$seed" --threads "$threads" \
      "${floorplan[@]}" "${timing[@]}" "${tuning[@]}" "${congestion[@]}" --pre-route flow/dump_placement.py --post-route flow/io_delays.py \
      --report "$dir/report.json" --detailed-timing-report --textcfg "$dir/wfd_top.config" \
      --log "$dir/nextpnr.log" > /dev/null 2>&1
    echo $? > "$dir/exit_code"
    echo $(( $(date +%s) - start )) > "$dir/seconds"
    touch "$dir/done" ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

# Placement picture, region utilisation and bitstream from the committed seed
if [ -f "$out/seed$committed_seed/placement.json" ]; then
  python3 scripts/placement_picture.py "$out/seed$committed_seed/placement.json" \
    "$out/placement_seed$committed_seed.png" > "$out/placement_seed$committed_seed.txt"
fi
if [ -f "$out/seed$committed_seed/placement.json" ] && [ "$WFD_FLOORPLAN" != none ]; then
  python3 scripts/region_utilization.py "$out/seed$committed_seed/placement.json" \
    "$out/seed$committed_seed/sites.json" > "$out/regions_seed$committed_seed.txt"
fi
if [ -f "$out/seed$committed_seed/io_delays.json" ]; then
  python3 scripts/io_budget.py "$out/seed$committed_seed/io_delays.json" --run "seed $committed_seed" \
    > "$out/io_budget_seed$committed_seed.md" || true
fi
if [ "$(cat "$out/seed$committed_seed/exit_code")" = 0 ]; then
  ecppack --compress "$out/seed$committed_seed/wfd_top.config" "$out/wfd_top.bit"
fi

# Routed delays of the clock crossings of every seed that routed
for seed in $seeds; do
  dir=$out/seed$seed
  if grep -q "Info: Routing complete." "$dir/nextpnr.log" 2>/dev/null; then
    python3 scripts/cdc_delays.py --netlist "$out/synth/wfd_top.json" --report "$dir/report.json" \
      --out "$dir/cdc_delays.md" > "$dir/cdc_delays.log" 2>&1 || true
    tail -n 1 "$dir/cdc_delays.log"
  fi
done

python3 scripts/pnr_report.py "$out" $seeds
