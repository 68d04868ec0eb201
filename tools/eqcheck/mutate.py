#!/usr/bin/env python3
# Mutated RTL for an equivalence proof

import argparse
import json
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)


def read_modules(files):
    modules = {}
    order = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        matches = list(MODULE.finditer(text))
        if not matches:
            sys.exit(f"mutate: no module in {path}")
        for match in matches:
            modules[match.group(1)] = match.group(0)
            order.append(match.group(1))
    return modules, order


def instance_pattern(name):
    return re.compile(r"^(\s*)(\w+)(\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?)\b(" + name + r")(\s*\()", re.M)


# Point the instances that match one path step at a copy of their module
def redirect(modules, order, parent, step, tag):
    matches = list(instance_pattern(step).finditer(modules[parent]))
    if not matches:
        sys.exit(f"mutate: no instance matching {step} in {parent}")
    kinds = {match.group(2) for match in matches}
    if len(kinds) != 1:
        sys.exit(f"mutate: instances matching {step} in {parent} are of several modules: {sorted(kinds)}")
    kind = kinds.pop()
    copy = f"{kind}__{tag}"
    if copy not in modules:
        modules[copy] = re.sub(r"^module\s+" + kind + r"\b", f"module {copy}", modules[kind], count=1, flags=re.M)
        order.append(copy)
    modules[parent] = instance_pattern(step).sub(lambda m: m.group(1) + copy + m.group(3) + m.group(4) + m.group(5),
                                                 modules[parent])
    print(f"mutate: {len(matches)} instance(s) {step} of {parent} now use {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("name")
    parser.add_argument("out_dir")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    with open(args.table) as handle:
        table = json.load(handle)
    entries = {entry["name"]: entry for entry in table["mutants"]}
    if args.name not in entries:
        sys.exit(f"mutate: {args.name} is not in {args.table}")
    entry = entries[args.name]
    modules, order = read_modules(args.files)

    # Follow the path from the top, copying each module on it
    tag = re.sub(r"\W", "_", args.name)
    leaf = table["top"]
    for step in entry.get("path", []):
        leaf = redirect(modules, order, leaf, step, tag)
    if entry.get("module"):
        leaf = entry["module"]

    # Apply each edit to the leaf once, and refuse one that does not match exactly once
    text = modules[leaf]
    for edit in entry["edits"]:
        count = text.count(edit["old"])
        if count != 1:
            sys.exit(f"mutate: '{edit['old']}' occurs {count} times in {leaf}, not once")
        text = text.replace(edit["old"], edit["new"])
    if entry.get("append"):
        text = re.sub(r"^endmodule\b", entry["append"].rstrip() + "\n\nendmodule", text, count=1, flags=re.M)
    if text == modules[leaf]:
        sys.exit(f"mutate: {args.name} left {leaf} unchanged")
    modules[leaf] = text
    print(f"mutate: {args.name}: {len(entry['edits'])} edit(s) in {leaf}")

    # Write one file for each module, in the order read
    os.makedirs(args.out_dir, exist_ok=True)
    paths = []
    for name in order:
        path = os.path.join(args.out_dir, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(modules[name] + "\n")
        paths.append(path)
    with open(os.path.join(args.out_dir, "files.txt"), "w") as handle:
        handle.write("\n".join(paths) + "\n")


if __name__ == "__main__":
    main()
