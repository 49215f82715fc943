#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# LEF

def read_lef(path):
    """Die size in DBU and {pin: (layer, (x1, y1, x2, y2))} of each pin's first shape."""
    size = None
    pins = {}
    pin = None
    layer = None
    units = 1000
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin, layer = words[1], None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and pin not in pins:
                box = tuple(round(float(value) * units) for value in words[1:5])
                pins[pin] = (layer, box)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, units


def check_lef(path):
    (width, height), pins, units = read_lef(path)
    failures = []
    west = sorted(name for name in pins if name.startswith("west_"))
    east = sorted(name for name in pins if name.startswith("east_"))
    microns = lambda value: f"{value / units:.3f}"
    print(f"LEF {path}: {len(pins)} pins, {len(west)} west, {len(east)} east, "
          f"die {microns(width)} x {microns(height)} um")
    if not west or len(west) != len(east):
        failures.append(f"lef: {len(west)} west pins against {len(east)} east pins")
    for name in east:
        if "west_" + name[5:] not in pins:
            failures.append(f"lef {name}: no west twin")
    for name in west:
        twin = "east_" + name[5:]
        if twin not in pins:
            failures.append(f"lef {name}: no east twin")
            continue
        west_layer, (wx1, wy1, wx2, wy2) = pins[name]
        east_layer, (ex1, ey1, ex2, ey2) = pins[twin]
        if wx1 != 0:
            failures.append(f"lef {name}: x {microns(wx1)}, not on the west edge")
        if ex2 != width:
            failures.append(f"lef {twin}: right side at x {microns(ex2)}, not on the east edge at {microns(width)}")
        if east_layer != west_layer:
            failures.append(f"lef {twin}: on {east_layer}, its west twin on {west_layer}")
        if (ey1, ey2) != (wy1, wy2):
            failures.append(f"lef {twin}: y {microns(ey1)} to {microns(ey2)}, "
                            f"its west twin {microns(wy1)} to {microns(wy2)}")
        if ex2 - ex1 != wx2 - wx1:
            failures.append(f"lef {twin}: {microns(ex2 - ex1)} um long, its west twin {microns(wx2 - wx1)} um")
    if not failures:
        print(f"PASS lef: {len(east)} east pins at their west twins' offsets, layers and sizes, on the east edge")
    return failures


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = text.replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse_group(items, position):
    """Parses the body of a group from position, after its '{'. Returns (attributes, groups, position)."""
    attributes = {}
    groups = []
    while position < len(items):
        word = items[position]
        if word == "}":
            return attributes, groups, position + 1
        following = items[position + 1]
        if following == ":":
            value = items[position + 2]
            attributes[word] = value.strip('"')
            position += 3
            if items[position] == ";":
                position += 1
        elif following == "(":
            end = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                body, children, position = parse_group(items, position + 1)
                groups.append((word, arguments, body, children))
            else:
                attributes.setdefault(word, arguments)
                if position < len(items) and items[position] == ";":
                    position += 1
        else:
            position += 1
    return attributes, groups, position


def numbers(strings):
    return [[float(value) for value in row.split(",")] for row in strings]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return position, position + 1, (value - axis[position]) / (axis[position + 1] - axis[position])


