"""Reader of a flat gate-level Verilog netlist: instances, their pin nets and
the top-level assigns, enough to follow scan paths and clock paths."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)

# Single-input cells that pass a level on, with their pins and polarity
REPEATERS = {
    "sg13g2_buf": ("A", "X", False),
    "sg13g2_dlygate4sd1": ("A", "X", False),
    "sg13g2_dlygate4sd2": ("A", "X", False),
    "sg13g2_dlygate4sd3": ("A", "X", False),
    "sg13g2_inv": ("A", "Y", True),
}
CLOCK_GATES = {"sg13g2_slgcp": ("CLK", "GCLK"), "sg13g2_lgcp": ("CLK", "GCLK")}
SCAN_FLOPS = {"sg13g2_sdfrbpq", "sg13g2_sdfrbp", "sg13g2_sdfbbp"}


def family(cell):
    return re.sub(r"_\d+$", "", cell)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path, errors="replace").read()
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
        self.modules = [tokens[i + 1] for i, t in enumerate(tokens) if t == "module"]
        self.instances = {}   # name -> (cell, {pin: net})
        self.assigns = []     # (target, source)
        self._parse(tokens)
        self.loads = {}       # net -> [(instance, pin)]
        self.drivers = {}     # net -> (instance, pin) for repeaters and clock gates
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))
            kind = family(cell)
            if kind in REPEATERS:
                self.drivers[pins.get(REPEATERS[kind][1])] = (name, REPEATERS[kind][1])
            elif kind in CLOCK_GATES:
                self.drivers[pins.get(CLOCK_GATES[kind][1])] = (name, CLOCK_GATES[kind][1])
        self.assigned_from = {}
        self.assigned_to = {}
        for target, source in self.assigns:
            self.assigned_from[target] = source
            self.assigned_to.setdefault(source, []).append(target)

    def _net(self, tokens, i):
        """One net expression at tokens[i]; returns (name or None, next index)."""
        if tokens[i] == "{":
            depth = 0
            while True:
                if tokens[i] == "{":
                    depth += 1
                elif tokens[i] == "}":
                    depth -= 1
                    if depth == 0:
                        return None, i + 1
                i += 1
        name = plain(tokens[i])
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            close = tokens.index("]", i)
            name += "[" + "".join(tokens[i + 1:close]) + "]"
            i = close + 1
        return name, i

    def _parse(self, tokens):
        keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
        i = 0
        count = len(tokens)
        while i < count:
            token = tokens[i]
            if token in keywords or token == ";":
                # skip declarations to their end
                if token in ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                    i = tokens.index(";", i) + 1
                else:
                    i += 1
                continue
            if token == "assign":
                target, i = self._net(tokens, i + 1)
                if tokens[i] != "=":
                    raise ValueError(f"unexpected assign near token {i}")
                source, i = self._net(tokens, i + 1)
                if tokens[i] != ";":
                    raise ValueError(f"assign of {target} is not a plain connection")
                self.assigns.append((target, source))
                i += 1
                continue
            # cell instance: CELL [#(...)] NAME ( .PIN(net), ... );
            cell = token
            i += 1
            if tokens[i] == "#":
                raise ValueError(f"parameterized instance of {cell} in a gate-level netlist")
            name = plain(tokens[i])
            i += 1
            if tokens[i] != "(":
                raise ValueError(f"cannot read the statement that starts with {cell} {name}")
            i += 1
            pins = {}
            while tokens[i] != ")":
                if tokens[i] == ",":
                    i += 1
                    continue
                if tokens[i] != ".":
                    raise ValueError(f"instance {name} connects by order, which is not read")
                pin = tokens[i + 1]
                i += 3
                if tokens[i] == ")":
                    pins[pin] = None
                else:
                    pins[pin], i = self._net(tokens, i)
                if tokens[i] != ")":
                    raise ValueError(f"instance {name} pin {pin} is not a plain connection")
                i += 1
            self.instances[name] = (cell, pins)
            i += 1
            if tokens[i] != ";":
                raise ValueError(f"instance {name} is not closed")
            i += 1

    def clock_root(self, net, limit=200):
        """The net at the root of a clock path: back through repeaters, clock gates and assigns."""
        for _ in range(limit):
            if net in self.assigned_from:
                net = self.assigned_from[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return net
            cell, pins = self.instances[driver[0]]
            kind = family(cell)
            net = pins.get(REPEATERS[kind][0] if kind in REPEATERS else CLOCK_GATES[kind][0])
        return None
