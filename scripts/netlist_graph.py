# Flat netlist reader for the power scripts

import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class NetlistError(Exception):
    pass


def plain(name):
    """Return a Verilog name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    return [plain(part) for part in parts if part and not re.match(r"^\d+'[bhd]", part)]


class Netlist:
    """Instances of a flat netlist written by write_verilog, with the nets on their pins."""

    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError("%s holds %d modules, a flat netlist has one" % (path, len(modules)))
        self.top = modules[0]
        body = text[text.index(";", text.index("module")) + 1:]
        self.master = {}
        self.outputs = {}
        self.inputs = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in KEYWORDS:
                continue
            name = plain(name)
            if name in self.master:
                raise NetlistError("instance %s appears twice in %s" % (name, path))
            self.master[name] = master
            outputs, inputs = [], []
            for pin, expression in PIN.findall(pins):
                (outputs if pin in OUTPUT_PINS else inputs).append((pin, nets_of(expression)))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
        if not self.master:
            raise NetlistError("no instance in " + path)

        # Drivers and loads of every net
        self.driver = {}
        self.loads = {}
        for name in self.master:
            for pin, nets in self.outputs[name]:
                for net in nets:
                    self.driver[net] = name
            for pin, nets in self.inputs[name]:
                for net in nets:
                    self.loads.setdefault(net, []).append((name, pin))

    def fanout(self, name):
        found = []
        for pin, nets in self.outputs[name]:
            for net in nets:
                found += [load for load, load_pin in self.loads.get(net, [])]
        return found

    def fanin(self, name):
        found = []
        for pin, nets in self.inputs[name]:
            for net in nets:
                if net in self.driver:
                    found.append(self.driver[net])
        return found
