import argparse
import re
import sys
from decimal import Decimal


class AbstractError(Exception):
    pass


def to_units(text, units):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise AbstractError(f"{text} is off the grid of {units} units per micron")
    return int(value)


def to_microns(value, units):
    text = format(Decimal(value) / Decimal(units), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    low, high = max(y0, hy0), min(y1, hy1)
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    if hx0 > x0:
        pieces.append((x0, low, hx0, high))
    if hx1 < x1:
        pieces.append((hx1, low, x1, high))
    return pieces


# TECHNOLOGY LEF
def read_layers(path):
    layers = []
    name = None
    for line in open(path):
        words = line.split()
        # A layer is defined by a LAYER statement without a semicolon.
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
            layers.append((name, words[1].rstrip(";")))
        elif len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    routing = [name for name, kind in layers if kind == "ROUTING"]
    overlap = [name for name, kind in layers if kind == "OVERLAP"]
    if not routing:
        raise AbstractError(f"no routing layer in {path}")
    if len(overlap) != 1:
        raise AbstractError(f"{path} defines {len(overlap)} layers of type OVERLAP, not one")
    return routing, overlap[0]


# KEEP-OUT FROM THE LAYOUT
def read_keepout(path, routing):
    units = None
    die = None
    statements = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise AbstractError(f"the die of {path} is not a rectangle: {line.strip()}")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
            elif words[0] == "BLOCKAGES":
                inside = True
                count = int(words[1])
                text = ""
            elif inside and words[:2] == ["END", "BLOCKAGES"]:
                statements = [statement.split() for statement in text.split(";") if statement.strip()]
                break
            elif inside:
                text += " " + line
    if units is None or die is None:
        raise AbstractError(f"no units or die area in {path}")
    if not inside:
        raise AbstractError(f"no blockages in {path}")
    if len(statements) != count:
        raise AbstractError(f"{path} declares {count} blockages and holds {len(statements)}")

    placement = set()
    by_layer = {}
    options = {"+COMPONENT": 1, "+SPACING": 1, "+DESIGNRULEWIDTH": 1, "+MASK": 1, "+PARTIAL": 1,
               "+SOFT": 0, "+PUSHDOWN": 0, "+FILLS": 0, "+SLOTS": 0, "+EXCEPTPGNET": 0}
    for words in statements:
        text = " ".join(words)
        words = text.replace("+ ", "+").split()
        if words[0] != "-" or len(words) < 2:
            raise AbstractError(f"unparsed blockage in {path}: {text}")
        if words[1] == "LAYER":
            layer, position = words[2], 3
        elif words[1] == "PLACEMENT":
            layer, position = None, 2
        else:
            raise AbstractError(f"unparsed blockage in {path}: {text}")
        hard = True
        while position < len(words) and words[position].startswith("+"):
            if words[position] not in options:
                raise AbstractError(f"unparsed blockage in {path}: {text}")
            if words[position] in ("+SOFT", "+PARTIAL"):
                hard = False
            position += 1 + options[words[position]]
        shapes = " ".join(words[position:])
        if not re.fullmatch(r"((RECT|POLYGON)( \( -?\d+ -?\d+ \))+ ?)+", shapes):
            raise AbstractError(f"unparsed blockage in {path}: {text}")
        boxes = []
        for shape, points in re.findall(r"(RECT|POLYGON)((?: \( -?\d+ -?\d+ \))+)", shapes):
            values = [int(value) for value in re.findall(r"-?\d+", points)]
            if shape == "RECT" and len(values) == 4:
                boxes.append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            elif shape == "RECT":
                raise AbstractError(f"unparsed blockage in {path}: {text}")
        if layer is None:
            if hard:
                placement.update(boxes)
        else:
            by_layer.setdefault(layer, set()).update(boxes)

    # The keep-out is the box that takes no cells and is blocked on every routing layer.
    found = [box for box in placement if all(box in by_layer.get(layer, ()) for layer in routing)]
    if len(found) != 1:
        raise AbstractError(f"{path} has {len(found)} boxes blocked for cells and on every routing layer, not one")
    keepout = found[0]
    if not (die[0] <= keepout[0] and die[1] <= keepout[1] and keepout[2] <= die[2] and keepout[3] <= die[3]):
        raise AbstractError(f"the keep-out of {path} is not inside its die")
    return units, die, keepout


# ABSTRACT
def rewrite(raw_path, units, die, keepout, overlap_layer, out_path):
    lines = open(raw_path).read().split("\n")
    lef_units = None
    macros = []
    size = None
    obs_start = obs_end = None
    pin_shapes = []
    in_pin = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            lef_units = int(words[2])
        elif words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "ORIGIN" and words[1:3] != ["0", "0"]:
            raise AbstractError(f"{raw_path} has an origin of {words[1]} {words[2]}")
        elif words[0] == "PIN":
            in_pin = words[1]
        elif in_pin and words[0] == "END" and words[1:2] == [in_pin]:
            in_pin = None
        elif in_pin and words[0] in ("RECT", "POLYGON"):
            pin_shapes.append((in_pin, words))
        elif words == ["OBS"]:
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
    if lef_units is None or size is None or len(macros) != 1:
        raise AbstractError(f"{raw_path} does not hold exactly one macro with units and size")
    if obs_start is None or obs_end is None:
        raise AbstractError(f"{raw_path} has no obstructions")
    if lef_units != units:
        raise AbstractError(f"{raw_path} has {lef_units} units per micron and the layout {units}")
    outline = (0, 0, to_units(size[0], lef_units), to_units(size[1], lef_units))
    if outline != die:
        raise AbstractError(f"the outline of {raw_path} differs from the die of the layout")

    # Pins are kept as they are, so none may reach into the keep-out.
    for pin, words in pin_shapes:
        numbers = [to_units(word, lef_units) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
        if (words[0] == "RECT" and len(numbers) != 4) or len(numbers) % 2:
            raise AbstractError(f"unparsed shape of pin {pin}: {' '.join(words)}")
        xs, ys = numbers[0::2], numbers[1::2]
        if overlaps((min(xs), min(ys), max(xs), max(ys)), keepout):
            raise AbstractError(f"pin {pin} has a shape in the keep-out")

    obstructions = []
    for line in lines[obs_start + 1:obs_end]:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:1] == ["LAYER"] and words[2:] == [";"]:
            obstructions.append((words[1], []))
        elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";" and obstructions:
            x0, y0, x1, y1 = (to_units(word, lef_units) for word in words[1:5])
            obstructions[-1][1].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise AbstractError(f"unparsed obstruction in {raw_path}: {line.strip()}")
    if any(layer == overlap_layer for layer, _ in obstructions):
        raise AbstractError(f"{raw_path} already has obstructions on {overlap_layer}")

    body = [f"    LAYER {overlap_layer} ;"]
    body += [f"     RECT  {' '.join(to_microns(value, lef_units) for value in box)} ;"
             for box in subtract(outline, keepout)]
    cut = 0
    for layer, boxes in obstructions:
        body.append(f"    LAYER {layer} ;")
        for box in boxes:
            pieces = subtract(box, keepout)
            cut += pieces != [box]
            body += [f"     RECT  {' '.join(to_microns(value, lef_units) for value in piece)} ;" for piece in pieces]

    header = f"# Generated by scripts/abstract_keepout.py from {raw_path}, with the keep-out taken out."
    text = "\n".join([header] + lines[:obs_start + 1] + body + lines[obs_end:])
    with open(out_path, "w") as out:
        out.write(text)
    return outline, cut, len(obstructions)


def main():
    parser = argparse.ArgumentParser(
        description="Writes the top's abstract with the keep-out square open on every layer and "
                    "with placement obstructions over the rest of the block.")
    parser.add_argument("--raw", required=True, help="abstract as the router writes it")
    parser.add_argument("--layout", required=True, help="final DEF, which holds the keep-out blockages")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        routing, overlap_layer = read_layers(args.tech)
        units, die, keepout = read_keepout(args.layout, routing)
        outline, cut, layers = rewrite(args.raw, units, die, keepout, overlap_layer, args.out)
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print(f"abstract keep-out: FAIL, {error}")
        return 1
    square = " ".join(to_microns(value, units) for value in keepout)
    print(f"abstract keep-out: {square} um from the blockages of {args.layout}")
    print(f"abstract keep-out: {cut} obstructions on {layers} layers cut, {overlap_layer} covers the rest of "
          f"{to_microns(outline[2], units)} x {to_microns(outline[3], units)} um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
