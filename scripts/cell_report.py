#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# CLASSES
# A class is found from the master's LEF class and name, then from the name that the flow's tools
# give an instance. A repair buffer is named by a prefix and a number alone, so a register of
# synthesis that is named after a signal (input_q$_DFF_P_) stays logic. The stitcher's repeaters on
# long scan hops count as repair too. A clock buffer's name ends in its net's, which can hold any
# character, so its master must be a buffer or an inverter. The buffer at each memory's clock pins
# is a clock cell too. Spare cells, their ties and diodes included, are counted apart from the
# logic. An instance that fits no class fails the report.
CLASSES = ["logic", "spare", "ties", "repair", "clock", "diode", "tap", "fill", "decap", "macro", "unclassified"]
CLOCK = re.compile(r"clkbuf_|clkinv_|clkload\d|cts_|memory_clock_buffer_\d")
REPAIR = re.compile(r"(rebuffer|fanout|hold|load_slew|max_cap|max_length|wire|split|input|output)\d+")
SCAN_REPEATER = re.compile(r"scan_repeater_\d+_(in|out)")
REMAP = re.compile(r"remap\d+")
ECO = re.compile(r"eco_\w+")
SPARE = re.compile(r"spare_\d+_[a-z]+_\d+")
DIODE_PREFIXES = ("port_diode_", "partition_diode_", "gate_diode_", "ANTENNA_")
SYNTHESIS = re.compile(r"_\d+_|.*[./$\[].*")
BUFFER = re.compile(r"(^|_)(buf|inv|dlygate\w*)_\d+$")
TIE = re.compile(r"(^|_)tie(hi|lo)$")
FLOP = re.compile(r"(^|_)s?df\w*_\d+$")
CLOCK_GATE = re.compile(r"(^|_)s?lgcp_\d+$")

# The specification's planned sizes in standard cells
PLANNED = {"rcu_gemv": 16000, "rcu_top": 14000}
PLANNED_UNIT = 78000
COPIES = {"rcu_gemv": 4, "rcu_top": 1}


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "area": 0.0}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"cell_report: no COMPONENTS in {path}")
    placed = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"cell_report: cannot read the component '{' '.join(words[:6])}' in {path}")
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            sys.exit(f"cell_report: {words[1]} is not placed in {path}")
        placed.append((words[1].replace("\\", ""), words[2]))
    return placed


