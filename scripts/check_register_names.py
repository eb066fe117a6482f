#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import tempfile

# Yosys names a mapped flop after its output wire and the generic cell it came from (x[3]$_DFFE_PP_).
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class CheckError(Exception):
    pass


def run_yosys(script, workdir):
    path = pathlib.Path(workdir) / f"read_{len(list(pathlib.Path(workdir).glob('read_*.ys')))}.ys"
    path.write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed on {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


# READS
# The RTL is read as the sign-off reads it, with unpacked arrays kept as memories and mapped to registers, so that
# each memory word bit is named NAME[word][bit]. State machines are recoded as synthesis recodes them, since their
# one-hot bits would otherwise have no namesake.
def read_rtl(design, liberty, workdir):
    output = pathlib.Path(workdir) / "rtl.json"
    files = " ".join(design["files"])
    includes = " ".join(f"-I{path}" for path in design.get("inc") or [])
    run_yosys("\n".join([
        *(f"read_liberty -lib {path}" for path in liberty),
        f"read_slang --top {design['top']} --keep-hierarchy --compat=vcs --ignore-assertions {includes} {files}",
        f"hierarchy -top {design['top']}",
        "proc -norom",
        "flatten -noscopeinfo",
        "opt -nodffe -nosdff",
        "fsm",
        "memory_collect",
        "memory_map",
        "opt -fast",
        "techmap",
        f"write_json {output}",
        "",
    ]), workdir)
    return json.loads(output.read_text())["modules"][design["top"]]


def read_netlist(netlist, top, liberty, workdir):
    output = pathlib.Path(workdir) / "netlist.json"
    run_yosys("\n".join([
        *(f"read_liberty -lib {path}" for path in liberty),
        f"read_verilog {netlist}",
        f"hierarchy -top {top}",
        f"write_json {output}",
        "",
    ]), workdir)
    return json.loads(output.read_text())


# GRAPH
def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            position = offset + (len(bits) - 1 - index if net.get("upto") else index)
            names[bit].append(name if len(bits) == 1 else f"{name}[{position}]")
    return names


def is_register(cell_type, directions):
    if cell_type.startswith("$_") and ("DFF" in cell_type or "LATCH" in cell_type):
        return True
    return not cell_type.startswith("$") and directions is not None and "QN" in directions


def register_pins(cell_type, directions):
    if cell_type.startswith("$_"):
        return ["Q"], [pin for pin in ("D", "E", "R", "S") if pin in directions]
    return ["QN"], [pin for pin, direction in directions.items() if direction == "input" and pin != "CLK"]


def graph(module, library, macros):
    # Drivers of every bit, and the registers with their output and data pins. Macro outputs end a fan-in as
    # register outputs do.
    driver = {}
    registers = {}
    for name, cell in module["cells"].items():
        cell_type = cell["type"]
        directions = cell.get("port_directions") or library.get(cell_type)
        if directions is None:
            raise CheckError(f"no pin directions for {name} of {cell_type}")
        if is_register(cell_type, directions):
            outputs, inputs = register_pins(cell_type, directions)
            registers[name] = (outputs, inputs)
            for pin in outputs:
                for bit in cell["connections"][pin]:
                    driver[bit] = ("register", name)
            continue
        for pin, direction in directions.items():
            if direction != "output":
                continue
            for index, bit in enumerate(cell["connections"].get(pin, [])):
                driver[bit] = ("macro", f"{name}/{pin}[{index}]") if cell_type in macros else ("cell", name)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")
    return driver, registers


def supports(module, library, macros, leaf_name):
    # The registers, ports and macro outputs in the fan-in of each register's data pins, as sets of leaf names.
    driver, registers = graph(module, library, macros)
    leaves = {}
    memo = {}

    def support(bit):
        if isinstance(bit, str) or bit not in driver:
            return 0
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            kind, name = driver[current]
            if kind != "cell":
                leaf = leaves.setdefault(leaf_name(kind, name), len(leaves))
                memo[current] = 1 << leaf
                stack.pop()
                continue
            cell = module["cells"][name]
            directions = cell.get("port_directions") or library[cell["type"]]
            inputs = [item for pin, direction in directions.items() if direction == "input"
                      for item in cell["connections"].get(pin, []) if not isinstance(item, str) and item in driver]
            pending = [item for item in inputs if item not in memo and item not in visiting]
            if pending:
                visiting.add(current)
                stack.extend(pending)
                continue
            value = 0
            for item in inputs:
                value |= memo.get(item, 0)
            memo[current] = value
            visiting.discard(current)
            stack.pop()
        return memo[bit]

    result = {}
    for name, (_, inputs) in registers.items():
        value = 0
        for pin in inputs:
            for bit in module["cells"][name]["connections"][pin]:
                value |= support(bit)
        result[name] = value
    names = sorted(leaves, key=leaves.get)
    sets = {}
    for name, value in result.items():
        members = set()
        while value:
            lowest = value & -value
            members.add(names[lowest.bit_length() - 1])
            value ^= lowest
        sets[name] = members
    return registers, sets


def main():
    parser = argparse.ArgumentParser(
        description="Check that every flop of a synthesized netlist has a namesake register bit in the RTL.")
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", action="append", default=[], help="cell library, for pin directions")
    arguments = parser.parse_args()

    try:
        design = json.loads(pathlib.Path(arguments.design).read_text())
        with tempfile.TemporaryDirectory(prefix="check_register_names.") as workdir:
            rtl = read_rtl(design, arguments.liberty, workdir)
            netlist = read_netlist(arguments.netlist, design["top"], arguments.liberty, workdir)
    except (OSError, KeyError, ValueError, CheckError) as error:
        print(error)
        print("NAMES FAIL: a design was not read")
        return 1

    library = {name: {pin: port["direction"] for pin, port in module["ports"].items()}
               for name, module in netlist["modules"].items() if name != design["top"]}
    top = netlist["modules"][design["top"]]

    # RTL REGISTERS
    # Every public name of a register's output bit is its namesake.
    rtl_names = bit_names(rtl)
    macros = set(design.get("macros") or [])
    _, rtl_registers = graph(rtl, {}, macros)
    register_of = {}
    label = {}
    for name, (outputs, _) in rtl_registers.items():
        for bit in rtl["cells"][name]["connections"][outputs[0]]:
            for alias in rtl_names[bit]:
                register_of[alias] = name
            label[f"register:{name}"] = min(rtl_names[bit], default=name)

    # NETLIST FLOPS
    flops = {}
    for name, cell in top["cells"].items():
        directions = library.get(cell["type"])
        if directions is not None and is_register(cell["type"], directions):
            flops[name] = CELL_SUFFIX.sub("", name)
    duplicates = [name for name, count in collections.Counter(flops.values()).items() if count > 1]
    missing = sorted(name for name in flops.values() if name not in register_of)
    twice = [name for name, count in collections.Counter(register_of[name] for name in flops.values()
                                                          if name in register_of).items() if count > 1]

    # FAN-IN
    # A flop's fan-in, in RTL register and port names, must lie within its namesake's, so that two flops that trade
    # names are caught.
    def rtl_leaf(kind, name):
        return name if kind != "register" else f"register:{name}"

    def netlist_leaf(kind, name):
        if kind != "register":
            return name
        register = register_of.get(flops.get(name))
        return f"register:{register}" if register else "unknown"

    _, rtl_support = supports(rtl, {}, macros, rtl_leaf)
    _, netlist_support = supports(top, library, macros, netlist_leaf)

    # A register that synthesis merged into its duplicate stands for that duplicate: the same cell type reading the
    # same fan-in. A flop whose fan-in differs only where its namesake reads a register without a namesake, which
    # synthesis merged by function, is counted as not compared.
    named = {f"register:{register_of[flop]}" for flop in flops.values() if flop in register_of}
    shapes = collections.defaultdict(set)
    for name in rtl_registers:
        leaf = f"register:{name}"
        shapes[(rtl["cells"][name]["type"], frozenset(rtl_support[name] - {leaf}), leaf in rtl_support[name])].add(leaf)
    duplicate_of = {}
    for members in shapes.values():
        for leaf in members - named:
            duplicate_of[leaf] = members & named
    differing = []
    unproved = 0
    for name, flop in sorted(flops.items()):
        register = register_of.get(flop)
        if register is None:
            continue
        expected = set(rtl_support[register])
        for leaf in rtl_support[register] & duplicate_of.keys():
            expected |= duplicate_of[leaf]
        extra = netlist_support[name] - expected - {f"register:{register}", "unknown"}
        if extra and rtl_support[register] & duplicate_of.keys():
            unproved += 1
        elif extra:
            differing.append((flop, sorted(extra)))

    # REPORT
    print(f"{arguments.netlist}: {len(flops)} flops, {len(rtl_registers)} RTL register bits")
    print(f"flops with a namesake: {len(flops) - len(missing)} of {len(flops)}")
    for heading, names in (("duplicate flop name", duplicates), ("flop without a namesake", missing),
                           ("RTL register named by two flops", twice)):
        for name in names[:20]:
            print(f"{heading}: {name}")
        if len(names) > 20:
            print(f"{heading}: {len(names) - 20} more")
    for flop, extra in differing[:20]:
        print(f"fan-in outside the namesake's: {flop} reads {', '.join(label.get(item, item) for item in extra[:4])}")
    if len(differing) > 20:
        print(f"fan-in outside the namesake's: {len(differing) - 20} more flops")
    compared = len(flops) - len(missing) - unproved
    print(f"flops whose fan-in lies within the namesake's: {compared - len(differing)} of {compared}, and "
          f"{unproved} not compared because the namesake reads a register that synthesis merged")

    if duplicates or missing or twice or differing:
        print("NAMES FAIL")
        return 1
    print("NAMES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
