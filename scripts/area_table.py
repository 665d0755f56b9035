#!/usr/bin/env python3
"""Cell count and area by unit and cell class for a synthesized netlist."""

import argparse
import collections
import gzip
import os
import re

CLASSES = (
    ("flops", re.compile("DFF|SDF|DHL|DLL")),
    ("clock gates", re.compile("ICG")),
    ("adders", re.compile("XOR|XNOR|MAJ|FA|HA")),
    # A2O1A1* and O2A1O1* are the and-or-invert cells of the AO and OA libraries
    ("and-or", re.compile("AO|OA|A2O1A1|O2A1O1")),
    ("simple", re.compile("AND|OR|NAND|NOR|INV")),
    ("buffers", re.compile("BUF|HB")),
    ("ties", re.compile("TIE")),
    ("macros", re.compile("fakeram|fakeregfile")),
)
CLASS_NAMES = [name for name, _ in CLASSES]
SEED_CLASSES = {"flops", "macros"}
TOP = "top"
OUTPUT_PORT = -1

CELL_LIBRARY = re.compile(r"asap7sc7p5t_\w+?_(LVT|RVT|SLVT)_(\w+?)_nldm_\w+\.lib(\.gz)?$")
MACRO_LIBRARY = re.compile(r"fake(ram|regfile)\w*\.lib$")
LIBERTY_ITEM = re.compile(r'^[ \t]*(cell|pin|bus|area|direction)[ \t]*[(:][ \t]*"?([^");\s]*)', re.M)

HIDDEN = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
UNIT = re.compile(r"([A-Za-z_]\w*(?:\[\d+\])*)\.")


def fail(message):
    raise SystemExit(f"area_table.py: {message}")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty

def platform_libraries(folder, corner):
    if os.path.isdir(os.path.join(folder, "lib", "NLDM")):
        folder = os.path.join(folder, "lib", "NLDM")
    paths = []
    for name in sorted(os.listdir(folder)):
        match = CELL_LIBRARY.match(name)
        if (match and match.group(2) == corner) or MACRO_LIBRARY.match(name):
            paths.append(os.path.join(folder, name))
    if not any(CELL_LIBRARY.match(os.path.basename(path)) for path in paths):
        fail(f"no LVT/RVT/SLVT libraries for corner {corner} in {folder}")
    return paths


def read_liberty(paths):
    areas = {}
    pins = {}
    outputs = {}
    sources = {}
    for path in paths:
        with open_text(path) as file:
            text = file.read()
        cell = pin = None
        found = {}
        for keyword, value in LIBERTY_ITEM.findall(text):
            if keyword == "cell":
                cell, pin = value, None
                found[cell] = None
                pins[cell] = set()
                outputs[cell] = set()
            elif cell is None:
                continue
            elif keyword == "area" and found[cell] is None:
                try:
                    found[cell] = float(value)
                except ValueError:
                    fail(f"{path}: cell {cell} has area '{value}'")
            elif keyword in ("pin", "bus"):
                pin = value.split("[")[0]
                pins[cell].add(pin)
            elif keyword == "direction" and pin is not None:
                if value in ("output", "inout"):
                    outputs[cell].add(pin)
                pin = None

        # Duplicate cells must agree
        for cell, area in found.items():
            if area is None:
                continue
            if cell in areas and areas[cell] != area:
                fail(f"cell {cell} has area {areas[cell]} in {sources[cell]} but {area} in {path}")
            areas[cell] = area
            sources[cell] = path
    if not areas:
        fail("no cell areas in the Liberty files")
    return areas, pins, outputs


def class_of(cell_type):
    for name, pattern in CLASSES:
        if pattern.match(cell_type):
            return name
    return None


# Netlist

class Module:
    def __init__(self):
        self.widths = {}
        self.output_bits = set()
        self.aliases = {}
        self.cells = []


