import gzip
import re
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIES = {"TIEHI": "1", "TIELO": "0"}


class NetlistError(Exception):
    """A netlist or library that cannot be read."""


# NAMES
# Names are kept in the layout database's form: an escaped Verilog name
# loses its backslash and has its brackets escaped, a bit of a port vector
# keeps its plain brackets.
def database_name(token):
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


def plain_name(name):
    return name.replace("\\", "")


def register_key(name):
    """The RTL name of a register, without the suffix that synthesis adds."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain_name(name))


# VERILOG
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]|\S")


class Netlist:
    """One flat module of a structural netlist."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.ranges = {}
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"{path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        if "module" not in tokens:
            raise NetlistError(f"{path}: no module")
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ";" or token == "endmodule":
                statements.append(current)
                current = []
        modules = sum(1 for statement in statements if statement[0] == "module")
        if modules != 1:
            raise NetlistError(f"{path}: {modules} modules, a flat netlist has one")
        for statement in statements:
            self.read_statement(statement)
        self.drivers = {}
        self.loads = defaultdict(list)

    def read_statement(self, tokens):
        head = tokens[0]
        if head in ("module", "endmodule"):
            return
        if head in ("input", "output", "inout", "wire"):
            self.read_declaration(tokens)
        elif head == "assign":
            equal = tokens.index("=")
            left = self.expand(tokens[1:equal])
            right = self.expand(tokens[equal + 1:-1])
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of unequal widths")
            self.aliases.extend(zip(left, right))
        else:
            self.read_instance(tokens)

    def read_declaration(self, tokens):
        kind = tokens[0]
        index = 1
        low = high = None
        if tokens[index] == "[":
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            index += 5
        names = [token for token in tokens[index:-1] if token not in (",",)]
        for name in names:
            name = database_name(name)
            if high is not None:
                self.ranges[name] = (high, low)
                bits = [f"{name}[{bit}]" for bit in self.bit_order(high, low)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                raise NetlistError(f"{self.path}: inout port {name}")

    @staticmethod
    def bit_order(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expand(self, tokens):
        """Bits of a connection, most significant first; constants as '0' and '1'."""
        tokens = [token for token in tokens if token not in ("{", "}")]
        items = []
        current = []
        for token in tokens:
            if token == ",":
                items.append(current)
                current = []
            else:
                current.append(token)
        if current:
            items.append(current)
        bits = []
        for item in items:
            if not item:
                continue
            first = item[0]
            constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", first)
            if constant:
                width, base, digits = int(constant[1]), constant[2].lower(), constant[3].replace("_", "")
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                bits.extend(str((value >> bit) & 1) for bit in range(width - 1, -1, -1))
                continue
            name = database_name(first)
            if len(item) == 4 and item[1] == "[":
                bits.append(f"{name}[{item[2]}]")
            elif len(item) == 6 and item[1] == "[":
                bits.extend(f"{name}[{bit}]" for bit in self.bit_order(int(item[2]), int(item[4])))
            elif len(item) == 1:
                if name in self.ranges:
                    bits.extend(f"{name}[{bit}]" for bit in self.bit_order(*self.ranges[name]))
                else:
                    bits.append(name)
            else:
                raise NetlistError(f"{self.path}: connection not understood: {' '.join(item)}")
        return bits

    def read_instance(self, tokens):
        master = tokens[0]
        name = database_name(tokens[1])
        if tokens[2] != "(":
            raise NetlistError(f"{self.path}: statement not understood: {' '.join(tokens[:6])}")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.expand(tokens[start:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    # CONNECTIVITY
    def connect(self, library):
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in self.aliases:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right
        self.root = root
        for port in self.inputs:
            self.drivers[root(port)] = ("PORT", port)
        for name, (master, pins) in self.instances.items():
            directions = library.directions(master)
            for pin, net in pins.items():
                net = root(net)
                if directions.get(pin) == "OUTPUT":
                    if net in ("0", "1"):
                        continue
                    if net in self.drivers:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# LIBRARY
class Library:
    """Pin directions from LEF, output functions from Liberty."""

    def __init__(self, lef_macros, liberty_files):
        self.pins = {name: {pin: data["direction"] for pin, data in macro["pins"].items()}
                     for name, macro in lef_macros.items()}
        self.blocks = {name for name, macro in lef_macros.items() if macro["class"] == "BLOCK"}
        self.functions = {}
        for path in liberty_files:
            self.read_liberty(path)
        self.tables = {}

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise NetlistError(f"{path}: {error}")
        cell = pin = None
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match[1], None
                self.functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match[1]
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                self.functions[cell][pin] = match[1]

    def directions(self, master):
        if master not in self.pins:
            raise NetlistError(f"no LEF for {master}")
        return self.pins[master]

    def kind(self, master):
        if master in self.blocks:
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if PHYSICAL.match(master):
            return "physical"
        for prefix in TIES:
            if master.startswith(prefix):
                return "tie"
        if master not in self.functions:
            raise NetlistError(f"no Liberty function for {master}")
        return "gate"

    def table(self, master):
        """Inputs, truth tables of the outputs, and the classes of inputs that may be swapped."""
        if master in self.tables:
            return self.tables[master]
        directions = self.directions(master)
        inputs = sorted(pin for pin, direction in directions.items()
                        if direction == "INPUT" and pin not in ("VDD", "VSS"))
        outputs = sorted(pin for pin, direction in directions.items() if direction == "OUTPUT")
        functions = self.functions.get(master, {})
        truth = {}
        for output in outputs:
            if output not in functions:
                raise NetlistError(f"{master}/{output} has no function")
            expression = functions[output].replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
            code = compile(expression, master, "eval")
            rows = []
            for row in range(1 << len(inputs)):
                values = {pin: bool((row >> index) & 1) for index, pin in enumerate(inputs)}
                rows.append("1" if eval(code, {"__builtins__": {}}, values) else "0")
            truth[output] = "".join(rows)

        def swapped(first, second):
            for output, rows in truth.items():
                for row in range(1 << len(inputs)):
                    a, b = (row >> first) & 1, (row >> second) & 1
                    if a != b:
                        other = row ^ (1 << first) ^ (1 << second)
                        if rows[row] != rows[other]:
                            return False
            return True

        classes = []
        for index, pin in enumerate(inputs):
            for members in classes:
                if swapped(inputs.index(members[0]), index):
                    members.append(pin)
                    break
            else:
                classes.append([pin])
        identity = (tuple(inputs), tuple(sorted(truth.items())))
        words = {}
        for output in outputs:
            expression = functions[output].replace("!", "~").replace("*", "&").replace("+", "|")
            words[output] = compile(expression.strip(), master, "eval")
        result = (inputs, outputs, truth, classes, identity, words)
        self.tables[master] = result
        return result
