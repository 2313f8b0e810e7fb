#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The good trace and both builds come from the last full run in DIR (default build/traces).
traces=build/traces
if [ "${1:-}" = "--out" ] && [ -n "${2:-}" ]; then
    traces=$2
elif [ $# -ne 0 ]; then
    echo "Usage: tests/compare_traces_bad.sh [--out DIR]"
    exit 2
fi

run=test=gru
good=$traces/test_gru.ihp.trace
out=$traces/bad
mkdir -p "$out"
if [ ! -s "$good" ] || [ ! -x "$traces/ihp.obj/Vrcu_tb" ] || [ ! -x "$traces/sky130.obj/Vrcu_tb" ]; then
    tests/compare_traces.sh --match "+$run" --out "$traces" > "$out/good.log" 2>&1
fi
if [ ! -s "$good" ]; then
    echo "TRACES BAD-INPUT FAIL: no trace in $good"
    exit 1
fi

# CHANGED TRACES
# Each copy of the IHP trace of the gru run differs from it in one place: the lowest data bit of
# the twentieth output beat, alarm at the 5000th core_clk edge, pkt_out_ready at the 4000th fab_clk
# edge, or pkt_in_ready at the 6000th. Each is compared with the sky130 trace from the builds of the last full run.
python3 - "$good" "$out" <<'EOF'
import sys

source, folder = sys.argv[1:3]
with open(source) as reader:
    lines = [line.split() for line in reader if line.strip()]

def flip_bit(value):
    return {"0": "1", "1": "0"}.get(value, "1")

def changed(name, kind, number, field, change):
    seen = 0
    for fields in lines:
        if fields[2] == kind:
            seen += 1
            if seen == number:
                old = fields[field]
                fields[field] = change(old)
                print(f"{name}: {kind} line {number} (edge or beat {fields[3] if kind in ('in', 'out') else fields[0]}) "
                      f"field {field} from {old} to {fields[field]}")
                break
    else:
        sys.exit(f"{name}: the trace has fewer than {number} {kind} lines")
    with open(f"{folder}/{name}.trace", "w") as writer:
        writer.write("".join(" ".join(fields) + "\n" for fields in lines))
    fields[field] = old

changed("beat", "out", 20, 4, lambda old: old[:-1] + "%x" % (int(old[-1], 16) ^ 1))
changed("alarm", "core", 5000, 3, flip_bit)
changed("out_ready", "fab", 4000, 6, flip_bit)
changed("in_ready", "fab", 6000, 4, flip_bit)
EOF
[ $? -eq 0 ] || { echo "TRACES BAD-INPUT FAIL: could not write the changed traces"; exit 1; }

failed=0
for change in beat alarm out_ready in_ready; do
    case $change in
        beat) expected="beats differ" ;;
        alarm) expected="core edge 4999 at .* ns: alarm " ;;
        out_ready) expected="fab edge 3999 at .* ns: pkt_out_ready " ;;
        in_ready) expected="fab edge 5999 at .* ns: pkt_in_ready " ;;
    esac
    tests/compare_traces.sh --match "+$run" --out "$out/$change" --builds "$traces" \
        --reference-trace "$run=$out/$change.trace" > "$out/$change.log" 2>&1
    status=$?
    sed 's/^/      /' "$out/$change.log"
    if [ "$status" -ne 0 ] && grep -q '^FAIL  test=gru' "$out/$change.log" \
            && grep -q -e "$expected" "$out/$change/test_gru.diff"; then
        echo "caught: the trace with the changed $change fails the comparison"
    else
        echo "missed: the trace with the changed $change was not caught (exit $status)"
        failed=1
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "TRACES BAD-INPUT PASS: a changed beat, alarm in one core cycle and pkt_out_ready or pkt_in_ready in one fabric cycle each fail the comparison"
    exit 0
fi
echo "TRACES BAD-INPUT FAIL: a changed trace passed the comparison"
exit 1
