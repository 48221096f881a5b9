#!/usr/bin/env python3
# ==============================================================================
# link_sheet.py : link timing sheet from the link report's tables
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

SPREAD_LIMIT = 40.0
CORNERS = (("slow", "SS"), ("fast", "FF"))
DIRECTIONS = ("receive", "transmit")

# Output pins of the platform's cells; every other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^(fake|npe_)")
TIE = re.compile(r"^TIE(HI|LO)")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


class SheetError(Exception):
    pass


def wires(prefix):
    return [f"{prefix}_data[{bit}]" for bit in range(40)] + [f"{prefix}_valid", f"{prefix}_credit"]


def shown(path, root):
    relative = os.path.relpath(os.path.abspath(path), root)
    return path if relative.startswith("..") else relative


# ==============================================================================
# Tables of the link report
# ==============================================================================

def read_table(path):
    """Wire to (direction, setup, hold, offset) or None for an untimed wire."""
    rows = {}
    note = ""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SheetError(f"link table {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            note = line[1:].strip()
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in DIRECTIONS:
            raise SheetError(f"{path}:{number}: unparsed line '{line}'")
        direction, wire, setup, hold, offset = fields
        if offset == "-":
            rows[wire] = (direction, None)
        else:
            rows[wire] = (direction, (float(setup), float(hold), float(offset)))
    return rows, note


# ==============================================================================
# Netlist
# ==============================================================================

def read_netlist(path):
    """Instances as name to (cell, {pin: net}), and nets to their pins."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SheetError(f"netlist {path}: {error.strerror}")
    start = text.find("module npe_tile")
    if start < 0:
        raise SheetError(f"netlist {path}: no module npe_tile")
    body = text[start:text.find("endmodule", start)]

    instances = {}
    nets = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
                nets.setdefault(net, []).append((name, pin))
        instances[name] = (cell, pins)
    return instances, nets


def trace_forward(net, instances, nets, limit=12):
    """Cells from an input pin's net to its first flops."""
    cells, flops, frontier = [], [], [net]
    for _ in range(limit):
        following = []
        for current in frontier:
            for name, pin in nets.get(current, []):
                cell, pins = instances[name]
                if pin in OUTPUT_PINS:
                    continue
                if SEQUENTIAL.match(cell) or MACRO.match(cell):
                    flops.append((name, cell, pin))
                    continue
                cells.append((name, cell))
                following += [pins[output] for output in pins if output in OUTPUT_PINS]
        if not following:
            break
        frontier = following
    return cells, flops


def trace_back(net, instances, nets, limit=60, through_flops=False):
    """Cells from an output pin's net back to a flop, a tie cell or a port;
    a clock path goes on through a flop to its clock."""
    cells, frontier = [], [net]
    for _ in range(limit):
        preceding = []
        for current in frontier:
            for name, pin in nets.get(current, []):
                cell, pins = instances[name]
                if pin not in OUTPUT_PINS:
                    continue
                cells.append((name, cell))
                if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
                    if through_flops and "CLK" in pins:
                        preceding.append(pins["CLK"])
                    continue
                if TIE.match(cell) or MACRO.match(cell):
                    continue
                preceding += [pins[other] for other in pins if other not in OUTPUT_PINS | {"ENA", "SE"}]
        if not preceding:
            break
        frontier = preceding
    return cells


# ==============================================================================
# Sheet
# ==============================================================================

def table(caption, header, rows, widths=None):
    widths = widths or [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def figure(value):
    return f"{value:+.1f}"


def constraint_figures(project):
    """Receive and transmit delays and the period from the tile's SDC."""
    def grab(path, pattern):
        with open(path) as handle:
            found = re.search(pattern, handle.read())
        if not found:
            raise SheetError(f"{path}: no match for {pattern}")
        return float(found.group(1))

    ports = os.path.join(project, "constraints", "npe_tile.ports.sdc")
    func = os.path.join(project, "constraints", "npe_tile.func.sdc")
    return {
        "period": grab(func, r"set fast_period\s+(\S+)"),
        "receive_max": grab(ports, r"set_input_delay \{\*\}\$receive_clock -max (\S+) \$receive_ports"),
        "receive_min": grab(ports, r"set_input_delay \{\*\}\$receive_clock -min (\S+) \$receive_ports"),
        "transmit_max": grab(ports, r"set_output_delay -clock tx_clk -max\s+(\S+) \$transmit_ports"),
        "transmit_min": grab(ports, r"set_output_delay -clock tx_clk -min\s+(\S+) \$transmit_ports"),
    }


def main():
    parser = argparse.ArgumentParser(description="link timing sheet")
    parser.add_argument("--tables", required=True, help="folder of link_slow.tsv and link_fast.tsv")
    parser.add_argument("--netlist", required=True, help="routed tile netlist")
    parser.add_argument("--run", default="", help="run name of the routed tile")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    project = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    if not arguments.run:
        raise SheetError("LINK_RUN is not set: name the run of the routed tile, e.g. LINK_RUN=tile-15")

    commit = subprocess.run(["git", "-C", project, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "-C", project, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    commit_note = f"{commit}, with uncommitted changes" if changed else commit

    # Inputs

    results, notes = {}, {}
    for corner, _ in CORNERS:
        results[corner], notes[corner] = read_table(os.path.join(arguments.tables, f"link_{corner}.tsv"))
    instances, nets = read_netlist(arguments.netlist)
    sdc = constraint_figures(project)
    problems = []

    expected = {"receive": wires("rx"), "transmit": wires("tx")}
    for corner, label in CORNERS:
        for direction in DIRECTIONS:
            missing = [wire for wire in expected[direction] if wire not in results[corner]]
            if missing:
                problems.append(f"{len(missing)} {direction} wires missing at {label}: {' '.join(missing)}")

    # Netlist facts: capture flops, tie cells, cells on each path

    structure = {}
    for wire in expected["receive"]:
        cells, flops = trace_forward(wire, instances, nets)
        structure[wire] = {"cells": cells, "ends": flops}
    for wire in expected["transmit"]:
        cells = trace_back(wire, instances, nets, limit=8)
        structure[wire] = {"cells": cells, "ends": [cell for cell in cells if SEQUENTIAL.match(cell[1])]}

    reserved = {}
    for wire in expected["receive"]:
        captures = [end for end in structure[wire]["ends"] if SEQUENTIAL.match(end[1])]
        if not captures:
            loads = len([pin for pin in nets.get(wire, []) if pin[1] not in OUTPUT_PINS])
            reserved[wire] = ("no capture flop", "the pin drives no cell" if loads == 0 else f"the pin drives {loads} cells and no flop")
    for wire in expected["transmit"]:
        drivers = structure[wire]["cells"][:1]
        if drivers and TIE.match(drivers[0][1]):
            value = "1" if drivers[0][1].startswith("TIEHI") else "0"
            reserved[wire] = (f"constant {value}", f"driven by the tie cell ``{drivers[0][0]}`` (``{drivers[0][1]}``)")

    # Clock paths of the link

    clock_cells = []
    capture_clocks = {instances[end[0]][1].get("CLK") for wire in expected["receive"]
                      for end in structure[wire]["ends"] if SEQUENTIAL.match(end[1])}
    launch_clocks = {instances[end[0]][1].get("CLK") for wire in expected["transmit"]
                     for end in structure[wire]["ends"]}
    for net in sorted(filter(None, capture_clocks | launch_clocks)) + ["tx_clk"]:
        clock_cells += trace_back(net, instances, nets, through_flops=True)

    path_cells = [cell for wire in structure for cell in structure[wire]["cells"]] + clock_cells
    on_macros = sorted({f"{name} ({cell})" for name, cell in path_cells if MACRO.match(cell)})
    on_macros += sorted({f"{end[0]} ({end[1]})" for wire in expected["receive"]
                         for end in structure[wire]["ends"] if MACRO.match(end[1])})
    if on_macros:
        problems.append(f"link paths pass macros: {', '.join(on_macros)}")

    # Untimed wires of the tables against the netlist

    for corner, label in CORNERS:
        untimed = {wire for wire, (direction, row) in results[corner].items() if row is None}
        for wire in sorted(untimed - set(reserved)):
            problems.append(f"{wire} untimed at {label} but captured or driven by logic in the netlist")
        for wire in sorted(set(reserved) - untimed):
            problems.append(f"{wire} timed at {label} but {reserved[wire][0]} in the netlist")

    # Worst figures

    summary = []
    for direction in DIRECTIONS:
        for corner, label in CORNERS:
            rows = [row for wire, (kind, row) in results[corner].items() if kind == direction and row]
            if not rows:
                problems.append(f"no timed {direction} wires at {label}")
                continue
            setup = min(row[0] for row in rows)
            hold = min(row[1] for row in rows)
            low = min(row[2] for row in rows)
            high = max(row[2] for row in rows)
            spread = high - low
            verdict = "pass"
            if setup < 0 or hold < 0:
                verdict = "FAIL"
                problems.append(f"{direction} margin below zero at {label}: setup {setup:.1f}, hold {hold:.1f} ps")
            if spread > SPREAD_LIMIT:
                verdict = "FAIL"
                problems.append(f"{direction} spread {spread:.1f} ps above {SPREAD_LIMIT:.0f} ps at {label}")
            summary.append([direction, label, len(rows), figure(setup), figure(hold),
                            f"{low:+.1f} to {high:+.1f}", f"{spread:.1f}", verdict])

    # Text

    command = f"make link-sheet LINK_RUN={arguments.run}"
    out = []
    out += [f".. Generated by \"{command}\" (scripts/link_sheet.py)",
            "   from the link report's tables link_slow.tsv and link_fast.tsv and the",
            f"   tile netlist of run {arguments.run}, commit {commit_note}. Do not edit.",
            ""]
    title = "Kakisa-NPE tile: link timing sheet"
    out += ["=" * len(title), title, "=" * len(title), ""]

    out += heading("1. Source", "=")
    out += [f"The figures come from the routed tile of run {arguments.run}, timed by ``make",
            "link-report`` in one sta session a corner, with the tile's functional",
            "constraints and the lane's timing view of the same corner. SS is the slow",
            "corner (0.63 V, 100 C) and FF the fast one. The inputs are given below.",
            ""]
    inputs = [["run", arguments.run],
              ["commit", commit_note],
              ["netlist", f"``{shown(arguments.netlist, project)}``"]]
    for corner, label in CORNERS:
        note = re.sub(r"\((\S+)\)", lambda found: f"``{shown(found.group(1), project)}``", notes[corner])
        inputs.append([f"parasitics, {label}", note or "not named in the table"])
    inputs.append(["tables", f"``{shown(arguments.tables, project)}``"])
    out += table("Inputs", ["Item", "Value"], inputs)

    out += heading("2. Windows", "=")
    period = sdc["period"]
    receive_before = period - sdc["receive_max"]
    out += ["Each direction has 42 wires: 40 data lanes, the valid lane and the credit",
            "wire of the opposite direction. Data must be valid at the tile pins in the",
            "windows below, which the tile's constraints set. A margin is the slack",
            "against that window, with uncertainty, derates and the flop's setup or",
            "hold included. The spread is the largest offset less the smallest over the",
            "timed wires of one direction.",
            ""]
    out += table("Windows at the tile pins", ["Direction", "Clock", "Valid before the edge",
                                               "Valid after the edge", "Spread limit"],
                 [["receive", "``rx_clk`` in", f"{receive_before:.0f} ps", f"{sdc['receive_min']:.0f} ps",
                   f"{SPREAD_LIMIT:.0f} ps"],
                  ["transmit", "``tx_clk`` out", f"{sdc['transmit_max']:.0f} ps", f"{-sdc['transmit_min']:.0f} ps",
                   f"{SPREAD_LIMIT:.0f} ps"]])
    out += ["The offset of a receive wire is the delay from its pin to its capture flop",
            "less the delay from the ``rx_clk`` pin to that flop's clock. The offset of",
            "a transmit wire is the arrival of its data at the pin less the arrival of",
            "``tx_clk`` at its pin, each from its own edge of ``core_clk``. Both are",
            "taken midway between the setup path (late data, early clock) and the hold",
            "path (early data, late clock).",
            ""]

    out += heading("3. Summary", "=")
    out += ["The worst margins, the offsets and the spread of each direction are given",
            "below, in ps.",
            ""]
    out += table("Worst figures", ["Direction", "Corner", "Wires timed", "Setup", "Hold", "Offset",
                                   "Spread", "Verdict"], summary)
    if problems:
        out += ["The sheet found the problems below.", ""]
        out += [f"* {problem}" for problem in problems] + [""]
    else:
        out += ["Every timed wire has a positive margin at both corners, and each",
                f"direction's spread is within {SPREAD_LIMIT:.0f} ps.", ""]

    for number, direction in ((4, "receive"), (5, "transmit")):
        out += heading(f"{number}. {direction.capitalize()} wires", "=")
        out += [f"The margins and offsets of each {direction} wire are given below, in ps.",
                "A wire with no path to time is marked as in section 6.",
                ""]
        rows = []
        for wire in expected[direction]:
            row = [f"``{wire}``"]
            for corner, label in CORNERS:
                kind, values = results[corner].get(wire, (direction, None))
                if values is None:
                    mark = reserved.get(wire, ("untimed",))[0]
                    row += [mark, "\\-"]
                else:
                    row += [figure(values[0]), figure(values[1])]
            for corner, label in CORNERS:
                kind, values = results[corner].get(wire, (direction, None))
                row.append("\\-" if values is None else figure(values[2]))
            rows.append(row)
        out += table(f"{direction.capitalize()} wires",
                     ["Wire", "SS setup", "SS hold", "FF setup", "FF hold", "SS offset", "FF offset"],
                     rows)

    out += heading("6. Reserved and constant bits", "=")
    out += ["The header bits ``[37:32]`` are reserved: ignored on receive and sent as",
            "zero. The tile also sends only spikes, whose type ``[39:38]`` is 0. The",
            "wires below have no timed path, as found in the netlist.",
            ""]
    rows = [[f"``{wire}``", reserved[wire][0], reserved[wire][1]] for wire in expected["receive"] + expected["transmit"]
            if wire in reserved]
    out += table("Wires without a timed path", ["Wire", "State", "Netlist"], rows)
    out += ["For a receive wire without a capture flop nothing is timed: the",
            "constraints give the pin its input delay, but no path starts there, so the",
            "window and the spread leave it out. The router may drive any value on it.",
            "For a constant transmit wire no path ends at the pin, so it has no window",
            "margin and no offset. It holds its value in every mode, scan shift",
            "included. Both kinds are left out of the spread in section 3.",
            ""]

    out += heading("7. Estimates", "=")
    if on_macros:
        out += ["Some link paths pass an SRAM macro or a lane, whose figures are",
                "estimates: " + ", ".join(on_macros) + ".", ""]
    else:
        out += ["No figure on this sheet is an estimate. Each receive path runs from its pin",
                "through buffers and gates to its capture flop, and each transmit path",
                "from its launch flop to its pin. The ``rx_clk`` branch, the launch flops'",
                "``core_clk`` branch and the ``tx_clk`` path pass neither an SRAM macro nor",
                "a lane, so no figure rests on the SRAMs' typical-only views. The sheet's",
                "generator checks this in the netlist on every run.",
                ""]

    text = "\n".join(out).rstrip() + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)

    verdict = "PASS" if not problems else "FAIL " + "; ".join(problems)
    print(f"written {shown(arguments.out, project)} from run {arguments.run}, commit {commit_note}")
    for row in summary:
        print("  " + " ".join(str(cell) for cell in row))
    print(f"link_sheet: {verdict}")
    return 0 if not problems else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SheetError as error:
        print(f"link_sheet: FAIL {error}")
        sys.exit(1)
