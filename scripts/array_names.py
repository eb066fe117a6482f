#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

# The first unpacked range of a slang type, such as logic[15:0]$[0:3] or logic$[0:2][0:1].
UNPACKED = re.compile(r"\$\[(-?\d+):(-?\d+)\](?:\[-?\d+:-?\d+\])*$")


class NamingError(Exception):
    pass


# SLANG READS
def run_yosys(yosys, script, workdir):
    path = pathlib.Path(workdir) / "read.ys"
    path.write_text(script)
    result = subprocess.run([yosys, "-q", "-s", str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise NamingError(f"yosys failed on {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout


def read_command(liberty, slang_args, extra):
    for argument in liberty + slang_args:
        if not argument or any(character.isspace() for character in argument):
            raise NamingError(f"cannot pass argument '{argument}' through a Yosys script")
    cells = [f"read_liberty -lib {path}" for path in liberty]
    return "\n".join(cells + [" ".join(["read_slang", *extra, *slang_args])])


def read_design(yosys, liberty, slang_args, top, workdir):
    output = pathlib.Path(workdir) / "memories.json"
    text = run_yosys(yosys, "\n".join([
        read_command(liberty, slang_args, ["--dump-ast"]),
        f"hierarchy -top {top}",
        "memory_collect",
        "select t:$mem_v2",
        f"write_json -selected {output}",
        "",
    ]), workdir)

    memories = []
    for module, content in json.loads(output.read_text())["modules"].items():
        for cell in content.get("cells", {}).values():
            parameters = cell["parameters"]
            memid = parameters["MEMID"]
            if not memid.startswith("\\") or int(parameters["WR_PORTS"], 2) == 0:
                continue
            memid = memid[1:]
            scope = cell["attributes"].get("hdlname", memid).split(" ")
            memories.append({
                "module": module,
                "memid": memid,
                "scope": tuple(scope),
                "size": int(parameters["SIZE"], 2),
                "offset": int(parameters["OFFSET"], 2),
                "width": int(parameters["WIDTH"], 2),
            })

    start = text.find("{")
    if start < 0:
        raise NamingError("slang wrote no syntax tree")
    tree, _ = json.JSONDecoder().raw_decode(text[start:])
    return memories, declared_types(tree)


def declared_types(tree):
    # Declared types by Yosys module name and scope within the module. A module that Yosys keeps in hierarchy is
    # named after its definition and the path of its first instance (gain_engine$horehound.engine).
    types = {}

    def visit(members, module, path, scope):
        for member in members or []:
            kind = member.get("kind")
            name = member.get("name", "")
            if kind in ("Variable", "Net") and "type" in member:
                types[(module, scope + (name,))] = member["type"]
            elif kind == "Instance":
                body = member["body"]
                instance_path = path + (name,)
                child = body["name"] if not path else f"{body['name']}${'.'.join(instance_path)}"
                visit(body.get("members"), child, instance_path, ())
            elif kind == "GenerateBlockArray":
                loop_variable = member.get("loopVariable", "").split(" ")[-1]
                for block in member.get("members") or []:
                    if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                        continue
                    values = [item.get("value") for item in block.get("members") or []
                              if item.get("kind") == "Parameter" and item.get("name") == loop_variable]
                    if len(values) != 1:
                        continue
                    element = f"{name}[{values[0]}]"
                    visit(block.get("members"), module, path + (element,), scope + (element,))
            elif kind == "GenerateBlock" and name and not member.get("isUninstantiated"):
                visit(member.get("members"), module, path + (name,), scope + (name,))

    visit([member for member in tree.get("members") or [] if member.get("kind") == "Instance"], None, (), ())
    return types


# NAMES
# slang flattens an unpacked array as it would the packed array of the same ranges, so the element of the left
# bound takes the top bits. The sign-off's read keeps the array as a memory and names bit b of element a
# NAME[a][b], or NAME[a] for one-bit words. Inner ranges are packed into the word the same way.
def array_names(memory, declared):
    size = memory["size"]
    width = memory["width"]
    low = memory["offset"]
    high = low + size - 1
    match = UNPACKED.search(declared)
    if not match:
        raise NamingError(f"{memory['module']} {memory['memid']}: no unpacked range in type {declared}")
    left, right = int(match.group(1)), int(match.group(2))
    if sorted((left, right)) != [low, high]:
        raise NamingError(f"{memory['module']} {memory['memid']}: type {declared} against {size} words from {low}")
    ascending = left <= right

    names = []
    for address in range(low, high + 1):
        slot = high - address if ascending else address - low
        for bit in range(width):
            final = f"{memory['memid']}[{address}][{bit}]" if width > 1 else f"{memory['memid']}[{address}]"
            names.append((slot * width + bit, final))
    return names


def pattern(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def write_plan(memories, types, script_path, table_path):
    lines = []
    table = ["module\tsynthesis\tsign-off"]
    for module in sorted({memory["module"] for memory in memories}):
        lines.append(f"cd {module}")
        for memory in sorted((item for item in memories if item["module"] == module), key=lambda item: item["memid"]):
            declared = types.get((module, memory["scope"]))
            if declared is None:
                raise NamingError(f"{module} {memory['memid']}: declaration not found in the syntax tree")
            memid = memory["memid"]
            lines += [f"select -assert-count 1 w:{pattern(memid)}", f"splitnets w:{pattern(memid)}"]
            table += [f"{module}\t{memid}[{flat}]\t{final}" for flat, final in array_names(memory, declared)]
        lines.append("cd ..")
    pathlib.Path(script_path).write_text("\n".join(lines) + "\n")
    pathlib.Path(table_path).write_text("\n".join(table) + "\n")
    return len(table) - 1


# RENAME
# Applied to the design written as RTLIL after the split, where every array bit is a wire of its own. Yosys' rename
# command searches the module's wires one by one, which took five minutes for the 6,500 bits of this design.
def read_table(table_path):
    table = {}
    rows = pathlib.Path(table_path).read_text().splitlines()
    if not rows or rows[0] != "module\tsynthesis\tsign-off":
        raise NamingError(f"{table_path}: not a table of array names")
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != 3:
            raise NamingError(f"{table_path}:{number}: expected three fields")
        module, flat, final = fields
        renames = table.setdefault(module, {})
        if flat in renames:
            raise NamingError(f"{table_path}:{number}: {module} {flat} renamed twice")
        renames["\\" + flat] = "\\" + final
    return table


def rename_rtlil(table, source, target):
    token = re.compile(r"(?<=\s)\\\S+")
    output = []
    module = None
    declared = set()
    renames = {}
    for number, line in enumerate(pathlib.Path(source).read_text().splitlines(keepends=True), start=1):
        if line.startswith("module "):
            module = line.split()[1][1:]
            renames = table.get(module, {})
            declared = set()
        elif line.rstrip("\n") == "end" and module is not None:
            missing = set(renames) - declared
            if missing:
                raise NamingError(f"{source}: module {module} has no wire {sorted(missing)[0][1:]}")
            kept = declared - set(renames)
            clashes = kept & set(renames.values())
            if clashes:
                raise NamingError(f"{source}: module {module} already has a wire {sorted(clashes)[0][1:]}")
            module = None
            renames = {}
        elif line.lstrip().startswith("wire ") and module is not None:
            declared.add(line.split()[-1])
        if renames:
            line = token.sub(lambda match: renames.get(match.group(), match.group()), line)
        output.append(line)
    if module is not None:
        raise NamingError(f"{source}: module {module} has no end")
    unused = set(table) - {line.split()[1][1:] for line in output if line.startswith("module ")}
    if unused:
        raise NamingError(f"{source}: no module {sorted(unused)[0]}")
    pathlib.Path(target).write_text("".join(output))
    return sum(len(renames) for renames in table.values())


def main():
    parser = argparse.ArgumentParser(description="Give register array bits the names of the RTL's memory words.")
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan", help="read the RTL with memories kept, write the split script and the table")
    plan.add_argument("--yosys", default="yosys")
    plan.add_argument("--top", required=True)
    plan.add_argument("--script", required=True, help="Yosys script that splits every array into bits")
    plan.add_argument("--table", required=True, help="tab-separated list of every rename")
    plan.add_argument("--liberty", action="append", default=[], help="cell library read as black boxes")
    plan.add_argument("slang_args", nargs=argparse.REMAINDER, help="read_slang arguments and files, after --")
    apply = commands.add_parser("apply", help="rename the split bits of an RTLIL design")
    apply.add_argument("--table", required=True)
    apply.add_argument("source")
    apply.add_argument("target")
    arguments = parser.parse_args()

    try:
        if arguments.command == "plan":
            slang_args = [argument for argument in arguments.slang_args if argument != "--"]
            if "--no-implicit-memories" in slang_args:
                raise NamingError("the memory read must keep implicit memories")
            with tempfile.TemporaryDirectory(prefix="array_names.") as workdir:
                memories, types = read_design(arguments.yosys, arguments.liberty, slang_args, arguments.top, workdir)
            count = write_plan(memories, types, arguments.script, arguments.table)
            print(f"array_names: {len(memories)} register arrays, {count} bits in {arguments.table}")
        else:
            count = rename_rtlil(read_table(arguments.table), arguments.source, arguments.target)
            print(f"array_names: {count} bits renamed in {arguments.target}")
    except (OSError, KeyError, ValueError, NamingError) as error:
        print(f"array_names: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
