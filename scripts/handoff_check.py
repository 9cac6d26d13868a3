#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "cunner_ilm"
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")

# Ports that must carry a setup and hold arc, or a clock-to-out arc, to the clock named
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


def read_liberty_arcs(path):
    """Return {pin: {'direction': d, 'arcs': [(related, type, first value)]}} from a written model."""
    pins = {}
    pin = None
    arc = None
    depth = 0
    pin_depth = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r'(pg_)?pin\("([^"]+)"\)\s*\{', text)
        if match and not match.group(1):
            pin = match.group(2)
            pins[pin] = {"direction": None, "arcs": []}
            pin_depth = depth
        elif pin and text.startswith("direction") and arc is None:
            pins[pin]["direction"] = text.split(":")[1].strip(" ;")
        elif pin and text.startswith("timing()"):
            arc = {"related": None, "type": None, "value": None}
        elif arc is not None and text.startswith("related_pin"):
            arc["related"] = text.split(":")[1].strip(' ;"')
        elif arc is not None and text.startswith("timing_type"):
            arc["type"] = text.split(":")[1].strip(" ;")
        elif arc is not None and text.startswith("values(") and arc["value"] is None:
            arc["value"] = float(text.split('"')[1].split(",")[0])
        depth += text.count("{") - text.count("}")
        if arc is not None and depth <= pin_depth + 1:
            pins[pin]["arcs"].append((arc["related"], arc["type"], arc["value"]))
            arc = None
        if pin and depth <= pin_depth:
            pin = None
    return pins


def check_liberty(views, work):
    # A port that no register reads, or that a tie cell drives, has no arc to carry
    static = set((work / "static_ports.txt").read_text().split())
    failures = {}
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            path = views / f"{DESIGN}_{name}.lib"
            if not path.is_file():
                failures[name] = ["missing"]
                continue
            pins = read_liberty_arcs(path)
            models[name] = pins
            faults = []
            for direction, pattern, clock in EXPECTED_ARCS[mode]:
                matched = [pin for pin in pins if re.fullmatch(pattern, pin) and pin not in static]
                if not matched:
                    faults.append(f"no port matches {pattern}")
                for pin in matched:
                    bit = re.search(r"\[(\d+)\]", pin)
                    related = clock.format(group=int(bit.group(1)) // 4 if bit else 0)
                    types = {kind for source, kind, _ in pins[pin]["arcs"] if source == related}
                    wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
                    if not wanted <= types:
                        faults.append(f"{pin} lacks {' and '.join(sorted(wanted - types))} to {related}")
            failures[name] = faults

        # The faster corner must give the shorter clock-to-out on every output
        for slower, faster in (("slow", "typical"), ("typical", "fast")):
            if f"{mode}_{slower}" not in models or f"{mode}_{faster}" not in models:
                continue
            for pin, entry in models[f"{mode}_{faster}"].items():
                for related, kind, value in entry["arcs"]:
                    if kind != "rising_edge":
                        continue
                    other = [v for r, k, v in models[f"{mode}_{slower}"].get(pin, {"arcs": []})["arcs"]
                             if r == related and k == kind]
                    if other and value >= other[0]:
                        failures[f"{mode}_{faster}"].append(
                            f"{pin} clock-to-out {value:.1f} ps is not below {other[0]:.1f} ps at {slower}")
    return failures


def read_figures(path, sources=("block", "liberty", "signoff")):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 6 or not words[0] in MODES:
            continue
        mode, corner, source, port, side, value = words
        if source in sources:
            figures[(mode, corner, source, port, side)] = None if value == "none" else float(value)
    return figures


def compare_ports(work, record):
    directions = dict(line.split() for line in (work / "ports.txt").read_text().splitlines())
    figures = {}
    for path in sorted(work.glob("block_*.txt")) + sorted(work.glob("liberty_*.txt")):
        figures.update(read_figures(path, ("block", "liberty")))
    for path in sorted(work.glob("timing_*_handoff.txt")):
        figures.update(read_figures(path, ("signoff",)))
    failures = []
    rows = []
    keys = sorted({key[:2] + key[3:] for key in figures if key[2] == "liberty"},
                  key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1]), key[2], key[3]))
    for mode, corner, port, side in keys:
        model = figures.get((mode, corner, "liberty", port, side))
        block = figures.get((mode, corner, "block", port, side))
        signoff = figures.get((mode, corner, "signoff", port, side))
        output = directions.get(port) == "OUTPUT"
        if output:
            what = "clock-to-out late" if side == "max" else "clock-to-out early"
        else:
            what = "setup" if side == "max" else "hold"
        if corner in ("slow", "fast") and block is None:
            failures.append(f"{mode} {corner} {port} {what}: the block gives no figure")
        gap = None if model is None or block is None else model - block
        # write_timing_model keeps only the late clock-to-out, so the early one is listed but not held to the block
        judged = corner in ("slow", "fast") and not (output and side == "min")
        if judged and (gap is None or abs(gap) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block))):
            failures.append(f"{mode} {corner} {port} {what}: Liberty {model} ps against the block's {block} ps")
        rows.append((mode, corner, port, what, model, block, gap, signoff, judged))
    if record:
        with open(record, "w") as stream:
            stream.write("mode corner port figure liberty_ps block_ps difference_ps signoff_ps judged\n")
            for mode, corner, port, what, model, block, gap, signoff, judged in rows:
                values = ["-" if value is None else f"{value:.1f}" for value in (model, block, gap, signoff)]
                stream.write(f"{mode} {corner} {port} {what.replace(' ', '_')} {' '.join(values)} {'yes' if judged else 'no'}\n")
    return failures, len(rows)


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
    parser.add_argument("step", choices=("gds", "liberty", "constraints", "ports"))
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

    if arguments.step == "liberty":
        static = (arguments.work / "static_ports.txt").read_text().split()
        for name, faults in check_liberty(arguments.views, arguments.work).items():
            failed |= judge(f"liberty_{name}", faults, f"every expected arc present apart from {len(static)} "
                            "unloaded or tied ports, clock-to-out ordered by corner")

    if arguments.step == "constraints":
        for mode, faults in compare_constraints(arguments.work).items():
            failed |= judge(f"sdc_{mode}", faults, "same endpoints, slacks and port figures as the sign-off SDC at every corner")

    if arguments.step == "ports":
        failures, count = compare_ports(arguments.work, arguments.record)
        failed |= judge("ports", failures, f"{count} figures, Liberty within {TOLERANCE_PS:.0f} ps or "
                        f"{TOLERANCE_SHARE:.0%} of the block at slow and fast")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
