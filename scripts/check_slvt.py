#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "tri", "supply0", "supply1",
            "parameter", "localparam"}


class ParseError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# DEF
def def_masters(path):
    masters = Counter()
    declared = None
    inside = False
    statement = ""
    with open_text(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ParseError(f"{path}:{number}: COMPONENTS header not understood")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            if words[:1] == ["-"] and statement:
                raise ParseError(f"{path}:{number}: component before it has no ';'")
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 4 or parts[0] != "-":
                raise ParseError(f"{path}:{number}: component not understood: {' '.join(parts)[:80]}")
            masters[parts[2]] += 1
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if inside or statement:
        raise ParseError(f"{path}: COMPONENTS section does not end")
    if sum(masters.values()) != declared:
        raise ParseError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


# VERILOG
def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|`\w+|'[bBhHdDoO]?[0-9a-fA-FxXzZ_]+|\d+|\S", text)
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                raise ParseError(f"statement without ';' before endmodule: {' '.join(statement)[:80]}")
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ParseError(f"text after the last statement: {' '.join(statement)[:80]}")


def verilog_masters(path):
    modules = {}
    current = None
    with open_text(path) as netlist:
        text = netlist.read()
    try:
        statements = list(verilog_statements(text))
    except ParseError as error:
        raise ParseError(f"{path}: {error}")
    for statement in statements:
        head = statement[0] if statement else ""
        if head == "module":
            current = modules.setdefault(statement[1], Counter())
        elif head == "endmodule":
            current = None
        elif head.startswith("`") and current is None:
            continue
        elif current is None:
            raise ParseError(f"{path}: statement outside a module: {' '.join(statement)[:80]}")
        elif head in KEYWORDS or not statement:
            continue
        elif len(statement) >= 3 and statement[1] == "#":
            current[head] += 1
        elif len(statement) >= 3 and statement[2] == "(":
            current[head] += 1
        else:
            raise ParseError(f"{path}: statement not understood: {' '.join(statement)[:80]}")
    if not modules:
        raise ParseError(f"{path}: no module")

    # Hierarchical netlists are counted flat from the top module.
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: expected one top module, found {tops}")

    def flatten(name, stack):
        if name in stack:
            raise ParseError(f"{path}: module {name} instantiates itself")
        flat = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, stack + [name]).items():
                    flat[leaf] += count * leaf_count
            else:
                flat[master] += count
        return flat

    return flatten(tops[0], [])


# SHARE
def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells in a netlist or DEF.")
    parser.add_argument("design", help="Verilog netlist or DEF, optionally gzipped")
    args = parser.parse_args()

    try:
        if re.search(r"\.def(\.gz)?$", args.design):
            masters = def_masters(args.design)
        elif re.search(r"\.s?v(\.gz)?$", args.design):
            masters = verilog_masters(args.design)
        else:
            raise ParseError(f"{args.design}: neither a netlist (.v, .sv) nor a DEF")
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL slvt {error}")
        return 2

    # Logic cells are every kit cell but the taps, fillers and decaps, which
    # carry no function. Macros have no threshold flavour and are left out.
    flavors = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if not match:
            others[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavors[match["flavor"]] += count
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt {args.design} holds no logic cells")
        return 2

    share = 100.0 * flavors["SL"] / cells
    print(f"design {args.design}")
    print(f"logic cells {cells}  (" + ", ".join(f"{name} {flavors[name]}" for name in ("L", "SL", "R", "SRAM")
                                             if flavors[name]) + ")")
    print(f"not counted: {physical} tap, filler and decap cells, "
          + (", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "no macros"))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt share {share:.2f} % of logic cells, limit {LIMIT_PCT:.2f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
