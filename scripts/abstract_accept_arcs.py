#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

# TOLERANCE (ps), derived in the integration notes
TOLERANCE = {"setup": 5.0, "hold": 5.0, "output": 5.0, "insertion": 5.0}
LOAD_FF = 10.0


class ReadError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]')


def parse_groups(text):
    """Liberty text as nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ReadError("unbalanced braces")
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            value = []
            while end < len(tokens) and tokens[end] not in (";", "}"):
                value.append(tokens[end].strip('"'))
                end += 1
            stack[-1][2][token] = " ".join(value)
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            after = close + 1
            if after < len(tokens) and tokens[after] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = after + 1
            else:
                stack[-1][3].append((token, arguments, {}, []))
                index = after + 1 if after < len(tokens) and tokens[after] == ";" else after
        else:
            index += 1
    if len(stack) != 1:
        raise ReadError("unclosed group")
    return root


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def table_at(group, load):
    """A delay table's value at one load, by linear interpolation."""
    values = None
    index = None
    for child in group[3]:
        if child[0] == "values":
            values = numbers(",".join(child[1]))
        elif child[0] == "index_1":
            index = numbers(",".join(child[1]))
    if values is None:
        raise ReadError(f"{group[0]} has no values")
    if index is None or len(values) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def read_model(path, cell_name):
    root = parse_groups(Path(path).read_text())
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise ReadError(f"{path}: no library group")
    if library[2].get("time_unit", "1ps") != "1ps":
        raise ReadError(f"{path}: time unit {library[2].get('time_unit')}, not 1ps")
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == [cell_name]), None)
    if cell is None:
        raise ReadError(f"{path}: no cell {cell_name}")
    pins = {}
    for group in cell[3]:
        members = []
        if group[0] == "pin":
            members = [group]
        elif group[0] == "bus":
            members = [child for child in group[3] if child[0] == "pin"]
        for pin in members:
            name = pin[1][0]
            if group[0] == "bus" and "[" not in name:
                raise ReadError(f"{path}: bus {group[1][0]} has a pin {name} without an index")
            arcs = []
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                kind = timing[2].get("timing_type", "combinational")
                values = {}
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        values[table[0]] = table_at(table, LOAD_FF)
                arcs.append({"type": kind, "related": timing[2].get("related_pin", ""),
                             "sense": timing[2].get("timing_sense", ""), "values": values})
            pins[name] = {"direction": pin[2].get("direction", ""), "arcs": arcs}
    return pins


