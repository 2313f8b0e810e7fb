#!/usr/bin/env bash
# Runs the hand-off read-back check on the top's views as they are, then on a copy of the slow
# timing view in which one arc's delay table is 0.2 ns shorter (the late clock-to-output rise of
# pkt_out_valid), so that the view is kinder than sign-off. Passes only if the check passes on the
# first and fails on the second with that port at the slow corner of both modes, and with nothing
# else.
set -u
cd "$(dirname "$0")/.."

make=${MAKE:-make}
views=${HANDOFF_DIR:-build/handoff}
work=${HANDOFF_WORK:-build/rcu_top/handoff}/bad
port=pkt_out_valid
mkdir -p "$work/models"

# CLEAN VIEWS
if ! $make handoff-check HANDOFF_CHECK_OUT="$work/clean" > "$work/clean.log" 2>&1; then
    echo "FAIL clean: the check does not pass on $views"
    grep -h '^FAIL\|^handoff ' "$work"/clean/check_*.log 2>/dev/null || tail -20 "$work/clean.log"
    exit 1
fi
echo "PASS clean: the check passes on $views"

# BROKEN COPY
cp "$views/rcu_top_fast.lib" "$work/models/rcu_top_fast.lib"
python3 - "$views/rcu_top_slow.lib" "$work/models/rcu_top_slow.lib" "$port" <<'EOF'
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
pin = text.index(f'pin("{port}")')
# The late arc is the timing group without an sdf_cond; the early one carries it.
for group in re.finditer(r"timing\(\) \{", text[pin:]):
    start = pin + group.start()
    block = text[start:text.index("timing()", start + 1)]
    if "rising_edge" in block and "sdf_cond" not in block:
        break
else:
    sys.exit(f"no late clock-to-output arc on {port}")
table = re.search(r"cell_rise\([^)]*\) \{\s*values\(([^;]*)\);", text[start:])
begin, end = start + table.start(1), start + table.end(1)
values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - 0.2:.5f}", text[begin:end])
open(target, "w").write(text[:begin] + values + text[end:])
print(f"{port}: late cell_rise of its clock-to-output arc lowered by 0.2 ns")
EOF
[ $? -eq 0 ] || { echo "FAIL bad: the broken copy was not written"; exit 1; }

# THE BROKEN COPY MUST FAIL
failures=0
if $make handoff-check HANDOFF_MODEL_DIR="$work/models" HANDOFF_CHECK_OUT="$work/broken" > "$work/broken.log" 2>&1; then
    echo "FAIL bad: the check passed on the changed timing view"
    exit 1
fi
for mode in func shift; do
    log=$work/broken/check_${mode}_slow.log
    expected=$(grep -c "^FAIL: $port reads 0\.[0-9]* ns more slack in the views than at sign-off" "$log")
    others=$(grep '^FAIL' "$log" | grep -vc "^FAIL: $port reads")
    if [ "$expected" -eq 1 ] && [ "$others" -eq 0 ]; then
        echo "PASS bad $mode slow: $(grep "^FAIL: $port" "$log")"
    else
        echo "FAIL bad $mode slow: expected exactly one kinder port, $port"
        grep '^FAIL' "$log"
        failures=$((failures + 1))
    fi
done
for mode in func shift; do
    if ! grep -q "^handoff $mode fast: PASS" "$work/broken/check_${mode}_fast.log"; then
        echo "FAIL bad $mode fast: the unchanged fast view did not pass"
        failures=$((failures + 1))
    fi
done
exit $((failures > 0))
