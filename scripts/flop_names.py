#!/usr/bin/env python3
"""Rename flops of a synthesized netlist by the rules of a table (flow/flop_names.tsv).

A flop instance is an escaped identifier '\\NAME$_TYPE_' at the start of an instance line. Each rule's pattern must
match the whole NAME of exactly the number of flops that the rule states, and no new name may clash with another
instance. Anything else stops the step with an error, so that a changed netlist cannot pass unrenamed."""
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^(\s+\S+\s+)\\(\S+?)(\$_[A-Z0-9_]+_)(\s+\()")


class RenameError(Exception):
    pass


def read_rules(path):
    rules = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit():
            raise RenameError(f"{path}:{number}: expected count, pattern and replacement separated by tabs")
        rules.append((int(fields[0]), re.compile(fields[1]), fields[2], number))
    if not rules:
        raise RenameError(f"{path}: no rule")
    return rules


def rename(rules, source, target):
    lines = pathlib.Path(source).read_text().splitlines(keepends=True)
    names = set()
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            names.add(match.group(2) + match.group(3))
    counts = [0] * len(rules)
    renamed = {}
    output = []
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            name = match.group(2)
            for index, (count, pattern, replacement, number) in enumerate(rules):
                if pattern.fullmatch(name):
                    new = pattern.sub(replacement, name) + match.group(3)
                    if new in names or new in renamed.values():
                        raise RenameError(f"rule on line {number}: {new} exists already")
                    renamed[name + match.group(3)] = new
                    counts[index] += 1
                    line = match.group(1) + "\\" + new + line[match.end(3):]
                    break
        output.append(line)
    for (count, pattern, replacement, number), found in zip(rules, counts):
        if found != count:
            raise RenameError(f"rule on line {number} ({pattern.pattern}) matched {found} flops, not {count}")
    pathlib.Path(target).write_text("".join(output))
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        renamed = rename(read_rules(arguments.table), arguments.source, arguments.target)
    except (OSError, RenameError) as error:
        print(f"flop_names: {error}")
        return 1
    print(f"flop_names: {len(renamed)} flops renamed in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
