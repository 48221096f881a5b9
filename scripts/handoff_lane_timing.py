#!/usr/bin/env python3
# ==============================================================================
# handoff_lane_timing.py : lane timing views summed up by port group
# ==============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def parse(text):
    """Liberty text to a tree of groups with their simple and complex attributes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
            while index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            closing = tokens.index(")", index + 2)
            arguments = [item.strip('"') for item in tokens[index + 2:closing] if item != ","]
            index = closing + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = arguments
                while index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def walk(group, kind):
    for child in group.children:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def numbers(values):
    return [float(item) for entry in values for item in entry.split(",") if item.strip()]


def at_load(table, load):
    """A table's value at a load, linear between its points."""
    points = numbers(table.attributes["index_1"])
    values = numbers(table.attributes["values"])
    for left in range(len(points) - 1):
        if points[left] <= load <= points[left + 1] or left == len(points) - 2:
            share = (load - points[left]) / (points[left + 1] - points[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[0]


def summary(path, load):
    """Group to {kind: worst value}, with the group's direction and clock."""
    with open(path) as handle:
        root = parse(handle.read())
    groups = {}
    for pin in walk(root, "pin"):
        name = pin.arguments[0]
        group = re.sub(r"\[\d+\]$", "", name)
        entry = groups.setdefault(group, {"direction": pin.attributes.get("direction", "?"), "clock": set(), "bits": 0})
        entry["bits"] += 1
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if related:
                entry["clock"].add(related)
            tables = {child.kind: child for child in timing.children}
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                value = max(numbers(tables[edge].attributes["values"])[0]
                            for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                label = kind.split("_")[0]
            elif kind in ("rising_edge", "falling_edge", "combinational"):
                value = max(at_load(tables[edge], load) for edge in ("cell_rise", "cell_fall") if edge in tables)
                label = "clock to output" if kind != "combinational" else "through"
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                worst = max if kind.startswith("max") else min
                value = worst(numbers(tables[edge].attributes["values"])[0]
                              for edge in ("cell_rise", "cell_fall") if edge in tables)
                label = "insertion " + kind.split("_")[0]
            else:
                continue
            worst = min if label == "insertion min" else max
            entry[label] = worst(entry.get(label, value), value)
    return groups


def main():
    parser = argparse.ArgumentParser(description="lane timing views by port group")
    parser.add_argument("views", nargs="+", help="CORNER=FILE for each Liberty view")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF")
    arguments = parser.parse_args()

    corners = [view.split("=", 1) for view in arguments.views]
    results = {corner: summary(path, arguments.load) for corner, path in corners}
    names = sorted(results[corners[0][0]])

    print(f"# Lane timing views by port group, worst over the group's bits, in ps;"
          f" clock to output at {arguments.load:g} fF")
    header = f"{'group':<16} {'dir':<6} {'bits':>4} {'clock':<15} {'figure':<16}" + \
             "".join(f" {corner:>9}" for corner, _ in corners)
    print(header)
    for group in names:
        entry = results[corners[0][0]][group]
        kinds = [kind for kind in ("setup", "hold", "clock to output", "through", "insertion max", "insertion min")
                 if kind in entry]
        for kind in kinds:
            row = f"{group:<16} {entry['direction']:<6} {entry['bits']:>4} {','.join(sorted(entry['clock'])) or '-':<15} {kind:<16}"
            for corner, _ in corners:
                value = results[corner].get(group, {}).get(kind)
                row += f" {value:>9.1f}" if value is not None else f" {'-':>9}"
            print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
