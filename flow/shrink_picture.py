"""Layout picture shrink"""

import sys

import klayout.lay as lay


def main():
    source_path, target_path = sys.argv[1], sys.argv[2]
    source = lay.PixelBuffer.read_png(source_path)
    width, height = source.width() // 2, source.height() // 2
    target = lay.PixelBuffer(width, height)
    print(f"picture: {source.width()} x {source.height()} to {width} x {height}")

    # Average each 2 x 2 block, in steps of 16 per channel so that it compresses
    for y in range(height):
        for x in range(width):
            red = green = blue = 0
            for dy in (0, 1):
                for dx in (0, 1):
                    pixel = source.pixel(2 * x + dx, 2 * y + dy)
                    red += (pixel >> 16) & 255
                    green += (pixel >> 8) & 255
                    blue += pixel & 255
            red, green, blue = (value // 4 & 0xF0 for value in (red, green, blue))
            target.set_pixel(x, y, 0xFF000000 | red << 16 | green << 8 | blue)
    target.write_png(target_path)


if __name__ == "__main__":
    main()
