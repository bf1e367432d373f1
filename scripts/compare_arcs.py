"""Compare port arcs of a hand-off's timing models with sign-off's paths.

Usage: compare_arcs.py [LABEL=]HANDOFF_DIR [[LABEL=]HANDOFF_DIR ...]

For each corner of each hand-off folder, every worst path of sign-off's
setup.rpt and hold.rpt in func that starts at an input port is set beside the
setup or hold arc of that port in the corner's timing model:

  setup, sign-off: delay from the pin to the register, plus the register's
                   setup time, less the capture clock's arrival there
  hold, sign-off:  capture clock arrival plus hold time, less that delay
  model:           the arc's constraint at an ideal clock edge and at the
                   slew that the path had at the pin

It also lists each clock pin's capacitance and the least and greatest clock
tree path of each model. The tables are written as reStructuredText list
tables on standard output. The script stops with an error on any path or
Liberty group that it can't read, so a missing figure never shows as a blank.
"""
import bisect
import glob
import os
import re
import sys


class ReadError(Exception):
    pass


# LIBERTY
# A small reader for the groups that a timing model holds: nested groups,
# simple attributes and complex attributes with quoted lists.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    pos = 0
    while pos < len(text):
        m = TOKEN.match(text, pos)
        if not m:
            if text[pos:].strip():
                raise ReadError(f"Liberty: unreadable text at offset {pos}")
            return
        pos = m.end()
        if m.group(1) or m.group(4):
            continue
        yield m.group(2) or m.group(3) or m.group(5)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args[:1] == [name])]


def parse_liberty(path):
    toks = list(tokens(open(path).read()))
    pos = 0

    def unquote(t):
        return t[1:-1] if t.startswith('"') else t

    def statement():
        nonlocal pos
        name = toks[pos]
        pos += 1
        if toks[pos] == ":":
            value = toks[pos + 1]
            pos += 2
            if toks[pos] == ";":
                pos += 1
            return ("attr", name, unquote(value))
        if toks[pos] != "(":
            raise ReadError(f"Liberty {path}: unexpected '{toks[pos]}' after '{name}'")
        pos += 1
        args = []
        while toks[pos] != ")":
            if toks[pos] != ",":
                args.append(unquote(toks[pos]))
            pos += 1
        pos += 1
        if pos < len(toks) and toks[pos] == "{":
            pos += 1
            group = Group(name, args)
            while toks[pos] != "}":
                item = statement()
                if item[0] == "group":
                    group.groups.append(item[1])
                else:
                    group.attrs.setdefault(item[1], item[2])
            pos += 1
            return ("group", group)
        if pos < len(toks) and toks[pos] == ";":
            pos += 1
        return ("attr", name, args)

    kind, library = statement()
    if kind != "group" or library.kind != "library":
        raise ReadError(f"Liberty {path}: no library group")
    return library


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(v) for v in value.replace("\\", "").split(",") if v.strip()]


