#!/usr/bin/env bash
# The committed feed points must match the routed top and the partition's run, and a copy with one
# feed point moved must not.
set -u
cd "$(dirname "$0")/.."

def=${1:-build/rcu_top/8_eco.def}
report=${2:-build/signoff/rcu_gemv/report.json}
work=build/supply_sources_bad
mkdir -p "$work"

if ! python3 scripts/supply_sources.py "$def" "$report" --out signoff/rcu_top_supply.toml --check; then
    echo "FAIL clean: the committed feed points do not match $def"
    exit 1
fi
echo "PASS clean: the committed feed points match $def"

sed '0,/\["TopMetal2", 11.28,/s//["TopMetal2", 12.28,/' signoff/rcu_top_supply.toml > "$work/moved.toml"
if cmp -s signoff/rcu_top_supply.toml "$work/moved.toml"; then
    echo "FAIL bad: no feed point was moved"
    exit 1
fi
if python3 scripts/supply_sources.py "$def" "$report" --out "$work/moved.toml" --check; then
    echo "FAIL bad: the check passed on a moved feed point"
    exit 1
fi
echo "PASS bad: the check fails on a moved feed point"
