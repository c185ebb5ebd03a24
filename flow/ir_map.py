#!/usr/bin/env python3
# python3 flow/ir_map.py IR_DIR OUT.svg --level NAME --mode MODE --run NAME --share PERCENT [--scale PX_PER_UM]
import argparse
import base64
import csv
import hashlib
import json
import os
import re
import struct
import sys
import zlib

NOMINAL_V = 0.63
RAILS = ["VDD", "VSS"]

# drop as a fraction of the scale, from blue through green and yellow to red
COLOURS = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
BACKGROUND = (255, 255, 255)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def png(width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def supply(log):
    # the drop counts from the voltage that the run's own report gives
    with open(log) as source:
        for line in source:
            found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                return float(found.group(1))
    raise SystemExit(f"{log}: no supply voltage line")


def read_rail(folder, rail):
    supply_v = supply(os.path.join(folder, f"{rail}.log"))
    points = []
    with open(os.path.join(folder, f"{rail}.voltage.csv")) as source:
        for row in csv.DictReader(source):
            voltage = float(row["Voltage"])
            drop = supply_v - voltage if rail != "VSS" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"].replace("\\", "")))
    if not points:
        raise SystemExit(f"{folder}/{rail}.voltage.csv: no instance voltages")
    return points


def layout_of(folder, level):
    # the layout that the run judged, from its report
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    with open(report) as source:
        inputs = json.load(source)["inputs"]
    signed = inputs.get(f"build/{level}/final.def")
    if signed is None:
        raise SystemExit(f"{report}: no build/{level}/final.def among the inputs")
    return signed[:8]


def text(x, y, words, size=12, anchor="start", weight="normal"):
    words = words.replace("&", "&amp;").replace("<", "&lt;")
    return (f'<text x="{x:.1f}" y="{y:.1f}" font-family="sans-serif" font-size="{size}" '
            f'text-anchor="{anchor}" font-weight="{weight}">{words}</text>')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("out")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    rails = {rail: read_rail(arguments.folder, rail) for rail in RAILS}
    layout = layout_of(arguments.folder, arguments.level)
    share_v = arguments.share / 100 * NOMINAL_V
    worst = {rail: max(points, key=lambda point: point[2]) for rail, points in rails.items()}
    full_scale = max([share_v] + [point[2] for point in worst.values()])

    width = max(x for points in rails.values() for x, _, _, _ in points)
    height = max(y for points in rails.values() for _, y, _, _ in points)
    columns = int(width * arguments.scale) + 1
    lines = int(height * arguments.scale) + 1

    margin = 20
    caption_height = 22
    gap = 30
    bar_height = 16

    # one panel a rail, side by side for a tall outline; each pixel shows the worst drop of the instances on it
    side_by_side = lines > columns
    panel_width = max(columns, 300) if side_by_side else columns
    page_width = max((2 * panel_width + gap if side_by_side else columns) + 2 * margin, 640)
    parts = []
    mode_name = {"func": "functional mode", "shift": "scan shift", "bist": "memory BIST"}.get(arguments.mode, arguments.mode)
    parts.append(text(margin, 22, f"{arguments.level}, {mode_name}: static drop at peak", 16, weight="bold"))
    parts.append(text(margin, 40, f"run {arguments.run}, layout final.def {layout}"))
    top = 50
    left = margin
    for rail, points in rails.items():
        worst_pixel = [[None] * columns for _ in range(lines)]
        for x, y, drop, _ in points:
            column, line = int(x * arguments.scale), lines - 1 - int(y * arguments.scale)
            if worst_pixel[line][column] is None or drop > worst_pixel[line][column]:
                worst_pixel[line][column] = drop
        # Instances sit on the rails' pitch, so that rows of pixels stay empty between them: an empty
        # pixel takes the worst of its neighbours.
        filled = [[value if value is not None else max(
            (worst_pixel[line + down][column + across] for down in (-1, 0, 1) for across in (-1, 0, 1)
             if 0 <= line + down < lines and 0 <= column + across < columns
             and worst_pixel[line + down][column + across] is not None), default=None)
            for column, value in enumerate(row)] for line, row in enumerate(worst_pixel)]
        rows = [[BACKGROUND if value is None else colour(value / full_scale) for value in line] for line in filled]
        image = base64.b64encode(png(columns, lines, rows)).decode()
        x, y, drop, instance = worst[rail]
        verdict = "within" if drop <= share_v else "over"
        summary = f"{rail}: worst {1000 * drop:.2f} mV, {100 * drop / NOMINAL_V:.2f}%, {verdict} the share"
        place = f"at {instance} ({x:.1f}, {y:.1f} um)"
        parts.append(text(left, top + 14, summary))
        parts.append(text(left, top + 30, place, 11))
        image_top = top + caption_height + 16
        parts.append(f'<image x="{left}" y="{image_top}" width="{columns}" height="{lines}" '
                     f'style="image-rendering:pixelated" href="data:image/png;base64,{image}"/>')
        parts.append(f'<rect x="{left}" y="{image_top}" width="{columns}" height="{lines}" fill="none" '
                     f'stroke="black" stroke-width="0.5"/>')
        mark_x = left + x * arguments.scale
        mark_y = image_top + lines - y * arguments.scale
        parts.append(f'<circle cx="{mark_x:.1f}" cy="{mark_y:.1f}" r="9" fill="none" stroke="black" stroke-width="2.5"/>')
        parts.append(f'<line x1="{mark_x - 11:.1f}" y1="{mark_y:.1f}" x2="{mark_x + 11:.1f}" y2="{mark_y:.1f}" '
                     f'stroke="black" stroke-width="1"/>')
        parts.append(f'<line x1="{mark_x:.1f}" y1="{mark_y - 11:.1f}" x2="{mark_x:.1f}" y2="{mark_y + 11:.1f}" '
                     f'stroke="black" stroke-width="1"/>')
        if side_by_side:
            left += panel_width + gap
        else:
            top = image_top + lines + 10
    if side_by_side:
        top = image_top + lines + 10

    # colour bar in mV and in percent of the nominal supply, with the level's share marked
    bar_width = page_width - 2 * margin
    bar_top = top + 24
    bar = [[colour(column / (bar_width - 1)) for column in range(bar_width)]] * bar_height
    bar_image = base64.b64encode(png(bar_width, bar_height, bar)).decode()
    parts.append(f'<image x="{margin}" y="{bar_top}" width="{bar_width}" height="{bar_height}" '
                 f'href="data:image/png;base64,{bar_image}"/>')
    parts.append(f'<rect x="{margin}" y="{bar_top}" width="{bar_width}" height="{bar_height}" fill="none" '
                 f'stroke="black" stroke-width="0.5"/>')
    for step in range(5):
        value = full_scale * step / 4
        tick_x = margin + bar_width * step / 4
        parts.append(f'<line x1="{tick_x:.1f}" y1="{bar_top + bar_height}" x2="{tick_x:.1f}" '
                     f'y2="{bar_top + bar_height + 5}" stroke="black"/>')
        anchor = "start" if step == 0 else "end" if step == 4 else "middle"
        parts.append(text(tick_x, bar_top + bar_height + 18, f"{1000 * value:.2f} mV", 11, anchor))
        parts.append(text(tick_x, bar_top + bar_height + 32, f"{100 * value / NOMINAL_V:.3f}%", 11, anchor))
    share_x = margin + bar_width * share_v / full_scale
    parts.append(f'<line x1="{share_x:.1f}" y1="{bar_top - 6}" x2="{share_x:.1f}" y2="{bar_top + bar_height}" '
                 f'stroke="black" stroke-width="2"/>')
    parts.append(text(share_x, bar_top - 9, f"share {arguments.share}%", 11,
                      "end" if share_x > margin + bar_width / 2 else "start"))
    bottom = bar_top + bar_height + 54
    parts.append(text(margin, bottom, f"The level's share is {arguments.share}% of {NOMINAL_V} V "
                      f"({1000 * share_v:.2f} mV). The circle marks the worst instance."))
    if arguments.note:
        bottom += 18
        parts.append(text(margin, bottom, arguments.note))
    page_height = bottom + 14

    with open(arguments.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{page_width}" height="{page_height}" '
                  f'viewBox="0 0 {page_width} {page_height}">\n')
        out.write(f"<!-- generated by flow/ir_map.py (make ir-maps) from the sign-off run {arguments.run}; "
                  "edit the generator, not this file -->\n")
        out.write(f'<rect width="{page_width}" height="{page_height}" fill="white"/>\n')
        out.write("\n".join(parts) + "\n</svg>\n")
    for rail, (x, y, drop, instance) in worst.items():
        print(f"{arguments.out}: {rail} worst {1000 * drop:.2f} mV ({100 * drop / NOMINAL_V:.2f}% of {NOMINAL_V} V) "
              f"at {instance}, share {arguments.share}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
