#!/usr/bin/env python3
# Supply current density

import argparse
import csv
import heapq
import math
import os
import re
import sys

LOAD_FACTOR = 1.25
RATIO_LIMIT = 0.70
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.005
VIA_REACH_UM = 5.0


class CheckError(Exception):
    pass


def say(message):
    print("current_density: " + message, flush=True)


def lef_statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line.split()


def read_lef(path):
    layers = {}
    vias = {}
    order = []
    block = None
    name = None
    via_layer = None
    for number, words in lef_statements(path):
        keyword = words[0].upper()

        # leave a block at its own END
        if keyword == "END" and block and len(words) > 1 and words[1] == name:
            block = None
            continue

        if block is None:
            if keyword == "LAYER" and len(words) >= 2:
                block, name = "layer", words[1]
                layers[name] = {"type": None, "limit": None}
                order.append(name)
            elif keyword == "VIA" and len(words) >= 2:
                block, name = "via", words[1]
                vias[name] = {}
                via_layer = None
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block, name = "other", words[0]
            elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                block, name = "other", words[1]
            continue

        if block == "layer":
            if keyword == "TYPE":
                layers[name]["type"] = words[1].rstrip(";").upper()
            elif keyword == "DCCURRENTDENSITY":
                # Only the plain average form is read, so a table fails the layer.
                match = re.fullmatch(r"DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;", " ".join(words), re.IGNORECASE)
                if not match:
                    raise CheckError("%s:%d: DCCURRENTDENSITY form not read: %s" % (path, number, " ".join(words)))
                layers[name]["limit"] = float(match.group(1))
        elif block == "via":
            if keyword == "LAYER":
                via_layer = words[1].rstrip(";")
                vias[name].setdefault(via_layer, [])
            elif keyword == "RECT" and via_layer:
                values = [float(word) for word in words[1:5]]
                vias[name][via_layer].append(values)

    # describe each fixed via by its layers and its cuts
    fixed = {}
    for via_name, shapes in vias.items():
        cut_layers = [layer for layer in shapes if layers.get(layer, {}).get("type") == "CUT"]
        if len(cut_layers) != 1:
            continue
        cut = cut_layers[0]
        metals = [layer for layer in shapes if layer != cut]
        rects = [rect for layer in shapes for rect in shapes[layer]]
        fixed[via_name.upper()] = {
            "cut": cut,
            "layers": set(metals),
            "cuts": len(shapes[cut]),
            "box": [min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects)],
        }
    return layers, order, fixed


def read_macros(paths):
    # supply pin shapes of every cell, pad and SRAM, in the cell's own frame
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_port = in_properties = False
        for number, words in lef_statements(path):
            keyword = words[0].upper()
            if keyword == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = not (keyword == "END" and words[-1].upper() == "PROPERTYDEFINITIONS")
                continue
            if macro is None:
                if keyword == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "pins": {}}
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif keyword == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and pin is None:
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "PORT" and pin is not None:
                in_port = True
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                values = [float(word) for word in words[1:] if word != ";"]
                macros[macro]["pins"][pin].append((layer, values[-4:]))
            elif keyword == "POLYGON" and in_port:
                raise CheckError("%s:%d: polygon pins are not read" % (path, number))
    return macros


def place_rect(rect, origin, orient, size):
    # move a rectangle from the cell's frame to the die by the DEF orientation
    width, height = size
    x, y = origin
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        if orient == "N":
            corners.append((x + px, y + py))
        elif orient == "S":
            corners.append((x + width - px, y + height - py))
        elif orient == "FN":
            corners.append((x + width - px, y + py))
        elif orient == "FS":
            corners.append((x + px, y + height - py))
        elif orient == "W":
            corners.append((x + height - py, y + px))
        elif orient == "E":
            corners.append((x + py, y + width - px))
        elif orient == "FW":
            corners.append((x + py, y + px))
        elif orient == "FE":
            corners.append((x + height - py, y + width - px))
        else:
            raise CheckError("orientation %s is not read" % orient)
    return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))


