import bisect
import concurrent.futures
import glob
import hashlib
import os
import re
import subprocess
import sys


class ReadError(Exception):
    pass


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "stub_pair_filter"
CORNERS = [("ss", "ss_100C_1v60", "slow"), ("tt", "tt_025C_1v80", "typical"), ("ff", "ff_n40C_1v95", "fast")]
# Every port but the two clocks
INPUTS = "stub_* bx_zero pair_ready s_axi_* scan_in* scan_en test_mode rst_n axi_rst_n"
OUTPUTS = "pair_valid pair_data* s_axi_* scan_out*"
GROUPS = [("stub_valid", "stub_valid*"), ("stub_data", "stub_data*"), ("stub_bx", "stub_bx*"),
          ("bx_zero", "bx_zero"), ("pair_ready", "pair_ready"), ("s_axi inputs", "s_axi_*:in"),
          ("scan_in", "scan_in*"), ("scan_en", "scan_en"), ("test_mode", "test_mode"),
          ("rst_n", "rst_n"), ("axi_rst_n", "axi_rst_n"),
          ("pair_valid", "pair_valid"), ("pair_data", "pair_data*"), ("s_axi outputs", "s_axi_*:out"),
          ("scan_out", "scan_out*")]
TOLERANCE = 0.001   # ns, own run against sign-off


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
    try:
        return read_liberty(path)
    except IndexError:
        raise ReadError(f"Liberty {path}: ends inside a group")
    except ReadError as error:
        raise ReadError(f"{path}: {error}")


def read_liberty(path):
    text = open(path).read()
    toks = list(tokens(text))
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
    # The model keeps the early times of a clock-to-output arc in a second
    # timing group, the one marked by an sdf_cond.
    library.early_in_sdf_cond = re.search(r"^\s*sdf_cond\s*:", text, re.M) is not None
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


def constraint(library, pin, kind, clock, data_edge, clock_slew, slew):
    arcs = [t for t in pin.find("timing")
            if t.attrs.get("timing_type") == f"{kind}_rising" and t.attrs.get("related_pin") == clock]
    if len(arcs) != 1:
        raise ReadError(f"model: {len(arcs)} {kind}_rising arcs on {pin.args[0]} from {clock}")
    tables = arcs[0].find(f"{data_edge}_constraint")
    if len(tables) != 1:
        raise ReadError(f"model: no {data_edge}_constraint of {kind} on {pin.args[0]}")
    return table_value(library, tables[0], {"related_pin_transition": clock_slew, "constrained_pin_transition": slew})


def output_delay(library, pin, side, clock, data_edge, clock_slew, load):
    if not library.early_in_sdf_cond:
        raise ReadError("model: no word on where the early times of its output arcs stand")
    arcs = [t for t in pin.find("timing")
            if t.attrs.get("timing_type") == "rising_edge" and t.attrs.get("related_pin") == clock
            and ("sdf_cond" in t.attrs) == (side == "min")]
    if len(arcs) != 1:
        raise ReadError(f"model: {len(arcs)} {side} rising_edge arcs on {pin.args[0]} from {clock}")
    tables = arcs[0].find(f"cell_{data_edge}")
    if len(tables) != 1:
        raise ReadError(f"model: no cell_{data_edge} of {side} on {pin.args[0]}")
    return table_value(library, tables[0], {"input_net_transition": clock_slew, "total_output_net_capacitance": load})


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


