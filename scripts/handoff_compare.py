#!/usr/bin/env python3
"""Port timing of hand-off views against a reference table of another release's views

The table holds every timing arc of every port in each Liberty view, one row an arc:
VIEW PORT RELATED TYPE OCCURRENCE GROUP=v,v,...;GROUP=v,... in ps. Only delay and constraint tables
are compared (cell_rise, cell_fall and the constraints); transitions are left out.
"""

import argparse
import gzip
import sys
from pathlib import Path

from handoff_check import DESIGN, MODES, read_liberty_arcs, view_names

COMPARED_GROUPS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def say(text):
    print(f"handoff_compare: {text}", flush=True)


def give_up(text):
    say(f"could not run: {text}")
    sys.exit(2)


def read_views(views):
    """Every arc of every view as {(view, port, related, type, occurrence): {group: table}}"""
    arcs = {}
    for mode in MODES:
        for view in view_names(mode):
            path = views / f"{DESIGN}_{view}.lib"
            if not path.is_file():
                give_up(f"{path} is missing")
            pins, unparsed = read_liberty_arcs(path, every_table=True)
            if unparsed:
                give_up(f"{path} has {len(unparsed)} lines of no known form, such as '{unparsed[0]}'")
            if not pins:
                give_up(f"{path} has no pins")
            for port, pin in pins.items():
                seen = {}
                for related, kind, tables in pin["arcs"]:
                    related = related or "-"
                    kind = kind or "-"
                    occurrence = seen.get((related, kind), 0)
                    seen[(related, kind)] = occurrence + 1
                    arcs[(view, port, related, kind, occurrence)] = {
                        group: table for group, table in tables if group in COMPARED_GROUPS}
    return arcs


def write_table(views, out, source):
    arcs = read_views(views)
    with gzip.GzipFile(out, "wb", mtime=0) as handle:
        lines = [f"# Port timing of the hand-off views of {source}, written by scripts/handoff_compare.py table\n",
                 "# VIEW PORT RELATED TYPE OCCURRENCE GROUP=VALUES;... (ps)\n"]
        for (view, port, related, kind, occurrence), tables in sorted(arcs.items(), key=lambda item: str(item[0])):
            body = ";".join(f"{group}=" + ",".join(f"{value:.5f}" for value in table)
                            for group, table in sorted(tables.items()))
            lines.append(f"{view} {port} {related} {kind} {occurrence} {body or '-'}\n")
        handle.write("".join(lines).encode())
    say(f"{len(arcs)} arcs of {views} written to {out}")


def read_table(path):
    arcs = {}
    try:
        text = gzip.decompress(Path(path).read_bytes()).decode()
    except OSError as error:
        give_up(f"{path} does not read: {error}")
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        fields = line.split(" ")
        if len(fields) != 6:
            give_up(f"{path} has a row of no known form: '{line}'")
        view, port, related, kind, occurrence, body = fields
        tables = {}
        if body != "-":
            for item in body.split(";"):
                group, values = item.split("=")
                tables[group] = [float(value) for value in values.split(",")]
        arcs[(view, port, related, kind, int(occurrence))] = tables
    if not arcs:
        give_up(f"{path} holds no arcs")
    return arcs


def compare(views, reference, limit, out):
    new = read_views(views)
    old = read_table(reference)
    rows = []
    moved_ports = {}
    counts = {}
    for key in sorted(set(new) | set(old), key=str):
        view, port = key[0], key[1]
        counts.setdefault(view, [0, 0])
        if key not in new or key not in old:
            rows.append(f"{view} {port} {key[2]} {key[3]} arc only in the {'new views' if key in new else 'reference'}")
            moved_ports.setdefault(port, []).append((float("inf"), view, key[3]))
            counts[view][1] += 1
            continue
        counts[view][0] += 1
        worst = 0.0
        for group in sorted(set(new[key]) | set(old[key])):
            ours, theirs = new[key].get(group), old[key].get(group)
            if ours is None or theirs is None or len(ours) != len(theirs):
                worst = float("inf")
                continue
            worst = max([worst] + [abs(a - b) for a, b in zip(ours, theirs)])
        if worst > limit:
            rows.append(f"{view} {port} {key[2]} {key[3]} moved {worst:.1f} ps")
            moved_ports.setdefault(port, []).append((worst, view, key[3]))
            counts[view][1] += 1
    out.write_text("".join(f"{row}\n" for row in rows))
    for view, (compared, moved) in sorted(counts.items()):
        say(f"{view}: {compared} arcs in both, {moved} moved by more than {limit} ps or in one only")
    for port, items in sorted(moved_ports.items()):
        worst, view, kind = max(items)
        say(f"moved {port}: {worst:.1f} ps at most ({kind} in {view}), {len(items)} arcs")
    say(f"{len(moved_ports)} ports moved by more than {limit} ps in some view, listed in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("table", "compare"))
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    if arguments.step == "table":
        write_table(arguments.views, arguments.table, arguments.source)
    else:
        if arguments.out is None:
            give_up("no --out report named")
        compare(arguments.views, arguments.table, arguments.limit, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
