#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Lint and simulate the gate unit against model vectors
# ===========================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${GATES_RTL:-$root/rtl}
out=${GATES_OUT:-$root/build/gates/unit}
seed=${SEED:-1}
rm -rf "$out"
mkdir -p "$out"

# Lint, left out by planted.sh so that the simulation must catch each bug
if [ "${GATES_LINT:-1}" = 1 ]; then
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --quiet "$here/lint.vlt" \
    "$rtl/common/wfd_pkg.sv" "$rtl/env/gates.sv" --top-module gates
fi

# Vectors
python3 "$here/vectors.py" "$out/gates.txt" --seed "$seed"
python3 "$here/chain.py" "$out/chain.txt" --seed "$seed"

# Build and run each bench
status=0
for bench in gates chain; do
  top=tb_$bench
  sources="$rtl/common/wfd_pkg.sv $rtl/env/gates.sv"
  [ "$bench" = chain ] && sources="$sources $root/tb/ecp5/PDPW16KD.sv $rtl/env/envelope_root.sv $rtl/env/envelope.sv"

  if ! verilator --binary --timing -O2 -j 0 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --Mdir "$out/$bench" -o sim $sources "$here/$top.sv" \
      --top-module $top > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $top: build, see $out/$bench.build.log"
    status=1
    continue
  fi

  "$out/$bench/sim" +vectors="$out/$bench.txt" > "$out/$bench.log" 2>&1 || true
  grep -E "FAIL|checks passed" "$out/$bench.log" | grep -v "^FAIL $top" | head -n 10 || true
  if grep -q "^PASS $top$" "$out/$bench.log"; then
    echo "PASS $top"
  else
    echo "FAIL $top, see $out/$bench.log"
    status=1
  fi
done
exit $status
