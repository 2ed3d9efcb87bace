#!/usr/bin/env python3
import re
import sys
from collections import Counter

from gated_share import FLOP, ParseError, read_netlist

PORT = "fdi_pl_trdy"
SLICES = 16
FLAGS = ("present", "empty")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "CN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
SLICE_FLAG = re.compile(r"g_out_slice\[(\d+)\]\.slice_(present|empty)\b")


def port_nets(cells, aliases):
    # the port and every net that equals it through buffers or assigns, inverters excluded
    nets = {PORT}
    growing = True
    while growing:
        growing = False
        for cell, _, pins in cells:
            if BUFFER.match(cell) and pins.get("A") in nets and pins.get("Y") not in nets:
                nets.add(pins["Y"])
                growing = True
        for target, source in aliases.items():
            if source in nets and target not in nets:
                nets.add(target)
                growing = True
    return nets


def check(path):
    cells, aliases = read_netlist(path)
    if not any(PORT in pins.values() for _, _, pins in cells):
        raise ParseError(f"no cell loads the port {PORT}")
    late = port_nets(cells, aliases)

    drivers = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)

    flops = {}
    for cell, name, pins in cells:
        match = SLICE_FLAG.search(name)
        if not match or not FLOP.match(cell):
            continue
        key = (int(match.group(1)), match.group(2))
        if key in flops:
            raise ParseError(f"two flops for slice {key[0]} {key[1]}: {flops[key][0]} and {name}")
        if "D" not in pins:
            raise ParseError(f"flop {name} ({cell}) has no D connection")
        flops[key] = (name, pins["D"])
    missing = [f"{s} {flag}" for s in range(SLICES) for flag in FLAGS if (s, flag) not in flops]
    if missing:
        raise ParseError(f"{len(missing)} of {SLICES * len(FLAGS)} slice flags not found, first slice {missing[0]}")
    extra = sorted(key for key in flops if key[0] >= SLICES)
    if extra:
        raise ParseError(f"slice {extra[0][0]} found, expected {SLICES} slices")

    faults = []
    gates = Counter()
    users = {}
    for (s, flag), (name, net) in sorted(flops.items()):
        if net not in drivers:
            faults.append(f"slice {s} {flag}: D net {net} has no driving cell")
            continue
        cell, gate, pins = drivers[net]
        inputs = [pin for pin, source in pins.items() if pin not in OUTPUT_PINS and source in late]
        if BUFFER.match(cell):
            faults.append(f"slice {s} {flag}: D pin driven by buffer {gate} ({cell}), not by the select gate")
        elif not inputs:
            faults.append(f"slice {s} {flag}: D pin driven by {gate} ({cell}), which has no input on {PORT}")
        elif gate in users:
            faults.append(f"slice {s} {flag}: select gate {gate} ({cell}) shared with {users[gate]}")
        else:
            gates[re.sub(r"_ASAP7.*", "", cell)] += 1
        users.setdefault(gate, f"slice {s} {flag}")
    return len(flops), faults, gates


def main(arguments):
    if len(arguments) != 1:
        print("usage: check_late_select.py NETLIST.v")
        return 2
    path = arguments[0]
    try:
        flags, faults, gates = check(path)
    except ParseError as error:
        print(f"FAIL {path}: {error}")
        return 1
    good = flags - len(faults)
    verdict = "FAIL" if faults else "PASS"
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(gates.items()))
    print(f"{verdict} {path}: {good} of {flags} slice flags load through one gate on {PORT} ({kinds or 'none'})")
    for fault in faults[:8]:
        print(f"     {fault}")
    if len(faults) > 8:
        print(f"     and {len(faults) - 8} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
