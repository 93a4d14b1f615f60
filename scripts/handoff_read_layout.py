#!/usr/bin/env python3
# Hand-off layout views read back

import argparse
import re
import sys

import klayout.db as db

TOP = "scampi_chip"
EDGE_SEAL_BOUNDARY = (39, 4)
FILL = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
        "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# pin shapes and their labels, by the kit's layer map
TOPMETAL1_PIN, TOPMETAL1_LABEL, TOPMETAL2_LABEL = (126, 2), (126, 25), (134, 25)
SUPPLY_PORTS = {"VDD", "VSS", "IOVDD", "IOVSS"}
BOND_PAD = "bondpad_70x70"


def say(message):
    print("handoff_read: " + message, flush=True)


def fail(message):
    say("FAIL " + message)
    sys.exit(1)


def netlist_ports(path):
    # the top module's ports, supply ports included, with buses split in bits
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % TOP, text, re.M | re.S)
    if not match:
        fail("%s: no module %s" % (path, TOP))
    ports = set()
    for first, last, name in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;",
                                        match.group(1), re.M):
        if first:
            low, high = sorted((int(first), int(last)))
            ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
        else:
            ports.add(name)
    return ports


def port_labels(layout, top, ports):
    # every signal port's label sits on TopMetal1, over a TopMetal1 pin shape
    # inside a bond pad; the specification keeps TopMetal2 for power
    pads = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == BOND_PAD]
    if not pads:
        fail("GDS: no %s in the top cell" % BOND_PAD)
    pin_index = layout.find_layer(*TOPMETAL1_PIN)
    pins = db.Region() if pin_index is None else db.Region(top.shapes(pin_index))
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append(((info.layer, info.datatype), shape.text_pos))
    signals = sorted(ports - SUPPLY_PORTS)
    on_pads = 0
    for name in signals:
        found = labels.get(name, [])
        if not found:
            fail("GDS: port %s has no label" % name)
        for layer, position in found:
            if layer != TOPMETAL1_LABEL:
                fail("GDS: port %s is labelled on %d/%d, not on TopMetal1 %d/%d" % ((name,) + layer + TOPMETAL1_LABEL))
            point = db.DPoint(position.x * layout.dbu, position.y * layout.dbu)
            if not any(pad.contains(point) for pad in pads):
                fail("GDS: port %s label at %s is over no bond pad" % (name, point))
            spot = db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1)
            if pins.interacting(db.Region(spot)).is_empty():
                fail("GDS: port %s label at %s is on no TopMetal1 pin shape" % (name, point))
            on_pads += 1
    supplies = sorted(SUPPLY_PORTS & ports)
    missing = [name for name in supplies if name not in labels]
    if missing:
        fail("GDS: supply ports %s have no label" % missing)
    supply_labels = sum(len(labels[name]) for name in supplies)
    supply_layers = sorted({"%d/%d" % layer for name in supplies for layer, _ in labels[name]})
    say("GDS: %d signal ports with %d labels, each on TopMetal1 %d/%d over a TopMetal1 pin inside one of %d bond pads; "
        "%d supply ports with %d labels on %s" % (len(signals), on_pads, TOPMETAL1_LABEL[0], TOPMETAL1_LABEL[1], len(pads),
                                              len(supplies), supply_labels, ", ".join(supply_layers)))


def read_gds(path, ports):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("GDS %s: %s" % (path, error))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail("GDS: top cells %s, expected %s alone" % (tops, TOP))
    top = layout.top_cell()
    die = top.dbbox()

    # the kit's seal ring outlines the die
    seal = layout.find_layer(*EDGE_SEAL_BOUNDARY)
    if seal is None:
        fail("GDS: no seal ring boundary on %d/%d" % EDGE_SEAL_BOUNDARY)
    boundary = db.Region(top.begin_shapes_rec(seal)).bbox().to_dtype(layout.dbu)
    if boundary != die:
        fail("GDS: seal ring boundary %s is not the chip's extent %s" % (boundary, die))

    # fill shapes on each filled layer
    counts = {}
    for name, (number, datatype) in FILL.items():
        index = layout.find_layer(number, datatype)
        counts[name] = 0 if index is None else top.shapes(index).size()
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        fail("GDS: no fill on %s" % ", ".join(empty))
    say("GDS %s: top %s, %.2f x %.2f um, seal ring on the die edge, %d fill shapes from Activ to TopMetal2"
        % (path, TOP, die.width(), die.height(), sum(counts.values())))
    port_labels(layout, top, ports)
    return die


def read_lef(path, die, ports):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_pins = True
    options.lefdef_config.produce_obstructions = True
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail("LEF %s: %s" % (path, error))
    cell = layout.cell(TOP)
    if cell is None:
        fail("LEF: no macro %s" % TOP)

    # outline against the GDS
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        fail("LEF: no outline")
    size = db.Region(cell.shapes(outline)).bbox().to_dtype(layout.dbu)
    if size != die:
        fail("LEF: outline %s is not the GDS extent %s" % (size, die))

    # pins by their labels, against the netlist's ports
    names = set()
    bond_pads = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(".LABEL"):
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    names.add(shape.text_string)
                    bond_pads += info.name == "TopMetal1.LABEL"
    if names != ports:
        fail("LEF: pins %s missing, %s extra, against the netlist"
             % (sorted(ports - names)[:5], sorted(names - ports)[:5]))

    # an obstruction on every routing layer
    blocked = [name for name in BLOCKED_LAYERS
               if layout.find_layer(db.LayerInfo(name + ".OBS")) is not None]
    if blocked != BLOCKED_LAYERS:
        fail("LEF: no obstruction on %s" % sorted(set(BLOCKED_LAYERS) - set(blocked)))
    say("LEF %s: macro %s, outline %.2f x %.2f um, %d pins, %d of them labelled on TopMetal1, obstructions on %s"
        % (path, TOP, size.width(), size.height(), len(names), bond_pads, ", ".join(blocked)))


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS and LEF back")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with supply pins")
    arguments = parser.parse_args()
    ports = netlist_ports(arguments.netlist)
    die = read_gds(arguments.gds, ports)
    read_lef(arguments.lef, die, ports)
    say("PASS GDS and LEF")


if __name__ == "__main__":
    main()
