#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF_USAGE'
Usage: tests/survivors.sh [--only NAME] [--define FILE] [--out DIR] [--jobs N]

Builds each surviving mutant of the sign-off mutant runs as a patched copy of the RTL, plays every
run of its level's design bench on the mutant and on the original RTL, and compares every port of
the design at every rising edge of its clock. It also logs a few internal signals next to the
mutated one and shows where they differ, and whether the difference is overwritten or never read.
A mutant passes when every run gives BENCH PASS and identical ports in both builds, and the
internal signals differ somewhere, which shows that the patch took effect. A mutant with a proof
entry is not simulated: its module is proved equal to the original in every state instead.

--only keeps the mutant NAME. --define FILE reads the mutants from a JSON list in the format of
the table below instead. Builds, logs and traces go to DIR (default build/survivors).
EOF_USAGE
}

only=""
define=""
out=build/survivors
jobs=4
while [ $# -gt 0 ]; do
    case "$1" in
        --only)
            only=$2
            shift
            ;;
        --define)
            define=$2
            shift
            ;;
        --out)
            out=$2
            shift
            ;;
        --jobs)
            jobs=$2
            shift
            ;;
        -h|--help)
            usage
            exit 0
            ;;
        *)
            usage
            exit 2
            ;;
    esac
    shift
done

mkdir -p "$out"
rm -f "$out/summary.txt"
period_ns=8.333
run_limit_s=300
pdk=${PDK_ROOT:-/opt/pdk}

verdict() {
    echo "$1" | tee -a "$out/summary.txt"
}

