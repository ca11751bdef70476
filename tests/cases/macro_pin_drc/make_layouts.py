#!/usr/bin/env python3
"""Writes good.gds and bad.gds for scripts/macro_pin_drc into the folder given.

Both hold a macro whose abstract has a supply rail ending 24 nm short of a
24 nm signal pin, as the kit's SRAM abstracts do. In good.gds the design's
M4 wire lands on that pin and another wire ends 48 nm from the rail. In
bad.gds the second wire ends 24 nm from the rail (spacing) and a via
landing of 40 nm stands alone (width).
"""

import sys
from pathlib import Path

import klayout.db as db


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025
    m4 = layout.layer(40, 0)
    m4_pin = layout.layer(40, 251)
    um = lambda value: round(value / layout.dbu)

    macro = layout.create_cell("fakeram_case")
    macro.shapes(m4_pin).insert(db.Box(um(0.048), um(0.0), um(5.0), um(0.096)))
    macro.shapes(m4_pin).insert(db.Box(um(0.0), um(0.036), um(0.024), um(0.060)))
    macro.shapes(m4_pin).insert(db.Box(um(0.048), um(1.0), um(5.0), um(1.096)))

    top = layout.create_cell("case_top")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(um(2.0), um(0.0))))
    top.shapes(m4).insert(db.Box(um(0.5), um(0.036), um(2.024), um(0.060)))
    gap = 0.024 if bad else 0.048
    top.shapes(m4).insert(db.Box(um(0.5), um(1.036), um(2.048 - gap), um(1.060)))
    if bad:
        top.shapes(m4).insert(db.Box(um(0.8), um(2.0), um(0.840), um(2.024)))
    layout.write(str(path))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "good.gds", False)
write(folder / "bad.gds", True)