# TIMING REPORTS
# Each path runs from 'Startpoint:' to its slack line. A line holds the
# columns of the header, an optional edge and a description.
def split_paths(text, report):
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    paths = []
    for block in blocks:
        # A long name puts the startpoint's kind on a line of its own.
        start = " ".join(block.split("Endpoint: ", 1)[0].split())
        end = re.search(r"(?m)^Endpoint: (\S+)(.*)$", block)
        path_type = re.search(r"(?m)^Path Type: (max|min)$", block)
        header = re.search(r"(?m)^(.*Delay.*Time.*Description.*)$", block)
        if not end or not path_type:
            raise ReadError(f"{report}: a path without its endpoint or type")
        if not header:
            raise ReadError(f"{report}: a path without a column header")
        columns = header.group(1).split()
        rows = []
        for line in block[header.end():].splitlines():
            if re.match(r"^\s*-+\s*$", line) or not line.strip():
                continue
            if re.search(r"\bslack\b", line):
                rows.append(("slack", line))
                break
            rows.append(("line", line))
        else:
            raise ReadError(f"{report}: a path without a slack line")
        endpoint_line = end.group(2)
        if endpoint_line.strip() == "":
            endpoint_line = block[end.end():].split("\n", 2)[1]
        paths.append((start, end.group(1), endpoint_line, path_type.group(1), columns, rows))
    return paths


# Paths from a clocked input port or to an output port
def parse_paths(path):
    text = open(path).read()
    blocks = split_paths(text, path)
    if not blocks:
        raise ReadError(f"{path}: no path")
    return [p for p in (read_block(path, *b) for b in blocks) if p]


def read_block(report, start, end, endpoint_line, path_type, columns, rows):
    port_in = re.match(r"(\S+) \(input port clocked by (\S+)\)", start)
    port_out = re.match(r"\(output port clocked by (\S+)\)", endpoint_line.strip())
    if port_in and not port_out:
        capture = re.search(r"clocked by (\S+)\)", endpoint_line)
        if not capture:
            raise ReadError(f"{report}: path from {port_in.group(1)} ends at {end}, which no clock captures")
        return read_input_path(report, port_in.group(1), capture.group(1), columns, rows)
    if port_out and not port_in:
        launch = re.search(r"clocked by (\S+)\)", start)
        if not launch:
            return None
        return read_output_path(report, end, launch.group(1), path_type, columns, rows)
    if port_in and port_out:
        raise ReadError(f"{report}: a path from {port_in.group(1)} straight to {end}, which the comparison does not cover")
    return None


NUM = r"-?\d+\.\d+"


def path_lines(report, columns, rows):
    if columns[-3:] != ["Delay", "Time", "Description"] or "Slew" not in columns:
        raise ReadError(f"{report}: columns {columns}, expected ... Slew Delay Time Description")
    lines = []
    for kind, line in rows:
        nums = re.findall(rf"(?<![\w\[]){NUM}(?![\w\]])", line)
        desc = re.sub(rf"^\s*(({NUM}|\d+)\s+)*", "", line).strip()
        edge = None
        m = re.match(r"^([\^v])\s+(.*)$", desc)
        if m:
            edge, desc = m.group(1), m.group(2)
        lines.append((kind, nums, edge, desc))
    return lines


def slack_of(lines):
    slack = [nums for kind, nums, edge, desc in lines if kind == "slack"]
    if len(slack) != 1 or not slack[0]:
        return {}
    return {"slack": float(slack[0][0])}


# The launch part runs to 'data arrival time'. In the capture part the first
# line with an edge is the clock port, and the last one before the uncertainty
# is the register's clock pin.
def read_input_path(report, port, clock, columns, rows):
    slew_column = columns.index("Slew") - len(columns) + 1   # counted from Time
    result = {"port": port, "clock": clock, "direction": "in"}
    lines = path_lines(report, columns, rows)
    result.update(slack_of(lines))
    section = "launch"
    for kind, nums, edge, desc in lines:
        if kind == "slack":
            break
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
            if "clock_port_time" not in result:
                if not desc.endswith(" (in)"):
                    raise ReadError(f"{report}: path from {port}: the capture clock starts at '{desc}', no port")
                result["clock_port_time"] = float(nums[-1])
                result["clock_slew"] = float(nums[slew_column])
            result["clock_pin_time"] = float(nums[-1])
    for key in ("arrival", "pin_time", "edge", "slew", "edge_time", "clock_port_time", "clock_slew",
                "clock_pin_time", "lib", "check", "slack"):
        if key not in result:
            raise ReadError(f"{report}: path from {port} has no {key}")
    capture = result["clock_pin_time"] - result["clock_port_time"]
    delay = result["arrival"] - result["pin_time"]
    if result["check"] == "setup":
        # the report gives the setup time as a negative increment
        result["signoff"] = delay - result["lib"] - capture
    else:
        result["signoff"] = capture + result["lib"] - delay
    return result


