#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys
import time

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE = 5.0
WIDE = 5.0
RUN = 50.0
SHOWN = 10

start = time.time()


def progress(message):
    print(f"check_tm2_spacing: {time.time() - start:5.1f} s  {message}", flush=True)


def check(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_tm2_spacing: FAIL expected one top cell in {path}, found {[cell.name for cell in tops]}")
    top = tops[0]
    dbu = layout.dbu
    progress(f"read {path}, top cell {top.name}")

    # Flatten TopMetal2, leaving out inductors as the rule does
    lines = db.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2))).merged()
    if lines.is_empty():
        sys.exit(f"check_tm2_spacing: FAIL no TopMetal2 shapes on {TOPMETAL2[0]}/{TOPMETAL2[1]} in {path}")
    lines -= db.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    progress(f"{lines.count()} TopMetal2 polygons")

    # Keep the parts wider than the limit
    # Shrinking by half the width removes a line of exactly 5 um, so only
    # wider parts survive the opening.
    half = int(round(WIDE / 2 / dbu))
    wide = lines.sized(-half).sized(half)
    progress(f"{wide.count()} parts wider than {WIDE} um")

    # Measure every line, notches included, and keep the pairs beside a wide part
    pairs = lines.space_check(int(round(SPACE / dbu)), False, db.Region.Projection, None,
                              int(round(RUN / dbu)) + 1, None)
    progress(f"{pairs.count()} places closer than {SPACE} um over more than {RUN} um")
    wide_edges = wide.edges()
    places = []
    for pair in pairs.each():
        if all((db.Edges(edge) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            continue
        centre = pair.bbox().center()
        run = min(pair.first.length(), pair.second.length()) * dbu
        places.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, run))
    places.sort()
    for x, y, gap, run in places[:SHOWN]:
        print(f"check_tm2_spacing: at ({x:.2f}, {y:.2f}) um, {gap:.2f} um apart over {run:.2f} um")
    if places:
        print(f"check_tm2_spacing: FAIL {len(places)} violations of {SPACE} um between TopMetal2 lines "
              f"where one is wider than {WIDE} um and they run beside each other for over {RUN} um")
        return 1
    print(f"check_tm2_spacing: PASS 0 violations in {path}")
    return 0


def make_case(kind, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    shapes = top.shapes(layout.layer(*TOPMETAL2))

    def box(x0, y0, x1, y1):
        shapes.insert(db.DBox(x0, y0, x1, y1))

    # Add lines that the rule allows
    # wide lines 5 um apart over 60 um
    box(0, 0, 60, 10)
    box(0, 15, 60, 25)
    # wide lines 4 um apart over 40 um
    box(100, 0, 140, 10)
    box(100, 14, 140, 24)
    # narrow lines 4 um apart over 60 um
    box(200, 0, 260, 4)
    box(200, 8, 260, 12)

    # Add the faults: two wide lines, a wide and a narrow line, and a ring
    # strap folded back beside itself, each 4 um apart over 60 um
    if kind == "bad":
        box(300, 0, 360, 10)
        box(300, 14, 360, 24)
        box(400, 0, 460, 10)
        box(400, 14, 460, 16)
        box(500, 0, 560, 10)
        box(500, 14, 560, 18)
        box(560, 0, 570, 18)

    layout.write(path)
    progress(f"wrote the {kind} case {path}")


parser = argparse.ArgumentParser(description="TopMetal2 spacing beside lines wider than 5 um")
parser.add_argument("gds", help="GDS to check, or to write with --make")
parser.add_argument("--make", choices=["good", "bad"], help="write a small test layout instead of checking")
arguments = parser.parse_args()
if arguments.make:
    make_case(arguments.make, arguments.gds)
    sys.exit(0)
sys.exit(check(arguments.gds))
