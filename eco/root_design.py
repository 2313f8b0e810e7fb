#!/usr/bin/env python3
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(
        description="Write the design file of a patched copy with its paths taken from the project root.")
    parser.add_argument("design", help="the copy's own design file, with paths inside the copy")
    parser.add_argument("--copy", required=True, help="the copy's folder, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]

    def moved(names):
        return [f"{args.copy}/{name}" for name in names]

    # SOURCES
    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = f"{args.copy}/{design['model']}"
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])

    # CASES
    # The bench runs from the project root and reads its cases from tests/cases unless told.
    if len(bench["data"]) != 1:
        raise SystemExit(f"{args.design}: the bench should name one case folder, not {bench['data']}")
    bench["data"] = moved(bench["data"])
    bench["plusargs"] = [f"{run} +case_dir={bench['data'][0]}" for run in bench["plusargs"]]

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