def interpolate(axis, values, x):
    """Linear inter- or extrapolation on one axis."""
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def table_value(library, table, point):
    """Value of a table group at point, a dict from template variable to value."""
    template = library.find("lu_table_template", table.args[0]) if table.args else []
    if table.args and table.args[0] == "scalar":
        return numbers(table.attrs["values"])[0]
    if not template:
        raise ReadError(f"Liberty: no template '{table.args}'")
    variables = [template[0].attrs[k] for k in ("variable_1", "variable_2") if k in template[0].attrs]
    axes = [numbers(table.attrs.get(f"index_{i + 1}", template[0].attrs.get(f"index_{i + 1}")))
            for i in range(len(variables))]
    values = numbers(table.attrs["values"])
    for v in variables:
        if v not in point:
            raise ReadError(f"Liberty: no value given for '{v}'")
    if len(variables) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    rows = [values[r * len(axes[1]):(r + 1) * len(axes[1])] for r in range(len(axes[0]))]
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ReadError(f"Liberty: {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def constraint(library, pin, kind, clock, data_edge, slew):
    arcs = [t for t in pin.find("timing")
            if t.attrs.get("timing_type") == f"{kind}_rising" and t.attrs.get("related_pin") == clock]
    if len(arcs) != 1:
        raise ReadError(f"model: {len(arcs)} {kind}_rising arcs on {pin.args[0]} from {clock}")
    tables = arcs[0].find(f"{data_edge}_constraint")
    if len(tables) != 1:
        raise ReadError(f"model: no {data_edge}_constraint of {kind} on {pin.args[0]}")
    return table_value(library, tables[0], {"related_pin_transition": 0.0, "constrained_pin_transition": slew})


def clock_pin(library, pin):
    if "capacitance" not in pin.attrs:
        raise ReadError(f"model: no capacitance on {pin.args[0]}")
    cap = float(pin.attrs["capacitance"])
    tree = {}
    for kind in ("min", "max"):
        arcs = [t for t in pin.find("timing") if t.attrs.get("timing_type") == f"{kind}_clock_tree_path"]
        if not arcs:
            raise ReadError(f"model: no {kind}_clock_tree_path on {pin.args[0]}")
        values = []
        for arc in arcs:
            for edge in ("cell_rise", "cell_fall"):
                for table in arc.find(edge):
                    values.append(table_value(library, table, {"input_net_transition": 0.0}))
        if not values:
            raise ReadError(f"model: empty {kind}_clock_tree_path on {pin.args[0]}")
        tree[kind] = min(values) if kind == "min" else max(values)
    return cap, tree["min"], tree["max"]


# SIGN-OFF REPORTS
# Each path runs from 'Startpoint:' to its slack line. Lines of a path hold
# the columns of its header (fanout, cap, slew, delay, time), an optional
# edge and a description.
def parse_paths(path):
    text = open(path).read()
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    if not blocks:
        raise ReadError(f"{path}: no path")
    paths = []
    for block in blocks:
        start = block.split("\n", 1)[0]
        port = re.match(r"(\S+) \(input port clocked by (\S+)\)", start)
        header = re.search(r"(?m)^(.*Delay.*Time.*Description.*)$", block)
        if not header:
            raise ReadError(f"{path}: a path without a column header")
        columns = header.group(1).split()
        lines = block[header.end():].splitlines()
        rows = []
        for line in lines:
            if re.match(r"^\s*-+\s*$", line) or not line.strip():
                continue
            if re.search(r"\bslack\b", line):
                rows.append(("slack", line))
                break
            rows.append(("line", line))
        if port:
            paths.append(read_path(path, port.group(1), port.group(2), columns, rows))
    return paths


NUM = r"-?\d+\.\d+"


def read_path(report, port, clock, columns, rows):
    """The figures of one path from an input port, by the line's description.

    The launch part runs to 'data arrival time'. The capture part starts at
    the capture edge ('clock NAME (rise edge)'); its last line with an edge
    before the uncertainty is the register's clock pin.
    """
    if columns[-3:] != ["Delay", "Time", "Description"] or "Slew" not in columns:
        raise ReadError(f"{report}: columns {columns}, expected ... Slew Delay Time Description")
    slew_column = columns.index("Slew") - len(columns) + 1   # counted from Time
    result = {"port": port, "clock": clock}
    section = "launch"
    for kind, line in rows:
        if kind == "slack":
            break
        nums = re.findall(rf"(?<![\w\[]){NUM}(?![\w\]])", line)
        desc = re.sub(rf"^\s*(({NUM}|\d+)\s+)*", "", line).strip()
        edge = None
        m = re.match(r"^([\^v])\s+(.*)$", desc)
        if m:
            edge, desc = m.group(1), m.group(2)
        if desc.startswith("data arrival time"):
            result["arrival"] = float(nums[-1])
            section = "capture"
            continue
        if desc.startswith("data required time"):
            break
        if section == "launch":
            if desc == f"{port} (in)":
                result["pin_time"] = float(nums[-1])
                result["edge"] = "rise" if edge == "^" else "fall"
                result["slew"] = float(nums[slew_column])
            continue
        if re.match(r"clock \S+ \((rise|fall) edge\)", desc):
            result["edge_time"] = float(nums[-1])
        elif desc.startswith("library setup time") or desc.startswith("library hold time"):
            result["lib"] = float(nums[0])
            result["check"] = "setup" if "setup" in desc else "hold"
        elif desc.startswith("clock uncertainty") or desc.startswith("clock reconvergence"):
            section = "checks"
        elif edge and section == "capture":
            result["clock_pin_time"] = float(nums[-1])
    for key in ("arrival", "pin_time", "edge", "slew", "edge_time", "clock_pin_time", "lib", "check"):
        if key not in result:
            raise ReadError(f"{report}: path from {port} has no {key}")
    capture = result["clock_pin_time"] - result["edge_time"]
    delay = result["arrival"] - result["pin_time"]
    if result["check"] == "setup":
        # the report gives the setup time as a negative increment
        result["signoff"] = delay - result["lib"] - capture
    else:
        result["signoff"] = capture + result["lib"] - delay
    return result


CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]