# MUTANT TABLE
# Each edit replaces text that must occur exactly once in the named file. The changes are those
# of the sign-off mutant runs, on the one instance that they name.
cat > "$out/table.json" <<'EOF_TABLE'
[
  {
    "name": "accumulate",
    "level": "rcu_gemv",
    "change": "rtl/rcu_mac_lane.sv:30: g_lane[3].u_lane.accumulate is never reset",
    "edits": [
      ["rtl/rcu_mac_lane.sv", "  import rcu_pkg::*;\n(", "  import rcu_pkg::*;\n#(parameter bit MUTANT = 1'b0)\n("],
      ["rtl/rcu_mac_lane.sv", "      accumulate <= 1'b0;\n", ""],
      ["rtl/rcu_mac_lane.sv", "      accumulate <= valid;\n", ""],
      ["rtl/rcu_mac_lane.sv", "  // PRODUCT\n", "  if (MUTANT) begin : g_mutant\n    always_ff @(posedge clk) accumulate <= valid;\n  end else begin : g_original\n    always_ff @(posedge clk or negedge rst_n)\n      if (!rst_n) accumulate <= 1'b0;\n      else accumulate <= valid;\n  end\n\n  // PRODUCT\n"],
      ["rtl/rcu_gemv.sv", "    rcu_mac_lane u_lane (", "    rcu_mac_lane #(.MUTANT(lane == 3)) u_lane ("]
    ],
    "probes": [
      ["core_rst_n", "tb.dut.core_rst_n"],
      ["valid_s3", "tb.dut.valid_s3"],
      ["accumulate", "tb.dut.g_lane[3].u_lane.accumulate"],
      ["restart", "tb.dut.g_lane[3].u_lane.restart"],
      ["accumulator", "tb.dut.g_lane[3].u_lane.accumulator"],
      ["drain_load", "tb.dut.g_lane[3].u_lane.drain_load"],
      ["drain", "tb.dut.g_lane[3].u_lane.drain"]
    ]
  },
  {
    "name": "valid_s3",
    "level": "rcu_gemv",
    "change": "rtl/rcu_gemv.sv:134: valid_s3 is never reset",
    "edits": [
      ["rtl/rcu_gemv.sv", "      valid_s3 <= 1'b0;\n", ""],
      ["rtl/rcu_gemv.sv", "      valid_s3 <= valid_s2;\n", ""],
      ["rtl/rcu_gemv.sv", "  always_ff @(posedge core_clk) begin\n    element_s2 <= element_s1;\n", "  always_ff @(posedge core_clk) valid_s3 <= valid_s2;\n\n  always_ff @(posedge core_clk) begin\n    element_s2 <= element_s1;\n"]
    ],
    "probes": [
      ["core_rst_n", "tb.dut.core_rst_n"],
      ["valid_s2", "tb.dut.valid_s2"],
      ["valid_s3", "tb.dut.valid_s3"],
      ["accumulate", "tb.dut.g_lane[0].u_lane.accumulate"],
      ["restart", "tb.dut.g_lane[0].u_lane.restart"],
      ["accumulator", "tb.dut.g_lane[0].u_lane.accumulator"],
      ["drain_load", "tb.dut.g_lane[0].u_lane.drain_load"],
      ["checksum_accumulate", "tb.dut.u_checksum_lane.accumulate"],
      ["drain_sum", "tb.dut.drain_sum"]
    ]
  },
  {
    "name": "status_held",
    "level": "rcu_top",
    "change": "rtl/rcu_commit.sv:102: u_commit.status_held[2] stuck at 0",
    "edits": [
      ["rtl/rcu_commit.sv", "      status_held <= status;\n", "      status_held <= status & ~(STATUS_WIDTH'(1) << 2);\n"],
      ["rtl/rcu_commit.sv", "last_write ? status_held : status;", "last_write ? (status_held & ~(STATUS_WIDTH'(1) << 2)) : status;"]
    ],
    "probes": [
      ["decide", "tb.dut.u_commit.decide"],
      ["pass", "tb.dut.u_commit.pass"],
      ["status_held", "tb.dut.u_commit.status_held"],
      ["last_write", "tb.dut.u_commit.last_write"],
      ["push", "tb.dut.u_commit.push"],
      ["push_status", "tb.dut.u_commit.push_status"]
    ]
  },
  {
    "name": "word41",
    "level": "rcu_top",
    "change": "rtl/ihp/rcu_clock_gate.sv:9: clock inverted at pin CLK of u_cell.g_entry[41].u_gate0.u_cell",
    "edits": [
      ["rtl/rcu_cell_update.sv", "    rcu_clock_gate u_gate0 (\n      .clk(data_clk),", "    rcu_clock_gate u_gate0 (\n      .clk(unit == 41 ? ~data_clk : data_clk),"]
    ],
    "probes": [
      ["write0", "tb.dut.u_cell.write0"],
      ["stage2_unit", "tb.dut.u_cell.stage2_unit"],
      ["word0", "tb.dut.u_cell.g_entry[41].word0"],
      ["read0", "tb.dut.u_cell.read0"],
      ["commit_group", "tb.dut.u_commit.group"],
      ["commit_h1", "tb.dut.u_cell.commit_h[1]"]
    ]
  },
  {
    "name": "accumulate_top",
    "level": "rcu_top",
    "change": "rtl/rcu_mac_lane.sv:30: g_partition[0].u_gemv.g_lane[9].u_lane.accumulate is never reset (lane 9 of every partition here)",
    "edits": [
      ["rtl/rcu_mac_lane.sv", "  import rcu_pkg::*;\n(", "  import rcu_pkg::*;\n#(parameter bit MUTANT = 1'b0)\n("],
      ["rtl/rcu_mac_lane.sv", "      accumulate <= 1'b0;\n", ""],
      ["rtl/rcu_mac_lane.sv", "      accumulate <= valid;\n", ""],
      ["rtl/rcu_mac_lane.sv", "  // PRODUCT\n", "  if (MUTANT) begin : g_mutant\n    always_ff @(posedge clk) accumulate <= valid;\n  end else begin : g_original\n    always_ff @(posedge clk or negedge rst_n)\n      if (!rst_n) accumulate <= 1'b0;\n      else accumulate <= valid;\n  end\n\n  // PRODUCT\n"],
      ["rtl/rcu_gemv.sv", "    rcu_mac_lane u_lane (", "    rcu_mac_lane #(.MUTANT(lane == 9)) u_lane ("]
    ],
    "probes": [
      ["accumulate", "tb.dut.g_partition[0].u_gemv.g_lane[9].u_lane.accumulate"],
      ["restart", "tb.dut.g_partition[0].u_gemv.g_lane[9].u_lane.restart"],
      ["accumulator", "tb.dut.g_partition[0].u_gemv.g_lane[9].u_lane.accumulator"],
      ["drain", "tb.dut.g_partition[0].u_gemv.g_lane[9].u_lane.drain"]
    ]
  },
  {
    "name": "port_request",
    "level": "rcu_top",
    "change": "rtl/rcu_top_port.sv:54: g_partition[2].u_port.drain_start stuck at 1 in the request of its clock gates",
    "edits": [
      ["rtl/rcu_top_port.sv", "  import rcu_pkg::*;\n(", "  import rcu_pkg::*;\n#(parameter bit MUTANT = 1'b0)\n("],
      ["rtl/rcu_top_port.sv", "  assign request = bcast_valid || load_valid || drain_start;", "  assign request = bcast_valid || load_valid || (MUTANT ? 1'b1 : drain_start);"],
      ["rtl/rcu_top.sv", "    rcu_top_port u_port (", "    rcu_top_port #(.MUTANT(p == 2)) u_port ("]
    ],
    "probes": [
      ["hold", "tb.dut.g_partition[2].u_port.hold"],
      ["port_enable", "tb.dut.g_partition[2].u_port.port_enable"],
      ["gemv_enable", "tb.dut.g_partition[2].u_port.gemv_enable"],
      ["drain_valid", "tb.dut.g_partition[2].u_port.drain_valid_q"]
    ]
  },
  {
    "name": "port_hold",
    "level": "rcu_top",
    "change": "rtl/rcu_top_port.sv:69: 'hold != 5'd0' stuck at 1 in the port gate's enable of g_partition[0].u_port",
    "edits": [
      ["rtl/rcu_top_port.sv", "  import rcu_pkg::*;\n(", "  import rcu_pkg::*;\n#(parameter bit MUTANT = 1'b0)\n("],
      ["rtl/rcu_top_port.sv", "  assign port_enable = request || (hold != 5'd0) || !core_rst_n;", "  assign port_enable = request || (MUTANT ? 1'b1 : (hold != 5'd0)) || !core_rst_n;"],
      ["rtl/rcu_top.sv", "    rcu_top_port u_port (", "    rcu_top_port #(.MUTANT(p == 0)) u_port ("]
    ],
    "probes": [
      ["hold", "tb.dut.g_partition[0].u_port.hold"],
      ["port_enable", "tb.dut.g_partition[0].u_port.port_enable"],
      ["load_valid", "tb.dut.g_partition[0].u_port.load_valid_q"],
      ["drain_valid", "tb.dut.g_partition[0].u_port.drain_valid_q"]
    ]
  },
  {
    "name": "unit_read_bound",
    "level": "rcu_top",
    "change": "rtl/rcu_sequencer.sv:273: u_sequencer.drain_count[7] stuck at 1 in 'drain_count < 9'(READ_CYCLE + UNITS)' of unit_read",
    "proof": {
      "module": "rcu_sequencer",
      "files": ["rtl/rcu_pkg.sv"],
      "reason": "the other term of unit_read needs drain_count >= READ_CYCLE, where bit 7 is already set below 256"
    },
    "edits": [
      ["rtl/rcu_sequencer.sv", "(drain_count < 9'(READ_CYCLE + UNITS))", "((drain_count | 9'h080) < 9'(READ_CYCLE + UNITS))"]
    ]
  }
]
EOF_TABLE
table=$out/table.json
[ -n "$define" ] && table=$define

