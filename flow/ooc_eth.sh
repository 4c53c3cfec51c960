#!/usr/bin/env bash
# ===========================================================================
# ooc_eth.sh
# Out-of-context timing of the Ethernet host port
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_OUT:-$root/build/eth/ooc}
seeds=${OOC_SEEDS:-"1 2"}
freq=166
mkdir -p "$out"

cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="$root/rtl/common/wfd_pkg.sv $root/rtl/eth/eth_pkg.sv
         $root/rtl/common/sync_bit.sv $root/rtl/common/word_handshake.sv $root/rtl/common/pulse_sync.sv $root/rtl/common/reset_sync.sv $root/rtl/common/async_fifo.sv
         $(ls "$root"/rtl/eth/*.sv | grep -v eth_pkg.sv)"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# eth_port adds only the RGMII DDR cells, which must sit in I/O tiles that an
# out-of-context run does not have, so eth_core is placed and eth_port is
# synthesized for its count. wfd_top maps eth_port as one module, and the
# placed eth_core leaves out only its RGMII registers and receive clock
# monitor.
for block in eth_core eth_port; do
  yosys -q -m slang -l "$out/$block.synth.log" \
    -p "read_slang --keep-hierarchy --empty-blackboxes $cells_bb $(echo $sources) --top $block;
        hierarchy -top $block;
        flatten;
        script $root/flow/ecp5_map.ys;
        write_json $out/$block.json;
        tee -o $out/$block.stat.txt stat"
done

# The flash port runs on clk_eth beside the host port and is placed on its
# own, so its register paths are timed at the same target.
yosys -q -m slang -l "$out/flash_port.synth.log" \
  -p "read_slang --keep-hierarchy --empty-blackboxes $cells_bb $root/rtl/flash/flash_spi.sv $root/rtl/flash/flash_port.sv --top flash_port;
      hierarchy -top flash_port;
      flatten;
      script $root/flow/ecp5_map.ys;
      write_json $out/flash_port.json;
      tee -o $out/flash_port.stat.txt stat"

# ---------------------------------------------------------------------------
# Place and route, one seed per process
# ---------------------------------------------------------------------------
status=0
for placed in eth_core flash_port; do
  pids=()
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$out/$placed.json" --freq $freq --seed "$seed" --detailed-timing-report \
      --report "$out/$placed.seed$seed.report.json" \
      --log "$out/$placed.seed$seed.pnr.log" > /dev/null 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
count() {
  awk -v cell="$2" '$2 == cell {n = $1} END {print n + 0}' "$1"
}

printf '%-10s %6s %6s %6s %6s %6s %6s %6s\n' block LUT4 CCU2C FF EBR DPR16 IDDR ODDR
for block in eth_core eth_port flash_port; do
  stat=$out/$block.stat.txt
  printf '%-10s %6s %6s %6s %6s %6s %6s %6s\n' "$block" \
    "$(count "$stat" LUT4)" "$(count "$stat" CCU2C)" "$(count "$stat" TRELLIS_FF)" \
    "$(count "$stat" DP16KD)" "$(count "$stat" TRELLIS_DPR16X4)" \
    "$(count "$stat" IDDRX1F)" "$(count "$stat" ODDRX1F)"
done

echo
printf '%-10s %-5s %-10s %10s %10s\n' block seed clock Fmax_MHz target
for placed in eth_core flash_port; do
  for seed in $seeds; do
    log=$out/$placed.seed$seed.pnr.log
    found=0
    while read -r clock fmax; do
      found=1
      printf '%-10s %-5s %-10s %10s %10s\n' "$placed" "$seed" "$clock" "$fmax" "$freq"
      if awk -v f="$fmax" -v t=$freq 'BEGIN {exit !(f < t)}'; then status=1; fi
    done < <(grep -oE "Max frequency for clock +'[^']*': [0-9.]+" "$log" \
               | sed -E "s/.*clock +'([^']*)': ([0-9.]+)/\1 \2/; s/^[$]glbnet[$]//" \
               | awk '{last[$1] = $2} END {for (c in last) print c, last[c]}' | sort)
    if [ $found -eq 0 ]; then
      echo "$placed seed $seed: no timing result"
      status=1
    fi
  done
done

exit $status
