#!/usr/bin/env python3
# Supply figures

import argparse
import json
import os
import re
import shlex
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density as density  # noqa: E402

LOAD_FACTOR = density.LOAD_FACTOR
DROP_LIMIT_PCT = 2.0
DENSITY_LIMIT = density.RATIO_LIMIT
MAP_BIN_UM = 20.0
MAP_STEPS = 8
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}


class FigureError(Exception):
    pass


def say(message):
    print("supply_figures: " + message, flush=True)


def log_value(text, label, path):
    match = re.search(r"^%s\s*:\s*(\S+)" % re.escape(label), text, re.M)
    if not match:
        raise FigureError("%s: no '%s' line" % (path, label))
    return float(match.group(1))


def read_ir_log(ir_dir, net):
    path = os.path.join(ir_dir, net + ".log")
    if not os.path.isfile(path):
        raise FigureError("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    if "SCRIPT FINISHED" not in text:
        raise FigureError("%s: the IR run did not finish" % path)
    return {"supply": log_value(text, "Supply voltage", path),
            "power": log_value(text, "Total power", path),
            "worst": log_value(text, "Worstcase IR drop", path)}


def read_drop(ir_dir, net, nominal, die):
    # drop at every supply pin, with the worst one and a map of the worst in each bin
    columns = int(die[0] / MAP_BIN_UM) + 1
    rows = int(die[1] / MAP_BIN_UM) + 1
    grid = {}
    worst = None
    worst_filler = False
    pins = 0
    path = os.path.join(ir_dir, net + ".voltage.csv")
    for number, row in density.read_rows(path, density.VOLTAGE_HEADER):
        try:
            if len(row) != len(density.VOLTAGE_HEADER):
                raise ValueError
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            raise FigureError("%s.voltage.csv:%d: line not read: %s" % (net, number, ",".join(row)))
        drop = (nominal - voltage) if net == "VDD" else voltage
        pins += 1

        # On a tie, name a cell that draws current rather than a filler.
        filler = row[0].startswith("FILLER_")
        if worst is None or drop > worst[0] or (drop == worst[0] and worst_filler and not filler):
            worst = (drop, row[0], x, y)
            worst_filler = filler
        key = (min(int(x / MAP_BIN_UM), columns - 1), min(int(y / MAP_BIN_UM), rows - 1))
        if drop > grid.get(key, -1.0):
            grid[key] = drop
    if pins == 0:
        raise FigureError("%s holds no pin" % path)
    return {"pins": pins, "worst": worst, "grid": grid}


def read_workload(signoff_dir):
    # the run whose activity sign-off's power and IR checks used
    path = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(path):
        raise FigureError("%s is missing" % path)
    with open(path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total = [item["text"] for item in items if item.get("name") == "total"]
    if not total:
        raise FigureError("%s: no power total" % path)
    command_path = os.path.join(signoff_dir, "activity", "run.log.cmd")
    if not os.path.isfile(command_path):
        raise FigureError("%s is missing" % command_path)
    with open(command_path) as handle:
        words = shlex.split(handle.read())
    plusargs = [word for word in words if word.startswith("+") and "so_counts" not in word]
    ir_notes = report.get("checks", {}).get("ir", {}).get("notes", [])
    return {"power": total[0], "plusargs": " ".join(plusargs), "notes": ir_notes,
            "inputs": report.get("inputs", {})}


def read_pads(def_path, macros):
    # pad ring cells and bond pads, with the supply pads' bond pads by net
    pad_boxes = []
    bond_pads = {net: [] for net in SUPPLY_PADS}
    cells = {}
    units = None
    section = None
    with open(def_path) as handle:
        for tokens in density.def_statements(handle):
            while tokens and tokens[0].upper() == "END":
                if len(tokens) > 1 and tokens[1] == "COMPONENTS":
                    section = "done"
                tokens = tokens[2:]
            if section == "done":
                break
            if not tokens:
                continue
            if tokens[0] == "UNITS" and len(tokens) >= 4:
                units = float(tokens[3])
            elif tokens[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif section == "COMPONENTS" and tokens[0] == "-":
                name, master = tokens[1], tokens[2]
                if not (master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Filler")
                        or master.startswith("sg13g2_Corner") or master.startswith("bondpad")):
                    continue
                for position, word in enumerate(tokens):
                    if word in ("PLACED", "FIXED"):
                        x = float(tokens[position + 2]) / units
                        y = float(tokens[position + 3]) / units
                        orient = tokens[position + 5]
                        break
                else:
                    raise FigureError("%s: %s is not placed" % (def_path, name))
                if master not in macros:
                    raise FigureError("%s: no LEF for %s" % (def_path, master))
                width, height = macros[master]["size"]
                box = density.place_rect((0.0, 0.0, width, height), (x, y), orient, (width, height))
                pad_boxes.append(box)
                if master in SUPPLY_PADS.values():
                    cells[name] = box
                for net in SUPPLY_PADS:
                    if master.startswith("bondpad") and re.fullmatch(r"IO_BOND_u_pad_%s_\w+" % net.lower(), name):
                        bond_pads[net].append((name[len("IO_BOND_"):], box))

    # each supply pad is its cell and its bond pad
    regions = {}
    for net, found in bond_pads.items():
        if not found:
            raise FigureError("%s: no bond pad of a %s pad" % (def_path, net))
        for name, box in found:
            if name not in cells:
                raise FigureError("%s: bond pad of %s has no pad cell" % (def_path, name))
            regions[name] = (box, cells[name])
    return pad_boxes, bond_pads, regions


def in_any(index, x, y):
    for box in index.get(density.bucket_of(x, y), []):
        if density.inside(box, x, y):
            return True
    return False


def index_boxes(boxes):
    index = {}
    for box in boxes:
        for key in density.buckets(*box):
            index.setdefault(key, []).append(box)
    return index


def judge_density(net, ir_dir, layers, shapes, vias, pad_index, bond_pads, regions, worst, pad_figures):
    # Every segment and via as the current check sees it, sorted into stripes,
    # vias and pad connections (a node on a pad ring cell or bond pad).
    wires, placed = density.index_shapes(shapes, vias)
    counted = 0
    path = os.path.join(ir_dir, net + ".current.csv")
    for number, row in density.read_rows(path, density.CURRENT_HEADER):
        try:
            if len(row) != len(density.CURRENT_HEADER):
                raise ValueError
            lower, upper = row[0], row[3]
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            current = abs(float(row[6]))
        except ValueError:
            raise FigureError("%s.current.csv:%d: line not read: %s" % (net, number, ",".join(row)))
        pad = in_any(pad_index, x0, y0) or in_any(pad_index, x1, y1)
        if lower == upper:
            width = density.wire_width(wires, lower, x0, y0, x1, y1)
            limit = layers.get(lower, {}).get("limit")
            if width is None or limit is None:
                raise FigureError("%s.current.csv:%d: no %s wire or limit for the segment" % (net, number, lower))
            ratio = LOAD_FACTOR * current * 1000.0 / (limit * width)
            kind, layer, size = ("pad connection" if pad else "stripe"), lower, "%.2f um wide" % width
        else:
            via = density.via_cuts(placed, lower, upper, x0, y0, x1, y1)
            if via is None or layers.get(via["cut"], {}).get("limit") is None:
                raise FigureError("%s.current.csv:%d: no via or limit from %s to %s" % (net, number, lower, upper))
            ratio = LOAD_FACTOR * current * 1000.0 / (layers[via["cut"]]["limit"] * via["cuts"])
            kind, layer, size = ("pad connection" if pad else "via"), via["cut"], "%d cuts" % via["cuts"]
        key = (kind, layer)
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, net, size, (x0 + x1) / 2, (y0 + y1) / 2, current)

        # Current into a supply pad crosses the edge of its bond pad, and the
        # pad's own density is the worst on its cell and bond pad.
        if pad:
            for name, box in bond_pads:
                figures = pad_figures.setdefault(name, {"current": 0.0, "ratio": 0.0, "where": ""})
                if density.inside(box, x0, y0) != density.inside(box, x1, y1):
                    figures["current"] += current
                if any(density.inside(region, px, py) for region in regions[name] for px, py in ((x0, y0), (x1, y1))):
                    if ratio > figures["ratio"]:
                        figures["ratio"] = ratio
                        figures["where"] = "%s %s" % (layer, size)
        counted += 1
        if counted % 200000 == 0:
            say("%s: %d segments so far" % (net, counted))
    if counted == 0:
        raise FigureError("%s holds no segment" % path)
    say("%s: %d segments and vias judged" % (net, counted))


def draw_map(path, net, drop, die, pad_boxes, nominal):
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("drop")
    layer = {name: picture.layer(db.LayerInfo(name)) for name in ("die", "pad", "worst", "label")}
    for step in range(MAP_STEPS):
        layer[step] = picture.layer(db.LayerInfo("step%d" % step))
    canvas.shapes(layer["die"]).insert(db.DBox(0, 0, die[0], die[1]))
    for box in pad_boxes:
        canvas.shapes(layer["pad"]).insert(db.DBox(*box))

    # one layer per step of the worst drop in each bin
    top = drop["worst"][0]
    for (column, row), value in drop["grid"].items():
        step = min(MAP_STEPS - 1, int(value / top * MAP_STEPS)) if top > 0 else 0
        x, y = column * MAP_BIN_UM, row * MAP_BIN_UM
        canvas.shapes(layer[step]).insert(db.DBox(x, y, x + MAP_BIN_UM, y + MAP_BIN_UM))
    _, _, worst_x, worst_y = drop["worst"]
    mark = die[0] / 60.0
    canvas.shapes(layer["worst"]).insert(db.DBox(worst_x - mark, worst_y - mark, worst_x + mark, worst_y + mark))

    # legend under the die, in mV at peak
    size = die[0] / 45.0
    key = die[0] / 40.0
    legend_y = -die[1] * 0.06
    for step in range(MAP_STEPS):
        x = step * die[0] / MAP_STEPS
        canvas.shapes(layer[step]).insert(db.DBox(x, legend_y, x + key, legend_y + key))
        text = db.DText("%.2f" % (top * 1000.0 * step / MAP_STEPS), db.DTrans(db.DPoint(x + 1.3 * key, legend_y + key / 2)))
        text.size = size
        canvas.shapes(layer["label"]).insert(text)
    title = db.DText("%s drop at peak in mV, worst %.2f mV (%.3f%%) in the black square"
                     % (net, top * 1000.0, top / nominal * 100.0), db.DTrans(db.DPoint(0, legend_y - 1.5 * key)))
    title.size = size
    canvas.shapes(layer["label"]).insert(title)

    colours = [0xfff5d6, 0xfde3a7, 0xfcc57a, 0xf9a05a, 0xf07a3e, 0xdc5129, 0xb8301b, 0x7f1a0e]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(size))
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell_name = "drop"

    def style(source, fill, frame, dither):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    style("die@1", 0xf2f2f2, 0x606060, 0)
    for step in range(MAP_STEPS):
        style("step%d@1" % step, colours[step], colours[step], 0)
    style("pad@1", 0xc8c8c8, 0x808080, 1)
    style("worst@1", 0x000000, 0x000000, 0)
    style("label@1", 0x000000, 0x000000, 0)
    view.max_hier()
    view.zoom_box(db.DBox(0, legend_y - 2.5 * key, die[0], die[1]).enlarged(die[0] * 0.01, die[0] * 0.01))
    view.save_image(path, 900, int(900 * 1.12))


def main():
    parser = argparse.ArgumentParser(description="Static drop and current density figures from sign-off's IR run")
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--signoff-dir", help="sign-off's folder, by default the IR folder's parent")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    signoff_dir = arguments.signoff_dir or os.path.dirname(os.path.abspath(arguments.ir_dir))
    os.makedirs(arguments.out, exist_ok=True)
    nets = list(SUPPLY_PADS)

    try:
        # workload and logs
        workload = read_workload(signoff_dir)
        say("workload %s: %s" % (workload["plusargs"], workload["power"]))
        logs = {net: read_ir_log(arguments.ir_dir, net) for net in nets}
        nominal = logs["VDD"]["supply"]
        with open(arguments.def_file) as handle:
            head = handle.read(20000)
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
        if not match or not units:
            raise FigureError("%s: no die area" % arguments.def_file)
        die = (float(match.group(3)) / float(units.group(1)), float(match.group(4)) / float(units.group(1)))

        # static drop
        drops = {}
        for net in nets:
            drops[net] = read_drop(arguments.ir_dir, net, nominal, die)
            drop, instance, x, y = drops[net]["worst"]
            say("%s: %d pins, worst drop %.3f mV at %s (%.2f, %.2f) um"
                % (net, drops[net]["pins"], drop * 1000.0, instance, x, y))
            if abs(drop - logs[net]["worst"]) > 0.005 * logs[net]["worst"] + 1e-6:
                raise FigureError("%s: the voltage file's worst drop %.3f mV is not the log's %.3f mV"
                                  % (net, drop * 1000.0, logs[net]["worst"] * 1000.0))

        # current density by kind of conductor, and the current of each supply pad
        layers, order, fixed_vias = density.read_lef(arguments.lef)
        macros = density.read_macros(arguments.cell_lef)
        pad_boxes, bond_pads, regions = read_pads(arguments.def_file, macros)
        pad_index = index_boxes(pad_boxes)
        say("%d pad ring cells and bond pads, %d VDD and %d VSS pads"
            % (len(pad_boxes), len(bond_pads["VDD"]), len(bond_pads["VSS"])))
        shapes, vias = density.read_def(arguments.def_file, set(nets), layers, fixed_vias, macros)
        worst = {}
        pad_figures = {}
        for net in nets:
            judge_density(net, arguments.ir_dir, layers, shapes[net], vias, pad_index, bond_pads[net], regions,
                          worst, pad_figures)
    except (FigureError, density.CheckError, OSError) as error:
        say("FAIL %s" % error)
        return 1

    # pictures of the drop
    pictures = []
    for net in nets:
        picture = os.path.join(arguments.out, "ir_drop_%s.png" % net)
        draw_map(picture, net, drops[net], die, pad_boxes, nominal)
        pictures.append(picture)
        say("wrote %s" % picture)

    # write the figures
    lines = ["Supply figures", "==============", ""]
    lines.append("From sign-off's IR run in %s, on %s." % (arguments.ir_dir, arguments.def_file))
    for name, digest in sorted(workload["inputs"].items()):
        if name.endswith(".odb") or name.endswith(".gds"):
            lines.append("Sign-off input %s, sha256 %s." % (name, digest))
    lines += ["", "Activity: bench run %s, %s." % (workload["plusargs"], workload["power"])]
    lines += ["Sign-off's notes on the IR run: %s." % "; ".join(workload["notes"]), ""]
    power = logs["VDD"]["power"]
    lines += ["Core power in the IR run: %.1f mW, that is %.1f mA at %.2f V, and %.1f mA at %.2f times peak."
              % (power * 1000, power / nominal * 1000, nominal, power / nominal * LOAD_FACTOR * 1000, LOAD_FACTOR), ""]
    lines += ["Static drop per rail, scaled linearly to %.2f times peak, against %.1f%% of %.2f V." % (LOAD_FACTOR, DROP_LIMIT_PCT, nominal), ""]
    table = [("Rail", "Peak (mV)", "Peak (%)", "x%.2f (mV)" % LOAD_FACTOR, "x%.2f (%%)" % LOAD_FACTOR, "Worst place")]
    for net in nets:
        drop, instance, x, y = drops[net]["worst"]
        table.append((net, "%.3f" % (drop * 1000), "%.3f" % (drop / nominal * 100), "%.3f" % (drop * LOAD_FACTOR * 1000),
                      "%.3f" % (drop * LOAD_FACTOR / nominal * 100), "%s (%.2f, %.2f) um" % (instance, x, y)))
    lines += rst_table(table) + [""]

    lines += ["Current density at %.2f times peak as a fraction of the technology LEF's DCCURRENTDENSITY "
              "(limit %.0f%%). Pad connections are the segments and vias with a node on a pad ring cell or bond pad." % (LOAD_FACTOR, DENSITY_LIMIT * 100), ""]
    table = [("Layer", "Kind", "Worst (%)", "Net", "Size", "Current (mA)", "At (um)")]
    for layer in order:
        for kind in ("stripe", "via", "pad connection"):
            if (kind, layer) in worst:
                ratio, net, size, x, y, current = worst[(kind, layer)]
                table.append((layer, kind, "%.1f" % (ratio * 100), net, size, "%.3f" % (current * 1000), "(%.2f, %.2f)" % (x, y)))
    lines += rst_table(table) + [""]

    lines += ["Current of each core supply pad at peak and at %.2f times peak, from the current that crosses the "
              "edge of its bond pad, and the worst density on its cell and bond pad at %.2f times peak." % (LOAD_FACTOR, LOAD_FACTOR), ""]
    table = [("Pad", "Peak (mA)", "x%.2f (mA)" % LOAD_FACTOR, "Worst (%)", "Where")]
    for name, figures in sorted(pad_figures.items(), key=lambda item: -item[1]["current"]):
        table.append((name, "%.2f" % (figures["current"] * 1000), "%.2f" % (figures["current"] * LOAD_FACTOR * 1000),
                      "%.1f" % (figures["ratio"] * 100), figures["where"]))
    lines += rst_table(table) + [""]
    lines += ["Drop maps: %s." % ", ".join(os.path.basename(picture) for picture in pictures)]

    figures = os.path.join(arguments.out, "figures.rst")
    with open(figures, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say("PASS wrote %s" % figures)
    return 0


def rst_table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


if __name__ == "__main__":
    sys.exit(main())
