"""Writes small GDS files for scripts/line_end_gaps.py: one clean, and one
with each kind of marker that the script measures (generated test input,
made by this script; run.sh runs it)."""

import sys

import klayout.db as db

NM = 4  # database units per nm (dbu 0.00025 um, as the flow's GDS)


def box(x1, y1, x2, y2):
    return db.Box(x1 * NM, y1 * NM, x2 * NM, y2 * NM)


def clean(add):
    # Wires at minimum width on their tracks, tips far apart, plus a wide
    # wire of an odd multiple, on every measured layer.
    add("M2", box(0, 0, 1000, 18))
    add("M2", box(1040, 0, 2000, 18))  # same track, 40 nm: over S.4's 31
    add("M3", box(0, 0, 18, 1000))
    add("M4", box(0, 0, 1000, 24))
    add("M4", box(0, 48, 400, 72))  # adjacent track, parallel run
    add("M5", box(0, 0, 24, 1000))
    add("M5", box(0, 0, 120, 2000))  # 5 x 24 nm strap
    add("M6", box(0, 0, 1000, 32))
    add("M6", box(0, 0, 3000, 288))  # 9 x 32 nm strap
    add("M7", box(0, 0, 32, 1000))
    add("M7", box(64, 1050, 96, 2000))  # adjacent track, 50 nm tip to tip
    add("M7", box(0, 3000, 96, 6000))  # 3 x 32 nm, long


CASES = {
    "clean": [],
    "width_M7": [("M7", box(5000, 0, 5064, 5000))],  # 64 nm, 5 um long: the deck misses it
    "width_M6": [("M6", box(0, 8000, 4000, 8064))],
    "M2_S4": [("M2", box(2020, 0, 3000, 18))],  # tip 20 nm from the tip at 2000
    "M2_S2": [("M2", box(500, 38, 518, 400))],  # an M2 stub's tip 20 nm above a long side
    "M3_S3": [("M3", box(5000, 0, 5030, 500)), ("M3", box(5000, 520, 5030, 900))],  # 30 nm tips, 20 nm apart
    "M3_S5": [("M3", box(6000, 0, 6030, 500)), ("M3", box(6006, 525, 6024, 900))],  # 30 and 18 nm tips, 25 nm
    "M7_S3": [("M7", box(64, 1020, 96, 1500))],  # adjacent track, 20 nm above the tip at 1000
    "M4_S3": [("M4", box(1030, 48, 2000, 72))],  # adjacent track, 30 nm right of the tip at 1000
    # a supply stack's 104 x 24 nm M4 pad off the tracks, and a routed end
    # 42 nm across from it and 15 nm short of its end
    "M4_S3_pad": [("M4", box(4000, 1000, 4104, 1024)), ("M4", box(3000, 1066, 3985, 1090))],
}
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def write(name, folder):
    layout = db.Layout()
    layout.dbu = 1.0 / (1000 * NM)
    top = layout.create_cell("top")

    def add(layer, shape):
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(shape)

    clean(add)
    for layer, shape in CASES[name]:
        add(layer, shape)
    layout.write(f"{folder}/{name}.gds")


if __name__ == "__main__":
    for name in CASES:
        write(name, sys.argv[1])