def parse_bits(tokens, position, widths):
    """Net bits of one expression, None for a constant bit."""
    token = tokens[position]
    if token == "{":
        if tokens[position + 1].isdigit() and tokens[position + 2] == "{":
            count = int(tokens[position + 1])
            inner, position = parse_bits(tokens, position + 2, widths)
            if tokens[position] != "}":
                raise ValueError("replication without closing brace")
            return inner * count, position + 1
        bits = []
        position += 1
        while True:
            part, position = parse_bits(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == "}":
                return bits, position + 1
            if tokens[position] != ",":
                raise ValueError(f"unexpected '{tokens[position]}' in concatenation")
            position += 1
    if token[0].isdigit() or token[0] == "'":
        size = token.split("'")[0]
        return [None] * (int(size) if size and "'" in token else 32), position + 1
    if token[0] == "\\" or token[0].isalpha() or token[0] == "_":
        if tokens[position + 1] == "[":
            high = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                low = int(tokens[position + 4])
                end = position + 5
            else:
                low = high
                end = position + 3
            if tokens[end] != "]":
                raise ValueError(f"bad select on {token}")
            step = -1 if high >= low else 1
            return [f"{token} {i}" for i in range(high, low + step, step)], end + 1
        if token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            return [f"{token} {i}" for i in range(high, low + step, step)], position + 1
        return [token], position + 1
    raise ValueError(f"unexpected '{token}'")


def parse_declaration(tokens, module):
    position = 1
    if tokens[position] == "signed":
        position += 1
    width = None
    if tokens[position] == "[":
        if tokens[position + 2] != ":" or tokens[position + 4] != "]":
            raise ValueError("bad range")
        width = (int(tokens[position + 1]), int(tokens[position + 3]))
        position += 5
    names = tokens[position:-1:2]
    if any(separator != "," for separator in tokens[position + 1:-1:2]):
        raise ValueError("bad name list")
    for name in names:
        if width is not None:
            module.widths[name] = width
        if tokens[0] in ("output", "inout"):
            bits, _ = parse_bits([name, ";"], 0, module.widths)
            module.output_bits.update(bits)


def parse_assign(tokens, module):
    equals = tokens.index("=")
    left, end = parse_bits(tokens, 1, module.widths)
    right, last = parse_bits(tokens, equals + 1, module.widths)
    if end != equals or last != len(tokens) - 1:
        raise ValueError("bad assign")
    if len(left) != len(right):
        raise ValueError(f"assign of {len(right)} bits to {len(left)} bits")
    for target, source in zip(left, right):
        if target is not None and source is not None:
            module.aliases[target] = source


def parse_instance(tokens, module):
    cell_type, name = tokens[0], tokens[1]
    if tokens[2] != "(" or tokens[-2] != ")":
        raise ValueError(f"instance {name} is not 'TYPE NAME ( ... )'")
    connections = []
    position = 3
    while position < len(tokens) - 2:
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ValueError(f"instance {name}: only named connections are read")
        pin = tokens[position + 1]
        if tokens[position + 3] == ")":
            bits, position = [], position + 4
        else:
            bits, position = parse_bits(tokens, position + 3, module.widths)
            if tokens[position] != ")":
                raise ValueError(f"instance {name}: pin {pin} not closed")
            position += 1
        connections.append((pin, [bit for bit in bits if bit is not None]))
        if tokens[position] == ",":
            position += 1
        elif position != len(tokens) - 2:
            raise ValueError(f"instance {name}: expected ',' after pin {pin}")
    module.cells.append((cell_type, name.lstrip("\\"), connections))


def read_netlist(path, top):
    try:
        with open_text(path) as file:
            text = file.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        fail(f"{path}: {error.strerror if isinstance(error, OSError) and error.strerror else error}")

    # Hide comments and attributes
    text = HIDDEN.sub(lambda match: "\n" * match.group(0).count("\n"), text)

    module = None
    current = None
    line = 1
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement) + [";"]
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        while tokens[0] == "endmodule":
            current = None
            tokens.pop(0)
        if tokens[0] == ";":
            continue
        if tokens[0] == "module":
            current = Module() if tokens[1] == top else None
            if current is not None:
                if module is not None:
                    fail(f"{path}: module {top} defined twice")
                module = current
            continue
        if current is None:
            continue
        try:
            if tokens[0] in ("input", "output", "inout", "wire", "reg"):
                parse_declaration(tokens, current)
            elif tokens[0] == "assign":
                parse_assign(tokens, current)
            else:
                parse_instance(tokens, current)
        except (ValueError, IndexError) as error:
            excerpt = " ".join(tokens[:-1])[:120]
            fail(f"{path}:{start}: cannot read '{excerpt}': {error}")

    if module is None:
        fail(f"{path}: no module {top}")
    if not module.cells:
        fail(f"{path}: module {top} has no cells")
    return module


# Attribution

