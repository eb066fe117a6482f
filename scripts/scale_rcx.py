#!/usr/bin/env python3
import argparse
import re
import sys

# Every table line under a "Metal N" heading gives the capacitance of a wire on layer N: distance, coupling to the
# neighbor, fringe and ground, resistance. RESOVER tables hold spacings and resistance only, so they stay as read.
HEADING = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
CAPACITANCE_KINDS = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}


def scale(lines, first, last, factor):
    layer = kind = None
    in_table = False
    changed = 0
    output = []
    for number, line in enumerate(lines, 1):
        heading = HEADING.match(line)
        if heading:
            layer, kind = int(heading[1]), heading[2]
        elif line.startswith("Metal "):
            sys.exit(f"scale_rcx: line {number}: unknown table heading: {line.strip()}")
        if line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and first <= layer <= last and kind in CAPACITANCE_KINDS:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"scale_rcx: line {number}: not distance, coupling, fringe, resistance: {line.strip()}")
            for column in (1, 2):
                raised = f"{float(fields[column]) * factor:.6g}"
                if float(raised) != float(fields[column]):
                    fields[column] = raised
                    changed += 1
            line = " ".join(fields) + "\n"
        output.append(line)
    return output, changed


def main():
    parser = argparse.ArgumentParser(description="Raise the wire capacitance of some metal layers in OpenRCX rules.")
    parser.add_argument("rules", help="the kit's OpenRCX rules file")
    parser.add_argument("output", help="the scaled copy")
    parser.add_argument("--layers", default="2-7", help="first and last metal, as in the rules' numbering (M2 is 2)")
    parser.add_argument("--factor", type=float, default=1.12)
    args = parser.parse_args()

    first, last = (int(value) for value in args.layers.split("-"))
    with open(args.rules) as source:
        lines = source.readlines()
    output, changed = scale(lines, first, last, args.factor)
    if not changed:
        sys.exit(f"scale_rcx: no capacitance of Metal {first} to {last} changed in {args.rules}")
    with open(args.output, "w") as target:
        target.writelines(output)
    print(f"scale_rcx: {changed} capacitances of Metal {first} to {last} raised by {args.factor} in {args.output}")


if __name__ == "__main__":
    main()
