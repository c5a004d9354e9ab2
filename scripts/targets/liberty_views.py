import argparse
import re

from readers import InputError, read_text, run_check, verdict

# LIBERTY
# The whole file is read as groups, simple attributes and complex attributes. Every token must fit
# one of them, so a cut or garbled view stops the reader.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,]))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                return tokens
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot parse near '{' '.join(rest[:40].split())}'")
        position = match.end()
        comment, continuation, string, word, mark = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            tokens.append(("word", string[1:-1]))
        elif word is not None:
            tokens.append(("word", word))
        else:
            tokens.append(("mark", mark))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise InputError(f"{self.path}: expected {value or kind} at token {self.index}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def arguments(self):
        self.take("mark", "(")
        values = []
        while self.peek()[1] != ")":
            values.append(self.take("word"))
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        return values

    def statement(self, parent):
        name = self.take("word")
        if self.peek()[1] == ":":
            self.take()
            value = self.take("word")
            self.take("mark", ";")
            parent.attributes[name] = value
            return
        values = self.arguments()
        if self.peek()[1] == ";":
            self.take()
            parent.attributes[name] = values
            return
        group = Group(name, values)
        self.take("mark", "{")
        while self.peek()[1] != "}":
            self.statement(group)
        self.take("mark", "}")
        parent.groups.append(group)


def read_liberty(path):
    parser = Parser(tokenize(read_text(path), path), path)
    root = Group("file", [])
    while parser.peek()[0] is not None:
        parser.statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


# TABLES
def numbers(text, path, where):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{path}: {where} holds a value that is no number")


def lookup(library, table, point, path, where):
    # Bilinear interpolation on the table's own or its template's indices, with the point given by
    # variable name; a scalar table is its one value.
    if table.names == ["scalar"]:
        return numbers(table.attributes["values"][0], path, where)[0]
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    template = templates.get(table.names[0])
    if template is None:
        raise InputError(f"{path}: {where} names the unknown template {table.names[0]}")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        source = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if source is None:
            raise InputError(f"{path}: {where} has no index_{number}")
        if variable not in point:
            raise InputError(f"{path}: {where} is indexed by {variable}, which the check does not set")
        axes.append((numbers(source[0], path, where), point[variable]))
    rows = [numbers(row, path, where) for row in table.attributes.get("values", [])]
    size = len(axes[1][0]) if len(axes) == 2 else len(axes[0][0])
    if len(axes) == 1:
        rows = [sum(rows, [])]
    if not rows or any(len(row) != size for row in rows) or (len(axes) == 2 and len(rows) != len(axes[0][0])):
        raise InputError(f"{path}: {where} does not match its indices")

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, sum(1 for entry in index if entry <= value) - 1))
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    if len(axes) == 1:
        low, high, weight = bracket(*axes[0])
        return rows[0][low] + weight * (rows[0][high] - rows[0][low])
    row_low, row_high, row_weight = bracket(*axes[0])
    column_low, column_high, column_weight = bracket(*axes[1])

    def along(row):
        return rows[row][column_low] + column_weight * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_weight * (along(row_high) - along(row_low))


# PINS AND ARCS
def cell_pins(cell):
    pins = {}
    for group in cell.children("pin"):
        pins[group.names[0]] = group
    for bus in cell.children("bus"):
        for group in bus.children("pin"):
            pins[group.names[0]] = group
    return pins


def arc_value(library, pin, row, path):
    kind, name, clock, edge, load = row["kind"], row["pin"], row["clock"], row["edge"], row["load_ff"]
    where = f"pin {name}"
    timings = [group for group in pin.children("timing") if group.attributes.get("related_pin") == clock]
    if kind in ("setup", "hold"):
        wanted = [group for group in timings if group.attributes.get("timing_type") == f"{kind}_rising"]
        table_kind = f"{edge}_constraint"
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    else:
        # The group with an sdf_cond holds the early delays, the other the late ones.
        wanted = [group for group in timings if group.attributes.get("timing_type") == "rising_edge"
                  and ("sdf_cond" in group.attributes) == (kind == "early")]
        table_kind = f"cell_{edge}"
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": float(load)}
    if len(wanted) != 1:
        raise InputError(f"{path}: {where} has {len(wanted)} {kind} arcs from {clock}, not one")
    tables = wanted[0].children(table_kind)
    if len(tables) != 1:
        raise InputError(f"{path}: {where} has no {table_kind} table in its {kind} arc")
    return lookup(library, tables[0], point, path, f"{where} {kind} {table_kind}")


HEADER = ["kind", "pin", "clock", "edge", "load_ff", "value_ps"]


def read_arcs(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path} does not begin with its header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        row = dict(zip(HEADER, fields))
        if row["kind"] not in ("setup", "hold", "late", "early") or row["edge"] not in ("rise", "fall"):
            raise InputError(f"{path}:{number}: unknown arc '{row['kind']} {row['edge']}'")
        try:
            row["value_ps"] = float(row["value_ps"])
            if row["kind"] in ("late", "early"):
                float(row["load_ff"])
        except ValueError:
            raise InputError(f"{path}:{number}: a figure is no number")
        rows.append(row)
    if not rows:
        raise InputError(f"{path} holds no arc")
    return rows


def check(args):
    library = read_liberty(args.liberty)
    if library.names != [args.library]:
        raise InputError(f"{args.liberty} is library {' '.join(library.names)}, not {args.library}")
    if library.attributes.get("time_unit") != "1ps":
        raise InputError(f"{args.liberty}: time unit {library.attributes.get('time_unit')}, not 1ps")
    cells = [cell for cell in library.children("cell") if cell.names == [args.cell]]
    if len(cells) != 1:
        raise InputError(f"{args.liberty} has no single cell {args.cell}")
    pins = cell_pins(cells[0])
    rows = read_arcs(args.arcs)
    passed = True
    worst = 0.0
    for row in rows:
        if row["pin"] not in pins:
            raise InputError(f"{args.liberty}: cell {args.cell} has no pin {row['pin']}")
        view = arc_value(library, pins[row["pin"]], row, args.liberty)
        own = row["value_ps"]
        tolerance = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(own))
        difference = view - own
        worst = max(worst, abs(difference))
        good = abs(difference) <= tolerance
        passed &= good
        print(f"{'ok  ' if good else 'MISS'} {row['kind']:5} {row['edge']:4} {row['pin']:16} {row['clock']:9} "
              f"view {view:9.2f} ps, own {own:9.2f} ps, difference {difference:+7.2f} ps")
    limit = f"each within {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%"
    return verdict(f"liberty_{args.library}", passed, f"{len(rows)} arcs, worst {worst:.2f} ps", limit)


def main():
    parser = argparse.ArgumentParser(description="A partition's Liberty view against its own timing")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--library", required=True, help="the library name that the view must carry")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--arcs", required=True, help="table of the partition's own timing session")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    args = parser.parse_args()
    run_check(f"liberty_{args.library}", f"arcs within {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%",
              lambda: check(args))


if __name__ == "__main__":
    main()
