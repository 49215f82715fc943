#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import os
import random
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_plan import PlanError, read_lef, read_settings, setting  # noqa: E402
from netlist import Library, Netlist, NetlistError, plain_name, register_key  # noqa: E402

NET_PREFIX = "eco_net_"
CELL_PREFIX = "eco_"


# SIGNATURES
# A net's signature names the function that it carries in terms of the
# cone's sources: registers by RTL name, ports, clock gates, macro pins and
# constants. Gates enter by truth table, with the inputs of a class that the
# function may swap taken in sorted order, so resized and swapped cells of
# the layout sign alike. Buffers and inverter pairs are seen through.
class Signatures:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.known = {"0": "C0", "1": "C1"}

    def source(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return f"U:{self.netlist.path}:{net}"
        name, pin = driver
        if name == "PORT":
            return f"P:{pin}"
        master = self.netlist.instances[name][0]
        kind = self.library.kind(master)
        if kind == "register":
            return f"R:{register_key(name)}:{pin}"
        if kind == "clock_gate":
            return f"G:{plain_name(name)}:{pin}"
        if kind == "macro":
            return f"M:{plain_name(name)}:{pin}"
        if kind == "tie":
            return "C1" if master.startswith("TIEHI") else "C0"
        return None

    def inputs_of(self, net):
        name, _ = self.netlist.drivers[net]
        master, pins = self.netlist.instances[name]
        inputs = self.library.table(master)[0]
        missing = [pin for pin in inputs if pin not in pins]
        if missing:
            raise NetlistError(f"{name} ({master}) leaves inputs {missing} open")
        return [self.netlist.root(pins[pin]) for pin in inputs]

    def combine(self, net):
        name, pin = self.netlist.drivers[net]
        master, pins = self.netlist.instances[name]
        inputs, outputs, truth, classes, identity, _ = self.library.table(master)
        if len(inputs) == 1 and len(outputs) == 1:
            inner = self.known[self.netlist.root(pins[inputs[0]])]
            if truth[outputs[0]] == "01":
                return inner
            if truth[outputs[0]] == "10":
                return inner[1:] if inner.startswith("~") else "~" + inner
        groups = []
        for members in classes:
            groups.append(sorted(self.known[self.netlist.root(pins[member])] for member in members))
        text = repr((identity, pin, groups))
        return "H:" + hashlib.sha1(text.encode()).hexdigest()

    def __getitem__(self, net):
        if net in self.known:
            return self.known[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.known:
                stack.pop()
                continue
            leaf = self.source(current)
            if leaf is not None:
                self.known[current] = leaf
                stack.pop()
                continue
            pending = [node for node in self.inputs_of(current) if node not in self.known]
            if pending:
                if len(stack) > 200000:
                    raise NetlistError(f"combinational loop through {current}")
                stack.extend(pending)
                continue
            self.known[current] = self.combine(current)
            stack.pop()
        return self.known[net]


# SIMULATION
# Random words at the sources of both netlists, keyed by the source's
# signature. A register whose D differs on any word has changed for sure.
WIDTH = 8192
MASK = (1 << WIDTH) - 1


class Simulation:
    def __init__(self, netlist, library, signatures):
        self.netlist = netlist
        self.library = library
        self.signatures = signatures
        self.values = {"0": 0, "1": MASK}

    @staticmethod
    def source_word(signature):
        if signature == "C0":
            return 0
        if signature == "C1":
            return MASK
        seed = hashlib.sha256(signature.encode()).digest()
        return random.Random(seed).getrandbits(WIDTH)

    def __getitem__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            signature = self.signatures[current]
            if self.signatures.source(current) is not None:
                self.values[current] = self.source_word(signature)
                stack.pop()
                continue
            pending = [node for node in self.signatures.inputs_of(current) if node not in self.values]
            if pending:
                stack.extend(pending)
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs, _, _, _, _, words = self.library.table(master)
            values = {input_pin: self.values[self.netlist.root(pins[input_pin])] for input_pin in inputs}
            self.values[current] = eval(words[pin], {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.values[net]

    def sources(self, net):
        """Signatures of the sources in the cone of a net."""
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            if self.signatures.source(current) is not None:
                found.add(self.signatures[current])
                continue
            for node in self.signatures.inputs_of(current):
                if node not in seen:
                    seen.add(node)
                    stack.append(node)
        return found


def registers(netlist, library):
    found = {}
    for name, (master, _) in netlist.instances.items():
        if library.kind(master) == "register":
            key = register_key(name)
            if key in found:
                raise NetlistError(f"{netlist.path}: two registers named {key}")
            found[key] = name
    return found


def pin_net(netlist, instance, pin):
    net = netlist.instances[instance][1].get(pin)
    return None if net is None else netlist.root(net)


def read_changed(path):
    patterns = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split(None, 1)
        if not words:
            continue
        if len(words) < 2:
            raise NetlistError(f"{path}:{number}: {words[0]} has no reason")
        patterns.append((words[0], words[1].strip()))
    return patterns


def matches(pattern, key):
    return fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(key, pattern + "[[]*")


# COPY
class Copier:
    """Maps nets of the patched netlist to nets of the layout, copying gates where none fits."""

    def __init__(self, patched, layout, library, patched_signatures, layout_index, layout_registers):
        self.patched = patched
        self.layout = layout
        self.library = library
        self.signatures = patched_signatures
        self.index = layout_index
        self.layout_registers = layout_registers
        self.mapped = {}
        self.by_signature = {}
        self.gates = {}
        self.new_nets = []
        self.new_registers = {}
        self.reused = set()
        self.serial = 0

    def new_net(self):
        self.serial += 1
        name = f"{NET_PREFIX}{self.serial}"
        self.new_nets.append(name)
        return name

    def register_output(self, key, pin):
        if key in self.new_registers:
            entry = self.new_registers[key]
            if pin not in entry["outputs"]:
                entry["outputs"][pin] = self.new_net()
            return entry["outputs"][pin]
        name = self.layout_registers.get(key)
        if name is None:
            raise NetlistError(f"register {key} is neither in the layout nor new")
        net = pin_net(self.layout, name, pin)
        if net is None:
            raise NetlistError(f"layout register {name} has no net on {pin}")
        return net

    def map(self, net):
        """The layout net that carries the patched net's function, copying its cone where needed."""
        if net in self.mapped:
            return self.mapped[net]
        seen = {net}
        visit = [net]
        while visit:
            current = visit.pop()
            if self.resolve_leaf(current) is not None:
                continue
            self.copy_gate(current)
            if current in self.patched.drivers and self.signatures[current] not in ("C0", "C1"):
                for node in self.signatures.inputs_of(current):
                    if node not in seen and node not in self.mapped:
                        seen.add(node)
                        visit.append(node)
        return self.mapped[net]

    def resolve_leaf(self, net):
        if net in self.mapped:
            return self.mapped[net]
        signature = self.signatures[net]
        if signature in self.by_signature:
            self.mapped[net] = self.by_signature[signature]
            return self.mapped[net]
        if signature in ("C0", "C1"):
            return None
        if signature in self.index:
            self.reused.add(signature)
            self.mapped[net] = self.index[signature]
            self.by_signature[signature] = self.mapped[net]
            return self.mapped[net]
        if signature.startswith("R:"):
            _, key, pin = signature.split(":")
            self.mapped[net] = self.register_output(key, pin)
            self.by_signature[signature] = self.mapped[net]
            return self.mapped[net]
        if signature[0] in "PGMU":
            raise NetlistError(f"{signature[2:]} feeds the patch but has no net in the layout")
        return None

    def copy_gate(self, net):
        signature = self.signatures[net]
        if signature in self.by_signature:
            self.mapped[net] = self.by_signature[signature]
            return
        if signature in ("C0", "C1"):
            name = f"const_{signature[1]}"
            master = "TIEHIx1_ASAP7_75t_L" if signature == "C1" else "TIELOx1_ASAP7_75t_L"
            pin = "H" if signature == "C1" else "L"
            inputs = {}
        else:
            name, pin = self.patched.drivers[net]
            master, pins = self.patched.instances[name]
            inputs = {input_pin: self.patched.root(pins[input_pin]) for input_pin in self.library.table(master)[0]}
        if name not in self.gates:
            self.gates[name] = {"master": master, "pins": {}, "inputs": inputs}
        gate = self.gates[name]
        if pin not in gate["pins"]:
            gate["pins"][pin] = self.new_net()
        self.mapped[net] = gate["pins"][pin]
        self.by_signature[signature] = gate["pins"][pin]

    def finish(self):
        """Input pins of the copied gates, once every cone is mapped."""
        for gate in self.gates.values():
            for pin, net in gate["inputs"].items():
                gate["pins"][pin] = self.map(net)


def main():
    parser = argparse.ArgumentParser(description="Finds the cones that the patched netlist adds or changes "
                                                 "and writes the edits of the routed layout.")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--changed", required=True, help="changed registers, one pattern and reason a line")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True, help="summary")
    parser.add_argument("--stitched-port", action="append", default=[],
                        help="output port that the layout drives anew (scan outputs), left out of the port check")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lefs = [setting(settings, "tech_lef"), *setting(settings, "cell_lefs").split(), setting(settings, "sram_lef")]
        macros, _ = read_lef(lefs)
        library = Library(macros, setting(settings, "liberty_files").split())
        changed_patterns = read_changed(arguments.changed)
        base = Netlist(arguments.base)
        patched = Netlist(arguments.patched)
        layout = Netlist(arguments.layout)
        for netlist in (base, patched, layout):
            netlist.connect(library)
    except (PlanError, NetlistError) as error:
        print(f"FAIL {error}")
        return 2

    try:
        return write_edits(arguments, library, changed_patterns, base, patched, layout)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 2


def write_edits(arguments, library, changed_patterns, base, patched, layout):
    base_registers = registers(base, library)
    patched_registers = registers(patched, library)
    layout_registers = registers(layout, library)
    patched_signatures = Signatures(patched, library)
    layout_signatures = Signatures(layout, library)
    report = []

    # REGISTERS
    new_keys = sorted(set(patched_registers) - set(base_registers))
    gone = sorted(set(base_registers) - set(patched_registers))
    missing = sorted(key for key in base_registers if key not in layout_registers)
    if missing:
        raise NetlistError(f"{len(missing)} registers of the release are not in the layout: {missing[:5]}")
    if gone:
        raise NetlistError(f"the patched netlist drops {len(gone)} registers of the release: {gone[:5]}")
    clash = [key for key in new_keys if key in layout_registers]
    if clash:
        raise NetlistError(f"new registers already in the layout: {clash[:5]}")

    changed = {}
    for pattern, reason in changed_patterns:
        found = [key for key in patched_registers if key in base_registers and matches(pattern, plain_name(key))]
        if not found:
            raise NetlistError(f"changed register pattern {pattern} matches no register of the release")
        for key in found:
            changed[key] = pattern

    # Every register of the release that the changed list leaves out keeps its
    # cone from the layout. A cone that differs in structure is simulated on
    # random words against the layout's: a register whose D differs there, or
    # that reads a new register, has changed and must be listed. The others
    # are left to the equivalence check.
    patched_simulation = Simulation(patched, library, patched_signatures)
    layout_simulation = Simulation(layout, library, layout_signatures)
    new_sources = {f"R:{key}:QN" for key in new_keys}
    unlisted = []
    missed = []
    identical = []
    targets = []
    for key in sorted(patched_registers):
        name = patched_registers[key]
        data = pin_net(patched, name, "D")
        if data is None:
            raise NetlistError(f"register {name} has no D net")
        if key in new_keys:
            targets.append((key, "new"))
            continue
        layout_data = pin_net(layout, layout_registers[key], "D")
        same = layout_data is not None and patched_signatures[data] == layout_signatures[layout_data]
        if key in changed:
            if same:
                identical.append(key)
            else:
                targets.append((key, "changed"))
        elif not same:
            if layout_data is None or patched_simulation[data] != layout_simulation[layout_data] or \
                    patched_simulation.sources(data) & new_sources:
                missed.append(key)
            else:
                unlisted.append(key)
    if missed:
        raise NetlistError(f"{len(missed)} registers change function but are not in the changed list: "
                           f"{', '.join(missed[:8])}")

    # The ECO copies register cones only, so an output port or a clock gate's
    # enable that changes function stops it here.
    ends = [(f"port {port}", port, port) for port in patched.outputs
            if not any(port == name or port.startswith(name + "[") for name in arguments.stitched_port)]
    for name, (master, pins) in patched.instances.items():
        if library.kind(master) == "clock_gate":
            if name not in layout.instances:
                raise NetlistError(f"clock gate {plain_name(name)} is new, which the ECO does not place")
            ends.append((f"clock gate {plain_name(name)}", pins.get("ENA"), layout.instances[name][1].get("ENA")))
    for label, patched_net, layout_net in ends:
        if patched_net is None or layout_net is None:
            raise NetlistError(f"{label} is not connected in both netlists")
        patched_net, layout_net = patched.root(patched_net), layout.root(layout_net)
        if patched_signatures[patched_net] != layout_signatures[layout_net] and \
                (patched_simulation[patched_net] != layout_simulation[layout_net] or
                 patched_simulation.sources(patched_net) & new_sources):
            raise NetlistError(f"{label} changes function, and the ECO copies register cones only")

    # LAYOUT INDEX
    # Every net of the layout by signature. Where a buffer tree repeats a
    # function, the net nearest its source is taken, but for a port, whose
    # loads sit behind its port buffer.
    candidates = defaultdict(list)
    for net, (name, pin) in layout.drivers.items():
        signature = layout_signatures[net]
        if name == "PORT":
            rank = 3
        else:
            kind = library.kind(layout.instances[name][0])
            rank = 1
            if kind == "gate":
                inputs, outputs, truth, _, _, _ = library.table(layout.instances[name][0])
                if len(inputs) == 1 and truth[outputs[0]] == "01":
                    rank = 0 if signature.startswith("P:") else 2
            elif kind != "tie":
                rank = 0
        candidates[signature].append((rank, net))
    index = {signature: min(found)[1] for signature, found in candidates.items()}

    # Where a buffer tree repeats a net, the layout stage hangs each new load
    # on the copy nearest to it. Hold cells and bare ports are left out.
    def alternatives(signature):
        found = []
        for rank, net in sorted(candidates[signature]):
            name, _ = layout.drivers[net]
            if rank == 3 or (name != "PORT" and layout.instances[name][0].startswith("HB")):
                continue
            found.append(net)
        return found

    copier = Copier(patched, layout, library, patched_signatures, index, layout_registers)
    for key, kind in targets:
        if kind == "new":
            name = patched_registers[key]
            master = patched.instances[name][0]
            copier.new_registers[key] = {"name": name, "master": master, "outputs": {}}

    edits = []
    for key, kind in targets:
        name = patched_registers[key]
        data = copier.map(pin_net(patched, name, "D"))
        if kind == "changed":
            edits.append(["rewire", layout_registers[key], data])
    copier.finish()

    # CLOCKS
    # A new flop hangs on the leaves of the layout that carry the clocks of the
    # release's registers on its own clock net in the patched netlist.
    clock_loads = defaultdict(list)
    for key, name in patched_registers.items():
        net = pin_net(patched, name, "CLK")
        clock_loads[net].append(key)
    flops = []
    for key, kind in targets:
        if kind != "new":
            continue
        entry = copier.new_registers[key]
        name = entry["name"]
        clock = pin_net(patched, name, "CLK")
        peers = [peer for peer in clock_loads[clock] if peer in base_registers]
        if not peers:
            raise NetlistError(f"no register of the release shares the clock {clock} of {name}")
        leaves = sorted({pin_net(layout, layout_registers[peer], "CLK") for peer in peers} - {None})
        source = patched_signatures[clock]
        output = entry["outputs"].get("QN") or copier.new_net()
        flops.append(["flop", name, entry["master"], copier.map(pin_net(patched, name, "D")), output,
                      source, leaves])

    # OUTPUTS
    lines = []
    for net in copier.new_nets:
        lines.append(["net", net])
    for serial, (source, gate) in enumerate(sorted(copier.gates.items()), 1):
        pins = []
        for pin in sorted(gate["pins"]):
            pins.extend([pin, gate["pins"][pin]])
        lines.append(["gate", f"{CELL_PREFIX}{serial}", gate["master"], pins, source])
    lines.extend(flops)
    lines.extend(edits)
    for signature in sorted(copier.reused):
        choices = alternatives(signature)
        if len(choices) > 1:
            lines.append(["choose", index[signature], choices])

    def tcl_word(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl_word(item) for item in value) + "}"
        text = str(value)
        return "{" + text + "}" if any(character in text for character in " \\[]$\"{};") else text

    with open(arguments.edits, "w") as output:
        for line in lines:
            output.write(" ".join(tcl_word(item) for item in line) + "\n")

    masters = Counter(gate["master"] for gate in copier.gates.values())
    report.append(f"new registers          {len(new_keys)}")
    report.append(f"changed registers      {len(targets) - len(new_keys)} rewired, {len(identical)} listed "
                  f"but unchanged in structure")
    report.append(f"gates copied           {len(copier.gates)}")
    report.append(f"layout nets reused     {len(copier.reused)}")
    report.append(f"new nets               {len(copier.new_nets)}")
    report.append("")
    for pattern, reason in changed_patterns:
        count = sum(1 for key, kind in targets if kind == "changed" and changed[key] == pattern)
        report.append(f"changed {pattern:32s} {count:4d} rewired  ({reason})")
    for key in identical:
        report.append(f"unchanged {key}")
    for flop in flops:
        report.append(f"flop {plain_name(flop[1])} on {flop[5]} ({len(flop[6])} leaves)")
    report.append("")
    for master, count in sorted(masters.items()):
        report.append(f"copied {master:28s} {count:5d}")
    report.append("")
    report.append(f"registers outside the list whose cones differ in structure but not on {WIDTH} random "
                  f"words: {len(unlisted)}")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report[:6]))
    print(f"registers outside the list whose cones differ in structure only: {len(unlisted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
