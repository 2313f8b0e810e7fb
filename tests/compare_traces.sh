#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF_USAGE'
Usage: tests/compare_traces.sh [--match TEXT] [--jobs N] [--out DIR] [--builds DIR]
                               [--reference-trace RUN=FILE]

Builds the testbench twice in Verilator, with the IHP wrappers and memory models and with the
sky130 wrappers and memory models, plays every bench run in both with +show_beats and +show_ports,
and compares the traces: the data, order and time of every beat on both streams, and the values of
pkt_in_valid, pkt_in_ready, pkt_out_valid and pkt_out_ready at every fab_clk edge and of alarm at
every core_clk edge. The per-run comparison goes to DIR (default build/traces/). --builds takes both builds from an earlier run in that folder
instead of building again. --reference-trace replaces the IHP trace of RUN (its name as printed, such
as test=gru) by FILE, to show that a changed trace fails.
EOF_USAGE
}

match=""
jobs=4
out=build/traces
builds=""
declare -A replaced=()
while [ $# -gt 0 ]; do
    case "$1" in
        --match)
            match=$2
            shift
            ;;
        --jobs)
            jobs=$2
            shift
            ;;
        --out)
            out=$2
            shift
            ;;
        --builds)
            builds=$2
            shift
            ;;
        --reference-trace)
            replaced[${2%=*}]=${2##*=}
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
rm -f "$out"/*.diff "$out"/*.ihp.trace "$out"/*.sky130.trace "$out"/summary.txt
period_ns=8.333
pdk=${PDK_ROOT:-/opt/pdk}
ihp_sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sky_sram=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog
sky_cells=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog

verdict() {
    echo "$1" | tee -a "$out/summary.txt"
}

# SOURCES AND RUNS
if ! python3 - "$out" <<'EOF'
import json
import sys

out = sys.argv[1]
with open("design.json") as handle:
    config = json.load(handle)
files = config["files"] + config["bench"]["files"]
if not any(name.startswith("rtl/ihp/") for name in files):
    sys.exit("design.json lists no rtl/ihp/ wrapper")
with open(f"{out}/ihp.sources", "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(f"{out}/sky130.sources", "w") as handle:
    handle.write("\n".join(name.replace("rtl/ihp/", "rtl/sky130/") for name in files) + "\n")
with open(f"{out}/runs.list", "w") as handle:
    handle.write("\n".join(config["bench"]["plusargs"]) + "\n")
EOF
then
    verdict "TRACES FAIL: cannot read the source and run lists from design.json"
    exit 1
fi

{
    echo +define+FUNCTIONAL
    echo "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$ihp_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$ihp_sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    echo "$ihp_sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "-v $ihp_cells/sg13g2_udp.v"
    echo "-v $ihp_cells/sg13g2_stdcell.v"
    cat "$out/ihp.sources"
} > "$out/ihp.f"

# The sky130 models carry no time unit of their own, and their delays are in nanoseconds.
{
    echo +define+FUNCTIONAL
    echo +define+UNIT_DELAY=
    echo "$sky_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    echo "-v $sky_cells/primitives.v"
    echo "-v $sky_cells/sky130_fd_sc_hd.v"
    cat "$out/sky130.sources"
} > "$out/sky130.f"

for file in $(grep -v '^[-+]' "$out/ihp.f" "$out/sky130.f" | cut -d: -f2) \
        "$ihp_cells/sg13g2_stdcell.v" "$sky_cells/sky130_fd_sc_hd.v" "$sky_cells/primitives.v"; do
    if [ ! -f "$file" ]; then
        verdict "TRACES FAIL: $file is missing"
        exit 1
    fi
done

# BUILDS
# Both kits build side by side, each with half of the jobs.
if [ -z "$builds" ]; then
    builds=$out
    start=$(date +%s)
    half=$(( jobs > 1 ? jobs / 2 : 1 ))
    for kit in ihp sky130; do
        rm -f "$out/$kit.obj/Vrcu_tb"
        verilator --binary --timing --top-module rcu_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --x-assign unique --x-initial unique --build-jobs "$half" -Mdir "$out/$kit.obj" \
            -f "$out/$kit.f" > "$out/$kit.build.log" 2>&1 &
        eval "build_$kit=$!"
    done
    failed_build=0
    for kit in ihp sky130; do
        eval "pid=\$build_$kit"
        if ! wait "$pid" || [ ! -x "$out/$kit.obj/Vrcu_tb" ]; then
            grep -m 10 '%Error' "$out/$kit.build.log"
            verdict "TRACES FAIL: the $kit build failed ($out/$kit.build.log)"
            failed_build=1
        fi
    done
    [ "$failed_build" -eq 0 ] || exit 1
    echo "built both kits in $(( $(date +%s) - start )) s"
fi
for kit in ihp sky130; do
    if [ ! -x "$builds/$kit.obj/Vrcu_tb" ]; then
        verdict "TRACES FAIL: no $kit build in $builds"
        exit 1
    fi
done

# TRACE EXTRACTION
# A beat line is "fabric-cycle time direction index data". A port line is "edge time fab" with the
# four handshake bits, or "edge time core" with alarm, one for every rising edge of that clock. The
# sky130 memory model prints every access, which is dropped from the log but for its warning of a
# read and write of one word in one cycle.
extract() {
    awk '
        /^[0-9]+\.[0-9]+ ns: (in|out) +[0-9]+ [0-9a-fA-FxXzZ]+$/ {
            time = $1
            cycle = int((time + 0.0005) / 10.0)
            printf "%d %s %s %s %s\n", cycle, time, $3, $4, $5
        }
        /^[0-9]+\.[0-9]+ ns: fab [0-9]+ [01xXzZ] [01xXzZ] [01xXzZ] [01xXzZ]$/ {
            printf "%s %s fab %s %s %s %s\n", $4, $1, $5, $6, $7, $8
        }
        /^[0-9]+\.[0-9]+ ns: core [0-9]+ [01xXzZ]$/ {
            printf "%s %s core %s\n", $4, $1, $5
        }' "$1"
}

play() {
    local kit=$1 name=$2 seed=$3 log=$4
    shift 4
    # shellcheck disable=SC2086
    "$builds/$kit.obj/Vrcu_tb" "$@" +show_beats +show_ports +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +period_ns=$period_ns 2>&1 \
        | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > "$log"
    return "${PIPESTATUS[0]}"
}

bench_verdict() {
    local log=$1 status=$2 last
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo pass
    elif [ -n "$last" ] && echo "$last" | grep -q 'BENCH FAIL'; then
        echo fail
    else
        echo "no verdict (exit $status)"
    fi
}

# RUNS
passed=0
failed=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    case "$plusargs" in
        *"$match"*) ;;
        *) continue ;;
    esac
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    file=$(echo "$name" | tr '=,' '__')
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    seed=${seed:-1}

    start=$(date +%s%N)
    # shellcheck disable=SC2086
    play ihp "$name" "$seed" "$out/$file.ihp.log" $plusargs &
    ihp_pid=$!
    # shellcheck disable=SC2086
    play sky130 "$name" "$seed" "$out/$file.sky130.log" $plusargs
    sky_status=$?
    wait "$ihp_pid"
    ihp_status=$?
    seconds=$(( ($(date +%s%N) - start) / 1000000000 ))

    extract "$out/$file.ihp.log" > "$out/$file.ihp.trace"
    extract "$out/$file.sky130.log" > "$out/$file.sky130.trace"
    reference=$out/$file.ihp.trace
    if [ -n "${replaced[$name]:-}" ]; then
        reference=${replaced[$name]}
    fi
    ihp_bench=$(bench_verdict "$out/$file.ihp.log" "$ihp_status")
    sky_bench=$(bench_verdict "$out/$file.sky130.log" "$sky_status")
    collisions=$(grep -c 'Writing and reading' "$out/$file.sky130.log")

    # COMPARISON
    report=$out/$file.diff
    python3 - "$reference" "$out/$file.sky130.trace" "$report" <<'EOF'
import sys

reference, other, report = sys.argv[1:4]

def read(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]

SIGNALS = {"fab": ("pkt_in_valid", "pkt_in_ready", "pkt_out_valid", "pkt_out_ready"), "core": ("alarm",)}

left, right = read(reference), read(other)
counts = {}
for side, entries in (("reference", left), ("sky130", right)):
    counts[side] = {kind: sum(entry[2] == kind for entry in entries) for kind in ("in", "out", "fab", "core")}
lines = [f"{side} {path}: {counts[side]['in'] + counts[side]['out']} beats, {counts[side]['fab']} fab_clk "
         f"and {counts[side]['core']} core_clk edges" for side, path in (("reference", reference), ("sky130", other))]
status = "identical"
if not left:
    status = "empty"
    lines.append("the reference trace has no beats")

# PORT VALUES AT EVERY EDGE
for clock, names in SIGNALS.items():
    first = [entry for entry in left if entry[2] == clock]
    second = [entry for entry in right if entry[2] == clock]
    if not first:
        status = "empty"
        lines.append(f"the reference trace has no {clock} edges")
        continue
    for a, b in zip(first, second):
        if a[0] != b[0] or a[1] != b[1]:
            status = "port values differ"
            lines.append(f"{clock} edges out of step: reference edge {a[0]} at {a[1]} ns, sky130 edge {b[0]} "
                         f"at {b[1]} ns")
            break
        if a[3:] != b[3:]:
            status = "port values differ"
            changed = ", ".join(f"{name} {x} against {y}" for name, x, y in zip(names, a[3:], b[3:]) if x != y)
            lines.append(f"{clock} edge {a[0]} at {a[1]} ns: {changed} (reference against sky130)")
            break
    else:
        if len(first) != len(second):
            status = "port values differ"
            lines.append(f"{clock}: reference has {len(first)} edges, sky130 {len(second)}")

# BEATS
for stream in ("in", "out"):
    first = [entry for entry in left if entry[2] == stream]
    second = [entry for entry in right if entry[2] == stream]
    data_first = [entry[3:] for entry in first]
    data_second = [entry[3:] for entry in second]
    if data_first != data_second:
        status = "beats differ" if status in ("identical", "timing differs") else status + ", beats differ"
        for index in range(max(len(data_first), len(data_second))):
            a = " ".join(data_first[index]) if index < len(data_first) else "(none)"
            b = " ".join(data_second[index]) if index < len(data_second) else "(none)"
            if a != b:
                lines.append(f"{stream} beat {index}: reference {a}, sky130 {b}")
                break
        continue
    for a, b in zip(first, second):
        if a[:2] != b[:2]:
            if status == "identical":
                status = "timing differs"
            lines.append(f"{stream} beat {a[3]} {a[4]}: reference at {a[1]} ns (fabric cycle {a[0]}), "
                         f"sky130 at {b[1]} ns (fabric cycle {b[0]})")
            break
lines.append(f"result: {status}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(0 if status == "identical" else 1)
EOF
    compare_status=$?
    beats=$(grep -c -E ' (in|out) ' "$out/$file.sky130.trace")
    fab_edges=$(grep -c ' fab ' "$out/$file.sky130.trace")
    core_edges=$(grep -c ' core ' "$out/$file.sky130.trace")
    note="bench ihp $ihp_bench, sky130 $sky_bench"
    if [ "$collisions" -ne 0 ]; then
        note="$note, $collisions same-word read and write warnings from the sky130 memory model"
    fi
    # A run that ends without the bench's verdict was cut short, so its trace proves nothing.
    complete=1
    case "$ihp_bench $sky_bench" in
        *"no verdict"*) complete=0 ;;
    esac
    if [ "$compare_status" -eq 0 ] && [ "$beats" -gt 0 ] && [ "$complete" -eq 1 ]; then
        passed=$((passed + 1))
        verdict "PASS  $name: $beats beats identical in data, order and time, ports identical at $fab_edges fab_clk and $core_edges core_clk edges ($note, ${seconds} s)"
    else
        failed=$((failed + 1))
        verdict "FAIL  $name: see $report ($note, ${seconds} s)"
        sed -n '3,$p' "$report" | sed 's/^/      /'
    fi
done < "$out/runs.list"

if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    verdict "TRACES PASS: all $passed runs identical in both kits"
    exit 0
fi
verdict "TRACES FAIL: $failed of $((passed + failed)) runs differ or did not run"
exit 1
