"""Gaps at short edges on M1, M2 and M3 over the whole die.

Usage:
    $PYTHON_EXE scripts/wire_gaps.py GDS REPORT
    $PYTHON_EXE scripts/wire_gaps.py --plant GDS OUT

The kit's design rule manual (M1-M3 Design Rules, Table 3.12.1; the same rules hold on M2 and M3) judges the gap
between two edges of one metal by the two edges' lengths: 18 nm side to side when both are over 36 nm (S.1), 25 nm
tip to side when one is 36 nm or less and the other over 36 nm (S.2), 27 nm tip to tip when both are 24 to 36 nm
(S.3), 31 nm when both are under 24 nm (S.4) or one is under 24 nm and the other 24 to 36 nm (S.5), and 20 nm corner
to corner (S.6). The flow's DRC deck drops an S.2 to S.5 marker that touches a longer edge, so a gap between the
ends of two 18 nm wires is not judged where a wire's side meets its end. This script measures every gap under 36 nm
on each layer with the Euclidean metric and the whole length of both edges. A gap between edges that face each
other (their projections overlap) is judged by S.1 to S.5 for the two lengths; a gap between edges that meet only
corner to corner is judged by S.6. The smallest gap at a short edge (36 nm or less) is reported for both kinds.

On M1 the router's V1 pads, which overhang the cells' pins, leave short edges and jogs that break S.2, S.4, S.5
and S.6. The sign-off command counts those four M1 classes as stock, since stock blocks break them too, and so
does this script: they are counted and reported, and do not fail. Every other violation fails, and so do a GDS
without shapes on one of the three layers, and any error.

A corner gap between two edges of 36 nm or less is judged by S.6 alone; how many such gaps stand under the facing
rule for their lengths is reported as a figure.

--plant writes a copy of GDS with six faults drawn outside the die (M1.S.1, M2.S.3, M2.S.4, M2.S.5, M3.S.2 and
M3.S.6), for the check to be seen failing on them.
"""
import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
MEASURE_NM = 36.0
SHORT_NM = 36.0
RULES_NM = {"S.1": 18.0, "S.2": 25.0, "S.3": 27.0, "S.4": 31.0, "S.5": 31.0, "S.6": 20.0}
LISTED = 50  # violations listed with their place for each rule; all are counted
STOCK = {"M1.S.2", "M1.S.4", "M1.S.5", "M1.S.6"}  # the M1 classes that the sign-off command counts as stock


def rule_of(pair, dbu):
    """The rule that judges an edge pair, by facing or corner and by the two edges' lengths."""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        overlap = (min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
                   - max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x)))
    elif first.dx() == 0 and second.dx() == 0:
        overlap = (min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
                   - max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y)))
    elif first.is_parallel(second):
        sys.exit(f"wire_gaps: an edge pair that is neither horizontal nor vertical at {pair.bbox()}")
    else:
        overlap = 0
    if overlap <= 0:
        return "S.6"
    return facing_rule(first, second, dbu)


def facing_rule(first, second, dbu):
    """S.1 to S.5 by the lengths of two facing edges."""
    short, long_ = sorted((first.length() * dbu * 1000, second.length() * dbu * 1000))
    if short > 36.0:
        return "S.1"
    if long_ > 36.0:
        return "S.2"
    if short >= 24.0:
        return "S.3"
    if long_ < 24.0:
        return "S.4"
    return "S.5"


def measure(region, dbu):
    """Every gap under MEASURE_NM: counts of violations by rule, their places, and the smallest short-edge gaps."""
    pairs = region.space_check(int(round(MEASURE_NM / 1000 / dbu)), True, db.Metrics.Euclidian)
    violations = {}
    smallest = {"facing": None, "corner": None}
    corner_tips = 0
    for pair in pairs.each():
        gap = pair.distance() * dbu * 1000
        rule = rule_of(pair, dbu)
        if min(pair.first.length(), pair.second.length()) * dbu * 1000 <= SHORT_NM:
            kind = "corner" if rule == "S.6" else "facing"
            if smallest[kind] is None or gap < smallest[kind]:
                smallest[kind] = gap
            if rule == "S.6" and gap < RULES_NM[facing_rule(pair.first, pair.second, dbu)] - 1e-6:
                corner_tips += 1
        if gap < RULES_NM[rule] - 1e-6:
            violations.setdefault(rule, []).append((gap, pair))
    return pairs.count(), violations, smallest, corner_tips


def region_of(layout, cell, name):
    layer, datatype = LAYERS[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index)).merged()


