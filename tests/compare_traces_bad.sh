#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

run=test=gru
good=build/traces/test_gru.ihp.trace
out=build/traces/bad
mkdir -p "$out"
if [ ! -s "$good" ] || [ ! -x build/traces/ihp.obj/Vrcu_tb ]; then
    tests/compare_traces.sh --match "+$run" > "$out/good.log" 2>&1
fi
if [ ! -s "$good" ]; then
    echo "TRACES BAD-INPUT FAIL: no trace in $good"
    exit 1
fi

# CHANGED TRACE
# The IHP trace of the gru run gets the lowest data bit of its twentieth output beat flipped, and
# is compared with the sky130 trace from the builds of the last full run.
python3 - "$good" "$out/changed.trace" <<'EOF'
import sys

source, target = sys.argv[1:3]
count = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields[2] == "out":
            count += 1
            if count == 20:
                old = fields[4]
                fields[4] = old[:-1] + "%x" % (int(old[-1], 16) ^ 1)
                print("changed: out beat", fields[3], "from", old, "to", fields[4])
                line = " ".join(fields) + "\n"
        writer.write(line)
EOF

tests/compare_traces.sh --match "+$run" --out "$out" --builds build/traces \
    --reference-trace "$run=$out/changed.trace" > "$out/run.log" 2>&1
status=$?
sed 's/^/      /' "$out/run.log"
if [ "$status" -ne 0 ] && grep -q '^FAIL  test=gru' "$out/run.log" && grep -q 'beats differ' "$out/test_gru.diff"; then
    echo "TRACES BAD-INPUT PASS: the changed beat fails the comparison"
    exit 0
fi
echo "TRACES BAD-INPUT FAIL: the changed beat was not caught (exit $status)"
exit 1
