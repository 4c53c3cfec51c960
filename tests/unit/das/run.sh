#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Build and run the imaging datapath testbenches
# ===========================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${UNIT_OUT:-$root/build/das/unit}
seed=${SEED:-1}
tests=${*:-lane records envelope pass cut}

failed=0
for test in $tests; do
  case $test in
    lane)
      top=tb_das_lane
      sources="$root/tb/ecp5_netlist/MULT18X18D.sv $rtl/das/das_side.sv $rtl/das/das_lane.sv" ;;
    records)
      top=tb_record_buffers
      sources="$root/tb/ecp5_netlist/DP16KD.sv $rtl/das/record_ram.sv $rtl/das/record_channel.sv $rtl/das/record_adc.sv $rtl/das/record_buffers.sv" ;;
    envelope)
      top=tb_envelope
      sources="$root/tb/ecp5/PDPW16KD.sv $rtl/env/envelope_root.sv $rtl/env/envelope.sv" ;;
    pass)
      top=tb_pass_control
      sources="$rtl/das/pass_control.sv" ;;
    cut)
      top=tb_pass_cut
      sources="$rtl/das/pass_control.sv" ;;
    *)
      echo "unknown test $test" >&2
      exit 2 ;;
  esac

  work=$out/$test
  rm -rf "$work"
  mkdir -p "$work"

  # Vectors
  if [ "$test" != pass ] && [ "$test" != cut ]; then
    python3 "$here/reference.py" "$test" "$work" --seed "$seed"
  fi

  # Build
  verilator --binary --timing --timescale 1ns/1ps -j "${UNIT_JOBS:-0}" \
    -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY \
    --top-module $top -I"$work" -Mdir "$work/obj" \
    "$root/rtl/common/wfd_pkg.sv" $sources "$here/$top.sv" > "$work/build.log" 2>&1 \
    || { echo "FAIL $top: build, see $work/build.log"; failed=1; continue; }

  # Run
  if (cd "$work" && "./obj/V$top") > "$work/run.log" 2>&1 && grep -q "^PASS $top" "$work/run.log"; then
    grep "^PASS $top" "$work/run.log"
  else
    grep -m 5 -v "^-" "$work/run.log" || true
    echo "FAIL $top"
    failed=1
  fi
done

exit $failed
