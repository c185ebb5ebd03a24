import math
import os
import re
import sys


class FlowError(Exception):
    pass


def tcl_round(value):
    # Tcl rounds halves away from zero, Python to even
    whole = math.floor(value)
    return whole + 1 if value - whole >= 0.5 else whole


def dictionary_key(name):
    # the order of Tcl's lsort -dictionary: digits by value, letters without case
    parts = re.findall(r"\d+|\D", name)
    return [(0, int(part), len(part)) if part.isdigit() else (1, part.lower(), part) for part in parts]


def read_settings(path):
    settings = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", text)
        if not match:
            raise FlowError(f"{path}:{number}: not a setting: {text}")
        name, value = match.groups()
        if value.startswith("{"):
            depth = 0
            for end, char in enumerate(value):
                depth += {"{": 1, "}": -1}.get(char, 0) if value[end - 1:end] != "\\" else 0
                if depth == 0:
                    break
            if depth or value[end + 1:].strip():
                raise FlowError(f"{path}:{number}: unbalanced value: {text}")
            settings[name] = value[1:end]
        elif value.startswith("[concat ") and value.endswith("]"):
            words = []
            for word in value[8:-1].split():
                if word.startswith("$"):
                    if word[1:] not in settings:
                        raise FlowError(f"{path}:{number}: {word} is not set above")
                    words.append(settings[word[1:]])
                else:
                    words.append(word)
            settings[name] = " ".join(words)
        elif re.fullmatch(r"[^\s\[\]${}]+", value):
            settings[name] = value
        else:
            raise FlowError(f"{path}:{number}: value not understood: {text}")
    return settings


def platform_lefs(level):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    paths = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    paths.append(os.path.join(folder, "fakeregfile_64x64.lef"))
    if level == "hunza_prf":
        paths.append("build/prf_cluster/prf_cluster.lef")
    return paths


def read_lefs(paths):
    # database units, and each master's size (um), class and pins (direction, use, first shape)
    library = {"dbu": None, "masters": {}}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:2] == ["DATABASE", "MICRONS"] and library["dbu"] is None:
                library["dbu"] = int(float(words[2]))
            elif words[:1] == ["MACRO"]:
                master = {"name": words[1], "size": None, "class": None, "pins": {}}
                library["masters"].setdefault(words[1], master)
            elif master and words[:1] == ["SIZE"]:
                master["size"] = (float(words[1]), float(words[3]))
            elif master and words[:1] == ["CLASS"] and master["class"] is None:
                master["class"] = words[1]
            elif master and words[:1] == ["PIN"]:
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif pin is not None and words[:1] in (["DIRECTION"], ["USE"]):
                pin[words[0].lower()] = words[1]
            elif pin is not None and words[:1] == ["RECT"] and "box" not in pin:
                pin["box"] = tuple(float(value) for value in words[1:5])
            elif master and words[:1] == ["END"] and words[1:2] == [master["name"]]:
                master = None
                pin = None
    if library["dbu"] is None:
        raise FlowError(f"no DATABASE MICRONS in {', '.join(paths)}")
    for master in library["masters"].values():
        if master["size"] is None:
            raise FlowError(f"LEF macro {master['name']} has no SIZE")
    return library


def read_netlist(path):
    # the top module's instances in file order, as (name in the database, master)
    instances = []
    statement = ""
    for line in open(path):
        statement += line
        if ";" not in line:
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        statement = ""
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2)
        if name.startswith("\\"):
            name = re.sub(r"([\[\]])", r"\\\1", name[1:])
        instances.append((name, match.group(1)))
    if not instances:
        raise FlowError(f"no instances in {path}")
    return instances


def read_def(path):
    # die, components, signal and supply pins, and nets with their connections in the database's order
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "clock_nets": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise FlowError(f"{path}: no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise FlowError(f"{path}: no {name} section")
        entries = [entry.strip() for entry in match.group(2).split(";\n") if entry.strip()]
        if len(entries) != int(match.group(1)):
            raise FlowError(f"{path}: {name} holds {len(entries)} entries, its count says {match.group(1)}")
        return entries

    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if not match:
            raise FlowError(f"{path}: component not understood: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        design["components"][name] = (master, int(x or 0), int(y or 0), orient)

    for entry in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\S+) \+ USE (\S+)", entry, re.S)
        if not match:
            raise FlowError(f"{path}: pin not understood: {entry[:80]}")
        name, net, direction, use = match.groups()
        box = None
        if use not in ("POWER", "GROUND"):
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not shape or shape.group(7) != "N" or entry.count("+ LAYER") != 1:
                raise FlowError(f"{path}: pin {name} is not one north-facing shape")
            x1, y1, x2, y2, x, y = (int(value) for value in shape.groups()[:6])
            box = (x + x1, y + y1, x + x2, y + y2)
        design["pins"][name] = {"net": net, "direction": direction, "use": use, "box": box}

    for entry in section("NETS"):
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+", 1)[0])
        design["nets"][name] = connections
        if re.search(r"\+ USE CLOCK", rest):
            design["clock_nets"].add(name)
    return design


def read_order(path):
    # instances (with their do-not-touch flag) and ports in the database's order, as the stage lists them
    order = {"instances": [], "dont_touch": set(), "ports": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields[:1] == ["instance"] and len(fields) == 3:
            order["instances"].append(fields[1])
            if fields[2] == "1":
                order["dont_touch"].add(fields[1])
        elif fields[:1] == ["port"] and len(fields) == 2:
            order["ports"].append(fields[1])
        elif fields and not fields[0].startswith("#"):
            raise FlowError(f"{path}:{number}: not understood: {line.strip()}")
    return order


def run(main):
    # a fault in the inputs stops the stage with one line that names it
    script = os.path.basename(sys.argv[0])
    try:
        main()
    except FlowError as error:
        sys.exit(f"{script}: {error}")
    except (OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"{script}: {type(error).__name__}: {error}")
