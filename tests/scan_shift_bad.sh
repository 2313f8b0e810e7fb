#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/scan/bad
mkdir -p "$out"
gemv=build/rcu_gemv/5_place.v
top=build/rcu_top/5_place.v
order=build/scan/rcu_gemv.order
top_order=build/scan/rcu_top.order
if [ ! -f "$order" ] || [ ! -f "$top_order" ]; then
    tests/scan_shift.sh --out build/scan > "$out/good.log" 2>&1
fi
for file in "$gemv" "$order" "$top" "$top_order"; do
    if [ ! -f "$file" ]; then
        echo "SCAN BAD-INPUT FAIL: $file is missing"
        exit 1
    fi
done

# BROKEN COPIES
# One copy has a chain link cut (an SCD tied low). The other swaps the SCD nets of two flip-flops
# at the same place in the two chains, which crosses the chains without changing their lengths. The
# top's copy swaps them at the first own flip-flop of its first two chains that have one, which is
# the hand-over from the partition where a chain passes one.
python3 - "$gemv" "$order" "$top" "$top_order" "$out" <<'EOF'
import re
import sys

source, order, top, top_order, out = sys.argv[1:6]


def read_order(path):
    members = {}
    with open(path) as handle:
        for line in handle:
            chain, position, name = line.split()
            members.setdefault(int(chain), []).append(name)
    return members


with open(source) as handle:
    text = handle.read()
members = read_order(order)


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

with open(top) as handle:
    text = handle.read()
chains = sorted(read_order(top_order).items())[:2]
(chain1, (first, *_)), (chain2, (second, *_)) = chains
spans = sorted([pin_span(first) + (first,), pin_span(second) + (second,)])
(begin1, end1, net1, _), (begin2, end2, net2, _) = spans
with open(f"{out}/handover.v", "w") as handle:
    handle.write(text[:begin1] + net2 + text[end1:begin2] + net1 + text[end2:])
print(f"handover: SCD nets of {first} (top chain {chain1}) and {second} (top chain {chain2}), the first own"
      " flip-flop of each")
EOF
[ $? -eq 0 ] || { echo "SCAN BAD-INPUT FAIL: the broken copies were not written"; exit 1; }

# EACH COPY MUST FAIL
caught=0
for case in cut swap handover; do
    if [ "$case" = handover ]; then
        tests/scan_shift.sh --top "$out/$case.v" --out "$out/$case" > "$out/$case.log" 2>&1
    else
        tests/scan_shift.sh --levels rcu_gemv --gemv "$out/$case.v" --out "$out/$case" > "$out/$case.log" 2>&1
    fi
    status=$?
    sed 's/^/      /' "$out/$case.log"
    if [ "$status" -ne 0 ] && grep -q '^SCAN FAIL' "$out/$case.log" \
            && grep -q 'rcu_\(gemv\|top\) chain .*expected length\|carries the pattern' "$out/$case.log"; then
        echo "caught  $case: the netlist trace and the shift simulation both fail"
        caught=$((caught + 1))
    elif [ "$status" -ne 0 ]; then
        echo "partly  $case: the check fails, but not in the shift simulation"
    else
        echo "missed  $case: the check passed a broken netlist"
    fi
done

if [ "$caught" -eq 3 ]; then
    echo "SCAN BAD-INPUT PASS: all three broken netlists fail the scan shift check"
    exit 0
fi
echo "SCAN BAD-INPUT FAIL: $caught of 3 broken netlists caught by the shift simulation"
exit 1
