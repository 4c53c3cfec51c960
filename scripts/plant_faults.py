#!/usr/bin/env python3
# ===========================================================================
# plant_faults.py
# Planted-fault table: draw rows, run them
# ===========================================================================
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "faults.csv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "equivalent"]

# The checks a fault must trip, cheapest first, each with the files that it
# reads. A fault runs only the stages that read its file and the unfaulted
# copy runs every stage. The unit testbenches and synthesis are left out to
# keep the run short, so a fault counts as caught only by lint, the pin check
# or the top-level testbench. A passing ci_points ends at 1,585 us of device
# time, so a faulty design that hangs is stopped at 2,000 us.
STAGES = [
    (["scripts/lint.sh"], ["rtl/"]),
    (["python3", "scripts/pinplan.py", "--check"], ["constraints/pinplan.csv", "constraints/wfd_pins.lpf"]),
    (["env", "TB_THREADS=1", "TB_BUILD_JOBS=3", "tb/build.sh"], ["rtl/"]),
    (["env", "TB_NOBUILD=1", "TB_WALL_S=5400", "TIMEOUT_US=2000", "tb/run_case.sh",
      "tests/cases/ci_points"], ["rtl/"]),
]

# Faults are drawn in the imaging datapath and in the pin constraints
RTL_FILES = [
    "rtl/das/das_lane.sv", "rtl/das/das_side.sv", "rtl/das/record_channel.sv",
    "rtl/das/record_adc.sv", "rtl/env/envelope.sv", "rtl/env/envelope_root.sv",
    "rtl/env/gates.sv", "rtl/pdg/delay_lane.sv", "rtl/pdg/setup_engine.sv",
    "rtl/pdg/geometry_converter.sv", "rtl/sram/sram_bank.sv",
    "rtl/sram/sram_frame_reader.sv", "rtl/eth/image_tx.sv",
]

# ---------------------------------------------------------------------------
# Operators, fixed list
# ---------------------------------------------------------------------------
def op_invert_condition(line):
    match = re.search(r"\bif \((.+)\)", line)
    if not match:
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]


def op_plus_to_minus(line):
    if " + " not in line or line.lstrip().startswith(("//", "#", "localparam", "parameter")):
        return None
    return line.replace(" + ", " - ", 1)


def op_and_to_or(line):
    if "&&" not in line:
        return None
    return line.replace("&&", "||", 1)


def op_constant_plus_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match or line.lstrip().startswith(("//", "#", "localparam", "parameter", "logic", "input", "output")):
        return None
    value = int(match.group(1))
    return line[:match.start()] + str(value + 1) + line[match.end():]


