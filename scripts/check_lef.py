#!/usr/bin/env python3
# The abstract's size and pins against the routed DEF, and TopMetal2 left to the top level
import argparse
import collections
import re
import sys

FREE_LAYER = "TopMetal2"

# DEF orientation as a map of a pin's own coordinates
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LefError(Exception):
    pass


def to_dbu(value, units):
    scaled = float(value) * units
    rounded = round(scaled)
    if abs(scaled - rounded) > 1e-3:
        raise LefError(f"coordinate {value} is off the {1 / units:g} um grid")
    return rounded


# LEF abstract
def read_lef(path, units):
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = collections.Counter()
    pin = None
    layer = None
    in_obs = False
    lef_units = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "DATABASE" and len(words) >= 3:
                lef_units = int(words[2])
            elif key == "MACRO":
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
            elif key == "SIZE" and macro and pin is None and not in_obs:
                size = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif key == "ORIGIN" and pin is None and not in_obs:
                origin = (to_dbu(words[1], units), to_dbu(words[2], units))
            elif key == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{path}:{number}: pin {pin} appears twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": collections.Counter()}
                layer = None
            elif key == "DIRECTION" and pin is not None:
                pins[pin]["direction"] = " ".join(words[1:])
            elif key == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                box = tuple(to_dbu(value, units) for value in values[:4])
                shape = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if in_obs:
                    obstructions[shape] += 1
                elif pin is not None:
                    pins[pin]["shapes"][shape] += 1
                else:
                    raise LefError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key in ("POLYGON", "VIA") and (pin is not None or in_obs):
                raise LefError(f"{path}:{number}: {key} is not compared by this check")
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    in_obs = False
            elif key == "END" and in_obs and pin is None:
                in_obs = False
    if macro is None or size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if lef_units is not None and lef_units > units:
        raise LefError(f"{path}: LEF database units {lef_units} are finer than the DEF's {units}")
    return macro, size, origin, pins, obstructions


# Routed DEF, up to the end of its PINS section
def def_units(path):
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                return int(found.group(1))
            if line.startswith(("COMPONENTS", "PINS")):
                break
    raise LefError(f"{path}: no UNITS DISTANCE MICRONS")


def read_def(path):
    design = None
    die = None
    statements = []
    with open(path) as file:
        in_pins = False
        text = []
        for line in file:
            stripped = line.strip()
            if not in_pins:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("DIEAREA"):
                    points = [tuple(int(v) for v in point) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
                    if len(points) != 2:
                        raise LefError(f"{path}: DIEAREA is not a rectangle ({len(points)} points)")
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                elif re.match(r"PINS\s+\d+\s*;", stripped):
                    in_pins = True
                continue
            if stripped.startswith("END PINS"):
                break
            text.append(stripped)
            if stripped.endswith(";"):
                statements.append(" ".join(text))
                text = []
        else:
            raise LefError(f"{path}: no complete PINS section")
    if die is None:
        raise LefError(f"{path}: no DIEAREA")

    pins = {}
    for statement in statements:
        words = re.sub(r"([()])", r" \1 ", statement.rstrip(";")).split()
        if words[0] != "-":
            raise LefError(f"{path}: unexpected pin statement '{statement[:60]}'")
        name = words[1]
        entry = {"direction": None, "use": "SIGNAL", "shapes": collections.Counter()}
        ports = [{"rects": [], "place": None}]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                index += 2
                if keyword == "DIRECTION":
                    entry["direction"] = words[index]
                elif keyword == "USE":
                    entry["use"] = words[index]
                elif keyword == "PORT":
                    if ports[-1]["rects"] or ports[-1]["place"]:
                        ports.append({"rects": [], "place": None})
                elif keyword == "LAYER":
                    layer = words[index]
                    index += 1
                    if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
                    ports[-1]["rects"].append((layer, numbers))
                    index += 8
                elif keyword in ("POLYGON", "VIA"):
                    raise LefError(f"{path}: pin {name} has a {keyword}, which this check does not compare")
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    x, y = int(words[index + 1]), int(words[index + 2])
                    orient = words[index + 4]
                    ports[-1]["place"] = (x, y, orient)
                continue
            index += 1
        for port in ports:
            if not port["rects"]:
                continue
            if port["place"] is None:
                raise LefError(f"{path}: pin {name} is not placed")
            x0, y0, orient = port["place"]
            turn = ORIENT[orient]
            for layer, (x1, y1, x2, y2) in port["rects"]:
                a = turn(x1, y1)
                b = turn(x2, y2)
                shape = (layer, x0 + min(a[0], b[0]), y0 + min(a[1], b[1]), x0 + max(a[0], b[0]), y0 + max(a[1], b[1]))
                entry["shapes"][shape] += 1
        pins[name] = entry
    return design, die, pins


def show(shape, units):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1 / units:g} {y1 / units:g}) ({x2 / units:g} {y2 / units:g})"


def main():
    parser = argparse.ArgumentParser(prog="check_lef.py")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    try:
        units = def_units(args.def_file)
        design, die, def_pins = read_def(args.def_file)
        macro, size, origin, lef_pins, obstructions = read_lef(args.lef, units)
    except (LefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  lef check: {error}")
        return 1

    faults = []

    # Outline
    # Macro coordinates count from the die's lower-left corner, which the ORIGIN shifts
    if macro != design:
        faults.append(f"macro {macro}, DEF design {design}")
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        faults.append(f"SIZE {size[0] / units:g} x {size[1] / units:g}, DIEAREA {die_size[0] / units:g} x {die_size[1] / units:g}")
    shift_x = die[0] + origin[0]
    shift_y = die[1] + origin[1]

    # Pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF only")
    compared = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        compared += 1
        lef_direction = (lef_pin["direction"] or "").split()[0:1]
        if lef_direction != [def_pin["direction"]]:
            faults.append(f"pin {name} direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name} use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        lef_shapes = collections.Counter()
        for (layer, x1, y1, x2, y2), count in lef_pin["shapes"].items():
            lef_shapes[(layer, x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)] += count
        for shape in sorted((def_pin["shapes"] - lef_shapes).elements()):
            faults.append(f"pin {name} DEF shape {show(shape, units)} is not in the LEF")
        for shape in sorted((lef_shapes - def_pin["shapes"]).elements()):
            faults.append(f"pin {name} LEF shape {show(shape, units)} is not in the DEF")

    # TopMetal2 belongs to the top level
    for name, pin in sorted(lef_pins.items()):
        for shape in pin["shapes"]:
            if shape[0] == FREE_LAYER:
                faults.append(f"pin {name} has a shape on {FREE_LAYER}")
    blocked = [shape for shape in obstructions if shape[0] == FREE_LAYER]
    if blocked:
        faults.append(f"{len(blocked)} obstructions on {FREE_LAYER}, such as {show(blocked[0], units)}")

    obstructed = sorted({shape[0] for shape in obstructions})
    summary = (f"{macro} {size[0] / units:g} x {size[1] / units:g} um, {compared} pins, "
               f"obstructions on {' '.join(obstructed) or 'no layer'}")
    if faults:
        for fault in faults[:50]:
            print(f"  {fault}")
        if len(faults) > 50:
            print(f"  ... {len(faults) - 50} more")
        plural = "s" if len(faults) > 1 else ""
        print(f"FAIL  lef check: {len(faults)} difference{plural} ({summary})")
        return 1
    print(f"PASS  lef check: {summary}, nothing on {FREE_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
