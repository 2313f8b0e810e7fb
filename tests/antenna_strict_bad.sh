#!/usr/bin/env bash
# Usage: tests/antenna_strict_bad.sh [--out DIR]
set -u
cd "$(dirname "$0")/.."
work=build/antenna_bad
if [ "${1:-}" = --out ]; then
    work=$2
fi
mkdir -p "$work"

# TEST LAYOUTS
# One gate of 0.13 um2 whose poly is joined only to a Metal1 wire of 0.4 um width, so that the
# wire's length sets the ratio. 68 um gives 210 and 80 um gives 247. Two more 80 um wires reach a
# driver's diffusion, one on Metal1 and one only through Metal2. The kit's own deck takes either
# as protection, the stricter one only the first. The last joins the gate to a long poly wire
# instead, whose rule (Ant.a) gives no ratio.
python3 - "$work" <<'EOF_PY' || { echo "FAIL the test layouts could not be written"; exit 1; }
import sys
import klayout.db as db

for name, length in (("within", 68.0), ("over", 80.0), ("driver_metal1", 80.0), ("driver_above", 80.0),
                     ("poly", 0.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    shapes = [
        (1, (0.0, 0.0, 0.6, 1.0)),              # Activ
        (5, (0.235, -0.2, 0.365, 2.5)),         # GatPoly across it
        (5, (0.05, 2.0, 0.55, 2.5)),            # poly landing
        (6, (0.22, 2.17, 0.38, 2.33)),          # Cont
        (8, (0.15, 2.05, 0.45 + length, 2.45)), # Metal1 wire
    ]
    if name == "poly":
        shapes = shapes[:3] + [(5, (0.05, 2.0, 75.0, 2.4))]
    end = 0.45 + length
    if name.startswith("driver"):
        shapes += [
            (1, (end + 5.0, 0.0, end + 6.0, 1.0)),             # driver diffusion
            (6, (end + 5.42, 0.42, end + 5.58, 0.58)),         # Cont
            (8, (end + 5.2, 0.2, end + 5.8, 0.8)),             # Metal1 pad
        ]
    if name == "driver_metal1":
        shapes += [
            (8, (end - 0.4, 2.05, end + 5.8, 2.45)),           # Metal1 on to the driver
            (8, (end + 5.3, 0.3, end + 5.7, 2.45)),            # Metal1 down to the pad
        ]
    if name == "driver_above":
        shapes += [
            (19, (end - 0.3, 2.155, end - 0.11, 2.345)),       # Via1 at the wire's end
            (19, (end + 5.405, 0.405, end + 5.595, 0.595)),    # Via1 on the pad
            (10, (end - 0.4, 2.0, end + 5.8, 2.5)),            # Metal2 across
            (10, (end + 5.3, 0.3, end + 5.7, 2.5)),            # Metal2 down to the pad
        ]
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
    layout.write(f"{sys.argv[1]}/{name}.gds")
EOF_PY

failures=0
expect() {
    local want=$1 name=$2
    shift 2
    bash tests/antenna_strict.sh --out "$work/$name" "$@" > "$work/$name.txt" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "PASS $name: the check says $(grep 'worst ratio\|FAIL' "$work/$name.txt" | tail -1)"
    else
        echo "FAIL $name: expected the check to $want"
        tail -5 "$work/$name.txt"
        failures=$((failures + 1))
    fi
}

expect pass within_margin "$work/within.gds" antenna_case
expect fail over_margin "$work/over.gds" antenna_case
expect pass driver_metal1 "$work/driver_metal1.gds" antenna_case
expect fail driver_above "$work/driver_above.gds" antenna_case
if ! grep -q "^antenna: over .* Ant.b_Metal1 " "$work/driver_above.txt"; then
    echo "FAIL driver_above: no marker over the limit on Metal1, the layer below the driver's join"
    failures=$((failures + 1))
fi
expect fail no_ratio "$work/poly.gds" antenna_case
expect fail no_top_cell "$work/over.gds" no_such_cell
expect fail no_layout "$work/absent.gds" antenna_case

[ $failures -eq 0 ]