def op_swap_io_type(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    return None


def op_move_site(line):
    match = re.search(r'SITE "?([A-Z]+)(\d+)"?', line)
    if not match:
        return None
    return line[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + line[match.end():]


OPERATORS = {
    "invert_condition": op_invert_condition,
    "plus_to_minus": op_plus_to_minus,
    "and_to_or": op_and_to_or,
    "constant_plus_one": op_constant_plus_one,
    "swap_io_type": op_swap_io_type,
    "move_site": op_move_site,
}
RTL_OPERATORS = ["invert_condition", "plus_to_minus", "and_to_or", "constant_plus_one"]
CONSTRAINT_OPERATORS = ["swap_io_type", "move_site"]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def find_line(lines, anchor, occurrence):
    hits = [i for i, line in enumerate(lines) if line.strip() == anchor]
    if len(hits) <= occurrence:
        return None
    return hits[occurrence]


# ---------------------------------------------------------------------------
# Draw: append rows, never remove any
# ---------------------------------------------------------------------------
def draw(count, constraint_count, seed):
    rows = read_table()
    rng = random.Random(seed)
    rtl_files = [ROOT / name for name in RTL_FILES]
    lpf_files = [ROOT / "constraints" / "wfd_pins.lpf"]

    def pick(files, operators, wanted):
        picked = []
        attempts = 0
        while len(picked) < wanted and attempts < 10000:
            attempts += 1
            path = rng.choice(files)
            lines = path.read_text().splitlines()
            index = rng.randrange(len(lines))
            operator = rng.choice(operators)
            if OPERATORS[operator](lines[index]) is None:
                continue
            anchor = lines[index].strip()
            occurrence = [l.strip() for l in lines[:index]].count(anchor)
            picked.append(dict(file=str(path.relative_to(ROOT)), anchor=anchor,
                               occurrence=occurrence, operator=operator))
        return picked

    new = pick(rtl_files, RTL_OPERATORS, count) + pick(lpf_files, CONSTRAINT_OPERATORS, constraint_count)
    next_id = max((int(r["id"]) for r in rows), default=0) + 1
    for row in new:
        row["id"] = next_id
        next_id += 1
        rows.append(row)

    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({k: row.get(k, "") for k in FIELDS})
    print(f"table has {len(rows)} rows")


# ---------------------------------------------------------------------------
# Run: each row in its own copy, caught when any stage fails
# ---------------------------------------------------------------------------
def run_row(row, work_root):
    copy = Path(work_root) / f"fault{row['id']}"
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    for name in tracked:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    (copy / "build").mkdir()

    if row["operator"] == "none":
        return run_stages(row, copy)

    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = find_line(lines, row["anchor"], int(row["occurrence"]))
    if index is None:
        return row["id"], "ERROR", f"anchor not found in {row['file']}"
    faulty = OPERATORS[row["operator"]](lines[index].rstrip("\n"))
    if faulty is None:
        return row["id"], "ERROR", "operator does not apply to the anchored line"
    lines[index] = faulty + "\n"
    path.write_text("".join(lines))
    return run_stages(row, copy)


def run_stages(row, copy):
    stages = [command for command, inputs in STAGES
              if row["operator"] == "none" or row["file"].startswith(tuple(inputs))]
    if not stages:
        return row["id"], "ERROR", f"no stage reads {row['file']}"
    log = copy / "build" / "fault.log"
    with log.open("w") as handle:
        for stage in stages:
            result = subprocess.run(stage, cwd=copy, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=3600)
            if result.returncode != 0:
                return row["id"], "CAUGHT", " ".join(stage)
    return row["id"], "MISSED", "every stage passed"


def run(jobs):
    table = read_table()

    # A fault shown to be equivalent stays listed with its reason, and is not run
    for row in table:
        if row.get("equivalent"):
            print(f"fault {row['id']}: EQUIVALENT ({row['equivalent']})")
    rows = [row for row in table if not row.get("equivalent")]
    if len(rows) < 3:
        raise SystemExit("fault table has fewer than three faults to run")
    work_root = tempfile.mkdtemp(prefix="faults-", dir=os.environ.get("TMPDIR", "/tmp"))

    # A copy without a fault must pass every stage, or no verdict means anything
    baseline = dict(id="baseline", file="", anchor="", occurrence=0, operator="none")

    def timed_row(row):
        start = time.monotonic()
        return run_row(row, work_root) + (time.monotonic() - start,)

    with ThreadPoolExecutor(max_workers=jobs + 1) as pool:
        results = list(pool.map(timed_row, [baseline] + rows))
    if results[0][1] != "MISSED":
        print(f"baseline copy failed: {results[0][2]}")
        sys.exit(1)
    print(f"baseline copy: every stage passed, {results[0][3]:.0f} s")
    results = results[1:]

    failed = 0
    for identifier, verdict, detail, seconds in results:
        print(f"fault {identifier}: {verdict} ({detail}), {seconds:.0f} s")
        failed += verdict != "CAUGHT"
    print(f"{len(results) - failed} passed, {failed} failed")
    if failed:
        sys.exit(1)
    shutil.rmtree(work_root, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.constraints, args.seed)
    else:
        run(args.jobs)


if __name__ == "__main__":
    main()
