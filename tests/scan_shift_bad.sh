#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/scan/bad
mkdir -p "$out"
gemv=build/rcu_gemv/5_place.v
order=build/scan/rcu_gemv.order
if [ ! -f "$order" ]; then
    tests/scan_shift.sh --levels rcu_gemv > "$out/good.log" 2>&1
fi
if [ ! -f "$gemv" ] || [ ! -f "$order" ]; then
    echo "SCAN BAD-INPUT FAIL: $gemv or its chain order is missing"
    exit 1
fi

# BROKEN COPIES
# One copy has a chain link cut (an SCD tied low). The other swaps the SCD nets of two flip-flops
# at the same place in the two chains, which crosses the chains without changing their lengths.
python3 - "$gemv" "$order" "$out" <<'EOF'
import re
import sys

source, order, out = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
members = {}
with open(order) as handle:
    for line in handle:
        chain, position, name = line.split()
        members.setdefault(int(chain), []).append(name)


def pin_span(name):
    start = text.index(" " + name + " ") if name.startswith("\\") else None
    if start is None:
        start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(");", start)
    found = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    return start + found.start(1), start + found.end(1), found.group(1)


cut = members[0][len(members[0]) // 2]
begin, end, net = pin_span(cut)
with open(f"{out}/cut.v", "w") as handle:
    handle.write(text[:begin] + "1'b0" + text[end:])
print(f"cut: SCD of {cut} (chain 0, position {len(members[0]) // 2}) tied low instead of {net.strip()}")

position = 300
first, second = members[0][position], members[1][position]
spans = sorted([pin_span(first) + (first,), pin_span(second) + (second,)])
(begin1, end1, net1, _), (begin2, end2, net2, _) = spans
with open(f"{out}/swap.v", "w") as handle:
    handle.write(text[:begin1] + net2 + text[end1:begin2] + net1 + text[end2:])
print(f"swap: SCD nets of {first} (chain 0) and {second} (chain 1), both at position {position}")
EOF
[ $? -eq 0 ] || { echo "SCAN BAD-INPUT FAIL: the broken copies were not written"; exit 1; }

# EACH COPY MUST FAIL
caught=0
for case in cut swap; do
    tests/scan_shift.sh --levels rcu_gemv --gemv "$out/$case.v" --out "$out/$case" > "$out/$case.log" 2>&1
    status=$?
    sed 's/^/      /' "$out/$case.log"
    if [ "$status" -ne 0 ] && grep -q '^SCAN FAIL' "$out/$case.log" \
            && grep -q 'rcu_gemv chain .*expected length\|carries the pattern' "$out/$case.log"; then
        echo "caught  $case: the netlist trace and the shift simulation both fail"
        caught=$((caught + 1))
    elif [ "$status" -ne 0 ]; then
        echo "partly  $case: the check fails, but not in the shift simulation"
    else
        echo "missed  $case: the check passed a broken netlist"
    fi
done

if [ "$caught" -eq 2 ]; then
    echo "SCAN BAD-INPUT PASS: both broken netlists fail the scan shift check"
    exit 0
fi
echo "SCAN BAD-INPUT FAIL: $caught of 2 broken netlists caught by the shift simulation"
exit 1
