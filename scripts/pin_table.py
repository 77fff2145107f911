#!/usr/bin/env python3
# Outline, macro and pin tables of flow/floorplan.tcl, written as reStructuredText
import argparse
import ast
import operator
import os
import re
from fractions import Fraction

FLOORPLAN = "flow/floorplan.tcl"
LANES = 4

BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STAGING = "RM_IHPSG13_1P_256x48_c2_bm_bist"
COEFFICIENT = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def fail(message):
    raise SystemExit(f"pin_table: {message}")


# Tcl reading

def commands(text):
    """Top-level commands of a Tcl file, with the body of a for loop kept as one command."""
    lines = text.replace("\\\n", " ").split("\n")
    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("for ") and line.rstrip().endswith("{"):
            body = []
            index += 1
            while lines[index] != "}":
                body.append(lines[index].strip())
                index += 1
            result.append((line, body))
        elif line and not line[0].isspace() and not line.startswith("#"):
            result.append((line.strip(), None))
        index += 1
    return result


def words(command):
    """Split a Tcl command into words, keeping braced, bracketed and quoted words whole."""
    result = []
    current = ""
    depth = 0
    quoted = False
    for character in command:
        if character in "{[" and not quoted:
            depth += 1
        elif character in "}]" and not quoted:
            depth -= 1
        elif character == '"' and depth == 0:
            quoted = not quoted
        if character.isspace() and depth == 0 and not quoted:
            if current:
                result.append(current)
            current = ""
        else:
            current += character
    if current:
        result.append(current)
    return result


OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


def evaluate(expression, names):
    """Exact value of a Tcl expr made of numbers, variables, + - * / and parentheses."""
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return Fraction(repr(node.value))
        if isinstance(node, ast.Name):
            if node.id not in names:
                raise KeyError(node.id)
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ValueError(expression)
    return walk(ast.parse(re.sub(r"\$(\w+)", r"\1", expression), mode="eval"))


