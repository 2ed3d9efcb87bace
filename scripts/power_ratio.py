#!/usr/bin/env python3
import json
import math
import sys

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")


class ReportError(Exception):
    pass


def window_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path}: not a sign-off report")

    power = report["checks"].get("power")
    if not isinstance(power, dict):
        raise ReportError(f"{path}: the power check did not run")
    if power.get("status") != "pass":
        raise ReportError(f"{path}: the power check ended with status {power.get('status')!r}")

    # the check's figures carry their value in a table, the run's are plain numbers
    figures = dict(report.get("figures") or {})
    for name, entry in (power.get("figures") or {}).items():
        figures[name] = entry.get("value") if isinstance(entry, dict) else entry
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ReportError(f"{path}: figure {name} missing or not a number ({value!r})")
        values[name] = float(value)

    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if cells <= 0 or values["workload_ns"] <= 0:
        raise ReportError(f"{path}: standard-cell power {cells:.3f} mW over {values['workload_ns']:.1f} ns")
    return cells, values


def main(arguments):
    if len(arguments) not in (2, 3):
        print("usage: power_ratio.py FULL_LOAD_REPORT.json IDLE_REPORT.json [LIMIT_PERCENT]")
        return 2
    limit = float(arguments[2]) if len(arguments) == 3 else 15.0
    try:
        full, full_figures = window_power(arguments[0])
        idle, idle_figures = window_power(arguments[1])
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    for label, cells, figures in (("full load", full, full_figures), ("idle", idle, idle_figures)):
        print(f"{label:10} {figures['workload_ns']:9.1f} ns  standard cells {cells:8.3f} mW"
              f"  (total {figures['power_mw']:.3f}, macros {figures['macro_power_mw']:.3f},"
              f" pads {figures['pad_power_mw']:.3f})")

    # both reports from one window, or the same report twice
    if abs(full_figures["workload_ns"] - idle_figures["workload_ns"]) <= 0.001 * full_figures["workload_ns"]:
        print(f"FAIL both reports cover a window of {full_figures['workload_ns']:.1f} ns, not the full-load and idle windows")
        return 1

    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"{verdict} idle standard-cell power is {ratio:.1f}% of full load (limit {limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
