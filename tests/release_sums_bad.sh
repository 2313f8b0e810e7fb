#!/usr/bin/env bash
# Usage: tests/release_sums_bad.sh [--out DIR] [LEVEL...]
#
# Runs scripts/release_sums.sh for the partition and the top against the lists of the current release
# (both of release 1.7.1), where each
# must pass, and against copies of the list in which one digest is changed, where each must fail. The top must also fail on a copy of its build in which one byte of
# the DEF is changed. LEVEL is rcu_gemv or rcu_top, by default both.

set -u
cd "$(dirname "$0")/.."

work=build/release_sums_bad
if [ "${1:-}" = "--out" ]; then
    work=$2
    shift 2
fi
levels=${*:-rcu_gemv rcu_top}
mkdir -p "$work"
failed=0

while read -r level list changed; do
    case " $levels " in
        *" $level "*) ;;
        *) continue ;;
    esac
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
rcu_gemv runs/rcu_gemv_1_7_1.sha256 8_eco.v
rcu_top runs/rcu_top_1_7_1.sha256 8_eco.def
LISTS

# CHANGED TOP
# A copy of the top's build with one digit of the DEF changed, halfway through the file. The
# netlist and GDS are linked, so only the DEF may differ.
case " $levels " in
    *" rcu_top "*)
        copy=$work/top_copy
        rm -rf "$copy"
        mkdir -p "$copy/rcu_top"
        ln -s "$(realpath build/rcu_top/8_eco.v)" "$copy/rcu_top/8_eco.v"
        ln -s "$(realpath build/rcu_top/rcu_top.gds)" "$copy/rcu_top/rcu_top.gds"
        python3 - build/rcu_top/8_eco.def "$copy/rcu_top/8_eco.def" <<'PYTHON'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
at = len(data) // 2
while at < len(data) and not chr(data[at]).isdigit():
    at += 1
if at == len(data):
    sys.exit("no digit in the second half of the DEF")
data[at] = ord(str((int(chr(data[at])) + 1) % 10))
open(sys.argv[2], "wb").write(data)
print(f"byte {at} changed")
PYTHON
        if [ $? -ne 0 ] || cmp -s build/rcu_top/8_eco.def "$copy/rcu_top/8_eco.def"; then
            echo "FAIL rcu_top changed DEF: the copy could not be changed"
            failed=1
        elif bash scripts/release_sums.sh rcu_top --check runs/rcu_top_1_7_1.sha256 "$copy" \
                > "$work/rcu_top_changed_def.txt" 2>&1; then
            echo "FAIL rcu_top changed DEF: the check passed on a changed DEF"
            failed=1
        elif ! grep -q '^> .* rcu_top/8_eco\.def$' "$work/rcu_top_changed_def.txt" \
                || grep '^> ' "$work/rcu_top_changed_def.txt" | grep -qv 'rcu_top/8_eco\.def$'; then
            echo "FAIL rcu_top changed DEF: the check failed, but not on the DEF alone"
            cat "$work/rcu_top_changed_def.txt"
            failed=1
        else
            echo "PASS rcu_top changed DEF: $(tail -1 "$work/rcu_top_changed_def.txt")"
        fi
        ;;
esac
exit $failed