# The first line with an edge is the launch clock's arrival at the clock port.
def read_output_path(report, port, clock, path_type, columns, rows):
    slew_column = columns.index("Slew") - len(columns) + 1
    result = {"port": port, "clock": clock, "direction": "out",
              "check": "setup" if path_type == "max" else "hold"}
    lines = path_lines(report, columns, rows)
    result.update(slack_of(lines))
    for kind, nums, edge, desc in lines:
        if kind == "slack" or desc.startswith("data arrival time"):
            break
        if re.match(r"clock \S+ \((rise|fall) edge\)", desc):
            result.setdefault("edge_time", float(nums[-1]))
        elif edge and "clock_port_time" not in result:
            if not desc.endswith(" (in)"):
                raise ReadError(f"{report}: path to {port}: the launch clock starts at '{desc}', no port")
            result["clock_port_time"] = float(nums[-1])
            result["clock_slew"] = float(nums[slew_column])
        elif edge and desc == f"{port} (out)":
            result["out_time"] = float(nums[-1])
            result["edge"] = "rise" if edge == "^" else "fall"
    for key in ("edge_time", "clock_port_time", "clock_slew", "out_time", "edge", "slack"):
        if key not in result:
            raise ReadError(f"{report}: path to {port} has no {key}")
    result["signoff"] = result["out_time"] - result["clock_port_time"]
    return result


# A line 'Request: CHECK DIRECTION PORT EDGE' stands before the paths of each
# request, which give {(check, port, edge): paths}, or the port's direction
# where the answer is 'No paths found.'.
def read_own(path):
    text = open(path).read()
    parts = re.split(r"(?m)^Request: ", text)
    if parts[0].strip():
        raise ReadError(f"{path}: text ahead of the first request")
    found = {}
    for part in parts[1:]:
        head, _, body = part.partition("\n")
        words = head.split()
        if len(words) != 4 or words[0] not in ("setup", "hold") or words[1] not in ("in", "out") \
                or words[3] not in ("rise", "fall"):
            raise ReadError(f"{path}: unreadable request '{head}'")
        check, direction, port, edge = words
        if body.strip() == "No paths found.":
            found[(check, port, edge)] = direction
            continue
        blocks = split_paths(body, path)
        paths = [read_block(path, *b) for b in blocks]
        # A path that no clock launches, such as a reset's bound, is left out,
        # and a request with only such paths counts as one without a path.
        for b, p in zip(blocks, paths):
            if p is None and not (direction == "in" and b[0] == f"{port} (input port)"
                                  or direction == "out" and "clocked by" not in b[0]):
                raise ReadError(f"{path}: request '{head}' answered by an unreadable path from {b[0]}")
        paths = [p for p in paths if p]
        if not blocks:
            raise ReadError(f"{path}: request '{head}' without a path of the port")
        if not paths:
            found[(check, port, edge)] = direction
            continue
        for p in paths:
            if p["port"] != port or p["edge"] != edge or p["check"] != check or p["direction"] != direction:
                raise ReadError(f"{path}: request '{head}' answered by a {p['check']} path of {p['port']} {p['edge']}")
        found[(check, port, edge)] = paths
    if not found:
        raise ReadError(f"{path}: no request")
    return found


# OWN RUN
# Sign-off's timing session, in scripts/port_timing.tcl
PORT_TIMING = os.path.join(ROOT, "scripts", "port_timing.tcl")


