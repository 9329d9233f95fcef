#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

TOLERANCE = 0.0005
BEGIN_MARK = ".. pin-order-begin"
END_MARK = ".. pin-order-end"
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}
# Each interface's edge, in the order of the tables.
INTERFACE_EDGES = [
    ("notch west", ("smp_*", "clk", "rst_n")),
    ("north", ("llr_*",)),
    ("west", ("pclk", "presetn", "apb_*", "scan_en", "test_mode", "scan_in", "scan_out")),
]


# LEF
def read_lef(path, macro_name):
    in_macro = False
    size = None
    outline = None
    pins = {}
    repeated = []
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                in_macro = words[1] == macro_name
                continue
            if not in_macro:
                continue
            if keyword == "END":
                if len(words) == 1:
                    section = "PIN" if section == "PORT" else None
                elif pin is not None and words[1] == pin["name"]:
                    pin = None
                    section = None
                elif words[1] == macro_name:
                    in_macro = False
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in pins:
                    repeated.append(words[1])
                pins[words[1]] = pin
                section = "PIN"
            elif keyword == "PORT":
                section = "PORT"
            elif keyword == "OBS":
                section = "OBS"
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and section == "PORT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "POLYGON" and section == "OBS" and layer == "OVERLAP":
                values = [float(value) for value in words[1:]]
                outline = list(zip(values[0::2], values[1::2]))
    if size is None:
        raise ValueError(f"{path}: no MACRO {macro_name} with a SIZE")
    if outline is None:
        width, height = size
        outline = [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]
    return size, outline, pins, repeated


# RTL
def read_rtl_declarations(path, module_name):
    """The top module's ports in declaration order as (name, direction, msb, lsb), msb None for a single bit."""
    with open(path) as rtl:
        text = rtl.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + module_name + r"\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {module_name}")
    declarations = []
    direction = None
    width = (None, None)
    for item in match.group(2).split(","):
        declaration = re.match(
            r"\s*(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?(?:signed\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)\s*$",
            item)
        if not declaration:
            raise ValueError(f"{path}: cannot read the port declaration '{item.strip()}'")
        new_direction, msb, lsb, name = declaration.groups()
        if new_direction:
            direction = new_direction
            width = (None, None) if msb is None else (int(msb), int(lsb))
        elif msb is not None:
            width = (int(msb), int(lsb))
        if direction is None:
            raise ValueError(f"{path}: port {name} has no direction")
        declarations.append((name, direction) + width)
    return declarations


def read_rtl_ports(path, module_name):
    ports = {}
    for name, direction, msb, lsb in read_rtl_declarations(path, module_name):
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def interface_edge(name):
    base = name.split("[")[0]
    for edge, patterns in INTERFACE_EDGES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge
    return None


# OUTLINE
def edges_of(outline, size):
    """Each edge as (name, vertical, coordinate, low, high)."""
    width, height = size
    edges = []
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    turn = 1 if area > 0 else -1
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        vertical = abs(x0 - x1) < TOLERANCE
        # The outward normal of a counterclockwise polygon points to the right of each edge.
        normal = (turn * (y1 - y0), turn * (x0 - x1))
        if vertical:
            side = "east" if normal[0] > 0 else "west"
            on_box = abs(x0) < TOLERANCE or abs(x0 - width) < TOLERANCE
        else:
            side = "north" if normal[1] > 0 else "south"
            on_box = abs(y0) < TOLERANCE or abs(y0 - height) < TOLERANCE
        if on_box:
            name = side
        else:
            # An inner edge bounds the notch, which lies on its outer side.
            name = "notch " + {"east": "west", "west": "east", "north": "south", "south": "north"}[side]
        coordinate = x0 if vertical else y0
        low, high = sorted((y0, y1) if vertical else (x0, x1))
        edges.append((name, vertical, coordinate, low, high))
    return edges


def edge_of(shape, edges):
    _, x0, y0, x1, y1 = shape
    for name, vertical, coordinate, low, high in edges:
        if vertical:
            touches = abs(x0 - coordinate) < TOLERANCE or abs(x1 - coordinate) < TOLERANCE
            inside = low - TOLERANCE <= y0 and y1 <= high + TOLERANCE
        else:
            touches = abs(y0 - coordinate) < TOLERANCE or abs(y1 - coordinate) < TOLERANCE
            inside = low - TOLERANCE <= x0 and x1 <= high + TOLERANCE
        if touches and inside:
            return name, vertical
    return None, None


