#!/usr/bin/env python3
import os
import shutil
import sys

import klayout.db as db

CELLS = ["INVx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"]
CORNERS = ("SS", "TT", "FF")


def liberty(path, library, cells):
    with open(path, "w") as handle:
        handle.write(f"library ({library}) {{\n")
        for cell in cells:
            handle.write(f"  cell ({cell}) {{\n    area : 0.04374;\n  }}\n")
        handle.write("}\n")


def lef(path, cells):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\n")
        for cell in cells:
            handle.write(f"MACRO {cell}\n  CLASS CORE ;\n  SIZE 0.216 BY 0.27 ;\nEND {cell}\n")
        handle.write("END LIBRARY\n")


def gds(path, cells, implant=None):
    layout = db.Layout()
    layout.dbu = 0.001
    for cell in cells:
        created = layout.create_cell(cell)
        created.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 216, 270))
        if cell == implant:
            created.shapes(layout.layer(97, 0)).insert(db.Box(0, 0, 216, 270))
    layout.write(path)


def setup(folder, liberty_extra=(), lef_extra=(), gds_extra=(), implant=None, slvt_library=False, clock_gate=None,
          absent=False):
    shutil.rmtree(folder, ignore_errors=True)
    for sub in ("lef", "lib", "gds"):
        os.makedirs(os.path.join(folder, sub))

    lef(os.path.join(folder, "lef", "tech.lef"), [])
    lef(os.path.join(folder, "lef", "cells_R.lef"), CELLS + list(lef_extra))
    lef(os.path.join(folder, "lef", "memory.lef"), ["fakeram7_64x256"])
    gds(os.path.join(folder, "gds", "cells_R.gds"), CELLS + list(gds_extra), implant)
    libs = {}
    for corner in CORNERS:
        name = f"cells_RVT_{corner}"
        path = os.path.join(folder, "lib", f"{name}.lib")
        liberty(path, name, CELLS + (list(liberty_extra) if corner == "SS" else []))
        libs[corner] = [path]
    if slvt_library:
        name = "cells_SLVT_SS"
        path = os.path.join(folder, "lib", f"{name}.lib")
        liberty(path, name, ["INVx1_ASAP7_75t_R"])
        libs["SS"].append(path)
    memory = os.path.join(folder, "lib", "memory.lib")
    liberty(memory, "fakeram7_64x256", ["fakeram7_64x256"])
    for name in ("setRC.tcl", "make_tracks.tcl"):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n")

    cell_lefs = [os.path.join(folder, "lef", "cells_R.lef")]
    if absent:
        cell_lefs.append(os.path.join(folder, "lef", "cells_L.lef"))
    with open(os.path.join(folder, "platform.tcl"), "w") as handle:
        handle.write("# written by tests/cases/slvt_platform.py\n")
        handle.write(f"set platform(tech_lef) {{{os.path.join(folder, 'lef', 'tech.lef')}}}\n")
        handle.write(f"set platform(cell_lefs) {{{' '.join(cell_lefs)}}}\n")
        handle.write(f"set platform(macro_lefs) {{{os.path.join(folder, 'lef', 'memory.lef')}}}\n")
        handle.write(f"set platform(gds) {{{os.path.join(folder, 'gds', 'cells_R.gds')}}}\n")
        for corner in CORNERS:
            handle.write(f"set platform(libs,{corner}) {{{' '.join(libs[corner])}}}\n")
        handle.write(f"set platform(macro_libs) {{{memory}}}\n")
        handle.write("set platform(dont_use) {*_ASAP7_75t_SL}\n")
        handle.write("set platform(tap_cell) TAPCELL_ASAP7_75t_R\n")
        handle.write(f"set platform(clock_gate) {clock_gate or 'ICGx1_ASAP7_75t_R'}\n")
        handle.write(f"set platform(rc) {{{os.path.join(folder, 'setRC.tcl')}}}\n")
        handle.write(f"set platform(tracks) {{{os.path.join(folder, 'make_tracks.tcl')}}}\n")
    with open(os.path.join(folder, "dont_use.txt"), "w") as handle:
        handle.write("*_ASAP7_75t_SL\n")


def main(folder):
    setup(os.path.join(folder, "clean"))

    # one SLVT cell in one view each
    setup(os.path.join(folder, "slvt_liberty"), liberty_extra=["BUFx2_ASAP7_75t_SL"])
    setup(os.path.join(folder, "slvt_lef"), lef_extra=["BUFx2_ASAP7_75t_SL"])
    setup(os.path.join(folder, "slvt_gds"), gds_extra=["BUFx2_ASAP7_75t_SL"])
    setup(os.path.join(folder, "slvt_implant"), implant="INVx1_ASAP7_75t_R")

    # an SLVT library in the lists, an SLVT cell in a setting, and a named view that is missing
    setup(os.path.join(folder, "slvt_library"), slvt_library=True)
    setup(os.path.join(folder, "slvt_setting"), clock_gate="ICGx1_ASAP7_75t_SL")
    setup(os.path.join(folder, "view_missing"), absent=True)


if __name__ == "__main__":
    main(sys.argv[1])