def digest(paths, extra):
    checksum = hashlib.sha256(extra.encode())
    for path in paths:
        checksum.update(path.encode())
        with open(path, "rb") as f:
            for chunk in iter(lambda: f.read(1 << 20), b""):
                checksum.update(chunk)
    return checksum.hexdigest()


# Reports reused while their inputs' checksum matches
def own_run(folder, work, corner, role):
    pdk, flow = os.environ.get("PDK_ROOT", "/opt/pdk"), os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow, "platforms", "sky130hd")
    kit = os.path.join(pdk, "sky130A", "libs.ref")
    sram = "sky130_sram_1kbyte_1rw1r_32x256_8"
    lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
            os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
            os.path.join(kit, "sky130_sram_macros", "lef", f"{sram}.lef")]
    libs = [os.path.join(kit, "sky130_fd_sc_hd", "lib", f"sky130_fd_sc_hd__{corner}.lib"),
            os.path.join(kit, "sky130_sram_macros", "lib", f"{sram}_TT_1p8V_25C.lib")]
    def_file = os.path.join(folder, f"{TOP}.def")
    spef = os.path.join(folder, f"{TOP}_{corner}.spef")
    sdc = ["constraints/func.sdc"]
    sdc_files = sorted(glob.glob(os.path.join(ROOT, "constraints", "*.sdc"))) + ["/opt/signoff/sdc.tcl"]
    for f in lefs + libs + [def_file, spef] + sdc_files:
        if not os.path.exists(f):
            raise ReadError(f"own run: no {f}")
    out = os.path.join(work, corner)
    os.makedirs(out, exist_ok=True)
    stamp = digest(lefs + libs + [def_file, spef, PORT_TIMING] + sdc_files, INPUTS + OUTPUTS + corner + role)
    stamp_file = os.path.join(out, "inputs.sha256")
    reports = [os.path.join(out, f"{c}.rpt") for c in ("setup", "hold")]
    if os.path.exists(stamp_file) and open(stamp_file).read().strip() == stamp and all(map(os.path.exists, reports)):
        return out
    for f in reports + [stamp_file]:
        if os.path.exists(f):
            os.remove(f)
    script = PORT_TIMING
    env = dict(os.environ, ARCS_LEFS=" ".join(lefs), ARCS_DEF=def_file, ARCS_SPEF=spef, ARCS_LIBS=" ".join(libs),
               ARCS_SDC=" ".join(sdc), ARCS_ROOT=ROOT, ARCS_OUT=out, ARCS_CORNER=corner, ARCS_ROLE=role,
               ARCS_INPUTS=INPUTS, ARCS_OUTPUTS=OUTPUTS)
    with open(os.path.join(out, "run.log"), "w") as log:
        rc = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script],
                             cwd=out, env=env, stdout=log, stderr=subprocess.STDOUT)
    if rc != 0 or not all(map(os.path.exists, reports)):
        raise ReadError(f"own run: openroad failed at {corner}, see {out}/run.log")
    with open(stamp_file, "w") as f:
        f.write(stamp + "\n")
    return out


# The own run's paths of every port at each corner: {corner: {(check, port,
# edge): paths, or the direction where there is no clocked path}}
def own_paths(label, folder, work):
    with concurrent.futures.ThreadPoolExecutor(3) as pool:
        runs = dict(zip([c for _, c, _ in CORNERS],
                        pool.map(lambda c: own_run(folder, os.path.join(work, label), c[1], c[2]), CORNERS)))
    paths = {}
    for _, corner, _ in CORNERS:
        paths[corner] = {}
        for check in ("setup", "hold"):
            paths[corner].update(read_own(os.path.join(runs[corner], f"{check}.rpt")))
    return runs, paths


# The worst path to each clock of one request's paths
def worst_by_clock(paths):
    for clock in sorted({q["clock"] for q in paths}):
        yield clock, min((q for q in paths if q["clock"] == clock), key=lambda q: q["slack"])


