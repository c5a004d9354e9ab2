import argparse
import re
import sys

# SIGNAL PINS OF AN ABSTRACT
# Each pin's edge, layer and centre, from the first shape of its port. A pin whose shape does not
# touch the die edge, or a statement that the reader does not know inside a pin, stops it.


class PinError(Exception):
    pass


def read_lef(path, macro):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}")
    size = None
    pins = []
    inside = False
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "layer": None, "box": None}
        elif pin is None:
            if words[:2] == ["END", macro]:
                break
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1].lower()
        elif words[0] == "LAYER" and pin["box"] is None:
            pin["layer"] = words[1]
        elif words[0] == "RECT" and pin["box"] is None:
            pin["box"] = tuple(float(word) for word in words[1:5])
        elif words[0] in ("PORT", "END", "RECT", "LAYER", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                          "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA"):
            if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
        else:
            raise PinError(f"{path}:{number}: unknown statement '{words[0]}' in pin {pin['name']}")
    if size is None or not pins:
        raise PinError(f"{path} has no macro {macro} with a size and pins")
    return size, pins


def edge_of(pin, size, path):
    x0, y0, x1, y1 = pin["box"]
    width, height = size
    touching = [name for name, hit in (("south", y0 <= 0), ("north", y1 >= height), ("west", x0 <= 0),
                                       ("east", x1 >= width)) if hit]
    if len(touching) != 1:
        raise PinError(f"{path}: pin {pin['name']} touches {touching or 'no'} die edge")
    return touching[0], (x0 + x1) / 2, (y0 + y1) / 2


def signal_pins(path, macro):
    size, pins = read_lef(path, macro)
    rows = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if pin["box"] is None:
            raise PinError(f"{path}: pin {pin['name']} has no shape")
        edge, x, y = edge_of(pin, size, path)
        rows.append((edge, x if edge in ("south", "north") else y, pin["name"], pin["direction"], pin["layer"], x, y))
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return size, rows


def group_of(name):
    # A port's pins form one group; the remote link one group per message; every other pin its own.
    match = re.match(r"(port\d+|mesh|rmt_(?:req|rsp|inv|ack)|arb|bc|ring_in|ring_out|scan_in|scan_out)_?", name)
    return match.group(1) if match else name


def ranges(rows):
    # Runs of consecutive pins on one edge that share a group.
    groups = []
    for edge, position, name, direction, layer, x, y in rows:
        key = (edge, group_of(name))
        if groups and groups[-1]["key"] == key:
            group = groups[-1]
        else:
            group = {"key": key, "first": name, "count": 0, "layers": set(), "low": position}
            groups.append(group)
        group["last"] = name
        group["count"] += 1
        group["layers"].add(layer)
        group["high"] = position
    return groups


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a block's abstract, by edge and position")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tsv", help="every signal pin, one a line")
    parser.add_argument("--rst", help="a list-table of the pin groups, for the integration notes")
    parser.add_argument("--edges", nargs="+", default=["south", "north", "west", "east"], help="edges of the table")
    args = parser.parse_args()
    try:
        size, rows = signal_pins(args.lef, args.macro)
    except (PinError, ValueError, IndexError) as error:
        print(f"FAIL pin_table: {error}")
        sys.exit(2)
    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write("edge\tname\tdirection\tlayer\tx_um\ty_um\n")
            for edge, position, name, direction, layer, x, y in rows:
                file.write(f"{edge}\t{name}\t{direction}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    if args.rst:
        lines = [".. list-table::", "   :header-rows: 1", "   :widths: 10 40 8 14 28", "",
                 "   * - edge", "     - pins, in order", "     - count", "     - layers",
                 "     - position along the edge (um)"]
        for group in ranges([row for row in rows if row[0] in args.edges]):
            edge = group["key"][0]
            names = f"``{group['first']}``" if group["count"] == 1 else f"``{group['first']}`` to ``{group['last']}``"
            where = f"{group['low']:.3f}" if group["count"] == 1 else f"{group['low']:.3f} to {group['high']:.3f}"
            lines += [f"   * - {edge}", f"     - {names}", f"     - {group['count']}",
                      f"     - {', '.join(sorted(group['layers']))}", f"     - {where}"]
        with open(args.rst, "w") as file:
            file.write("\n".join(lines) + "\n")
    print(f"pins: {len(rows)} signal pins of {args.macro} ({size[0]:g} x {size[1]:g} um)")


if __name__ == "__main__":
    main()
