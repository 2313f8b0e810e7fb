#!/usr/bin/env python3
"""Writes a timing view whose checks come from one model and whose delays come from another.

Both models are written from the same database, corner and constraints, the first with the 5%
derates and the second without. The checks (setup, hold, recovery, removal, pulse width, period)
hold the block's own clock and data paths and keep their derates, since nothing outside derates
them again. Every delay (clock to output, through paths, clock tree paths) comes from the second
model, because the chip's constraints derate those once.
"""
import argparse
import re
import sys

CHECKS = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)|min_pulse_width|minimum_period")


def timing_groups(text):
    """Spans of every timing() group with its pin, related pin and type, in file order."""
    groups = []
    pin = None
    depth = 0
    index = 0
    pin_depth = None
    start = None
    while index < len(text):
        if text.startswith("pin(", index) and start is None:
            match = re.match(r'pin\("([^"]*)"\)', text[index:])
            if match:
                pin = match.group(1)
                pin_depth = depth
        if text.startswith("timing()", index) and start is None:
            start = index
            group_depth = depth
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if start is not None and depth == group_depth:
                body = text[start:index + 1]
                related = re.search(r'related_pin : "([^"]*)"', body)
                kind = re.search(r"timing_type : (\w+)", body)
                if not kind:
                    sys.exit(f"merge_views: a timing group of pin {pin} has no type")
                groups.append((pin, related.group(1) if related else "", kind.group(1), start, index + 1))
                start = None
            if pin_depth is not None and depth == pin_depth:
                pin = None
                pin_depth = None
        index += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("derated", help="model written with the derates")
    parser.add_argument("plain", help="model written without them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    derated = open(args.derated).read()
    plain = open(args.plain).read()
    checked = timing_groups(derated)
    delays = timing_groups(plain)
    if not checked:
        sys.exit(f"merge_views: no timing group in {args.derated}")
    if [group[:3] for group in checked] != [group[:3] for group in delays]:
        sys.exit("merge_views: the two models differ in their pins or timing groups")

    pieces = []
    at = 0
    taken = 0
    for (pin, related, kind, start, end), plain_group in zip(checked, delays):
        if CHECKS.fullmatch(kind):
            continue
        pieces.append(derated[at:start])
        pieces.append(plain[plain_group[3]:plain_group[4]])
        at = end
        taken += 1
    pieces.append(derated[at:])
    with open(args.out, "w") as output:
        output.write("".join(pieces))
    print(f"merge_views: {len(checked) - taken} checks with derates, {taken} delay groups without, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