# COMPARISON
def group_of(port, direction):
    for name, pattern in GROUPS:
        glob_part, _, side = pattern.partition(":")
        if re.fullmatch(re.escape(glob_part).replace(r"\*", ".*"), port) and side in ("", direction):
            return name
    raise ReadError(f"port {port} is in no group")


def model_figure(library, pins, p, load):
    if p["port"] not in pins:
        raise ReadError(f"model: no pin {p['port']}")
    pin = pins[p["port"]]
    if p["direction"] == "in":
        return constraint(library, pin, p["check"], p["clock"], p["edge"], p["clock_slew"], p["slew"])
    side = "max" if p["check"] == "setup" else "min"
    # The load axis starts at the pin's own capacitance, the net inside the
    # block. OpenSTA counts that capacitance into the net's load, so the chip's
    # total is the pin's capacitance plus the load outside.
    if "capacitance" not in pin.attrs:
        raise ReadError(f"model: no capacitance on {p['port']}")
    return output_delay(library, pin, side, p["clock"], p["edge"], p["clock_slew"],
                        float(pin.attrs["capacitance"]) + load)


# The model's pessimism, negative where it is optimistic
def margin(p, model):
    if p["direction"] == "out" and p["check"] == "hold":
        return p["signoff"] - model
    return model - p["signoff"]


# pF, from the SDC
def output_load():
    text = open(os.path.join(ROOT, "constraints", "common.sdc")).read()
    m = re.search(r"(?m)^set_load\s+(\S+)\s+\[all_outputs\]", text)
    if not m:
        raise ReadError("constraints/common.sdc: no set_load on [all_outputs]")
    return float(m.group(1))


def compare_folder(label, folder, work):
    defs = glob.glob(os.path.join(folder, "*.def"))
    if len(defs) != 1:
        raise ReadError(f"{folder}: {len(defs)} DEF files, one expected")
    if os.path.basename(defs[0]) != f"{TOP}.def":
        raise ReadError(f"{folder}: the DEF is no {TOP}.def")
    load = output_load()
    libraries = {}
    for short, corner, _ in CORNERS:
        lib_file = os.path.join(folder, f"{TOP}_{corner}.lib")
        if not os.path.exists(lib_file):
            raise ReadError(f"{folder}: no {TOP}_{corner}.lib")
        library = parse_liberty(lib_file)
        if library.attrs.get("capacitive_load_unit") != ["1", "pF"] or library.attrs.get("time_unit") != "1ns":
            raise ReadError(f"{lib_file}: units other than 1 pF and 1 ns")
        libraries[corner] = library
        for check in ("setup", "hold"):
            if not os.path.exists(os.path.join(folder, "timing", "func", corner, f"{check}.rpt")):
                raise ReadError(f"{folder}: no timing/func/{corner}/{check}.rpt")
    # Sign-off's worst path of each port, check, edge and clock. The reports
    # are read ahead of the own run, so a broken one stops the script at once.
    signoff_paths = {}
    for short, corner, _ in CORNERS:
        signoff_paths[corner] = {}
        for check in ("setup", "hold"):
            report = os.path.join(folder, "timing", "func", corner, f"{check}.rpt")
            for p in parse_paths(report):
                if p["check"] != check:
                    raise ReadError(f"{report}: a {p['check']} path")
                key = (p["check"], p["port"], p["edge"], p["clock"])
                if key not in signoff_paths[corner] or p["slack"] < signoff_paths[corner][key]["slack"]:
                    signoff_paths[corner][key] = p
    runs, own_all = own_paths(label, folder, work)
    arcs, clocks, checked = [], [], []
    for short, corner, _ in CORNERS:
        library = libraries[corner]
        pins = model_pins(library)
        for clock in ("clk", "axi_clk"):
            if clock not in pins:
                raise ReadError(f"{folder}: no clock pin {clock}")
        clocks.append((short, clock_pin(library, pins["clk"]), clock_pin(library, pins["axi_clk"])))
        own = own_all[corner]
        reported = {key: p for key, p in signoff_paths[corner].items() if key[:3] in own}
        # Sign-off's paths found again, or beaten by a worse one
        for key, p in sorted(reported.items()):
            found = own[key[:3]]
            mine = [] if isinstance(found, str) else [q for q in found if q["clock"] == key[3]]
            if not mine:
                raise ReadError(f"own run at {corner}: no {key[0]} path of {key[1]} {key[2]}, which sign-off reports")
            q = min(mine, key=lambda q: q["slack"])
            same = abs(q["signoff"] - p["signoff"]) < TOLERANCE and abs(q["slack"] - p["slack"]) < TOLERANCE
            if not same and not q["slack"] < p["slack"] - TOLERANCE:
                raise ReadError(f"own run at {corner}: {key[0]} of {key[1]} {key[2]} gives {q['signoff']:.4f} ns "
                                f"(slack {q['slack']:.4f}), sign-off {p['signoff']:.4f} ns (slack {p['slack']:.4f})")
            checked.append((short, key, p, q, same))
        for (check, port, edge), paths in sorted(own.items()):
            if isinstance(paths, str):
                arcs.append((short, check, port, edge, paths, None, None))
                continue
            for clock, q in worst_by_clock(paths):
                key = (check, port, edge, clock)
                source = "own run"
                if key in reported and abs(reported[key]["signoff"] - q["signoff"]) < TOLERANCE:
                    q, source = reported[key], "sign-off"
                model = model_figure(library, pins, q, load)
                arcs.append((short, check, port, edge, q, model, source))
    return arcs, clocks, checked


