#!/usr/bin/env python3
import math
import re
import sys

CHANNEL_UM = 10.0
PORT_MARGIN_UM = 14.0

# twice the row height, so that the middle of the die, where the spine's
# centre lines meet, falls on both the row and the site grid
GRID_UM = 0.54

# rows stop this far inside the die, so that rails stay off its edge
CORE_MARGIN_UM = 0.54


def tile_size(lef_path):
    text = open(lef_path).read()
    macro = re.search(r"MACRO\s+conv_tile\b(.*?)END\s+conv_tile", text, re.S)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def main():
    width, height = tile_size(sys.argv[1])
    spine = 2 * float(sys.argv[2])
    side = 4 * max(width, height) + 2 * CHANNEL_UM + spine + PORT_MARGIN_UM
    side = math.ceil(side / GRID_UM - 1e-6) * GRID_UM
    print(f"TILE_SIZE = {width:.3f} {height:.3f}")
    print(f"DIE_AREA = 0 0 {side:.2f} {side:.2f}")
    core = side - CORE_MARGIN_UM
    print(f"CORE_AREA = {CORE_MARGIN_UM:.2f} {CORE_MARGIN_UM:.2f} {core:.2f} {core:.2f}")


if __name__ == "__main__":
    main()
