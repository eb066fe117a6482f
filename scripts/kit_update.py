#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scale_rcx  # noqa: E402

CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>L|R|SL|SRAM)$")
DRIVE = re.compile(r"x(\d+)(?:p(\d+))?[a-zA-Z]*$")
THREE_GROUPS = re.compile(r"^(?P<kind>AOI|OAI)(?P<groups>[1-9]{3})x\w+$")
GROUPED = re.compile(r"^(AOI|OAI)(\d+)x")
STATE_NAMES = ("DFF", "DFH", "SDF", "DHL", "DLL", "ICG")
TWIN_FLAVORS = ("L", "R")
SUPPLY_PINS = {"VDD", "VSS"}
STATE_KINDS = {"ff": "flip-flop", "ff_bank": "flip-flop", "latch": "latch", "latch_bank": "latch",
               "statetable": "state table"}
OUTPUTS = ("banned_cells.txt", "kit_revision.tcl", "layer_rc.tcl", "rcx_patterns.rules", "kit_update.rpt")


class KitError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise KitError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as source:
            return source.read()
    return path.read_text()


# LEF
def read_lef(path):
    macros = {}
    name = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and name is None:
            if len(words) != 2:
                raise KitError(f"{path}:{number}: unparsed line: {line.strip()}")
            name = words[1]
            macros[name] = {"size": None, "pins": set(), "file": path}
        elif name and words[0] == "END" and words[1:] == [name]:
            if macros[name]["size"] is None:
                raise KitError(f"{path}:{number}: MACRO {name} has no SIZE")
            name = None
        elif name and words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise KitError(f"{path}:{number}: unparsed line: {line.strip()}")
            macros[name]["size"] = (words[1], words[3])
        elif name and words[0] == "PIN":
            macros[name]["pins"].add(words[1])
    if name is not None:
        raise KitError(f"{path}: MACRO {name} has no END")
    return macros


# LIBERTY
# Only what the ban and the replacements need: pins, directions, output functions and the state groups.
def read_liberty(path, cells):
    depth = 0
    cell = pin = state = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        opening = text.count("{")
        closing = text.count("}")
        if depth == 1 and text.startswith("cell"):
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if not match:
                raise KitError(f"{path}:{number}: unparsed line: {text}")
            cell = {"inputs": set(), "outputs": {}, "state": None, "state_text": [], "file": path}
            name = match[1]
        elif cell is not None and depth == 2:
            match = re.match(r"(pin|ff|ff_bank|latch|latch_bank|statetable)\s*\(", text)
            if match and match[1] == "pin":
                pin_match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if not pin_match:
                    raise KitError(f"{path}:{number}: unparsed line: {text}")
                pin = {"name": pin_match[1], "direction": None, "function": None}
            elif match:
                cell["state"] = cell["state"] or STATE_KINDS[match[1]]
                state = depth
            elif text.startswith("clock_gating_integrated_cell"):
                cell["state"] = "clock gate"
                cell["state_text"].append(text)
        elif pin is not None and depth == 3:
            match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                pin[match[1]] = match[2].strip()
        if state is not None:
            cell["state_text"].append(" ".join(text.split()))

        depth += opening - closing
        if depth < 0:
            raise KitError(f"{path}:{number}: unbalanced braces")
        if state is not None and depth <= state:
            state = None
        if pin is not None and depth <= 2:
            if pin["direction"] == "input":
                cell["inputs"].add(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            elif pin["direction"] is None:
                raise KitError(f"{path}: pin {pin['name']} of {name} has no direction")
            pin = None
        if cell is not None and depth <= 1:
            if name in cells and cells[name]["state"] != cell["state"]:
                raise KitError(f"{path}: {name} is sequential in one Liberty file and not in another")
            cells.setdefault(name, cell)
            cell = None
    if depth != 0:
        raise KitError(f"{path}: unbalanced braces at the end")


# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        position = match.end()
        if match[1]:
            tokens.append(("name", match[1]))
        elif match[2]:
            tokens.append(("constant", match[2] == "1"))
        elif match[3] and match[3] in "!'*&+|^()":
            tokens.append(("symbol", match[3]))
        elif match[3]:
            raise KitError(f"unparsed function '{text}'")
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def expression():
        node = xor_term()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = and_term()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, and_term())
        return node

    def and_term():
        node = factor()
        while peek() in (("symbol", "*"), ("symbol", "&")) or peek()[0] in ("name", "constant") \
                or peek() in (("symbol", "!"), ("symbol", "(")):
            if peek()[0] == "symbol" and peek()[1] in "*&":
                take()
            node = ("and", node, factor())
        return node

    def factor():
        kind, value = take()
        if (kind, value) == ("symbol", "!"):
            node = ("not", factor())
        elif (kind, value) == ("symbol", "("):
            node = expression()
            if take() != ("symbol", ")"):
                raise KitError(f"unparsed function '{text}'")
        elif kind == "name":
            node = ("pin", value)
        elif kind == "constant":
            node = ("constant", value)
        else:
            raise KitError(f"unparsed function '{text}'")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    tree = expression()
    if peek()[0] != "end":
        raise KitError(f"unparsed function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# CELL TABLE
def flavor_of(name):
    match = CELL_NAME.match(name)
    return (match["base"], match["flavor"]) if match else (None, None)


def drive_of(base):
    match = DRIVE.search(base)
    if not match:
        return 0.0
    return float(f"{match[1]}.{match[2] or 0}")


# Input pins by group, A first. A group of one is B or C in most cells and C1 in AOI331 and OAI331.
def group_pins(name, groups, inputs):
    pins = []
    for letter, size in zip("ABC", groups):
        members = sorted(pin for pin in inputs if pin[0] == letter)
        if len(members) != size:
            raise KitError(f"{name}: pins {sorted(inputs)} do not follow its groups {groups}")
        pins.append(members)
    if sum(groups) != len(inputs):
        raise KitError(f"{name}: pins {sorted(inputs)} do not follow its groups {groups}")
    return pins


def three_group_function(kind, pins):
    if kind == "AOI":
        return lambda values: not any(all(values[pin] for pin in group) for group in pins)
    return lambda values: not all(any(values[pin] for pin in group) for group in pins)


# REPLACEMENTS
def usable(name, cells, lef, banned, dont_use):
    return (name in cells and name in lef and name not in banned
            and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use))


