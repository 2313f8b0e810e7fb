#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF_USAGE'
Usage: tests/scan_shift.sh [--gemv NETLIST] [--top NETLIST] [--levels "rcu_gemv rcu_top"] [--out DIR]
                           [--simulator HOOK]

Traces every scan chain of the placed netlists, checks each length against the placement log's
chain report, and shifts a pattern of its own through every chain in the four-state simulator
(HOOK, default tools/four_state_sim.sh) with scan_en and scan_mode at 1. The top is simulated
with the partition netlist linked in, so that its eleven chains run from port to port.
EOF_USAGE
}

gemv=build/rcu_gemv/5_place.v
top=build/rcu_top/5_place.v
levels="rcu_gemv rcu_top"
out=build/scan
hook=tools/four_state_sim.sh
while [ $# -gt 0 ]; do
    case "$1" in
        --gemv) gemv=$2; shift ;;
        --top) top=$2; shift ;;
        --levels) levels=$2; shift ;;
        --out) out=$2; shift ;;
        --simulator) hook=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
    shift
done

mkdir -p "$out"
pdk=${PDK_ROOT:-/opt/pdk}
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
failed=0
passed=0

for file in "$gemv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$hook" \
        build/rcu_gemv/logs/place.log flow/rcu_gemv/setup.tcl; do
    if [ ! -e "$file" ]; then
        echo "SCAN FAIL: $file is missing"
        exit 1
    fi
done
case " $levels " in
    *" rcu_top "*)
        for file in "$top" build/rcu_top/logs/place.log flow/rcu_top/setup.tcl; do
            if [ ! -e "$file" ]; then
                echo "SCAN FAIL: $file is missing"
                exit 1
            fi
        done
        ;;
esac

# CHAIN TRACE
# Each chain is followed from its scan_in port through buffers, inverters and the SCD pins of
# scan flip-flops to a scan_out port. At the top, a partition's scan pins stand for that
# partition's own chain.
python3 - "$gemv" "$top" "$out" "$levels" <<'EOF'
import re
import sys

