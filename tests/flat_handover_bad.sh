#!/usr/bin/env bash
# Usage: make top-flat-bad
#
# Runs flat timing in shift mode at the fast corner on a copy of the top's final netlist in which
# the net from partition 0's first scan output reaches no top flip-flop, as it was wired before the
# segments, where it must fail on that chain's hand-over.

set -u
cd "$(dirname "$0")/.."

work=build/flat_handover_bad
mkdir -p "$work"
router=${ROUTER:?run this test through make top-flat-bad}
netlist=${FLAT_TOP_NETLIST:?run this test through make top-flat-bad}

# CUT HAND-OVER
# Every other connection of the net that the partition's scan_out[0] drives is moved to a spare
# tie-low net.
if ! python3 - "$netlist" "$work/8_eco_cut.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\\g_partition[0].u_gemv ")
cell = text[start:text.index(");", start)]
outputs = re.search(r"\.scan_out\(\{\s*([^,\s]+)\s*,\s*([^}\s]+)\s*\}\)", cell)
net = outputs.group(2)
before = len(re.findall(r"\(" + re.escape(net) + r"\)", text))
cut = re.sub(r"\(" + re.escape(net) + r"\)", "(spare_00_low0)", text)
if before == 0 or "spare_00_low0" not in text:
    sys.exit(f"no connection of {net} or no spare tie net found")
open(sys.argv[2], "w").write(cut)
print(f"{net}: {before} connections moved to spare_00_low0")
PY
then
    echo "FAIL cut: the broken copy could not be written"
    exit 1
fi

mkdir -p "$work/flat"
if FLAT_GRADE=140 FLAT_MODE=shift FLAT_CORNER=fast FLAT_TOP_NETLIST="$work/8_eco_cut.v" FLAT_OUT="$work/flat" \
    $router scripts/flat_timing.tcl > "$work/flat.log" 2>&1; then
    echo "FAIL cut: flat timing passed with chain 0's hand-over cut"
    exit 1
fi
if ! grep -q '^flat hand-over: chain 0, no path' "$work/flat.log"; then
    echo "FAIL cut: flat timing failed, but not on chain 0's hand-over"
    tail -3 "$work/flat.log"
    exit 1
fi
echo "PASS cut: $(grep '^flat hand-over: chain 0' "$work/flat.log")"