def def_statements(handle):
    # yield each DEF statement as a token list, up to its semicolon
    tokens = []
    for line in handle:
        for word in line.split():
            if word.endswith(";"):
                if word != ";":
                    tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    if tokens:
        yield tokens


def generated_via(tokens, units, layers):
    # a via of the DEF's VIAS section, from its rule parameters or its rectangles
    values = {}
    rects = {}
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        key = tokens[position + 1].upper()
        if key == "LAYERS":
            values["layers"] = tokens[position + 2:position + 5]
            position += 5
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
            values[key] = [float(tokens[position + 2]), float(tokens[position + 3])]
            position += 4
        elif key == "ENCLOSURE":
            values[key] = [float(word) for word in tokens[position + 2:position + 6]]
            position += 6
        elif key == "RECT":
            layer = tokens[position + 2]
            coordinates = [float(word) / units for word in tokens[position + 3:position + 11] if word not in ("(", ")")]
            rects.setdefault(layer, []).append(coordinates)
            position += 11
        else:
            position += 2

    if "layers" in values:
        bottom, cut, top = values["layers"]
        rows, columns = values.get("ROWCOL", [1, 1])
        cut_x, cut_y = values["CUTSIZE"]
        space_x, space_y = values.get("CUTSPACING", [0, 0])
        enclosure = values.get("ENCLOSURE", [0, 0, 0, 0])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        return {"cut": cut, "layers": {bottom, top}, "cuts": int(rows * columns),
                "box": [-half_x / units, -half_y / units, half_x / units, half_y / units]}
    cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    if len(cut_layers) != 1:
        raise CheckError("via %s: no cut layer found" % tokens[1])
    every = [rect for layer in rects for rect in rects[layer]]
    return {"cut": cut_layers[0], "layers": set(rects) - {cut_layers[0]}, "cuts": len(rects[cut_layers[0]]),
            "box": [min(r[0] for r in every), min(r[1] for r in every), max(r[2] for r in every), max(r[3] for r in every)]}


def parse_points(tokens, position, last):
    # read one ( x y [extension] ) point, where * repeats the last coordinate
    if tokens[position] != "(":
        return None, position
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    x = last[0] if values[0] == "*" else float(values[0])
    y = last[1] if values[1] == "*" else float(values[1])
    extension = float(values[2]) if len(values) > 2 else 0.0
    return (x, y, extension), end + 1