def inside_outline(x, y, outline):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# TABLE
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Pin order table of the abstract LEF, held to the RTL's ports and the outline.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--module", default="drayton_amdem")
    parser.add_argument("--source", required=True, help="database the LEF was written from, named in the table's note")
    parser.add_argument("--output", help="file for the table")
    parser.add_argument("--update", help="document whose pin-order block is replaced by the table")
    args = parser.parse_args()

    size, outline, pins, repeated = read_lef(args.lef, args.module)
    ports = read_rtl_ports(args.rtl, args.module)
    edges = edges_of(outline, size)
    errors = [f"pin {name} appears more than once in the LEF" for name in sorted(set(repeated), key=natural_key)]

    # PORTS AGAINST PINS
    for name in sorted(ports, key=natural_key):
        if name not in pins:
            errors.append(f"port {name} of the RTL has no pin in the LEF")
        elif pins[name]["direction"] != ports[name]:
            errors.append(f"pin {name} is {pins[name]['direction']} in the LEF and {ports[name]} in the RTL")
        if interface_edge(name) is None:
            errors.append(f"port {name} of the RTL belongs to no interface with an edge")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(pins, key=natural_key):
        if name not in ports and name not in supplies:
            errors.append(f"pin {name} of the LEF is no port of the RTL")

    # PINS ON THE EDGES
    rows = []
    for name, pin in pins.items():
        if name in supplies or name not in ports:
            continue
        if len(pin["shapes"]) != 1:
            errors.append(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
            continue
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge, vertical = edge_of(shape, edges)
        if edge is None or not inside_outline(x, y, outline):
            errors.append(f"pin {name} at ({x:.2f}, {y:.2f}) lies off the outline's edges")
            continue
        expected = interface_edge(name)
        if expected is not None and edge != expected:
            errors.append(f"pin {name} at ({x:.2f}, {y:.2f}) is on the {edge} edge, expected the {expected} edge")
            continue
        along, width = (y, y1 - y0) if vertical else (x, x1 - x0)
        rows.append((edge, along, name, DIRECTIONS[pin["direction"]], layer, width))
    for name, pin in supplies.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != ["TopMetal1"]:
            errors.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, expected TopMetal1 only")

    if errors:
        for error in errors:
            print(f"pin_order: {error}", file=sys.stderr)
        print(f"pin_order: FAIL, {len(errors)} errors in {args.lef}", file=sys.stderr)
        return 1

    # TEXT
    edge_order = [edge for edge, _ in INTERFACE_EDGES]
    rows.sort(key=lambda row: (edge_order.index(row[0]), row[1], natural_key(row[2])))
    lines = [f".. Generated by scripts/pin_order.py from {args.lef}, written from {args.source}.",
             ".. Regenerate it rather than edit it.", ""]
    summary = []
    for edge in edge_order:
        on_edge = [row for row in rows if row[0] == edge]
        along = [row[1] for row in on_edge]
        summary.append((edge, len(on_edge), ", ".join(sorted({row[4] for row in on_edge})),
                        f"{min(along):.3f}", f"{max(along):.3f}"))
    lines += simple_table(("edge", "pins", "layer", "first (um)", "last (um)"), summary)
    lines.append("")
    supply_rows = []
    for name in sorted(supplies):
        shapes = supplies[name]["shapes"]
        width = min(shape[3] - shape[1] for shape in shapes)
        supply_rows.append((name, supplies[name]["use"].lower(), "TopMetal1", len(shapes), f"{width:.2f}"))
    lines += simple_table(("pin", "use", "layer", "shapes", "narrowest (um)"), supply_rows)

    for edge in edge_order:
        on_edge = [row for row in rows if row[0] == edge]
        vertical, coordinate = next((vertical, coordinate) for name, vertical, coordinate, _, _ in edges if name == edge)
        title = edge.replace("notch ", "notch's ")
        if vertical:
            heading = f"The {title} edge (x = {coordinate:.3f} um), from south to north:"
        else:
            heading = f"The {title} edge (y = {coordinate:.3f} um), from west to east:"
        lines += ["", heading, ""]
        lines += simple_table(("pin", "dir", "layer", "y (um)" if vertical else "x (um)", "width (um)"),
                              [(f"``{row[2]}``", row[3], row[4], f"{row[1]:.3f}", f"{row[5]:.3f}") for row in on_edge])

    if args.output:
        with open(args.output, "w") as output:
            output.write("\n".join(lines) + "\n")
    if args.update:
        with open(args.update) as document:
            text = document.read()
        begin = text.find(BEGIN_MARK)
        end = text.find(END_MARK)
        if begin < 0 or end < begin:
            print(f"pin_order: FAIL, {args.update} has no '{BEGIN_MARK}' ... '{END_MARK}' block", file=sys.stderr)
            return 1
        text = text[:begin] + BEGIN_MARK + "\n\n" + "\n".join(lines) + "\n\n" + text[end:]
        with open(args.update, "w") as document:
            document.write(text)
    if not args.output and not args.update:
        print("\n".join(lines))
    print(f"pin_order: PASS, {len(rows)} signal pins and {len(supplies)} supply pins in {args.lef}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
