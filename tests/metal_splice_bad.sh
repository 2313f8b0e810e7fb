#!/usr/bin/env bash
# Usage: tests/metal_splice_bad.sh [--out DIR] [TRIAL_DIR]
#
# Splices the routed nets of a spare-pin trial round into its edited layout again, where it must
# pass and give the round's spliced DEF, then from inputs that break the metal-only rule, where each
# must fail: a new wire moved to Metal4, a Via3 in a new wire, an unlisted net whose wires changed,
# a branch net that keeps its old wires only in part, and a blockage other than a Metal2 one taken
# off. The inputs are those of the first round of build/rcu_top/spare_trial (make top-spare-trial)
# that has a branch net, or of TRIAL_DIR.

set -u
cd "$(dirname "$0")/.."

work=build/metal_splice_bad
if [ "${1:-}" = "--out" ]; then
    work=$2
    shift 2
fi
start=build/rcu_top/8_eco.def
fix=${1:-$(grep -l ' branch$' build/rcu_top/spare_trial/round_*/fix_list.txt 2>/dev/null | head -n 1 | xargs -r dirname)}
if [ -z "$fix" ] || [ ! -f "$fix/fix_list.txt" ] || [ ! -f "$fix/9_metal.def" ]; then
    echo "FAIL inputs: no trial round with a branch net and a spliced DEF; run make top-spare-trial first"
    exit 1
fi
new=$(awk '$1 == "net" && $3 == "new" {print $2; exit}' "$fix/fix_list.txt")
branch=$(awk '$1 == "net" && $3 == "branch" {print $2; exit}' "$fix/fix_list.txt")
mkdir -p "$work"
failed=0
echo "inputs: $fix, new net $new, branch net $branch"

splice() {
    python3 flow/rcu_top/metal_splice.py "$start" "$1" "$2" "$fix/fix_list.txt" "$work/out.def" \
        > "$work/$3.log" 2>&1
}

if splice "$fix/9_metal_edit.def" "$fix/9_metal_routed.def" clean && cmp -s "$work/out.def" "$fix/9_metal.def"; then
    echo "PASS clean: $(tail -2 "$work/clean.log" | head -1)"
else
    echo "FAIL clean: the splice failed or differs from $fix/9_metal.def"
    tail -3 "$work/clean.log"
    failed=1
fi

# Each case edits one line of a copy and names the input that it edits.
while IFS='|' read -r name input pattern replacement; do
    source_file=$fix/9_metal_edit.def
    [ "$input" = routed ] && source_file=$fix/9_metal_routed.def
    python3 - "$source_file" "$work/$name.def" "$pattern" "$replacement" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
changed = re.sub(sys.argv[3], sys.argv[4], text, count=1, flags=re.M)
open(sys.argv[2], "w").write(changed)
sys.exit(0 if changed != text else 1)
PYTHON
    if [ $? -ne 0 ]; then
        echo "FAIL $name: the copy could not be changed"
        failed=1
        continue
    fi
    edited=$fix/9_metal_edit.def
    routed=$fix/9_metal_routed.def
    if [ "$input" = routed ]; then routed=$work/$name.def; else edited=$work/$name.def; fi
    if splice "$edited" "$routed" "$name"; then
        echo "FAIL $name: the splice passed"
        failed=1
    else
        echo "PASS $name: $(tail -1 "$work/$name.log")"
    fi
done <<CASES
metal4|routed|(^ *- $new .*?\n.*?\+ ROUTED )Metal[123]|\1Metal4
via3|routed|(^ *- $new [^;]*?\) )Via[12]_\S+|\1Via3_XY
unlisted|edited|(^ *- clknet_leaf_1_core_clk [^;]*?\+ ROUTED Metal\d TAPER \( )(\d+)|\g<1>1\2
branch|edited|(^ *- $branch [^;]*?\+ ROUTED )Metal(\d)|\1Metal\2 ( 0 0 ) ( 1 * )\n      NEW Metal\2
blockage|edited|^ *- LAYER TopMetal2 RECT [^;]*;\n|
CASES

exit $failed