def read_def(path, nets, layers, fixed_vias, macros):
    units = None
    vias = dict(fixed_vias)
    shapes = {net: {"wires": [], "vias": []} for net in nets}
    components = {}
    connections = {net: [] for net in nets}
    section = None
    with open(path) as handle:
        for tokens in def_statements(handle):
            # END of a section has no semicolon, so it leads the next statement
            while tokens and tokens[0].upper() == "END":
                section = None
                tokens = tokens[2:]
            if not tokens:
                continue
            head = tokens[0].upper()
            if head == "UNITS" and len(tokens) >= 4:
                units = float(tokens[3])
            elif head in ("VIAS", "SPECIALNETS", "COMPONENTS", "NETS", "PINS", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS"):
                section = head
            elif tokens[0] == "-" and section == "VIAS":
                vias[tokens[1].upper()] = generated_via(tokens, units, layers)
            elif tokens[0] == "-" and section == "COMPONENTS":
                for position, word in enumerate(tokens):
                    if word in ("PLACED", "FIXED") and tokens[position + 1] == "(":
                        components[tokens[1]] = (tokens[2], float(tokens[position + 2]) / units,
                                                 float(tokens[position + 3]) / units, tokens[position + 5])
                        break
            elif tokens[0] == "-" and section == "SPECIALNETS" and tokens[1] in nets:
                if units is None:
                    raise CheckError("%s: no UNITS before SPECIALNETS" % path)
                position = 2
                while position + 3 < len(tokens) and tokens[position] == "(":
                    connections[tokens[1]].append((tokens[position + 1], tokens[position + 2]))
                    position += 4
                special_net(tokens, units, vias, shapes[tokens[1]])
    if units is None:
        raise CheckError("%s: no UNITS DISTANCE MICRONS" % path)

    # add the supply pins of the cells on each net, since the solver divides them too
    for net in nets:
        wildcards = {pin for instance, pin in connections[net] if instance == "*"}
        named = {(instance, pin) for instance, pin in connections[net] if instance not in ("*", "PIN")}
        for instance, (master, x, y, orient) in components.items():
            if master not in macros:
                continue
            for pin, rects in macros[master]["pins"].items():
                if pin in wildcards or (instance, pin) in named:
                    for layer, rect in rects:
                        shapes[net]["wires"].append((layer,) + place_rect(rect, (x, y), orient, macros[master]["size"]))
    for net in nets:
        if not shapes[net]["wires"]:
            raise CheckError("%s: no special wiring for %s" % (path, net))
    return shapes, vias


def special_net(tokens, units, vias, store):
    position = 2
    while position < len(tokens) and tokens[position] != "+":
        position += 1
    while position < len(tokens):
        word = tokens[position].upper()
        if word == "+" and position + 1 < len(tokens) and tokens[position + 1].upper() in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            step = 3 if tokens[position + 1].upper() == "SHIELD" else 2
            position = wiring_path(tokens, position + step, units, vias, store)
        elif word == "NEW":
            position = wiring_path(tokens, position + 1, units, vias, store)
        elif word == "+" and tokens[position + 1].upper() == "RECT":
            layer = tokens[position + 2]
            values = [float(w) / units for w in tokens[position + 3:position + 11] if w not in ("(", ")")]
            store["wires"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3])))
            position += 11
        elif word == "+" and tokens[position + 1].upper() in ("POLYGON", "VIA"):
            raise CheckError("special net %s: %s shapes are not read" % (tokens[1], tokens[position + 1]))
        elif word == "+":
            position += 3 if tokens[position + 1].upper() in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP") else 2
        else:
            position += 1


def wiring_path(tokens, position, units, vias, store):
    layer = tokens[position]
    width = float(tokens[position + 1]) / units
    position += 2
    while position < len(tokens) and tokens[position] == "+":
        position += 3
    last = (0.0, 0.0, 0.0)
    points = []
    while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
        if tokens[position] == "(":
            point, position = parse_points(tokens, position, last)
            points.append(point)
            last = point
        elif tokens[position].upper() == "DO":
            raise CheckError("via arrays with DO are not read")
        elif tokens[position].upper() == "MASK":
            position += 2
        else:
            name = tokens[position].upper()
            if name not in vias:
                raise CheckError("via %s is not defined" % tokens[position])
            store["vias"].append((name, last[0] / units, last[1] / units))
            position += 1

    # turn each straight step of the path into a rectangle
    half = width / 2
    for start, end in zip(points, points[1:]):
        x0, y0, x1, y1 = start[0] / units, start[1] / units, end[0] / units, end[1] / units
        if y0 == y1:
            extension = max(start[2], end[2]) / units
            store["wires"].append((layer, min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half))
        elif x0 == x1:
            extension = max(start[2], end[2]) / units
            store["wires"].append((layer, x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension))
        else:
            raise CheckError("diagonal special wire on %s" % layer)
    return position


def buckets(x0, y0, x1, y1):
    for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
        for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
            yield i, j


def index_shapes(shapes, vias):
    wires = {}
    for layer, x0, y0, x1, y1 in shapes["wires"]:
        rect = (x0, y0, x1, y1)
        for key in buckets(*rect):
            wires.setdefault((layer, key), []).append(rect)
    # The metal of each via lands on its two layers, which the solver also
    # divides into segments.
    placed = {}
    for name, x, y in shapes["vias"]:
        via = vias[name]
        box = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
        for key in buckets(*box):
            placed.setdefault(key, []).append((box, via))
            for layer in via["layers"]:
                wires.setdefault((layer, key), []).append(box)
    return wires, placed


