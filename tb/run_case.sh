#!/usr/bin/env bash
# ===========================================================================
# run_case.sh
# Runs one test case on the top-level testbench
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ ! -d "$1" ]; then
    echo "run_case.sh: test case folder missing" >&2
    exit 1
fi
case_dir=$(cd "$1" && pwd)
shift
name=${TB_NAME:-top}
sim=$root/build/tb/$name/Vtb_top

if [ -z "${TB_NOBUILD:-}" ]; then
    "$root/tb/build.sh" "$name"
fi

# Simulated and wall-clock limits, from TIMEOUT_US and TB_WALL_S, else from
# the timeout_us and wall_s lines of meta.txt, else 20 ms and 90 minutes
meta_value() {
    awk -v key="$1" '$1 == key { print $2 }' "$case_dir/meta.txt" 2>/dev/null
}
timeout_us=${TIMEOUT_US:-$(meta_value timeout_us)}
timeout_us=${timeout_us:-20000}
wall_s=${TB_WALL_S:-$(meta_value wall_s)}
wall_s=${wall_s:-5400}

log=$root/build/tb/$name/$(basename "$case_dir").log

# Line buffering keeps the log whole when the wall-clock limit stops a run
line_buffer=
if command -v stdbuf > /dev/null; then
    line_buffer="stdbuf -oL"
fi
set +e
# A wall-clock limit as well, since a device that stops its clocks stalls
# simulated time
timeout "$wall_s" $line_buffer "$sim" +case="$case_dir" +timeout_us="$timeout_us" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

# A run that ends without its summary line has not passed
if [ "$status" -eq 0 ] && ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "run_case.sh: no passing summary in $log" >&2
    status=1
fi
exit "$status"
