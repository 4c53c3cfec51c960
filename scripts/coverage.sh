#!/usr/bin/env bash
# ===========================================================================
# coverage.sh
# RTL line coverage of the top-level testbench
# ===========================================================================
#
# Usage: scripts/coverage.sh [THRESHOLD_PERCENT] [CASEDIR ...]
#   RTL_FILES     device file list (default rtl/files.f)
#   KNOWN_MISSES  entries NAME:PATTERN as in the Makefile's TB_KNOWN_MISSES
# The threshold defaults to the release bar of 90 and the cases to the CI
# cases. Only files under rtl/ count.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

threshold=${1:-90}
shift || true
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(tests/cases/ci_points tests/cases/ci_commit)
rtl_list=${RTL_FILES:-rtl/files.f}
name=coverage
out=build/signoff/coverage
mkdir -p "$out" "build/tb/$name"

for tool in verilator verilator_coverage python3; do
  command -v "$tool" > /dev/null || { echo "coverage: FAIL: missing tool $tool"; exit 1; }
done
[ -f "$rtl_list" ] || { echo "coverage: FAIL: device file list $rtl_list not found"; exit 1; }

# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------
# tb/build.sh with line coverage, so that the build matches that of the
# cases, one thread each, and every case side by side
TB_THREADS=1 TB_VERILATOR_FLAGS=--coverage-line tb/build.sh "$name" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "coverage: FAIL: build, see $out/build.log"; exit 1; }

rm -f "$out"/*.dat
pids=()
for case_dir in "${cases[@]}"; do
  case_name=$(basename "$case_dir")
  TB_NAME=$name TB_NOBUILD=1 tb/run_case.sh "$case_dir" +finish_on_fail \
    "+verilator+coverage+file+$root/$out/$case_name.dat" > "$out/$case_name.log" 2>&1 &
  pids+=($!)
done

status=0
for index in "${!cases[@]}"; do
  case_name=$(basename "${cases[$index]}")
  log=$out/$case_name.log
  # A failed check ends the run normally here, and run_case.sh fails it for
  # its summary, so the summary line decides. A listed miss counts when every
  # FAIL line matches its pattern, as in make tb-ci.
  wait "${pids[$index]}" || true
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "coverage: FAIL: case $case_name ended without its summary, see $log"
    status=1
    continue
  fi
  if ! grep -qE '^[1-9][0-9]* passed, 0 failed$' "$log"; then
    listed=0
    for entry in ${KNOWN_MISSES:-}; do
      pattern=${entry#*:}
      if [ "${entry%%:*}" = "$case_name" ] && [ "$pattern" != "$entry" ] &&
         grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$log" &&
         grep -E '^\[[0-9]+\] FAIL ' "$log" | grep -qE -- "$pattern" &&
         ! grep -E '^\[[0-9]+\] FAIL ' "$log" | grep -qvE -- "$pattern"; then
        listed=1
      fi
    done
    if [ "$listed" -eq 1 ]; then
      echo "coverage: case $case_name fails as listed, its lines count"
    else
      echo "coverage: FAIL: case $case_name does not pass, see $log"
      status=1
      continue
    fi
  fi
  if [ ! -s "$out/$case_name.dat" ]; then
    echo "coverage: FAIL: case $case_name wrote no coverage data"
    status=1
  fi
done
[ "$status" -eq 0 ] || exit 1

# ---------------------------------------------------------------------------
# Merge and report
# ---------------------------------------------------------------------------
verilator_coverage --write "$out/merged.dat" "$out"/*.dat > /dev/null
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" > /dev/null
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > /dev/null

python3 - "$root" "$out/merged.info" "$threshold" "$out/summary.md" <<'EOF'
import os
import sys
from collections import defaultdict

root, info, threshold, summary = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
lines = defaultdict(dict)
current = None
with open(info) as handle:
    for raw in handle:
        raw = raw.strip()
        if raw.startswith("SF:"):
            path = os.path.normpath(os.path.join(root, raw[3:]))
            current = os.path.relpath(path, root)
        elif raw.startswith("DA:") and current:
            number, count = raw[3:].split(",")[:2]
            lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))
        elif raw == "end_of_record":
            current = None

rtl = {f: v for f, v in lines.items() if f.startswith("rtl" + os.sep)}
if not rtl:
    print("coverage: FAIL: no RTL lines in the coverage data")
    sys.exit(1)

rows = []
for path, counts in sorted(rtl.items()):
    hit = sum(1 for c in counts.values() if c > 0)
    rows.append((path, hit, len(counts)))
hit_total = sum(r[1] for r in rows)
line_total = sum(r[2] for r in rows)
percent = 100.0 * hit_total / line_total

text = ["| File | Lines hit | Lines | Coverage (%) |", "|---|---|---|---|"]
for path, hit, total in sorted(rows, key=lambda r: r[1] / r[2]):
    text.append(f"| {path} | {hit} | {total} | {100.0 * hit / total:.1f} |")
text.append(f"| total | {hit_total} | {line_total} | {percent:.1f} |")
open(summary, "w").write("\n".join(text) + "\n")
print("\n".join(text))

verdict = "PASS" if percent >= threshold else "FAIL"
print(f"coverage: {verdict}, {percent:.1f}% of {line_total} RTL lines, bar {threshold:.1f}%")
sys.exit(0 if verdict == "PASS" else 1)
EOF
