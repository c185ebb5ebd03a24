#!/usr/bin/env python3
"""Place a level's pins: the south edge in the order of the pin table, and the partition's chain pins."""

import argparse
import collections
import csv
import re
import sys

TABLE_COLUMNS = ["level", "edge", "layer", "stretch", "group", "port", "bits", "slots", "reason"]
PIN_DEPTH = 0.084


class TableError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_table(path, level):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != TABLE_COLUMNS:
            raise TableError(f"{path}: columns {reader.fieldnames}, expected {TABLE_COLUMNS}")
        rows = [row for row in reader if row["level"] == level]
    if not rows:
        raise TableError(f"{path}: no row for {level}")
    return rows


def slot_range(slots):
    if slots == "-":
        return [None]
    first, last = (int(value) for value in slots.split("-"))
    return list(range(first, last + 1))


def expand(rows, ports):
    """Each stretch's places west to east as (pin, slot, row, bit); pin is None for an empty place."""
    # Consecutive rows of one stretch, group and slot range are laid slot by slot, each field's bits
    # ascending; a field-by-field order gives each field its own group.
    runs = []
    for row in rows:
        key = (row["stretch"], row["group"], row["slots"])
        if runs and runs[-1][0] == key:
            runs[-1][1].append(row)
        else:
            runs.append((key, [row]))

    stretches = {}
    for (stretch, _, slots), members in runs:
        for slot in slot_range(slots):
            for row in members:
                port, width = row["port"], int(row["bits"])
                for bit in range(width):
                    if not port:
                        name = None
                    elif slot is None and width == 1 and port in ports:
                        name = port
                    else:
                        name = f"{port}[{bit if slot is None else slot * width + bit}]"
                    stretches.setdefault(stretch, []).append((name, slot, row, bit))
    return stretches


def table_pins(stretches, ports, others=()):
    """The table's pins, after checking that they and the level's ports match one to one."""
    names = [place[0] for places in stretches.values() for place in places if place[0]]
    unknown = [name for name in names if name not in ports]
    if unknown:
        raise TableError(f"the table names {len(unknown)} pins that the level lacks, first {unknown[0]}")
    twice = [name for name, count in collections.Counter(names).items() if count > 1]
    if twice:
        raise TableError(f"{len(twice)} pins stand twice in the table, first {twice[0]}")
    missing = [name for name in ports if name not in names and name not in others]
    if missing:
        raise TableError(f"{len(missing)} ports are in no row of the table, first {missing[0]}")
    return names


def parse_def(path):
    text = open(path).read()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    # tracks of each layer, the union of its patterns as the database gives them
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        grid = tracks.setdefault((layer, axis), set())
        grid.update(int(start) + index * int(step) for index in range(int(count)))
    design["tracks"] = {key: sorted(values) for key, values in tracks.items()}

    design["components"] = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1) if section else ""):
        name, master, x, y, orient = match.groups()
        design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))

    # ports, and where each stands once placed: layer and box
    design["pins"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET", entry)
        if not match or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if placed:
            x1, y1, x2, y2, x, y = (int(value) for value in placed.groups()[1:])
            design["pins"][match.group(1)] = (placed.group(1), x + x1, y + y1, x + x2, y + y2)
        else:
            design["pins"][match.group(1)] = None

    # supply wires as boxes by layer; vias are left out
    design["supply"] = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for layer, width, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                   section.group(1) if section else ""):
        half = int(width) // 2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        design["supply"].setdefault(layer, []).append(box)
    return design


def read_lef(paths):
    widths, sizes, macro_pins = {}, {}, {}
    for path in paths:
        layer = macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "MACRO":
                macro, layer = words[1], None
                macro_pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in macro_pins[macro]:
                macro_pins[macro][pin] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return widths, sizes, macro_pins


def free_south_tracks(design, clearance):
    """M5 tracks that no supply strap near the south edge comes within clearance of."""
    reach = 2 * design["dbu"]
    straps = [box for box in design["supply"].get("M5", []) if box[1] < reach]
    return [x for x in design["tracks"][("M5", "X")]
            if not any(x > box[0] - clearance and x < box[2] + clearance for box in straps)]


def spread_from_clock(places, middle, stretches, share):
    """The clock on the first place at or past the middle, the west and east stretches outward from it."""
    clock = [place[0] for place in stretches.get("clock", [])]
    if len(clock) != 1:
        raise TableError(f"the clock stretch holds {len(clock)} pins, not one")
    west, east = stretches.get("west", []), stretches.get("east", [])
    middle_index = sum(1 for x in places if x < middle)
    step = max(2, int(share * middle_index / max(len(west), len(east))))
    if middle_index - step * len(west) < 0 or middle_index + step * len(east) >= len(places):
        raise TableError(f"{len(west)} pins west and {len(east)} east of clk do not fit {len(places)} places at every {step}")
    placed = [(name, places[middle_index - step * count]) for count, (name, *_) in enumerate(reversed(west), 1)]
    placed.append((clock[0], places[middle_index]))
    placed += [(name, places[middle_index + step * count]) for count, (name, *_) in enumerate(east, 1)]
    return [(name, x) for name, x in placed if name], step


