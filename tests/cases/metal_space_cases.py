"""Test layouts for the metal spacing check (scripts/metal_space.sh), written by this generator.

    python3 tests/cases/metal_space_cases.py OUT_DIR

writes OUT_DIR/bad.gds, with one 14 nm gap on each of M1, M2 and M3, each at a short edge or
between corners, and OUT_DIR/good.gds, the same shapes at 18 nm. The
shapes lie in a cell placed at (10, 20) um, so the check must report the top cell's coordinates.
The expected gap centres are printed, one line a layer.
"""
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def write(path, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASE")
    inner = layout.create_cell("INNER")
    centres = {}
    # M1: two 18 nm wide lines, end to end on one track (facing edges of 18 nm)
    m1 = layout.layer(LAYERS["M1"], 0)
    inner.shapes(m1).insert(db.Box(0, 0, 500, 18))
    inner.shapes(m1).insert(db.Box(500 + gap, 0, 1000, 18))
    centres["M1"] = (500 + gap / 2, 9)
    # M2: a line beside a 30 nm stub (facing edges of 30 nm, under 36 nm)
    m2 = layout.layer(LAYERS["M2"], 0)
    inner.shapes(m2).insert(db.Box(0, 1000, 1000, 1018))
    inner.shapes(m2).insert(db.Box(400, 1018 + gap, 430, 1100))
    centres["M2"] = (415, 1018 + gap / 2)
    # M3: two lines whose corners face across a diagonal
    m3 = layout.layer(LAYERS["M3"], 0)
    inner.shapes(m3).insert(db.Box(0, 2000, 500, 2018))
    step = round(gap / 2 ** 0.5)
    inner.shapes(m3).insert(db.Box(500 + step, 2018 + step, 1000, 2036 + step))
    centres["M3"] = (500 + step / 2, 2018 + step / 2)
    top.insert(db.CellInstArray(inner.cell_index(), db.Trans(db.Vector(10000, 20000))))
    layout.write(path)
    return {k: ((x + 10000) / 1000, (y + 20000) / 1000) for k, (x, y) in centres.items()}


out = sys.argv[1]
for rule, (x, y) in write(f"{out}/bad.gds", 14).items():
    print(f"{rule}.S.1 ({x:.3f}, {y:.3f})")
write(f"{out}/good.gds", 18)