# FLAT FIGURES
def read_flat(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("input", "output", "clock") or fields[2] not in ("rise", "fall"):
            raise ReadError(f"{path}:{number}: unparsed line {line!r}")
        kind, port, edge, first, second = fields
        value = [None if item == "none" else float(item) for item in (first, second)]
        figures[(kind, port, edge)] = value
    return figures


# COMPARISON
def compare(pins, flat, corner):
    rows = []
    faults = []

    def check(port, what, model, reference, tolerance):
        difference = model - reference
        rows.append((abs(difference), port, what, model, reference))
        if abs(difference) > tolerance:
            faults.append(f"{port} {what}: Liberty {model:.1f}, flat {reference:.1f} ps "
                          f"({difference:+.1f}, tolerance {tolerance:.0f})")

    for kind, port, edge in sorted(flat):
        if kind != "clock" and edge == "rise" and port not in pins:
            faults.append(f"{port}: in the netlist, not in the Liberty")
    for port, pin in sorted(pins.items()):
        arcs = pin["arcs"]
        if pin["direction"] == "input" and any(arc["type"].endswith("clock_tree_path") for arc in arcs):
            for edge, attribute in (("rise", "cell_rise"), ("fall", "cell_fall")):
                reference = flat.get(("clock", port, edge))
                if reference is None:
                    faults.append(f"{port}: no flat clock figures")
                    continue
                for side, position in (("min", 0), ("max", 1)):
                    arc = next((arc for arc in arcs if arc["type"] == f"{side}_clock_tree_path"
                                and arc["sense"] == "positive_unate"), None)
                    if arc is None or attribute not in arc["values"]:
                        faults.append(f"{port}: no {side}_clock_tree_path {attribute}")
                        continue
                    check(port, f"{side} insertion {edge}", arc["values"][attribute], reference[position],
                          TOLERANCE["insertion"])
            continue
        if pin["direction"] == "input":
            for edge in ("rise", "fall"):
                reference = flat.get(("input", port, edge))
                if reference is None:
                    faults.append(f"{port}: a pin of the Liberty, no port of the netlist")
                    break
                attribute = f"{edge}_constraint"
                for check_kind, position in (("setup", 0), ("hold", 1)):
                    found = [arc["values"][attribute] for arc in arcs
                             if arc["type"].startswith(check_kind) and attribute in arc["values"]]
                    if reference[position] is None and not found:
                        continue
                    if reference[position] is None:
                        faults.append(f"{port} {check_kind} {edge}: an arc in the Liberty, no path in the flat design")
                    elif not found:
                        faults.append(f"{port} {check_kind} {edge}: a path in the flat design, no arc in the Liberty")
                    else:
                        check(port, f"{check_kind} {edge}", max(found), reference[position], TOLERANCE[check_kind])
        elif pin["direction"] == "output":
            for edge in ("rise", "fall"):
                reference = flat.get(("output", port, edge))
                if reference is None:
                    faults.append(f"{port}: a pin of the Liberty, no port of the netlist")
                    break
                found = [arc["values"][f"cell_{edge}"] for arc in arcs
                         if arc["type"] in ("rising_edge", "falling_edge") and f"cell_{edge}" in arc["values"]]
                if reference[0] is None and not found:
                    continue
                if reference[0] is None:
                    faults.append(f"{port} {edge}: an arc in the Liberty, no path in the flat design")
                elif not found:
                    faults.append(f"{port} {edge}: a path in the flat design, no arc in the Liberty")
                else:
                    # The model has one clock-to-output table, which the chip
                    # reads for setup and for hold alike: it is held to the
                    # latest arrival at SS and to the earliest at FF.
                    position = 0 if corner == "ss" else 1
                    label = "latest" if position == 0 else "earliest"
                    check(port, f"clock to output {edge} ({label})", max(found), reference[position],
                          TOLERANCE["output"])
        else:
            faults.append(f"{port}: direction {pin['direction']!r}")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Liberty view against flat timing of the block.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True, choices=("ss", "ff"))
    parser.add_argument("--cell", default="leman_vps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        pins = read_model(args.liberty, args.cell)
        flat = read_flat(args.flat)
        rows, faults = compare(pins, flat, args.corner)
    except (ReadError, OSError, ValueError) as error:
        print(f"abstract_accept_arcs: {args.corner} FAIL, {error}")
        return 1
    rows.sort(reverse=True)
    lines = [f"{'difference':>10} {'Liberty':>9} {'flat':>9}  port, figure (ps)"]
    lines += [f"{model - reference:>+10.1f} {model:>9.1f} {reference:>9.1f}  {port}, {what}"
              for _, port, what, model, reference in rows]
    Path(args.report).write_text("\n".join(lines) + "\n")
    worst = rows[0] if rows else None
    summary = f"{len(rows)} figures compared"
    if worst:
        summary += f", largest difference {worst[3] - worst[4]:+.1f} ps ({worst[1]}, {worst[2]})"
    for kind in ("setup", "hold", "clock to output", "insertion"):
        selected = [row[3] - row[4] for row in rows if kind in row[2]]
        if selected:
            summary += f"; {kind} {min(selected):+.1f} to {max(selected):+.1f}"
    for fault in faults:
        print(f"FAIL {args.corner}: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"abstract_accept_arcs: {args.corner} {verdict}, {summary}, {len(faults)} outside tolerance or unmatched")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
