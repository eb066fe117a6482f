"""Gaps at short edges on M8 and M9 over the whole die.

Usage: $PYTHON_EXE scripts/grid_gaps.py GDS [REPORT]

M8 and M9 carry only the supply grid. The kit's design rule manual (M8 and M9 spacing rules S.1 to S.3) asks for
40 nm between two edges of 80 nm or more, 43 nm when one of the two edges is shorter than 80 nm, and 46 nm when both
are. The flow's DRC deck measures these gaps by projection only, so edges that meet corner to corner are not
measured, and it reports the 43 nm case only between shapes that have no edge of 80 nm or more at all. This script
measures every gap under 1.2 um on each layer with the Euclidean metric, takes the whole length of both edges, and
judges it by the rule for those lengths. It also counts edges shorter than 40 nm (M8.L.1, M9.L.1) and V8 cuts that
are not 40 by 40 or 40 by 120 nm (V8.W.1: every edge 40 or 120 nm, and no 120 by 120 nm cut), since the grid's faults showed there, and it reads the whole die, not windows.

It fails on a violation, on a GDS without shapes on M8, V8 or M9, and on any error. The report lists each
violation with its place and the smallest gap measured at a short edge on each layer.
"""
import sys

import klayout.db as db

LAYERS = {"M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
SHORT_UM = 0.080
MEASURE_UM = 1.2  # gaps are measured up to here, so that the smallest at a short edge is reported
LIMITS_UM = {0: 0.040, 1: 0.043, 2: 0.046}  # by the number of the pair's edges shorter than 80 nm


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"grid_gaps: {len(tops)} top cells in {sys.argv[1]}, not one")
    top = tops[0]
    dbu = layout.dbu
    cuts = [sorted((round(0.040 / dbu), round(side / dbu))) for side in (0.040, 0.120)]
    lines = []
    failures = 0
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            sys.exit(f"grid_gaps: no {name} layer ({layer}/{datatype}) in {sys.argv[1]}")
        region = db.Region(top.begin_shapes_rec(index)).merged()
        if region.is_empty():
            sys.exit(f"grid_gaps: no {name} shapes in {sys.argv[1]}")
        if name == "V8":
            bad = [p for p in region.each()
                   if not p.is_box() or sorted((p.bbox().width(), p.bbox().height())) not in cuts]
            for polygon in bad:
                box = polygon.bbox()
                lines.append(f"V8.W.1 {name} cut {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um at "
                             f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
            failures += len(bad)
            lines.append(f"{name}: {region.count()} cuts, {len(bad)} not 40 by 40 or 40 by 120 nm")
            continue
        short = [e for e in region.edges().each() if e.length() * dbu < 0.040 - 1e-9]
        for edge in short:
            lines.append(f"{name}.L.1 edge of {edge.length() * dbu * 1000:.0f} nm at "
                         f"({edge.p1.x * dbu:.3f}, {edge.p1.y * dbu:.3f})")
        failures += len(short)
        pairs = region.space_check(int(round(MEASURE_UM / dbu)), True, db.Metrics.Euclidian)
        smallest_short = None
        violations = 0
        for pair in pairs.each():
            shorts = sum(1 for edge in (pair.first, pair.second) if edge.length() * dbu < SHORT_UM - 1e-9)
            gap = pair.distance() * dbu
            if shorts:
                smallest_short = gap if smallest_short is None else min(smallest_short, gap)
            if gap < LIMITS_UM[shorts] - 1e-9:
                box = pair.bbox()
                lines.append(f"{name}.S gap {gap * 1000:.1f} nm < {LIMITS_UM[shorts] * 1000:.0f} nm between edges "
                             f"of {pair.first.length() * dbu * 1000:.0f} and {pair.second.length() * dbu * 1000:.0f} "
                             f"nm at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
                violations += 1
        failures += violations
        figure = (f"none under {MEASURE_UM:.1f} um" if smallest_short is None
                  else f"smallest {smallest_short * 1000:.1f} nm")
        lines.append(f"{name}: {region.count()} shapes, {len(short)} edges under 40 nm, {pairs.count()} gaps under "
                     f"{MEASURE_UM:.1f} um, {violations} under their rule; gap at an edge under 80 nm: {figure}")
    lines.append(f"GRID GAPS {'FAIL' if failures else 'PASS'}: {failures} violations in {sys.argv[1]}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as report:
            report.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
