#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = ".. pins table begin"
END = ".. pins table end"
EDGE_ORDER = ["west", "east", "south", "north"]


def read_lef(path, macro):
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not block:
        sys.exit(f"{path}: no MACRO {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"{path}: {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", body, re.M | re.S):
        name, text = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", text)
        use = re.search(r"USE (\w+) ;", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"{path}: pin {name} has a shape before its layer")
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not shapes:
            sys.exit(f"{path}: pin {name} has no direction or no shape")
        pins.append({"name": name, "direction": direction.group(1).lower(),
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes})
    if not pins:
        sys.exit(f"{path}: {macro} has no pins")
    return width, height, pins


def edge_of(shape, width, height, tolerance=0.1):
    _layer, left, bottom, right, top = shape
    if left <= tolerance:
        return "west", (bottom + top) / 2
    if right >= width - tolerance:
        return "east", (bottom + top) / 2
    if bottom <= tolerance:
        return "south", (left + right) / 2
    if top >= height - tolerance:
        return "north", (left + right) / 2
    return None, None


def port_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def signal_rows(width, height, pins):
    groups = {}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        for shape in pin["shapes"]:
            edge, position = edge_of(shape, width, height)
            if edge is None:
                sys.exit(f"pin {pin['name']} has a shape off the block's edges")
            key = (port_of(pin["name"]), pin["direction"], edge, shape[0])
            groups.setdefault(key, []).append(position)

    rows = []
    for (port, direction, edge, layer), positions in groups.items():
        rows.append([f"``{port}``", direction, edge, layer, str(len(positions)),
                     f"{min(positions):.3f}", f"{max(positions):.3f}"])
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[2]), float(row[5])))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        bottoms = {shape[2] for shape in pin["shapes"]}
        tops = {shape[4] for shape in pin["shapes"]}
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append([pin["name"], " ".join(layers), str(len(pin["shapes"])), " ".join(f"{w:g}" for w in widths),
                     f"{centres[0]:.2f} to {centres[-1]:.2f}", " ".join(f"{p:g}" for p in pitches) or "-",
                     f"{min(bottoms):.3f} to {max(tops):.3f}"])
    return rows


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def render(lef, macro):
    width, height, pins = read_lef(lef, macro)
    lines = [BEGIN, "", f"The block is {width:.3f} x {height:.3f} um. Positions are pin centres in um along the edge,",
             "measured from the south-west corner (y on the west and east edges, x on the south edge).", ""]
    lines += table(["Port", "Dir", "Edge", "Layer", "Pins", "From", "To"], signal_rows(width, height, pins))
    lines += ["", "Supply pins run north to south over the core. Positions are stripe centres in x.", ""]
    lines += table(["Net", "Layer", "Stripes", "Width", "x", "Pitch", "y"], supply_rows(pins))
    lines += ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="pucch_rx")
    parser.add_argument("--update", metavar="RST", help="replace the table between its markers in this file")
    args = parser.parse_args()

    generated = render(args.lef, args.macro)
    if not args.update:
        sys.stdout.write(generated)
        return

    text = open(args.update).read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        sys.exit(f"{args.update}: no '{BEGIN}' and '{END}' markers")
    text = text[:start] + generated + text[stop + len(END) + 1:]
    open(args.update, "w").write(text)


if __name__ == "__main__":
    main()
