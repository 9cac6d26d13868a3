#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "cunner_ilm"
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
EARLY_CORNERS = ("slow", "fast")

# Ports that each mode times, which must carry a setup and hold arc, or a clock-to-out arc, to the clock named
EXPECTED_ARCS = {
    "func": [
        ("input", r"lookup_valid\[\d+\]|lookup_offset\[\d+\]|update_valid|update_data\[\d+\]", "clk_core"),
        ("input", r"reg_request|reg_write|reg_address\[\d+\]|reg_write_data\[\d+\]", "clk_reg"),
        ("output", r"lookup_result_\w+\[\d+\]|update_ready|update_status_valid|update_status\[\d+\]", "clk_core"),
        ("output", r"reg_acknowledge|reg_read_data\[\d+\]", "clk_reg"),
    ],
    "shift": [
        ("input", r"scan_in\[\d+\]", "shift_clk{group}"),
        ("output", r"scan_out\[\d+\]", "shift_clk{group}"),
    ],
}

# A Liberty figure may differ from the block by this much (ps), or by this share of the figure
TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.01

# The kit has no layout for its SRAM models, so their cells are empty in every GDS
ABSTRACT_MACROS = {"fakeram7_2048x39", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"}


def say(text):
    print(f"handoff_check: {text}", flush=True)


def check_gds(path, width, height, macros):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return [f"does not read: {error}"], ""
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return [f"top cells {tops}, not {DESIGN}"], ""
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        failures.append(f"outline {box} against the abstract's {width} x {height} um")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in ABSTRACT_MACROS)
    if empty:
        failures.append(f"{len(empty)} empty cells such as {empty[0]}")
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
    macro_count = sum(count for name, count in placed.items() if name in ABSTRACT_MACROS)
    if macro_count != macros:
        failures.append(f"{macro_count} macros placed against {macros} in the netlist")
    detail = (f"{box.width():.3f} x {box.height():.3f} um, {sum(placed.values())} instances of "
              f"{len(placed)} cells, {macro_count} SRAM macros as empty cells (the kit has no layout for them)")
    return failures, detail


# Line forms of a written Liberty view: a group, a simple attribute, a complex attribute and a group's end
LIBERTY_LINE = re.compile(r'\w+\s*\([^()]*\)\s*\{|\w+\s*:\s*("[^"]*"|[^";{}]+);?|\w+\s*\(("[^"]*"|[^"(){};]*)(,\s*[^(){};]+)*\);|\}|')


def read_liberty_arcs(path, every_table=False):
    """Return {pin: {'direction': d, 'arcs': [(related, type, values)]}} and the lines that fit no form.

    An arc's values are its first table, or with every_table a list of (group, table) for all its tables
    in order, the group being the table's own, such as cell_rise or hold_constraint."""
    pins = {}
    unparsed = []
    pin = None
    arc = None
    group = None
    depth = 0
    pin_depth = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not LIBERTY_LINE.fullmatch(text):
            unparsed.append(text)
            continue
        match = re.match(r'(pg_)?pin\("([^"]+)"\)\s*\{', text)
        if match and not match.group(1):
            pin = match.group(2)
            pins[pin] = {"direction": None, "arcs": []}
            pin_depth = depth
        elif pin and text.startswith("direction") and arc is None:
            pins[pin]["direction"] = text.split(":")[1].strip(" ;")
        elif pin and text.startswith("timing()"):
            arc = {"related": None, "type": None, "values": [] if every_table else None}
        elif arc is not None and text.startswith("related_pin"):
            arc["related"] = text.split(":")[1].strip(' ;"')
        elif arc is not None and text.startswith("timing_type"):
            arc["type"] = text.split(":")[1].strip(" ;")
        elif arc is not None and text.endswith("{"):
            group = text.split("(")[0].strip()
        elif arc is not None and text.startswith("values(") and (every_table or arc["values"] is None):
            try:
                table = [float(value) for value in text.split('"')[1].split(",")]
            except (IndexError, ValueError):
                unparsed.append(text)
            else:
                if every_table:
                    arc["values"].append((group, table))
                else:
                    arc["values"] = table
        depth += text.count("{") - text.count("}")
        if arc is not None and depth <= pin_depth + 1:
            pins[pin]["arcs"].append((arc["related"], arc["type"], arc["values"]))
            arc = None
        if pin and depth <= pin_depth:
            pin = None
    return pins, unparsed


def view_names(mode):
    """The Liberty views of a mode, late at every corner and early at the slow and fast corners"""
    return [f"{mode}_{corner}" for corner in CORNERS] + [f"{mode}_{corner}_early" for corner in EARLY_CORNERS]


