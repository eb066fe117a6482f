#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>L|R|SL|SRAM)$")
COMPONENT = re.compile(r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<rest>.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(?P<status>PLACED|FIXED|COVER)\s*\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s*(?P<orient>\S+)")


class DefError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no {name} section")
    entries = [" ".join(entry.split()) for entry in match[2].split(";") if entry.strip()]
    if len(entries) != int(match[1]):
        raise DefError(f"{path}: {name} announces {match[1]} entries and holds {len(entries)}")
    return entries


def read_def(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise DefError(f"missing file {path}")
    text = path.read_text()
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise DefError(f"{path}: no DIEAREA")

    components = {}
    for entry in section(text, "COMPONENTS", path):
        match = COMPONENT.match(entry)
        if not match:
            raise DefError(f"{path}: unparsed component: {entry[:80]}")
        place = PLACEMENT.search(match["rest"])
        if not place:
            raise DefError(f"{path}: component {match['name']} is not placed")
        components[match["name"]] = (match["master"], (int(place["x"]), int(place["y"])), place["orient"],
                                     place["status"])

    pins = {}
    for entry in section(text, "PINS", path):
        match = re.match(r"^-\s+(\S+)\s", entry)
        if not match:
            raise DefError(f"{path}: unparsed pin: {entry[:80]}")
        pins[match[1]] = entry
    return " ".join(die[1].split()), components, pins


def frozen_failures(frozen_die, frozen, frozen_pins, eco_die, eco, eco_pins, arguments):
    failures = []
    # OUTLINE, PINS AND MACROS
    if frozen_die != eco_die:
        failures.append(f"die area {eco_die}, frozen {frozen_die}")
    moved_pins = sorted(name for name in frozen_pins if eco_pins.get(name) != frozen_pins[name])
    added_pins = sorted(set(eco_pins) - set(frozen_pins))
    print(f"pins unmoved: {len(frozen_pins) - len(moved_pins)} of {len(frozen_pins)}, added: {len(added_pins)}")
    if moved_pins or added_pins:
        failures.append(f"pins moved or changed: {' '.join((moved_pins + added_pins)[:5])}")

    macros = sorted(name for name, (master, *_) in frozen.items() if master in arguments.macro_masters)
    moved_macros = [name for name in macros if name not in eco or eco[name][:3] != frozen[name][:3]]
    print(f"macros unmoved: {len(macros) - len(moved_macros)} of {len(macros)}")
    if not macros:
        failures.append("no macro of the given masters in the frozen DEF")
    for name in moved_macros:
        was = frozen[name][1:3]
        now = eco[name][1:3] if name in eco else "removed"
        failures.append(f"macro {name} moved from {was} to {now}")

    # LOGIC CELLS UNMOVED
    # A cell keeps its place when its name, origin and orientation are the frozen ones; a resize in place counts.
    logic = [name for name, (master, *_) in frozen.items()
             if CELL.match(master) and not master.startswith(PHYSICAL_ONLY)]
    unmoved = sum(1 for name in logic if name in eco and eco[name][1:3] == frozen[name][1:3])
    share = 100.0 * unmoved / len(logic) if logic else 0.0
    print(f"logic cells unmoved: {unmoved} of {len(logic)} ({share:.2f}%)")
    if share < arguments.min_unmoved:
        failures.append(f"{share:.2f}% of the frozen logic cells unmoved, below {arguments.min_unmoved:g}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold an ECO's DEF to its own targets against the frozen DEF.")
    parser.add_argument("--frozen", help="frozen DEF; without it only banned instances and the SLVT share are held")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True, help="banned_cells.txt of the revised kit")
    parser.add_argument("--macro-masters", nargs="+", required=True)
    parser.add_argument("--min-unmoved", type=float, default=90.0, help="least share of logic cells unmoved, %%")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share of cells, %%")
    arguments = parser.parse_args()

    try:
        banned_path = pathlib.Path(arguments.banned)
        if not banned_path.is_file():
            raise DefError(f"missing file {banned_path}")
        banned = {line.split()[0] for line in banned_path.read_text().splitlines() if line.strip()}
        if not banned:
            raise DefError(f"{banned_path} lists no cell")
        if arguments.frozen:
            frozen_die, frozen, frozen_pins = read_def(arguments.frozen)
        eco_die, eco, eco_pins = read_def(arguments.eco)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"eco_targets: {error}")
        print("ECO TARGETS FAIL: a DEF or the banned list was not read")
        return 1

    failures = []
    print(f"frozen {arguments.frozen or 'none: outline, pins, macros and moves not held'}, ECO {arguments.eco}")

    # BANNED INSTANCES
    left = sorted(name for name, (master, *_) in eco.items() if master in banned)
    print(f"banned instances: {len(left)}")
    if left:
        failures.append(f"{len(left)} banned instances, first {left[0]} ({eco[left[0]][0]})")

    if arguments.frozen:
        failures += frozen_failures(frozen_die, frozen, frozen_pins, eco_die, eco, eco_pins, arguments)

    # SLVT SHARE
    flavors = {}
    for master, *_ in eco.values():
        match = CELL.match(master)
        if match and not master.startswith(PHYSICAL_ONLY):
            flavors[match["flavor"]] = flavors.get(match["flavor"], 0) + 1
    cells = sum(flavors.values())
    slvt = 100.0 * flavors.get("SL", 0) / cells if cells else 100.0
    print(f"SLVT share: {flavors.get('SL', 0)} of {cells} cells ({slvt:.2f}%)")
    if slvt > arguments.max_slvt:
        failures.append(f"SLVT {slvt:.2f}% of cells, above {arguments.max_slvt:g}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("ECO TARGETS FAIL")
        return 1
    print("ECO TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
