# Layout picture

import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
width = int(os.environ.get("PICTURE_WIDTH", "800"))
bin_um = 20.0

# read the placed design over the kit's LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [sram + name for name in sorted(os.listdir(sram))
                     if name.startswith("RM_IHPSG13_1P_") and name.endswith(".lef")]
config.macro_resolution_mode = 1
config.instance_property_name = "NAME"
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu
print("picture: read " + def_file)

# die from the outline, core from the rows
die = top.bbox()
with open(def_file) as handle:
    text = handle.read()
match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = pya.DBox(*[float(v) / units for v in match.groups()])
core = pya.DBox()
for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x, y, step = [float(row.group(k)) / units for k in (1, 2, 4)]
    core += pya.DBox(x, y, x + int(row.group(3)) * step, y + 3.78)


# short label of an SRAM from its place in the hierarchy
def macro_label(name):
    if "u_coef_ram" in name:
        return "COEF"
    found = re.search(r"u_edge(\d)", name)
    if found:
        return "E" + found.group(1)
    found = re.search(r"u_hist_bank(\d)\.u_count_([ab])", name)
    if found:
        return found.group(2).upper() + found.group(1)
    return "SRAM"


# sort instances into pads, macros and standard cells
pads = []
macros = []
columns = int(core.width() / bin_um) + 1
rows = int(core.height() / bin_um) + 1
filled = [[0.0] * columns for _ in range(rows)]
for inst in top.each_inst():
    cell = inst.cell.name
    box = inst.dbbox()
    if cell.startswith("RM_IHPSG13"):
        macros.append((box, macro_label(inst.property("NAME") or "")))
    elif cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner") or cell.startswith("bondpad"):
        pads.append((box, cell))
    elif cell.startswith("sg13g2_") and not cell.startswith("sg13g2_Filler"):
        centre = box.center()
        column = int((centre.x - core.left) / bin_um)
        row = int((centre.y - core.bottom) / bin_um)
        if 0 <= column < columns and 0 <= row < rows:
            filled[row][column] += box.area()
print("picture: %d pads, %d macros" % (len(pads), len(macros)))

# draw a fresh layout: outlines, pads, macros and one layer per density step
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
layer = {}
for name in ("die", "core", "pad", "supply", "bond", "macro", "label"):
    layer[name] = picture.layer(pya.LayerInfo(name))
steps = [0.15, 0.35, 0.55, 0.75, 0.95]
colours = [0xfde0c5, 0xf9b27a, 0xf0793e, 0xd6421c, 0x8c1d0a]
for index in range(len(steps)):
    layer["density%d" % index] = picture.layer(pya.LayerInfo("density%d" % index))

canvas.shapes(layer["die"]).insert(die)
canvas.shapes(layer["core"]).insert(core)
for box, cell in pads:
    if cell.startswith("bondpad"):
        canvas.shapes(layer["bond"]).insert(box)
    elif re.match(r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$", cell):
        canvas.shapes(layer["supply"]).insert(box)
    else:
        canvas.shapes(layer["pad"]).insert(box)
label_size = core.width() / 40.0
for box, label in macros:
    canvas.shapes(layer["macro"]).insert(box)
    text = pya.DText(label, pya.DTrans(box.center()), label_size, 0)
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layer["label"]).insert(text)

bin_area = bin_um * bin_um
for row in range(rows):
    for column in range(columns):
        density = filled[row][column] / bin_area
        step = max([index for index, level in enumerate(steps) if density >= level] or [-1])
        if step < 0:
            continue
        x = core.left + column * bin_um
        y = core.bottom + row * bin_um
        canvas.shapes(layer["density%d" % step]).insert(pya.DBox(x, y, x + bin_um, y + bin_um))

# legend of the density steps under the die
legend_y = die.bottom - die.height() * 0.05
key = die.width() * 0.025
for index, level in enumerate(steps):
    x = die.left + index * die.width() / len(steps)
    canvas.shapes(layer["density%d" % index]).insert(pya.DBox(x, legend_y, x + key, legend_y + key))
    canvas.shapes(layer["label"]).insert(pya.DText("%d%%+" % int(level * 100),
                                                   pya.DTrans(pya.DPoint(x + 1.4 * key, legend_y + key / 2)),
                                                   label_size * 0.8, 0))


# show each layer with its own colour
def style(view, name, fill, frame, dither, width_px=1):
    node = pya.LayerPropertiesNode()
    node.source = "%s@1" % name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width_px
    view.insert_layer(view.end_layers(), node)


view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", str(label_size))
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "placed"
style(view, "die", 0xf2f2f2, 0x606060, 0)
style(view, "core", 0xffffff, 0x909090, 0)
for step in range(len(steps)):
    style(view, "density%d" % step, colours[step], colours[step], 0)
style(view, "pad", 0x4a6fa5, 0x22364f, 0)
style(view, "supply", 0x2e8b57, 0x1b5233, 0)
style(view, "bond", 0xc8c8c8, 0x808080, 1)
style(view, "macro", 0x9aa7b8, 0x2b2b2b, 0, 2)
style(view, "label", 0x000000, 0x000000, 0)
view.max_hier()
view.zoom_box(pya.DBox(die.left, legend_y - key, die.right, die.top).enlarged(die.width() * 0.01, die.width() * 0.01))
height = int(width * (die.height() * 1.07) / (die.width() * 1.02))
view.save_image(out, width, height)
print("picture: wrote %s, %d x %d pixels" % (out, width, height))
