#!/usr/bin/env python3
import math
import sys

from flowdata import FlowError, dictionary_key, platform_lefs, read_lefs, read_netlist, read_settings, run, tcl_round

ROW_HEIGHT = 0.27
SITE = "asap7sc7p5t"
SITE_WIDTH = 0.054


def size(library, master):
    # as the database holds it, in whole database units
    dbu = library["dbu"]
    width, height = library["masters"][master]["size"]
    return round(width * dbu) / dbu, round(height * dbu) / dbu


def find(instances, master, count):
    found = sorted((name for name, cell in instances if cell == master), key=dictionary_key)
    if len(found) != count:
        raise FlowError(f"found {len(found)} {master}, expected {count}")
    return found


def top_outline(settings, library, instances):
    master = settings["partition_master"]
    partitions = find(instances, master, int(settings["partitions"]))
    width, height = size(library, master)
    strip_depth = float(settings["strip_depth"])
    side_margin = float(settings["side_margin"])
    grid = float(settings["partition_grid"])

    # The height is the partition's with the port strip below and a margin above, and the width
    # three times that. Four partitions stand on each side of the top region, which takes the rest.
    die_height = math.ceil((strip_depth + height + float(settings["north_margin"])) / ROW_HEIGHT) * ROW_HEIGHT
    die_width = tcl_round(float(settings["aspect"]) * die_height / SITE_WIDTH) * SITE_WIDTH
    half = len(partitions) // 2

    # partitions on the partition grid, so that their pins and M5 straps meet the top's
    pitch = math.ceil((width + float(settings["partition_channel"])) / grid) * grid
    west_x = math.ceil(side_margin / grid) * grid
    east_end = die_width - side_margin - half * width - (half - 1) * (pitch - width)
    east_x = west_x + math.floor((east_end - west_x) / grid) * grid
    region_width = east_x - (west_x + (half - 1) * pitch + width) - 2 * (pitch - width)
    print(f"outline: {die_width:.2f} x {die_height:.2f} um, partitions {width:.2f} x {height:.2f} um "
          f"every {pitch:.2f} um, top region {region_width:.2f} um wide")

    places = []
    for index, name in enumerate(partitions):
        x = west_x + index * pitch if index < half else east_x + (index - half) * pitch
        places.append(("place", name, master, x, strip_depth, settings["partition_orient"], "exact"))
    halo = ("halo", master, settings["macro_halo"])
    return die_width, die_height, places, halo


def partition_outline(settings, library, instances):
    dbu = library["dbu"]
    macro_area = 0.0
    cell_area = 0.0
    for name, master in instances:
        if master not in library["masters"]:
            raise FlowError(f"{name}: no LEF macro {master}")
        cell = library["masters"][master]
        width, height = (round(value * dbu) for value in cell["size"])
        area = float(width) * height / dbu / dbu
        if cell["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    core_height = float(settings["core_height"])
    width_step = float(settings["width_step"])
    core_area = (macro_area + cell_area) / float(settings["utilization"])
    core_width = math.ceil(core_area / core_height / width_step) * width_step
    print(f"outline: macros {macro_area:.1f} um2, cells {cell_area:.1f} um2, {core_width:.2f} x {core_height:.2f} um "
          f"at {100.0 * (macro_area + cell_area) / (core_width * core_height):.1f}%")

    # macro array
    # Each row holds two facing pairs. The left macro of a pair is mirrored (MY), so that both
    # macros' pins, all on the left edge in R0, face the pin channel between them. The pairs stand
    # at the outer edges with a middle gap wide enough for rows that take taps.
    master = settings["macro_master"]
    rows, columns = int(settings["macro_rows"]), int(settings["macro_columns"])
    macros = find(instances, master, rows * columns)
    macro_width, macro_height = size(library, master)
    pin_channel = float(settings["pin_channel"])
    middle_gap = core_width - 4 * macro_width - 2 * pin_channel
    columns_x = [0.0, macro_width + pin_channel, 2 * macro_width + pin_channel + middle_gap,
                 core_width - macro_width]
    row_pitch = math.ceil((macro_height + float(settings["macro_band"])) / ROW_HEIGHT) * ROW_HEIGHT
    array_height = (rows - 1) * row_pitch + macro_height
    array_y = math.floor((core_height - array_height) / 2 / ROW_HEIGHT) * ROW_HEIGHT
    print(f"macro array: pin channel {pin_channel:.2f} um, middle gap {middle_gap:.2f} um, row pitch {row_pitch:.2f} um, "
          f"from y {array_y:.2f} to {array_y + array_height:.2f}")

    # read port r stands in row r / 4, column r % 4
    orients = settings["macro_orients"].split()
    places = []
    for index, name in enumerate(macros):
        row, column = index // columns, index % columns
        places.append(("place", name, master, columns_x[column], array_y + row * row_pitch, orients[column], "track"))
    halo = ("halo", master, settings["macro_halo"])
    return core_width, core_height, places, halo


def main():
    if len(sys.argv) != 4:
        raise FlowError("usage: floorplan.py LEVEL NETLIST OUT")
    level, netlist, out = sys.argv[1:]
    settings = read_settings(f"flow/settings/{level}.tcl")
    library = read_lefs(platform_lefs(level))
    instances = read_netlist(netlist)
    outline = top_outline if "partition_master" in settings else partition_outline
    width, height, places, halo = outline(settings, library, instances)
    rows = tcl_round(height / ROW_HEIGHT)
    sites = tcl_round(width / SITE_WIDTH)

    lines = [f"# floorplan of {level}, written by flow/floorplan.py from {netlist} and flow/settings/{level}.tcl",
             f"die 0 0 {width!r} {height!r}",
             f"core 0 0 {width!r} {height!r}",
             f"rows {SITE} {rows} {sites}",
             " ".join(halo)]
    lines += [" ".join(str(field) if isinstance(field, str) else repr(field) for field in place) for place in places]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    run(main)
