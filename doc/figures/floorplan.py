#!/usr/bin/env python3
# Top floorplan drawing

import math
import os
import sys

SCALE = 2.0
BORDER = 90

# routed tile outline in um
TILE = (69.174, 69.93)

# floorplan settings in um
CORE_MARGIN = 2.16
CHANNEL = 12.0
KEEPOUT = 70.0
ASPECT = 1.3
COLUMNS = 4
TILE_GRID = 0.432
MACRO_GRID = 2.16
SITE = 0.054
ROW = 0.27
OUTPUT_BAND = 8.1

# macro outlines in um
LINE_MACRO = (33.25, 84.0)
SCORE_MACRO = (16.72, 42.0)
QUEUE_MACRO = (8.36, 33.6)

COLOURS = {
    "die": "#ffffff",
    "tile": "#cfe0f3",
    "macro": "#f3d9b1",
    "logic": "#dcefd2",
    "fence": "#b9dba8",
    "keepout": "#e6e6e6",
    "channel": "#fbf3c4",
}

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.svg")


def down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def floorplan():
    """Positions in um, derived as the top's floorplan script derives them."""
    plan = {}

    # columns and die width
    pitch = down(TILE[0] + CHANNEL, TILE_GRID)
    side_gap = (pitch - TILE[0]) / 2
    left = up(CORE_MARGIN + side_gap, TILE_GRID)
    right = left + (COLUMNS - 1) * pitch + TILE[0]
    width = up(right + 2 * side_gap + KEEPOUT, SITE)
    height = up(width / ASPECT, ROW)
    plan.update(pitch=pitch, side_gap=side_gap, left=left, right=right, width=width, height=height)

    # tile rows
    core_top = height - CORE_MARGIN
    row_pitch = down(TILE[1] + CHANNEL, ROW)
    plan["north"] = down(core_top - side_gap - TILE[1], ROW)
    plan["south"] = plan["north"] - row_pitch

    # line-buffer strip and the band above it
    plan["strip_top"] = CORE_MARGIN + LINE_MACRO[1]
    plan["strip_right"] = right + side_gap
    plan["edges"] = [CORE_MARGIN] + [left + column * pitch - side_gap for column in range(1, COLUMNS)] + [plan["strip_right"]]

    # east column
    core_right = width - CORE_MARGIN
    channels = core_right - plan["strip_right"] - 2 * SCORE_MACRO[0] - 2 * QUEUE_MACRO[0]
    score_channel = down(channels / 2, SITE)
    stack_top = plan["south"] + TILE[1]
    plan["east"] = [
        plan["strip_right"],
        plan["strip_right"] + SCORE_MACRO[0] + score_channel,
        plan["strip_right"] + 2 * SCORE_MACRO[0] + score_channel,
        core_right - QUEUE_MACRO[0],
    ]
    plan["score_bottom"] = down(stack_top - 4 * SCORE_MACRO[1], MACRO_GRID)
    plan["queue_bottom"] = down(stack_top - 4 * QUEUE_MACRO[1], MACRO_GRID)
    return plan


def to_screen(plan, x, y):
    return BORDER + x * SCALE, BORDER + (plan["height"] - y) * SCALE


def rect(shapes, plan, x, y, width, height, kind, label="", size=11):
    left, top = to_screen(plan, x, y + height)
    shapes.append(
        f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * SCALE:.1f}" '
        f'height="{height * SCALE:.1f}" fill="{COLOURS[kind]}" stroke="#333" stroke-width="1"/>'
    )
    if label:
        text(shapes, plan, x + width / 2, y + height / 2, label, size)


def text(shapes, plan, x, y, label, size=11, anchor="middle"):
    left, top = to_screen(plan, x, y)
    lines = label.split("\n")
    for index, line in enumerate(lines):
        offset = (index - (len(lines) - 1) / 2) * (size + 2)
        shapes.append(
            f'<text x="{left:.1f}" y="{top + offset + size / 3:.1f}" font-family="DejaVu Sans, sans-serif" '
            f'font-size="{size}" text-anchor="{anchor}">{line}</text>'
        )


