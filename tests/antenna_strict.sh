#!/usr/bin/env bash
# Usage: tests/antenna_strict.sh [--out DIR] [--threads N] [--timeout SECONDS] GDS TOPCELL
set -u
cd "$(dirname "$0")/.."

out=
threads=${THREADS:-1}
time_limit=14400
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --timeout) time_limit=$2; shift 2 ;;
        -*) echo "antenna: unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
if [ $# -ne 2 ]; then
    echo "usage: tests/antenna_strict.sh [--out DIR] [--threads N] [--timeout SECONDS] GDS TOPCELL"
    exit 2
fi
gds=$1
top=$2
out=${out:-build/antenna/$top}

fail() {
    echo "antenna: FAIL, $*"
    exit 1
}

decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || fail "no layout $gds"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
command -v klayout > /dev/null || fail "klayout is not on the path"
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
deck=$out/antenna_strict.drc
report=$out/antenna.lyrdb
log=$out/antenna.log
rm -f "$deck" "$report" "$log" "$out/klayout.log"

# STRICT DECK
# The kit's deck takes a net as protected when any diffusion joins it, even through a higher metal
# than the one being summed, so a gate driven across a hardened block's edge passes. The copy
# counts a layer's area only on nets that no diffusion has joined by that layer, and takes no net
# as having a diode. It is derived at run time and stays in the build folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "the deck could not be derived"

# Each edit must have matched exactly once, or the copy is no stricter than the kit's deck.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
    matches=$(grep -cF "$edit" "$deck")
    [ "$matches" -eq 1 ] || fail "edit '$edit' matched $matches lines of the kit's deck"
done

# RUN
start=$SECONDS
timeout "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd log="$log" -rd threads="$threads" -rd run_mode=deep > "$out/klayout.log" 2>&1
status=$?
wall=$((SECONDS - start))
echo "antenna: $top from $gds, $threads threads, $wall s"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || { tail -5 "$out/klayout.log"; fail "klayout ended with $status"; }

# KLayout exits 0 when the report cannot be written, so its errors are read from the log.
if grep -q '^ERROR' "$out/klayout.log"; then
    grep -m3 '^ERROR' "$out/klayout.log"
    fail "klayout reported an error"
fi
polygons=$(sed -n 's/.*Total no. of polygons in the design is \([0-9]*\).*/\1/p' "$out/klayout.log" | tail -1)
[ -n "$polygons" ] && [ "$polygons" -gt 0 ] || fail "the deck read no polygons from $top"
[ -s "$report" ] || fail "no report $report"

# REPORT
# A marker stands if its ratio is at most 1.1 times its rule's limit (220 against 200 on metal,
# 22 against 20 on vias). Markers of rules that carry no ratio fail.
python3 - "$report" "$top" <<'EOF_PY'
import re
import sys
import xml.etree.ElementTree as ElementTree

report_path, top = sys.argv[1], sys.argv[2]


def fail(text):
    print(f"antenna: FAIL, {text}")
    sys.exit(1)

margin = 1.1
metal_sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
via_sums = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}

try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report unreadable: {error}")

# Rule limits from the category descriptions
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    description = category.findtext("description") or ""
    found = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    if name and found:
        limits[name] = float(found.group(1))
for last in ("Ant.b_TopMetal2", "Ant.d_TopVia2"):
    if last not in limits:
        fail(f"the report has no rule {last}, so the deck did not finish")

markers = 0
gates = set()
worst = None
over = []
unread = []
for item in root.iter("item"):
    markers += 1
    rule = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or ""
    values = {}
    shape = ""
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif text.startswith("polygon:") or text.startswith("box:"):
            shape = text
    gates.add((cell, shape))
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    key = metal_sums.get(layer) if rule.startswith(("Ant.b_", "Ant.e_")) else via_sums.get(layer)
    if key is None or key not in values or rule not in limits:
        unread.append((rule, cell, shape))
        continue
    ratio = values[key]
    bar = limits[rule] * margin
    if worst is None or ratio / limits[rule] > worst[0] / worst[1]:
        worst = (ratio, limits[rule], rule, cell, shape)
    if ratio > bar:
        over.append((ratio, bar, rule, cell, shape))

print(f"antenna: {markers} markers at {len(gates)} places in {top}")
if worst:
    ratio, limit, rule, cell, shape = worst
    print(f"antenna: worst ratio {ratio:.1f} against {limit:g} ({rule}, cell {cell}, {shape})")
else:
    print("antenna: worst ratio none")
for ratio, bar, rule, cell, shape in sorted(over, reverse=True)[:20]:
    print(f"antenna: over {ratio:.1f} > {bar:g} {rule} cell {cell} {shape}")
for rule, cell, shape in unread[:20]:
    print(f"antenna: no ratio {rule} cell {cell} {shape}")
if over or unread:
    fail(f"{len(over)} markers over 1.1 times their limit, {len(unread)} without a ratio")
print("antenna: PASS")
EOF_PY
