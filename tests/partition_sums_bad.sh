#!/usr/bin/env bash
# Runs scripts/partition_sums.sh against release 1.0.1's list, where it must pass, and against a
# copy in which one view's digest is changed, where it must fail.

set -u
cd "$(dirname "$0")/.."

list=runs/rcu_gemv_1_0_1.sha256
work=build/partition_sums_bad
mkdir -p "$work"

if ! bash scripts/partition_sums.sh --check "$list" > "$work/clean.txt" 2>&1; then
    echo "FAIL clean: the partition differs from $list"
    cat "$work/clean.txt"
    exit 1
fi
echo "PASS clean: $(tail -1 "$work/clean.txt")"

# The first hex digit of the slow timing view's digest is changed.
python3 - "$list" "$work/changed.sha256" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if line.endswith("rcu_gemv_slow.lib"):
        lines[index] = ("1" if line[0] == "0" else "0") + line[1:]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
if cmp -s "$list" "$work/changed.sha256"; then
    echo "FAIL changed: the copy could not be changed"
    exit 1
fi
if bash scripts/partition_sums.sh --check "$work/changed.sha256" > "$work/changed.txt" 2>&1; then
    echo "FAIL changed: the check passed on a changed digest"
    exit 1
fi
echo "PASS changed: $(tail -1 "$work/changed.txt")"
