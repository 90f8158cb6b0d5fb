# ============================================================================
# design_files.py : LEF, DEF and netlist readers for the check scripts
# ============================================================================
"""Minimal readers for the files that the project's check scripts judge."""

import glob
import gzip
import os
import re


class InputError(Exception):
    """A file is missing or holds something that the reader cannot parse."""


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")


def read_lef(paths, masters=None):
    """Class and size of every MACRO in the files, by name."""
    masters = {} if masters is None else masters
    for path in paths:
        name = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "width": None, "height": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if masters[name]["width"] is None:
                        raise InputError(f"{path}: MACRO {name} has no SIZE")
                    name = None
    return masters


def platform_lefs(platform):
    """The kit's cell and macro LEF files, without the technology file."""
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    cells = [path for path in paths if "_tech_" not in os.path.basename(path)]
    if not cells:
        raise InputError(f"no LEF files under {platform}/lef")
    return cells


def kind_of(masters, master):
    """'block', 'physical' or 'cell'."""
    if master not in masters:
        raise InputError(f"no LEF has the master {master}")
    kind = masters[master]["class"]
    if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
        return "block"
    if kind.startswith(PHYSICAL_CLASSES):
        return "physical"
    return "cell"


def threshold_of(master):
    """The ASAP7 threshold flavour from the cell name, or None."""
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Units, die, rows and placed components of a DEF file."""
    with open_text(path) as handle:
        text = handle.read()
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {}}

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    design["units"] = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise InputError(f"{path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise InputError(f"{path}: the die is not a rectangle ({die.group(1).strip()})")
    design["die"] = [min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                     max(points[0][0], points[1][0]), max(points[0][1], points[1][1])]

    for row in re.finditer(r"^\s*ROW\s+(.*?);", text, re.M):
        match = re.match(r"\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                         row.group(1))
        if not match:
            raise InputError(f"{path}: unparsed row {row.group(1)!r}")
        design["rows"].append(tuple(int(value) for value in match.groups()))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed component {statement[:80]!r}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(design["components"]) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS announces {section.group(1)} and holds {len(design['components'])}")
    return design


def core_box(design):
    """The bounding box of the rows, which is the core."""
    rows = design["rows"]
    ys = sorted({row[1] for row in rows})
    heights = [upper - lower for lower, upper in zip(ys, ys[1:])]
    heights += [row[5] for row in rows if row[3] > 1 and row[5] > 0]
    if not heights:
        raise InputError(f"{design['path']} has too few rows to give a row height")
    height = min(heights)
    return [min(row[0] for row in rows), ys[0],
            max(row[0] + row[2] * row[4] for row in rows),
            max(row[1] + (row[3] - 1) * row[5] for row in rows) + height]


def placed_box(design, masters, name):
    """The box of a placed component in database units."""
    component = design["components"][name]
    if component["x"] is None:
        raise InputError(f"{design['path']}: {name} is not placed")
    master = masters[component["master"]]
    width = round(master["width"] * design["units"])
    height = round(master["height"] * design["units"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a net or port, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_top(text, separator=","):
    """Splits at separators outside braces, parentheses and escaped names."""
    parts, depth, current, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end]
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def expression_bits(module, text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"unparsed concatenation {text[:60]!r}")
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expression_bits(module, part))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        if base == "b":
            value = digits.rjust(width, "0")
        elif base == "h":
            value = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
        else:
            value = f"{int(digits):b}"
        value = value[-width:].rjust(width, "0")
        return [f"1'b{bit.lower()}" for bit in value]
    if text.startswith("\\"):
        name = clean_name(text)
        select = None
    else:
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*(?::\s*\d+\s*)?\])?", text)
        if not match:
            raise InputError(f"unparsed connection {text[:60]!r}")
        name, select = match.group(1), match.group(2)
    if select is None:
        return module.bits(name)
    numbers = [int(value) for value in re.findall(r"\d+", select)]
    if len(numbers) == 1:
        return [f"{name}[{numbers[0]}]"]
    msb, lsb = numbers
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    """Modules of a structural Verilog netlist, by name."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(clean_name(match.group(1)))
        if match.group(2):
            module.port_order = [clean_name(port) for port in split_top(match.group(2)[1:-1])]
        statements = [statement.strip() for statement in split_statements(match.group(3))]
        for statement in statements:
            if statement:
                parse_statement(module, statement, path)
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


def split_statements(body):
    """Splits a module body at semicolons, keeping escaped names whole."""
    statements, current, index = [], "", 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current += body[index:end] + " "
            index = end
            continue
        if char == ";":
            statements.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        raise InputError(f"statement without a semicolon: {current.strip()[:60]!r}")
    return statements


def parse_statement(module, statement, path):
    words = statement.split(None, 1)
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
        rest = words[1] if len(words) > 1 else ""
        rest = re.sub(r"^(wire|reg|logic)\s+", "", rest)
        width = None
        range_match = re.match(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", rest, re.S)
        if range_match:
            width = (int(range_match.group(1)), int(range_match.group(2)))
            rest = range_match.group(3)
        for name in split_top(rest):
            name = clean_name(name.split("=")[0])
            if width:
                module.widths[name] = width
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
        return
    if keyword == "assign":
        parts = split_top(words[1], "=")
        if len(parts) != 2:
            raise InputError(f"{path}: unparsed assign {statement[:60]!r}")
        module.assigns.append((expression_bits(module, parts[0]), expression_bits(module, parts[1])))
        return
    match = re.match(r"(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        raise InputError(f"{path}: unparsed statement {statement[:80]!r}")
    pins = {}
    for connection in split_top(match.group(3)):
        connection = connection.strip()
        if not connection:
            continue
        pin = re.match(r"\.\s*(" + IDENTIFIER + r")\s*\((.*)\)\s*$", connection, re.S)
        if not pin:
            raise InputError(f"{path}: positional or unparsed connection {connection[:60]!r}")
        pins[clean_name(pin.group(1))] = expression_bits(module, pin.group(2))
    module.instances.append((clean_name(match.group(1)), clean_name(match.group(2)), pins))


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise InputError(f"the netlist has no module {name}")
        return modules[name]
    defined = [module for module in modules.values() if module.instances or module.assigns]
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [module for module in defined if module.name not in used]
    if len(tops) != 1:
        raise InputError(f"the netlist has {len(tops)} top modules; name one")
    return tops[0]