def draw(plan):
    shapes = []
    width = plan["width"]
    height = plan["height"]

    # die and keep-out
    rect(shapes, plan, 0, 0, width, height, "die")
    rect(shapes, plan, width - KEEPOUT, height - KEEPOUT, KEEPOUT, KEEPOUT, "keepout", "keep-out\n70 x 70")

    # band between the strip and the south tiles
    band = plan["south"] - plan["strip_top"]
    rect(shapes, plan, CORE_MARGIN, plan["strip_top"], plan["strip_right"] - CORE_MARGIN, band, "logic")
    text(shapes, plan, plan["strip_right"] / 2, plan["strip_top"] + band / 2 - 6,
         f"band {band:.2f} um, top logic", 10)

    # tile array, south row mirrored
    row_channel = plan["north"] - plan["south"] - TILE[1]
    rect(shapes, plan, plan["left"], plan["south"] + TILE[1], plan["right"] - plan["left"], row_channel, "channel",
         f"reference trunk, {row_channel:.2f} um", 9)
    for column in range(COLUMNS):
        x = plan["left"] + column * plan["pitch"]
        rect(shapes, plan, x, plan["north"], TILE[0], TILE[1], "tile", f"u_tile{2 * column + 1}\npins south")
        rect(shapes, plan, x, plan["south"], TILE[0], TILE[1], "tile", f"u_tile{2 * column}\npins north (MX)")
        rect(shapes, plan, x, plan["south"] - OUTPUT_BAND, TILE[0], OUTPUT_BAND, "fence", "output registers", 8)
    channel = plan["pitch"] - TILE[0]
    text(shapes, plan, plan["left"] + TILE[0] + channel / 2, plan["north"] + TILE[1] / 2, f"{channel:.2f}", 9)

    # line-buffer pairs, pin edges facing across a channel under each column
    for column in range(COLUMNS):
        west = plan["edges"][column]
        east = plan["edges"][column + 1] - LINE_MACRO[0]
        rect(shapes, plan, west, CORE_MARGIN, LINE_MACRO[0], LINE_MACRO[1], "macro", "256x256\nMY", 9)
        rect(shapes, plan, east, CORE_MARGIN, LINE_MACRO[0], LINE_MACRO[1], "macro", "256x256\nR0", 9)

    # east column: score-line and queue stacks
    for stack, x in enumerate(plan["east"]):
        if stack < 2:
            macro, bottom, label = SCORE_MACRO, plan["score_bottom"], "256x64"
        else:
            macro, bottom, label = QUEUE_MACRO, plan["queue_bottom"], ""
        for level in range(4):
            rect(shapes, plan, x, bottom + level * macro[1], macro[0], macro[1], "macro", label, 8)
    east_middle = (plan["east"][0] + width - CORE_MARGIN) / 2
    text(shapes, plan, east_middle, plan["south"] + TILE[1] + 8, "score lines, queues", 9)
    text(shapes, plan, east_middle, plan["score_bottom"] / 2, "suppression, merger,\noutput, registers", 9)

    # pin sides and size
    text(shapes, plan, -4, plan["strip_top"] + band / 2, "pixel stream", 11, "end")
    text(shapes, plan, east_middle, -12, "result stream, register port", 11)
    text(shapes, plan, plan["strip_right"] / 2, -12, "clocks, resets, test", 11)
    text(shapes, plan, width / 2, height + 14, f"{width:.2f} x {height:.2f} um", 12)
    return shapes


def main():
    plan = floorplan()
    shapes = draw(plan)
    width = plan["width"] * SCALE + 2 * BORDER
    height = plan["height"] * SCALE + 2 * BORDER
    header = f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
    with open(OUTPUT, "w", newline="\n") as handle:
        handle.write("\n".join([header] + shapes + ["</svg>", ""]))
    print(f"floorplan: die {plan['width']:.3f} x {plan['height']:.3f} um, column pitch {plan['pitch']:.3f} um")
    print(f"floorplan: rows at {plan['south']:.3f} and {plan['north']:.3f} um, band {plan['south'] - plan['strip_top']:.2f} um")
    print(f"floorplan: wrote {os.path.basename(OUTPUT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
