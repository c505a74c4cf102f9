#!/usr/bin/env python3
"""Rename register instances of a synthesized netlist by a table of regular expressions."""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s+)(\S+)\s+(\\\S+ |\S+)\s*\($")


def read_rules(path):
    rules = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"eco_names: {path}:{number}: expected a pattern and a name")
        rules.append((re.compile(fields[0]), fields[1]))
    if not rules:
        sys.exit(f"eco_names: {path} holds no rule")
    return rules


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("rules", type=Path)
    args = parser.parse_args()

    rules = read_rules(args.rules)
    used = [0] * len(rules)
    lines = args.netlist.read_text().splitlines(keepends=True)
    names = set()
    for line in lines:
        match = INSTANCE.match(line.rstrip("\n"))
        if match:
            names.add(match.group(3).strip().lstrip("\\"))
    for index, line in enumerate(lines):
        match = INSTANCE.match(line.rstrip("\n"))
        if not match or match.group(2) in ("module", "input", "output", "wire", "inout"):
            continue
        name = match.group(3).strip().lstrip("\\")
        for number, (pattern, replacement) in enumerate(rules):
            if pattern.fullmatch(name):
                new = pattern.sub(replacement, name)
                if new in names:
                    sys.exit(f"eco_names: {new} exists already")
                lines[index] = f"{match.group(1)}{match.group(2)} {escape(new)} (\n"
                used[number] += 1
                break
    for number, count in enumerate(used):
        if count == 0:
            sys.exit(f"eco_names: rule {rules[number][0].pattern} matched no instance")
    args.netlist.write_text("".join(lines))
    print(f"eco_names: {sum(used)} instances renamed")


if __name__ == "__main__":
    main()
