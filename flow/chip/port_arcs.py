#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PERIOD_PS = {"clk": 941, "reg_clk": 5000}
SETUP_UNCERTAINTY_PS = 30
OUTPUT_LOAD_FF = 5.0
# ports that the functional model leaves without an arc, and why
NO_ARC = {
    **{f"reg_rdata[{bit}]": "constant output" for bit in (27, 28, 29)},
    **{f"reg_wdata[{bit}]": "unread input, the register port keeps bits 26 to 0" for bit in range(27, 32)},
    "scan_en": "held at 0 by case analysis in the functional mode",
}

# port groups and their budgets (ps), in the specification's terms
GROUPS = [
    ("credit lanes in", r"crd_(valid|data)\[\d+\]", "input", 425),
    ("credit lanes out", r"crd_ready\[\d+\]", "output", 425),
    ("message lanes", r"msg_(valid|data)\[\d+\]", "output", 375),
    ("register port in", r"reg_(req|wr|addr\[\d+\]|wdata\[\d+\])", "input", 2000),
    ("register port out", r"reg_(ack|rdata\[\d+\])", "output", 2000),
    ("scan enable", r"scan_en", "input", 425),
    ("scan in", r"scan_in\[\d+\]", "input", 100),
    ("scan out", r"scan_out\[\d+\]", "output", 100),
    ("clocks", r"clk|reg_clk", "input", None),
    ("resets", r"rst_n|reg_rst_n", "input", None),
]

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
CORNERS = ("slow", "typ", "fast")
TAGS = {"slow": "ss", "typ": "tt", "fast": "ff"}


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyError(Exception):
    pass


def arguments(text):
    quoted = re.findall(r'"([^"]*)"', text)
    return quoted if quoted else [part.strip() for part in text.split(",") if part.strip()]


