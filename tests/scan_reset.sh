#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF_USAGE'
Usage: tests/scan_reset.sh [--gemv NETLIST] [--top NETLIST] [--order DIR]
                           [--procedure scan|scan_stopped] [--out DIR] [--simulator HOOK]

Checks the scan-mode reset procedure on the final netlists in the four-state simulator (HOOK,
default tools/four_state_sim.sh). The registers that the RTL resets, asynchronously or on a clock
edge, are listed from the RTL and found in the chain order that tests/scan_shift.sh wrote (ORDER,
default build/scan). A reference run applies a functional reset from unknown registers and unloads
all eleven chains, which gives each such register its reset value. The procedure (default scan:
both resets asserted with the clocks stopped, eight cycles of both clocks, both resets released
with the clocks stopped) then runs from unknown, random and all-ones registers. Each run must unload
every reset value, and pkt_in_ready, pkt_out_valid and alarm must be low once the resets are
released. Registers without a reset are not judged.
EOF_USAGE
}

gemv=build/rcu_gemv/8_eco.v
top=build/rcu_top/8_eco.v
order=build/scan
procedure=scan
out=build/scan_reset
hook=tools/four_state_sim.sh
while [ $# -gt 0 ]; do
    case "$1" in
        --gemv) gemv=$2; shift ;;
        --top) top=$2; shift ;;
        --order) order=$2; shift ;;
        --procedure) procedure=$2; shift ;;
        --out) out=$2; shift ;;
        --simulator) hook=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
    shift
done

pdk=${PDK_ROOT:-/opt/pdk}
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$gemv" "$top" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$hook" build/kit/kit.mk \
        "$order/rcu_gemv.order" "$order/rcu_top.order" "$order/rcu_top.chains"; do
    if [ ! -e "$file" ]; then
        echo "RESET FAIL: $file is missing"
        exit 1
    fi
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/rtl.json

# REGISTERS WITH A RESET
# The RTL is read as written, so that a register cleared on a clock edge shows as a synchronous
# reset. The memories and cells come from their Liberty views as black boxes.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
libraries=""
for library in $(sed -n 's/^KIT_SLOW_LIBS := //p' build/kit/kit.mk); do
    libraries="$libraries read_liberty -lib $library;"
done
if ! yosys -q -l "$out/rtl.log" -p "$libraries read_slang $files --top rcu_top; hierarchy -top rcu_top; \
        proc; flatten; opt_expr; opt_clean; opt_dff; write_json $out/rtl.json" > /dev/null 2>&1; then
    echo "RESET FAIL: the RTL could not be read ($out/rtl.log)"
    exit 1
fi

list=$out/files.f
{
    echo +define+FUNCTIONAL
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
    echo "$top"
    echo tests/scan_reset_tb.sv
} > "$list"

# RUNS
# name, procedure, start of the registers
runs=(
    "reference functional x"
    "unknown $procedure x"
    "random $procedure random:1"
    "ones $procedure 1"
)
for run in "${runs[@]}"; do
    read -r name run_procedure start <<< "$run"
    options=()
    [ "$start" != x ] && options+=(-initreg "$start")
    begin=$(date +%s)
    "$hook" "$list" scan_reset_tb 1 0 "${options[@]}" +procedure="$run_procedure" > "$out/$name.log" 2>&1
    echo "$? $(( $(date +%s) - begin ))" > "$out/$name.status"
done

# COMPARISON
python3 - "$out" "$procedure" "$order" <<'EOF'
import json
import re
import sys

out, procedure, order = sys.argv[1], sys.argv[2], sys.argv[3]
CHAINS = 11

# A register has a reset when an asynchronous clear or set, or a synchronous one driven by a reset
# net, sets its value. Synthesis folds other constant loads into the same cell type.
design = json.load(open(f"{out}/rtl.json"))["modules"]["rcu_top"]
aliases = {}
for name, net in design["netnames"].items():
    width = len(net["bits"])
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            aliases.setdefault(bit, []).append(f"{name}[{index}]" if width > 1 else name)
reset_bits = {}
for cell in design["cells"].values():
    kind = cell["type"]
    if kind in ("$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"):
        pass
    elif kind in ("$sdff", "$sdffe", "$sdffce"):
        source = cell["connections"]["SRST"][0]
        if not any("rst" in alias for alias in aliases.get(source, [])):
            continue
    else:
        continue
    for bit in cell["connections"]["Q"]:
        for alias in aliases.get(bit, []):
            reset_bits[alias] = bit

# Chain positions: a partition chain's flip-flops take their places from where the top chain
# enters that partition, and the top's own flip-flops theirs from scan_in.
def register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\"))