def smallest(prefix, inputs, flavor, cells, lef, banned, dont_use):
    found = []
    for name, cell in cells.items():
        base, cell_flavor = flavor_of(name)
        if cell_flavor != flavor or not re.fullmatch(rf"{prefix}x\w+", base or ""):
            continue
        if cell["inputs"] == set(inputs) and list(cell["outputs"]) == ["Y"] \
                and usable(name, cells, lef, banned, dont_use):
            found.append((drive_of(base), name))
    return min(found)[1] if found else None


def structure_for(name, kind, pins, cells, lef, banned, dont_use):
    _, flavor = flavor_of(name)
    digits = "".join(str(len(group)) for group in pins)
    inverter = smallest("INV", ["A"], flavor, cells, lef, banned, dont_use)

    # A non-inverting twin of the same groups, then an inverter
    paired = smallest({"AOI": "AO", "OAI": "OA"}[kind] + digits, sum(pins, []), flavor, cells, lef, banned, dont_use)
    if paired and inverter:
        return [(paired, {pin: pin for pin in sum(pins, [])} | {"Y": "inner1"}),
                (inverter, {"A": "inner1", "Y": "Y"})]

    # One AND or OR gate a group, then a three-input NOR or NAND
    gates = []
    final = smallest({"AOI": "NOR3", "OAI": "NAND3"}[kind], "ABC", flavor, cells, lef, banned, dont_use)
    if final is None:
        return None
    final_pins = {"Y": "Y"}
    for letter, group in zip("ABC", pins):
        if len(group) == 1:
            final_pins[letter] = group[0]
            continue
        gate_inputs = "ABCDE"[:len(group)]
        gate = smallest({"AOI": "AND", "OAI": "OR"}[kind] + str(len(group)), gate_inputs, flavor, cells, lef,
                        banned, dont_use)
        if gate is None:
            return None
        inner = f"inner{len(gates) + 1}"
        gates.append((gate, dict(zip(gate_inputs, group)) | {"Y": inner}))
        final_pins[letter] = inner
    return gates + [(final, final_pins)]