def canonical(bit, aliases):
    seen = 0
    while bit in aliases:
        bit = aliases[bit]
        seen += 1
        if seen > len(aliases):
            fail(f"assign loop through {bit}")
    return bit


def build_fanout(module, outputs, pins):
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (cell_type, name, connections) in enumerate(module.cells):
        for pin, bits in connections:
            if pin not in pins[cell_type]:
                fail(f"cell {name} of type {cell_type} has no pin {pin}")
            for bit in bits:
                bit = canonical(bit, module.aliases)
                if pin in outputs[cell_type]:
                    if bit in drivers:
                        other = module.cells[drivers[bit]][1]
                        fail(f"net {bit} driven by both {other} and {name}")
                    drivers[bit] = index
                else:
                    loads[bit].append(index)
    for bit in module.output_bits:
        loads[canonical(bit, module.aliases)].append(OUTPUT_PORT)

    fanout = [[] for _ in module.cells]
    for bit, index in drivers.items():
        fanout[index].extend(loads.get(bit, ()))
    return fanout


def components(pending, fanout):
    """Tarjan's components over the pending cells, each after all it drives."""
    order = {}
    low = {}
    stack = []
    on_stack = set()
    for root in pending:
        if root in order:
            continue
        order[root] = low[root] = len(order)
        stack.append(root)
        on_stack.add(root)
        work = [(root, iter(fanout[root]))]
        while work:
            node, loads = work[-1]
            for load in loads:
                if load not in pending:
                    continue
                if load not in order:
                    order[load] = low[load] = len(order)
                    stack.append(load)
                    on_stack.add(load)
                    work.append((load, iter(fanout[load])))
                    break
                if load in on_stack:
                    low[node] = min(low[node], order[load])
            else:
                work.pop()
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
                if low[node] == order[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    yield component


def attribute(module, classes, fanout):
    units = []
    for (_, name, _), cell_class in zip(module.cells, classes):
        match = UNIT.match(name)
        if match:
            units.append(match.group(1))
        elif cell_class in SEED_CLASSES:
            units.append(TOP)
        else:
            # Clock gates with generated names follow the flops they gate, like combinational cells
            units.append(None)

    # Loads settle before drivers
    pending = {index for index, unit in enumerate(units) if unit is None}
    looped = unloaded = 0
    for component in components(pending, fanout):
        cell = component[0]
        if len(component) > 1 or cell in fanout[cell]:
            for member in component:
                units[member] = TOP
            looped += len(component)
            continue
        votes = collections.Counter(TOP if load == OUTPUT_PORT else units[load] for load in fanout[cell])
        if not votes:
            units[cell] = TOP
            unloaded += 1
            continue
        units[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
    return units, len(pending), looped, unloaded


# Tally

def tally(path, top, areas, pins, outputs):
    module = read_netlist(path, top)

    classes = []
    unknown = collections.Counter()
    for cell_type, _, _ in module.cells:
        cell_class = class_of(cell_type)
        if cell_class is None or cell_type not in areas:
            unknown[cell_type] += 1
        classes.append(cell_class)
    if unknown:
        problems = []
        for cell_type, count in sorted(unknown.items()):
            reason = "no area" if cell_type not in areas else "no class"
            problems.append(f"{cell_type} ({count} cells, {reason})")
        fail(f"{path}: unknown cell types: " + ", ".join(problems))

    fanout = build_fanout(module, outputs, pins)
    units, pending, looped, unloaded = attribute(module, classes, fanout)

    table = collections.defaultdict(lambda: {name: [0, 0.0] for name in CLASS_NAMES})
    for (cell_type, _, _), cell_class, unit in zip(module.cells, classes, units):
        entry = table[unit][cell_class]
        entry[0] += 1
        entry[1] += areas[cell_type]
    note = (f"{pending} of {len(module.cells)} cells have no unit in their name and were attributed "
            f"by their loads ({looped} on loops and {unloaded} driving nothing went to {TOP})")
    return table, note


def unit_totals(row):
    return sum(count for count, _ in row.values()), sum(area for _, area in row.values())


# Output

def render(title, headers, rows, style):
    rows = [[str(value) for value in row] for row in rows]
    if style == "rst":
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [headers] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {value}" for value in row[1:])
        return "\n".join(lines)

    widths = [max(len(row[i]) for row in [headers] + rows) for i in range(len(headers))]

    def line(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    lines = [title, "", line(headers), rule]
    lines.extend(line(row) for row in rows[:-1])
    lines.extend([rule, line(rows[-1])])
    return "\n".join(lines)


def single_table(path, table, style):
    headers = ["Unit", "Cells"] + [name.capitalize() for name in CLASS_NAMES] + ["Total"]
    order = sorted(table, key=lambda unit: (-unit_totals(table[unit])[1], unit))
    rows = []
    for unit in order:
        count, area = unit_totals(table[unit])
        rows.append([unit, count] + [f"{table[unit][name][1]:.1f}" for name in CLASS_NAMES] + [f"{area:.1f}"])

    total_count = sum(unit_totals(row)[0] for row in table.values())
    total_area = sum(unit_totals(row)[1] for row in table.values())
    class_areas = [sum(row[name][1] for row in table.values()) for name in CLASS_NAMES]
    rows.append(["total", total_count] + [f"{area:.1f}" for area in class_areas] + [f"{total_area:.1f}"])
    return render(f"Cell area (um2) by unit and class, {path}", headers, rows, style)


def compare_tables(labels, tables, style):
    headers = ["Unit"]
    for label in labels:
        headers += [f"{label} cells", f"{label} area"]

    # Sort by last netlist
    units = set().union(*tables)
    last = tables[-1]
    order = sorted(units, key=lambda unit: (-unit_totals(last[unit])[1] if unit in last else 0.0, unit))
    rows = []
    for unit in order:
        row = [unit]
        for table in tables:
            if unit in table:
                count, area = unit_totals(table[unit])
                row += [count, f"{area:.1f}"]
            else:
                row += ["-", "-"]
        rows.append(row)
    totals = ["total"]
    for table in tables:
        totals += [sum(unit_totals(row)[0] for row in table.values()),
                   f"{sum(unit_totals(row)[1] for row in table.values()):.1f}"]
    rows.append(totals)
    by_unit = render("Cells and area (um2) by unit", headers, rows, style)

    class_headers = ["Class"] + headers[1:]
    rows = []
    for name in CLASS_NAMES:
        row = [name]
        for table in tables:
            row += [sum(unit[name][0] for unit in table.values()),
                    f"{sum(unit[name][1] for unit in table.values()):.1f}"]
        rows.append(row)
    rows.append(totals)
    by_class = render("Cells and area (um2) by class", class_headers, rows, style)
    return by_unit + "\n\n" + by_class


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="Yosys gate-level netlist (.v or .v.gz)")
    parser.add_argument("--compare", nargs="+", metavar="NETLIST", help="two or three netlists side by side")
    parser.add_argument("--label", nargs="+", help="one label per compared netlist")
    parser.add_argument("--platform", help="folder with the ASAP7 NLDM Liberty files, or the platform folder")
    parser.add_argument("--corner", default="SS", help="Liberty corner tag (default SS)")
    parser.add_argument("--liberty", nargs="+", default=[], help="further Liberty files (.lib or .lib.gz)")
    parser.add_argument("--top", default="typhoon_dpd", help="top module name")
    parser.add_argument("--format", choices=("rst", "text"), default="rst")
    arguments = parser.parse_args()

    if bool(arguments.netlist) == bool(arguments.compare):
        parser.error("give either one netlist or --compare")
    if arguments.compare and not 2 <= len(arguments.compare) <= 3:
        parser.error("--compare takes two or three netlists")
    if not arguments.platform and not arguments.liberty:
        parser.error("give --platform or --liberty")
    # Libraries
    paths = list(arguments.liberty)
    if arguments.platform:
        paths = platform_libraries(arguments.platform, arguments.corner) + paths
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
    areas, pins, outputs = read_liberty(paths)

    if arguments.netlist:
        table, note = tally(arguments.netlist, arguments.top, areas, pins, outputs)
        print(single_table(arguments.netlist, table, arguments.format))
        print()
        print(note)
        return

    # Side by side
    labels = arguments.label or [str(i + 1) for i in range(len(arguments.compare))]
    if len(labels) != len(arguments.compare):
        parser.error("give one --label per compared netlist")
    tables = []
    notes = []
    for label, path in zip(labels, arguments.compare):
        table, note = tally(path, arguments.top, areas, pins, outputs)
        tables.append(table)
        notes.append(f"{label}: {note}")
    print(compare_tables(labels, tables, arguments.format))
    print()
    print("\n".join(notes))


if __name__ == "__main__":
    main()