# FIGURES
# The own run's figure of each port, check, edge and clock, from its worst
# path, for the hand-off session to hold its models against: CORNER/figures.tsv
# with the columns check, port, edge, clock, figure (ns), clock pin slew and
# pin slew (ns, '-' for an output), and a clock of '-' where the port has no
# clocked path for that check and edge.
def write_figures(label, folder, work):
    runs, own_all = own_paths(label, folder, work)
    for _, corner, _ in CORNERS:
        lines = []
        for (check, port, edge), paths in sorted(own_all[corner].items()):
            if isinstance(paths, str):
                lines.append(f"{check}\t{port}\t{edge}\t-\t-\t-\t-")
                continue
            for clock, q in worst_by_clock(paths):
                slew = f"{q['slew']:.4f}" if q["direction"] == "in" else "-"
                lines.append(f"{check}\t{port}\t{edge}\t{clock}\t{q['signoff']:.4f}\t{q['clock_slew']:.4f}\t{slew}")
        target = os.path.join(runs[corner], "figures.tsv")
        with open(target + ".new", "w") as f:
            f.write("\n".join(lines) + "\n")
        os.replace(target + ".new", target)
        print(f"figures: {len(lines)} at {corner}, {runs[corner]}/figures.tsv")


def main(argv):
    work, detail, figures, folders = os.path.join(ROOT, "build", "compare_arcs"), False, False, []
    args = list(argv)
    while args:
        option = args.pop(0)
        if option == "--work":
            if not args:
                raise ReadError("--work without a folder")
            work = os.path.abspath(args.pop(0))
        elif option == "--detail":
            detail = True
        elif option == "--figures":
            figures = True
        else:
            folders.append(option)
    if not folders:
        raise ReadError("no hand-off folder given")
    results = []
    for argument in folders:
        label, _, folder = argument.rpartition("=")
        label = label or os.path.normpath(folder)
        slug = re.sub(r"[^\w.-]+", "_", label)
        if figures:
            write_figures(slug, os.path.abspath(folder), work)
            continue
        results.append((label, *compare_folder(slug, os.path.abspath(folder), work)))
    failed = []
    for name, arcs, clocks, checked in results:
        print_checked(name, checked)
        optimistic = print_summary(name, arcs)
        if optimistic:
            failed.append(f"{optimistic} in {name}")
        if detail:
            print_detail(name, arcs)
        print(f".. list-table:: Clock pins, {name}")
        print("   :header-rows: 1")
        print("   :widths: 14 18 22 18 22\n")
        row("corner", "``clk`` pin", "``clk`` insertion", "``axi_clk`` pin", "``axi_clk`` insertion")
        for short, c, a in clocks:
            row(short, f"{c[0] * 1000:.1f} fF", f"{c[1]:.3f} to {c[2]:.3f} ns",
                f"{a[0] * 1000:.1f} fF", f"{a[1]:.3f} to {a[2]:.3f} ns")
        print()
    # An optimistic arc gives a chip less margin than the block needs.
    if failed:
        print(f"compare_arcs: optimistic arcs, {', '.join(failed)}", file=sys.stderr)
        sys.exit(1)