def check_structure(name, structure, cells, reference, inputs):
    trees = {gate: parse_function(cells[gate]["outputs"]["Y"]) for gate, _ in structure}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for gate, connections in structure:
            local = {pin: values[signal] for pin, signal in connections.items() if pin != "Y"}
            values[connections["Y"]] = evaluate(trees[gate], local)
        if values["Y"] != reference(values):
            raise KitError(f"the replacement of {name} differs from it at {dict(zip(inputs, bits))}")


# LAYER RC
LAYER_LINE = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
VIA_LINE = re.compile(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$")
WIRE_LINE = re.compile(r"^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")


def read_layer_rc(path):
    entries = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        for pattern, prefix in ((LAYER_LINE, ""), (WIRE_LINE, "wire "), (VIA_LINE, "via ")):
            match = pattern.match(line)
            if match:
                try:
                    values = tuple(float(value) for value in match.groups()[1:])
                except ValueError:
                    raise KitError(f"{path}:{number}: unparsed number: {line.strip()}")
                entries[prefix + match[1]] = values + (number, match)
                break
        else:
            raise KitError(f"{path}:{number}: unparsed line: {line.strip()}")
    return entries


def raised_layers(first, last):
    return [f"M{index}" for index in range(first, last + 1)]


def scale_layer_rc(path, first, last, factor):
    entries = read_layer_rc(path)
    lines = read_text(path).splitlines()
    layers = raised_layers(first, last)
    for layer in layers:
        if layer not in entries:
            raise KitError(f"{path}: no set_layer_rc line for {layer}")
    # The estimator's average signal and clock wires blend M2 to M7, the flow's signal layers, so they take the
    # same factor.
    for key in layers + ["wire signal", "wire clock"]:
        if key not in entries:
            raise KitError(f"{path}: no line for {key}")
        *_, number, match = entries[key]
        line = lines[number - 1]
        start, end = match.span(3)
        lines[number - 1] = line[:start] + f"{float(match[3]) * factor:.5E}" + line[end:]
    return entries, "\n".join(lines) + "\n"


def check_layer_rc(before, after_path, first, last, factor):
    after = read_layer_rc(after_path)
    raised = set(raised_layers(first, last)) | {"wire signal", "wire clock"}
    if set(before) != set(after):
        raise KitError(f"{after_path}: entries differ from the kit's: {sorted(set(before) ^ set(after))}")
    for key, values in before.items():
        new = after[key]
        if values[0] != new[0]:
            raise KitError(f"{after_path}: resistance of {key} changed")
        if key.startswith("via "):
            continue
        expected = values[1] * factor if key in raised else values[1]
        if abs(new[1] - expected) > 1e-5 * abs(expected):
            state = "left unscaled" if key in raised else "changed"
            raise KitError(f"{after_path}: capacitance of {key} {state}: {values[1]:g} -> {new[1]:g}")


# EXTRACTION RULES
def capacitance_rows(lines):
    heading = None
    in_table = False
    for number, line in enumerate(lines, 1):
        match = scale_rcx.HEADING.match(line)
        if match:
            heading = (int(match[1]), match[2])
        if line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and heading and heading[1] in scale_rcx.CAPACITANCE_KINDS:
            yield number, heading[0], line.split()


def check_rules(before, after, path, first, last, factor):
    if len(before) != len(after):
        raise KitError(f"{path}: {len(after)} lines against the kit's {len(before)}")
    raised = dict.fromkeys(range(first, last + 1), 0)
    rows_after = {number: fields for number, _, fields in capacitance_rows(after)}
    for number, layer, fields in capacitance_rows(before):
        if len(fields) != 4:
            raise KitError(f"{path}:{number}: unparsed line: {before[number - 1].strip()}")
        new = rows_after.get(number)
        if new is None or new[0] != fields[0] or new[3] != fields[3]:
            raise KitError(f"{path}:{number}: distance or resistance changed")
        for column in (1, 2):
            old, value = float(fields[column]), float(new[column])
            expected = old * factor if first <= layer <= last else old
            if abs(value - expected) > 1e-5 * abs(expected):
                raise KitError(f"{path}:{number}: Metal {layer} capacitance {old:g} became {value:g}")
            if first <= layer <= last and old != 0:
                raised[layer] += 1
    for layer, count in raised.items():
        if count == 0:
            raise KitError(f"{path}: Metal {layer} left unscaled, no capacitance table raised")
    for number, (old, new) in enumerate(zip(before, after), 1):
        if number not in rows_after and old != new:
            raise KitError(f"{path}:{number}: a line outside the capacitance tables changed")
    return raised


# TCL OUTPUT
def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_structure(structure):
    gates = []
    for master, connections in structure:
        pins = " ".join(f"{pin} {signal}" for pin, signal in connections.items())
        gates.append(f"{{{master} {{{pins}}}}}")
    return "{" + " ".join(gates) + "}"


def main():
    parser = argparse.ArgumentParser(description="Build the revised ASAP7 kit: banned cells, raised RC.")
    parser.add_argument("--platform", required=True, help="the ORFS asap7 platform folder")
    parser.add_argument("--pdk", required=True, help="the ASAP7 kit folder, for the cells' netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", default="2-7", help="first and last metal whose capacitance rises")
    parser.add_argument("--factor", type=float, default=1.12)
    parser.add_argument("--dont-use", nargs="*", default=[], help="the flow's own dont_use patterns")
    arguments = parser.parse_args()

    platform = pathlib.Path(arguments.platform)
    pdk = pathlib.Path(arguments.pdk)
    out = pathlib.Path(arguments.out)
    first, last = (int(value) for value in arguments.layers.split("-"))
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out / name).unlink(missing_ok=True)

    try:
        # CELLS OF THE KIT
        lef = {}
        lef_files = sorted((platform / "lef").glob("asap7sc7p5t_*.lef"))
        liberty_files = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*.lib*"))
        netlist_files = sorted((pdk / "netlist").glob("asap7sc7p5t_28_*.cdl"))
        for kind, files in (("LEF", lef_files), ("Liberty", liberty_files), ("CDL", netlist_files)):
            if not files:
                raise KitError(f"no standard-cell {kind} files found under {platform if kind != 'CDL' else pdk}")
        for path in lef_files:
            lef.update(read_lef(path))
        cells = {}
        for path in liberty_files:
            read_liberty(path, cells)
        netlist_cells = set()
        for path in netlist_files:
            netlist_cells.update(re.findall(r"^\.SUBCKT\s+(\S+)", read_text(path), re.M | re.I))

        names = set(lef) | set(cells) | netlist_cells
        unnamed = sorted(name for name in names if flavor_of(name)[0] is None)
        if unnamed:
            raise KitError(f"cells without an ASAP7 flavor suffix: {' '.join(unnamed[:5])}")

        # BAN BY RULE
        banned = {}
        for name in sorted(names):
            base, flavor = flavor_of(name)
            grouped = GROUPED.match(base)
            if grouped and len(grouped[2]) >= 3:
                if not THREE_GROUPS.match(base):
                    raise KitError(f"{name}: unparsed input groups")
                banned[name] = f"{grouped[1]} with three input groups"
            if flavor != "SL":
                continue
            if name in cells:
                state = cells[name]["state"]
                if base.startswith(STATE_NAMES) and state is None:
                    raise KitError(f"{name} is named as a sequential cell but its Liberty gives it no state")
            elif base.startswith(STATE_NAMES):
                state = "sequential cell, LEF only"
            elif name in lef and lef[name]["pins"] - SUPPLY_PINS:
                raise KitError(f"{name} is in the LEF but in no Liberty file, so its state is unknown")
            else:
                # Fill, decap and tap cells have supply pins alone and no Liberty view.
                state = None
            if state:
                banned[name] = f"SLVT {state}"

        # SEQUENTIAL TWINS
        twins = {}
        for name, reason in banned.items():
            if not reason.startswith("SLVT"):
                continue
            base, _ = flavor_of(name)
            if name not in lef:
                raise KitError(f"{name} has no LEF, so no twin can be placed on its footprint")
            for flavor in TWIN_FLAVORS:
                twin = f"{base}_ASAP7_75t_{flavor}"
                if twin in lef and (twin in cells) == (name in cells):
                    break
            else:
                raise KitError(f"{name} has no LVT or RVT twin with the same views, so it would stay in use")
            if lef[twin]["size"] != lef[name]["size"] or lef[twin]["pins"] != lef[name]["pins"]:
                raise KitError(f"{twin} differs from {name} in size or pins, so it cannot be swapped in place")
            for key in ("inputs", "outputs", "state", "state_text"):
                if name in cells and cells[twin][key] != cells[name][key]:
                    raise KitError(f"{twin} differs from {name} in its Liberty {key}")
            twins[name] = twin

        # THREE-GROUP REPLACEMENTS
        structures = {}
        for name, reason in banned.items():
            if reason.startswith("SLVT") or name not in cells:
                continue
            base, _ = flavor_of(name)
            match = THREE_GROUPS.match(base)
            groups = tuple(int(digit) for digit in match["groups"])
            cell = cells[name]
            pins = group_pins(name, groups, cell["inputs"])
            inputs = sum(pins, [])
            if list(cell["outputs"]) != ["Y"]:
                raise KitError(f"{name}: outputs {list(cell['outputs'])}, not Y alone")
            reference = three_group_function(match["kind"], pins)
            tree = parse_function(cell["outputs"]["Y"])
            for bits in itertools.product((False, True), repeat=len(inputs)):
                values = dict(zip(inputs, bits))
                if evaluate(tree, values) != reference(values):
                    raise KitError(f"{name}: Liberty function '{cell['outputs']['Y']}' is not that of its name")
            structure = structure_for(name, match["kind"], pins, cells, lef, banned, arguments.dont_use)
            if structure is None:
                raise KitError(f"{name} has no replacement from legal cells, so it would stay in use")
            check_structure(name, structure, cells, reference, inputs)
            structures[name] = structure

        usable_banned = [name for name in banned
                         if name in cells and name not in twins and name not in structures]
        if usable_banned:
            raise KitError(f"banned cells left without a replacement: {' '.join(usable_banned)}")

        # LAYER RC
        factor = arguments.factor
        layer_entries, layer_text = scale_layer_rc(platform / "setRC.tcl", first, last, factor)
        (out / "layer_rc.tcl.partial").write_text(layer_text)
        check_layer_rc(layer_entries, out / "layer_rc.tcl.partial", first, last, factor)

        # EXTRACTION RULES
        rules_before = read_text(platform / "rcx_patterns.rules").splitlines(keepends=True)
        rules_after, changed = scale_rcx.scale(rules_before, first, last, factor)
        (out / "rcx_patterns.rules.partial").write_text("".join(rules_after))
        raised_rows = check_rules(rules_before, rules_after, out / "rcx_patterns.rules", first, last, factor)
    except KitError as error:
        for name in OUTPUTS:
            (out / f"{name}.partial").unlink(missing_ok=True)
        print(f"kit_update: {error}")
        print("KIT UPDATE FAIL")
        return 1

    # OUTPUT
    (out / "layer_rc.tcl.partial").rename(out / "layer_rc.tcl")
    (out / "rcx_patterns.rules.partial").rename(out / "rcx_patterns.rules")
    (out / "banned_cells.txt").write_text("".join(f"{name} {reason}\n" for name, reason in sorted(banned.items())))
    revision = [
        f"set kit_capacitance_factor {factor}",
        f"set kit_raised_layers {tcl_list(raised_layers(first, last))}",
        f"set kit_banned_cells {tcl_list(sorted(banned))}",
        "set kit_twins {",
        *(f"    {name} {twin}" for name, twin in sorted(twins.items())),
        "}",
        "set kit_structures {",
        *(f"    {name} {tcl_structure(structure)}" for name, structure in sorted(structures.items())),
        "}",
    ]
    (out / "kit_revision.tcl").write_text("\n".join(revision) + "\n")

    report = [f"Revised kit from {platform} and {pdk}", ""]
    kinds = {}
    for name, reason in banned.items():
        kinds.setdefault(reason, []).append(name)
    report.append(f"{len(banned)} banned cells of {len(names)}:")
    for reason, members in sorted(kinds.items()):
        report.append(f"  {len(members):4d}  {reason}")
    report.append(f"{len(twins)} sequential twins, {len(structures)} replacement structures, each checked on its "
                  "truth table")
    report.append("")
    report.append(f"{'layer':<12} {'capacitance':>12} {'revised':>12}")
    for key in raised_layers(first, last) + ["wire signal", "wire clock"]:
        value = layer_entries[key][1]
        report.append(f"{key:<12} {value:12.5E} {value * factor:12.5E}")
    report.append("")
    report.append(f"{changed} capacitances raised in the extraction rules, by layer: "
                  + ", ".join(f"Metal {layer} {count}" for layer, count in raised_rows.items()))
    (out / "kit_update.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print("KIT UPDATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