def expected_ports(mode, directions, static):
    """The ports that the mode times, with their direction and clock, apart from unloaded or tied ports"""
    ports = []
    for direction, pattern, clock in EXPECTED_ARCS[mode]:
        for port in sorted(directions):
            if re.fullmatch(pattern, port) and port not in static:
                bit = re.search(r"\[(\d+)\]", port)
                ports.append((direction, port, clock.format(group=int(bit.group(1)) // 4 if bit else 0)))
    return ports


def write_compared(views, work):
    """List the compared ports of each mode and corner: the timed ports, and every other output with a clock-to-out arc"""
    directions = dict(line.split() for line in (work / "ports.txt").read_text().splitlines())
    static = set((work / "static_ports.txt").read_text().split())
    for mode in MODES:
        timed = expected_ports(mode, directions, static)
        for corner in CORNERS:
            entries = list(timed)
            path = views / f"{DESIGN}_{mode}_{corner}.lib"
            pins = read_liberty_arcs(path)[0] if path.is_file() else {}
            names = {port for _, port, _ in timed}
            for pin in sorted(pins):
                for related, kind, _ in pins[pin]["arcs"]:
                    if kind == "rising_edge" and pin not in names and pin not in static:
                        entries.append(("output", pin, related))
            (work / f"compared_{mode}_{corner}.txt").write_text(
                "".join(f"{direction} {port} {clock}\n" for direction, port, clock in entries))
            say(f"note {mode} {corner} compares {len(timed)} timed ports and {len(entries) - len(timed)} bounded outputs")


def check_liberty(views, work):
    directions = dict(line.split() for line in (work / "ports.txt").read_text().splitlines())
    static = set((work / "static_ports.txt").read_text().split())
    failures = {}
    models = {}
    for mode in MODES:
        for name in view_names(mode):
            path = views / f"{DESIGN}_{name}.lib"
            if not path.is_file():
                failures[name] = ["missing"]
                continue
            pins, unparsed = read_liberty_arcs(path)
            models[name] = pins
            faults = [f"unparsed line '{line}'" for line in unparsed]
            for direction, port, related in expected_ports(mode, directions, static):
                if port not in pins:
                    faults.append(f"no pin {port}")
                    continue
                types = {kind for source, kind, _ in pins[port]["arcs"] if source == related}
                wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
                if not wanted <= types:
                    faults.append(f"{port} lacks {' and '.join(sorted(wanted - types))} to {related}")
            failures[name] = faults

        # An early view must hold the arcs of its late view, so that a tool can pair them
        for corner in EARLY_CORNERS:
            late, early = models.get(f"{mode}_{corner}"), models.get(f"{mode}_{corner}_early")
            if late is None or early is None:
                continue
            for pin, entry in late.items():
                arcs = {(related, kind) for related, kind, _ in entry["arcs"]}
                if pin not in early or {(related, kind) for related, kind, _ in early[pin]["arcs"]} != arcs:
                    failures[f"{mode}_{corner}_early"].append(f"{pin} does not carry the arcs of the late view")

        # The faster corner must give the shorter clock-to-out on every output
        for suffix, pairs in (("", (("slow", "typical"), ("typical", "fast"))), ("_early", (("slow", "fast"),))):
            for slower, faster in pairs:
                slow_pins, fast_pins = models.get(f"{mode}_{slower}{suffix}"), models.get(f"{mode}_{faster}{suffix}")
                if slow_pins is None or fast_pins is None:
                    continue
                for pin, entry in fast_pins.items():
                    for related, kind, values in entry["arcs"]:
                        if kind != "rising_edge" or not values:
                            continue
                        other = [v for r, k, v in slow_pins.get(pin, {"arcs": []})["arcs"]
                                 if r == related and k == kind and v]
                        if other and values[0] >= other[0][0]:
                            failures[f"{mode}_{faster}{suffix}"].append(
                                f"{pin} clock-to-out {values[0]:.1f} ps is not below {other[0][0]:.1f} ps at {slower}")
    return failures


FIGURES = {"input": ("setup_rise", "setup_fall", "hold_rise", "hold_fall"),
           "output": ("late_rise", "late_fall", "early_rise", "early_fall")}


def read_figures(path, mode, corner, source, strict=True):
    """Return {(port, figure): ps or None} from a timing session's lines, and the lines that do not parse"""
    figures = {}
    unparsed = []
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\S+) (\S+) (\S+) (\S+) (\w+) (-?\d+\.\d+|none)", line)
        if not match or match.group(5) not in FIGURES["input"] + FIGURES["output"]:
            if strict:
                unparsed.append(line)
            continue
        if match.group(1, 2, 3) != (mode, corner, source):
            if strict:
                unparsed.append(line)
            continue
        value = match.group(6)
        figures[(match.group(4), match.group(5))] = None if value == "none" else float(value)
    return figures, unparsed


def compare_ports(work, record):
    """Judge each Liberty view's figures against the block's: {view: (faults, detail)} and the record's rows"""
    verdicts = {}
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            compared = [line.split() for line in (work / f"compared_{mode}_{corner}.txt").read_text().splitlines()]
            sources = {}
            faults = {}
            for source in ("block", "liberty", "early"):
                path = work / f"{source}_{mode}_{corner}.txt"
                if source == "early" and corner not in EARLY_CORNERS:
                    continue
                if not path.is_file():
                    sources[source] = {}
                    faults[source] = [f"no {source} figures"]
                    continue
                sources[source], unparsed = read_figures(path, mode, corner, source)
                faults[source] = [f"unparsed {source} line '{line}'" for line in unparsed]
            handoff = work / f"timing_{mode}_handoff.txt"
            signoff = read_figures(handoff, mode, corner, "signoff", strict=False)[0] if handoff.is_file() else {}

            # The late view is judged alone, and the early view read for min beside it
            views = [("liberty", f"{mode}_{corner}", ("setup", "hold", "late"))]
            if corner in EARLY_CORNERS:
                views.append(("early", f"{mode}_{corner}_early", ("hold", "early")))
            for source, view, judged_kinds in views:
                view_faults = faults[source] + faults["block"]
                worst = (0.0, None)
                count = 0
                for direction, port, clock in compared:
                    for figure in FIGURES[direction]:
                        block = sources["block"].get((port, figure))
                        model = sources[source].get((port, figure))
                        judged = figure.split("_")[0] in judged_kinds
                        gap = None if model is None or block is None else model - block
                        if judged:
                            count += 1
                            if block is None:
                                view_faults.append(f"{port} {figure}: the block gives no figure")
                            elif model is None:
                                view_faults.append(f"{port} {figure}: no arc in the view")
                            elif abs(gap) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block)):
                                view_faults.append(f"{port} {figure}: {model:.1f} ps against the block's {block:.1f} ps")
                            if gap is not None and abs(gap) >= abs(worst[0]):
                                worst = (gap, f"{port} {figure}")
                        rows.append((view, port, clock, figure, model, block, gap, signoff.get((port, figure)), judged))
                if count == 0:
                    view_faults.append("no figure compared")
                detail = (f"{count} figures on {len(compared)} ports within {TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%} "
                          f"of the block, worst {worst[0]:+.1f} ps ({worst[1]})")
                verdicts[f"ports_{view}"] = (view_faults, detail)
    if record:
        with open(record, "w") as stream:
            stream.write("view port clock figure view_ps block_ps difference_ps signoff_ps judged\n")
            for view, port, clock, figure, model, block, gap, signoff, judged in rows:
                values = ["-" if value is None else f"{value:.1f}" for value in (model, block, gap, signoff)]
                stream.write(f"{view} {port} {clock} {figure} {' '.join(values)} {'yes' if judged else 'no'}\n")
    return verdicts


