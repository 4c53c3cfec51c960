#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Testbench self-tests: models, primitives and planted faults
# ===========================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/tb
out=$root/build/tb/selftest
mkdir -p "$out"
cd "$root"

passed=0
failed=0

# A planted fault must exit non-zero with its own FAIL or ERROR line
expect() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    local log=$out/$name.log status
    "$@" > "$log" 2>&1
    status=$?
    if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
        passed=$((passed + 1)); echo "PASS $name"
    elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
        passed=$((passed + 1)); echo "PASS $name (failed as planted)"
    else
        failed=$((failed + 1)); echo "FAIL $name, see $log"
    fi
}

# Builds
build() {
    local name=$1
    shift
    if ! "$@" > "$out/build_$name.log" 2>&1; then
        failed=$((failed + 1)); echo "FAIL build $name, see $out/build_$name.log"
        return 1
    fi
}

build prim   "$here/build_unit.sh" prim_tb "$here/prim_tb.sv"
build adc_rx "$here/build_unit.sh" adc_rx_tb tb/models/adc_model.sv "$here/adc_rx_tb.sv"
build sram   "$here/build_unit.sh" sram_tb tb/models/zbt_sram.sv "$here/sram_tb.sv"
build board  "$here/build_unit.sh" sram_board_tb tb/models/zbt_sram.sv tb/models/board_delay.sv \
             "$here/sram_board_tb.sv"
build sram_x iverilog -g2012 -o "$out/sram_x.vvp" tb/models/zbt_sram.sv "$here/sram_x_tb.sv"
build stub   env RTL_FILES="$here/stub_files.f" TB_DUT_PARAMS= TB_THREADS=1 tb/build.sh stub

# Cases
case_dir=$out/case
python3 "$here/make_case.py" "$case_dir"
bad_script=$out/case_bad_script
rm -rf "$bad_script"
cp -r "$case_dir" "$bad_script"
sed -i 's/^WAIT_ADC_READY$/WAIT_ADC_READ/' "$bad_script/host.txt"

units=$root/build/tb/unit
run_stub() { TB_NAME=stub TB_NOBUILD=1 tb/run_case.sh "$@"; }

# Primitive models
expect prim               pass ''                   "$units/prim_tb/Vtop"
expect prim_perturbed     fail 'FAIL PLL A CLKOP'   "$units/prim_tb/Vtop" +perturb

# ADC model against its receiver
expect adc_rx             pass ''                   "$units/adc_rx_tb/Vtop" +case="$case_dir"
expect adc_rx_perturbed   fail 'FAIL adc0: .*mismatches' "$units/adc_rx_tb/Vtop" +case="$case_dir" +perturb

# SRAM model
expect sram               pass ''                   "$units/sram_tb/Vtop"
expect sram_late_data     fail 'FAIL .*mismatches'  "$units/sram_tb/Vtop" +late_data
expect sram_early_sample  fail 'FAIL .*mismatches'  "$units/sram_tb/Vtop" +early_sample
expect sram_setup_fault   fail 'settled 1000 ps'    "$units/sram_tb/Vtop" +setup_fault
expect sram_no_drive      fail 'FAIL .*mismatches'  "$units/sram_tb/Vtop" +no_drive
expect sram_x             pass ''                   vvp -n "$out/sram_x.vvp"
expect sram_board         pass ''                   "$units/sram_board_tb/Vtop"
expect sram_board_early   fail 'FAIL .*3 cycles after' "$units/sram_board_tb/Vtop" +latency=3

# Top-level testbench on the device stand-in
expect stub               pass ''                   run_stub "$case_dir"
expect stub_retry         pass ''                   run_stub "$case_dir" +stub_drop_reply=3
expect stub_ci_points     pass ''                   run_stub "$root/tests/cases/ci_points"
expect stub_corrupt       fail 'FAIL frame 1: .* 1 mismatches' run_stub "$case_dir" +stub_corrupt=1
expect stub_drop_packet   fail 'packets 1 to 1 missing'        run_stub "$case_dir" +stub_drop_packet=0
expect stub_corrupt_gate  fail 'FAIL frame 1 gates: .* 1 mismatches' run_stub "$case_dir" +stub_corrupt_gate=1
expect stub_bad_fcs       fail 'ERROR phy: frame .* FCS'       run_stub "$case_dir" +stub_bad_fcs=1
expect stub_short_gap     fail 'inter-frame gap of 8'          run_stub "$case_dir" +stub_short_gap
expect stub_flags         fail 'FAIL frame 0: .*flags 0x0102'  run_stub "$case_dir" +stub_flags=0
expect stub_sync_rise     fail 'SYNC changed'                  run_stub "$case_dir" +stub_sync_rise
expect stub_time_out      fail 'time-out after 100 us'         env TIMEOUT_US=100 bash -c "TB_NAME=stub TB_NOBUILD=1 tb/run_case.sh $case_dir"
expect stub_bad_script    fail 'unknown command'               run_stub "$bad_script"
expect stub_no_case       fail 'cannot open'                   "$root/build/tb/stub/Vtb_top" +case="$out/no_such_case"

# The retry must show in the protocol count
if grep -qE 'requests, 1 retries, 0 failures' "$out/stub_retry.log"; then
    passed=$((passed + 1)); echo "PASS stub_retry counted one retry"
else
    failed=$((failed + 1)); echo "FAIL stub_retry counted no retry"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
