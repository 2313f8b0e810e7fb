#!/usr/bin/env bash
# Runs scripts/release_sums.sh for the partition against release 1.0.1's list, where it must pass,
# and against a copy in which one digest is changed, where it must fail.

set -u
cd "$(dirname "$0")/.."

work=build/release_sums_bad
mkdir -p "$work"
failed=0

while read -r level list changed; do
    if ! bash scripts/release_sums.sh "$level" --check "$list" > "$work/${level}_clean.txt" 2>&1; then
        echo "FAIL $level clean: it differs from $list"
        cat "$work/${level}_clean.txt"
        failed=1
        continue
    fi
    echo "PASS $level clean: $(tail -1 "$work/${level}_clean.txt")"

    # The first hex digit of one file's digest is changed.
    python3 - "$list" "$work/${level}_changed.sha256" "$changed" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if line.endswith(sys.argv[3]):
        lines[index] = ("1" if line[0] == "0" else "0") + line[1:]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
    if cmp -s "$list" "$work/${level}_changed.sha256"; then
        echo "FAIL $level changed: the copy could not be changed"
        failed=1
        continue
    fi
    if bash scripts/release_sums.sh "$level" --check "$work/${level}_changed.sha256" \
            > "$work/${level}_changed.txt" 2>&1; then
        echo "FAIL $level changed: the check passed on a changed digest"
        failed=1
        continue
    fi
    echo "PASS $level changed: $(tail -1 "$work/${level}_changed.txt")"
done <<'LISTS'
rcu_gemv runs/rcu_gemv_1_0_1.sha256 rcu_gemv_slow.lib
LISTS
exit $failed
