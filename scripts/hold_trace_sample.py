#!/usr/bin/env python3
"""Pick padded endpoints of every class from make hold-cells' endpoint table."""

import argparse
import csv
import random
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="LEVEL.endpoints.tsv of make hold-cells")
    parser.add_argument("--out", required=True, help="prefix of the endpoint list and class table")
    parser.add_argument("--most", type=int, default=8, help="endpoints with the most hold cells per class")
    parser.add_argument("--random", type=int, default=8, help="further endpoints per class, drawn at random")
    args = parser.parse_args()

    padded = {}
    with open(args.endpoints) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cells = int(row["hold_cells"])
            if cells == 0:
                continue
            kind = row["class"]
            if kind == "functional" and row["launch"].startswith("u_tile_"):
                kind = "tile_output"
            padded.setdefault(kind, []).append((cells, row["endpoint"]))
    if not padded:
        sys.exit(f"{args.endpoints}: no padded endpoint")

    draw = random.Random(1)
    chosen = []
    for kind in sorted(padded):
        rows = sorted(padded[kind], key=lambda row: (-row[0], row[1]))
        picked = rows[:args.most]
        rest = rows[args.most:]
        picked += draw.sample(rest, min(args.random, len(rest)))
        chosen += [(name, kind) for cells, name in picked]
        print(f"{kind}: {len(picked)} of {len(rows)} padded endpoints")

    with open(args.out + ".txt", "w") as handle:
        handle.writelines(f"{name}\n" for name, kind in chosen)
    with open(args.out + ".classes.tsv", "w") as handle:
        handle.writelines(f"{name}\t{kind}\n" for name, kind in chosen)


if __name__ == "__main__":
    main()
