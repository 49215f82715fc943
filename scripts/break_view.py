#!/usr/bin/env python3
import argparse
import re
import sys


def move_pin(lines, pin, step):
    """Moves the first shape of the pin up by step microns."""
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[index] = line[:line.index("RECT")] + f"RECT  {x1:g} {y1 + step:g} {x2:g} {y2 + step:g} ;\n"
            return lines
    raise ValueError(f"no shape of pin {pin}")


def shift_arc(lines, pin, timing_type, table, step):
    """Adds step to every value of one table of one timing arc of the pin."""
    state = "pin"
    for index, line in enumerate(lines):
        if state == "pin" and re.search(rf'\bpin\("?{re.escape(pin)}"?\)', line):
            state = "timing"
        elif state == "timing" and re.search(rf"timing_type\s*:\s*{timing_type}\s*;", line):
            state = "table"
        elif state == "table" and re.search(rf"\b{table}\(", line):
            state = "values"
        elif state == "values":
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                  lambda match: f"{float(match.group()) + step:g}", line)
            if ");" in line:
                return lines
    raise ValueError(f"no {table} of a {timing_type} arc on pin {pin}")


def add_capacitance(lines, pin, step):
    """Adds step to the capacitance of the pin, as if its internal wire had grown."""
    inside = False
    for index, line in enumerate(lines):
        if re.search(rf'\bpin\("?{re.escape(pin)}"?\)', line):
            inside = True
        elif inside:
            match = re.match(r"(\s*capacitance\s*:\s*)(-?[0-9.]+)(\s*;.*)$", line, flags=re.S)
            if match:
                lines[index] = f"{match.group(1)}{float(match.group(2)) + step:g}{match.group(3)}"
                return lines
            if re.search(r"\bpin\(", line):
                break
    raise ValueError(f"no capacitance of pin {pin}")


def main():
    parser = argparse.ArgumentParser(description="Writes a broken copy of a LEF or Liberty view.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--move", type=float, help="um, to move the pin's shape up in a LEF")
    parser.add_argument("--shift", type=float, help="ps, to add to one arc in a Liberty file")
    parser.add_argument("--capacitance", type=float, help="fF, to add to one pin's capacitance in a Liberty file")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--table", default="rise_constraint")
    options = parser.parse_args()

    with open(options.source) as handle:
        lines = handle.readlines()
    if options.move is not None:
        lines = move_pin(lines, options.pin, options.move)
    elif options.shift is not None:
        lines = shift_arc(lines, options.pin, options.timing_type, options.table, options.shift)
    elif options.capacitance is not None:
        lines = add_capacitance(lines, options.pin, options.capacitance)
    else:
        parser.error("give --move, --shift or --capacitance")
    with open(options.output, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