def inside(rect, x, y):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


def bucket_of(x, y):
    return math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)


def widest(wires, layer, x0, y0, x1, y1, horizontal):
    # the widest shape that holds both points, measured across the segment
    best = None
    for rect in wires.get((layer, bucket_of(x0, y0)), []):
        if inside(rect, x0, y0) and inside(rect, x1, y1):
            across = (rect[3] - rect[1]) if horizontal else (rect[2] - rect[0])
            if best is None or across > best:
                best = across
    return best


def wire_width(wires, layer, x0, y0, x1, y1):
    # A segment that joins two overlapping shapes passes through both, so it
    # is given the narrower of the two.
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    width = widest(wires, layer, x0, y0, x1, y1, horizontal)
    if width is not None:
        return width
    start = widest(wires, layer, x0, y0, x0, y0, horizontal)
    end = widest(wires, layer, x1, y1, x1, y1, horizontal)
    if start is None or end is None:
        return None
    return min(start, end)


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def via_cuts(placed, lower, upper, x0, y0, x1, y1):
    # The solver's nodes of a via may sit anywhere on its landings, and now
    # and then a few microns beyond them, so the nearest via within
    # VIA_REACH_UM is taken when none holds a node.
    either = None
    nearest = None
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    i, j = bucket_of(x, y)
    candidates = [entry for di in (-1, 0, 1) for dj in (-1, 0, 1) for entry in placed.get((i + di, j + dj), [])]
    for box, via in candidates:
        if via["layers"] != {lower, upper}:
            continue
        if inside(box, x0, y0) and inside(box, x1, y1):
            return via
        if either is None and (inside(box, x0, y0) or inside(box, x1, y1)):
            either = via
        gap = distance(box, x, y)
        if gap <= VIA_REACH_UM and (nearest is None or gap < nearest[0]):
            nearest = (gap, via)
    if either is not None:
        return either
    return nearest[1] if nearest else None


def read_rows(path, header):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        found = [field.strip() for field in next(reader, [])]
        if found != header:
            raise CheckError("%s: header %s, expected %s" % (path, ",".join(found), ",".join(header)))
        for row in reader:
            if row:
                yield reader.line_num, [field.strip() for field in row]


def record(summary, ratio, net, layer, size, x, y, current):
    entry = (ratio, net, layer, size, x, y, current)
    if len(summary["worst"]) < summary["keep"]:
        heapq.heappush(summary["worst"], entry)
    else:
        heapq.heappushpop(summary["worst"], entry)
    summary["layers"][layer] = max(summary["layers"].get(layer, 0.0), ratio)
    if ratio >= RATIO_LIMIT:
        summary["over"] += 1


