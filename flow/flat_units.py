# ============================================================================
# flat_units.py : cells per unit of a flat gate-level netlist
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

RULES = """\
A unit is the first component of an RTL path (u_ref_ring, g_gate_pipe[0]).
Cells are assigned by these rules, in order:
  1. the instance name carries an RTL path, so the cell belongs to its unit;
     a register named after a top-level signal (block[0]$_DFF_P_) belongs to tms
  2. otherwise the cell belongs to the unit of its output net, where that net
     carries an RTL path
  3. otherwise the fanout is followed forward, breadth first, through cells
     without a unit, to the nearest level that holds cells of rules 1 and 2;
     the unit that most of them name wins (a macro votes for the unit of its
     own path, so the buffers on its pins stay with it), a tie goes to
     shared, and a cone that reaches only ports goes to tms
Clock tree dummy loads (clkload*) drive no net and go to tms by rule 3.
Macros (fakeram7_*) are listed apart and are not counted as standard cells."""

# Output pins of the ASAP7 cells and macros, used when no Liberty is given
DEFAULT_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
MACRO_PREFIX = "fakeram7_"
KEYWORDS = {"assign", "reg", "always", "initial", "parameter", "localparam", "defparam",
            "supply0", "supply1", "tri", "wand", "wor", "generate", "function", "task",
            "specify", "primitive", "integer"}

TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/
    |\\(?P<escaped>\S+)
    |(?P<name>[A-Za-z_][\w$]*)
    |(?P<number>\d+'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+)
    |(?P<mark>[()\[\]{},;.:=#])
    |(?P<other>.)""", re.S | re.X)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty: area and output pins per cell
# ----------------------------------------------------------------------------
def read_liberty(paths):
    area = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)', line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([-+.\deE]+)", line)
                if match and cell and cell not in area:
                    area[cell] = float(match.group(1))
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output\b", line):
                    outputs[cell].add(pin)
    missing = sorted(set(outputs) - set(area))
    if missing:
        raise NetlistError(f"Liberty cell {missing[0]} has no area")
    return area, outputs


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, text, path):
        self.text, self.path = text, path
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                self.fail(f"unexpected character {match.group()!r}", match.start())
            if kind:
                self.items.append((kind, match.group(kind), match.start()))
        self.position = 0

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.items[min(self.position, len(self.items) - 1)][2] if self.items else 0
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail(f"end of file where {expected or 'more text'} was expected")
        kind, value, _ = self.items[self.position]
        if expected and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value, kind

    def identifier(self):
        value, kind = self.take()
        if kind not in ("name", "escaped"):
            self.position -= 1
            self.fail(f"expected a name, found '{value}'")
        return value


def read_netlist(path):
    with open(path) as handle:
        tokens = Tokens(handle.read(), path)
    modules = []
    ranges = {}
    cells = []

    def index():
        tokens.take("[")
        values = [tokens.take()[0]]
        if tokens.peek() == ":":
            tokens.take(":")
            values.append(tokens.take()[0])
        tokens.take("]")
        if not all(value.isdigit() for value in values):
            tokens.fail("a bit range must be a plain number")
        return [int(value) for value in values]

    def bits(name, span):
        msb, lsb = span
        step = 1 if msb <= lsb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    # One connection expression as a list of bit nets, constants as None
    def expression():
        if tokens.peek() == "{":
            tokens.take("{")
            nets = expression()
            while tokens.peek() == ",":
                tokens.take(",")
                nets += expression()
            tokens.take("}")
            return nets
        value, kind = tokens.take()
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        if kind not in ("name", "escaped"):
            tokens.position -= 1
            tokens.fail(f"expected a net, found '{value}'")
        if tokens.peek() == "[":
            span = index()
            return bits(value, span * 2 if len(span) == 1 else span)
        if value in ranges:
            return bits(value, ranges[value])
        return [value]

    while tokens.peek() is not None:
        word, kind = tokens.take()

        # Module header
        if word == "module":
            if modules and modules[-1][1] is None:
                tokens.fail("module inside a module")
            modules.append([tokens.identifier(), None])
            if tokens.peek() == "(":
                tokens.take("(")
                while tokens.peek() != ")":
                    tokens.identifier()
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
            tokens.take(";")
            continue
        if not modules or modules[-1][1] is not None:
            tokens.position -= 1
            tokens.fail(f"'{word}' outside a module")
        if word == "endmodule":
            modules[-1][1] = len(cells)
            continue

        # Declarations
        if word in ("input", "output", "inout", "wire"):
            span = index() if tokens.peek() == "[" else None
            while True:
                name = tokens.identifier()
                if span:
                    ranges[name] = span
                if tokens.peek() != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue
        if kind not in ("name", "escaped") or word in KEYWORDS:
            tokens.position -= 1
            tokens.fail(f"unsupported statement '{word}'")

        # Cell instance with named connections
        cell_type, cell_name, pins = word, tokens.identifier(), []
        tokens.take("(")
        while tokens.peek() != ")":
            tokens.take(".")
            pin = tokens.identifier()
            tokens.take("(")
            nets = expression() if tokens.peek() != ")" else []
            tokens.take(")")
            pins.append((pin, nets))
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        cells.append((cell_type, cell_name, pins))

    if not modules:
        raise NetlistError(f"{path}: no module")
    if modules[-1][1] is None:
        raise NetlistError(f"{path}: module {modules[-1][0]} has no endmodule")
    if len(modules) > 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    if not cells:
        raise NetlistError(f"{path}: module {modules[0][0]} has no cells")
    return modules[0][0], cells


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def path_unit(name):
    return name.split(".", 1)[0] if "." in name else None


def attribute(cells, outputs_of):
    count = len(cells)
    is_macro = [cell_type.startswith(MACRO_PREFIX) for cell_type, _, _ in cells]
    drives = [[] for _ in range(count)]
    sinks = collections.defaultdict(list)
    for number, (cell_type, cell_name, pins) in enumerate(cells):
        outputs = outputs_of(cell_type)
        for pin, nets in pins:
            for net in nets:
                if net is None:
                    continue
                if pin in outputs:
                    drives[number].append(net)
                else:
                    sinks[net].append(number)
        if not drives[number] and not re.fullmatch(r"clkload\d+", cell_name):
            raise NetlistError(f"cell {cell_name} ({cell_type}) has no output net")

    # Rules 1 and 2
    unit = [None] * count
    rule = [0] * count
    for number, (cell_type, cell_name, pins) in enumerate(cells):
        if path_unit(cell_name):
            unit[number], rule[number] = path_unit(cell_name), 1
        elif re.search(r"\$_\w*DFF\w*_$", cell_name):
            unit[number], rule[number] = "tms", 1
        else:
            named = [path_unit(net) for net in drives[number] if path_unit(net)]
            if named:
                unit[number], rule[number] = named[0], 2

    # Rule 3
    for number in range(count):
        if rule[number]:
            continue
        rule[number], unit[number] = 3, "tms"
        frontier, seen = [number], {number}
        while frontier:
            votes = collections.Counter()
            following = []
            for cell in frontier:
                for net in drives[cell]:
                    for sink in sinks[net]:
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if rule[sink] in (1, 2):
                            votes[unit[sink]] += 1
                        else:
                            following.append(sink)
            if votes:
                ranked = votes.most_common(2)
                tie = len(ranked) > 1 and ranked[0][1] == ranked[1][1]
                unit[number] = "shared" if tie else ranked[0][0]
                break
            frontier = following
    return unit, rule, is_macro


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of each unit in a flat netlist.\n\n" + RULES,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", nargs="+", default=[],
                        help="Liberty files for cell area and output pins (.lib or .lib.gz)")
    arguments = parser.parse_args()

    try:
        area, lib_outputs = read_liberty(arguments.liberty) if arguments.liberty else ({}, {})
        top, cells = read_netlist(arguments.netlist)

        def outputs_of(cell_type):
            if not arguments.liberty:
                return DEFAULT_OUTPUTS
            if cell_type not in lib_outputs:
                raise NetlistError(f"cell type {cell_type} is in no Liberty file given")
            return lib_outputs[cell_type]

        unit, rule, is_macro = attribute(cells, outputs_of)
    except (NetlistError, OSError) as error:
        sys.exit(f"flat_units: {error}")

    # Sums per unit and per rule
    cells_of = collections.Counter()
    area_of = collections.Counter()
    macros = collections.Counter()
    rules = collections.Counter()
    for number, (cell_type, _, _) in enumerate(cells):
        if is_macro[number]:
            macros[(unit[number], cell_type)] += 1
            continue
        cells_of[unit[number]] += 1
        area_of[unit[number]] += area.get(cell_type, 0.0)
        rules[rule[number]] += 1
        if rule[number] == 3 and unit[number] in ("shared", "tms"):
            rules[f"3 {unit[number]}"] += 1

    print(f"# {arguments.netlist}: module {top}, {len(cells)} cells with macros")
    print("\n".join("# " + line for line in RULES.splitlines()))
    print()
    units = sorted(name for name in cells_of if name not in ("shared", "tms"))
    units += [name for name in ("shared", "tms") if name in cells_of]
    header = f"{'unit':<24} {'cells':>10}" + (f" {'area_um2':>12}" if area else "")
    print(header)
    for name in units + ["total"]:
        count = sum(cells_of.values()) if name == "total" else cells_of[name]
        value = sum(area_of.values()) if name == "total" else area_of[name]
        print(f"{name:<24} {count:>10}" + (f" {value:>12.1f}" if area else ""))
    print(f"# standard cells only, the {sum(macros.values())} macros below are not in the total")

    print()
    print(f"{'macro unit':<24} {'cells':>10}  type")
    for (name, cell_type), count in sorted(macros.items()):
        print(f"{name:<24} {count:>10}  {cell_type}")

    print()
    print(f"{'rule':<24} {'cells':>10}")
    for key, label in ((1, "1 instance path"), (2, "2 output net"), (3, "3 fanout"),
                       ("3 shared", "3 of which tie, shared"), ("3 tms", "3 of which no unit, tms")):
        print(f"{label:<24} {rules[key]:>10}")


if __name__ == "__main__":
    main()
