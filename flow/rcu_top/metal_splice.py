import re
import sys


def net_entries(text):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise SystemExit("metal_splice: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^ *- (\S+) .*?;$", body, re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end(), match.group(0))
    return entries


def routing(entry):
    at = entry.find("+ ROUTED")
    return "" if at < 0 else entry[at:-1].rstrip()


def via_names(text):
    start = re.search(r"^VIAS \d+ ;$", text, re.M)
    if not start:
        return set()
    end = text.index("END VIAS", start.end())
    return set(re.findall(r"^ *- (\S+)", text[start.end():end], re.M))


# Nets marked new or rerouted take the scratch layout's wiring; a branch net keeps its own and gains
# the scratch wires as further paths. Every other line of the edited layout is copied unchanged.
def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: metal_splice.py START.def EDITED.def ROUTED.def FIX_LIST OUT.def")
    start_path, edited_path, routed_path, list_path, out_path = sys.argv[1:6]
    edited = open(edited_path).read()
    routed = open(routed_path).read()
    kinds = {}
    for line in open(list_path):
        words = line.split()
        if words and words[0] == "net":
            kinds[words[1]] = words[2]
    if not kinds:
        raise SystemExit(f"metal_splice: no nets in {list_path}")

    new_vias = via_names(routed) - via_names(edited)
    if new_vias:
        raise SystemExit(f"metal_splice: the router made vias that the layout lacks: {sorted(new_vias)}")

    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)
    replacements = []
    for name, kind in sorted(kinds.items()):
        if name not in edited_nets or name not in routed_nets:
            raise SystemExit(f"metal_splice: net {name} is missing from a layout")
        start, end, entry = edited_nets[name]
        wires = routing(routed_nets[name][2])
        if not wires:
            raise SystemExit(f"metal_splice: the router left net {name} without wires")
        old = routing(entry)
        if kind == "branch":
            if not old:
                raise SystemExit(f"metal_splice: branch net {name} has no wires to keep")
            spliced = entry[:-1].rstrip() + "\n      " + wires.replace("+ ROUTED", "NEW", 1) + " ;"
        elif kind in ("new", "rerouted"):
            if old:
                raise SystemExit(f"metal_splice: net {name} still has its old wires")
            spliced = entry[:-1].rstrip() + "\n      " + wires + " ;"
        else:
            raise SystemExit(f"metal_splice: net {name} has the unknown kind {kind}")
        replacements.append((start, end, spliced))
        paths = wires.count("NEW") + 1
        print(f"metal_splice: {name} {kind}, {paths} paths")

    out = []
    position = 0
    for start, end, spliced in sorted(replacements):
        out.append(edited[position:start])
        out.append(spliced)
        position = end
    out.append(edited[position:])
    spliced = "".join(out)
    compare(open(start_path).read(), spliced, kinds)
    open(out_path, "w").write(spliced)
    print(f"metal_splice: {len(replacements)} nets spliced into {out_path}")


# START AGAINST RESULT
# Outside the nets the layout must equal the start line for line, but for Metal2 blockages that
# the fix took off the spare outputs that it uses. An unlisted net must keep its entry, a branch net
# its old wires, and every new wire must lie on Metal1 to Metal3.
NEW_LAYERS = {"Metal1", "Metal2", "Metal3"}
NEW_VIAS = re.compile(r"Via[12]_")
TAKEN_OFF = re.compile(r"^ *- LAYER Metal2 RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;$")


def compare(start, result, kinds):
    def outside(text):
        lines = text.split("\n")
        first = lines.index(next(line for line in lines if re.match(r"^NETS \d+ ;$", line)))
        last = lines.index("END NETS")
        return [line for line in lines[:first] + lines[last:] if not line.startswith("#")]

    def blockages(lines):
        head = next((number for number, line in enumerate(lines) if re.match(r"^BLOCKAGES \d+ ;$", line)), None)
        if head is None:
            return lines, []
        end = lines.index("END BLOCKAGES", head)
        return lines[:head] + lines[end:], lines[head + 1:end]

    start_rest, start_blockages = blockages(outside(start))
    result_rest, result_blockages = blockages(outside(result))
    if start_rest != result_rest:
        raise SystemExit("metal_splice: the layout outside the nets differs from the start")
    kept = iter(start_blockages)
    taken_off = 0
    for line in result_blockages:
        for old in kept:
            if old == line:
                break
            if not TAKEN_OFF.match(old):
                raise SystemExit(f"metal_splice: a blockage other than on Metal2 was taken off: {old.strip()}")
            taken_off += 1
        else:
            raise SystemExit(f"metal_splice: a blockage was added or changed: {line.strip()}")
    for old in kept:
        if not TAKEN_OFF.match(old):
            raise SystemExit(f"metal_splice: a blockage other than on Metal2 was taken off: {old.strip()}")
        taken_off += 1
    if taken_off:
        print(f"metal_splice: {taken_off} Metal2 blockages taken off")
    start_nets = net_entries(start)
    result_nets = net_entries(result)
    if set(start_nets) - set(result_nets):
        raise SystemExit(f"metal_splice: nets lost: {sorted(set(start_nets) - set(result_nets))[:5]}")
    for name, (_, _, entry) in result_nets.items():
        kind = kinds.get(name)
        old = routing(start_nets[name][2]) if name in start_nets else ""
        if kind is None:
            if name not in start_nets or start_nets[name][2] != entry:
                raise SystemExit(f"metal_splice: net {name} changed but is not in the fix list")
            continue
        wires = routing(entry)
        if kind == "branch":
            if not wires.startswith(old):
                raise SystemExit(f"metal_splice: branch net {name} lost old wires")
            wires = wires[len(old):]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", wires):
            if layer not in NEW_LAYERS:
                raise SystemExit(f"metal_splice: net {name} has a new wire on {layer}")
        for via in re.findall(r"\) (\S*Via\S*)", wires):
            if not NEW_VIAS.match(via):
                raise SystemExit(f"metal_splice: net {name} has a new via {via}")
    print(f"metal_splice: {len(kinds)} nets changed, every other line as in the start")


if __name__ == "__main__":
    main()