# A line reader for the views that write_timing_model writes: every line opens or closes a
# group or holds one attribute. It stops on any other line rather than guess.
def parse_liberty(path):
    root = Group("file", [])
    stack = [root]
    pending = ""
    for number, raw in enumerate(open(path), 1):
        line = re.sub(r"/\*.*?\*/", "", raw).strip()
        line = pending + line
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        if not line:
            continue
        opened = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if opened:
            group = Group(opened.group(1), arguments(opened.group(2)))
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}:{number}: closing brace without a group")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = arguments(complex_.group(2))
        else:
            raise LibertyError(f"{path}:{number}: line not understood: {raw.rstrip()}")
    if len(stack) != 1 or pending:
        raise LibertyError(f"{path}: ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


# the table's worst value, at the output load where the table is indexed by it
def table_value(table, templates, load):
    rows = numbers(table.attributes["values"])
    if table.args == ["scalar"]:
        return rows[0][0]
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        raise LibertyError(f"table template {table.args} is not defined")
    variables = [template.attributes.get(f"variable_{i}") for i in (1, 2)]
    indexes = [table.attributes.get(f"index_{i}", template.attributes.get(f"index_{i}")) for i in (1, 2)]
    if "total_output_net_capacitance" not in variables:
        return max(max(row) for row in rows)
    axis = variables.index("total_output_net_capacitance")
    loads = [float(value) for value in indexes[axis][0].split(",")]
    two_way = indexes[1] is not None
    lines = [list(column) for column in zip(*rows)] if two_way and axis == 0 else rows
    return max(interpolate(loads, line, load) for line in lines)


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < at:
        index += 1
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def read_view(path, macro):
    library = parse_liberty(path)
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(library.attributes.get("time_unit"))
    if scale is None:
        raise LibertyError(f"{path}: time unit {library.attributes.get('time_unit')} is not ps or ns")
    load_unit = library.attributes.get("capacitive_load_unit", ["1", "ff"])
    load = OUTPUT_LOAD_FF / float(load_unit[0]) / (1000.0 if load_unit[1].lower() == "pf" else 1.0)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != [macro]:
        raise LibertyError(f"{path}: holds cells {[cell.args[0] for cell in cells]}, not the one cell {macro}")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            tables = [group for group in timing.groups if group.kind in
                      ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            if not tables:
                continue
            values = [table_value(table, templates, load) * scale for table in tables]
            arcs.setdefault(kind, []).append((timing.attributes.get("related_pin"), max(values), min(values)))
        pins[pin.args[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs}
    return pins


def read_ports(path):
    ports = {}
    name = None
    macros = []
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macros.append(fields[1])
        elif fields[:1] == ["PIN"]:
            name = fields[1]
            ports[name] = {"direction": None, "use": "SIGNAL"}
        elif name and fields[:1] == ["DIRECTION"]:
            ports[name]["direction"] = fields[1].lower()
        elif name and fields[:1] == ["USE"]:
            ports[name]["use"] = fields[1]
        elif name and fields == ["END", name]:
            name = None
    if len(macros) != 1:
        raise LibertyError(f"{path}: {len(macros)} macros, not one")
    return macros[0], {name: port for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}


def group_of(port):
    for name, pattern, direction, budget in GROUPS:
        if re.fullmatch(pattern, port):
            return name, direction, budget
    return None, None, None


def worst(arcs, kinds):
    found = [(clock, value) for kind in kinds for clock, value, _ in arcs.get(kind, [])]
    return max(found, key=lambda item: item[1]) if found else (None, None)


def views_text(corners):
    if len(corners) == 1:
        return f"{corners[0]} view"
    return f"{', '.join(corners[:-1])} and {corners[-1]} views"


def main():
    parser = argparse.ArgumentParser(description="the top's port arcs against its port budgets")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--csv", required=True)
    options = parser.parse_args()

    failures = []
    views = dict(item.split("=", 1) for item in options.view)
    if sorted(views) != sorted(CORNERS):
        sys.exit(f"port_arcs: views of {sorted(views)} given, not of {list(CORNERS)}")
    try:
        macro, ports = read_ports(options.abstract)
        models = {corner: read_view(views[corner], macro) for corner in CORNERS}
    except (LibertyError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL chip-trial: arcs: {error}")
        return 1
    if not ports:
        print(f"FAIL chip-trial: arcs: {options.abstract} has no signal port")
        return 1

    rows = []
    constant = {}
    missing = {}
    for port in sorted(ports, key=lambda name: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", name)]):
        group, direction, budget = group_of(port)
        if group is None:
            failures.append(f"{port} belongs to no port group with a budget")
            continue
        if ports[port]["direction"] != direction:
            failures.append(f"{port} is {ports[port]['direction']} in the abstract, {direction} in its group")
        row = {"port": port, "direction": ports[port]["direction"], "group": group}
        kinds = set()
        clocks = set()
        for corner in CORNERS:
            pin = models[corner].get(port)
            if pin is None:
                failures.append(f"{port} is missing from the {corner} view")
                continue
            if pin["direction"] != ports[port]["direction"]:
                failures.append(f"{port} is {pin['direction']} in the {corner} view, {ports[port]['direction']} in the abstract")
            arcs = pin["arcs"]
            if not arcs:
                if port in NO_ARC:
                    constant.setdefault(port, []).append(corner)
                else:
                    missing.setdefault(port, []).append(corner)
                continue
            kinds.update(arcs)
            tag = TAGS[corner]
            for column, types in (("setup", SETUP_TYPES), ("hold", HOLD_TYPES), ("clock_to_output", OUTPUT_TYPES)):
                clock, value = worst(arcs, types)
                if value is not None:
                    row[f"{column}_{tag}_ps"] = f"{value:.1f}"
                    clocks.add(clock)
            if group == "clocks":
                clocks.add(port)
        row["arcs"] = " ".join(sorted(kinds))
        row["clock"] = " ".join(sorted(clock for clock in clocks if clock))
        if budget is not None and port not in NO_ARC:
            # the worst slack over the clocks that the port is timed against
            timed = models["slow"].get(port, {}).get("arcs", {})
            checked = [(clock, value) for kind in (SETUP_TYPES if direction == "input" else OUTPUT_TYPES)
                       for clock, value, _ in timed.get(kind, [])]
            unknown = sorted({clock for clock, _ in checked if clock not in PERIOD_PS})
            if unknown:
                failures.append(f"{port} is timed against {', '.join(unknown)}, which has no period here")
            elif checked:
                slack = min(PERIOD_PS[clock] - SETUP_UNCERTAINTY_PS - budget - value for clock, value in checked)
                row.update(budget_ps=budget, period_ps=" ".join(str(PERIOD_PS[clock]) for clock in sorted({clock for clock, _ in checked})),
                           slack_from_pin_ss_ps=f"{slack:.1f}", fits_from_pin_ss="yes" if slack >= 0 else "no")
            elif port in models["slow"] and models["slow"][port]["arcs"]:
                arc = "setup" if direction == "input" else "clock-to-output"
                failures.append(f"{port} has no {arc} arc in the slow view, so its budget cannot be checked")
        rows.append(row)
    for port, corners in missing.items():
        failures.append(f"{port} has no arc in the {views_text(corners)}")

    columns = ["port", "direction", "group", "clock", "arcs"]
    columns += [f"{arc}_{TAGS[corner]}_ps" for arc in ("setup", "hold", "clock_to_output") for corner in CORNERS]
    columns += ["budget_ps", "period_ps", "slack_from_pin_ss_ps", "fits_from_pin_ss"]
    with open(options.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)

    print(f"chip-trial: arcs: {len(rows)} ports of {options.abstract} in {options.csv}; "
          f"setup uncertainty {SETUP_UNCERTAINTY_PS} ps, outputs at {OUTPUT_LOAD_FF:g} fF")
    print(f"{'group':<18} {'ports':>5} {'clock':<12} {'budget':>6} {'arc SS':>14} {'worst slack SS':>14}  fits, counted from the pin")
    for name, _, direction, budget in GROUPS:
        members = [row for row in rows if row["group"] == name]
        if not members:
            failures.append(f"no port of group '{name}' in the abstract")
            continue
        column = {"input": "setup_ss_ps", "output": "clock_to_output_ss_ps"}[direction]
        if name == "clocks":
            column = None
        values = [float(row[column]) for row in members if column and row.get(column)]
        slacks = [float(row["slack_from_pin_ss_ps"]) for row in members if row.get("slack_from_pin_ss_ps")]
        fits = sum(row.get("fits_from_pin_ss") == "yes" for row in members)
        clock = " ".join(sorted({row["clock"] for row in members}))
        arc = f"{min(values):.1f}..{max(values):.1f}" if values else "-"
        print(f"{name:<18} {len(members):>5} {clock:<12} {budget if budget is not None else '-':>6} {arc:>14} "
              f"{f'{min(slacks):.1f}' if slacks else '-':>14}  {f'{fits} of {len(slacks)}' if budget is not None else 'no budget'}")
    for clock in sorted(PERIOD_PS):
        arcs = models["slow"].get(clock, {}).get("arcs", {})
        paths = [f"{kind.split('_')[0]} {least:.1f} to {value:.1f} ps" for kind in ("min_clock_tree_path", "max_clock_tree_path")
                 for _, value, least in arcs.get(kind, [])]
        if paths:
            print(f"chip-trial: arcs: {clock}: clock tree path of the slow view, {', '.join(paths)} (rise and fall); "
                  "the arcs count from the pin, the budgets from the mean arrival at the port registers")
    if constant:
        listed = "; ".join(f"{port} ({NO_ARC[port]}) in the {views_text(corners)}" for port, corners in constant.items())
        print(f"chip-trial: arcs: ports without an arc: {listed}")
    for failure in failures:
        print(f"FAIL chip-trial: arcs: {failure}")
    if not failures:
        print("chip-trial: arcs: every port has its arcs in the three views, but for the ports listed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
