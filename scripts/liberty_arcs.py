# ============================================================================
# liberty_arcs.py : boundary arcs of a block's Liberty view
# ============================================================================

import argparse
import bisect
import re
import sys


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def parse(text):
    words = tokens(text)
    position = 0

    def expect(symbol):
        nonlocal position
        if position >= len(words) or words[position] != symbol:
            found = words[position] if position < len(words) else "end of file"
            raise Unreadable(f"expected '{symbol}' at token {position}, found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(words) and words[position] != ")":
            if words[position] != ",":
                values.append(unquote(words[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if position >= len(words):
                raise Unreadable(f"statement {name} is cut off")
            if words[position] == ":":
                position += 1
                value = unquote(words[position])
                position += 1
                if position < len(words) and words[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise Unreadable(f"statement {name} is followed by '{words[position]}'")

    name = words[0] if words else ""
    if name != "library":
        raise Unreadable("the file does not start with a library group")
    position = 1
    root = Group("library", arguments())
    expect("{")
    body(root)
    expect("}")
    return root


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def numbers(text):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError as error:
        raise Unreadable(f"bad number in '{text[:40]}'") from error


class Table:
    def __init__(self, group, templates):
        template_name = group.args[0] if group.args else ""
        if template_name == "scalar":
            self.variables, self.indexes = [], []
        elif template_name in templates:
            template = templates[template_name]
            self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)
                              if template.get(f"variable_{axis}") is not None]
            self.indexes = [numbers(" ".join(template.get(f"index_{axis}", [])))
                            for axis in range(1, len(self.variables) + 1)]
        else:
            raise Unreadable(f"table template {template_name} is not defined")
        for axis in range(len(self.variables)):
            local = group.get(f"index_{axis + 1}")
            if local is not None:
                self.indexes[axis] = numbers(" ".join(local))
        rows = group.get("values")
        if rows is None:
            raise Unreadable(f"table {group.kind} has no values")
        self.rows = [numbers(row) for row in rows]
        shape = [len(index) for index in self.indexes]
        if len(shape) == 1:
            self.rows = [sum(self.rows, [])]
            expected = (1, shape[0])
        elif len(shape) == 2:
            expected = (shape[0], shape[1])
        else:
            expected = (1, 1)
        if len(self.rows) != expected[0] or any(len(row) != expected[1] for row in self.rows):
            raise Unreadable(f"table {group.kind} does not match its {len(shape)}-axis template")

    def index(self, variable):
        return self.indexes[self.variables.index(variable)] if variable in self.variables else None

    # Linear between the two nearest index points, as the timer reads it.
    def value(self, point):
        exact = True
        weights = []
        for variable, index in zip(self.variables, self.indexes):
            if variable not in point:
                raise Unreadable(f"no point is chosen for the axis {variable}")
            target = point[variable]
            if target in index:
                position = index.index(target)
                weights.append([(position, 1.0)])
                continue
            exact = False
            upper = min(max(bisect.bisect_left(index, target), 1), len(index) - 1)
            lower = upper - 1
            share = (target - index[lower]) / (index[upper] - index[lower])
            weights.append([(lower, 1.0 - share), (upper, share)])
        if not weights:
            return self.rows[0][0], exact
        if len(weights) == 1:
            return sum(self.rows[0][column] * share for column, share in weights[0]), exact
        total = 0.0
        for row, row_share in weights[0]:
            for column, column_share in weights[1]:
                total += self.rows[row][column] * row_share * column_share
        return total, exact


# ----------------------------------------------------------------------------
# Arcs of one cell
# ----------------------------------------------------------------------------
CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}

CLOCK_SLEW = {"related_pin_transition", "input_net_transition"}
DATA_SLEW = {"constrained_pin_transition"}
LOAD = {"total_output_net_capacitance"}


def cell_pins(cell):
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        if bus.children("timing"):
            raise Unreadable(f"bus {bus.args[0]} has timing of its own")
        pins.extend(bus.children("pin"))
    return pins


def read_cell(path, cell_name):
    try:
        with open(path) as handle:
            library = parse(handle.read())
    except OSError as error:
        raise Unreadable(str(error)) from error
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = library.children("cell")
    if cell_name:
        cells = [cell for cell in cells if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise Unreadable(f"expected one cell {cell_name or ''}, found {len(cells)}")
    return cells[0], templates


def pin_load(pin, tables, wanted):
    """Table load and flat port load of an output: a load index that every
    delay table holds, nearest the one wanted."""
    indexes = [set(table.index("total_output_net_capacitance") or []) for table in tables]
    indexes = [index for index in indexes if index]
    if not indexes:
        return None, None
    common = set.intersection(*indexes) or set.union(*indexes)
    table_load = min(common, key=lambda load: (abs(load - wanted), load))
    # The load axis counts the pin's own capacitance, which is the first
    # index of every table, so the flat port carries the rest.
    own = float(pin.get("capacitance", 0.0))
    return table_load, max(table_load - own, 0.0)


def arcs(cell, templates, clock_slew, data_slew, wanted_load):
    rows = []
    skipped = {}
    for pin in cell_pins(cell):
        name = pin.args[0]
        direction = pin.get("direction", "")
        rows.append(("pin", name, direction))
        timing = pin.children("timing")
        delay_tables = []
        for group in timing:
            if group.get("timing_type") in EDGE_TYPES:
                delay_tables += [Table(table, templates) for table in group.groups
                                 if table.kind in ("cell_rise", "cell_fall")]
        table_load, port_load = pin_load(pin, delay_tables, wanted_load)
        if table_load is not None:
            rows.append(("load", name, f"{port_load:.4f}", f"{table_load:.4f}"))
        point = {variable: clock_slew for variable in CLOCK_SLEW}
        point.update({variable: data_slew for variable in DATA_SLEW})
        point.update({variable: table_load for variable in LOAD})

        edge_groups = {}
        for group in timing:
            kind = group.get("timing_type", "combinational")
            if kind in CLOCK_TYPES:
                skipped[kind] = skipped.get(kind, 0) + 1
                continue
            related = (group.get("related_pin") or "").split()
            if not related:
                raise Unreadable(f"pin {name} has a {kind} arc with no related pin")
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                for table in group.groups:
                    if table.kind not in ("rise_constraint", "fall_constraint"):
                        continue
                    value, exact = Table(table, templates).value(point)
                    transition = table.kind.split("_")[0]
                    for clock in related:
                        rows.append(("arc", name, clock, check, edge, transition, f"{value:.3f}",
                                     "exact" if exact else "interpolated"))
                continue
            if kind in EDGE_TYPES:
                for clock in related:
                    edge_groups.setdefault((clock, EDGE_TYPES[kind]), []).append(group)
                continue
            raise Unreadable(f"pin {name} has a {kind} arc, which this check cannot time")

        # Early and late arcs: the view marks the early group with an
        # sdf_cond. A single group serves both.
        for (clock, edge), groups in edge_groups.items():
            late = [group for group in groups if group.get("sdf_cond") is None]
            early = [group for group in groups if group.get("sdf_cond") is not None]
            if len(groups) == 1:
                sides = {"max": groups, "min": groups}
            elif len(late) == 1 and len(early) == 1:
                sides = {"max": late, "min": early}
            else:
                raise Unreadable(f"pin {name} has {len(groups)} {edge} arcs from {clock}")
            for side, chosen in sides.items():
                for table in chosen[0].groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    value, exact = Table(table, templates).value(point)
                    transition = table.kind.split("_")[1]
                    rows.append(("arc", name, clock, side, edge, transition, f"{value:.3f}",
                                 "exact" if exact else "interpolated"))
    for kind, count in sorted(skipped.items()):
        rows.append(("skipped", kind, str(count)))
    return rows


# ----------------------------------------------------------------------------
# Shifted copy
# ----------------------------------------------------------------------------
def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise Unreadable("unbalanced braces")


def shift_arc(text, pin, timing_type, delta):
    """The text with the tables of one timing group of a pin moved by delta."""
    match = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if not match:
        raise Unreadable(f"no pin {pin}")
    pin_end = closing_brace(text, match.end() - 1)
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.end():pin_end]):
        start = match.end() + timing.end() - 1
        end = closing_brace(text, start)
        block = text[start:end]
        if not re.search(rf"timing_type\s*:\s*{re.escape(timing_type)}\s*;", block):
            continue

        def moved(values):
            return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                          lambda number: f"{float(number.group()) + delta:g}", values.group())

        block = re.sub(r"values\s*\((.*?)\)\s*;", moved, block, flags=re.S)
        return text[:start] + block + text[end:]
    raise Unreadable(f"pin {pin} has no {timing_type} arc")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--cell", default="")
    parser.add_argument("--clock-slew", type=float, default=20.0)
    parser.add_argument("--data-slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=40.0)
    parser.add_argument("--shift", nargs=3, metavar=("PIN", "TIMING_TYPE", "PS"))
    parser.add_argument("--out", default="-")
    options = parser.parse_args()

    try:
        if options.shift:
            pin, timing_type, delta = options.shift
            with open(options.liberty) as handle:
                text = shift_arc(handle.read(), pin, timing_type, float(delta))
            with open(options.out, "w") as handle:
                handle.write(text)
            return 0
        cell, templates = read_cell(options.liberty, options.cell)
        rows = arcs(cell, templates, options.clock_slew, options.data_slew, options.load)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL liberty_arcs: {options.liberty}: {error}", file=sys.stderr)
        return 1
    if not any(row[0] == "arc" for row in rows):
        print(f"FAIL liberty_arcs: {options.liberty}: no arcs", file=sys.stderr)
        return 1

    output = sys.stdout if options.out == "-" else open(options.out, "w")
    for row in rows:
        print("\t".join(row), file=output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
