#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

FLAVOURS = ("L", "R", "SL", "SRAM")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "parameter", "localparam", "defparam", "genvar", "assign",
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")


class NetlistError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start()


# NETLIST READER
# Returns, for every module, the number of instances of each cell or module type.
def read_netlist(path):
    text = pathlib.Path(path).read_text()
    modules = {}
    current = None
    statement = []

    for kind, value, position in tokens(text):
        if current is None:
            if kind != "word" or value != "module":
                raise NetlistError(f"{path}:{line_of(text, position)}: '{value}' outside a module")
            current = collections.Counter()
            statement = [(kind, value, position)]
            continue

        if kind == "word" and value == "endmodule":
            if statement:
                raise NetlistError(f"{path}:{line_of(text, position)}: unterminated statement")
            current = None
            continue

        if not (kind == "symbol" and value == ";"):
            statement.append((kind, value, position))
            continue

        first_kind, first, first_position = statement[0]
        if first == "module" and first_kind == "word":
            if len(statement) < 2:
                raise NetlistError(f"{path}:{line_of(text, first_position)}: module without a name")
            name = statement[1][1]
            if name in modules:
                raise NetlistError(f"{path}:{line_of(text, first_position)}: module {name} defined twice")
            modules[name] = current
        elif first_kind == "word" and first in DECLARATIONS:
            pass
        else:
            current[instance_type(statement, path, text)] += 1
        statement = []

    if current is not None:
        raise NetlistError(f"{path}: missing endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def instance_type(statement, path, text):
    kinds = [kind for kind, _, _ in statement]
    values = [value for _, value, _ in statement]
    index = 1

    # PARAMETER OVERRIDE
    if index < len(values) and values[index] == "#":
        index += 1
        if index >= len(values) or values[index] != "(":
            raise NetlistError(f"{path}:{line_of(text, statement[0][2])}: unreadable statement")
        depth = 0
        while index < len(values):
            if values[index] == "(":
                depth += 1
            elif values[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 1

    named = kinds[0] in ("word", "escaped") and index < len(values) and kinds[index] in ("word", "escaped")
    if not named or index + 1 >= len(values) or values[index + 1] not in ("(", "["):
        where = f"{path}:{line_of(text, statement[0][2])}"
        raise NetlistError(f"{where}: unreadable statement starting '{' '.join(values[:4])}'")
    return values[0]


# HIERARCHY
def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module {requested} not in the netlist")
        return requested
    instantiated = {child for counts in modules.values() for child in counts if child in modules}
    roots = [name for name in modules if name not in instantiated]
    if len(roots) != 1:
        raise NetlistError(f"cannot choose a top among {', '.join(sorted(roots))}: give --top")
    return roots[0]


def leaf_counts(modules, name, stack=()):
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    total = collections.Counter()
    for child, count in modules[name].items():
        if child in modules:
            for leaf, leaf_count in leaf_counts(modules, child, stack + (name,)).items():
                total[leaf] += count * leaf_count
        else:
            total[child] += count
    return total


def design_macros():
    design = pathlib.Path(__file__).resolve().parent.parent / "design.json"
    if not design.exists():
        return set()
    return set(json.loads(design.read_text()).get("macros") or [])


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=[], help="a macro cell besides design.json's")
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlist)
        top = top_module(modules, arguments.top)
        leaves = leaf_counts(modules, top)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(error)
        print("VT FAIL: netlist not read")
        return 1

    # CLASSIFY
    macros = design_macros() | set(arguments.macro)
    flavours = collections.Counter()
    physical = 0
    macro_count = 0
    unknown = collections.Counter()
    for cell, count in leaves.items():
        match = CELL.match(cell)
        if match and match.group("base").startswith(PHYSICAL_ONLY):
            physical += count
        elif match:
            flavours[match.group("flavour")] += count
        elif cell in macros:
            macro_count += count
        else:
            unknown[cell] += count

    # REPORT
    cells = sum(flavours.values())
    print(f"{arguments.netlist}, top {top}")
    print(f"standard cells {cells}, excluded: {macro_count} macros, {physical} fill, tap and decap")
    for flavour in FLAVOURS:
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"  {flavour:<5} {flavours[flavour]:>8} {share:6.2f}%")

    if unknown:
        for cell, count in sorted(unknown.items()):
            print(f"unknown cell {cell} ({count} instances)")
        print("VT FAIL: cells that are neither ASAP7 standard cells nor macros")
        return 1
    if cells == 0:
        print("VT FAIL: no standard cells")
        return 1

    share = 100.0 * flavours["SL"] / cells
    if share > arguments.limit:
        print(f"VT FAIL: SLVT {share:.2f}% of cells, above {arguments.limit:g}%")
        return 1
    print(f"VT PASS: SLVT {share:.2f}% of cells, within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
