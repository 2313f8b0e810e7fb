#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"


def run(command, cwd=None):
    print("+", " ".join(command), flush=True)
    return subprocess.run(command, cwd=cwd).returncode


def drop_output(text, port):
    """Turn one output port of the netlist's top module into a plain wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: the netlist has no port {port}")
    ports.remove(port)
    new_header = header.group(0).replace(header.group(1), ",\n    ".join(ports))
    text = text[: header.start()] + new_header + text[header.end():]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){port}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a placed netlist equal to the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="1800")
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--clocks", default="core_clk")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder, so it runs in the
    # real folder with the inputs one level below.
    root = Path.cwd()
    folder = Path(os.path.realpath(args.folder))
    inputs = folder / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = [str(Path(os.path.realpath(lib))) for lib in args.libs.split()]
    files = [str(root / name) for name in args.files.split()]

    # REFERENCE
    # Scan outputs are tied low in the RTL and driven by the chains in the netlist, so both lose
    # them; scan_en is held at 0.
    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
        "--findings", str(inputs / "ref.found"), "--remove-port", SCAN_OUTPUTS,
        "--threads", args.threads,
    ]
    for lib in libs:
        reference += ["--lib", lib]
    for module in args.blackboxes.split():
        reference += ["--blackbox", module]
    if run(reference + files):
        sys.exit("equiv: the reference was not written")

    # CANDIDATE
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_output(netlist, SCAN_OUTPUTS))
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    # JOB
    found = (inputs / "ref.found").read_text() if (inputs / "ref.found").exists() else ""
    loose = any(re.match(rf"\s*{kind}\b", line)
                for kind in ("x", "undriven", "full_case", "parallel_case")
                for line in found.splitlines())
    clocks = args.clocks.split()
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        # With a second clock the checker's pulse guards must be off, so glitches and crossings
        # are left to the crossings check of sign-off.
        *(["control_rule: off"] if len(clocks) > 1 else []),
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    # PROOF
    # Only a proof passes: 1 is a difference and 2 is no answer.
    status = run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equiv: eqcheck ended with {status}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