gemv_path, top_path, out, levels = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split()
FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def parse(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+(\w+)", text, re.M)
    body = text[match.end():]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    for found in pattern.finditer(body):
        master, name, pins = found.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        instances.append((master, name.strip(), connections))
    # The netlist writer can join a port to its driving net by an assignment, which is traced as
    # a buffer.
    for found in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", body, re.M):
        target, source = found.groups()
        instances.append(("assign", f"assign {target}", {"A": source, "X": target}))
    return instances


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def trace(instances, chains, sub_lengths):
    sinks = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                sinks.setdefault(normal(net), []).append((master, name, pin, connections))
    results = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        flops = []              # (position, instance), the position counted from scan_in
        blocks = []             # (position, instance, chain of the partition)
        problem = ""
        visited = set()
        while True:
            if net == f"scan_out[{chain}]":
                break
            if re.fullmatch(r"scan_out\[\d+\]", net):
                problem = f"it reaches {net}"
                break
            if net in visited:
                problem = f"a loop at net {net}"
                break
            visited.add(net)
            steps = []
            for master, name, pin, connections in sinks.get(net, []):
                if FLOP.match(master) and pin == "SCD":
                    steps.append(("flop", name, normal(connections["Q"]), 1, 0, None))
                elif master == "rcu_gemv" and pin.startswith("scan_in["):
                    index = int(pin[len("scan_in["):-1])
                    steps.append(("partition", name, normal(connections[f"scan_out[{index}]"]),
                                  sub_lengths[index], 0, index))
                elif re.match(r"sg13g2_(buf|dlygate)|assign$", master) and pin == "A":
                    steps.append(("buffer", name, normal(connections["X"]), 0, 0, None))
                elif re.match(r"sg13g2_inv", master) and pin == "A":
                    steps.append(("inverter", name, normal(connections["Y"]), 0, 1, None))
            # A buffer also serves logic, so only the branches that go on to the scan path count.
            # Timing repair can put a dozen buffers and inverters between a flip-flop that also
            # feeds logic and the next one's scan input, so the search goes 32 cells deep.
            useful = [step for step in steps if step[0] in ("flop", "partition")]
            if not useful:
                useful = [step for step in steps if reaches(sinks, step[2], chain, 32)]
            if len(useful) != 1:
                problem = f"net {net} continues {len(useful)} ways"
                break
            kind, name, net, cycles, inverted, index = useful[0]
            if kind == "flop":
                flops.append((length, name))
            elif kind == "partition":
                blocks.append((length, name, index))
            length += cycles
            inversions += inverted
        results.append((chain, length, inversions, problem, flops, blocks))
    return results


def reaches(sinks, net, chain, depth):
    if net == f"scan_out[{chain}]" or re.fullmatch(r"scan_out\[\d+\]", net):
        return True
    if depth == 0:
        return False
    for master, name, pin, connections in sinks.get(net, []):
        if FLOP.match(master) and pin == "SCD":
            return True
        if master == "rcu_gemv" and pin.startswith("scan_in["):
            return True
        if re.match(r"sg13g2_(buf|dlygate)|assign$", master) and pin == "A":
            if reaches(sinks, normal(connections["X"]), chain, depth - 1):
                return True
        if re.match(r"sg13g2_inv", master) and pin == "A":
            if reaches(sinks, normal(connections["Y"]), chain, depth - 1):
                return True
    return False


# .chains: the level's flip-flop count, then per chain its length, own flip-flops, inverters and
# trace result, and where it enters a partition. .order: each own flip-flop by chain and position.
def write(level, instances, results):
    flops = sum(1 for master, _, _ in instances if FLOP.match(master))
    with open(f"{out}/{level}.chains", "w") as handle:
        handle.write(f"flops {flops}\n")
        for chain, length, inversions, problem, members, blocks in results:
            handle.write(f"chain {chain} {length} {len(members)} {inversions} {problem or 'ok'}\n")
        for chain, _, _, _, _, blocks in results:
            for position, name, index in blocks:
                handle.write(f"block {chain} {position} {name} {index}\n")
    with open(f"{out}/{level}.order", "w") as handle:
        for chain, _, _, _, members, _ in results:
            for position, name in members:
                handle.write(f"{chain} {position} {name}\n")


gemv = parse(gemv_path)
gemv_results = trace(gemv, 2, [])
write("rcu_gemv", gemv, gemv_results)
if "rcu_top" in levels:
    top = parse(top_path)
    top_results = trace(top, 11, [length for _, length, _, _, _, _ in gemv_results])
    write("rcu_top", top, top_results)
EOF
[ $? -eq 0 ] || { echo "SCAN FAIL: the netlist trace did not run"; exit 1; }

# EXPECTED LENGTHS
# The placement log reports each chain's own flip-flops by its place in flow(scan_in). A top chain
# through a partition holds that partition chain and the top's segment after it, none where the
# top does not stitch the chain.
reported() {
    local level=$1 chain=$2 list index=0 port
    list=$(sed -n 's/^set flow(scan_in) {\(.*\)}/\1/p' "flow/$level/setup.tcl")
    for port in $list; do
        if [ "$port" = "scan_in[$chain]" ]; then
            sed -n "s/^scan: chain $index .*has \([0-9]*\) flip-flops/\1/p" "build/$level/logs/place.log" | tail -n 1
            return
        fi
        index=$((index + 1))
    done
    [ "$level" = rcu_top ] && [ "$chain" -lt 8 ] && echo 0
}

for level in $levels; do
    chains=2
    netlist=$gemv
    defines=""
    [ "$level" = rcu_top ] && { chains=11; netlist=$top; defines=+define+SCAN_TOP; }
    flops=$(sed -n 's/^flops //p' "$out/$level.chains")
    lengths=()
    level_failed=0

    for chain in $(seq 0 $((chains - 1))); do
        read -r _ _ traced _ inversions problem < <(grep "^chain $chain " "$out/$level.chains")
        expected=$(reported "$level" "$chain")
        if [ "$level" = rcu_top ] && [ "$chain" -lt 8 ] && [ -n "$expected" ]; then
            partition=$(reported rcu_gemv $((chain % 2)))
            expected=${partition:+$((partition + expected))}
        fi
        if [ -z "$expected" ]; then
            echo "FAIL  $level chain $chain: no length in the placement log"
            level_failed=1
            expected=$traced
        elif [ "$problem" != ok ]; then
            echo "FAIL  $level chain $chain: the netlist trace stops after $traced flip-flops, $problem"
            level_failed=1
        elif [ "$traced" -ne "$expected" ] || [ $((inversions % 2)) -ne 0 ]; then
            echo "FAIL  $level chain $chain: $traced flip-flops and $inversions inverters in the netlist," \
                "$expected flip-flops in the placement log"
            level_failed=1
        fi
        lengths+=("+length$chain=$expected")
    done
    own=$(awk '/^chain /{sum += $4} END {print sum}' "$out/$level.chains")
    if [ "$own" -ne "$flops" ]; then
        echo "FAIL  $level: the chains hold $own of the level's $flops scan flip-flops"
        level_failed=1
    fi

    # SHIFT SIMULATION
    list=$out/$level.f
    {
        echo +define+FUNCTIONAL
        [ -n "$defines" ] && echo "$defines"
        echo --threads
        echo 2
        echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        echo "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
        echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
        echo "-v $cells/sg13g2_udp.v"
        echo "-v $cells/sg13g2_stdcell.v"
        echo "$gemv"
        [ "$level" = rcu_top ] && echo "$top"
        echo tests/scan_shift_tb.sv
    } > "$list"
    log=$out/$level.log
    start=$(date +%s%N)
    "$hook" "$list" scan_shift_tb 1 0 "${lengths[@]}" > "$log" 2>&1
    status=$?
    tenths=$((($(date +%s%N) - start) / 100000000))
    grep '^chain ' "$log" | grep -v 'as expected' | sed "s/^/      $level /"
    last=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "${last#SCAN PASS}" = "$last" ] || [ -z "$last" ]; then
        echo "FAIL  $level shift simulation: ${last:-no verdict} (exit $status, $log)"
        level_failed=1
    fi
    if [ "$level_failed" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $level: $chains chains of ${lengths[*]//+length/}, $flops own flip-flops, shifted in $((tenths / 10)).$((tenths % 10)) s"
    else
        failed=$((failed + 1))
    fi
done

if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    echo "SCAN PASS: every chain of $levels shifts its pattern through after its own length"
    exit 0
fi
echo "SCAN FAIL: $failed of $((passed + failed)) levels"
exit 1