# SOURCES, PATCHES AND PROBES
# Each level gets one probe module, with the probes of all its selected mutants, which wraps the
# bench and logs the ports and the probes at every rising edge where one of them changed.
if ! python3 - "$table" "$only" "$out" <<'EOF'
import json
import pathlib
import sys

table, only, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
with open(table) as handle:
    mutants = json.load(handle)
if only:
    mutants = [mutant for mutant in mutants if mutant["name"] == only]
if not mutants:
    sys.exit(f"no mutant named {only!r} in {table}")

DESIGNS = {"rcu_top": "design.json", "rcu_gemv": "designs/rcu_gemv.json"}

# Ports sampled at the rising edges of each clock, from the bench's own signals.
PORTS = {
    "rcu_top": {
        "fab_clk": ["fab_rst_n", "pkt_in_valid", "pkt_in_data", "pkt_in_ready", "pkt_out_valid",
                    "pkt_out_data", "pkt_out_ready"],
        "core_clk": ["core_rst_n", "scan_en", "scan_mode", "scan_in", "alarm", "scan_out"],
    },
    "rcu_gemv": {
        "core_clk": ["core_rst_n", "bcast_valid", "bcast_first", "bcast_last", "bcast_addr", "bcast_elem",
                     "load_valid", "load_select", "load_addr", "load_data", "drain_start", "scan_en",
                     "scan_mode", "scan_in", "drain_valid", "drain_value", "drain_sum", "scan_out"],
    },
}

