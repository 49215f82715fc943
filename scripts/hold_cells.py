#!/usr/bin/env python3
"""Count the cells that hold repair added to a layout, by the paths they sit on."""
import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|HB)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "components":
                if match := COMPONENT.match(line):
                    masters[unescape(match[1])] = match[2]
            elif section == "nets":
                if match := NET.match(line):
                    current = unescape(match[1])
                    nets[current] = []
                if current is not None and "+ ROUTED" not in line and not line.lstrip().startswith("NEW"):
                    head = line.split("+")[0]
                    nets[current].extend((unescape(a), b) for a, b in CONNECTION.findall(head))
    if not masters or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        masters, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"hold_cells: {error}")

    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    def is_repeater(instance):
        return instance != "PIN" and REPEATER.match(masters.get(instance, ""))

    # Forward from a cell's output through repeaters to the pins it feeds.
    def sinks(instance):
        found = []
        pending = [pins_of[instance].get("Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for other, pin in nets[net]:
                if other == instance and pin == "Y":
                    continue
                if is_repeater(other) and pin == "A":
                    pending.append(pins_of[other].get("Y"))
                elif not (is_repeater(other) and pin == "Y"):
                    found.append((other, pin))
        return found

    # Back from a cell's input through repeaters to its source.
    def source(instance):
        net = pins_of[instance].get("A")
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for other, pin in nets[net]:
                if other == "PIN":
                    return ("PIN", pin)
                if is_repeater(other) and pin == "Y":
                    driver = other
            if driver is None:
                return ("net", net)
            net = pins_of[driver].get("A")
        return None

    hold = [name for name in masters if HOLD_NAME.match(name)]
    classes = Counter()
    for instance in hold:
        origin = source(instance)
        loads = sinks(instance)
        if not loads:
            sys.exit(f"hold_cells: {instance} drives nothing")
        if origin and origin[0] == "PIN" and origin[1].startswith("west_"):
            classes["forwarding west inputs"] += 1
        elif any(other == "PIN" and pin.startswith("east_") for other, pin in loads):
            classes["forwarding east outputs"] += 1
        elif all((pin == "SI" and masters.get(other, "").startswith("SDFH"))
                 or (other == "PIN" and pin.startswith("scan_out"))
                 or (pin == "D" and masters.get(other, "").startswith("DLL")) for other, pin in loads):
            classes["shift-only paths"] += 1
        else:
            classes["functional paths"] += 1
            if any(masters.get(other, "").startswith("fakeram") for other, pin in loads):
                classes["  into SRAM inputs"] += 1

    buffers = sum(1 for master in masters.values() if REPEATER.match(master))
    print(f"{'class':<26} {'cells':>7}")
    for name in ("shift-only paths", "functional paths", "  into SRAM inputs", "forwarding west inputs",
                 "forwarding east outputs"):
        print(f"{name:<26} {classes[name]:>7}")
    print(f"{'added by hold repair':<26} {len(hold):>7}")
    print(f"{'buffers and hold cells':<26} {buffers:>7}")


if __name__ == "__main__":
    main()
