#!/usr/bin/env bash
# ===========================================================================
# run_sram.sh
# Checks the SRAM bank model and its planted faults
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

model=formal/murphi/sram_bank.m
out=build/sram/murphi
limit=${MODEL_SECONDS:-280}
threads=${MODEL_THREADS:-2}
jobs=${MODEL_JOBS:-1}
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Runs: name, host resets, clock losses, snapshots, peak folds, amplitudes,
# planted fault, expected outcome
# ---------------------------------------------------------------------------
runs=(
  "peak        0 0 false true  2 0 pass"
  "snapshot    0 0 true  false 1 0 pass"
  "reset       2 0 false true  1 0 pass"
  "reset_snap  1 0 true  false 1 0 pass"
  "loss_peak   0 1 false true  1 0 pass"
  "loss_snap   0 1 true  false 1 0 pass"
  "no_drain    0 0 false false 1 1 fail"
  "reset_early 1 0 false false 1 2 fail"
  "end_bypass  0 0 false false 1 3 fail"
  "turn_bypass 0 0 false false 1 4 fail"
  "peak_rest   0 0 false true  1 5 fail"
)

command -v rumur > /dev/null || { echo "run_sram: rumur is not installed"; exit 1; }

check_one() {
  local name=$1 resets=$2 losses=$3 snapshots=$4 peaks=$5 amplitudes=$6 broken=$7
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  sed -e "s/^  BROKEN        : 0;/  BROKEN        : $broken;/" \
      -e "s/^  HOST_RESETS   : 1;/  HOST_RESETS   : $resets;/" \
      -e "s/^  CLOCK_LOSSES  : 1;/  CLOCK_LOSSES  : $losses;/" \
      -e "s/^  SNAPSHOTS     : true;/  SNAPSHOTS     : $snapshots;/" \
      -e "s/^  PEAK_FOLDS    : true;/  PEAK_FOLDS    : $peaks;/" \
      -e "s/^  AMPLITUDES    : 2;/  AMPLITUDES    : $amplitudes;/" \
      "$model" > "$dir/sram_bank.m"
  rumur --threads "$threads" --output "$dir/sram_bank.c" "$dir/sram_bank.m" > "$dir/rumur.log" 2>&1 &&
  cc -O2 -mcx16 -o "$dir/verifier" "$dir/sram_bank.c" -lpthread > "$dir/cc.log" 2>&1 &&
  /usr/bin/time -f "%e" -o "$dir/seconds" timeout "$limit" "$dir/verifier" > "$dir/run.log" 2>&1
  echo $? > "$dir/status"
}

for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  check_one $run &
done
wait

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
failed=0
printf "%-12s %-8s %-6s %12s %8s  %s\n" run expect result states seconds finding
for run in "${runs[@]}"; do
  set -- $run
  name=$1 expect=$8
  dir=$out/$name
  status=$(cat "$dir/status")
  states=$(grep -Eo '^[[:space:]]+[0-9]+ states' "$dir/run.log" | tail -1 | tr -dc 0-9)
  seconds=$(tail -1 "$dir/seconds" 2>/dev/null || echo -)
  finding=$(grep -E -m1 'Assertion failed|invariant .* failed|liveness property .* violated' "$dir/run.log" |
            sed -e 's/^[[:space:]]*//' -e 's/^.*sram_bank.m:[0-9.-]*: //' | cut -c1-70)

  # A run that stops on the time limit or ends without a verdict fails.
  if [ "$status" = 0 ] && grep -q "No error found" "$dir/run.log"; then
    result=pass
  elif [ "$status" != 124 ] && grep -q "1 error(s) found" "$dir/run.log"; then
    result=fail
  else
    result=undecided
  fi

  printf "%-12s %-8s %-6s %12s %8s  %s\n" "$name" "$expect" "$result" "${states:--}" "$seconds" "$finding"
  [ "$result" = "$expect" ] || failed=1
done

if [ $failed -ne 0 ]; then
  echo "run_sram: a run did not give its expected result"
  exit 1
fi
echo "run_sram: every run gave its expected result"