# A mutant that no run can reach, because it changes no output of its module in any state, is
# proved so instead: its module against the original, register for register.
proofs = [mutant for mutant in mutants if "proof" in mutant]
mutants = [mutant for mutant in mutants if "proof" not in mutant]
with open(out / "proofs.list", "w") as listing:
    for mutant in proofs:
        name = mutant["name"]
        (path, _, _), = {edit[0]: edit for edit in mutant["edits"]}.values()
        text = pathlib.Path(path).read_text()
        for edit_path, old, new in mutant["edits"]:
            count = text.count(old)
            if count != 1:
                sys.exit(f"{name}: the text to replace occurs {count} times in {path}: {old!r}")
            text = text.replace(old, new)
        module = mutant["proof"]["module"]
        header = f"module {module}\n"
        if text.count(header) != 1:
            sys.exit(f"{name}: module {module} is not defined once in {path}")
        target = out / name / "src" / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text.replace(header, f"module {module}_mutant\n"))
        extra = " ".join(mutant["proof"]["files"])
        listing.write(f"{name}\t{module}\t{path}\t{target}\t{extra}\t{mutant['change']}\n")

levels = {}
for mutant in mutants:
    level = mutant["level"]
    if level not in DESIGNS:
        sys.exit(f"{mutant['name']}: unknown level {level}")
    levels.setdefault(level, []).append(mutant)

with open(out / "mutants.list", "w") as listing:
    for level, group in levels.items():
        with open(DESIGNS[level]) as handle:
            config = json.load(handle)
        files = config["files"] + config["bench"]["files"]
        bench = config["bench"]["top"]

        lines = ["module survivor_probe;", "  timeunit 1ns;", "  timeprecision 1ps;", "",
                 f"  {bench} tb ();", ""]
        for clock, names in PORTS[level].items():
            fields = " ".join(["%h"] * len(names))
            values = ", ".join(f"tb.{name}" for name in names)
            lines += [f"  longint {clock}_edges = 0;",
                      f"  string {clock}_ports = \"\";",
                      f"  always @(posedge tb.{clock})",
                      f"    {clock}_edges <= {clock}_edges + 1;",
                      f"  always @(posedge tb.{clock}) begin",
                      f"    string now;",
                      f"    now = $sformatf(\"{fields}\", {values});",
                      f"    if (now != {clock}_ports)",
                      f"      $display(\"PORT {clock} %0d %0.3f %s\", {clock}_edges, $realtime, now);",
                      f"    {clock}_ports = now;",
                      "  end", ""]
        probes = [(mutant["name"], label, expression) for mutant in group for label, expression in mutant["probes"]]
        core_edges = "core_clk_edges"
        for index, (name, label, expression) in enumerate(probes):
            lines += [f"  string probe_{index} = \"\";",
                      "  always @(posedge tb.core_clk) begin",
                      "    string now;",
                      f"    now = $sformatf(\"%h\", {expression});",
                      f"    if (now != probe_{index})",
                      f"      $display(\"PROBE {name} {label} %0d %0.3f %s\", {core_edges}, $realtime, now);",
                      f"    probe_{index} = now;",
                      "  end", ""]
        lines.append("endmodule")
        (out / f"{level}_probe.sv").write_text("\n".join(lines) + "\n")

        (out / f"{level}.runs").write_text("\n".join(config["bench"]["plusargs"]) + "\n")
        (out / f"{level}_original.sources").write_text(
            "\n".join(files + [str(out / f"{level}_probe.sv")]) + "\n")

        for mutant in group:
            name = mutant["name"]
            copy = out / name / "src"
            sources = []
            changed = {}
            for path, old, new in mutant["edits"]:
                text = changed.get(path)
                if text is None:
                    text = pathlib.Path(path).read_text()
                count = text.count(old)
                if count != 1:
                    sys.exit(f"{name}: the text to replace occurs {count} times in {path}: {old!r}")
                changed[path] = text.replace(old, new)
            for path in files:
                if path in changed:
                    target = copy / path
                    target.parent.mkdir(parents=True, exist_ok=True)
                    target.write_text(changed[path])
                    sources.append(str(target))
                else:
                    sources.append(path)
            missing = set(changed) - set(files)
            if missing:
                sys.exit(f"{name}: {', '.join(sorted(missing))} is not a source of {level}")
            sources.append(str(out / f"{level}_probe.sv"))
            (out / f"{name}.sources").write_text("\n".join(sources) + "\n")
            labels = ",".join(label for label, _ in mutant["probes"])
            listing.write(f"{name}\t{level}\t{labels}\t{mutant['change']}\n")
EOF
then
    verdict "SURVIVORS FAIL: cannot set up the mutants from $table"
    exit 1
fi

