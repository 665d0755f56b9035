"""Wire widths and line-end gaps on the whole die that the flow's KLayout deck
does not measure.

Reads a GDS (datatype 0, the layers the flow's deck reads) and measures, on
the whole die and on every shape of every length:

width/M4..M7     W.3 of the ASAP7 design rule manual: a wire's width across
                 its routing direction may not be an even multiple of the
                 layer's minimum width (24 nm on M4 and M5, 32 nm on M6 and M7).
                 The deck's rule measures only the ends of shapes shorter than
                 481 nm (M4, M5) or 641 nm (M6, M7), so a long wide wire passes
                 it. Here every edge across the routing direction is measured.
M2, M3 S.2-S.5   the spacings between facing edges whose limits depend on the
                 edges' lengths (table 3.12.1 of the manual, which M2 and M3
                 follow): tip to side 25 nm (one edge at most 36 nm, the other
                 longer), tip to tip 27 nm (both 24 to 36 nm), 31 nm (both
                 under 24 nm, or one under 24 and one 24 to 36 nm). The deck
                 drops every gap whose marker touches an edge of another class,
                 and each wire's tip touches its long sides, so it sees almost
                 none. Edges are measured in projection, facing each other;
                 corners are S.6, which the deck measures.
M4..M7 S.3       tip to tip between two wires on adjacent tracks with no
                 parallel run, 40 nm: a tip facing along the routing direction
                 and a tip facing back at it from a wire whose side lies less
                 than one pitch away across it. On M5 and M7 the deck grows the
                 shapes along their direction instead of across it, and on
                 every layer it keeps only markers on the original edges, so it
                 sees none of these.

Not measured: S.4 (tips on adjacent tracks that share a parallel run) and S.5
(parallel run on adjacent tracks), whose measure the manual's text does not
define; M1, whose shapes are the kit's cells and their rails; M8 and M9, whose
width and spacing rules the deck's stock class covers.

Usage: line_end_gaps.py GDS TOP REPORT
Writes REPORT (one line per rule with its count and smallest gap, then each
marker as RULE x1 y1 x2 y2 in um) and exits 1 on any marker, and 2 when the
file, the top cell or a layer is missing.
"""

import sys

import klayout.db as db

# GDS layer, routing direction, minimum width (nm), pitch (nm)
LAYERS = {
    "M2": (20, "H", 18, 36),
    "M3": (30, "V", 18, 36),
    "M4": (40, "H", 24, 48),
    "M5": (50, "V", 24, 48),
    "M6": (60, "H", 32, 64),
    "M7": (70, "V", 32, 64),
}
WIDTH_LAYERS = ("M4", "M5", "M6", "M7")
WIDTH_MAX = {"M4": 480, "M5": 480, "M6": 640, "M7": 640}  # W.2, for the multiples listed
TIP_LAYERS = ("M4", "M5", "M6", "M7")
TIP_TO_TIP_ADJACENT = 40  # S.3 of tables 3.14.1 and 3.16.1, nm
SHORT, LONG = 24, 36  # edge classes of table 3.12.1, nm


def fail(message, code=2):
    sys.stderr.write(f"line_end_gaps: {message}\n")
    sys.exit(code)


