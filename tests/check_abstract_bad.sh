#!/usr/bin/env bash
# Usage: make abstract-check-bad, or
#   ROUTER=COMMAND FLOW_KIT=DIR tests/check_abstract_bad.sh ABSTRACT RAW_ABSTRACT LAYOUT_DEF TECH_LEF [WORK]
#
# Runs scripts/check_abstract.tcl on the top's hand-off abstract, where it must pass, and then on
# abstracts that close the keep-out again, where it must fail for the expected reason: the router's
# own abstract, copies of the hand-off abstract with a Metal3 obstruction over the keep-out or with
# an OVERLAP obstruction over the whole block, and a copy with one pin shape moved. Last,
# scripts/abstract_keepout.py must refuse a layout whose keep-out is open on Metal3.

set -u
cd "$(dirname "$0")/.."

abstract=${1:?abstract}
raw=${2:?abstract as the router wrote it}
layout=${3:?final DEF}
tech=${4:?technology LEF}
work=${5:-build/abstract_check_bad}
router=${ROUTER:?run this test through make abstract-check-bad}
: "${FLOW_KIT:?run this test through make abstract-check-bad}"
mkdir -p "$work"
failures=0

run_check() {
    ABSTRACT_LEF=$1 ABSTRACT_RAW_LEF=$raw ABSTRACT_WORK=$work/$2 $router scripts/check_abstract.tcl > "$work/$2.log" 2>&1
}

# Each broken copy must fail, and its log must hold the expected line.
expect_failure() {
    local case=$1 pattern=$2
    if run_check "$work/$case.lef" "$case"; then
        echo "FAIL $case: the check passed"
        failures=$((failures + 1))
    elif ! grep -q "$pattern" "$work/$case.log"; then
        echo "FAIL $case: the check failed, but not with '$pattern'"
        grep '^FAIL\|^Error' "$work/$case.log" | head -5
        failures=$((failures + 1))
    else
        echo "PASS $case: $(grep -m1 "$pattern" "$work/$case.log")"
    fi
}

# CLEAN ABSTRACT
if ! run_check "$abstract" clean; then
    echo "FAIL clean: the check does not pass on $abstract"
    grep '^FAIL\|^Error' "$work/clean.log" | head -5
    exit 1
fi
echo "PASS clean: $(grep '^abstract check' "$work/clean.log")"

# BROKEN COPIES
cp "$raw" "$work/raw.lef"
python3 - "$abstract" "$work" <<'EOF' || { echo "FAIL the broken copies could not be written"; exit 1; }
import re
import sys

source, work = sys.argv[1:3]
text = open(source).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))

# A Metal3 obstruction over the keep-out alone, which the placement check does not read.
obstructions = text.index("\n  OBS\n")
layer = re.compile(r"^\s*LAYER Metal3 ;\n", re.M).search(text, obstructions)
square = f"     RECT  {width - 250:.2f} {height - 250:.2f} {width:.2f} {height:.2f} ;\n"
open(f"{work}/metal3.lef", "w").write(text[:layer.end()] + square + text[layer.end():])

# One OVERLAP obstruction over the whole block, with the routing layers still open.
overlap = re.search(r"^\s*LAYER OVERLAP ;\n((\s*RECT [^\n]*\n)+)", text, re.M)
whole = f"     RECT  0 0 {width:.2f} {height:.2f} ;\n"
open(f"{work}/overlap.lef", "w").write(text[:overlap.start(1)] + whole + text[overlap.end(1):])

# The first shape of pin alarm, 0.48 um to the east.
pin = re.search(r"^\s*PIN alarm\n.*?RECT\s+([\d.]+) [\d.]+ ([\d.]+)", text, re.M | re.S)
moved = text[:pin.start(1)] + f"{float(pin.group(1)) + 0.48:.2f}" + text[pin.end(1):pin.start(2)] \
    + f"{float(pin.group(2)) + 0.48:.2f}" + text[pin.end(2):]
open(f"{work}/pin.lef", "w").write(moved)
EOF

# THE BROKEN COPIES MUST FAIL
expect_failure raw '^FAIL: the placement check finds the monitor overlapping the block'
expect_failure metal3 '^FAIL: Metal3 obstruction .* lies under the monitor'
if ! grep -q '^abstract placement check passes' "$work/metal3.log"; then
    echo "FAIL metal3: the placement check did not pass with the keep-out open to placement"
    failures=$((failures + 1))
fi
expect_failure overlap '^FAIL: the placement check finds the monitor overlapping the block'
expect_failure pin '^FAIL: pin alarm differs from the router.s abstract'

# LAYOUT WITHOUT A KEEP-OUT
# Units, die and blockages of the final layout, less the keep-out's Metal3 blockage.
python3 - "$layout" "$work/no_keepout.def" <<'EOF' || { echo "FAIL no_keepout: the layout copy could not be written"; exit 1; }
import sys

source, target = sys.argv[1:3]
kept = []
blockages = None
for line in open(source):
    if line.startswith(("VERSION", "DESIGN ", "UNITS", "DIEAREA")):
        kept.append(line)
    elif line.startswith("BLOCKAGES"):
        blockages = []
    elif line.startswith("END BLOCKAGES"):
        break
    elif blockages is not None:
        blockages.append(line)
if blockages is None:
    sys.exit(f"no blockages in {source}")
placement = [line.split("RECT")[1] for line in blockages if line.split()[1:2] == ["PLACEMENT"]]
metal3 = [line for line in blockages if line.split()[1:3] == ["LAYER", "Metal3"] and line.split("RECT")[1] in placement]
if len(metal3) != 1:
    sys.exit(f"{len(metal3)} Metal3 blockages over a placement blockage in {source}")
blockages.remove(metal3[0])
kept += [f"BLOCKAGES {len(blockages)} ;\n"] + blockages + ["END BLOCKAGES\n", "END DESIGN\n"]
open(target, "w").write("".join(kept))
EOF
if python3 scripts/abstract_keepout.py --raw "$raw" --layout "$work/no_keepout.def" --tech "$tech" \
    --out "$work/no_keepout.lef" > "$work/no_keepout.log" 2>&1; then
    echo "FAIL no_keepout: an abstract was written without a keep-out"
    failures=$((failures + 1))
elif ! grep -q '^abstract keep-out: FAIL, .* has 0 boxes blocked for cells and on every routing layer' "$work/no_keepout.log"; then
    echo "FAIL no_keepout: the abstract was refused for another reason"
    cat "$work/no_keepout.log"
    failures=$((failures + 1))
else
    echo "PASS no_keepout: $(cat "$work/no_keepout.log")"
fi
exit $((failures > 0))
