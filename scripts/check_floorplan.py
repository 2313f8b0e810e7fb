#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION_PCT = 53.0          # partitions, at the start of placement
UTILIZATION_SPREAD_PCT = 1.5    # outline rounded up to whole rows and sites
ASPECT = {"rcu_gemv": 1.2, "rcu_top": 1.5}
ASPECT_SPREAD = 0.01
KEEPOUT_UM = 250.0
DIE_AREA_MAX_UM2 = {"rcu_top": 5_000_000.0}
STATE_MEMORY = "RM_IHPSG13_2P_512x32_c2_bm_bist"
COLUMN_MIN_UM = 150.0           # free width beside each turned state memory, up to the partitions
CHANNEL_MAX_UM = 25.0
FRONT_UM = 5.0                  # free depth in front of a macro's pin edge
TOP_LAYER = {"rcu_gemv": "Metal5", "rcu_top": "TopMetal2"}
TOP_SUPPLY_LAYER = {"rcu_gemv": "TopMetal1", "rcu_top": "TopMetal2"}
PARTITION_PIN_LAYERS = {"Metal3", "Metal5"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_NETS = {"VDD", "VSS"}
WEST_PORTS = ("core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "pkt_in_", "pkt_out_")
SOUTH_PORTS = ("alarm", "scan_en", "scan_mode", "scan_in", "scan_out")
EDGES = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name: [direction, use, [(layer, x0, y0, x1, y1)]]

    def inputs(self):
        return [name for name, (direction, use, _) in self.pins.items() if direction == "INPUT" and use == "SIGNAL"]

    def outputs(self):
        return [name for name, (direction, use, _) in self.pins.items() if direction == "OUTPUT" and use == "SIGNAL"]

    def is_flop(self):
        return "CLK" in self.pins and "D" in self.pins and "GCLK" not in self.pins

    def is_scan_flop(self):
        return self.is_flop() and "SCD" in self.pins and "SCE" in self.pins

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_repeater(self):
        """A buffer, inverter or delay cell: one signal input, one output, no clock."""
        return not self.is_block() and len(self.inputs()) == 1 and len(self.outputs()) == 1 and "CLK" not in self.pins

    def pin_edge(self):
        """Outward normal of the edge that holds most signal pins, in the master's own frame."""
        votes = dict.fromkeys(EDGES, 0)
        for direction, use, shapes in self.pins.values():
            if use in ("POWER", "GROUND") or not shapes:
                continue
            _, x0, y0, x1, y1 = shapes[0]
            gaps = {(0, -1): y0, (0, 1): self.height - y1, (-1, 0): x0, (1, 0): self.width - x1}
            votes[min(gaps, key=gaps.get)] += 1
        return max(votes, key=votes.get)


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = Master(words[1])
                masters[macro.name] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif key == "SIZE" and pin is None:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = ["", "SIGNAL", []]
            elif key == "DIRECTION" and pin:
                macro.pins[pin][0] = words[1]
            elif key == "USE" and pin:
                macro.pins[pin][1] = words[1]
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin:
                numbers = [float(word) for word in words[1:] if word != "MASK" and not word.isalpha()][-4:]
                macro.pins[pin][2].append((layer, *numbers))
            elif key == "OBS":
                pin = None
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
                    pin = None
    return masters


# DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.core = None
        self.components = {}    # name: (master, x, y, orient)
        self.pins = {}          # name: (direction, use, layer, box)
        self.placement_blockages = []
        self.routing_blockages = []     # (layer, box)
        self.nets = {}          # name: [(instance or "PIN", pin)]
        self.wiring = []        # (net, layer, box) of signal nets
        self.special = []       # (net, layer, box) of supply nets


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*(?=-|$)", match.group(1)) if part.strip().startswith("-")]


def points(words):
    """Coordinates of ( x y ) groups, where * repeats the value before."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            last = found[-1] if found else (0.0, 0.0)
            found.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            index += 3
        else:
            index += 1
    return found


def wire_boxes(net, words, units, special):
    # Regular wires run on past their end points by half their width, special wires do not.
    boxes = []
    for clause in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", " ".join(words))[1:]:
        parts = clause.split()
        if not parts or parts[0] not in LAYERS:
            continue
        layer = parts[0]
        width = float(parts[1]) / units if len(parts) > 1 and parts[1].isdigit() else 0.2
        if "RECT" in parts:
            # A routed patch is a point and a box relative to it: ( x y ) RECT ( dx1 dy1 dx2 dy2 ).
            at = parts.index("RECT")
            origin = points(parts[:at])
            x, y = origin[-1] if origin else (0.0, 0.0)
            dx1, dy1, dx2, dy2 = (float(value) for value in parts[at + 2:at + 6])
            boxes.append((net, layer, ((x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units)))
            continue
        path = points(parts)
        half = width / 2
        run = 0.0 if special else half
        for (xa, ya), (xb, yb) in zip(path, path[1:]):
            grow_x, grow_y = (run, half) if ya == yb else (half, run)
            boxes.append((net, layer, (min(xa, xb) / units - grow_x, min(ya, yb) / units - grow_y,
                                       max(xa, xb) / units + grow_x, max(ya, yb) / units + grow_y)))
        if len(path) == 1:
            x, y = path[0][0] / units, path[0][1] / units
            boxes.append((net, layer, (x - half, y - half, x + half, y + half)))
    return boxes


def turn_box(box, orient):
    ax, ay, bx, by = box
    if orient in ("E", "W", "FE", "FW"):
        ax, ay, bx, by = ay, ax, by, bx
    if orient in ("S", "FS", "E", "FE"):
        ay, by = -by, -ay
    if orient in ("S", "FN", "W", "FE"):
        ax, bx = -bx, -ax
    return ax, ay, bx, by


def read_def(path, masters):
    text = Path(path).read_text(errors="replace")
    design = Design()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.units = u = float(units.group(1)) if units else 1000.0
    corners = points(re.search(r"DIEAREA\s+(.*?);", text).group(1).split())
    design.die = (min(p[0] for p in corners) / u, min(p[1] for p in corners) / u,
                  max(p[0] for p in corners) / u, max(p[1] for p in corners) / u)

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)
    if rows:
        height = max((m.height for m in masters.values() if m.kind.startswith("CORE") and m.height), default=0.0)
        design.core = (min(int(r[1]) for r in rows) / u, min(int(r[2]) for r in rows) / u,
                       max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / u,
                       max(int(r[2]) for r in rows) / u + height)

    for item in section(text, "COMPONENTS"):
        words = item.split()
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        x = y = 0.0
        orient = "N"
        if status:
            at = words.index(status)
            x, y, orient = float(words[at + 2]) / u, float(words[at + 3]) / u, words[at + 5]
        design.components[words[1]] = (words[2], x, y, orient)

    for item in section(text, "PINS"):
        words = item.split()
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer = None
        box = None
        status = next((word for word in ("PLACED", "FIXED", "COVER") if word in words), None)
        if "LAYER" in words and status:
            layer = words[words.index("LAYER") + 1]
            (ax, ay), (bx, by) = points(words[words.index("LAYER"):])[:2]
            at = words.index(status)
            ox, oy = float(words[at + 2]), float(words[at + 3])
            ax, ay, bx, by = turn_box((ax, ay, bx, by), words[at + 5])
            box = ((ox + ax) / u, (oy + ay) / u, (ox + bx) / u, (oy + by) / u)
        design.pins[words[1]] = (direction, use, layer, box)

    for item in section(text, "BLOCKAGES"):
        words = item.split()
        corner_a, corner_b = points(words)[:2]
        box = (corner_a[0] / u, corner_a[1] / u, corner_b[0] / u, corner_b[1] / u)
        if words[1] == "LAYER":
            design.routing_blockages.append((words[2], box))
        elif words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            design.placement_blockages.append(box)

    for item in section(text, "NETS"):
        words = item.split()
        body = words[2:]
        routed = next((index for index, word in enumerate(body) if word in ("ROUTED", "FIXED", "COVER")), len(body))
        head = body[:routed]
        design.nets[words[1]] = [(head[index + 1], head[index + 2]) for index in range(len(head) - 3)
                                 if head[index] == "(" and head[index + 3] == ")"]
        design.wiring.extend(wire_boxes(words[1], body[routed:], u, special=False))

    for item in section(text, "SPECIALNETS"):
        words = item.split()
        design.special.extend(wire_boxes(words[1], words[2:], u, special=True))
    return design


# GEOMETRY
def instance_box(design, masters, name):
    master, x, y, orient = design.components[name]
    cell = masters[master]
    width, height = (cell.height, cell.width) if orient in ("E", "W", "FE", "FW") else (cell.width, cell.height)
    return (x, y, x + width, y + height)


def turn(normal, orient):
    """A DEF orientation turns first and then, for F, mirrors about the y axis (FW is R90 then MY)."""
    x, y = normal
    x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x)}[orient[-1]]
    return (-x, y) if orient.startswith("F") else (x, y)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def union_covers(boxes, target):
    xs = sorted({target[0], target[2]} | {b[i] for b in boxes for i in (0, 2) if target[0] < b[i] < target[2]})
    ys = sorted({target[1], target[3]} | {b[i] for b in boxes for i in (1, 3) if target[1] < b[i] < target[3]})
    return all(any(inside(box, (xa, ya, xb, yb)) for box in boxes)
               for xa, xb in zip(xs, xs[1:]) for ya, yb in zip(ys, ys[1:]))


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(?:::)?flow\((\w+)\)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).split(";")[0].strip().strip("{}\"")
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def line(self, passed, name, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        self.failed += not passed


def check_outline(report, design, level):
    x0, y0, x1, y1 = design.die
    ratio = (x1 - x0) / (y1 - y0)
    report.line(abs(ratio / ASPECT[level] - 1) <= ASPECT_SPREAD, "outline",
                f"{x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {ratio:.3f} against {ASPECT[level]}")
    if level in DIE_AREA_MAX_UM2:
        area = (x1 - x0) * (y1 - y0)
        report.line(area <= DIE_AREA_MAX_UM2[level], "die area",
                    f"{area:,.0f} um2 against at most {DIE_AREA_MAX_UM2[level]:,.0f}")


def check_memories(report, design, masters):
    """The state memories stand turned, in face-to-face pairs, with free columns beside them."""
    memories = sorted(name for name, (master, *_) in design.components.items() if master == STATE_MEMORY)
    partitions = [name for name, (master, *_) in design.components.items() if master == "rcu_gemv"]
    boxes = {name: instance_box(design, masters, name) for name in memories + partitions}
    wrong = []
    pairs = 0
    for name in memories:
        orient = design.components[name][3]
        normal = turn(masters[STATE_MEMORY].pin_edge(), orient)
        box = boxes[name]
        if normal[0] == 0:
            wrong.append(f"{name} {orient} upright, pins {EDGES[normal]}")
            continue
        facing = [other for other in memories if other != name
                  and turn(masters[STATE_MEMORY].pin_edge(), design.components[other][3]) == (-normal[0], 0)
                  and abs(boxes[other][1] - box[1]) < 1.0
                  and (boxes[other][0] - box[2]) * normal[0] > 0]
        if len(facing) != 1:
            wrong.append(f"{name} {orient} faces {len(facing)} memories across its pin edge")
            continue
        pairs += 1
        back = box[0] if normal[0] > 0 else box[2]
        walls = [boxes[p][2] for p in partitions if boxes[p][2] <= back and boxes[p][1] < box[3] and boxes[p][3] > box[1]] \
            if normal[0] > 0 else \
            [boxes[p][0] for p in partitions if boxes[p][0] >= back and boxes[p][1] < box[3] and boxes[p][3] > box[1]]
        column = min(abs(back - wall) for wall in walls) if walls else 0.0
        if column < COLUMN_MIN_UM:
            wrong.append(f"{name} column {column:.2f} um")
    report.line(len(memories) == 4 and pairs == 4 and not wrong, "state memories",
                f"{len(memories)} memories, {pairs} turned and facing their pair, columns of at least {COLUMN_MIN_UM:g} um"
                + ("; " + "; ".join(wrong[:4]) if wrong else ""))


def utilization(design, masters):
    cells = 0.0
    blocks = 0.0
    for master, *_ in design.components.values():
        cell = masters[master]
        if cell.is_block():
            blocks += cell.width * cell.height
        elif not re.search(r"fill|decap|tap", master):
            cells += cell.width * cell.height
    core = design.core or design.die
    return 100.0 * cells / ((core[2] - core[0]) * (core[3] - core[1]) - blocks)


def check_utilization(report, design, start, masters, settings, level):
    placed = utilization(design, masters)
    if level != "rcu_gemv":
        print(f"INFO utilization: {placed:.1f}% of the core less macros, placed (no target at this level)")
        return
    setting = float(settings.get("utilization", "nan"))
    setting = setting * 100.0 if setting <= 1.0 else setting
    report.line(setting == UTILIZATION_PCT, "utilization setting", f"{setting:g}% against {UTILIZATION_PCT:g}%")
    if start is None:
        report.line(False, "starting utilization", "no database from the start of placement was given (--start)")
    else:
        measured = utilization(start, masters)
        report.line(abs(measured - UTILIZATION_PCT) <= UTILIZATION_SPREAD_PCT, "starting utilization",
                    f"{measured:.1f}% against {UTILIZATION_PCT:g}% +/- {UTILIZATION_SPREAD_PCT:g}")
    print(f"INFO utilization: {placed:.1f}% once placed and repaired")


def side_of(design, box):
    x0, y0, x1, y1 = design.die
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    gaps = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
    return min(gaps, key=gaps.get)


def check_pins(report, design, level):
    wrong = []
    signals = [name for name, (_, use, _, _) in design.pins.items() if use not in ("POWER", "GROUND")]
    for name in signals:
        _, _, layer, box = design.pins[name]
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(design, box)
        if level == "rcu_gemv":
            if side != "west" or layer not in PARTITION_PIN_LAYERS:
                wrong.append(f"{name} {side} {layer}")
        else:
            wanted = "west" if name.startswith(WEST_PORTS) else "south" if name.startswith(SOUTH_PORTS) else "none"
            if side != wanted:
                wrong.append(f"{name} {side} (wanted {wanted})")
    report.line(bool(signals) and not wrong, "pin sides",
                f"{len(signals) - len(wrong)} of {len(signals)} signal pins on their edge"
                + (": " + ", ".join(wrong[:6]) if wrong else ""))


def check_macros(report, design, masters, level):
    blocks = [name for name, (master, *_) in design.components.items() if masters[master].is_block()]
    boxes = {name: instance_box(design, masters, name) for name in blocks}
    centre_x = (design.die[0] + design.die[2]) / 2
    wrong = []
    for name in blocks:
        master, _, _, orient = design.components[name]
        normal = turn(masters[master].pin_edge(), orient)
        box = boxes[name]
        if normal[0]:
            edge = box[2] if normal[0] > 0 else box[0]
            front = (min(edge, edge + normal[0] * FRONT_UM), box[1], max(edge, edge + normal[0] * FRONT_UM), box[3])
        else:
            edge = box[3] if normal[1] > 0 else box[1]
            front = (box[0], min(edge, edge + normal[1] * FRONT_UM), box[2], max(edge, edge + normal[1] * FRONT_UM))
        blocked = [other for other in blocks if other != name and overlap(front, boxes[other])]
        outside = not inside(design.die, front)
        # A partition must face the hub in the middle of the die; a memory, open area.
        away = master == "rcu_gemv" and normal[0] * (centre_x - (box[0] + box[2]) / 2) <= 0
        if blocked or outside or away:
            wrong.append(f"{name} {orient} pins {EDGES[normal]}" + (f" blocked by {blocked[0]}" if blocked else "")
                         + (" off the die" if outside else "") + (" away from the hub" if away else ""))
    report.line(bool(blocks) and not wrong, "macro orientation",
                f"{len(blocks) - len(wrong)} of {len(blocks)} macros face open area"
                + ("; " + "; ".join(wrong[:4]) if wrong else ""))

    if level == "rcu_top":
        partitions = [name for name in blocks if design.components[name][0] == "rcu_gemv"]
        gaps = []
        for index, a in enumerate(partitions):
            for b in partitions[index + 1:]:
                box_a, box_b = boxes[a], boxes[b]
                if min(box_a[2], box_b[2]) > max(box_a[0], box_b[0]):
                    gaps.append(max(box_a[1], box_b[1]) - min(box_a[3], box_b[3]))
        report.line(len(partitions) == 4 and len(gaps) == 2 and max(gaps) <= CHANNEL_MAX_UM, "partition channels",
                    f"{len(partitions)} partitions, stacked with gaps of {', '.join(f'{gap:.2f}' for gap in gaps) or '-'} um,"
                    f" at most {CHANNEL_MAX_UM:g}")


def check_keepout(report, design, masters):
    x0, y0, x1, y1 = design.die
    keepout = (x1 - KEEPOUT_UM, y1 - KEEPOUT_UM, x1, y1)
    cells = [name for name in design.components if overlap(instance_box(design, masters, name), keepout)]
    report.line(not cells, "keep-out cells", f"{len(cells)} instances in the {KEEPOUT_UM:g} um northeast corner"
                + (f" ({cells[0]})" if cells else ""))
    covered = union_covers(design.placement_blockages, keepout)
    report.line(covered, "keep-out placement blockage", "covers the corner" if covered else "missing or short")
    missing = [layer for layer in LAYERS
               if not union_covers([box for name, box in design.routing_blockages if name == layer], keepout)]
    report.line(not missing, "keep-out routing blockage",
                f"{len(LAYERS) - len(missing)} of {len(LAYERS)} layers" + (f", missing {' '.join(missing)}" if missing else ""))
    wires = [(net, layer) for net, layer, box in design.wiring + design.special if overlap(box, keepout)]
    report.line(not wires, "keep-out wiring", f"{len(wires)} wire shapes in the corner"
                + (f" ({wires[0][0]} on {wires[0][1]})" if wires else ""))


def check_layers(report, design, settings, level):
    top = TOP_LAYER[level]
    setting = settings.get("signal_layers", "")
    report.line(setting.split("-")[-1] == top, "routing layer setting", f"signals {setting or 'unset'}, highest allowed {top}")
    limit = LAYERS.index(top)
    supply_limit = LAYERS.index(TOP_SUPPLY_LAYER[level])
    signal = sorted({layer for _, layer, _ in design.wiring if LAYERS.index(layer) > limit}
                    | {layer for _, use, layer, _ in design.pins.values()
                       if layer and use not in ("POWER", "GROUND") and LAYERS.index(layer) > limit})
    supply = sorted({layer for _, layer, _ in design.special if LAYERS.index(layer) > supply_limit})
    report.line(not signal and not supply, "routing layers",
                f"{len(design.wiring)} signal and {len(design.special)} supply shapes; signals above {top}:"
                f" {' '.join(signal) or 'none'}; supply above {TOP_SUPPLY_LAYER[level]}: {' '.join(supply) or 'none'}")


# SCAN
def check_scan(report, design, masters, settings, unstitched):
    flops = [name for name, (master, *_) in design.components.items() if masters[master].is_flop()]
    plain = [name for name in flops if not masters[design.components[name][0]].is_scan_flop()]
    report.line(bool(flops) and not plain, "scan flops",
                f"{len(flops) - len(plain)} of {len(flops)} flip-flops are scan flops" + (f" ({plain[0]})" if plain else ""))

    net_of = {}
    for net, connections in design.nets.items():
        for key in connections:
            net_of[key] = net

    def successors(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = masters[design.components[instance][0]]
                if master.is_scan_flop() and pin == "SCD":
                    found.append((instance, pin))
                elif master.is_block() and pin.startswith("scan_in"):
                    found.append((instance, pin))
                elif master.is_repeater() and pin in master.inputs():
                    output = net_of.get((instance, master.outputs()[0]))
                    if output:
                        todo.append(output)
        return found

    chains_in = settings.get("scan_in", "").split()
    chains_out = settings.get("scan_out", "").split()
    if not chains_in or len(chains_in) != len(chains_out):
        report.line(False, "scan chains", "flow(scan_in) and flow(scan_out) are missing or differ in length")
        return
    # Chains that the level does not stitch itself run through its blocks, scan_in[i] to scan_out[i].
    for name in sorted(design.pins, key=lambda pin: [int(n) for n in re.findall(r"\d+", pin)]):
        if name.startswith("scan_in[") and name not in chains_in and name.replace("in", "out", 1) in design.pins:
            chains_in.append(name)
            chains_out.append(name.replace("in", "out", 1))
    on_chain = set()
    lengths = []
    broken = []
    for start, end in zip(chains_in, chains_out):
        net = net_of.get(("PIN", start))
        count = 0
        blocks = 0
        problem = "its input is not connected" if net is None else ""
        while net is not None:
            following = successors(net)
            if len(following) != 1:
                problem = f"branches to {len(following)} scan inputs after {count} flops" if following else \
                    f"ends after {count} flops"
                break
            instance, pin = following[0]
            if instance == "PIN":
                if pin != end:
                    problem = f"reaches {pin} after {count} flops"
                break
            if instance in on_chain:
                problem = f"meets {instance} a second time"
                break
            if pin == "SCD":
                on_chain.add(instance)
                count += 1
                net = net_of.get((instance, "Q")) or net_of.get((instance, "Q_N"))
            else:
                blocks += 1
                net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
        if problem:
            broken.append(f"{start} {problem}")
        lengths.append(f"{count}" + (f" and {blocks} block" if blocks else ""))

    if broken and unstitched:
        print(f"OPEN scan chains: not stitched in this database ({'; '.join(broken[:3])})")
        return
    scan_flops = [name for name in flops if name not in plain]
    missing = [name for name in scan_flops if name not in on_chain]
    report.line(not broken and not missing, "scan chains",
                f"{len(chains_in)} chains of {', '.join(lengths)} flops, {len(missing)} scan flops on no chain"
                + (f"; {'; '.join(broken[:3])}" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("level", choices=sorted(ASPECT))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--start", help="DEF from the start of placement, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the level's setup.tcl")
    parser.add_argument("--unstitched", action="store_true",
                        help="list unstitched chains as open instead of failing, for a database from before stitching")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file, masters)
    start = read_def(args.start, masters) if args.start else None
    settings = read_settings(args.settings)

    report = Report()
    unknown = sorted({master for master, *_ in design.components.values() if master not in masters})
    report.line(not unknown, "views", f"{len(design.components)} instances, {len(unknown)} masters without LEF"
                + (f" ({', '.join(unknown[:3])})" if unknown else ""))
    if unknown:
        print(f"FAIL floorplan {args.level}: views missing")
        return 1
    check_outline(report, design, args.level)
    check_utilization(report, design, start, masters, settings, args.level)
    check_pins(report, design, args.level)
    check_macros(report, design, masters, args.level)
    if args.level == "rcu_top":
        check_memories(report, design, masters)
        check_keepout(report, design, masters)
    check_layers(report, design, settings, args.level)
    check_scan(report, design, masters, settings, args.unstitched)
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan {args.level}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
