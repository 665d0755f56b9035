#!/usr/bin/env python3
"""Read-back checks of the hand-off views against the database they came from."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

MODES = ("wideband", "narrowband", "shift")
CORNERS = ("slow", "fast")
SUPPLY_LAYER = "M9"
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
COMBINATIONAL_TYPES = {"combinational", "combinational_rise", "combinational_fall"}
LATENCY_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}


class Unreadable(Exception):
    pass


# Database terminals

def read_terminals(path):
    die = None
    terms = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die" and len(fields) == 6:
                die = [int(value) for value in fields[1:]]
            elif fields[0] == "term" and len(fields) == 6:
                name, sig, io, loads, drivers = fields[1:]
                terms[name] = {"sig": sig, "io": io, "loads": int(loads),
                               "drivers": [d for d in drivers.split(",") if d], "boxes": []}
            elif fields[0] == "box" and len(fields) == 7 and fields[1] in terms:
                terms[fields[1]]["boxes"].append((fields[2], *[int(v) for v in fields[3:]]))
            else:
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()!r}")
    if die is None or not terms:
        raise Unreadable(f"{path}: no die or no terminals")
    return die, terms


def dump_terminals(database, threads, folder):
    output = os.path.join(folder, "terminals.tsv")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    environment = dict(os.environ, CHECK_VIEWS_DB=os.path.abspath(database), CHECK_VIEWS_TERMINALS=output)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad on {database}: {error}")
    if run.returncode != 0 or not os.path.exists(output):
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-5:])
        raise Unreadable(f"openroad on {database} ended with {run.returncode}:\n{tail}")
    return read_terminals(output)


# LEF

def read_lef(path):
    with open(path) as file:
        words = re.sub(r"#[^\n]*", "", file.read()).replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    units = None
    macro = None
    while position < len(words):
        word = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            position += 1
            while words[position] != "END":
                found = statement()
                if found[:2] == ["DATABASE", "MICRONS"]:
                    units = int(found[2])
            position += 2
        elif word == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path}: a second MACRO {words[position + 1]}")
            macro = {"name": words[position + 1], "pins": {}, "obs": []}
            position += 2
            while words[position] != "END" or words[position + 1] != macro["name"]:
                word = words[position]
                if word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    found = statement()
                    if word == "ORIGIN" and [float(v) for v in found[1:3]] != [0.0, 0.0]:
                        raise Unreadable(f"{path}: ORIGIN {found[1:3]} is not 0 0")
                elif word == "SIZE":
                    found = statement()
                    macro["size"] = (float(found[1]), float(found[3]))
                elif word == "PIN":
                    name = words[position + 1]
                    position += 2
                    pin = {"direction": None, "use": None, "shapes": []}
                    while words[position] != "END" or words[position + 1] != name:
                        word = words[position]
                        if word == "DIRECTION":
                            pin["direction"] = statement()[1]
                        elif word == "USE":
                            pin["use"] = statement()[1]
                        elif word == "SHAPE" or word.startswith("ANTENNA"):
                            statement()
                        elif word == "PORT":
                            position += 1
                            layer = None
                            while words[position] != "END":
                                found = statement()
                                if found[0] == "LAYER":
                                    layer = found[1]
                                elif found[0] == "RECT" and len(found) == 5 and layer:
                                    pin["shapes"].append((layer, *[float(v) for v in found[1:]]))
                                else:
                                    raise Unreadable(f"{path}: pin {name}: unparsed {' '.join(found)}")
                            position += 1
                        else:
                            raise Unreadable(f"{path}: pin {name}: unparsed {word}")
                    macro["pins"][name] = pin
                    position += 2
                elif word == "OBS":
                    position += 1
                    layer = None
                    while words[position] != "END":
                        found = statement()
                        if found[0] == "LAYER":
                            layer = found[1]
                        elif found[0] == "RECT" and len(found) == 5 and layer:
                            macro["obs"].append((layer, *[float(v) for v in found[1:]]))
                        else:
                            raise Unreadable(f"{path}: OBS: unparsed {' '.join(found)}")
                    position += 1
                else:
                    raise Unreadable(f"{path}: macro: unparsed {word}")
            position += 2
        elif word == "END" and words[position + 1] == "LIBRARY":
            position += 2
        else:
            raise Unreadable(f"{path}: unparsed {word}")
    if macro is None or units is None or "size" not in macro:
        raise Unreadable(f"{path}: no MACRO, UNITS or SIZE")
    return units, macro


def check_lef(lef_path, die, terms, failures):
    units, macro = read_lef(lef_path)
    dbu = die[0]
    if units != dbu:
        failures.append(f"LEF has {units} units per micron, the database {dbu}")

    def to_dbu(value):
        return round(value * dbu)

    width, height = die[3] - die[1], die[4] - die[2]
    if (to_dbu(macro["size"][0]), to_dbu(macro["size"][1])) != (width, height):
        failures.append(f"LEF SIZE {macro['size']} differs from the die {width} x {height} dbu")

    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
    uses = {"SIGNAL": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND", "CLOCK": "CLOCK"}
    lef_names, db_names = set(macro["pins"]), set(terms)
    for name in sorted(db_names - lef_names):
        failures.append(f"terminal {name} has no LEF pin")
    for name in sorted(lef_names - db_names):
        failures.append(f"LEF pin {name} is no terminal of the database")
    compared = 0
    for name in sorted(lef_names & db_names):
        pin, term = macro["pins"][name], terms[name]
        if directions.get(pin["direction"]) != term["io"]:
            failures.append(f"{name}: LEF direction {pin['direction']}, database {term['io']}")
        if uses.get(pin["use"]) != term["sig"]:
            failures.append(f"{name}: LEF use {pin['use']}, database {term['sig']}")
        lef_shapes = sorted((layer, to_dbu(x0) + die[1], to_dbu(y0) + die[2], to_dbu(x1) + die[1], to_dbu(y1) + die[2])
                            for layer, x0, y0, x1, y1 in pin["shapes"])
        if lef_shapes != sorted(term["boxes"]):
            failures.append(f"{name}: LEF shapes {lef_shapes[:3]} differ from the database's {sorted(term['boxes'])[:3]}")
        compared += 1

    supplies = [name for name, term in terms.items() if term["sig"] in ("POWER", "GROUND")]
    if not supplies:
        failures.append("the database has no supply terminal")
    for name in supplies:
        layers = {shape[0] for shape in macro["pins"].get(name, {"shapes": []})["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} only")

    obstructed = {shape[0] for shape in macro["obs"]}
    pin_layers = {shape[0] for term in terms.values() for shape in term["boxes"]}
    for layer in sorted(pin_layers - obstructed):
        failures.append(f"LEF has no obstruction on pin layer {layer}")
    return f"{compared} pins with their layers and shapes, obstructions on {len(obstructed)} layers"


# Feed-through columns

def bit_pins(pins, bus):
    found = {}
    for name, pin in pins.items():
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = pin
    return found


def check_feedthrough(lef_path, failures):
    units, macro = read_lef(lef_path)
    height = round(macro["size"][1] * units)
    inputs, outputs = bit_pins(macro["pins"], "ft_in"), bit_pins(macro["pins"], "ft_out")
    if not inputs or set(inputs) != set(outputs):
        failures.append(f"ft_in has bits {len(inputs)} and ft_out {len(outputs)}, not the same set")
        return "no columns"
    for bit in sorted(inputs):
        shapes = []
        for pin in (inputs[bit], outputs[bit]):
            if len(pin["shapes"]) != 1:
                failures.append(f"bit {bit}: a pin has {len(pin['shapes'])} shapes, expected one")
                break
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            shapes.append((layer, round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units)))
        if len(shapes) != 2:
            continue
        north, south = shapes
        if north[0] != south[0] or (north[1], north[3]) != (south[1], south[3]):
            failures.append(f"bit {bit}: ft_in {north[0]} x {north[1]}..{north[3]}, ft_out {south[0]} x {south[1]}..{south[3]}")
        if north[4] != height:
            failures.append(f"bit {bit}: ft_in does not reach the north edge ({north[4]} of {height} dbu)")
        if south[2] != 0:
            failures.append(f"bit {bit}: ft_out does not reach the south edge ({south[2]} dbu)")
    return f"{len(inputs)} columns, ft_in[i] over ft_out[i] on one layer and x"


# Pin table

def check_pin_table(csv_path, die, terms, failures):
    with open(csv_path) as file:
        first = file.readline()
        if not first.startswith("# Generated by scripts/pin_order.tcl"):
            raise Unreadable(f"{csv_path}: first line is not the generator's")
        rows = list(csv.DictReader(file))
    dbu = die[0]
    expected_fields = ["pin", "direction", "side", "layer", "x_um", "y_um", "order"]
    if not rows or list(rows[0].keys()) != expected_fields:
        raise Unreadable(f"{csv_path}: header is not {','.join(expected_fields)}")
    signals = {name for name, term in terms.items() if term["sig"] not in ("POWER", "GROUND")}
    seen = set()
    orders = {}
    for row in rows:
        name = row["pin"]
        if name in seen or name not in signals:
            failures.append(f"pin table: {name} repeated or no signal terminal")
            continue
        seen.add(name)
        boxes = terms[name]["boxes"]
        if len(boxes) != 1:
            failures.append(f"pin table: {name} has {len(boxes)} shapes in the database")
            continue
        layer, x0, y0, x1, y1 = boxes[0]
        try:
            x2, y2 = round(float(row["x_um"]) * 2 * dbu), round(float(row["y_um"]) * 2 * dbu)
            order = int(row["order"])
        except ValueError:
            raise Unreadable(f"{csv_path}: unparsed row {row}")
        if (row["layer"], x2, y2) != (layer, x0 + x1, y0 + y1):
            failures.append(f"pin table: {name} at {row['layer']} {row['x_um']} {row['y_um']}, database {layer} {(x0 + x1) / 2 / dbu} {(y0 + y1) / 2 / dbu}")
        if row["direction"].upper() != terms[name]["io"]:
            failures.append(f"pin table: {name} is {row['direction']}, database {terms[name]['io']}")
        side = {y1 == die[4]: "north", y0 == die[2]: "south", x0 == die[1]: "west", x1 == die[3]: "east"}.get(True)
        if row["side"] != side:
            failures.append(f"pin table: {name} on side {row['side']}, database {side}")
        key = (x0 + x1) if row["side"] in ("north", "south") else -(y0 + y1)
        orders.setdefault(row["side"], []).append((order, key, name))
    for name in sorted(signals - seen):
        failures.append(f"pin table: {name} is missing")
    for side, entries in orders.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(1, len(entries) + 1)):
            failures.append(f"pin table: order on the {side} edge does not run 1 to {len(entries)}")
        keys = [entry[1] for entry in entries]
        if keys != sorted(keys):
            failures.append(f"pin table: order on the {side} edge does not follow the positions")
    return f"{len(seen)} signal pins with side, layer, centre and order"


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: unreadable at offset {position}")
        token = match.group(0)
        position = match.end()
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append(token)
    index = 0

    def group_body():
        nonlocal index
        body = {"attributes": {}, "groups": []}
        while True:
            if index >= len(tokens):
                raise Unreadable(f"{path}: unexpected end")
            token = tokens[index]
            if token == "}":
                index += 1
                return body
            name = token
            index += 1
            if tokens[index] == ":":
                value = tokens[index + 1]
                index += 2
                if tokens[index] == ";":
                    index += 1
                body["attributes"][name] = value.strip('"')
            elif tokens[index] == "(":
                arguments = []
                index += 1
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child = group_body()
                    child["type"], child["name"] = name, arguments[0] if arguments else ""
                    body["groups"].append(child)
                elif tokens[index] == ";":
                    index += 1
                else:
                    raise Unreadable(f"{path}: unparsed after {name}(")
            else:
                raise Unreadable(f"{path}: unparsed {name} {tokens[index]}")

    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(" or tokens[3:5] != [")", "{"]:
        raise Unreadable(f"{path}: no library group")
    index = 5
    library = group_body()
    library["name"] = tokens[2].strip('"')
    if index != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    return library


def model_pins(library, path):
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["name"] != "typhoon_dpd":
        raise Unreadable(f"{path}: expected one cell typhoon_dpd, found {[cell['name'] for cell in cells]}")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                arcs = []
                for timing in child["groups"]:
                    if timing["type"] == "timing":
                        attributes = timing["attributes"]
                        arcs.append((attributes.get("related_pin", ""), attributes.get("timing_type", "combinational")))
                pins[child["name"]] = {"direction": child["attributes"].get("direction"),
                                       "clock": child["attributes"].get("clock") == "true", "arcs": arcs}
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    return pins


# SDC as the model session wrote it

def read_written_sdc(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    clocks, constants, no_hold = set(), set(), set()
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock"):
            ports = re.findall(r"get_ports \{([^}]*)\}", line)
            if not ports and "get_pins" not in line and not re.search(r"-period \S+$", line):
                raise Unreadable(f"{path}: unparsed {line[:120]}")
            for group in ports:
                clocks.update(group.split())
        elif line.startswith("set_case_analysis"):
            match = re.fullmatch(r"set_case_analysis \S+ \[get_(ports|pins) \{([^}]*)\}\]", line)
            if not match:
                raise Unreadable(f"{path}: unparsed {line[:120]}")
            if match.group(1) == "ports":
                constants.update(match.group(2).split())
        elif line.startswith("set_false_path") and "-hold" in line.split() and "-setup" not in line.split():
            match = re.fullmatch(r"set_false_path -hold\s+-from (.*)", line)
            if match and "-to" not in match.group(1) and "-through" not in match.group(1):
                if "get_ports" in match.group(1):
                    no_hold.update(name for group in re.findall(r"get_ports \{([^}]*)\}", match.group(1))
                                   for name in group.split())
    return clocks, constants, no_hold


def read_constant_outputs(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    outputs = set()
    with open(path) as file:
        for line in file:
            match = re.fullmatch(r"(\S+) ([01])", line.strip())
            if not match:
                raise Unreadable(f"{path}: unparsed {line.strip()[:120]}")
            outputs.add(match.group(1))
    return outputs


def check_liberty(lib_path, sdc_path, terms, block_clocks, failures):
    library = read_liberty(lib_path)
    pins = model_pins(library, lib_path)
    clocks, constants, no_hold = read_written_sdc(sdc_path)
    constant_outputs = read_constant_outputs(sdc_path.replace(".written.sdc", ".constant_outputs"))
    label = os.path.basename(lib_path)
    signals = {name: term for name, term in terms.items() if term["sig"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(pins)):
        failures.append(f"{label}: port {name} missing")
    for name in sorted(set(pins) - set(terms)):
        failures.append(f"{label}: pin {name} is no terminal of the database")
    counts = {"clock": 0, "idle clock": 0, "constant": 0, "unconnected": 0, "tied": 0, "input": 0, "output": 0}
    for name in sorted(set(signals) & set(pins)):
        pin, term = pins[name], signals[name]
        types = {arc[1] for arc in pin["arcs"]}
        related = {arc[0] for arc in pin["arcs"] if arc[1] not in LATENCY_TYPES}
        if term["io"] == "INPUT":
            if name in clocks:
                counts["clock"] += 1
                if not pin["clock"]:
                    failures.append(f"{label}: clock port {name} is not marked as a clock")
                continue
            if name in constants:
                counts["constant"] += 1
                continue
            # A clock of another mode is never data, and the test muxes stop it here
            if name in block_clocks and not pin["arcs"]:
                counts["idle clock"] += 1
                continue
            if term["loads"] == 0:
                counts["unconnected"] += 1
                continue
            counts["input"] += 1
            if not types & SETUP_TYPES:
                failures.append(f"{label}: input {name} has no setup or recovery arc ({sorted(types) or 'no arc'})")
            if name not in no_hold and not types & HOLD_TYPES:
                failures.append(f"{label}: input {name} has no hold or removal arc ({sorted(types) or 'no arc'})")
            for clock in related:
                if clock not in clocks:
                    failures.append(f"{label}: input {name} is checked against {clock}, no clock of this mode")
        elif term["io"] == "OUTPUT":
            if not term["drivers"]:
                counts["unconnected"] += 1
                continue
            if all(driver.startswith("TIE") for driver in term["drivers"]):
                counts["tied"] += 1
                continue
            if name in constant_outputs and not pin["arcs"]:
                counts["constant"] += 1
                continue
            counts["output"] += 1
            if not types & (EDGE_TYPES | COMBINATIONAL_TYPES):
                failures.append(f"{label}: output {name} has no clock-to-output or combinational arc ({sorted(types) or 'no arc'})")
            for source, kind in pin["arcs"]:
                if kind in EDGE_TYPES and source not in clocks:
                    failures.append(f"{label}: output {name} is launched by {source}, no clock of this mode")
        else:
            failures.append(f"{label}: port {name} has direction {term['io']}")

    # Feed-through registered
    for name, pin in pins.items():
        if not name.startswith("ft_out["):
            continue
        if not {arc[1] for arc in pin["arcs"]} & EDGE_TYPES:
            failures.append(f"{label}: {name} has no clock-to-output arc")
        for source, kind in pin["arcs"]:
            if source.startswith("ft_in") or kind in COMBINATIONAL_TYPES:
                failures.append(f"{label}: {name} has a {kind} arc from {source}")
    for name, pin in pins.items():
        if name.startswith("ft_in[") and not ({arc[1] for arc in pin["arcs"]} >= {"setup_rising", "hold_rising"}):
            failures.append(f"{label}: {name} has no setup and hold arcs")
    return ", ".join(f"{count} {kind}" for kind, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--pins", help="pin table, default pin_order.csv in the views folder")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    views = arguments.views
    lef = os.path.join(views, "typhoon_dpd.lef")
    pins = arguments.pins or os.path.join(views, "pin_order.csv")

    results = []
    try:
        with tempfile.TemporaryDirectory() as folder:
            die, terms = dump_terminals(arguments.db, arguments.threads, folder)
    except Unreadable as error:
        print(f"check_views: FAIL database: {error}")
        return 1

    block_clocks = set()
    for mode in MODES:
        for corner in CORNERS:
            try:
                block_clocks |= read_written_sdc(os.path.join(views, "model_sdc", f"{mode}_{corner}.written.sdc"))[0]
            except (Unreadable, OSError):
                pass

    checks = [("lef", lambda failures: check_lef(lef, die, terms, failures)),
              ("feedthrough", lambda failures: check_feedthrough(lef, failures)),
              ("pin table", lambda failures: check_pin_table(pins, die, terms, failures))]
    for mode in MODES:
        for corner in CORNERS:
            lib_path = os.path.join(views, f"typhoon_dpd_{mode}_{corner}.lib")
            sdc_path = os.path.join(views, "model_sdc", f"{mode}_{corner}.written.sdc")
            checks.append((f"liberty {mode} {corner}",
                           lambda failures, l=lib_path, s=sdc_path: check_liberty(l, s, terms, block_clocks, failures)))

    for name, check in checks:
        failures = []
        try:
            summary = check(failures)
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            failures.append(f"cannot run: {type(error).__name__}: {error}")
            summary = ""
        if failures:
            for failure in failures[:20]:
                print(f"check_views: FAIL {name}: {failure}")
            if len(failures) > 20:
                print(f"check_views: FAIL {name}: {len(failures) - 20} more")
        else:
            print(f"check_views: PASS {name}: {summary}")
        results.append(not failures)

    print(f"check_views: {sum(results)} of {len(results)} checks passed on {views}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
