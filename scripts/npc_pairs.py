"""Abutting standard cells whose nitride poly cut (npc) shapes break npc.2.

Reads pairs of row neighbours, one a line: left master, its orientation, its
width in um, right master, its orientation, its width. Prints each pair whose
npc shapes, abutted, come closer than the rule's 0.27 um where neither cell
alone does. The shapes come from the kit's cell library GDS.

    python3 scripts/npc_pairs.py --gds CELLS.gds PAIRS.txt
"""
import argparse
import sys

import klayout.db as kdb

NPC = (95, 20)
SPACE = 0.27
HEIGHT = 2.72


def placed(layout, cache, master, orient, width):
    """npc region of a master in its placed orientation, lower left at 0,0"""
    key = (master, orient)
    if key not in cache:
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"npc_pairs: no cell {master} in the library GDS")
        region = kdb.Region(cell.begin_shapes_rec(layout.layer(*NPC)))
        w = round(width / layout.dbu)
        h = round(HEIGHT / layout.dbu)
        trans = {
            "R0": kdb.Trans(0, False, 0, 0),
            "MX": kdb.Trans(0, True, 0, h),     # FS: y mirrored
            "MY": kdb.Trans(2, True, w, 0),     # FN: x mirrored
            "R180": kdb.Trans(2, False, w, h),  # S
        }
        if orient not in trans:
            raise SystemExit(f"npc_pairs: orientation {orient} not handled")
        cache[key] = region.transformed(trans[orient]).merged()
    return cache[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("pairs")
    args = parser.parse_args()
    layout = kdb.Layout()
    layout.read(args.gds)
    space = round(SPACE / layout.dbu)
    cache = {}
    count = 0
    with open(args.pairs) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                raise SystemExit(f"npc_pairs: cannot read line: {line.rstrip()}")
            left_master, left_orient, left_width, right_master, right_orient, right_width = fields
            left = placed(layout, cache, left_master, left_orient, float(left_width))
            right = placed(layout, cache, right_master, right_orient, float(right_width))
            shift = round(float(left_width) / layout.dbu)
            both = (left + right.moved(shift, 0)).merged()
            alone = left.space_check(space).count() + right.space_check(space).count()
            if both.space_check(space).count() > alone:
                print(line.strip())
            count += 1
    print(f"# {count} pairs read", file=sys.stderr)


if __name__ == "__main__":
    main()