lengths = {}
entries = []                # (top chain, position, partition instance, partition chain)
for line in open(f"{order}/rcu_top.chains"):
    words = line.split()
    if words[0] == "chain":
        lengths[int(words[1])] = int(words[2])
    elif words[0] == "block":
        entries.append((int(words[1]), int(words[2]), words[3].lstrip("\\"), int(words[4])))
partition_chains = {}
for line in open(f"{order}/rcu_gemv.order"):
    chain, position, name = line.split()
    partition_chains.setdefault(int(chain), []).append((int(position), register(name)))
members = {}
for chain, start, instance, index in entries:
    for position, name in partition_chains.get(index, []):
        members[(chain, start + position)] = f"{instance}.{name}"
for line in open(f"{order}/rcu_top.order"):
    chain, position, name = line.split()
    members[(int(chain), int(position))] = register(name)
judged = {}
for (chain, position), name in members.items():
    if name in reset_bits:
        judged[(chain, lengths[chain] - 1 - position)] = name
# The layout's spare flip-flops are not in the RTL. Each takes its domain's reset, so it must
# unload 0 after the functional reset and after the procedure.
spares = {}
for (chain, position), name in members.items():
    if re.fullmatch(r"spare_\d+_flop_\d+", name):
        spares[(chain, lengths[chain] - 1 - position)] = name
found = {reset_bits[name] for name in judged.values()}
missing = sorted({bit: name for name, bit in reset_bits.items() if bit not in found}.values())
with open(f"{out}/not_in_chains.txt", "w") as handle:
    handle.write("\n".join(missing) + "\n")
print(f"registers with a reset: {len(set(reset_bits.values()))} bits in the RTL, {len(found)} of them in the chains")
if found == 0:
    print("RESET FAIL: no register with a reset was found in the chains")
    sys.exit(1)


def read(name):
    status, seconds = open(f"{out}/{name}.status").read().split()
    text = open(f"{out}/{name}.log").read()
    unloads = {}
    for chain, bits in re.findall(r"^unload (\d+) ([01xzXZ]+)$", text, re.M):
        unloads[int(chain)] = bits.lower()[::-1]
    outputs = re.search(r"^outputs pkt_in_ready=(\S+) pkt_out_valid=(\S+) alarm=(\S+) pkt_out_data=(\S+)$",
                        text, re.M)
    problems = []
    if status != "0":
        problems.append(f"the simulator exited with {status}")
    if not re.search(r"^RESET DONE", text, re.M):
        problems.append("the run did not finish")
    if sorted(unloads) != list(range(CHAINS)):
        problems.append(f"{len(unloads)} of {CHAINS} chains unloaded")
    if outputs is None:
        problems.append("no output line")
    return unloads, outputs, problems, seconds


reference, _, problems, seconds = read("reference")
if problems:
    print(f"RESET FAIL: the reference run failed: {', '.join(problems)}")
    sys.exit(1)
unknown = [name for (chain, cycle), name in judged.items() if reference[chain][cycle] not in "01"]
if unknown:
    print(f"RESET FAIL: the functional reset leaves {len(unknown)} registers unknown, such as {unknown[0]}")
    sys.exit(1)
print(f"reference: functional reset, {len(judged)} register bits at known values ({seconds} s)")
held = [name for (chain, cycle), name in spares.items() if reference[chain][cycle] != "0"]
if held:
    print(f"RESET FAIL: the functional reset leaves {len(held)} spare flip-flops other than 0, such as {held[0]}")
    sys.exit(1)
print(f"spare flip-flops: {len(spares)} in the chains, all 0 after the functional reset")
judged.update(spares)

failed = 0
for start in ("unknown", "random", "ones"):
    unloads, outputs, problems, seconds = read(start)
    wrong = []
    if not problems:
        for (chain, cycle), name in sorted(judged.items()):
            want, got = reference[chain][cycle], unloads[chain][cycle]
            if got != want:
                wrong.append((name, want, got))
        controls = outputs.groups()[:3]
        if any(value != "0" for value in controls):
            problems.append(f"pkt_in_ready, pkt_out_valid, alarm are {', '.join(controls)}")
    with open(f"{out}/{start}.wrong", "w") as handle:
        handle.writelines(f"{name} {got} {want}\n" for name, want, got in wrong)
    if wrong:
        problems.append(f"{len(wrong)} registers differ from their reset value")
    if problems:
        failed += 1
        print(f"FAIL  {procedure} from {start} registers: {'; '.join(problems)} ({seconds} s)")
        for name, want, got in wrong[:8]:
            print(f"      {name}: {got}, reset value {want}")
    else:
        print(f"PASS  {procedure} from {start} registers: every reset value unloaded, control outputs low ({seconds} s)")

if failed:
    print(f"RESET FAIL: {failed} of 3 runs")
    sys.exit(1)
print(f"RESET PASS: the {procedure} procedure leaves every register at its reset value")
EOF
