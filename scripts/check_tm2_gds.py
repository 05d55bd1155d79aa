#!/usr/bin/env python3
"""Fail a GDS where a line on one layer wider than a limit has a neighbour
closer than the spacing over a parallel run longer than the run length
(TM2.bR on TopMetal2), rings and straps included."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--wide", type=float, default=5.0)
    parser.add_argument("--spacing", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    parser.add_argument("--top", default=None)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL {args.gds}: unreadable ({error})")
        return 1
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"FAIL {args.gds}: no top cell {args.top}")
        return 1
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"FAIL {args.gds}: no shapes on {args.layer}")
        return 1

    dbu = layout.dbu
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    if shapes.is_empty():
        print(f"FAIL {args.gds}: no shapes on {args.layer}")
        return 1

    # wide parts survive an opening by the limit
    half = int(round(args.wide / 2 / dbu))
    wide_parts = shapes.sized(-half).sized(half) & shapes
    wide_lines = shapes.interacting(wide_parts)
    others = shapes - wide_lines

    run = int(round(args.run / dbu))
    spacing = int(round(args.spacing / dbu))
    misses = db.EdgePairs()
    misses += wide_parts.separation_check(others, spacing, False, db.Metrics.Projection, None, run)
    misses += wide_parts.space_check(spacing, False, db.Metrics.Projection, None, run)

    print(f"{args.layer}: {shapes.count()} shapes, {wide_lines.count()} over {args.wide} um, "
          f"{misses.count()} misses of {args.spacing} um over a run of {args.run} um")
    for pair in list(misses.each())[:20]:
        box = pair.bbox()
        print(f"  miss at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f}), {pair.distance() * dbu:.2f} um")
    if misses.count():
        print(f"FAIL {args.gds}")
        return 1
    print(f"PASS {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