def pads_of(layout, top):
    """M1 of the routed vias (the V1 pads), from the via cells that the stream writes."""
    pads = db.Region()
    shapes = top.begin_shapes_rec(layout.find_layer(*LAYERS["M1"]))
    while not shapes.at_end():
        if shapes.cell().name.upper().startswith("VIA"):
            pads.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    return pads


def check(gds, report):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"wire_gaps: {len(tops)} top cells in {gds}, not one")
    top = tops[0]
    dbu = layout.dbu
    lines = []
    failures = 0
    for name in LAYERS:
        region = region_of(layout, top, name)
        if region.is_empty():
            sys.exit(f"wire_gaps: no {name} shapes in {gds}")
        count, violations, smallest, corner_tips = measure(region, dbu)
        pads = pads_of(layout, top) if name == "M1" else None
        counted = []
        for rule in sorted(violations):
            found = sorted(violations[rule], key=lambda item: item[0])
            stock = f"{name}.{rule}" in STOCK
            counted.append(f"{name}.{rule} {len(found)}" + (f" (stock, smallest {found[0][0]:.2f} nm" if stock else ""))
            if stock:
                markers = db.Region([pair.bbox().enlarged(1, 1) for _, pair in found])
                markers.merged_semantics = False
                counted[-1] += f", {markers.interacting(pads).count()} at a V1 pad)"
                continue
            failures += len(found)
            for gap, pair in found[:LISTED]:
                box = pair.bbox()
                lines.append(f"{name}.{rule} gap {gap:.2f} nm < {RULES_NM[rule]:.0f} nm between edges of "
                             f"{pair.first.length() * dbu * 1000:.0f} and {pair.second.length() * dbu * 1000:.0f} nm "
                             f"at ({box.left * dbu:.4f}, {box.bottom * dbu:.4f})")
            if len(found) > LISTED:
                lines.append(f"{name}.{rule}: {len(found) - LISTED} more not listed")
        figures = ", ".join(f"{kind} {'none under %.0f nm' % MEASURE_NM if gap is None else '%.2f nm' % gap}"
                            for kind, gap in smallest.items())
        lines.append(f"{name}: {region.count()} shapes, {count} gaps under {MEASURE_NM:.0f} nm; under their rule: "
                     f"{', '.join(counted) or 'none'}; smallest gap at an edge of 36 nm or less: {figures}; "
                     f"corner gaps between two such edges under their facing rule: {corner_tips}")
    lines.append(f"WIRE GAPS {'FAIL' if failures else 'PASS'}: {failures} violations outside the stock classes "
                 f"in {gds}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(report, "w") as out:
        out.write(text)
    return 1 if failures else 0


def plant(gds, out):
    """Copies GDS with one fault of each kind below the die's lower left corner."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    nm = 1 / (layout.dbu * 1000)

    def box(name, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[name])).insert(
            db.Box(int(round(x0 * nm)), int(round(y0 * nm)), int(round(x1 * nm)), int(round(y1 * nm))))

    y = -5000.0
    # M1.S.1: two 100 nm wide bars side by side, 15 nm apart (rule 18)
    box("M1", -5000, y, -4000, y + 100)
    box("M1", -5000, y + 115, -4000, y + 215)
    # M2.S.4: two 18 nm wires on one track, end to end 20 nm apart (rule 31)
    box("M2", -5000, y, -4000, y + 18)
    box("M2", -3980, y, -3000, y + 18)
    # M2.S.3: two 30 nm wide stubs end to end 25 nm apart (rule 27)
    box("M2", -5000, y + 300, -4500, y + 330)
    box("M2", -4475, y + 300, -4000, y + 330)
    # M2.S.5: an 18 nm end facing a 30 nm end 28 nm apart (rule 31)
    box("M2", -5000, y + 600, -4500, y + 618)
    box("M2", -4472, y + 594, -4000, y + 624)
    # M3.S.2: the 18 nm end of a wire 20 nm from the side of another (rule 25)
    box("M3", -5000, y, -4982, y + 1000)
    box("M3", -4962, y + 400, -3000, y + 418)
    # M3.S.6: two 100 nm squares corner to corner, 10 nm apart in x and y (rule 20)
    box("M3", -2000, y, -1900, y + 100)
    box("M3", -1890, y + 110, -1790, y + 210)
    layout.write(out)
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--plant":
        sys.exit(plant(sys.argv[2], sys.argv[3]))
    if len(sys.argv) != 3 or sys.argv[1].startswith("-"):
        sys.exit(__doc__)
    sys.exit(check(sys.argv[1], sys.argv[2]))


if __name__ == "__main__":
    main()