def table_value(table, template, inputs):
    attributes = table[2]
    variables = [template.get(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index in (1, 2):
        key = f"index_{index}"
        source = attributes.get(key) or template.get(key)
        if source:
            axes.append([float(value) for value in source[0].split(",")])
    values = numbers(attributes["values"])
    if not axes:
        return values[0][0]
    points = [inputs[variable] for variable in variables[:len(axes)]]
    if len(axes) == 1:
        row = values[0]
        low, high, share = interpolate(axes[0], points[0])
        return row[low] + share * (row[high] - row[low])
    low, high, share = interpolate(axes[0], points[0])
    column_low, column_high, column_share = interpolate(axes[1], points[1])
    def along(row):
        return row[column_low] + column_share * (row[column_high] - row[column_low])
    return along(values[low]) + share * (along(values[high]) - along(values[low]))


def read_liberty(path):
    """{(kind, port, edge, clock): (template, table)} and {port: capacitance}, from a one-cell library."""
    with open(path) as handle:
        items = tokens(handle.read())
    start = items.index("{")
    _, groups, _ = parse_group(items, start + 1)
    templates = {}
    cell = None
    for name, arguments, body, children in groups:
        if name == "lu_table_template":
            templates[arguments[0]] = body
        elif name == "cell":
            cell = (arguments[0], children)
    if cell is None:
        raise ValueError(f"{path}: no cell")
    pins = []
    for name, arguments, body, children in cell[1]:
        if name == "pin":
            pins.append((arguments[0], body, children))
        elif name == "bus":
            pins.extend((member[1][0], member[2], member[3]) for member in children if member[0] == "pin")
    arcs = {}
    capacitances = {}
    for port, body, children in pins:
        if "capacitance" in body:
            capacitances[port] = float(body["capacitance"])
        for name, _, body, tables in children:
            if name != "timing":
                continue
            kind = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold",
                    "removal_rising": "hold", "rising_edge": "clock_to_output"}.get(body.get("timing_type"))
            if kind is None:
                continue
            if kind == "clock_to_output":
                kind += "_min" if "sdf_cond" in body else "_max"
            for table in tables:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if edge:
                    template = templates.get(table[1][0], {}) if table[1] and table[1][0] != "scalar" else {}
                    arcs[(kind, port, edge, body["related_pin"])] = (template, table)
    return cell[0], arcs, capacitances


def read_flat(path):
    timing = {}
    corner = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner = words[1]
            elif len(words) in (5, 6):
                load = float(words[5]) if len(words) == 6 else 0.0
                timing[tuple(words[:4])] = (float(words[4]), load)
            else:
                raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
    return corner, timing


def read_derates(path):
    derates = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{path}: no plain early and late derate")
    return derates


def check_liberty(corner, liberty_path, flat_path, derates, limit):
    failures = []
    cell, arcs, capacitances = read_liberty(liberty_path)
    flat_corner, flat = read_flat(flat_path)
    if flat_corner != corner:
        return [f"liberty {corner}: {flat_path} holds corner {flat_corner}"]
    if not arcs:
        return [f"liberty {corner}: {liberty_path} has no port arcs"]

    # The model's delay arcs leave out the derates, which the user's timer
    # applies to them as to any cell's. Its checks already carry them.
    scale = {"clock_to_output_max": derates["late"], "clock_to_output_min": derates["early"]}
    worst = (0.0, None)
    raw_worst = 0.0
    for key, (template, table) in sorted(arcs.items()):
        if key not in flat:
            failures.append(f"liberty {corner} {' '.join(key)}: the flat design has no such timing")
            continue
        flat_value, load = flat[key]
        # The user's timer adds an output pin's own capacitance (the model's
        # internal wire and driver pin) to the load it looks the delay up at,
        # so the lookup is at the external load plus that capacitance, as the
        # table's first load point, the pin capacitance itself, shows. A pin
        # without the attribute has none, as in Liberty.
        if key[0].startswith("clock_to_output"):
            load += capacitances.get(key[1], 0.0)
        inputs = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                  "input_net_transition": 0.0, "total_output_net_capacitance": load}
        model = table_value(table, template, inputs)
        raw_worst = max(raw_worst, abs(model - flat_value))
        model *= scale.get(key[0], 1.0)
        difference = abs(model - flat_value)
        if difference > worst[0] or worst[1] is None:
            worst = (difference, key, model, flat_value)
        if difference > limit:
            failures.append(f"liberty {corner} {' '.join(key)}: model {model:.2f} ps, flat {flat_value:.2f} ps, "
                            f"{difference:.2f} ps apart")
    for key in sorted(set(flat) - set(arcs)):
        failures.append(f"liberty {corner} {' '.join(key)}: timed in the flat design, missing from {cell}")
    difference, key = worst[0], worst[1]
    print(f"{corner} {liberty_path}: {len(arcs)} port arcs, {len(flat)} flat timings, largest difference "
          f"{difference:.2f} ps at {' '.join(key)} (model {worst[2]:.2f}, flat {worst[3]:.2f}); "
          f"{raw_worst:.2f} ps without the derate on delay arcs")
    if not failures:
        print(f"PASS liberty {corner}: every port arc within {limit:g} ps of flat timing")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Checks the block's LEF and Liberty views.")
    parser.add_argument("--lef")
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "LIBERTY", "FLAT"),
                        help="a Liberty view and the flat port timing of the same corner")
    parser.add_argument("--sdc", help="the constraints that both were timed with")
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    options = parser.parse_args()
    if not options.lef and not options.corner:
        parser.error("nothing to check")

    failures = []
    try:
        if options.lef:
            failures += check_lef(options.lef)
        if options.corner:
            if not options.sdc:
                parser.error("--corner needs --sdc")
            derates = read_derates(options.sdc)
            for corner, liberty, flat in options.corner:
                failures += check_liberty(corner, liberty, flat, derates, options.limit)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"can't check: {error}")
    for failure in failures:
        print("FAIL " + failure)
    print("VIEWS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