def print_checked(name, checked):
    print(f".. list-table:: Own run against sign-off's reported port paths, {name}")
    print("   :header-rows: 1")
    print("   :widths: 10 22 16 18 18 16\n")
    row("corner", "port", "arc", "sign-off", "own run", "result")
    for short, key, p, q, same in checked:
        row(short, f"``{key[1]}``", f"{key[0]}, {key[2]}", f"{p['signoff']:.4f} ns", f"{q['signoff']:.4f} ns",
            "same" if same else "worse path found")
    print()


def print_summary(name, arcs):
    print(f".. list-table:: Port arcs by group, {name}")
    print("   :header-rows: 1")
    print("   :widths: 7 12 13 25 25 10 8\n")
    row("corner", "ports", "arcs (own run)", "setup, least margin", "hold, least margin", "greatest margin",
        "optimistic")
    optimistic = 0
    for short in [c[0] for c in CORNERS]:
        for group, _ in GROUPS:
            rows = [a for a in arcs if a[0] == short and not isinstance(a[4], str)
                    and group_of(a[2], a[4]["direction"]) == group]
            none = [a for a in arcs if a[0] == short and isinstance(a[4], str) and group_of(a[2], a[4]) == group]
            if not rows and not none:
                continue
            cells = []
            for check in ("setup", "hold"):
                m = [(margin(a[4], a[5]), a) for a in rows if a[1] == check]
                if not m:
                    cells.append("no path")
                    continue
                least = min(m, key=lambda x: x[0])
                cells.append(f"{least[0]:+.3f} ns, ``{least[1][2]}`` {least[1][3]}")
            cells.append(f"{max(margin(a[4], a[5]) for a in rows):+.3f} ns" if rows else "")
            bad = sum(1 for a in rows if margin(a[4], a[5]) < -0.0005)
            optimistic += bad
            own = sum(1 for a in rows if a[6] == "own run")
            count = f"{len(rows)} ({own})" + (f", {len(none)} without a path" if none else "")
            row(short, group, count, *cells, str(bad))
    print()
    print(f"Optimistic arcs (margin below -0.0005 ns), {name}: {optimistic}\n")
    return optimistic


def print_detail(name, arcs):
    print(f".. list-table:: Port arcs, {name}")
    print("   :header-rows: 1")
    print("   :widths: 8 18 12 12 12 12 12 14\n")
    row("corner", "port", "arc", "sign-off", "model", "margin", "clock pin slew", "figure from")
    for short, check, port, edge, p, model, source in arcs:
        if isinstance(p, str):
            row(short, f"``{port}``", f"{check}, {edge}", "no path", "", "", "", "own run")
            continue
        row(short, f"``{port}``", f"{check}, {edge}", f"{p['signoff']:.3f} ns", f"{model:.3f} ns",
            f"{margin(p, model):+.3f} ns", f"{p['clock_slew']:.3f} ns", source)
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