def main(folders):
    if not folders:
        raise ReadError("no hand-off folder given")
    out = []
    for argument in folders:
        label, _, folder = argument.rpartition("=")
        label = label or os.path.normpath(folder)
        defs = glob.glob(os.path.join(folder, "*.def"))
        if not defs:
            raise ReadError(f"{folder}: no DEF")
        top = os.path.basename(defs[0])[:-len(".def")]
        arcs, clocks = [], []
        for short, corner in CORNERS:
            lib_file = os.path.join(folder, f"{top}_{corner}.lib")
            if not os.path.exists(lib_file):
                raise ReadError(f"{folder}: no {top}_{corner}.lib")
            library = parse_liberty(lib_file)
            if library.attrs.get("capacitive_load_unit") != ["1", "pF"] or library.attrs.get("time_unit") != "1ns":
                raise ReadError(f"{lib_file}: units other than 1 pF and 1 ns")
            pins = model_pins(library)
            for clock in ("clk", "axi_clk"):
                if clock not in pins:
                    raise ReadError(f"{lib_file}: no clock pin {clock}")
            clocks.append((short, clock_pin(library, pins["clk"]), clock_pin(library, pins["axi_clk"])))
            seen = set()
            for check in ("setup", "hold"):
                report = os.path.join(folder, "timing", "func", corner, f"{check}.rpt")
                if not os.path.exists(report):
                    raise ReadError(f"{folder}: no timing/func/{corner}/{check}.rpt")
                for p in parse_paths(report):
                    key = (p["port"], p["check"])
                    if key in seen:
                        continue
                    seen.add(key)
                    if p["port"] not in pins:
                        raise ReadError(f"{lib_file}: no pin {p['port']}")
                    model = constraint(library, pins[p["port"]], p["check"], p["clock"], p["edge"], p["slew"])
                    arcs.append((short, p, model))
        out.append((label, arcs, clocks))
    for name, arcs, clocks in out:
        print(f".. list-table:: Port arcs, {name}")
        print("   :header-rows: 1")
        print("   :widths: 10 20 16 18 18 18\n")
        row("corner", "port", "arc", "sign-off", "model", "model less sign-off")
        for short, p, model in arcs:
            row(short, f"``{p['port']}``", f"{p['check']}, {p['edge']}", f"{p['signoff']:.3f} ns",
                f"{model:.3f} ns", f"{model - p['signoff']:+.3f} ns")
        print()
        print(f".. list-table:: Clock pins, {name}")
        print("   :header-rows: 1")
        print("   :widths: 14 18 22 18 22\n")
        row("corner", "``clk`` pin", "``clk`` insertion", "``axi_clk`` pin", "``axi_clk`` insertion")
        for short, c, a in clocks:
            row(short, f"{c[0] * 1000:.1f} fF", f"{c[1]:.3f} to {c[2]:.3f} ns",
                f"{a[0] * 1000:.1f} fF", f"{a[1]:.3f} to {a[2]:.3f} ns")
        print()


def row(*cells):
    print(f"   * - {cells[0]}")
    for cell in cells[1:]:
        print(f"     - {cell}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"compare_arcs: {error}", file=sys.stderr)
        sys.exit(1)
