import argparse
import sys

# SUPPLY PINS OF AN ABSTRACT
# On each layer given, every supply pin must have shapes, and each of them must lie clear of the
# obstructions on that layer, or a chip-level tool that lets the obstruction win finds no pin there.
# Shapes on other layers are counted, not judged. A statement that the reader does not know inside a
# pin or the obstructions stops it.

PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                  "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA")


class LefError(Exception):
    pass


def rect(words, path, number):
    if words[1] == "MASK":
        words = words[2:]
    else:
        words = words[1:]
    if len(words) != 4:
        raise LefError(f"{path}:{number}: a RECT needs four coordinates")
    # Whole units of 0.1 nm, so that touching edges compare exactly.
    x0, y0, x1, y1 = (round(float(word) * 10000) for word in words)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_macro(path, macro):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    pins = {}
    obstructions = []
    inside = False
    pin = None
    in_obstructions = False
    layer = None
    found = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = found = True
            continue
        if not inside:
            continue
        if pin is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "USE":
                pin["use"] = words[1].upper()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise LefError(f"{path}:{number}: a RECT of pin {pin['name']} before any LAYER")
                pin["shapes"].append((layer, rect(words, path, number)))
            elif words[0] == "END" or words[0] in PIN_STATEMENTS:
                if words[0] == "PORT":
                    layer = None
            else:
                raise LefError(f"{path}:{number}: unknown statement '{words[0]}' in pin {pin['name']}")
        elif in_obstructions:
            if words == ["END"]:
                in_obstructions = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise LefError(f"{path}:{number}: an obstruction RECT before any LAYER")
                obstructions.append((layer, rect(words, path, number)))
            else:
                raise LefError(f"{path}:{number}: unknown statement '{words[0]}' in the obstructions")
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": None, "shapes": []}
            layer = None
        elif words[0] == "OBS":
            in_obstructions = True
            layer = None
        elif words[:2] == ["END", macro]:
            break
    if not found:
        raise LefError(f"{path} has no macro {macro}")
    return pins, obstructions


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def microns(box):
    return " ".join(f"{value / 10000:g}" for value in box)


def main():
    parser = argparse.ArgumentParser(description="Supply pin shapes of an abstract against its obstructions")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", nargs="+", required=True, help="layers whose supply pin shapes are judged")
    args = parser.parse_args()
    try:
        pins, obstructions = read_macro(args.lef, args.macro)
    except (LefError, ValueError, IndexError) as error:
        print(f"FAIL supply_pins: {error}")
        sys.exit(2)

    failures = 0
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    if not supplies:
        print(f"FAIL supply: {args.macro} has no supply pin")
        failures += 1
    for name in supplies:
        shapes = pins[name]["shapes"]
        covered = []
        judged = [(layer, box) for layer, box in shapes if layer in args.layer]
        for layer, box in judged:
            for other_layer, other in obstructions:
                if other_layer == layer and overlaps(box, other):
                    covered.append(f"{layer} ({microns(box)}) under ({microns(other)})")
                    break
        layers = sorted({layer for layer, box in shapes})
        missing = [layer for layer in args.layer if layer not in layers]
        ok = not covered and not missing
        detail = (f"{len(judged)} shapes on {', '.join(args.layer)} ({len(shapes) - len(judged)} on other layers, not judged), "
                  f"{len(covered)} under an obstruction of their layer")
        if missing:
            detail += f", none on {', '.join(missing)}"
        if covered:
            detail += ": " + ", ".join(covered[:2])
        print(f"{'PASS' if ok else 'FAIL'} supply:{name}: {detail}")
        failures += not ok
    if failures:
        print(f"supply_pins: {failures} checks failed")
        sys.exit(1)
    print("supply_pins: all checks passed")


if __name__ == "__main__":
    main()
