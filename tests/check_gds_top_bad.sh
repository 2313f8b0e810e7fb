#!/usr/bin/env bash
# Usage: tests/check_gds_top_bad.sh [--out DIR]
set -u
cd "$(dirname "$0")/.."
work=build/check_gds_top_bad
if [ "${1:-}" = --out ]; then
    work=$2
fi
mkdir -p "$work"
rm -f "$work"/*.gds "$work"/*.txt

# TEST LAYOUTS
# A block with one placed leaf cell, a copy of it with an unplaced cell beside the block, a block
# of another name, a layout without cells and a file that is not a layout.
python3 - "$work" <<'EOF_PY' || { echo "FAIL the test layouts could not be written"; exit 1; }
import sys
import klayout.db as db

work = sys.argv[1]


def block(name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    leaf = layout.create_cell("gds_case_leaf")
    leaf.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 400))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(2000, 0))))
    return layout


block("gds_case").write(f"{work}/good.gds")

extra = db.Layout()
extra.read(f"{work}/good.gds")
stray = extra.create_cell("gds_case_leaf$1")
stray.shapes(extra.layer(8, 0)).insert(db.Box(0, 0, 1000, 500))
extra.write(f"{work}/extra_top.gds")

block("gds_case_other").write(f"{work}/wrong_name.gds")
db.Layout().write(f"{work}/no_cell.gds")
EOF_PY
echo "not a layout" > "$work/text.gds"

failures=0
expect() {
    local want=$1 name=$2
    shift 2
    python3 scripts/check_gds_top.py "$@" > "$work/$name.txt" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -eq 1 ]; }; then
        echo "PASS $name: the check says $(tail -1 "$work/$name.txt")"
    else
        echo "FAIL $name: expected the check to $want, it ended with $status"
        tail -5 "$work/$name.txt"
        failures=$((failures + 1))
    fi
}

expect pass good "$work/good.gds" gds_case
expect fail extra_top "$work/extra_top.gds" gds_case
expect fail wrong_name "$work/wrong_name.gds" gds_case
expect fail wrong_block "$work/good.gds" gds_case_leaf
expect fail no_cell "$work/no_cell.gds" gds_case
expect fail not_a_layout "$work/text.gds" gds_case
expect fail missing_file "$work/absent.gds" gds_case

[ $failures -eq 0 ]
