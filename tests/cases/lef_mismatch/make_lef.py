#!/usr/bin/env python3
# Copies of a good abstract with ret_valid moved one track and with a TopMetal2 obstruction
import os
import re
import sys

PIN = "ret_valid"
SHIFT_UM = 0.42


def shift_pin(lines):
    inside = False
    for number, line in enumerate(lines):
        if line.split()[:2] == ["PIN", PIN]:
            inside = True
        elif inside and line.strip().startswith("RECT"):
            x1, y1, x2, y2 = (float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x1:g} {y1 + SHIFT_UM:g} {x2:g} {y2 + SHIFT_UM:g} ;\n"
            return lines
    raise SystemExit(f"make_lef.py: no RECT under PIN {PIN}")


def block_topmetal2(lines):
    for number, line in enumerate(lines):
        if line.strip() == "OBS":
            return lines[:number + 1] + ["    LAYER TopMetal2 ;\n", "     RECT  100 100 140 140 ;\n"] + lines[number + 1:]
    raise SystemExit("make_lef.py: the abstract has no OBS")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: make_lef.py GOOD.lef FOLDER")
    with open(sys.argv[1]) as file:
        lines = file.readlines()
    os.makedirs(sys.argv[2], exist_ok=True)
    with open(os.path.join(sys.argv[2], "shifted_pin.lef"), "w") as file:
        file.writelines(shift_pin(list(lines)))
    with open(os.path.join(sys.argv[2], "topmetal2_obstruction.lef"), "w") as file:
        file.writelines(block_topmetal2(list(lines)))


if __name__ == "__main__":
    main()
