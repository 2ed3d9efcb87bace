#!/usr/bin/env python3
import re
import sys
from collections import Counter

SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# SLVT drawing in the kit's layer map
SLVT_IMPLANT = (97, 0)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", re.M)


def netlist_count(path):
    with open(path) as handle:
        text = handle.read()
    cells = [cell for cell, _ in INSTANCE.findall(text) if STANDARD.search(cell)]
    if not cells:
        raise RuntimeError("no standard cell instance found, not a mapped netlist")
    found = [cell for cell in cells if SLVT.search(cell)]
    return len(cells), found, []


def layout_count(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RuntimeError(f"cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} top cells, expected one")

    # placements of each cell under the top, arrays expanded
    placed = {tops[0].cell_index(): 1}
    for index in layout.each_cell_top_down():
        copies = placed.get(index, 0)
        for instance in layout.cell(index).each_inst() if copies else []:
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + copies * count
    names = {index: layout.cell(index).name for index in placed}
    cells = sum(count for index, count in placed.items() if STANDARD.search(names[index]))
    if not cells:
        raise RuntimeError(f"no standard cell placed under {tops[0].name}")
    found = [name for index, name in names.items() if SLVT.search(name) for _ in range(placed[index])]

    # SLVT cells left in the file, and implant shapes under any name
    problems = [f"SLVT cell {cell.name} defined but not placed" for cell in layout.each_cell()
                if SLVT.search(cell.name) and cell.cell_index() not in placed]
    layer = layout.find_layer(*SLVT_IMPLANT)
    if layer is not None:
        problems += [f"{cell.name} draws on the SLVT implant layer {SLVT_IMPLANT[0]}/{SLVT_IMPLANT[1]}"
                     for cell in layout.each_cell() if not cell.shapes(layer).is_empty()]
    return cells, found, problems


def main(paths):
    if not paths:
        print("usage: check_slvt.py NETLIST.v|LAYOUT.gds ...")
        return 2
    failed = False
    for path in paths:
        try:
            layout = path.endswith((".gds", ".gds.gz", ".oas"))
            total, found, problems = layout_count(path) if layout else netlist_count(path)
        except Exception as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        verdict = "PASS" if not found and not problems else "FAIL"
        print(f"{verdict} {path}: {len(found)} SLVT instances among {total} standard cells")
        for name, count in sorted(Counter(found).items()):
            print(f"     {name}: {count}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     and {len(problems) - 10} more")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
