#!/usr/bin/env python3
import os
import sys

import klayout.db as db


def cell(layout, name, layers):
    created = layout.create_cell(name)
    for layer in layers:
        created.shapes(layout.layer(*layer)).insert(db.Box(0, 0, 216, 1080))
    return created


def place(top, child, x, columns=1):
    transform = db.Trans(db.Point(x, 0))
    if columns == 1:
        top.insert(db.CellInstArray(child.cell_index(), transform))
    else:
        top.insert(db.CellInstArray(child.cell_index(), transform, db.Vector(216, 0), db.Vector(0, 1080), columns, 1))


def write(folder, name, contents):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pfb")
    for x, (cell_name, layers, columns) in enumerate(contents):
        place(top, cell(layout, cell_name, layers), 2000 * x, columns)
    path = os.path.join(folder, name)
    layout.write(path)
    return path


def main(folder):
    os.makedirs(folder, exist_ok=True)
    active = (1, 0)
    lvt = (98, 0)
    slvt = (97, 0)
    macro = (235, 0)

    # two SLVT buffers in an array beside RVT and LVT cells
    write(folder, "slvt_placed.gds", [
        ("INVx1_ASAP7_75t_R", [active], 3),
        ("NAND2xp5_ASAP7_75t_L", [active, lvt], 1),
        ("BUFx2_ASAP7_75t_SL", [active, slvt], 2),
        ("fakeram7_64x256", [macro], 1),
    ])

    # an SLVT implant under a name that is not the library's
    write(folder, "slvt_renamed.gds", [
        ("INVx1_ASAP7_75t_R", [active], 1),
        ("pfb_spare_buffer", [active, slvt], 1),
    ])

    write(folder, "no_cells.gds", [("fakeram7_64x256", [macro], 1)])

    # a clean layout cut short
    clean = write(folder, "clean.gds", [("INVx1_ASAP7_75t_R", [active], 4)])
    with open(clean, "rb") as handle:
        data = handle.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as handle:
        handle.write(data[:len(data) // 2])


if __name__ == "__main__":
    main(sys.argv[1])
