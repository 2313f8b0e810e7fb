import re
import sys
from collections import Counter

# Signal wire length by layer and via count by cut layer from the NETS section of a DEF, so that
# two layouts can be set side by side. A via's cut layer is read from its name (Via1_XY is Via1).


def measure(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise SystemExit(f"wire_layers: no NETS section in {path}")
    lengths = Counter()
    vias = Counter()
    for statement in re.finditer(r"(?:ROUTED|NEW) (\S+)((?: +(?:TAPER|STYLE \d+))*)((?: +(?:\([^)]*\)|RECT \([^)]*\)|[A-Za-z]\S*))*)",
                                 text[start.end():end.start()]):
        layer, _, rest = statement.groups()
        points = []
        x = y = None
        for match in re.finditer(r"\(([^)]*)\)|RECT \([^)]*\)|([A-Za-z]\S*)", rest):
            if match.group(0).startswith("RECT"):
                continue
            if match.group(2):
                vias[re.sub(r"_.*$", "", match.group(2))] += 1
                continue
            words = match.group(1).split()
            x = x if words[0] == "*" else int(words[0])
            y = y if words[1] == "*" else int(words[1])
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
    return {layer: value / units for layer, value in lengths.items()}, vias


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: wire_layers.py LAYOUT.def [LAYOUT.def ...]")
    results = [measure(path) for path in sys.argv[1:]]
    layers = sorted({layer for lengths, _ in results for layer in lengths})
    cuts = sorted({cut for _, vias in results for cut in vias})
    print("layer " + " ".join(f"{path:>24}" for path in sys.argv[1:]))
    for layer in layers:
        print(f"{layer:<10}" + " ".join(f"{lengths.get(layer, 0.0):>24.1f}" for lengths, _ in results))
    for cut in cuts:
        print(f"{cut:<10}" + " ".join(f"{vias.get(cut, 0):>24d}" for _, vias in results))


if __name__ == "__main__":
    main()