def bus(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def value_of(word, names):
    """A number or a list of port names, or None where the word is not one of those."""
    word = re.sub(r"\\([\[\]])", r"\1", word)
    if re.fullmatch(r"-?[\d.]+", word):
        return Fraction(word)
    if word.startswith("$"):
        return names.get(word[1:])
    if word.startswith("{"):
        return word[1:-1].split()
    match = re.fullmatch(r"\[expr \{(.*)\}\]", word)
    if match:
        try:
            return evaluate(match.group(1), names)
        except (KeyError, ValueError):
            return None
    match = re.fullmatch(r"\[bus (\S+) (\d+) (\d+)\]", word)
    if match:
        return bus(match.group(1), int(match.group(2)), int(match.group(3)))
    match = re.fullmatch(r"\[(concat|list) (.*)\]", word)
    if match:
        items = []
        for item in words(match.group(2)):
            if item.startswith('"'):
                item = re.sub(r"\$(\w+)", lambda variable: str(names[variable.group(1)]), item[1:-1])
            part = value_of(item, names) if item[0] in "[{$" else item
            if part is None:
                return None
            items.extend(part if isinstance(part, list) else [re.sub(r"\\([\[\]])", r"\1", item)])
        return items
    return None


def read_floorplan(path):
    """Variables, track grids, pin shapes per side and place_side calls of the floorplan script."""
    with open(path) as file:
        text = file.read()

    names = {}
    calls = []

    def run(command):
        parts = words(command)
        if parts[0] == "set" and len(parts) == 3:
            value = value_of(parts[2], names)
            if value is not None:
                names[parts[1]] = value
        elif parts[0] == "place_side":
            if len(parts) != 5:
                fail(f"cannot read '{command}'")
            side, ports, centre, pitch = parts[1:]
            ports, centre, pitch = (value_of(word, names) for word in (ports, centre, pitch))
            if ports is None or centre is None or pitch is None:
                fail(f"cannot evaluate '{command}'")
            calls.append((side, ports, centre, pitch))

    for command, body in commands(text):
        if body is None:
            run(command)
            continue
        loop = re.fullmatch(r"for \{set (\w+) (\d+)\} \{\$\1 < (\d+)\} \{incr \1\} \{", command)
        if not loop:
            fail(f"cannot read loop '{command}'")
        variable = loop.group(1)
        for count in range(int(loop.group(2)), int(loop.group(3))):
            names[variable] = Fraction(count)
            for line in body:
                run(line)

    tracks = {}
    match = re.search(r"foreach layer \{([^}]*)\} \{\s*make_tracks \$layer -x_offset (\S+) -x_pitch (\S+) "
                      r"-y_offset (\S+) -y_pitch (\S+)", text)
    if not match:
        fail(f"no make_tracks loop in {path}")
    for layer in match.group(1).split():
        tracks[layer] = tuple(Fraction(value) for value in match.group(2, 3, 4, 5))

    shapes = {}
    for side, layer, width, height in re.findall(
            r"(west|east|north|south)\s+\{ place_pin .*?-layer (\w+) .*?-pin_size \{(\S+) (\S+)\}", text):
        shapes[side] = (layer, Fraction(width), Fraction(height))
    if sorted(shapes) != ["east", "north", "south", "west"]:
        fail(f"no pin shape for every side in {path}")
    return names, tracks, shapes, calls


# LEF reading

def read_technology(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
    grid = Fraction(re.search(r"MANUFACTURINGGRID (\S+) ;", text).group(1))
    layers = {}
    for name, body in re.findall(r"\nLAYER (\S+)\n(.*?)\nEND \1", text, re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        width = re.search(r"\n\s*WIDTH\s+(\S+) ;", body)
        if direction and width:
            layers[name] = (direction.group(1), Fraction(width.group(1)))
    return units, grid, layers


def read_site(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"\nSITE\s+CoreSite\n(.*?)\nEND\s+CoreSite", text, re.S)
    if not match:
        fail(f"no CoreSite in {path}")
    size = re.search(r"SIZE\s+(\S+) BY (\S+) ;", match.group(1))
    return Fraction(size.group(1)), Fraction(size.group(2))


def read_macro(path, master):
    """Size and signal pins (name, layer, x_min, x_max) of one macro LEF."""
    with open(path) as file:
        text = file.read()
    block = re.search(rf"MACRO {master}\n(.*?)\nEND {master}", text, re.S)
    if not block:
        fail(f"no macro {master} in {path}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", block.group(1))
    pins = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", block.group(1), re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        first = re.search(r"LAYER (\S+) ;\s*RECT (\S+) \S+ (\S+) \S+ ;", body)
        rectangles = re.findall(r"RECT (\S+) \S+ (\S+) \S+ ;", body)
        x_min = min(Fraction(rectangle[0]) for rectangle in rectangles)
        x_max = max(Fraction(rectangle[1]) for rectangle in rectangles)
        pins.append((name, first.group(1), x_min, x_max))
    return Fraction(size.group(1)), Fraction(size.group(2)), pins


# Placement rules

def to_dbu(value, units):
    """Microns to database units, rounded half away from zero as the tools do."""
    scaled = value * units
    whole = int(abs(scaled) + Fraction(1, 2))
    return whole if scaled >= 0 else -whole


def round_to(value, step):
    quotient, remainder = divmod(value, step)
    return (quotient + (1 if 2 * remainder >= step else 0)) * step


# place_macro moves a macro east until its first signal pin on the lowest
# vertical layer sits on a track, so the origins differ from those asked for
def snap_macro(x, pins, tracks, layers, units, grid):
    vertical = [pin for pin in pins if layers[pin[1]][0] == "VERTICAL"]
    if not vertical:
        fail("a macro without signal pins on a vertical layer")
    lowest = min(layer_number(pin[1]) for pin in vertical)
    centres = sorted((to_dbu(left, units) + (to_dbu(right, units) - to_dbu(left, units)) // 2, layer)
                     for name, layer, left, right in vertical if layer_number(layer) == lowest)
    offset, layer = centres[0]
    track_offset, track_pitch = (to_dbu(value, units) for value in tracks[layer][:2])
    steps = -(-(to_dbu(x, units) + offset - track_offset) // track_pitch)
    return round_to(track_offset + steps * track_pitch - offset, to_dbu(grid, units))


def layer_number(name):
    match = re.fullmatch(r"Metal(\d+)", name)
    return int(match.group(1)) if match else 99


def macros(names, tracks, layers, units, grid, platform, floorplan=FLOORPLAN):
    sizes = {}
    for master in (BANK, STAGING, COEFFICIENT):
        sizes[master] = read_macro(os.path.join(platform, "lef", f"{master}.lef"), master)
    for master, width_name, height_name in ((BANK, "bank_width", "bank_height"),
                                            (STAGING, None, "staging_height"),
                                            (COEFFICIENT, None, "coefficient_height")):
        width, height, _ = sizes[master]
        if height != names[height_name] or (width_name and width != names[width_name]):
            fail(f"{floorplan} sizes of {master} differ from its LEF ({float(width)} x {float(height)} um)")

    wanted = []
    for lane in range(LANES):
        pair_top = names["column_top"] - lane * names["pair_pitch"]
        wanted.append((f"u_merge[{lane}].u_bank[1].u_macro", BANK, "R0",
                       names["column_left"], pair_top - names["bank_height"]))
        wanted.append((f"u_merge[{lane}].u_bank[0].u_macro", BANK, "MX", names["column_left"],
                       pair_top - 2 * names["bank_height"] - names["channel_height"]))
    wanted.append(("u_staging.u_sram[0].u_macro", STAGING, "R0", names["core_left"],
                   names["middle"] + names["ingest_height"] / 2))
    wanted.append(("u_staging.u_sram[1].u_macro", STAGING, "MX", names["core_left"],
                   names["middle"] - names["ingest_height"] / 2 - names["staging_height"]))
    wanted.append(("u_coef.u_sram[0].u_macro", COEFFICIENT, "R0", names["core_left"],
                   names["core_top"] - names["coefficient_height"]))
    wanted.append(("u_coef.u_sram[1].u_macro", COEFFICIENT, "MX", names["core_left"], names["core_bottom"]))

    placed = []
    for instance, master, orientation, x, y in wanted:
        width, height, pins = sizes[master]
        x_placed = snap_macro(x, pins, tracks, layers, units, grid)
        y_placed = round_to(to_dbu(y, units), to_dbu(grid, units))
        placed.append((instance, master, orientation, x_placed, y_placed,
                       to_dbu(width, units), to_dbu(height, units)))
    return placed


def pins(names, tracks, shapes, calls, layers, units):
    """Every pin as (side, layer, centre, x_min, y_min, x_max, y_max) in database units."""
    die_width = to_dbu(names["die_width"], units)
    die_height = to_dbu(names["die_height"], units)
    placed = {}
    for side, ports, centre, pitch in calls:
        layer, width, height = shapes[side]
        width, height = to_dbu(width, units), to_dbu(height, units)
        along_edge = side in ("north", "south")
        offset, step = tracks[layer][:2] if along_edge else tracks[layer][2:]
        offset, step = to_dbu(offset, units), to_dbu(step, units)
        start = centre - pitch * (len(ports) - 1) / 2
        for index, port in enumerate(ports):
            if port in placed:
                fail(f"{port} is placed twice")
            wanted = to_dbu(start + index * pitch, units)
            along = round_to(wanted - offset, step) + offset
            if side == "west":
                box = (0, along - height // 2, width, along + height // 2)
            elif side == "east":
                box = (die_width - width, along - height // 2, die_width, along + height // 2)
            elif side == "north":
                box = (along - width // 2, die_height - height, along + width // 2, die_height)
            else:
                box = (along - width // 2, 0, along + width // 2, height)
            placed[port] = (side, layer, along) + box

    # place_pin moves a pin off one that it would touch, within one layer width,
    # and this table would then be wrong
    for side in ("west", "east", "north", "south"):
        column = (3, 5) if side in ("north", "south") else (4, 6)
        row = sorted((entry for entry in placed.values() if entry[0] == side), key=lambda entry: entry[2])
        for lower, upper in zip(row, row[1:]):
            margin = to_dbu(layers[lower[1]][1], units)
            if upper[column[0]] - margin <= lower[column[1]] + margin:
                fail(f"pins on the {side} edge at {microns(lower[2], units)} and "
                     f"{microns(upper[2], units)} um are too close")
        limit = die_height if side in ("west", "east") else die_width
        if row and (row[0][column[0]] < 0 or row[-1][column[1]] > limit):
            fail(f"a pin on the {side} edge leaves the die")
    return placed


# Tables

def microns(dbu, units):
    """Microns with two decimals, or three where the value needs them."""
    text = f"{float(Fraction(dbu, units)):.3f}"
    return text[:-1] if text.endswith("0") else text


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def write_tables(path, names, site, placed_macros, placed_pins, units):
    def um(value):
        return microns(value, units)

    die = [to_dbu(names[key], units) for key in ("die_width", "die_height")]
    core = [to_dbu(names[key], units) for key in ("core_left", "core_bottom", "core_right", "core_top")]
    site_width, row_height = (to_dbu(value, units) for value in site)
    rows, rest = divmod(core[3] - core[1], row_height)
    if rest:
        fail("the core is not a whole number of rows")

    text = [".. Generated by scripts/pin_table.py from flow/floorplan.tcl and the SRAM LEFs. "
            "Do not edit by hand, run the script again.", ""]
    text.append(list_table("Outline (um)", ["area", "x", "y", "size"], [
        ["die", f"0 to {um(die[0])}", f"0 to {um(die[1])}",
         f"{um(die[0])} x {um(die[1])} ({die[0] // site_width} sites wide)"],
        ["core", f"{um(core[0])} to {um(core[2])}", f"{um(core[1])} to {um(core[3])}",
         f"{um(core[2] - core[0])} x {um(core[3] - core[1])} ({rows} rows)"],
    ]))

    macro_rows = []
    for instance, master, orientation, x, y, width, height in placed_macros:
        macro_rows.append([f"``{instance}``", master, orientation, f"{um(x)}, {um(y)}",
                           f"{um(x + width)}, {um(y + height)}"])
    text.append(list_table("Macros as placed (um)",
                           ["instance", "master", "orientation", "lower left", "upper right"], macro_rows))

    text.append("Pins are numbered along each edge from its south or west end. The centre is y on the "
                "west and east edges and x on the north and south edges.\n")
    for side in ("west", "east", "north", "south"):
        entries = sorted(((entry[2], port) + entry for port, entry in placed_pins.items() if entry[0] == side))
        pin_rows = []
        for order, (_, port, _, layer, along, x_min, y_min, x_max, y_max) in enumerate(entries):
            pin_rows.append([str(order), f"``{port}``", side, layer, um(along),
                             f"{um(x_min)}, {um(y_min)}", f"{um(x_max)}, {um(y_max)}"])
        text.append(list_table(f"Pins on the {side} edge (um)",
                               ["order", "port", "side", "layer", "centre", "lower left", "upper right"],
                               pin_rows))

    with open(path, "w") as file:
        file.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--floorplan", default=FLOORPLAN)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    technology = os.path.join(platform, "lef", "sg13g2_tech.lef")
    if not os.path.isfile(technology):
        fail(f"no technology LEF at {technology} (is FLOW_HOME set?)")

    units, grid, layers = read_technology(technology)
    site = read_site(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    names, tracks, shapes, calls = read_floorplan(arguments.floorplan)
    for key in ("die_width", "die_height", "core_left", "core_bottom", "core_right", "core_top",
                "bank_width", "bank_height", "staging_height", "coefficient_height", "channel_height",
                "ingest_height", "column_left", "column_top", "pair_pitch", "middle"):
        if key not in names:
            fail(f"no value for {key} in {arguments.floorplan}")

    placed_macros = macros(names, tracks, layers, units, grid, platform, arguments.floorplan)
    placed_pins = pins(names, tracks, shapes, calls, layers, units)
    write_tables(arguments.output, names, site, placed_macros, placed_pins, units)
    print(f"pin_table: {len(placed_pins)} pins and {len(placed_macros)} macros in {arguments.output}")


if __name__ == "__main__":
    main()