def compare_constraints(work):
    failures = {}
    for mode in MODES:
        reference = work / f"timing_{mode}_reference.txt"
        handoff = work / f"timing_{mode}_handoff.txt"
        if not reference.is_file() or not handoff.is_file():
            failures[mode] = ["a timing report is missing"]
            continue
        left = reference.read_text().splitlines()
        right = handoff.read_text().splitlines()
        faults = []
        if len(left) != len(right):
            faults.append(f"{len(right)} report lines against {len(left)} with the sign-off SDC")
        for ours, theirs in zip(left, right):
            if ours != theirs:
                faults.append(f"'{theirs}' against '{ours}'")
        failures[mode] = faults
    return failures


def judge(view, faults, detail):
    if faults:
        say(f"{view} FAIL {len(faults)} faults: {'; '.join(faults[:4])}")
    else:
        say(f"{view} PASS {detail}")
    return bool(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("gds", "compared", "liberty", "constraints", "ports"))
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--record", type=Path)
    arguments = parser.parse_args()
    failed = False

    if arguments.step == "gds":
        width, height = (float(value) for value in (arguments.work / "size.txt").read_text().split())
        counts = dict(line.split() for line in (arguments.work / "counts.txt").read_text().splitlines())
        failures, detail = check_gds(arguments.views / f"{DESIGN}.gds", width, height, int(counts["macros"]))
        failed |= judge("gds", failures, detail)

    if arguments.step == "compared":
        write_compared(arguments.views, arguments.work)

    if arguments.step == "liberty":
        static = (arguments.work / "static_ports.txt").read_text().split()
        for name, faults in check_liberty(arguments.views, arguments.work).items():
            extra = ", the late view's arcs" if name.endswith("_early") else ""
            failed |= judge(f"liberty_{name}", faults, f"every expected arc present apart from {len(static)} "
                            f"unloaded or tied ports, clock-to-out ordered by corner{extra}")

    if arguments.step == "constraints":
        for mode, faults in compare_constraints(arguments.work).items():
            failed |= judge(f"sdc_{mode}", faults, "same endpoints, slacks and port figures as the sign-off SDC at every corner")

    if arguments.step == "ports":
        for view, (faults, detail) in compare_ports(arguments.work, arguments.record).items():
            failed |= judge(view, faults, detail)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
