#!/usr/bin/env bash
# Runs the hand-off read-back check on the top's views as they are, then on a copy of the slow
# timing view in which the clock-to-output arcs of pkt_out_valid are 0.4 ns shorter, so that the view
# is kinder than sign-off. Passes only if the check passes on the first and fails on the second with
# that port at the slow corner of both modes at both grades, and with nothing else.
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
pin_end = text.index("pin(", pin + 1)
# The view gives each clock-to-output arc twice, with and without an sdf_cond, and the timer takes
# the longer of the two, so every table of both is lowered.
tables = [table for table in re.finditer(r"cell_(rise|fall)\([^)]*\) \{\s*values\(([^;]*)\);", text[pin:pin_end])]
if len(tables) < 4:
    sys.exit(f"fewer than four delay tables on {port}")
for table in reversed(tables):
    begin, end = pin + table.start(2), pin + table.end(2)
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - 0.4:.5f}", text[begin:end])
    text = text[:begin] + values + text[end:]
open(target, "w").write(text)
print(f"{port}: {len(tables)} delay tables of its clock-to-output arcs lowered by 0.4 ns")
EOF
[ $? -eq 0 ] || { echo "FAIL bad: the broken copy was not written"; exit 1; }

# THE BROKEN COPY MUST FAIL
failures=0
if $make handoff-check HANDOFF_MODEL_DIR="$work/models" HANDOFF_CHECK_OUT="$work/broken" > "$work/broken.log" 2>&1; then
    echo "FAIL bad: the check passed on the changed timing view"
    exit 1
fi
for grade in 120 140; do
    for mode in func shift; do
        log=$work/broken/check_${grade}_${mode}_slow.log
        expected=$(grep -c "^FAIL: $port reads 0\.[0-9]* ns more slack in the views than at sign-off" "$log")
        others=$(grep '^FAIL' "$log" | grep -vc "^FAIL: $port reads")
        if [ "$expected" -eq 1 ] && [ "$others" -eq 0 ]; then
            echo "PASS bad $grade $mode slow: $(grep "^FAIL: $port" "$log")"
        else
            echo "FAIL bad $grade $mode slow: expected exactly one kinder port, $port"
            grep '^FAIL' "$log"
            failures=$((failures + 1))
        fi
        if ! grep -q "^handoff $grade $mode fast: PASS" "$work/broken/check_${grade}_${mode}_fast.log"; then
            echo "FAIL bad $grade $mode fast: the unchanged fast view did not pass"
            failures=$((failures + 1))
        fi
    done
done
exit $((failures > 0))
