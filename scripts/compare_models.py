#!/usr/bin/env python3
import argparse
import re
import statistics
import sys


def fail(message):
    print(f"FAIL compare_models: {message}")
    sys.exit(1)


# setup values, and clock-to-output tables over the load, in ps and fF, by port
def model_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(r'^\s*time_unit\s*:\s*"1ps"', text, re.M) or not re.search(r"capacitive_load_unit\s*\(1,fF\)", text):
        fail(f"{path} is not in ps and fF")
    setup, output = {}, {}
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        name, body = pin.groups()
        for arc in re.finditer(r"timing\(\) \{\n(.*?)^      \}\n", body, re.M | re.S):
            arc_text = arc.group(1)
            related = re.search(r'related_pin : "([^"]+)"', arc_text)
            kind = re.search(r"timing_type : (\w+)", arc_text)
            if kind and kind.group(1).endswith("_clock_tree_path"):
                continue
            if not related or not kind:
                fail(f"{path}: arc of {name} without related pin or type")
            if kind.group(1) == "setup_rising":
                values = [float(value) for value in re.findall(r'_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', arc_text)]
                if len(values) != 2:
                    fail(f"{path}: setup arc of {name} is not two scalars")
                setup[name] = (related.group(1), max(values))
            elif kind.group(1) == "rising_edge":
                tables = []
                for table in re.finditer(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', arc_text):
                    loads = [float(value) for value in table.group(1).split(",")]
                    values = [float(value) for value in table.group(2).split(",")]
                    tables.append((loads, values))
                if len(tables) != 2:
                    fail(f"{path}: clock-to-output arc of {name} is not two load tables")
                output[name] = (related.group(1), tables)
    if not setup or not output:
        fail(f"{path}: no setup or clock-to-output arcs found")
    return setup, output


def interpolate(xs, ys, x, path, name):
    if len(xs) != len(ys) or len(xs) < 2 or not xs[0] <= x <= xs[-1]:
        fail(f"{path}: table of {name} does not span {x}")
    for index in range(len(xs) - 1):
        if xs[index] <= x <= xs[index + 1]:
            share = (x - xs[index]) / (xs[index + 1] - xs[index])
            return ys[index] + share * (ys[index + 1] - ys[index])


# constraints as read and the output slacks, from the sign-off timing check's table
def signoff_figures(path):
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    periods, uncertainty, budget, bounded, loads = {}, {}, {}, set(), {}
    inputs, outputs, macro_pins = set(), set(), set()
    output_slack = {}
    for row in rows:
        if row[0] == "port":
            (inputs if row[2] == "input" else outputs).add(row[1])
        elif row[0] == "macro_pin":
            macro_pins.add(row[1])
        elif row[0] == "sdc" and row[1] == "create_clock":
            periods[row[3]] = float(row[5]) * 1000
        elif row[0] == "sdc" and row[1] == "set_clock_uncertainty" and row[2] == "-setup":
            uncertainty[row[4]] = float(row[3]) * 1000
        elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay") and "-max" in row:
            clock = row[row.index("-clock") + 1].removeprefix("clocks:")
            for port in row[-1].split():
                budget[port.removeprefix("ports:")] = (clock, float(row[2]) * 1000)
        elif row[0] == "sdc" and row[1] == "set_load" and row[2] == "-pin_load":
            for port in row[-1].split():
                loads[port.removeprefix("ports:")] = float(row[3])
        elif row[0] == "sdc" and row[1] == "set_max_delay" and "-from" in row:
            bounded.update(port.removeprefix("ports:") for port in row[row.index("-from") + 1].split())
        elif row[0] == "slack" and row[1] == "max" and row[2] == "output setup":
            output_slack[row[5]] = (float(row[4]) * 1000, row[6])
    if not periods or not budget or not inputs or not output_slack:
        fail(f"{path}: no clocks, port budgets, ports or output slacks")
    return periods, uncertainty, budget, bounded, loads, macro_pins, output_slack


def session_slacks(path):
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    slacks = {"input": {}, "output": {}, "mean": {}}
    for row in rows:
        if len(row) != 5 or row[0] not in slacks:
            fail(f"{path}: cannot parse {row}")
        slacks[row[0]][row[1]] = (float(row[2]), row[3], None if row[4] == "-" else float(row[4]))
    if not slacks["input"] or not slacks["output"]:
        fail(f"{path}: no input or output slack")
    return slacks


# clock arrival at each clock's reference register, the arrival at its inputs less their input delay
def reference_arrivals(slacks, budget, bounded, path):
    found = {}
    for port, (_, _, arrival) in slacks["input"].items():
        if port in budget and port not in bounded:
            clock, delay = budget[port]
            found.setdefault(clock, []).append(arrival - delay)
    for clock, values in found.items():
        if max(values) - min(values) > 0.5:
            fail(f"{path}: inputs of {clock} count from {min(values):.1f} to {max(values):.1f} ps")
    return {clock: statistics.median(values) for clock, values in found.items()}


def compare(model_path, table_path, signoff_path, ideal_path):
    setup, output = model_arcs(model_path)
    periods, uncertainty, budget, bounded, loads, macro_pins, output_slack = signoff_figures(table_path)
    signoff = session_slacks(signoff_path)
    ideal = session_slacks(ideal_path)
    reference = reference_arrivals(ideal, budget, bounded, ideal_path)

    # the own session must give the sign-off figure at every output
    problems = []
    for port, (slack, _) in output_slack.items():
        if port not in signoff["output"] or abs(signoff["output"][port][0] - slack) > 0.5:
            problems.append(f"output {port}: own session {signoff['output'].get(port, ('none',))[0]} ps against sign-off {slack:.1f} ps")

    # model slack under the same budgets, counted from the reference register's clock arrival without drivers and derates
    rows = []
    for kind, arcs in (("input", setup), ("output", output)):
        flat = signoff["input"] if kind == "input" else output_slack
        for port in sorted(set(arcs) | set(flat)):
            if port in bounded:
                continue
            if port not in arcs or port not in flat or port not in ideal[kind]:
                problems.append(f"{kind} {port} lacks a model arc, a sign-off slack or a slack without drivers and derates")
                continue
            clock, value = arcs[port]
            if kind == "output":
                if port not in loads:
                    problems.append(f"output {port} has no load in the constraints")
                    continue
                value = max(interpolate(*table, loads[port], model_path, port) for table in value)
            budget_clock, delay = budget[port]
            if budget_clock != clock:
                problems.append(f"{kind} {port} is timed on {budget_clock} flat and on {clock} in the model")
                continue
            margin = periods[clock] - uncertainty.get(clock, 0.0) - delay
            arrival = reference[clock]
            model_slack = margin - arrival - value if kind == "input" else margin + arrival - value
            estimate = flat[port][1] in macro_pins or ideal[kind][port][1] in macro_pins
            rows.append({"kind": kind, "port": port, "model": model_slack, "ideal": ideal[kind][port][0],
                         "signoff": flat[port][0], "estimate": estimate})
    return rows, problems, reference


def spread(values):
    return f"{min(values):+.1f} to {max(values):+.1f} ps, median {statistics.median(values):+.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=float, default=15.0,
                        help="largest difference between model and flat slack without drivers and derates, ps")
    parser.add_argument("corners", nargs="+",
                        help="MODEL.lib:SIGNOFF_TABLE.tsv:SLACKS.tsv:SLACKS_WITHOUT_DRIVERS_AND_DERATES.tsv, one a corner")
    arguments = parser.parse_args()

    failures = 0
    for corner in arguments.corners:
        if corner.count(":") != 3:
            fail(f"{corner} is not MODEL:TABLE:SLACKS:SLACKS")
        model_path, table_path, signoff_path, ideal_path = corner.split(":")
        rows, problems, reference = compare(model_path, table_path, signoff_path, ideal_path)
        print(f"{model_path} against {table_path}, {signoff_path} and {ideal_path}")
        print("  reference register's clock arrival without drivers and derates: "
              + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(reference.items())))
        for kind in ("input", "output"):
            chosen = [row for row in rows if row["kind"] == kind]
            if not chosen:
                problems.append(f"no {kind} compared")
                continue
            worst = min(chosen, key=lambda row: row["signoff"])
            print(f"  {kind}s: {len(chosen)} ports, {sum(row['estimate'] for row in chosen)} of them through a memory (estimates)")
            print(f"    model less flat slack without drivers and derates: {spread([row['model'] - row['ideal'] for row in chosen])}")
            print(f"    model less sign-off slack: {spread([row['model'] - row['signoff'] for row in chosen])}")
            print(f"    drivers and derates in the sign-off slack: {spread([row['signoff'] - row['ideal'] for row in chosen])}")
            print(f"    worst sign-off slack {worst['signoff']:.1f} ps at {worst['port']}, model {worst['model']:.1f} ps there")
        for row in rows:
            if abs(row["model"] - row["ideal"]) > arguments.bound:
                problems.append(f"{row['kind']} {row['port']}: model slack {row['model']:.1f} ps against flat {row['ideal']:.1f} ps "
                                f"without drivers and derates{' (estimate)' if row['estimate'] else ''}")
        for problem in problems:
            print(f"  {problem}")
        failures += len(problems)
    if failures:
        fail(f"{failures} ports unmatched or more than {arguments.bound:.0f} ps from the flat slack")
    print(f"PASS compare_models: every port within {arguments.bound:.0f} ps of the flat slack without drivers and derates")


if __name__ == "__main__":
    main()