def partition_south(design, stretches, settings):
    # a strap wider than a track needs 72 nm of space, more than the layer's minimum
    places = free_south_tracks(design, round(0.084 * design["dbu"]))
    placed, step = spread_from_clock(places, design["die"][2] // 2, stretches, float(settings["south_pin_share"]))
    print(f"south pins: {len(stretches.get('west', []))} places west of clk and {len(stretches.get('east', []))} east, every {step} free M5 tracks")
    return placed


def top_south(design, stretches, settings, sizes, macro_pins):
    dbu = design["dbu"]
    # the top's straps keep the layer's minimum space of 40 nm from a pin
    places = free_south_tracks(design, round(0.052 * dbu))
    master = settings["partition_master"]
    width = round(sizes[master][0] * dbu)
    lef_pins = macro_pins[master]
    partitions = {}
    for name, component_master, x, y, orient in design["components"]:
        if component_master == master:
            if orient != "N":
                raise TableError(f"{name} stands in {orient}, and the pins assume R0")
            partitions[int(re.search(r"\[(\d+)\]", name).group(1))] = x

    # cluster c's pins on the free track nearest the pin of partition c that they feed
    taken = set()
    placed = []
    for name, cluster, row, bit in stretches.get("partition", []):
        inner = row["port"] if row["port"] in lef_pins else f"{row['port']}[{bit}]"
        if cluster not in partitions or inner not in lef_pins:
            raise TableError(f"{name}: no pin {inner} on partition {cluster}")
        rect = lef_pins[inner]
        centre = partitions[cluster] + round((rect[0] + rect[2]) / 2 * dbu)
        track = min((track for track in places if track not in taken), key=lambda track: abs(track - centre))
        taken.add(track)
        placed.append((name, track, cluster, centre))

    # the table must keep each partition's own order, or the wires cross under it
    for cluster in sorted(partitions):
        under = [(name, centre) for name, _, owner, centre in placed if owner == cluster]
        for (west_name, west_x), (name, x) in zip(under, under[1:]):
            if x < west_x:
                raise TableError(f"{name} follows {west_name} in the table but stands west of it on partition {cluster}")

    # the top region between the partitions around the middle, clk at the middle of the die
    middle = (design["die"][0] + design["die"][2]) // 2
    edges = [x for origin in partitions.values() for x in (origin, origin + width)]
    region_west = max([x for x in edges if x < middle], default=design["die"][0])
    region_east = min([x for x in edges if x > middle], default=design["die"][2])
    region = [x for x in places if region_west + dbu < x < region_east - dbu]
    region_placed, step = spread_from_clock(region, middle, stretches, float(settings["south_pin_share"]))
    print(f"south pins: {len(placed)} under the partitions, {len(stretches.get('west', []))} places west of clk and "
          f"{len(stretches.get('east', []))} east, every {step} free M5 tracks")
    return [(name, track) for name, track, *_ in placed] + region_placed


def chain_twins(east_data_pair, west_data_pair, west_pair, east_pair):
    """Chain pins of one place as (west, east) twins: both data chains bit by bit, then both addresses."""
    twins = []
    for bit in range(128):
        east_index, west_index = east_data_pair * 128 + bit, west_data_pair * 128 + bit
        twins.append((f"xbar_e_data_in[{east_index}]", f"xbar_e_data_out[{east_index}]"))
        twins.append((f"xbar_w_data_out[{west_index}]", f"xbar_w_data_in[{west_index}]"))
    for bit in range(20):
        west_index, east_index = west_pair * 20 + bit, east_pair * 20 + bit
        twins.append((f"xbar_w_addr_out[{west_index}]", f"xbar_w_addr_in[{west_index}]"))
        twins.append((f"xbar_e_addr_in[{east_index}]", f"xbar_e_addr_out[{east_index}]"))
    return twins


def spread(slots, count):
    return [slots[int((n + 0.5) * len(slots) / count)] for n in range(count)]


def partition_chains(design, settings, sizes):
    """West and east chain pins, each west pin level with its east twin."""
    dbu = design["dbu"]
    die_width, die_height = design["die"][2], design["die"][3]
    reach = 2 * dbu

    def free_tracks(layer, clearance):
        # the layer's tracks, less those within clearance of a supply shape near a side edge
        shapes = [box for box in design["supply"].get(layer, []) if box[0] <= reach or box[2] >= die_width - reach]
        return [y for y in design["tracks"][(layer, "Y")]
                if not any(y > box[1] - clearance and y < box[3] + clearance for box in shapes)
                and clearance < y < die_height - clearance]

    # macro rows as height ranges
    height = round(sizes[settings["macro_master"]][1] * dbu)
    rows = sorted({(y, y + height) for _, master, _, y, _ in design["components"] if master == settings["macro_master"]})
    keep = round(float(settings["macro_halo"]) * dbu)

    # places: M6 anywhere clear of straps, M4 only away from the macro rows
    m6_clearance = round((0.04 + 0.016 + float(settings["m6_strap_width"]) / 2) * dbu)
    m4_clearance = round((0.04 + 0.012) * dbu)
    row_slots = [[] for _ in rows]
    other_slots = []
    for y in free_tracks("M6", m6_clearance):
        over = [index for index, (low, high) in enumerate(rows) if low <= y <= high]
        for index in over:
            row_slots[index].append((y, "M6"))
        if not over:
            other_slots.append((y, "M6"))
    margin = keep + m4_clearance
    for y in free_tracks("M4", m4_clearance):
        if not any(low - margin < y < high + margin for low, high in rows):
            other_slots.append((y, "M4"))

    # Place p, counted from the south, holds pair p of the east data chain and of the west address
    # chain, and pair 6 - p of the west data chain and of the east address chain, so that each
    # partition moves a chain on by one place; the unused pair 7 stands at the north end.
    pairs = sum(1 for name in design["pins"] if name.startswith("xbar_e_addr_in")) // 20
    twins = []
    for place in range(pairs - 1):
        twins += chain_twins(place, pairs - 2 - place, place, pairs - 2 - place)
    unused = chain_twins(pairs - 1, pairs - 1, pairs - 1, pairs - 1)
    twins += unused

    # an even share of the M6 tracks over each macro row, and the band share of each band between rows
    row_share = int(settings["macro_row_chain_pins"]) // len(rows)
    chosen = []
    for over in row_slots:
        chosen += spread(over, min(row_share, len(over)))
    macro_height_pins = len(chosen)
    bands, south, north = {}, [], []
    for slot in other_slots:
        band = next((index for index in range(len(rows) - 1) if rows[index][1] < slot[0] < rows[index + 1][0]), None)
        if band is not None:
            bands.setdefault(band, []).append(slot)
        elif slot[0] < rows[0][0]:
            south.append(slot)
        else:
            north.append(slot)
    for slots in bands.values():
        slots = sorted(slots)
        chosen += spread(slots, int(len(slots) * float(settings["band_chain_share"])))

    # the rest as close to the macro rows as it goes, the unused pair north
    rest = len(twins) - len(chosen)
    north_take = len(unused) + (rest - len(unused)) // 2
    south_take = rest - north_take
    if south_take > len(south) or north_take > len(north):
        raise TableError(f"chain pins: {south_take} places wanted south of the macro rows ({len(south)} free), {north_take} north ({len(north)} free)")
    chosen += sorted(south, reverse=True)[:south_take] + sorted(north)[:north_take]
    chosen.sort()
    print(f"chain pins: {len(twins)} twins, {macro_height_pins} at macro-row heights, {south_take} south and {north_take} north of them")

    placed = []
    for (west, east), (y, layer) in zip(twins, chosen):
        placed += [(west, layer, "west", y), (east, layer, "east", y)]
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_path", help="the floorplan before pin placement")
    parser.add_argument("out", help="pin file: name, layer, edge, position, width and depth in database units")
    parser.add_argument("--table", default="flow/pin_order.csv")
    parser.add_argument("--settings")
    parser.add_argument("--lef", nargs="+", default=[], help="technology and macro LEFs, and the partition's for the top")
    args = parser.parse_args()
    settings = read_settings(args.settings or f"flow/settings/{args.level}.tcl")
    widths, sizes, macro_pins = read_lef(args.lef)
    design = parse_def(args.def_path)
    dbu = design["dbu"]

    try:
        rows = read_table(args.table, args.level)
        if any(row["edge"] != "south" for row in rows):
            raise TableError("the table places pins on the south edge only")
        ports = design["pins"]
        stretches = expand(rows, ports)
        chains = [name for name in ports if name.startswith("xbar_")]
        table_pins(stretches, ports, set(chains))
        if args.level == "hunza_prf":
            south = top_south(design, stretches, settings, sizes, macro_pins)
        else:
            south = partition_south(design, stretches, settings)
        rows_of = {name: row for places in stretches.values() for name, _, row, _ in places}
        placed = [(name, rows_of[name]["layer"], "south", x) for name, x in south]
        if chains:
            placed += partition_chains(design, settings, sizes)
    except TableError as error:
        print(f"pins: {error}", file=sys.stderr)
        return 1

    depth = round(PIN_DEPTH * dbu)
    with open(args.out, "w") as out:
        for name, layer, edge, position in placed:
            out.write(f"{name} {layer} {edge} {position} {round(widths[layer] * dbu)} {depth}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
