#!/usr/bin/env python3
# Fault case for the hand-off reading's port labels: a copy of the GDS with
# one signal port's label moved from TopMetal1 to TopMetal2

import argparse
import sys

import klayout.db as db

TOPMETAL1_LABEL, TOPMETAL2_LABEL = (126, 25), (134, 25)


def main():
    parser = argparse.ArgumentParser(description="Move one port label to TopMetal2 in a copy of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    source = layout.find_layer(*TOPMETAL1_LABEL)
    target = layout.layer(*TOPMETAL2_LABEL)
    moved = 0
    if source is not None:
        for shape in list(top.shapes(source).each()):
            if shape.is_text() and shape.text_string == arguments.port:
                top.shapes(target).insert(shape.text)
                top.shapes(source).erase(shape)
                moved += 1
    if moved == 0:
        print("handoff_label_fault: no label %s on TopMetal1" % arguments.port)
        sys.exit(1)
    layout.write(arguments.out)
    print("handoff_label_fault: %d label of %s moved to TopMetal2 in %s" % (moved, arguments.port, arguments.out))


if __name__ == "__main__":
    main()