# BUILDS
models=(
    +define+FUNCTIONAL
    "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    "$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    -v "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
    -v "$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "${models[@]}"; do
    case "$file" in
        -v|+*) ;;
        *) [ -f "$file" ] || { verdict "SURVIVORS FAIL: $file is missing"; exit 1; } ;;
    esac
done

build() {
    local name=$1
    mkdir -p "$out/$name"
    { printf '%s\n' "${models[@]}"; cat "$out/$name.sources"; } > "$out/$name/files.f"
    rm -f "$out/$name/obj/Vsurvivor_probe"
    verilator --binary --timing --top-module survivor_probe --timescale 1ns/1ps -Wno-fatal -Wno-lint \
        -Wno-style --x-assign unique --x-initial unique --build-jobs "$jobs" -Mdir "$out/$name/obj" \
        -f "$out/$name/files.f" > "$out/$name/build.log" 2>&1 && [ -x "$out/$name/obj/Vsurvivor_probe" ]
}

mapfile -t levels < <(cut -f2 "$out/mutants.list" | sort -u)
for level in "${levels[@]}"; do
    if ! build "${level}_original"; then
        grep -m 10 '%Error' "$out/${level}_original/build.log"
        verdict "SURVIVORS FAIL: the original $level does not build ($out/${level}_original/build.log)"
        exit 1
    fi
done

