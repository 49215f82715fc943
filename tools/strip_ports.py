#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into plain wires.

The equivalence job leaves the scan outputs out of the reference, so the
candidate drops the same ports. Their drivers stay, as loads on a wire.
"""

import argparse
import re
import sys


def strip(text, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top} in the netlist")
    ports = [port.strip() for port in header[1].split(",")]
    kept = [port for port in ports if port.strip("\\ ") not in names]
    if len(ports) - len(kept) != len(names):
        missing = sorted(set(names) - {port.strip("\\ ") for port in ports})
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?{re.escape(name)}\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {name}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
