# ============================================================================
# shrink_picture.py : scale a layout picture down for runs/
# ============================================================================
"""Usage: shrink_picture.py SOURCE.png TARGET.png WIDTH

Box-filters the final report's picture to WIDTH pixels and rounds each colour
to 32 levels, so that the committed copy stays small."""

import sys

import klayout.lay as lay

source = lay.PixelBuffer.read_png(sys.argv[1])
width = int(sys.argv[3])
step = source.width() // width
if step < 1:
    sys.exit(f"shrink_picture: {sys.argv[1]} is narrower than {width} pixels")
height = source.height() // step
target = lay.PixelBuffer(width, height)
count = step * step

for y in range(height):
    for x in range(width):
        red = green = blue = 0
        for dy in range(step):
            for dx in range(step):
                value = source.pixel(x * step + dx, y * step + dy)
                red += (value >> 16) & 255
                green += (value >> 8) & 255
                blue += value & 255
        red, green, blue = (total // count // 8 * 8 for total in (red, green, blue))
        target.set_pixel(x, y, 0xFF000000 | red << 16 | green << 8 | blue)

target.write_png(sys.argv[2])
