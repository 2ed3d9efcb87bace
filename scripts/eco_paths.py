"""Groups the failing setup paths of scripts/eco_paths.tcl by launch and capture register, and sums on each path
the delay of hold buffers by the stage that added them and of wire buffers.

usage: eco_paths.py SETUP_REPORT NAMES_EARLIER NAMES_LATER ...  (instance name lists, oldest first; a hold buffer
is counted under the first list that holds it, or under 'new' if none does)"""
import collections
import re
import sys


def main(report, *name_files):
    stages = [(path, set(open(path).read().split())) for path in name_files]
    text = open(report).read()
    paths = text.split("Startpoint: ")[1:]
    if not paths:
        raise SystemExit(f"{report}: no path")
    groups = collections.Counter()
    for number, path in enumerate(paths):
        start = path.split()[0]
        end = re.search(r"Endpoint: (\S+)", path)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", path)
        if not end or not slack:
            raise SystemExit(f"{report}: path {number} not parsed")
        hold = collections.Counter()
        wire = 0.0
        for match in re.finditer(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)/\S+\s+\(\S+\)",
                                 path.split("data arrival time")[0], re.M):
            delay, inst = float(match.group(1)), match.group(2)
            if inst.startswith("hold"):
                stage = next((name for name, names in stages if inst in names), "new")
                hold[stage] += delay
            elif inst.startswith("wire"):
                wire += delay
        key = re.sub(r"\[\d+\]", "[]", start.split("$")[0]) + " -> " + re.sub(r"\[\d+\]", "[]", end.group(1).split("$")[0])
        groups[key] += 1
        holds = ", ".join(f"{name} {value:.1f}" for name, value in hold.items()) or "none"
        print(f"{float(slack.group(1)):7.1f}  {start} -> {end.group(1)}  hold buffers: {holds}; wire buffers {wire:.1f}")
    print(f"{len(paths)} paths")
    for key, count in groups.most_common():
        print(f"{count:5d}  {key}")


if __name__ == "__main__":
    main(*sys.argv[1:])
