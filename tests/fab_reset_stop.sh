#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF_USAGE'
Usage: tests/fab_reset_stop.sh [--out DIR]

Plays the bench's reset_fab run on the RTL at both core periods and reads the outcome of every
point of its fabric reset sweep. The interface note ("Fabric reset alone") has the decoder take a
step's last vector beat on the fifth core_clk edge after the fabric edge that takes it on pkt_in,
and take no beat after the second core_clk edge after fab_rst_n falls. A reset asserted in core
cycle c of the sweep (after its c-th core edge) therefore lets the step run exactly when c + 2 is 5
or more. The check fails on any other outcome, on a missing or unread sweep line and on a failed
run. Builds and logs go to DIR (default build/fab_reset_stop).
EOF_USAGE
}

out=build/fab_reset_stop
while [ $# -gt 0 ]; do
    case "$1" in
        --out)
            out=$2
            shift
            ;;
        -h|--help)
            usage
            exit 0
            ;;
        *)
            usage
            exit 2
            ;;
    esac
    shift
done

mkdir -p "$out"
periods=(8.333 7.143)
args=()
for period in "${periods[@]}"; do
    args+=(--period "$period")
done

# BENCH RUNS
bash tests/run_bench.sh --match "+test=reset_fab" "${args[@]}" --build "$out/bench" > "$out/bench.log" 2>&1
bench_status=$?
cat "$out/bench.log"

# SWEEP OUTCOMES
python3 - "$out/bench/logs" "$bench_status" "${periods[@]}" <<'EOF'
import pathlib
import re
import sys

logs = pathlib.Path(sys.argv[1])
bench_status = int(sys.argv[2])
periods = sys.argv[3:]

# The decoder's stop and its take of the last beat, in core edges (interface note).
STOP_EDGES = 2
LAST_BEAT_EDGE = 5
CYCLES = range(1, 8)
QUARTERS = (25, 75)

line_pattern = re.compile(r"sweep: fab_rst_n in core cycle (\d+)\.(\d+), [0-9.]+ ns after the last step beat: (.*)$")
problems = []
if bench_status != 0:
    problems.append("the bench's reset_fab run failed")

for period in periods:
    log = logs / f"verilator_test=reset_fab,period_ns={period}.log"
    if not log.is_file():
        problems.append(f"{log} is missing")
        continue
    seen = {}
    for line in log.read_text().splitlines():
        if "sweep: fab_rst_n in core cycle" not in line:
            continue
        match = line_pattern.search(line)
        if not match:
            problems.append(f"{log.name}: unread sweep line: {line}")
            continue
        seen[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    for cycle in CYCLES:
        for quarter in QUARTERS:
            expected = "in flight" if cycle + STOP_EDGES >= LAST_BEAT_EDGE else "not run"
            got = seen.get((cycle, quarter))
            mark = "ok" if got == expected else "WRONG"
            print(f"  {period} ns, core cycle {cycle}.{quarter}: {got}, expected {expected}  {mark}")
            if got is None:
                problems.append(f"{period} ns: no sweep point at core cycle {cycle}.{quarter}")
            elif got != expected:
                problems.append(f"{period} ns: core cycle {cycle}.{quarter} gave {got}, expected {expected}")
    extra = set(seen) - {(cycle, quarter) for cycle in CYCLES for quarter in QUARTERS}
    if extra:
        problems.append(f"{period} ns: sweep points outside the plan: {sorted(extra)}")

if problems:
    for problem in problems:
        print(f"FAIL  {problem}")
    print("FAB RESET STOP FAIL")
    sys.exit(1)
print(f"FAB RESET STOP PASS: every sweep point at {' and '.join(periods)} ns gives the note's outcome")
EOF