def main():
    if len(sys.argv) != 4:
        fail("usage: line_end_gaps.py GDS TOP REPORT")
    path, top_name, report_path = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a missing or unreadable file can't be passed
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    nm = 0.001 / layout.dbu  # database units per nm
    if abs(nm - round(nm)) > 1e-9:
        fail(f"the database unit {layout.dbu} um is not a whole fraction of a nm")
    nm = int(round(nm))

    regions = {}
    for name, (number, *_rest) in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"{path} has no layer {number}/0 ({name})")
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        regions[name] = region.merged()
        if regions[name].is_empty():
            fail(f"layer {name} ({number}/0) is empty in {top_name}")

    markers = []  # (rule, box in dbu, gap in nm or None)

    # W.3 on the whole die: edges across the routing direction whose length is
    # an even multiple of the minimum width. A wire's end and the step where a
    # wire widens both count, as in the deck.
    for name in WIDTH_LAYERS:
        _, direction, width, _ = LAYERS[name]
        edges = regions[name].edges()
        across = edges.with_angle(0, False) if direction == "V" else edges.with_angle(90, False)
        even = db.Edges()
        for multiple in range(2 * width, WIDTH_MAX[name] + 1, 2 * width):
            even += across.with_length(multiple * nm, False)
        for edge in even.each():
            markers.append((f"width/{name}", edge.bbox(), edge.length() / nm))

    # M2 and M3: facing edges by length class, in projection.
    for name in ("M2", "M3"):
        edges = regions[name].edges()
        short = edges.with_length(0, SHORT * nm, False)  # under 24 nm
        middle = edges.with_length(SHORT * nm, LONG * nm + 1, False)  # 24 to 36 nm
        tips = short + middle  # at most 36 nm
        long = edges.with_length(LONG * nm + 1, None, False)  # over 36 nm
        metric = db.Edges.Projection
        checks = [
            ("S.2", tips.separation_check(long, 25 * nm, False, metric)),
            ("S.3", middle.space_check(27 * nm, False, metric)),
            ("S.4", short.space_check(31 * nm, False, metric)),
            ("S.5", middle.separation_check(short, 31 * nm, False, metric)),
        ]
        for rule, pairs in checks:
            for pair in pairs.each():
                markers.append((f"{name}.{rule}", pair.bbox(), pair.distance() / nm))

    # M4 to M7: tip to tip on adjacent tracks with no parallel run. The merged
    # hull runs clockwise, so an edge across a vertical layer that runs left to
    # right is a top, facing up, and one across a horizontal layer that runs
    # top to bottom is a right end, facing right.
    limit = TIP_TO_TIP_ADJACENT * nm
    for name in TIP_LAYERS:
        _, direction, _, pitch = LAYERS[name]
        pitch *= nm
        ahead, behind = [], []  # (along, low across, high across)
        for edge in regions[name].edges().each():
            if direction == "V" and edge.y1 == edge.y2:
                (ahead if edge.x1 < edge.x2 else behind).append((edge.y1, min(edge.x1, edge.x2), max(edge.x1, edge.x2)))
            elif direction == "H" and edge.x1 == edge.x2:
                (ahead if edge.y1 > edge.y2 else behind).append((edge.x1, min(edge.y1, edge.y2), max(edge.y1, edge.y2)))
        buckets = {}
        for tip in behind:
            buckets.setdefault(tip[0] // limit, []).append(tip)
        for along, low, high in ahead:
            for key in (along // limit, along // limit + 1):
                for other_along, other_low, other_high in buckets.get(key, ()):
                    gap = other_along - along
                    side = max(other_low - high, low - other_high)
                    if 0 <= gap < limit and 0 < side < pitch:
                        if direction == "V":
                            box = db.Box(min(low, other_low), along, max(high, other_high), other_along)
                        else:
                            box = db.Box(along, min(low, other_low), other_along, max(high, other_high))
                        markers.append((f"{name}.S.3", box, gap / nm))

    rules = [f"width/{name}" for name in WIDTH_LAYERS] + [f"{name}.S.{n}" for name in ("M2", "M3") for n in (2, 3, 4, 5)] \
        + [f"{name}.S.3" for name in TIP_LAYERS]
    lines = []
    for rule in rules:
        found = [marker for marker in markers if marker[0] == rule]
        least = min((gap for _, _, gap in found), default=None)
        lines.append(f"{rule} {len(found)} markers" + (f", smallest {least:g} nm" if found else ""))
    um = layout.dbu
    for rule, box, gap in markers:
        lines.append(f"{rule} {box.left * um:.4f} {box.bottom * um:.4f} {box.right * um:.4f} {box.top * um:.4f} {gap:g}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rules)]))
    if markers:
        fail(f"{len(markers)} markers; places in {report_path}", 1)
    print(f"line_end_gaps: no marker in {len(rules)} rules on the whole of {top_name}")


if __name__ == "__main__":
    main()