# RUNS
# Every run starts from all-ones registers, as the sign-off mutant runs do, so that both builds
# start from the same state.
play() {
    local name=$1 plusargs=$2 file=$3 seed
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    timeout "$run_limit_s" "$out/$name/obj/Vsurvivor_probe" $plusargs +verilator+rand+reset+1 \
        +verilator+seed+"${seed:-1}" +period_ns=$period_ns > "$out/$name/$file.log" 2>&1
    local status=$?
    grep '^PORT ' "$out/$name/$file.log" > "$out/$name/$file.ports"
    grep '^PROBE ' "$out/$name/$file.log" > "$out/$name/$file.probes"
    local last
    last=$(grep -v -e '^- ' -e '^PORT ' -e '^PROBE ' "$out/$name/$file.log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo pass
    else
        echo "no pass (exit $status, last line: ${last:-none})"
    fi
}

compare() {
    python3 - "$@" <<'EOF'
import sys

name, labels, original, mutant, ports_original, ports_mutant = sys.argv[1:7]
labels = labels.split(",")
SHOWN = 3          # stretches shown per run
CONTEXT = 2        # edges shown before and after a stretch


def read(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def differences(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return None if len(left) == len(right) else min(len(left), len(right))


# PORTS
left, right = read(ports_original), read(ports_mutant)
first = differences(left, right)
port_time = None
if first is not None:
    port_time = min(float(lines[first][3]) for lines in (left, right) if first < len(lines))
    print(f"    ports differ at line {first + 1} of the change log:")
    for label, lines in (("original", left), ("mutant", right)):
        for fields in lines[max(0, first - 2):first + 3]:
            print(f"      {label:8s} {' '.join(fields[1:])}")
    print("PORTS DIFFER")
else:
    print(f"    ports identical at every edge ({len(left)} changes)")

# PROBES
# Each probe log holds a value at the edges where it changed, so both logs are walked together
# over the edges where either changed, holding every other value.
def history(lines):
    changes = {}
    for fields in lines:
        if fields[1] == name:
            changes.setdefault(int(fields[3]), {})[fields[2]] = (fields[4], fields[5])
    return changes


left, right = history(read(original)), history(read(mutant))

rows = []                 # (edge, time, original values, mutant values)
now_left, now_right = {}, {}
for edge in sorted(set(left) | set(right)):
    time = "-"
    for changes, now in ((left, now_left), (right, now_right)):
        for label, (when, value) in changes.get(edge, {}).items():
            now[label] = value
            time = when
    rows.append((edge, time, dict(now_left), dict(now_right)))

stretches = []            # [first row, last row, labels]
for index, (edge, _, values_left, values_right) in enumerate(rows):
    changed = {label for label in labels if values_left.get(label) != values_right.get(label)}
    if not changed:
        continue
    if stretches and stretches[-1][1] == index - 1:
        stretches[-1][1] = index
        stretches[-1][2] |= changed
    else:
        stretches.append([index, index, changed])

if not stretches:
    print("    internal signals identical")
else:
    print(f"    internal signals differ in {len(stretches)} stretches")
    shown_stretches = stretches[:SHOWN]
    if port_time is not None:
        before = [stretch for stretch in stretches if float(rows[stretch[0]][1]) <= port_time]
        shown_stretches = before[-SHOWN:] or shown_stretches
        print(f"    the last {len(shown_stretches)} before the ports differ at {port_time:.3f} ns:")
    for first_row, last_row, changed in shown_stretches:
        print(f"    core edges {rows[first_row][0]} to {rows[last_row][0]}: "
              f"{', '.join(label for label in labels if label in changed)} differ (original|mutant)")
        shown = list(range(max(0, first_row - CONTEXT), min(len(rows), last_row + CONTEXT + 1)))
        if len(shown) > 2 * CONTEXT + 8:
            shown = shown[:CONTEXT + 4] + [None] + shown[-(CONTEXT + 4):]
        for index in shown:
            if index is None:
                print("      ...")
                continue
            edge, time, values_left, values_right = rows[index]
            cells = []
            for label in labels:
                a, b = values_left.get(label, "-"), values_right.get(label, "-")
                cells.append(f"{label}={a}" if a == b else f"{label}={a}|{b}")
            print(f"      edge {edge} at {time} ns: {'  '.join(cells)}")
    print("INTERNAL DIFFER")
EOF
}

failed=0

# PROOFS
while IFS=$'\t' read -r name module original patched extra change; do
    echo "$name: $change"
    mkdir -p "$out/$name"
    # shellcheck disable=SC2086
    if yosys -q -p "read_slang $extra $original $patched --top $module --top ${module}_mutant; proc; opt_clean;
            async2sync; equiv_make $module ${module}_mutant equiv; hierarchy -top equiv; equiv_simple -seq 1;
            equiv_status -assert" > "$out/$name/proof.log" 2>&1; then
        verdict "PASS  $name: proved to change no output of $module in any state"
    else
        grep -m 3 -i 'error\|unproven' "$out/$name/proof.log"
        verdict "FAIL  $name: not proved equal to $module ($out/$name/proof.log)"
        failed=1
    fi
done < "$out/proofs.list"

while IFS=$'\t' read -r name level labels change; do
    echo "$name: $change"
    if ! build "$name"; then
        grep -m 10 '%Error' "$out/$name/build.log"
        verdict "FAIL  $name: the mutant does not build ($out/$name/build.log)"
        failed=1
        continue
    fi
    runs=0
    exercised=0
    reached=0
    while read -r plusargs; do
        [ -n "$plusargs" ] || continue
        file=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[=,]/_/g')
        runs=$((runs + 1))
        if [ ! -s "$out/${level}_original/$file.ports" ]; then
            original_verdict=$(play "${level}_original" "$plusargs" "$file")
            echo "$original_verdict" > "$out/${level}_original/$file.verdict"
        fi
        original_verdict=$(cat "$out/${level}_original/$file.verdict")
        mutant_verdict=$(play "$name" "$plusargs" "$file")
        echo "  $plusargs: original $original_verdict, mutant $mutant_verdict"
        result=$(compare "$name" "$labels" "$out/${level}_original/$file.probes" "$out/$name/$file.probes" \
            "$out/${level}_original/$file.ports" "$out/$name/$file.ports")
        if [ $? -ne 0 ]; then
            echo "$result"
            verdict "FAIL  $name $plusargs: the comparison did not run"
            failed=1
            continue
        fi
        echo "$result" | grep -v -e '^PORTS DIFFER$' -e '^INTERNAL DIFFER$'
        if [ "$original_verdict" != pass ] || [ "$mutant_verdict" != pass ]; then
            reached=$((reached + 1))
        elif echo "$result" | grep -q '^PORTS DIFFER$'; then
            reached=$((reached + 1))
        fi
        echo "$result" | grep -q '^INTERNAL DIFFER$' && exercised=$((exercised + 1))
    done < "$out/$level.runs"

    if [ "$runs" -eq 0 ]; then
        verdict "FAIL  $name: no bench run is listed for $level"
        failed=1
    elif [ "$reached" -gt 0 ]; then
        verdict "FAIL  $name: $reached of $runs runs failed or gave a different port trace"
        failed=1
    elif [ "$exercised" -eq 0 ]; then
        verdict "FAIL  $name: no run changed an internal signal, so the patch did not act"
        failed=1
    else
        verdict "PASS  $name: identical ports in all $runs runs; internal signals differ in $exercised"
    fi
done < "$out/mutants.list"

if [ "$failed" -eq 0 ]; then
    verdict "SURVIVORS PASS: no run brings a surviving mutant to a port"
    exit 0
fi
verdict "SURVIVORS FAIL"
exit 1
