"""Adds the static IR drop of the partition and of the top, rail by rail, and holds the sum to 3%.

The sign-off command judges each level alone against its share (1.5% each). A cell in a partition
sees the top's drop at the partition's supply pins plus the partition's own drop, so the two add.
"""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def rail_drops(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path}: no ir check in the report")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if match is None:
            raise ValueError(f"{report_path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{report_path}: the ir check lists no rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", default="build/signoff/rcu_gemv/report.json")
    parser.add_argument("--top", default="build/signoff/rcu_top/report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        partition = rail_drops(args.partition)
        top = rail_drops(args.top)
    except (OSError, ValueError) as error:
        print(f"IR SUM FAIL: {error}")
        return 1

    failed = False
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            print(f"FAIL {rail}: measured at one level only")
            failed = True
            continue
        total = partition[rail] + top[rail]
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {rail}: partition {partition[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% "
              f"(at most {args.limit}%)")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
