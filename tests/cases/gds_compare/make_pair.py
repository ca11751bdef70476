"""Writes small GDS pairs for scripts/gds_compare.py: the same layout written
twice at different times (must pass), and a layout with one box moved (must
fail). Run with the Python that has the klayout module."""
import sys
import time
import klayout.db as db


def write(path, shift):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('TOP')
    layer = layout.layer(19, 0)
    top.shapes(layer).insert(db.Box(0, 0, 1000 + shift, 500))
    layout.write(path)


folder = sys.argv[1]
write(f'{folder}/a.gds', 0)
time.sleep(1.1)
write(f'{folder}/same.gds', 0)
write(f'{folder}/moved.gds', 10)
