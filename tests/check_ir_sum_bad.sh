#!/usr/bin/env bash
# Runs scripts/check_ir_sum.py on made-up reports and passes only if it accepts the good pair and
# rejects a sum over 3%, a missing rail and a report without its ir check.
set -u
cd "$(dirname "$0")/.."
work=build/ir_sum_bad
mkdir -p "$work"

report() {
    local file=$1 vdd=$2 vss=$3
    cat > "$file" <<EOF_JSON
{"checks": {"ir": {"items": [
  {"name": "drop/VDD", "status": "pass", "text": "$vdd % (at most 1.5), 1 mV at x"},
  {"name": "drop/VSS", "status": "pass", "text": "$vss % (at most 1.5), 1 mV at y"}]}}}
EOF_JSON
}

failures=0
expect() {
    local want=$1 name=$2
    shift 2
    python3 scripts/check_ir_sum.py "$@" > "$work/$name.txt" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "PASS $name: the check says $(tail -1 "$work/$name.txt")"
    else
        echo "FAIL $name: expected the check to $want"
        failures=$((failures + 1))
    fi
}

report "$work/gemv.json" 0.10 0.16
report "$work/top.json" 1.20 1.40
report "$work/top_high.json" 1.20 2.90
echo '{"checks": {}}' > "$work/no_ir.json"
python3 - "$work/gemv.json" "$work/gemv_vdd_only.json" <<'EOF_PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["checks"]["ir"]["items"] = report["checks"]["ir"]["items"][:1]
json.dump(report, open(sys.argv[2], "w"))
EOF_PY

expect pass good --partition "$work/gemv.json" --top "$work/top.json"
expect fail over_limit --partition "$work/gemv.json" --top "$work/top_high.json"
expect fail missing_rail --partition "$work/gemv_vdd_only.json" --top "$work/top.json"
expect fail no_ir_check --partition "$work/no_ir.json" --top "$work/top.json"
expect fail missing_file --partition "$work/absent.json" --top "$work/top.json"

[ $failures -eq 0 ]
