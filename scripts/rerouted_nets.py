#!/usr/bin/env python3
"""Nets whose wires differ between the start and the result of a metal fix, whose cells must not."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from def_reader import open_text, statements  # noqa: E402


def read_wiring(path):
    """Wiring of every net and special net, as the words after the connections, and every component."""
    sections = {}
    with open_text(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if words and words[0] == "COMPONENTS":
                sections["COMPONENTS"] = {statement[1]: tuple(statement[2:]) for statement in statements(lines)
                                          if len(statement) > 2 and statement[0] == "-"}
            elif words and words[0] in ("NETS", "SPECIALNETS"):
                nets = {}
                for statement in statements(lines):
                    if len(statement) < 2 or statement[0] != "-":
                        continue
                    start = statement.index("+") if "+" in statement else len(statement)
                    nets[statement[1]] = tuple(statement[start:])
                sections[words[0]] = nets
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if section not in sections:
            raise SystemExit(f"rerouted: {path} has no {section} section")
    return sections


def read_touched(path):
    touched = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in ("touched", "router"):
            raise SystemExit(f"rerouted: {path}:{number}: cannot read '{line}'")
        touched[words[1]] = words[0]
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--final", required=True, help="DEF after the fix")
    parser.add_argument("--touched", required=True, help="nets whose wires the fix took out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = read_wiring(arguments.start)
    final = read_wiring(arguments.final)
    touched = read_touched(arguments.touched)

    changed = sorted(name for name in set(start["NETS"]) | set(final["NETS"])
                     if start["NETS"].get(name) != final["NETS"].get(name))
    special = sorted(name for name in set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])
                     if start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name))

    cells = sorted(name for name in set(start["COMPONENTS"]) | set(final["COMPONENTS"])
                   if start["COMPONENTS"].get(name) != final["COMPONENTS"].get(name))

    kinds = {"touched": [], "router": [], "moved": []}
    for name in changed:
        kinds[touched.get(name, "moved")].append(name)
    missing = sorted(set(touched) - set(changed))

    lines = [f"# Nets whose wires differ between {arguments.start} and {arguments.final}",
             "# touched: the fix changed its pins; router: taken out after a router stop; moved: the router's own choice"]
    for kind in ("touched", "router", "moved"):
        lines += [f"{kind} {name}" for name in kinds[kind]]
    for name in missing:
        lines.append(f"unchanged {name}")
    for name in special:
        lines.append(f"special {name}")
    for name in cells:
        lines.append(f"cell {name}")
    lines.append(f"nets rerouted {len(changed)}: {len(kinds['touched'])} touched by the fix, "
                 f"{len(kinds['router'])} after a router stop, {len(kinds['moved'])} moved by the router")
    lines.append(f"special nets changed {len(special)}")
    lines.append(f"cells {len(final['COMPONENTS'])}, changed {len(cells)}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    if cells:
        print(f"rerouted: {len(cells)} cells were added, removed, moved or resized, first {cells[0]}", file=sys.stderr)
        return 1
    if special:
        print(f"rerouted: the wiring of {len(special)} special nets changed, first {special[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
