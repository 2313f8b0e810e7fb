#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

PLANNED = {"rcu_gemv": 16000, "rcu_top": 14000}
CLASSES = ["logic", "ties", "repair buffers", "clock tree", "diodes", "taps", "fill and decap", "macros"]
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")


def classify(name, master):
    # Macros and hardened partitions
    if master.startswith("RM_IHPSG13") or master == "rcu_gemv":
        return "macros"
    if re.match(r"sg13g2_(fill|decap)_\d+$", master):
        return "fill and decap"
    if master.startswith("sg13g2_antenna"):
        return "diodes"
    if re.match(r"sg13g2_tie(lo|hi)$", master):
        return "ties"
    # The clock tree builder names its buffers clkbuf_* and its dummy loads clkload*.
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    # Synthesis names its cells _NNN_; a buffer, inverter or delay cell under any other name was
    # added by timing, slew, fanout, hold or port repair.
    if BUFFER.match(master) and not name.startswith("_"):
        return "repair buffers"
    if "tap" in master:
        return "taps"
    return "logic"


def placed(def_path):
    counts = dict.fromkeys(CLASSES, 0)
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    counts[classify(found.group(1).lstrip("\\"), found.group(2))] += 1
    if not inside:
        sys.exit(f"cell report: no COMPONENTS section in {def_path}")
    return counts


def synthesized(netlist_path):
    cells = 0
    macros = 0
    with open(netlist_path) as handle:
        for line in handle:
            found = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13\w+|rcu_gemv)\s+\S+\s*\(", line)
            if found:
                if found.group(1).startswith(("RM_", "rcu_gemv")):
                    macros += 1
                else:
                    cells += 1
    if cells == 0:
        sys.exit(f"cell report: no cells in {netlist_path}")
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/reports")
    args = parser.parse_args()
    rows = []
    for level in ("rcu_gemv", "rcu_top"):
        layout = Path(args.build) / level / "8_eco.def"
        netlist = Path(args.build) / level / "1_synth.v"
        for path in (layout, netlist):
            if not path.is_file():
                sys.exit(f"cell report: {path} is missing")
        counts = placed(layout)
        synthesis, _ = synthesized(netlist)
        standard = sum(counts[name] for name in CLASSES if name not in ("fill and decap", "macros"))
        rows.append({"level": level, "planned": PLANNED[level], "synthesis": synthesis, **counts,
                     "placed without fill": standard})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    fields = ["level", "planned", "synthesis"] + CLASSES + ["placed without fill"]
    with open(out / "cells.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    widths = [max(len(field), 9) for field in fields]
    lines = ["  ".join(field.rjust(width) for field, width in zip(fields, widths))]
    for row in rows:
        lines.append("  ".join(str(row[field]).rjust(width) for field, width in zip(fields, widths)))
    text = "\n".join(lines) + "\n"
    (out / "cells.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
