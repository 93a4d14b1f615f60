# Seal ring and density fill

import os
import sys
import time

import pya

start = time.time()


def fail(message):
    # klayout -r drops the text of sys.exit and returns 0, so exit with a number
    print(f"finish_gds: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name) or os.environ.get(name.upper())
    if not value:
        fail(f"set -rd {name}=... or {name.upper()}")
    return value


def progress(message):
    print(f"finish_gds: {time.time() - start:6.1f} s  {message}", flush=True)


in_gds = setting("in_gds")
out_gds = setting("out_gds")
if not os.path.isfile(in_gds):
    fail(f"no input GDS {in_gds}")

# Read the routed chip
layout = pya.Layout()
layout.read(in_gds)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
progress(f"read {in_gds}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Take the die from the DEF die area, which the flow streams to 189/4
die_shapes = list(top.shapes(layer(189, 4)).each())
if len(die_shapes) != 1 or not die_shapes[0].is_box():
    fail("the top cell must carry exactly one die box on 189/4")
die = die_shapes[0].box
progress(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# Place the kit's seal ring on the die edge
# The PCell adds its 25 um edge box on each side, so it is asked for the die
# less twice that, and its EdgeSeal boundary then equals the die.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev PCell library, run with klayout -n sg13g2 and KLAYOUT_PATH set to the kit")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(defaults["edgeBox"].default.rstrip("u"))
seal_w = die.width() * dbu - 2 * edge_box
seal_h = die.height() * dbu - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{seal_h}u", "l": f"{seal_w}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
boundary = pya.Region(layout.cell(seal).begin_shapes_rec(layer(39, 4))).transformed(pya.Trans(die.left, die.bottom))
if boundary.bbox() != die:
    fail(f"seal ring boundary {boundary.bbox()} is not the die {die}")
progress(f"seal ring {seal_w + 2 * edge_box:.2f} x {seal_h + 2 * edge_box:.2f} um")

# Fill only inside the seal ring, clear of it by the Seal.b distance
seal_margin = 5.0
ring = pya.Region(top.begin_shapes_rec(layer(39, 0)))
inner = ring.merged().holes().sized(-um(seal_margin))
if inner.is_empty():
    fail("the seal ring encloses nothing")

# Fill layers, shapes and clearances (um)
# Activ and GatPoly share one tile so that their fill never overlaps. Metal
# tiles have the platform's sizes and spacing, with 1.0 um to other metal on
# Metal1 to Metal5 and 4.9 um on the top metals. Each tile lies along its
# layer's routing direction (Metal1 horizontal), so that it fits between
# parallel wires.
feol_pitch = (5.0, 7.0)
feol_shapes = [((1, 22), (0.8, 0.8, 4.2, 4.2)), ((5, 22), (0.4, 5.3, 4.6, 6.7))]
feol_clearance = 1.5
metals = [
    ("Metal1", 8, (5.0, 2.0), 1.2, 1.0),
    ("Metal2", 10, (2.0, 5.0), 1.2, 1.0),
    ("Metal3", 30, (5.0, 2.0), 1.2, 1.0),
    ("Metal4", 50, (2.0, 5.0), 1.2, 1.0),
    ("Metal5", 67, (5.0, 2.0), 1.2, 1.0),
    ("TopMetal1", 126, (5.0, 10.0), 3.0, 4.9),
    ("TopMetal2", 134, (10.0, 5.0), 3.0, 4.9),
]

# Gap fill on Metal1 to Metal5 (um)
# Few gaps between wires in the logic are wide enough for a tile and its
# clearance, so the tiles leave the logic almost bare. The gaps get pieces
# cut from the free area itself, at the kit's filler limits: width 1.0 to 5.0
# (MFil.a1, MFil.a2), 0.42 to other filler (MFil.b) and to metal (MFil.c).
gap_width = 1.0
gap_piece = 5.0
gap_space = 0.42
gap_clearance = 0.42

# Each bin of 20 by 20 squares (108.4 um) gets only the pieces that bring
# wires, tiles and pieces to the layer's target share of its area that may
# take fill. The rest of the pieces are left out, so that no layer comes near
# its maximum of 60% over the chip (Mn.k) and the density stays even.
# Metal2 aims higher, because the pad ring, which takes no fill, carries
# little Metal2, and the chip as a whole needs 35% (M2.j).
gap_bin = 20
gap_targets = {"Metal1": 0.40, "Metal2": 0.50, "Metal3": 0.40, "Metal4": 0.40, "Metal5": 0.40}
gap_dither = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]

metal_order = [number for _, number, _, _, _ in metals]

# Rank each placed cell by its highest metal
# Every cell except the router's vias is kept whole: fill stays off its
# outline on the front end and on every metal up to its highest one, so that
# no fill enters a standard cell, an SRAM or a pad. The filler cells are the
# exception on Metal1. They hold no device and no Metal1 but the supply
# rails, and they take much of the rows' length where the logic is sparse,
# where Metal1 fell under its minimum coverage of 25% in an 800 um window
# (M1Fil.h) while they were kept whole. Metal1 fill may therefore enter them
# between the rails, which count as drawn metal, and clear of the cells
# beside them by Metal1's cell clearance.
filler_prefix = "sg13g2_fill_"
instances = {}
for instance in top.each_inst():
    if instance.cell_index != seal:
        instances.setdefault(instance.cell_index, []).append(instance)
highest = {}
for cell_index in instances:
    cell = layout.cell(cell_index)
    if cell.name.startswith("VIA_"):
        continue
    used = [number for number in metal_order
            if any(not cell.begin_shapes_rec(layer(number, datatype)).at_end() for datatype in (0, 2))]
    highest[cell_index] = max(metal_order.index(number) for number in used) if used else -1
    if cell.name.startswith(filler_prefix):
        if highest[cell_index] > 0:
            fail(f"filler cell {cell.name} has metal above Metal1")
        highest[cell_index] = -1
fillers = sum(len(instances[index]) for index in highest if layout.cell(index).name.startswith(filler_prefix))
if fillers == 0:
    fail(f"no filler cells {filler_prefix}* in the chip")
progress(f"{fillers} filler cells open to Metal1 fill")
progress(f"{sum(len(instances[index]) for index in highest)} placed cells of {len(highest)} kinds, "
         f"{sum(len(instances[index]) for index in instances if index not in highest)} vias")


def outlines(level, margin):
    boxes = pya.Region()
    for cell_index, top_metal in highest.items():
        if top_metal >= level:
            for instance in instances[cell_index]:
                boxes.insert(instance.bbox())
    return boxes.merged().sized(um(margin))


def drawn(number, datatypes):
    # routing, power grid and vias, and the rails of the filler cells, without
    # the cells kept whole on metal
    shapes = pya.Region()
    for datatype in datatypes:
        shapes_in = top.begin_shapes_rec(layer(number, datatype))
        shapes_in.unselect_cells([index for index, top_metal in highest.items() if top_metal >= 0])
        shapes.insert(shapes_in)
    return shapes


def nofill(number):
    return pya.Region(top.begin_shapes_rec(layer(number, 23)))


def fill(name, region, pitch, shapes):
    cell = layout.create_cell(f"scampi_fill_{name}")
    for (number, datatype), (x0, y0, x1, y1) in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
    tile = pya.Box(0, 0, um(pitch[0]), um(pitch[1]))
    top.fill_region(region, cell.cell_index(), tile, pya.Point(0, 0))
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    progress(f"{name}: {count} fill tiles")
    if count == 0:
        fail(f"no {name} fill was placed")
    return cell


def fill_gaps(name, number, region, tiles, metal, fillable):
    # Find what each bin lacks of the target
    target = gap_targets[name]
    size = um((gap_piece + gap_space) * gap_bin)
    columns = (die.width() + size - 1) // size
    rows = (die.height() + size - 1) // size
    step = pya.Vector(size, size)
    covered = (metal & fillable).rasterize(die.p1, step, columns, rows)
    room = fillable.merged().rasterize(die.p1, step, columns, rows)
    lacking = [[target * room[row][column] - covered[row][column] for column in range(columns)]
               for row in range(rows)]
    bins = pya.Region()
    for row in range(rows):
        for column in range(columns):
            if lacking[row][column] > 0:
                corner = die.p1 + pya.Vector(column * size, row * size)
                bins.insert(pya.Box(corner, corner + step))

    # Cut the region into squares of 5 um, 0.42 um apart
    pitch = um(gap_piece + gap_space)
    lattice = pya.Region()
    for x in range(die.left + pitch, die.right, pitch):
        lattice.insert(pya.Box(x - um(gap_space), die.bottom, x, die.top))
    for y in range(die.bottom + pitch, die.top, pitch):
        lattice.insert(pya.Box(die.left, y - um(gap_space), die.right, y))
    free = (region & bins) - lattice - tiles.sized(um(gap_space))

    # Keep the parts that are at least 1 um wide
    half = um(gap_width / 2)
    pieces = free.sized(-half).sized(half)

    # Drop the few pieces that this leaves with a diagonal neck or a notch
    markers = pieces.width_check(um(gap_width)).polygons()
    markers += pieces.space_check(
        um(gap_space), zero_distance_mode=pya.ZeroDistanceMode.IncludeZeroDistanceWhenTouching).polygons()
    pieces -= pieces.interacting(markers)

    # Take what each bin lacks, spread over its squares by an ordered dither
    offered = pieces.rasterize(die.p1, step, columns, rows)
    chosen = pya.Region()
    for piece in pieces.each():
        corner = piece.bbox().p1 - die.p1
        row, column = corner.y // size, corner.x // size
        threshold = (gap_dither[corner.y // pitch % 4][corner.x // pitch % 4] + 0.5) / 16
        if threshold * offered[row][column] < lacking[row][column]:
            chosen.insert(piece)

    cell = layout.create_cell(f"scampi_fill_{name}_gaps")
    cell.shapes(layer(number, 22)).insert(chosen)
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    progress(f"{name}: {chosen.count()} of {pieces.count()} gap pieces in {bins.count()} bins under "
             f"{target:.0%}, {chosen.area() * dbu * dbu / 1e6:.3f} mm2")


# Fill Activ and GatPoly outside every cell
keepout = outlines(-1, feol_clearance)
for number in (1, 5):
    keepout += drawn(number, (0,)).sized(um(feol_clearance))
    keepout += nofill(number).sized(um(feol_clearance))
fill("ActivGatPoly", inner - keepout, feol_pitch, feol_shapes)

# Fill each metal outside wires, vias and cells
no_metal_fill = pya.Region(top.begin_shapes_rec(layer(160, 0)))
for level, (name, number, size, gap, clearance) in enumerate(metals):
    wires = drawn(number, (0, 2))
    cells = outlines(level, clearance)
    blocked = nofill(number) + no_metal_fill
    margin = clearance - gap / 2
    keepout = wires.sized(um(margin)) + cells + blocked.sized(um(margin))
    pitch = (size[0] + gap, size[1] + gap)
    box = (gap / 2, gap / 2, gap / 2 + size[0], gap / 2 + size[1])
    cell = fill(name, inner - keepout, pitch, [((number, 22), box)])
    if name not in gap_targets:
        continue

    # Fill the gaps that the tiles leave
    placed = top.begin_shapes_rec(layer(number, 22))
    placed.unselect_all_cells()
    placed.select_cells([cell.cell_index()])
    tiles = pya.Region(placed)
    keepout = wires.sized(um(gap_clearance)) + cells + blocked.sized(um(gap_clearance))
    fill_gaps(name, number, inner - keepout, tiles, wires + tiles, inner - cells)

# Sign-off compares the GDS's cells with the database's, so the seal ring
# and the fill go into the top cell as plain shapes. They are built in a
# holder cell, flattened there in one pass and copied up.
holder = layout.create_cell("scampi_added")
for instance in [instance for instance in top.each_inst()
                 if instance.cell_index == seal or instance.cell.name.startswith("scampi_fill_")]:
    holder.insert(instance.cell_inst)
    instance.delete()
layout.flatten(holder.cell_index(), -1, True)
for index in layout.layer_indexes():
    top.shapes(index).insert(holder.shapes(index))
holder.delete()
layout.cleanup()
progress(f"seal ring and fill flattened into {top.name}")

# Write the tapeout GDS without PCell context
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
progress(f"wrote {out_gds}")
