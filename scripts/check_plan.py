#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

# The outline was sized at 56 % at the first RTL freeze. Release 2.0 keeps it,
# with about 1,600 more cells, and starts at 58.75 % (doc/plan.rst, Floorplan).
PLAN_START_UTILIZATION = 58.75

CHECKS = ["outline", "utilization", "macros", "keepouts", "channel", "pins", "scan", "layers", "spares"]

# Rules of the plan itself, which no setting may move.
PLAN_RATIO = 1.4
PLAN_CHAINS = 8
HALO_MAX_FILL = 0.25
WEST_EAST_LAYERS = {"M4", "M6"}
NORTH_SOUTH_LAYERS = {"M5", "M7"}
TOP_SIGNAL_LAYER = 7
SOUTH_PORTS = re.compile(r"^(s_axi_\w+|core_clk|axi_clk|core_rst_n|axi_rst_n|scan_en|scan_in|scan_out)(\[\d+\])?$")
CLOCK_PORTS = ("core_clk", "axi_clk")
VERTICAL_STRAPS = ("m5_strap", "m7_strap", "m9_strap")
SRAM_ORIENTATIONS = {"N", "FN", "S", "FS"}


class PlanError(Exception):
    """An input that cannot be read, which fails the check as a whole."""


# SETTINGS
def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || $name in {argv argv0 argc tcl_interactive env auto_path}} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n" % os.path.abspath(path)
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PlanError(f"settings: tclsh did not run: {error}")
    if result.returncode != 0:
        raise PlanError(f"settings: {path} did not evaluate: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise PlanError(f"settings: {name} is not set")
    value = settings[name]
    if kind is float:
        return float(value)
    if kind is list:
        return [float(word) for word in value.split()]
    return value


# LEF
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PlanError(f"lef: {error}")
        macro = pin = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = {"size": None, "class": None, "pins": {}}
                (macros if words[0] == "MACRO" else sites)[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *[float(word) for word in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros, sites


# DEF
class Def:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise PlanError(f"def: {error}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(set)
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.special_layers = defaultdict(set)
        self.sections = set()
        text = re.sub(r"#[^\n]*", "", text)
        section = None
        for statement in text.split(";"):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            while len(tokens) >= 2 and tokens[0] == "END":
                section = None
                tokens = tokens[2:]
            if not tokens:
                continue
            if section is None:
                if tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                    section = tokens[0]
                    self.sections.add(section)
                else:
                    self.top_statement(tokens)
            elif tokens[0] == "-":
                getattr(self, "read_" + section.lower())(tokens)
        if self.units is None or self.die is None:
            raise PlanError(f"def: {path} has no UNITS or DIEAREA")

    def um(self, value):
        return float(value) / self.units

    def top_statement(self, tokens):
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [self.um(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif tokens[0] == "ROW":
            x, y = self.um(tokens[3]), self.um(tokens[4])
            count_x, count_y = int(tokens[7]), int(tokens[9])
            step_x, step_y = self.um(tokens[11]), self.um(tokens[12])
            self.rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y, tokens[1]))
        elif tokens[0] == "TRACKS":
            start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
            for layer in tokens[8:]:
                self.tracks[(layer, tokens[1])].update(start + i * step for i in range(count))

    def read_components(self, tokens):
        name, master = tokens[1], tokens[2]
        component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                component.update(status=token, x=self.um(tokens[index + 2]), y=self.um(tokens[index + 3]),
                                 orient=tokens[index + 5])
        self.components[name] = component

    def read_pins(self, tokens):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "rect": None,
               "status": "UNPLACED", "x": None, "y": None}
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER" and pin["layer"] is None:
                pin["layer"] = tokens[index + 1]
                pin["rect"] = tuple(self.um(tokens[index + offset]) for offset in (3, 4, 7, 8))
            elif token in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                pin.update(status=token, x=self.um(tokens[index + 2]), y=self.um(tokens[index + 3]),
                           orient=tokens[index + 5])
            index += 1
        self.pins[tokens[1]] = pin

    def read_blockages(self, tokens):
        if tokens[1] != "PLACEMENT":
            return
        index = tokens.index("RECT")
        corners = [self.um(tokens[index + offset]) for offset in (2, 3, 6, 7)]
        self.blockages.append({"soft": "SOFT" in tokens, "rect": tuple(corners)})

    def read_nets(self, tokens):
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        self.nets[tokens[1]] = connections
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
                self.net_layers[tokens[1]].add(tokens[index + 1])

    def read_specialnets(self, tokens):
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
                self.special_layers[tokens[1]].add(tokens[index + 1])

    def read_vias(self, tokens):
        pass


# GEOMETRY
def overlaps(first, second, margin=0.0):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def near(a, b, tolerance=0.0005):
    return abs(a - b) <= tolerance


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def placed_point(component, macros, x, y):
    width, height = macros[component["master"]]["size"]
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return component["x"] + x, component["y"] + y


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0
        self.failed_checks = set()

    def fail(self, check, item, message):
        self.failures += 1
        self.failed_checks.add(check)
        print(f"FAIL {check} {item}: {message}")

    def passed(self, check, message):
        print(f"PASS {check}: {message}")


def find_srams(design, settings, pattern_name, count, report, check):
    master = setting(settings, "sram_master")
    pattern = re.compile(setting(settings, pattern_name))
    found = []
    for name, component in design.components.items():
        match = pattern.search(name.replace("\\", ""))
        if component["master"] == master and match:
            found.append((int(match.group(1)), name, component))
    if len(found) != count:
        report.fail(check, pattern_name, f"expected {count} SRAMs, found {len(found)}")
    return sorted(found)


def core_box(settings):
    return tuple(setting(settings, "core_area", list))


def check_outline(design, settings, report):
    before = report.failures
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    if not near(height / width, PLAN_RATIO, 1e-4):
        report.fail("outline", "ratio", f"die is {width:.3f} x {height:.3f} um, ratio {height / width:.5f}")
    if not (near(width, setting(settings, "die_width", float)) and near(height, setting(settings, "die_height", float))):
        report.fail("outline", "die", f"die {width:.3f} x {height:.3f} um differs from the settings")
    core = core_box(settings)
    if not design.rows:
        report.fail("outline", "rows", "the DEF has no rows")
    for row in design.rows:
        if row[0] < core[0] - 0.0005 or row[2] > core[2] + 0.0005 or row[1] < core[1] - 0.0005 or row[3] > core[3] - 0.0005:
            report.fail("outline", row[4], f"row reaches outside the core {core}")
            break
    # Abutted copies continue one supply pattern only where each pitch divides the width.
    for name in VERTICAL_STRAPS:
        words = setting(settings, name).split()
        pitch = float(dict(zip(words[0::2], words[1::2]))["pitch"])
        count = width / pitch
        if abs(count - round(count)) > 1e-6:
            report.fail("outline", name, f"pitch {pitch} um does not divide the die width {width:.3f} um")
    if report.failures == before:
        report.passed("outline", f"die {width:.3f} x {height:.3f} um, ratio {height / width:.4f}, "
                      f"strap pitches divide the width")


def check_utilization(floorplan, settings, macros, report):
    tap = setting(settings, "tap_cell")
    area = 0.0
    for name, component in floorplan.components.items():
        if component["master"] == tap:
            continue
        if component["master"] not in macros:
            raise PlanError(f"utilization: no LEF for {component['master']}")
        width, height = macros[component["master"]]["size"]
        area += width * height
    core = core_box(settings)
    percent = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    target = setting(settings, "target_utilization", float)
    tolerance = setting(settings, "utilization_tolerance", float)
    if target != 56.0:
        report.fail("utilization", "target", f"the settings size the outline at {target} %, the plan at 56 %")
    if abs(percent - PLAN_START_UTILIZATION) > tolerance:
        report.fail("utilization", "start", f"{percent:.2f} % after the scan swap, "
                    f"plan {PLAN_START_UTILIZATION} +/- {tolerance} %")
    else:
        report.passed("utilization", f"{percent:.2f} % after the scan swap")


def sram_pin_side(component, macros):
    width, _ = macros[component["master"]]["size"]
    xs = []
    for pin in macros[component["master"]]["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            xs.append(placed_point(component, macros, (x1 + x2) / 2, (y1 + y2) / 2)[0])
    middle = component["x"] + width / 2
    average = sum(xs) / len(xs)
    if average > middle + width / 4:
        return "east"
    if average < middle - width / 4:
        return "west"
    return "neither"


def check_macros(design, settings, macros, report):
    before = report.failures
    core = core_box(settings)
    channel_top = setting(settings, "forward_channel", list)[1]
    sram_master = setting(settings, "sram_master")
    srams = {name: component for name, component in design.components.items() if component["master"] == sram_master}
    if len(srams) != 6:
        report.fail("macros", "count", f"expected 6 SRAMs, found {len(srams)}")
    grid_dbu = round(setting(settings, "manufacturing_grid", float) * design.units)
    m4_tracks = design.tracks.get(("M4", "Y"), set())
    if not m4_tracks:
        report.fail("macros", "tracks", "the DEF has no M4 tracks")
    for name, component in srams.items():
        if component["status"] != "FIXED":
            report.fail("macros", name, f"status {component['status']}, not FIXED")
            continue
        if component["orient"] not in SRAM_ORIENTATIONS:
            report.fail("macros", name, f"orientation {component['orient']} turns the SRAM")
            continue
        box = placed_box(component, macros)
        if any(round(value * design.units) % grid_dbu for value in box):
            report.fail("macros", name, "off the manufacturing grid")
        if box[0] < core[0] - 0.0005 or box[1] < core[1] - 0.0005 or box[2] > core[2] + 0.0005 or box[3] > core[3] + 0.0005:
            report.fail("macros", name, "outside the core")
        for pin_name, pin in macros[sram_master]["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, x1, y1, x2, y2 in pin["rects"]:
                y = placed_point(component, macros, (x1 + x2) / 2, (y1 + y2) / 2)[1]
                if m4_tracks and round(y * design.units) not in m4_tracks:
                    report.fail("macros", name, f"pin {pin_name} is off the M4 tracks")
                    break
        for other, other_component in srams.items():
            if other < name and overlaps(box, placed_box(other_component, macros), 0.0005):
                report.fail("macros", name, f"overlaps {other}")

    gap = setting(settings, "sram_stack_gap", float)
    column = find_srams(design, settings, "estimate_bank_pattern", 4, report, "macros")
    expected_y = channel_top
    for index, name, component in column:
        box = placed_box(component, macros)
        if component["orient"] != "FN":
            report.fail("macros", name, f"orientation {component['orient']}, the west column is mirrored (MY)")
        if not near(box[0], core[0]):
            report.fail("macros", name, f"left edge at {box[0]:.3f}, not flush with the west core edge {core[0]}")
        if not near(box[1], expected_y):
            report.fail("macros", name, f"bottom at {box[1]:.3f}, the column runs up from {expected_y:.3f}")
        if sram_pin_side(component, macros) != "east":
            report.fail("macros", name, "pins do not face east")
        expected_y = box[3] + gap

    pair = find_srams(design, settings, "weight_bank_pattern", 2, report, "macros")
    expected_top = core[3]
    for index, name, component in pair:
        box = placed_box(component, macros)
        if component["orient"] != "N":
            report.fail("macros", name, f"orientation {component['orient']}, the north-east pair is unmirrored (R0)")
        if not near(box[2], core[2]):
            report.fail("macros", name, f"right edge at {box[2]:.3f}, not flush with the east core edge {core[2]}")
        if not near(box[3], expected_top):
            report.fail("macros", name, f"top at {box[3]:.3f}, the pair hangs from {expected_top:.3f}")
        if sram_pin_side(component, macros) != "west":
            report.fail("macros", name, "pins do not face west")
        expected_top = box[1] - gap
    if report.failures == before:
        report.passed("macros", f"{len(column)} estimate banks in the west column, {len(pair)} weight banks north-east")


def check_keepouts(design, settings, macros, row_height, report):
    before = report.failures
    sram_master = setting(settings, "sram_master")
    halo = setting(settings, "pin_side_halo", float)
    row_halo = setting(settings, "macro_row_halo", float)
    min_row = setting(settings, "min_row_width", float)
    tap = setting(settings, "tap_cell")
    if halo < 4.5 or halo > 6.0:
        report.fail("keepouts", "halo", f"pin-side halo of {halo} um, the plan asks about 5 um")
    srams = {name: c for name, c in design.components.items() if c["master"] == sram_master and c["x"] is not None}
    fills = []
    for name, component in srams.items():
        box = placed_box(component, macros)
        side = sram_pin_side(component, macros)
        if side == "east":
            wanted = (box[2], box[1], box[2] + halo, box[3])
        else:
            wanted = (box[0] - halo, box[1], box[0], box[3])
        covered = any(blockage["soft"] and blockage["rect"][0] <= wanted[0] + 0.0005 and
                      blockage["rect"][2] >= wanted[2] - 0.0005 and blockage["rect"][1] <= wanted[1] + 0.0005 and
                      blockage["rect"][3] >= wanted[3] - 0.0005 for blockage in design.blockages)
        if not covered:
            report.fail("keepouts", name, f"no soft blockage of {halo} um on the pin side ({side})")
        filled = 0.0
        for cell in design.components.values():
            if cell["x"] is None or cell["master"] in (tap, sram_master) or cell["master"] not in macros:
                continue
            cell_box = placed_box(cell, macros)
            if overlaps(cell_box, wanted):
                width = min(cell_box[2], wanted[2]) - max(cell_box[0], wanted[0])
                height = min(cell_box[3], wanted[3]) - max(cell_box[1], wanted[1])
                filled += width * height
        fill = filled / ((wanted[2] - wanted[0]) * (wanted[3] - wanted[1]))
        if fill > HALO_MAX_FILL:
            report.fail("keepouts", name, f"pin-side halo {100 * fill:.0f} % filled by cells, the room for hold "
                        f"buffers needs {100 * (1 - HALO_MAX_FILL):.0f} % free")
        fills.append(fill)
        keepout = (box[0] - row_halo, box[1] - row_halo, box[2] + row_halo, box[3] + row_halo)
        for row in design.rows:
            row_box = (row[0], row[1], row[2], row[3] + row_height)
            if overlaps(row_box, keepout, 0.0005):
                report.fail("keepouts", name, f"row {row[4]} runs within {row_halo} um of the SRAM")
                break
        for other, cell in design.components.items():
            if cell["master"] in (sram_master,) or cell["x"] is None or cell["master"] not in macros:
                continue
            if overlaps(placed_box(cell, macros), box, 0.0005):
                report.fail("keepouts", name, f"cell {other} overlaps the SRAM")
                break
    for row in design.rows:
        if row[2] - row[0] < min_row - 0.0005:
            report.fail("keepouts", row[4], f"row piece of {row[2] - row[0]:.3f} um, under {min_row} um")
    if not design.rows:
        report.fail("keepouts", "rows", "the DEF has no rows")
    if report.failures == before:
        report.passed("keepouts", f"{len(srams)} SRAMs with row keep-outs and pin-side halos at most "
                      f"{100 * max(fills, default=0):.0f} % filled, no narrow rows")


def check_channel(design, settings, macros, report):
    before = report.failures
    bottom, top = setting(settings, "forward_channel", list)
    left, _, right, _ = design.die
    band = (left, bottom, right, top)
    for name, component in design.components.items():
        if component["master"] == setting(settings, "sram_master") and component["x"] is not None:
            if overlaps(placed_box(component, macros), band, 0.0005):
                report.fail("channel", name, f"SRAM in the forwarding channel {bottom}..{top} um")
    if top > (design.die[1] + design.die[3]) / 2:
        report.fail("channel", "band", f"the channel reaches {top} um, above the south half of the die")
    for name, pin in design.pins.items():
        if re.match(r"^(west|east)_", name) and pin["y"] is not None and not bottom <= pin["y"] <= top:
            report.fail("channel", name, f"pin at y {pin['y']:.3f} outside the forwarding channel")
    if report.failures == before:
        report.passed("channel", f"no SRAM in {bottom}..{top} um, west and east pins inside it")


def pin_edge(design, pin):
    left, bottom, right, top = design.die
    x1, y1, x2, y2 = pin["rect"]
    box = (pin["x"] + x1, pin["y"] + y1, pin["x"] + x2, pin["y"] + y2)
    if near(box[0], left):
        return "west", box
    if near(box[2], right):
        return "east", box
    if near(box[3], top):
        return "north", box
    if near(box[1], bottom):
        return "south", box
    return "inside", box


def check_pins(design, settings, report):
    before = report.failures
    if "PINS" not in design.sections or not design.pins:
        report.fail("pins", "section", "the DEF has no pins")
        return
    left, _, right, _ = design.die
    middle = (left + right) / 2
    window = setting(settings, "clock_pin_window", float)
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None or pin["layer"] is None:
            report.fail("pins", name, "not placed")
            continue
        edge, box = pin_edge(design, pin)
        if name.startswith("west_"):
            wanted, layers = "west", WEST_EAST_LAYERS
        elif name.startswith("east_"):
            wanted, layers = "east", WEST_EAST_LAYERS
        elif name.startswith("north_"):
            wanted, layers = "north", NORTH_SOUTH_LAYERS
        elif SOUTH_PORTS.match(name):
            wanted, layers = "south", NORTH_SOUTH_LAYERS
        else:
            report.fail("pins", name, "belongs to no edge of the plan")
            continue
        if edge != wanted:
            report.fail("pins", name, f"on the {edge} edge, the plan puts it {wanted}")
        if pin["layer"] not in layers:
            report.fail("pins", name, f"on {pin['layer']}, the plan allows {sorted(layers)}")
        if name.startswith("east_"):
            twin = design.pins.get("west_" + name[len("east_"):])
            if twin is None or twin["x"] is None:
                report.fail("pins", name, "has no placed west twin")
            else:
                _, twin_box = pin_edge(design, twin)
                if not (near(box[1], twin_box[1]) and near(box[3], twin_box[3]) and pin["layer"] == twin["layer"]):
                    report.fail("pins", name, f"at y {box[1]:.3f}..{box[3]:.3f} on {pin['layer']}, its west twin "
                                f"at y {twin_box[1]:.3f}..{twin_box[3]:.3f} on {twin['layer']}")
        if name.startswith("west_") and "east_" + name[len("west_"):] not in design.pins:
            report.fail("pins", name, "has no east twin")
        if name in CLOCK_PORTS and abs((box[0] + box[2]) / 2 - middle) > window:
            report.fail("pins", name, f"at x {(box[0] + box[2]) / 2:.3f}, over {window} um from the middle")
    for clock in CLOCK_PORTS:
        if clock not in design.pins:
            report.fail("pins", clock, "missing")
    if report.failures == before:
        report.passed("pins", f"{len(design.pins)} pins on their edges, east pins at their west twins")


# SCAN CHAINS
class ScanNetlist:
    """Drivers and loads of every net, for walking clocks and scan paths."""

    def __init__(self, design, settings, macros):
        self.design = design
        self.lockup_latch = setting(settings, "lockup_latch")
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                master = design.components[inst]["master"]
                lef_pin = macros.get(master, {}).get("pins", {}).get(pin)
                if lef_pin is None:
                    raise PlanError(f"scan: no LEF pin {master}/{pin}")
                if lef_pin["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design.components[inst]["master"]

    def is_repeater(self, inst):
        return re.match(r"^(BUF|HB|INV|CKINV)", self.master(inst)) is not None

    def clock_domain(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            if self.master(source).startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif self.is_repeater(source):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    def scan_successors(self, net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out["):
                    found.append(("port", pin))
                elif inst != "PIN" and pin == "SI" and self.master(inst).startswith("SDF"):
                    found.append(("flop", inst))
                elif inst != "PIN" and pin == "D" and self.master(inst) == self.lockup_latch:
                    found.append(("latch", inst))
                elif inst != "PIN" and self.is_repeater(inst) and (inst, "Y") in self.net_of:
                    pending.append(self.net_of[(inst, "Y")])
        return found

    # Flops and latches in scan order, up to where the path ends or forks.
    def walk(self, chain):
        port = f"scan_in[{chain}]"
        net = next((n for n, c in self.design.nets.items() if ("PIN", port) in c), None)
        stages, seen = [], set()
        while net is not None:
            successors = self.scan_successors(net)
            if len(successors) != 1 or successors[0][0] == "port" or successors[0][1] in seen:
                break
            kind, item = successors[0]
            seen.add(item)
            stages.append((kind, item))
            net = self.net_of.get((item, "Q" if kind == "latch" else "QN"))
        return stages


def trace_chains(design, settings, macros, report):
    before = report.failures
    synchronizer = re.compile(setting(settings, "synchronizer_pattern"))
    chain_count = int(setting(settings, "scan_chains"))
    if chain_count != PLAN_CHAINS:
        report.fail("scan", "chains", f"the settings ask for {chain_count} chains, the plan for {PLAN_CHAINS}")
    if "NETS" not in design.sections:
        report.fail("scan", "nets", "the DEF has no nets")
        return

    netlist = ScanNetlist(design, settings, macros)
    net_of, driver = netlist.net_of, netlist.driver
    master, is_repeater = netlist.master, netlist.is_repeater
    clock_domain, scan_successors = netlist.clock_domain, netlist.scan_successors

    visited = set()
    lengths = []
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = next((n for n, c in design.nets.items() if ("PIN", port) in c), None)
        if net is None:
            report.fail("scan", port, "has no net")
            lengths.append(0)
            continue
        length, domain, latch_domain, last = 0, None, None, None
        while True:
            successors = scan_successors(net)
            if len(successors) != 1:
                report.fail("scan", f"chain {chain}", f"after {length} flops the scan path has "
                            f"{len(successors)} next stages: {successors[:3]}")
                break
            kind, item = successors[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    report.fail("scan", f"chain {chain}", f"ends at {item}")
                break
            if kind == "latch":
                latch_domain = clock_domain(item)
                if latch_domain != domain:
                    report.fail("scan", item, f"lockup latch on {latch_domain}, the flop before it on {domain}")
                net = net_of.get((item, "Q"))
                continue
            if item in visited:
                report.fail("scan", f"chain {chain}", f"reaches {item} a second time")
                break
            visited.add(item)
            flop_domain = clock_domain(item)
            if flop_domain is None:
                report.fail("scan", item, "clock traces to no port")
            if domain is not None and flop_domain != domain and latch_domain is None:
                report.fail("scan", item, f"chain {chain} changes from {domain} to {flop_domain} without a lockup latch")
            domain, latch_domain, last = flop_domain, None, item
            length += 1
            net = net_of.get((item, "QN"))
        lengths.append(length)
        if last is not None and synchronizer.search(last.replace("\\", "")):
            report.fail("scan", f"chain {chain}", f"ends on the synchronizer flop {last}")

    def reaches_scan_enable(net):
        inverted = False
        for _ in range(64):
            if net is None or net not in driver:
                return False
            source, pin = driver[net]
            if source == "PIN":
                return pin == setting(settings, "scan_enable_port") and not inverted
            if not is_repeater(source):
                return False
            inverted ^= re.match(r"^(INV|CKINV)", master(source)) is not None
            net = net_of.get((source, "A"))
        return False

    for name, component in design.components.items():
        if re.match(r"^(SDF|ICG)", component["master"]) and not reaches_scan_enable(net_of.get((name, "SE"))):
            report.fail("scan", name, "scan enable is not driven from scan_en through buffers or inverter pairs")
        if component["master"].startswith("SDF") and name not in visited:
            report.fail("scan", name, "scan flop in no chain")
        if re.match(r"^DFF(H|L)Q", component["master"]):
            report.fail("scan", name, f"plain flop {component['master']} left in the design")
        if component["master"] == setting(settings, "synchronizer_master") and \
                not synchronizer.search(name.replace("\\", "")):
            report.fail("scan", name, "asynchronous flop outside the reset synchronizers")
    if lengths and max(lengths) - min(lengths) > 1:
        report.fail("scan", "balance", f"chain lengths {lengths} differ by more than one flop")
    if report.failures == before:
        report.passed("scan", f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


# SPARE CELLS
SPARE_MAP_COLUMNS = ["cell", "master", "x_um", "y_um", "orient", "clock", "chain", "position", "vdd", "vss"]
SPARE_SUPPLIES = {"vdd": "VDD", "vss": "VSS"}
LVT_MASTER = re.compile(r"_ASAP7_75t_L$")


def tcl_list(text):
    words, depth, word, started = [], 0, "", False
    if '"' in text or "\\" in text:
        raise PlanError(f"settings: cannot read the list {text[:40]}")
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise PlanError(f"settings: unbalanced braces in {text[:40]}")
            if depth:
                word += char
        elif char.isspace() and not depth:
            if started or word:
                words.append(word)
            word, started = "", False
        else:
            word += char
    if depth:
        raise PlanError(f"settings: unbalanced braces in {text[:40]}")
    if started or word:
        words.append(word)
    return words


def read_spare_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"spares: {error}")
    if not lines or lines[0].split() != SPARE_MAP_COLUMNS:
        raise PlanError(f"spares: {path} does not start with the columns {' '.join(SPARE_MAP_COLUMNS)}")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(SPARE_MAP_COLUMNS):
            raise PlanError(f"spares: {path} line {number} has {len(words)} columns")
        entry = dict(zip(SPARE_MAP_COLUMNS, words))
        if entry["cell"] in cells:
            raise PlanError(f"spares: {path} lists {entry['cell']} twice")
        entry["x_um"], entry["y_um"] = float(entry["x_um"]), float(entry["y_um"])
        cells[entry["cell"]] = entry
    return cells


def check_spares(design, settings, macros, map_path, report):
    before = report.failures
    clusters = []
    for item in tcl_list(setting(settings, "spare_clusters")):
        words = item.split()
        if len(words) != 4:
            raise PlanError(f"spares: cluster entry {{{item}}} is not NAME X Y CLOCK")
        clusters.append((words[0], float(words[1]), float(words[2]), words[3]))
    pairs = tcl_list(setting(settings, "spare_cells"))
    if len(pairs) % 2:
        raise PlanError("spares: spare_cells is not a list of role and master pairs")
    roles = dict(zip(pairs[0::2], pairs[1::2]))
    reach = setting(settings, "spare_reach", float)
    halo = setting(settings, "pin_side_halo", float)
    sram_master = setting(settings, "sram_master")
    spare_map = read_spare_map(map_path)

    for role, master in roles.items():
        if not LVT_MASTER.search(master):
            report.fail("spares", f"role {role}", f"master {master} is not LVT")
        if master not in macros:
            report.fail("spares", f"role {role}", f"master {master} is not in the cell LEFs")

    # Count and places
    expected = {f"spare_{name}_{role}": (name, role) for name, _, _, _ in clusters for role in roles}
    present = {name for name, _, _, _ in clusters
               if any(f"spare_{name}_{role}" in design.components for role in roles)}
    if len(present) != len(clusters):
        report.fail("spares", "count", f"{len(present)} of the {len(clusters)} clusters of the settings are placed")
    for name in sorted(design.components):
        if name.startswith("spare_") and name not in expected:
            report.fail("spares", name, "is a spare of no cluster and role in the settings")

    srams = [(name, component) for name, component in design.components.items()
             if component["master"] == sram_master and component["x"] is not None]
    keepouts = []
    for name, component in srams:
        box = placed_box(component, macros)
        side = sram_pin_side(component, macros)
        left = box[0] - (halo if side == "west" else 0.0)
        right = box[2] + (halo if side == "east" else 0.0)
        keepouts.append((name, (left, box[1], right, box[3])))

    farthest = 0.0
    for cluster, x, y, clock in clusters:
        for sram, box in keepouts:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                report.fail("spares", cluster, f"point ({x}, {y}) under {sram} or its pin-side halo")
        for role, master in roles.items():
            name = f"spare_{cluster}_{role}"
            component = design.components.get(name)
            if component is None:
                report.fail("spares", name, "missing from the DEF")
                continue
            if component["master"] != master:
                report.fail("spares", name, f"master {component['master']}, the settings give {master}")
                continue
            if component["x"] is None or master not in macros:
                report.fail("spares", name, f"not placed ({component['status']})")
                continue
            box = placed_box(component, macros)
            distance = max(math.hypot(corner_x - x, corner_y - y) for corner_x in box[0::2] for corner_y in box[1::2])
            farthest = max(farthest, distance)
            if distance > reach + 0.0005:
                report.fail("spares", name, f"reaches {distance:.3f} um from its cluster point, over {reach} um")
            entry = spare_map.get(name)
            if entry is None:
                report.fail("spares", name, "missing from the spare map")
                continue
            if (entry["master"], entry["orient"]) != (component["master"], component["orient"]) or \
                    not near(entry["x_um"], component["x"]) or not near(entry["y_um"], component["y"]):
                report.fail("spares", name, "the spare map and the DEF place it differently")
            for column, supply in SPARE_SUPPLIES.items():
                if entry[column] != supply:
                    report.fail("spares", f"{name}/{supply}", f"on {entry[column]}, not {supply}")
            if role == "flop" and entry["clock"] != clock:
                report.fail("spares", name, f"clocked from {entry['clock']}, the cluster from {clock}")
    for name in sorted(spare_map):
        if name not in expected:
            report.fail("spares", name, "is in the spare map but in no cluster of the settings")

    # Chain stretches
    if "NETS" not in design.sections:
        report.fail("spares", "nets", "the DEF has no nets")
        return
    netlist = ScanNetlist(design, settings, macros)
    place = {}
    for chain in range(int(setting(settings, "scan_chains"))):
        stages = netlist.walk(chain)
        position = 0
        for index, (kind, item) in enumerate(stages):
            if kind == "flop":
                position += 1
                place[item] = (chain, position, stages, index)
    flops = 0
    for cluster, _, _, clock in clusters:
        name = f"spare_{cluster}_flop"
        if name not in design.components or name not in spare_map or "flop" not in roles:
            continue
        if name not in place:
            report.fail("spares", name, "in no scan chain of the DEF")
            continue
        chain, position, stages, index = place[name]
        entry = spare_map[name]
        if (entry["chain"], entry["position"]) != (str(chain), str(position)):
            report.fail("spares", name, f"chain {entry['chain']} flop {entry['position']} in the chain report, "
                        f"chain {chain} flop {position} in the DEF")
        domain = netlist.clock_domain(name)
        if domain != clock:
            report.fail("spares", name, f"clock traces to {domain} in the DEF, the cluster's is {clock}")
        # A lockup latch ends a stretch, so only flops next to the spare count.
        for step in (-1, 1):
            if 0 <= index + step < len(stages) and stages[index + step][0] == "flop":
                neighbour = stages[index + step][1]
                neighbour_domain = netlist.clock_domain(neighbour)
                if neighbour_domain != clock:
                    report.fail("spares", name, f"sits in chain {chain} next to {neighbour} on {neighbour_domain}, "
                                f"not in a {clock} stretch")
        flops += 1
    if report.failures == before:
        report.passed("spares", f"{len(present)} clusters of {len(roles)} cells, {len(expected)} cells, all LVT and "
                      f"within {farthest:.2f} um of their points (reach {reach} um), supplies on VDD and VSS, "
                      f"{flops} flops in stretches of their own clocks")


def check_layers(design, settings, report):
    before = report.failures
    top = layer_number(setting(settings, "max_routing_layer"))
    bottom = layer_number(setting(settings, "min_routing_layer"))
    if top is None or top > TOP_SIGNAL_LAYER or bottom is None or bottom < 1:
        report.fail("layers", "settings", f"signal layers M{bottom} to M{top}, the plan allows M1 to M7")
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and (layer_number(pin["layer"]) or 0) > TOP_SIGNAL_LAYER:
            report.fail("layers", name, f"signal pin on {pin['layer']}")
    for net, layers in design.net_layers.items():
        high = [layer for layer in layers if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER]
        if high:
            report.fail("layers", net, f"signal wires on {sorted(high)}")
    for net, layers in design.special_layers.items():
        if net not in ("VDD", "VSS") and any((layer_number(layer) or 0) > TOP_SIGNAL_LAYER for layer in layers):
            report.fail("layers", net, "a special net other than the supplies uses M8 or M9")
    if report.failures == before:
        report.passed("layers", f"signals on M{bottom} to M{top}, M8 and M9 for the supplies only")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Holds the placed design and the flow's settings to the plan.")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--spare-map", help="spare map of the same database, with supplies and chains")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    arguments = parser.parse_args()
    checks = arguments.only.split(",") if arguments.only else CHECKS
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        lefs = [setting(settings, "tech_lef"), *setting(settings, "cell_lefs").split(), setting(settings, "sram_lef")]
        macros, sites = read_lef(lefs)
        row_height = sites[setting(settings, "site")]["size"][1]
        design = Def(arguments.placed)
        if "outline" in checks:
            check_outline(design, settings, report)
        if "utilization" in checks:
            if not arguments.floorplan:
                raise PlanError("utilization: no floorplan DEF given")
            check_utilization(Def(arguments.floorplan), settings, macros, report)
        if "macros" in checks:
            check_macros(design, settings, macros, report)
        if "keepouts" in checks:
            check_keepouts(design, settings, macros, row_height, report)
        if "channel" in checks:
            check_channel(design, settings, macros, report)
        if "pins" in checks:
            check_pins(design, settings, report)
        if "scan" in checks:
            trace_chains(design, settings, macros, report)
        if "layers" in checks:
            check_layers(design, settings, report)
        if "spares" in checks:
            if not arguments.spare_map:
                raise PlanError("spares: no spare map given (--spare-map)")
            check_spares(design, settings, macros, arguments.spare_map, report)
    except PlanError as error:
        print(f"FAIL {error}")
        return 2
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL unreadable input: {type(error).__name__}: {error}")
        return 2
    failed = len(report.failed_checks)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
