"""Footprint of an ECO: its DEF against the base DEF, cell by cell and net by net."""

import argparse
import json
import re
import sys

FILL = re.compile(r"__fill_\d+$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Components, nets (pins and wiring), pins, special nets and the die of a DEF."""
    cells = {}
    nets = {}
    special = {}
    pins = {}
    header = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                word = line.split(" ", 1)[0]
                if word in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    section = word
                elif word in ("DIEAREA", "ROW", "TRACKS", "UNITS"):
                    header.append(line.strip())
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = unescape(text.split()[1])
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", text)
                cells[name] = (words[2], place.group(1) if place else None,
                               (int(place.group(2)), int(place.group(3))) if place and place.group(2) else None,
                               place.group(4) if place else None)
            elif section == "NETS":
                body = text.split("+", 1)
                connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", body[0]))
                wiring = re.sub(r"\s+", " ", "+" + body[1]) if len(body) > 1 else ""
                nets[name] = (connections, wiring)
            elif section == "SPECIALNETS":
                special[name] = re.sub(r"\s+", " ", text)
            elif section == "PINS":
                pins[name] = re.sub(r"\s+", " ", text)
    return {"cells": cells, "nets": nets, "special": special, "pins": pins, "header": header}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--patch", required=True, help="the ECO's patch (JSON)")
    parser.add_argument("--changes", required=True, help="the edit's record: added cell, removed cell, routed net, removed net")
    parser.add_argument("--widths", required=True, help="cell widths: LEF files, comma separated")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    widths = {}
    for path in arguments.widths.split(","):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    widths[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    record = {"added cell": set(), "removed cell": set(), "routed net": set(), "removed net": set(),
              "kept cell": set(), "dropped cell": set()}
    with open(arguments.changes) as handle:
        for line in handle:
            kind, name = line.rsplit(" ", 1) if " " in line.strip() else (line.strip(), "")
            kind = " ".join(kind.split())
            if kind not in record:
                sys.exit(f"{arguments.changes}: cannot read {line.strip()!r}")
            # The database keeps some names escaped (bus bits of registers); the DEF's are read unescaped.
            record[kind].add(re.sub(r"\\(.)", r"\1", name.strip()))
    base = read_def(arguments.base)
    eco = read_def(arguments.eco)

    added_by_patch = record["added cell"]
    removed_by_patch = record["removed cell"]
    changed_nets = record["routed net"] | record["removed net"]
    exceptions = []
    lines = []
    # The edit keeps a buffer or inverter of the patch's removals that a new pin still uses, and
    # the repair after it can take out a cell that the edit added.
    kept, dropped = record["kept cell"], record["dropped cell"]
    for cell in patch["add"]:
        if cell["name"] not in added_by_patch and cell["name"] not in dropped:
            exceptions.append(f"cell {cell['name']} of the patch was not added")
    for name in patch["remove"]:
        if name not in removed_by_patch and name not in kept:
            exceptions.append(f"cell {name} of the patch was not removed")

    def box(cell):
        master, _, place, orient = cell
        width, height = widths[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0], place[1], place[0] + width, place[1] + height)

    # Cells that the edit added or removed, fill in the gaps beside them, and the nets that the
    # edit routed again or removed may differ. Anything else is an exception.
    added = sorted(set(eco["cells"]) - set(base["cells"]))
    removed = sorted(set(base["cells"]) - set(eco["cells"]))
    new_boxes = [box(eco["cells"][name]) for name in added if name in added_by_patch]
    fill_added = [name for name in added if FILL.search(eco["cells"][name][0])]
    fill_removed = [name for name in removed if FILL.search(base["cells"][name][0])]
    removed_boxes = [box(base["cells"][name]) for name in removed if name in fill_removed or name in removed_by_patch]
    for name in added:
        if name in added_by_patch:
            continue
        if name in fill_added and any(overlaps(box(eco["cells"][name]), other) for other in removed_boxes):
            continue
        exceptions.append(f"cell {name} ({eco['cells'][name][0]}) is added but not by the patch")
    for name in removed:
        if name in removed_by_patch:
            continue
        if name in fill_removed and any(overlaps(box(base["cells"][name]), other) for other in new_boxes):
            continue
        # fill under a new cell that the repair then made smaller, filled again
        if name in fill_removed and any(overlaps(box(base["cells"][name]), box(eco["cells"][other])) for other in fill_added):
            continue
        exceptions.append(f"cell {name} ({base['cells'][name][0]}) is removed but not by the patch")
    for name in sorted(added_by_patch - set(added)):
        exceptions.append(f"cell {name} of the patch is missing")
    for name in sorted(kept):
        if name not in eco["cells"]:
            exceptions.append(f"cell {name} is recorded as kept but is missing")
    resized = []
    moved = []
    for name in sorted(set(base["cells"]) & set(eco["cells"])):
        before = base["cells"][name]
        after = eco["cells"][name]
        if before[0] != after[0]:
            resized.append(name)
            exceptions.append(f"cell {name} changes from {before[0]} to {after[0]}")
        if before[1:] != after[1:]:
            moved.append(name)
            exceptions.append(f"cell {name} moves from {before[1]} {before[2]} {before[3]} to {after[1]} {after[2]} {after[3]}")

    # nets
    rerouted = []
    repinned = []
    for name in sorted(set(base["nets"]) | set(eco["nets"])):
        before = base["nets"].get(name)
        after = eco["nets"].get(name)
        if before == after:
            continue
        if name in changed_nets:
            if before is None or after is None or before[1] != after[1]:
                rerouted.append(name)
            if before is None or after is None or before[0] != after[0]:
                repinned.append(name)
            continue
        if before is None:
            exceptions.append(f"net {name} is added but not by the ECO")
        elif after is None:
            exceptions.append(f"net {name} is removed but not by the ECO")
        else:
            if before[0] != after[0]:
                exceptions.append(f"net {name} changes its pins but is not a changed net")
            if before[1] != after[1]:
                exceptions.append(f"net {name} changes its wiring but is not a changed net")
    unchanged_nets = len(set(base["nets"]) & set(eco["nets"])) - len(set(rerouted) & set(base["nets"]))

    # pins, supply grid and floorplan
    for kind in ("pins", "special"):
        for name in sorted(set(base[kind]) | set(eco[kind])):
            if base[kind].get(name) != eco[kind].get(name):
                exceptions.append(f"{'pin' if kind == 'pins' else 'special net'} {name} differs")
    if base["header"] != eco["header"]:
        exceptions.append("die, rows or tracks differ")

    lines.append(f"base {arguments.base}: {len(base['cells'])} cells, {len(base['nets'])} nets")
    lines.append(f"ECO  {arguments.eco}: {len(eco['cells'])} cells, {len(eco['nets'])} nets")
    lines.append(f"cells added: {len([name for name in added if name in added_by_patch])}")
    for name in added:
        if name in added_by_patch:
            master, _, place, orient = eco["cells"][name]
            lines.append(f"  {name} {master} at {place[0] / 1000:.2f} {place[1] / 1000:.2f} um {orient}")
    lines.append(f"cells removed: {len([name for name in removed if name in removed_by_patch])}")
    for name in removed:
        if name in removed_by_patch:
            lines.append(f"  {name} {base['cells'][name][0]}")
    lines.append(f"cells of the patch kept in use: {len(kept)}, added and taken out again by the repair: {len(dropped)}")
    lines.append(f"fill cells removed under the new cells: {len(fill_removed)}, added in the gaps left: {len(fill_added)}")
    lines.append(f"cells resized: {len(resized)}, moved: {len(moved)}")
    lines.append(f"nets routed again or removed: {len(rerouted)}, of which {len(repinned)} with changed pins")
    for name in sorted(rerouted):
        lines.append(f"  {name}")
    lines.append(f"nets with their base wiring and pins: {unchanged_nets} of {len(base['nets'])}")
    lines.append(f"pins compared: {len(base['pins'])}, special nets compared: {len(base['special'])}")
    lines.append(f"exceptions: {len(exceptions)}")
    for text in exceptions[:200]:
        lines.append(f"  {text}")
    if len(exceptions) > 200:
        lines.append(f"  and {len(exceptions) - 200} more")
    lines.append("FAIL" if exceptions else "PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if exceptions else 0


if __name__ == "__main__":
    sys.exit(main())
