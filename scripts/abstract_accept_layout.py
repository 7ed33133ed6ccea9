#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as db

# ASAP7 stream layers: metal n drawn on (n * 10, 0), except M1 (19) and M2
# (20); pin shapes on datatype 251, labels on datatype 2.
METALS = {f"M{n}": (19 if n == 1 else 20 if n == 2 else 10 * n) for n in range(1, 10)}
DRAWN, PIN, LABEL = 0, 251, 2


class ReadError(Exception):
    pass


# LEF
def read_lef(path, macro):
    """Size, pins {name: {direction, use, shapes [(layer, box)]}} and obstructions [(layer, box)] in um."""
    lines = Path(path).read_text().splitlines()
    inside = False
    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = db.DBox(*[float(value) for value in words[1:5]])
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed RECT")
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.append((layer, box))
        elif words[0] in ("POLYGON", "VIA"):
            raise ReadError(f"{path}:{number}: {words[0]} is not read by this check")
    if size is None:
        raise ReadError(f"{path}: no macro {macro} with a SIZE")
    return size, pins, obstructions


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the block's GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", default="leman_vps")
    parser.add_argument("--pins-table", help="write the pins by edge and layer as a reStructuredText table")
    args = parser.parse_args()
    started = time.monotonic()
    faults = []
    try:
        size, pins, obstructions = read_lef(args.lef, args.cell)
        layout = db.Layout()
        layout.read(args.gds)
    except (ReadError, OSError, RuntimeError) as error:
        print(f"abstract_accept_layout: FAIL, {error}")
        return 1
    dbu = layout.dbu
    top = layout.cell(args.cell)
    if top is None:
        print(f"abstract_accept_layout: FAIL, no cell {args.cell} in {args.gds}")
        return 1

    def layer(name, datatype):
        index = layout.find_layer(METALS[name], datatype)
        return index

    def to_box(box):
        return db.Box(round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))

    # size and origin
    outline = db.DBox(0, 0, *size)
    extent = top.dbbox()
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        faults.append(f"layout extends to {extent}, outside the LEF's {size[0]} x {size[1]} um")
    if abs(extent.width() - size[0]) > 0.01 or abs(extent.height() - size[1]) > 0.01:
        faults.append(f"layout is {extent.width():.3f} x {extent.height():.3f} um, the LEF {size[0]} x {size[1]} um")

    # pin shapes: every LEF rectangle is a pin shape in the GDS, on drawn metal
    pin_boxes = defaultdict(list)
    bare_pins = []
    for name, pin in pins.items():
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape in the LEF")
        for metal, box in pin["shapes"]:
            if metal not in METALS:
                faults.append(f"pin {name} is on {metal}")
                continue
            pin_boxes[metal].append((name, to_box(box)))
    for metal, entries in sorted(pin_boxes.items()):
        pin_layer = layer(metal, PIN)
        drawn_layer = layer(metal, DRAWN)
        gds_pins = db.Region()
        if pin_layer is not None:
            gds_pins = db.Region(top.shapes(pin_layer))
        found = set()
        for shape in gds_pins.each():
            found.add(shape.bbox())
        lef_boxes = set()
        for name, box in entries:
            lef_boxes.add(box)
            if box not in found:
                faults.append(f"pin {name}: {metal} {box.to_dtype(dbu)} is no pin shape of the GDS")
                continue
            drawn = db.Region()
            if drawn_layer is not None:
                drawn = db.Region(top.begin_shapes_rec_touching(drawn_layer, box))
            bare = db.Region(box) - drawn
            if not bare.is_empty():
                bare_pins.append((name, metal, bare.area() / box.area(), bare.bbox().to_dtype(dbu)))
        extra = found - lef_boxes
        if extra:
            faults.append(f"{len(extra)} pin shapes on {metal} in the GDS are no LEF pin, first {sorted(extra)[0].to_dtype(dbu)}")

    # A pin shape that is not drawn metal throughout connects nothing there:
    # the chip's wire must reach past it to the metal.
    empty = [entry for entry in bare_pins if entry[2] > 0.999]
    partial = [entry for entry in bare_pins if entry[2] <= 0.999]
    if partial:
        low = min(entry[2] for entry in partial)
        high = max(entry[2] for entry in partial)
        name, metal, _, where = partial[0]
        faults.append(f"{len(partial)} pins are drawn metal only in part, {low:.0%} to {high:.0%} of the pin bare, "
                      f"first {name} on {metal} bare at {where}")
    if empty:
        faults.append(f"{len(empty)} pins have no drawn metal at all, first {empty[0][0]}")

    # pin names: a label of the pin's name on its layer, inside one of its shapes
    labels = defaultdict(list)
    for metal in METALS:
        label_layer = layer(metal, LABEL)
        if label_layer is None:
            continue
        for shape in top.shapes(label_layer).each():
            if shape.is_text():
                labels[shape.text.string].append((metal, db.Point(shape.text.trans.disp.x, shape.text.trans.disp.y)))
    for name, pin in pins.items():
        placed = labels.get(name, [])
        if not any(any(metal == label_metal and to_box(box).contains(point) for metal, box in pin["shapes"])
                   for label_metal, point in placed):
            faults.append(f"pin {name}: no label {name} inside its shapes in the GDS")
    unknown = sorted(set(labels) - set(pins))
    if unknown:
        faults.append(f"{len(unknown)} labels in the GDS name no LEF pin, first {unknown[0]}")

    # obstructions: every drawn metal shape lies under an obstruction of its
    # layer or in a pin window, where only the pin's own track may carry metal
    blocked = defaultdict(db.Region)
    for metal, box in obstructions:
        if metal in METALS:
            blocked[metal].insert(to_box(box))
    for metal in METALS:
        drawn_layer = layer(metal, DRAWN)
        if drawn_layer is None:
            continue
        open_area = db.Region(to_box(outline)) - blocked[metal]
        if open_area.is_empty():
            continue
        metal_here = db.Region()
        for window in open_area.each():
            metal_here += db.Region(top.begin_shapes_rec_touching(drawn_layer, window.bbox())) & db.Region(window)
        allowed = db.Region()
        for name, box in pin_boxes.get(metal, []):
            window = next((piece.bbox() for piece in open_area.each() if piece.bbox().overlaps(box)), None)
            if window is None:
                continue
            if box.width() < box.height():
                allowed.insert(db.Box(box.left, window.bottom, box.right, window.top))
            else:
                allowed.insert(db.Box(window.left, box.bottom, window.right, box.top))
        stray = metal_here - allowed
        if not stray.is_empty():
            pieces = ", ".join(str(piece.bbox().to_dtype(dbu)) for piece in list(stray.each())[:4])
            faults.append(f"{metal}: {stray.count()} pieces of metal outside the obstructions and pin tracks: {pieces}")

    # pins by edge and layer, for the integration notes
    if args.pins_table:
        groups = {}
        for name, pin in pins.items():
            base = re.sub(r"\[\d+\]$", "", name)
            for metal, box in pin["shapes"]:
                if box.left == 0:
                    edge, position = "west", box.center().y
                elif abs(box.right - size[0]) < 1e-6:
                    edge, position = "east", box.center().y
                elif box.bottom == 0:
                    edge, position = "south", box.center().x
                elif abs(box.top - size[1]) < 1e-6:
                    edge, position = "north", box.center().x
                else:
                    edge, position = "top (supply)", box.center().x
                entry = groups.setdefault((edge, metal, base), {"bits": set(), "low": position, "high": position,
                                                                 "direction": pin["direction"].lower()})
                entry["bits"].add(name)
                entry["low"] = min(entry["low"], position)
                entry["high"] = max(entry["high"], position)
        order = {"west": 0, "north": 1, "south": 2, "east": 3, "top (supply)": 4}
        header = ("edge", "layer", "port", "dir", "pins", "from (um)", "to (um)")
        rows = []
        for (edge, metal, base), entry in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[1]["low"])):
            count = len(entry["bits"]) if not edge.startswith("top") else sum(
                1 for shape in pins[base]["shapes"] if shape[0] == metal)
            rows.append((edge, metal, f"``{base}``", entry["direction"], str(count),
                         f"{entry['low']:.1f}", f"{entry['high']:.1f}"))
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
        rows = lines
        Path(args.pins_table).write_text("\n".join(rows) + "\n")

    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    for fault in faults:
        print(f"FAIL layout: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"abstract_accept_layout: {verdict}, {len(pins)} pins ({signal} signal), "
          f"{sum(len(entries) for entries in pin_boxes.values())} pin shapes, {len(faults)} faults, "
          f"{time.monotonic() - started:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
