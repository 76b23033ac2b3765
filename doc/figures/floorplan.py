#!/usr/bin/env python3
# Planned floorplan drawing

import os
import sys

SCALE = 2.0
BORDER = 90

# planned sizes in um, three Hamming units
DIE_WIDTH = 440.0
DIE_HEIGHT = 335.0
MARGIN = 5.0
TILE = 80.0
CHANNEL = 12.0
KEEPOUT = 70.0

# macro outlines in um
LINE_MACRO = (33.25, 84.0)
SCORE_MACRO = (16.72, 42.0)
QUEUE_MACRO = (8.36, 33.6)

COLOURS = {
    "die": "#ffffff",
    "tile": "#cfe0f3",
    "macro": "#f3d9b1",
    "logic": "#dcefd2",
    "keepout": "#e6e6e6",
    "channel": "#fbf3c4",
}

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.svg")


def to_screen(x, y):
    return BORDER + x * SCALE, BORDER + (DIE_HEIGHT - y) * SCALE


def rect(shapes, x, y, width, height, kind, label="", size=11):
    left, top = to_screen(x, y + height)
    shapes.append(
        f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * SCALE:.1f}" '
        f'height="{height * SCALE:.1f}" fill="{COLOURS[kind]}" stroke="#333" stroke-width="1"/>'
    )
    if label:
        text(shapes, x + width / 2, y + height / 2, label, size)


def text(shapes, x, y, label, size=11, anchor="middle"):
    left, top = to_screen(x, y)
    lines = label.split("\n")
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * (size + 2)
        shapes.append(
            f'<text x="{left:.1f}" y="{top + offset + size / 3:.1f}" font-family="DejaVu Sans, sans-serif" '
            f'font-size="{size}" text-anchor="{anchor}">{line}</text>'
        )


def draw():
    shapes = []

    # die and keep-out
    rect(shapes, 0, 0, DIE_WIDTH, DIE_HEIGHT, "die")
    rect(shapes, DIE_WIDTH - KEEPOUT, DIE_HEIGHT - KEEPOUT, KEEPOUT, KEEPOUT, "keepout", "keep-out\n70 x 70")

    # tile array, south row mirrored
    north_y = DIE_HEIGHT - MARGIN - TILE
    south_y = north_y - CHANNEL - TILE
    pitch = TILE + CHANNEL
    array_width = 4 * TILE + 3 * CHANNEL
    rect(shapes, MARGIN, south_y + TILE, array_width, CHANNEL, "channel", "reference trunk", 9)
    for column in range(4):
        x = MARGIN + column * pitch
        rect(shapes, x, north_y, TILE, TILE, "tile", f"u_tile{2 * column + 1}\npins south")
        rect(shapes, x, south_y, TILE, TILE, "tile", f"u_tile{2 * column}\npins north (MX)")

    # line-buffer macro pairs and their logic row
    strip_y = MARGIN
    logic_y = strip_y + LINE_MACRO[1]
    logic_height = south_y - CHANNEL - logic_y
    rect(shapes, MARGIN, logic_y, array_width, logic_height, "logic",
         "line-buffer logic, broadcast select, tile output trunk", 10)
    for column in range(4):
        centre = MARGIN + column * pitch + TILE / 2
        rect(shapes, centre - LINE_MACRO[0], strip_y, LINE_MACRO[0], LINE_MACRO[1], "macro", "256x256\npins west", 9)
        rect(shapes, centre, strip_y, LINE_MACRO[0], LINE_MACRO[1], "macro", "256x256 MY\npins east", 9)

    # east column under the keep-out
    east_x = DIE_WIDTH - KEEPOUT
    east_width = KEEPOUT - MARGIN
    rect(shapes, east_x, MARGIN, east_width, 45, "logic", "merger, output,\nregisters", 9)
    queue_y = MARGIN + 48
    for index in range(8):
        row, slot = divmod(index, 4)
        x = east_x + 4 + slot * (QUEUE_MACRO[0] + 6)
        rect(shapes, x, queue_y + row * (QUEUE_MACRO[1] + 3), QUEUE_MACRO[0], QUEUE_MACRO[1], "macro")
    text(shapes, east_x + east_width / 2, queue_y + 2 * QUEUE_MACRO[1] + 8, "queues 128x64", 9)
    score_y = queue_y + 2 * QUEUE_MACRO[1] + 12
    for index in range(9):
        row, slot = divmod(index, 3)
        x = east_x + 4 + slot * (SCORE_MACRO[0] + 3)
        y = score_y + row * (SCORE_MACRO[1] + 1)
        if index == 8:
            rect(shapes, x, y, SCORE_MACRO[0], SCORE_MACRO[1], "logic", "NMS", 9)
        else:
            rect(shapes, x, y, SCORE_MACRO[0], SCORE_MACRO[1], "macro", "256x64", 8)

    # pin sides
    text(shapes, -4, strip_y + LINE_MACRO[1] / 2, "pixel stream", 11, "end")
    text(shapes, east_x + east_width / 2, -12, "result stream, register port, clocks, resets, test", 11)
    text(shapes, DIE_WIDTH / 2, DIE_HEIGHT + 14, f"{DIE_WIDTH:.0f} x {DIE_HEIGHT:.0f} um (estimate)", 12)
    return shapes


def main():
    shapes = draw()
    width = DIE_WIDTH * SCALE + 2 * BORDER
    height = DIE_HEIGHT * SCALE + 2 * BORDER
    header = f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
    with open(OUTPUT, "w", newline="\n") as handle:
        handle.write("\n".join([header] + shapes + ["</svg>", ""]))
    print(f"floorplan: wrote {os.path.basename(OUTPUT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