def read_netlist(path, masters):
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(", re.M)
    for master, name in pattern.findall(Path(path).read_text(errors="replace")):
        if master in masters:
            instances.append((name.lstrip("\\"), master))
    return instances


def classify(name, master, masters):
    kind = masters[master]["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if SPARE.fullmatch(name):
        return "spare"
    if "decap" in master:
        return "decap"
    if "fill" in master or kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP" or name.startswith("TAP_"):
        return "tap"
    if kind == "CORE ANTENNACELL" or name.startswith(DIODE_PREFIXES):
        return "diode"
    if TIE.search(master):
        return "ties"
    if CLOCK.match(name) and BUFFER.search(master):
        return "clock"
    if REPAIR.fullmatch(name) or SCAN_REPEATER.fullmatch(name):
        return "repair"

    # Timing repair names each gate that it rebuilds remapN. Its buffers and inverters count as
    # repair, the other gates as logic.
    if REMAP.fullmatch(name):
        return "repair" if BUFFER.search(master) else "logic"

    # A functional ECO names its cells eco_*. Its buffers count as repair, its gates as logic.
    if ECO.fullmatch(name):
        return "repair" if BUFFER.search(master) else "logic"
    if SYNTHESIS.fullmatch(name):
        return "logic"
    return "unclassified"


def count(instances, masters):
    counts = {kind: [0, 0.0] for kind in CLASSES}
    flops = clock_gates = 0
    macros = {}
    strays = []
    for name, master in instances:
        if master not in masters:
            sys.exit(f"cell_report: {master} of {name} is in no LEF given")
        kind = classify(name, master, masters)
        counts[kind][0] += 1
        counts[kind][1] += masters[master]["area"]
        if kind == "macro":
            macros[master] = macros.get(master, 0) + 1
        if kind == "logic" and FLOP.search(master):
            flops += 1
        if kind == "logic" and CLOCK_GATE.search(master):
            clock_gates += 1
        if kind == "unclassified":
            strays.append(f"{name} ({master})")
    return counts, flops, clock_gates, macros, strays


def kit_lefs(build):
    settings = Path(build) / "kit" / "kit.mk"
    if not settings.is_file():
        sys.exit(f"cell_report: {settings} is missing")
    lefs = []
    for name in ("KIT_TECH_LEF", "KIT_CELL_LEF", "KIT_MACRO_LEF"):
        found = re.search(rf"^{name}\s*:=\s*(.*)$", settings.read_text(), re.M)
        if not found:
            sys.exit(f"cell_report: no {name} in {settings}")
        lefs += found.group(1).split()
    return lefs


def main():
    parser = argparse.ArgumentParser(description="Placed cells by class beside synthesis and plan.")
    parser.add_argument("--build", default="build", help="build folder with each level's 8_eco.def and 1_synth.v")
    parser.add_argument("--lef", nargs="+", help="LEFs; by default the kit's and the partition's views")
    parser.add_argument("--out", default="build/reports", help="folder for cells.csv and cells.txt")
    parser.add_argument("--top-layout", help="the top's final DEF, by default BUILD/rcu_top/8_eco.def")
    parser.add_argument("--top-netlist", help="the top's synthesized netlist, by default BUILD/rcu_top/1_synth.v")
    args = parser.parse_args()

    build = Path(args.build)
    lefs = args.lef or kit_lefs(build) + [str(build / "rcu_gemv" / "views" / "rcu_gemv.lef")]
    for path in lefs:
        if not Path(path).is_file():
            sys.exit(f"cell_report: LEF {path} is missing")
    masters = read_lefs(lefs)

    rows = []
    lines = []
    strays = []
    total = 0
    for level in ("rcu_gemv", "rcu_top"):
        layout = build / level / "8_eco.def"
        netlist = build / level / "1_synth.v"
        if level == "rcu_top":
            layout = Path(args.top_layout) if args.top_layout else layout
            netlist = Path(args.top_netlist) if args.top_netlist else netlist
        for path in (layout, netlist):
            if not path.is_file():
                sys.exit(f"cell_report: {path} is missing")
        placed, flops, clock_gates, macros, level_strays = count(read_def(layout), masters)
        synthesis = count(read_netlist(netlist, masters), masters)
        synthesized, synth_flops, synth_gates, synth_macros, synth_strays = synthesis
        strays += [f"{level}: {stray}" for stray in level_strays]
        strays += [f"{level} synthesis: {stray}" for stray in synth_strays]
        without_fill = sum(placed[kind][0] for kind in CLASSES if kind not in ("fill", "decap", "macro"))
        synth_cells = sum(synthesized[kind][0] for kind in CLASSES if kind != "macro")
        planned = PLANNED[level]
        total += without_fill * COPIES[level]

        for kind in CLASSES:
            synth = synthesized[kind][0] if kind in ("logic", "ties", "macro") else ""
            rows.append({"level": level, "class": kind, "placed": placed[kind][0],
                         "placed_area_um2": round(placed[kind][1], 1), "synthesized": synth, "planned": ""})
        for master, number in sorted(macros.items()):
            rows.append({"level": level, "class": f"macro {master}", "placed": number,
                         "placed_area_um2": round(number * masters[master]["area"], 1),
                         "synthesized": synth_macros.get(master, 0), "planned": ""})
        rows.append({"level": level, "class": "flip-flops", "placed": flops, "placed_area_um2": "",
                     "synthesized": synth_flops, "planned": ""})
        rows.append({"level": level, "class": "clock gates", "placed": clock_gates,
                     "placed_area_um2": "", "synthesized": synth_gates, "planned": ""})
        rows.append({"level": level, "class": "placed without fill", "placed": without_fill,
                     "placed_area_um2": "", "synthesized": synth_cells, "planned": planned})

        # TEXT TABLE
        lines.append(f"{level} ({layout}; synthesis {netlist})")
        lines.append(f"  {'class':<34}{'placed':>9}{'area um2':>12}{'synthesis':>11}")
        for kind in CLASSES:
            if kind == "unclassified" and not placed[kind][0]:
                continue
            synth = synthesized[kind][0] if kind in ("logic", "ties", "macro") else ""
            lines.append(f"  {kind:<34}{placed[kind][0]:>9}{placed[kind][1]:>12.0f}{synth:>11}")
        for master, number in sorted(macros.items()):
            lines.append(f"  {'  ' + master:<34}{number:>9}{number * masters[master]['area']:>12.0f}"
                         f"{synth_macros.get(master, 0):>11}")
        lines.append(f"  {'  flip-flops':<34}{flops:>9}{'':>12}{synth_flops:>11}")
        lines.append(f"  {'  clock gates':<34}{clock_gates:>9}{'':>12}{synth_gates:>11}")
        lines.append(f"  placed without fill {without_fill} (synthesis {synth_cells}, planned {planned}, "
                     f"{without_fill / planned:.2f} of plan)")
        lines.append("")
    lines.append(f"whole unit, the partition counted {COPIES['rcu_gemv']} times: {total} placed without fill, "
                 f"planned about {PLANNED_UNIT}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "cells.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["level", "class", "placed", "placed_area_um2",
                                                    "synthesized", "planned"])
        writer.writeheader()
        writer.writerows(rows)
    (out / "cells.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if strays:
        print(f"cell_report: instances that fit no class: {len(strays)}, for example " + "; ".join(strays[:10]))
        sys.exit(1)


if __name__ == "__main__":
    main()
