#!/usr/bin/env bash
# ===========================================================================
# build.sh
# Verilator build of the top-level testbench
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=${1:-top}
rtl_list=${RTL_FILES:-$root/rtl/files.f}
threads=${TB_THREADS:-4}
jobs=${TB_BUILD_JOBS:-$(nproc)}
out=$root/build/tb/$name

if [ ! -f "$rtl_list" ]; then
    echo "build.sh: device file list $rtl_list not found" >&2
    exit 1
fi

# The list may name files relative to the repository or to its own folder
first=$(grep -v -E '^\s*(//|#|$|[-+])' "$rtl_list" | head -n 1 || true)
if [ -n "$first" ] && [ -e "$root/$first" ]; then
    list_option=(-f "$rtl_list")
else
    list_option=(-F "$rtl_list")
fi

mkdir -p "$out"
cd "$root"

# The register holdoff of 1 s and the PHY reset of 10 ms after power-up are
# cut to 8 us each, the ADC eye scan dwells 64 img cycles per tap instead of
# 1024, and an ADC clock must be present for 20 us instead of 1 ms before
# training, unless TB_DUT_PARAMS says otherwise (empty for none).
dut_params=${TB_DUT_PARAMS-.ETH_HOLDOFF_CYCLES(1000),.PHY_RESET_CYCLES(1000),.ADC_SCAN_CYCLES(64),.ADC_PRESENT_CYCLES(2000)}
defines=()
if [ -n "$dut_params" ]; then
    defines=("+define+WFD_TOP_PARAMS=${dut_params}")
fi

# The reset watches, port probes, spacing, damage and generation checks and
# rate monitor name signals inside wfd_top, so they are left out when another
# device list is given
checks=()
if [ -z "${RTL_FILES:-}" ]; then
    defines+=("+define+WFD_PROBES")
    checks=(tb/sram_spacing_check.sv tb/damage_flag_check.sv tb/generation_match_check.sv tb/rate_monitor.sv)
fi

# ZERODLY is answered by --no-sched-zero-delay, because every delay in the
# models is checked to be non-zero before it is waited on. The carry cells,
# record block RAMs and interpolation multipliers that the RTL instantiates
# share the netlist models of CCU2C, DP16KD and MULT18X18D.
# TB_VERILATOR_FLAGS adds options, such as --coverage-line for the coverage
# build.
extra_flags=(${TB_VERILATOR_FLAGS:-})

# The model is compiled with -O1 instead of Verilator's -Os, because it then
# simulates ci_points 12% and throttled_link 19% faster for the same compile
# time.
verilator --binary --timing --no-sched-zero-delay "${extra_flags[@]}" \
    --top-module tb_top --timescale 1ps/1ps -CFLAGS -O1 \
    --threads "$threads" --build-jobs "$jobs" -O3 "${defines[@]}" \
    --Mdir "$out/obj_dir" -o ../Vtb_top \
    tb/waivers.vlt tb/models/tb_pkg.sv \
    tb/ecp5/*.sv tb/ecp5_netlist/CCU2C.sv tb/ecp5_netlist/DP16KD.sv tb/ecp5_netlist/MULT18X18D.sv \
    "${list_option[@]}" \
    tb/models/adc_model.sv tb/models/zbt_sram.sv tb/models/board_delay.sv \
    tb/models/rgmii_phy.sv tb/models/spi_flash.sv tb/models/host.sv \
    "${checks[@]}" tb/accumulation_check.sv tb/tb_top.sv \
    > "$out/build.log" 2>&1 || { cat "$out/build.log" >&2; exit 1; }

grep -E '%Warning' "$out/build.log" >&2 || true
echo "build.sh: $out/Vtb_top"
