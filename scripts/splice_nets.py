#!/usr/bin/env python3
"""The nets that a held route changed, taken from its DEF into the DEF of the edit."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from def_reader import open_text  # noqa: E402


def special_names(path):
    names = set()
    inside = False
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                return names
            elif inside and words[:1] == ["-"]:
                names.add(words[1])
    raise SystemExit(f"splice: {path} has no complete SPECIALNETS section")


def net_statements(path):
    """Text of the NETS section: the lines before it, each net's lines by name, the lines after."""
    before, after, nets, order = [], [], {}, []
    section = "before"
    current = None
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if section == "before":
                before.append(line)
                if words[:1] == ["NETS"]:
                    section = "nets"
            elif section == "nets":
                if words[:2] == ["END", "NETS"]:
                    section = "after"
                    after.append(line)
                    continue
                if words[:1] == ["-"]:
                    current = words[1]
                    order.append(current)
                    nets[current] = []
                if current is None:
                    raise SystemExit(f"splice: {path}: cannot read '{line.rstrip()}' in NETS")
                nets[current].append(line)
            else:
                after.append(line)
    if section != "after":
        raise SystemExit(f"splice: {path} has no complete NETS section")
    return before, nets, order, after


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True, help="DEF of the edit, every other net as it was")
    parser.add_argument("--routed", required=True, help="DEF of the held route")
    parser.add_argument("--nets", required=True, help="nets that the route was to change, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = {line.split()[-1] for line in pathlib.Path(arguments.nets).read_text().splitlines()
               if line.strip() and not line.startswith("#")}
    before, edit, order, after = net_statements(arguments.edit)
    _, routed, _, _ = net_statements(arguments.routed)

    missing = sorted(name for name in changed if name not in routed or name not in edit)
    if missing:
        raise SystemExit(f"splice: {len(missing)} changed nets missing, first {missing[0]}")

    # Held nets are special wires in the route's DEF and keep their wiring of the edit. Any
    # other net that the route changed all the same is taken too, and told.
    held = special_names(arguments.routed) - special_names(arguments.edit)
    others = sorted(name for name in routed
                    if name not in changed and name not in held and name in edit and routed[name] != edit[name])
    for name in others[:20]:
        print(f"splice: {name} changed in the route as well", file=sys.stderr)

    with open(arguments.out, "w") as out:
        out.writelines(before)
        for name in order:
            out.writelines(routed[name] if name in changed or name in others else edit[name])
        out.writelines(after)
    print(f"splice: {len(changed)} nets from the route, {len(others)} more that it changed, {len(held)} held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
