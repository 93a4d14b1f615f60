# Clock arrival map

import sys
import klayout.lay as lay

data, out, low, high = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
width = 700

# read the registers and macros
registers = []
macros = []
for line in open(data):
    fields = line.split()
    if fields[0] == "die":
        die_x, die_y = float(fields[1]), float(fields[2])
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[1:]])
    elif fields[0] == "register":
        registers.append([float(value) for value in fields[1:]])
scale = width / die_x
height = int(die_y * scale)
print("tree_map: %d registers, %d macros, colours from %.3f to %.3f ns" % (len(registers), len(macros), low, high))

# colour from blue (early) through green to red (late)
def colour(arrival):
    t = min(1.0, max(0.0, (arrival - low) / (high - low)))
    if t < 0.5:
        red, green, blue = 0, int(510 * t), int(255 * (1 - 2 * t))
    else:
        red, green, blue = int(510 * (t - 0.5)), int(255 * (2 - 2 * t)), 0
    return 0xFF000000 | (red << 16) | (green << 8) | blue

# draw macros in grey, then each register as a small square
image = lay.PixelBuffer(width, height)
image.fill(0xFFFFFFFF)
for x0, y0, x1, y1 in macros:
    for px in range(int(x0 * scale), min(width, int(x1 * scale))):
        for py in range(int(y0 * scale), min(height, int(y1 * scale))):
            image.set_pixel(px, height - 1 - py, 0xFFC8C8C8)
for x, y, arrival in sorted(registers, key=lambda entry: entry[2]):
    for dx in (0, 1):
        for dy in (0, 1):
            px, py = int(x * scale) + dx, height - 1 - int(y * scale) - dy
            if 0 <= px < width and 0 <= py < height:
                image.set_pixel(px, py, colour(arrival))

# colour scale along the bottom edge
for px in range(width):
    for py in range(height - 8, height):
        image.set_pixel(px, py, colour(low + (high - low) * px / (width - 1)))
image.write_png(out)
print("tree_map: wrote " + out)
