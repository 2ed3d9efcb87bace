#!/usr/bin/env python3
import re
import sys
from collections import Counter, deque

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
ANONYMOUS = re.compile(r"^_\d+_$")
HEADER = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\((.*)\)\s*,?\s*$")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?")
PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    outputs = set()
    for high, low, name in PORT.findall(text):
        if high:
            outputs.update(f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            outputs.add(name)

    instances = []
    current = None
    for line in text.splitlines():
        if current is None:
            match = HEADER.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        if line.strip() == ");":
            instances.append(current)
            current = None
            continue
        match = PIN.search(line)
        if not match:
            raise RuntimeError(f"cannot parse pin line of {current[1]}: {line.strip()[:80]}")
        nets = []
        for name, index in NET.findall(re.sub(r"\d+'[bh][0-9a-fA-F]+", "", match.group(2))):
            nets.append(name.lstrip("\\") + index.replace(" ", ""))
        current[2][match.group(1)] = nets
    if current is not None or not instances:
        raise RuntimeError("no complete instance list, not a mapped netlist")
    return instances, outputs


def unit_of(name):
    unit = name.split(".")[0]
    if unit.startswith("g_desc["):
        return "descriptor FIFO " + unit[7:-1]
    return unit if unit.startswith("u_") else "top"


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def main(path):
    try:
        instances, outputs = read_netlist(path)
    except (OSError, RuntimeError) as error:
        print(f"FAIL {path}: {error}")
        return 1

    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = index

    # logic belongs to the unit of the nearest register, memory or output port that it feeds
    label = {}
    frontier = deque()
    for index, (cell, name, pins) in enumerate(instances):
        if not ANONYMOUS.match(name):
            label[index] = unit_of(name)
            frontier.append(index)
    for net in sorted(outputs):
        index = driver.get(net)
        if index is not None and index not in label:
            label[index] = "output ports"
            frontier.append(index)
    while frontier:
        index = frontier.popleft()
        for pin, nets in instances[index][2].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and source not in label:
                    label[source] = label[index]
                    frontier.append(source)

    kinds = Counter()
    units = {}
    groups = {}
    flop_outputs = set()
    flop_inputs = set()
    for cell, name, pins in instances:
        if cell.startswith(("DFF", "SDF")):
            flop_outputs.update(pins.get("QN", []) + pins.get("Q", []))
            flop_inputs.update(pins.get("D", []))
    for index, (cell, name, pins) in enumerate(instances):
        if cell.startswith("fakeram"):
            kind = "memories"
        elif cell.startswith(("DFF", "SDF")):
            kind = "flops"
            groups.setdefault(label[index], Counter())[register_group(name)] += 1
        elif cell.startswith("ICG"):
            kind = "clock gates"
        elif cell.startswith("INV") and set(pins.get("A", [])) & flop_outputs:
            kind = "inverters at flop outputs"
        elif cell.startswith("INV") and set(pins.get("Y", [])) & flop_inputs:
            kind = "inverters at flop inputs"
        elif cell.startswith("INV"):
            kind = "other inverters"
        elif cell.startswith(("BUF", "HB")):
            kind = "buffers"
        else:
            kind = "other logic"
        kinds[kind] += 1
        units.setdefault(label.get(index, "unattributed"), Counter())[kind] += 1

    standard = len(instances) - kinds["memories"]
    print(f"{path}: {len(instances)} cells, {standard} standard cells and {kinds['memories']} memories")
    for kind in ("flops", "clock gates", "inverters at flop outputs", "inverters at flop inputs", "other inverters",
                 "buffers", "other logic"):
        print(f"  {kind:<28} {kinds[kind]:>7}")

    print("by unit (logic counted with the nearest register, memory or output port that it feeds):")
    print(f"  {'unit':<22} {'cells':>7} {'flops':>7} {'logic':>7}  largest registers")
    for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        total = sum(counts.values()) - counts["memories"]
        flops = counts["flops"]
        largest = ", ".join(f"{group} {count}" for group, count in groups.get(unit, Counter()).most_common(3))
        print(f"  {unit:<22} {total:>7} {flops:>7} {total - flops:>7}  {largest}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: cell_count.py NETLIST.v")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