def check_net(net, ir_dir, layers, shapes, vias, summary):
    wires, placed = index_shapes(shapes, vias)
    say("%s: %d wires and %d vias in the layout" % (net, len(shapes["wires"]), len(shapes["vias"])))

    # read the pins, which carry no current but must all parse
    pins = 0
    lowest = None
    for number, row in read_rows(os.path.join(ir_dir, net + ".voltage.csv"), VOLTAGE_HEADER):
        try:
            if len(row) != len(VOLTAGE_HEADER) or row[2] not in layers:
                raise ValueError
            float(row[3])
            float(row[4])
            voltage = float(row[5])
        except ValueError:
            raise CheckError("%s.voltage.csv:%d: line not read: %s" % (net, number, ",".join(row)))
        pins += 1
        lowest = voltage if lowest is None else min(lowest, voltage)
    if pins == 0:
        raise CheckError("%s.voltage.csv holds no pin" % net)
    say("%s: %d pins read, lowest voltage %.4f V" % (net, pins, lowest))

    # judge each segment and via
    counted = 0
    for number, row in read_rows(os.path.join(ir_dir, net + ".current.csv"), CURRENT_HEADER):
        place = "%s.current.csv:%d" % (net, number)
        try:
            if len(row) != len(CURRENT_HEADER):
                raise ValueError
            lower, upper = row[0], row[3]
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            current = abs(float(row[6]))
        except ValueError:
            raise CheckError("%s: line not read: %s" % (place, ",".join(row)))
        for layer in (lower, upper):
            if layer not in layers:
                raise CheckError("%s: layer %s is not in the technology LEF" % (place, layer))

        if lower == upper:
            limit = layers[lower]["limit"]
            if limit is None:
                raise CheckError("%s: layer %s has no DCCURRENTDENSITY" % (place, lower))
            width = wire_width(wires, lower, x0, y0, x1, y1)
            if width is None:
                raise CheckError("%s: no %s wire of %s holds the segment (%.3f, %.3f) to (%.3f, %.3f)"
                                 % (place, lower, net, x0, y0, x1, y1))
            ratio = LOAD_FACTOR * current * 1000.0 / (limit * width)
            record(summary, ratio, net, lower, "%.2f um wide" % width, (x0 + x1) / 2, (y0 + y1) / 2, current)
        else:
            via = via_cuts(placed, lower, upper, x0, y0, x1, y1)
            if via is None:
                raise CheckError("%s: no via of %s from %s to %s at (%.3f, %.3f) or (%.3f, %.3f)"
                                 % (place, net, lower, upper, x0, y0, x1, y1))
            limit = layers[via["cut"]]["limit"]
            if limit is None:
                raise CheckError("%s: layer %s has no DCCURRENTDENSITY" % (place, via["cut"]))
            ratio = LOAD_FACTOR * current * 1000.0 / (limit * via["cuts"])
            record(summary, ratio, net, via["cut"], "%d cuts" % via["cuts"], x0, y0, current)
        counted += 1
        if counted % 200000 == 0:
            say("%s: %d segments so far" % (net, counted))
    if counted == 0:
        raise CheckError("%s.current.csv holds no segment" % net)
    say("%s: %d segments and vias checked" % (net, counted))
    return counted


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF")
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--worst", type=int, default=8)
    arguments = parser.parse_args()

    try:
        say("technology LEF %s" % arguments.lef)
        layers, order, fixed_vias = read_lef(arguments.lef)
        say("layout %s" % arguments.def_file)
        macros = read_macros(arguments.cell_lef)
        say("%d cells, pads and macros in %d cell LEF files" % (len(macros), len(arguments.cell_lef)))
        shapes, vias = read_def(arguments.def_file, set(arguments.nets), layers, fixed_vias, macros)
        summary = {"worst": [], "keep": arguments.worst, "layers": {}, "over": 0}
        total = 0
        for net in arguments.nets:
            total += check_net(net, arguments.ir_dir, layers, shapes[net], vias, summary)
    except (CheckError, OSError) as error:
        say("FAIL %s" % error)
        return 1

    # report the worst and the verdict
    worst = sorted(summary["worst"], reverse=True)
    for ratio, net, layer, size, x, y, current in worst:
        say("worst %s %s %s at (%.2f, %.2f) um: %.3f mA, %.1f%% of the limit at %.2f times"
            % (net, layer, size, x, y, current * 1000.0, ratio * 100.0, LOAD_FACTOR))
    for layer in order:
        if layer in summary["layers"]:
            say("layer %s: worst %.1f%%" % (layer, summary["layers"][layer] * 100.0))
    if summary["over"]:
        say("FAIL %d of %d segments and vias at or above %.0f%% of the DC limit" % (summary["over"], total, RATIO_LIMIT * 100))
        return 1
    say("PASS %d segments and vias, worst %.1f%% of the DC limit, below %.0f%%" % (total, worst[0][0] * 100, RATIO_LIMIT * 100))
    return 0


if __name__ == "__main__":
    sys.exit(main())
