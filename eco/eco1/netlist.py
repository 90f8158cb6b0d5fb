"""Flat gate netlists of one module, as synthesis writes them, and the
fan-in cones of their registers, macro pins and output ports.

A cone runs from an end point back through combinational cells to its
leaves: register and macro outputs, input ports and tie cells. Its
signature names the cells by type and the leaves by register, macro or
port, so that the same logic gives the same signature in two netlists
whatever the gate and net names.
"""
import hashlib
import re

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_PREFIX = "fakeram"


def is_output(cell, pin):
    if cell.startswith(MACRO_PREFIX):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def is_macro(cell):
    return cell.startswith(MACRO_PREFIX)


def is_tie(cell):
    return cell.startswith("TIE")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells, ports and drivers of one flat module."""

    def __init__(self, path):
        self.cells = {}      # name -> (type, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}     # net -> (cell, pin) or ("PORT", name)
        self.loads = {}      # net -> [(cell, pin)]
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        cell_re = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        pin_re = re.compile(r"\.([A-Za-z0-9_\[\]]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
        for cell, name, pins in cell_re.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in pin_re.findall(pins):
                if net:
                    connections[pin] = unescape(net)
            self.cells[unescape(name)] = (cell, connections)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for name, (cell, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # ------------------------------------------------------------------
    # End points and cones
    # ------------------------------------------------------------------
    def end_points(self):
        """Register and macro input pins and output ports, by a key that
        does not depend on gate or net names."""
        ends = {}
        for name, (cell, connections) in self.cells.items():
            if is_register(cell) or is_macro(cell):
                for pin, net in connections.items():
                    if not is_output(cell, pin):
                        ends[(name, pin)] = net
        for port in self.outputs:
            ends[("PORT", port)] = port
        return ends

    def leaf(self, net):
        """The leaf key of a net, or None if a combinational cell drives it."""
        source = self.driver.get(net)
        if source is None:
            return ("UNDRIVEN", net)
        name, pin = source
        if name == "PORT":
            return ("PORT", pin)
        cell = self.cells[name][0]
        if is_register(cell) or is_macro(cell):
            return ("CELL", name, pin)
        if is_tie(cell):
            return ("TIE", pin)
        return None

    def signatures(self):
        """Signature of the cone of every end point."""
        memo = {}

        def net_signature(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    memo[current] = "|".join(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, connections = self.cells[name]
                inputs = [(p, n) for p, n in sorted(connections.items()) if not is_output(cell, p)]
                waiting = [n for _, n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                # Buffers are wires here, and a size is no change of logic
                if cell.startswith("BUF"):
                    memo[current] = memo[inputs[0][1]]
                    stack.pop()
                    continue
                cell = re.sub(r"x\d+[a-z]*_ASAP7_75t_\w+$", "", cell)
                text = cell + ":" + pin + "(" + ",".join(p + "=" + memo[n] for p, n in inputs) + ")"
                memo[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return memo[net]

        return {end: net_signature(net) for end, net in self.end_points().items()}

    def cone_cells(self, nets):
        """Combinational cells in the fan-in of the nets, and their leaf nets."""
        cells, leaves, seen = [], set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                leaves.add(net)
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.append(name)
            cell, connections = self.cells[name]
            for pin, input_net in connections.items():
                if not is_output(cell, pin):
                    stack.append(input_net)
        return cells, leaves
