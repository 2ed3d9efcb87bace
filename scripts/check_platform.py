#!/usr/bin/env python3
import gzip
import os
import re
import subprocess
import sys

SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
SLVT_NAME = re.compile(r"SLVT|_SL[_.]|_SL$")
# SLVT drawing in the kit's layer map
SLVT_IMPLANT = (97, 0)
LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)
CELL_KEYS = ("tap_cell", "tie_high", "tie_low", "clock_gate")
FILE_KEYS = ("tech_lef", "cell_lefs", "macro_lefs", "gds", "macro_libs", "rc", "tracks")
CORNERS = ("SS", "TT", "FF")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def read_settings(folder):
    script = os.path.join(folder, "platform.tcl")
    if not os.path.isfile(script):
        raise Unreadable(f"no {script}")
    dump = 'source [lindex $argv 0]\nforeach key [lsort [array names platform]] { puts "$key\\t[join $platform($key) \\t]" }\n'
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", script], input=dump, capture_output=True, text=True)
    except OSError as error:
        raise Unreadable(f"cannot run tclsh: {error}")
    if result.returncode:
        raise Unreadable(f"cannot read {script}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, *values = line.split("\t")
        settings[key] = [value for value in values if value]
    return settings


def liberty_findings(path):
    text = read_text(path)
    libraries = LIBRARY.findall(text)
    cells = CELL.findall(text)
    if not libraries or not cells:
        raise Unreadable(f"cannot read {path}: no library or no cell found")
    findings = [f"SLVT library {name} in {path}" for name in libraries if SLVT_NAME.search(name)]
    findings += [f"SLVT cell {name} in {path}" for name in cells if SLVT_CELL.search(name)]
    return len(cells), findings


def lef_findings(path):
    text = read_text(path)
    if "END LIBRARY" not in text:
        raise Unreadable(f"cannot read {path}: no END LIBRARY")
    macros = MACRO.findall(text)
    return len(macros), [f"SLVT cell {name} in {path}" for name in macros if SLVT_CELL.search(name)]


def gds_findings(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        raise Unreadable(f"cannot read {path}: no cell")
    findings = [f"SLVT cell {cell.name} in {path}" for cell in layout.each_cell() if SLVT_CELL.search(cell.name)]
    layer = layout.find_layer(*SLVT_IMPLANT)
    if layer is not None:
        findings += [f"{cell.name} in {path} draws on the SLVT implant layer {SLVT_IMPLANT[0]}/{SLVT_IMPLANT[1]}"
                     for cell in layout.each_cell() if not cell.shapes(layer).is_empty()]
    return layout.cells(), findings


def check(folder):
    settings = read_settings(folder)
    findings = []
    counts = {"Liberty": 0, "LEF": 0, "GDS": 0}

    # cell lists and the files that they name
    named = set()
    for key in FILE_KEYS + tuple(f"libs,{corner}" for corner in CORNERS):
        if not settings.get(key):
            raise Unreadable(f"platform.tcl sets no platform({key})")
        named.update(settings[key])
    for path in sorted(named):
        if not os.path.isfile(path):
            raise Unreadable(f"platform.tcl names {path}, which does not exist")
        if SLVT_NAME.search(os.path.basename(path)):
            findings.append(f"platform.tcl names the SLVT view {path}")
    for key in CELL_KEYS:
        for name in settings.get(key, []):
            if SLVT_CELL.search(name):
                findings.append(f"platform({key}) names the SLVT cell {name}")

    # every view in the folder, whether the lists name it or not
    views = []
    for root, _, files in os.walk(folder):
        for name in sorted(files):
            path = os.path.join(root, name)
            if SLVT_NAME.search(name):
                findings.append(f"SLVT view {path}")
            views.append(path)
    seen = {os.path.realpath(path) for path in views}
    views += [path for path in sorted(named) if os.path.realpath(path) not in seen]
    for path in views:
        if path.endswith((".lib", ".lib.gz")):
            kind, (cells, found) = "Liberty", liberty_findings(path)
        elif path.endswith(".lef"):
            kind, (cells, found) = "LEF", lef_findings(path)
        elif path.endswith((".gds", ".gds.gz")):
            kind, (cells, found) = "GDS", gds_findings(path)
        else:
            continue
        counts[kind] += cells
        findings += found
    for corner in CORNERS:
        if not any(path.endswith((".lib", ".lib.gz")) for path in settings[f"libs,{corner}"]):
            raise Unreadable(f"platform({f'libs,{corner}'}) names no Liberty file")
    if not counts["GDS"] or not counts["Liberty"] or not counts["LEF"]:
        raise Unreadable("no cell found in the Liberty, LEF or GDS views")
    return counts, findings


def main(arguments):
    if len(arguments) != 1:
        print("usage: check_platform.py PLATFORM_DIR")
        return 2
    folder = arguments[0]
    try:
        counts, findings = check(folder)
    except Unreadable as error:
        print(f"FAIL {folder}: {error}")
        return 1
    summary = f"{counts['Liberty']} Liberty cells, {counts['LEF']} LEF macros, {counts['GDS']} GDS cells and the cell lists"
    if findings:
        print(f"FAIL {folder}: {len(findings)} SLVT findings among {summary}")
        for finding in findings[:20]:
            print(f"     {finding}")
        if len(findings) > 20:
            print(f"     and {len(findings) - 20} more")
        return 1
    print(f"PASS {folder}: no SLVT cell or library among {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
