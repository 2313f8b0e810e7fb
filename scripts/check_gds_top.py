import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"gds top: FAIL, {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Holds a GDS file to a single top cell, the block.")
    parser.add_argument("gds")
    parser.add_argument("block")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        reason = str(error).strip().splitlines()[0] if str(error).strip() else "no reason given"
        return fail(f"{args.gds} cannot be read: {reason}")

    # Every cell that no other cell places is a top cell, so a single top also means that no cell
    # is left unreferenced.
    tops = sorted(layout.cell(index).name for index in layout.each_top_cell())
    cells = len(list(layout.each_cell()))
    if not tops:
        return fail(f"{args.gds} has no cell")
    if len(tops) > 1:
        listed = " ".join(tops[:5]) + (" ..." if len(tops) > 5 else "")
        return fail(f"{args.gds} has {len(tops)} top cells: {listed}")
    if tops[0] != args.block:
        return fail(f"the top cell of {args.gds} is {tops[0]}, not {args.block}")

    print(f"gds top: PASS, top cell {tops[0]}, {cells} cells in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
