#!/usr/bin/env python3
"""Boundary arcs of a partition's timing view against flat timing of its layout.

The plan step reads the view and picks two points of every clock-to-output, setup and hold table.
A session of the router then times the same arcs on the final netlist and SPEF at those points
(scripts/handoff_arcs.tcl), and the compare step judges each arc against the tolerance.
"""

import argparse
import bisect
import re
import sys

# Clock-to-output tables are compared without derates, since the top's own derates apply to them.
# Setup and hold tables carry the partition's derates and no clock uncertainty.
KINDS = {"rising_edge": ("late", "early"), "setup_rising": ("setup",), "hold_rising": ("hold",)}
SECOND_SLEW = 80.0
SECOND_LOAD = 11.52


def fail(message):
    print(f"FAIL check_views: {message}")
    sys.exit(1)


# Liberty reading
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(stream):
    """Returns (attributes, groups) of the group whose opening brace has just been read."""
    attributes = {}
    groups = []
    while True:
        word = next(stream)
        if word == "}":
            return attributes, groups
        following = next(stream)
        if following == ":":
            value = next(stream)
            end = next(stream)
            if end != ";":
                raise ValueError(f"attribute {word} ends with {end}")
            attributes[word] = unquote(value)
            continue
        if following != "(":
            raise ValueError(f"unexpected {following} after {word}")
        arguments = []
        for item in stream:
            if item == ")":
                break
            if item != ",":
                arguments.append(unquote(item))
        end = next(stream)
        if end == "{":
            inner, children = parse_group(stream)
            groups.append((word, arguments, inner, children))
        elif end == ";":
            attributes.setdefault(word, []).append(arguments)
        else:
            raise ValueError(f"{word}(...) ends with {end}")


def read_liberty(path):
    try:
        with open(path) as handle:
            stream = tokens(handle.read())
            if next(stream) != "library":
                raise ValueError("no library group")
            next(stream)
            name = next(stream)
            next(stream)
            if next(stream) != "{":
                raise ValueError("library group does not open")
            attributes, groups = parse_group(stream)
    except (OSError, StopIteration, ValueError) as error:
        fail(f"{path}: {error or 'ends early'}")
    return unquote(name), attributes, groups


def numbers(argument_lists):
    values = []
    for arguments in argument_lists:
        for argument in arguments:
            values.extend(float(value) for value in argument.split(","))
    return values


class Table:
    def __init__(self, template, group_attributes, templates):
        variables, indices = templates.get(template, ((), ()))
        if "index_1" in group_attributes:
            indices = [numbers(group_attributes[key]) for key in ("index_1", "index_2") if key in group_attributes]
        self.variables = variables
        self.indices = indices
        flat = numbers(group_attributes.get("values", []))
        if not indices:
            self.rows = [flat]
        elif len(indices) == 1:
            self.rows = [flat]
        else:
            width = len(indices[1])
            self.rows = [flat[start:start + width] for start in range(0, len(flat), width)]
            if len(self.rows) != len(indices[0]):
                raise ValueError(f"{template}: {len(flat)} values for {len(indices[0])} x {width}")

    def axis(self, variable):
        for number, name in enumerate(self.variables):
            if name == variable:
                return self.indices[number]
        return None

    def at(self, point):
        """Value at {variable: value}, interpolated linearly inside the grid and refused outside it."""
        if not self.indices:
            return self.rows[0][0]
        position = []
        for number, name in enumerate(self.variables):
            axis = self.indices[number]
            value = point[name]
            if value < axis[0] - 1e-9 or value > axis[-1] + 1e-9:
                raise ValueError(f"{name} {value} outside {axis[0]} to {axis[-1]}")
            upper = min(max(bisect.bisect_left(axis, value - 1e-9), 1), len(axis) - 1)
            low, high = axis[upper - 1], axis[upper]
            position.append((upper - 1, upper, 0.0 if high == low else (value - low) / (high - low)))
        if len(position) == 1:
            first, second, share = position[0]
            row = self.rows[0]
            return row[first] + share * (row[second] - row[first])
        (row_low, row_high, row_share), (column_low, column_high, column_share) = position

        def line(row):
            return self.rows[row][column_low] + column_share * (self.rows[row][column_high] - self.rows[row][column_low])
        return line(row_low) + row_share * (line(row_high) - line(row_low))


def templates_of(groups):
    found = {}
    for kind, arguments, attributes, _ in groups:
        if kind == "lu_table_template":
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            indices = [numbers(attributes[key]) for key in ("index_1", "index_2") if key in attributes]
            found[arguments[0]] = (variables, indices)
    return found


def pins_of(groups):
    for kind, arguments, attributes, children in groups:
        if kind == "pin":
            yield arguments[0], attributes, children
        elif kind == "bus":
            yield from pins_of(children)


def arcs_of(path):
    """Every compared arc: (pin, direction, capacitance, clock, kind, edge, table)."""
    _, _, groups = read_liberty(path)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, one expected")
    templates = templates_of(groups)
    arcs = []
    for pin, attributes, children in pins_of(cells[0][3]):
        for kind, _, timing, tables in children:
            if kind != "timing" or timing.get("timing_type") not in KINDS:
                continue
            kinds = KINDS[timing["timing_type"]]
            label = kinds[1] if len(kinds) > 1 and "sdf_cond" in timing else kinds[0]
            for name, arguments, table_attributes, _ in tables:
                edge = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise",
                        "fall_constraint": "fall"}.get(name)
                if edge is None:
                    continue
                try:
                    table = Table(arguments[0], table_attributes, templates)
                except ValueError as error:
                    fail(f"{path}: pin {pin}: {error}")
                arcs.append((pin, attributes.get("direction"), float(attributes.get("capacitance", 0.0)),
                             timing["related_pin"], label, edge, table))
    if not arcs:
        fail(f"{path}: no clock-to-output, setup or hold arcs")
    return arcs


def nearest(axis, target):
    return min(axis, key=lambda value: (abs(value - target), value))


# Plan
def plan(args):
    arcs = [arc for arc in arcs_of(args.lib) if arc[0] not in args.uncompared]
    clocks_of_pin = {}
    for pin, direction, _, clock, kind, _, _ in arcs:
        if kind in ("setup", "hold"):
            clocks = clocks_of_pin.setdefault(pin, [])
            if clock not in clocks:
                clocks.append(clock)
    # One setting a pin and point: a grid value of one of its tables, interpolated in the others
    settings = {}
    for pin, direction, capacitance, clock, kind, edge, table in arcs:
        if kind in ("late", "early"):
            axis = table.axis("total_output_net_capacitance")
            target = SECOND_LOAD
        else:
            axis = table.axis("constrained_pin_transition")
            target = SECOND_SLEW
        if axis is None:
            fail(f"{args.lib}: pin {pin}: {kind} table without its load or slew axis")
        first, values, _ = settings.get(pin, (axis[0], set(), target))
        settings[pin] = (max(first, axis[0]), values | set(axis[1:]), target)
    chosen = {}
    for pin, (first, values, target) in settings.items():
        chosen[pin] = (first, nearest(sorted(values), target) if values else first)

    lines = []
    for number, (pin, direction, capacitance, clock, kind, edge, table) in enumerate(arcs):
        group = clocks_of_pin[pin].index(clock) if kind in ("setup", "hold") else 0
        for point in (0, 1):
            setting = chosen[pin][point]
            try:
                if kind in ("late", "early"):
                    slews = table.axis("input_net_transition")
                    if slews is None:
                        fail(f"{args.lib}: pin {pin}: clock-to-output table without a clock slew axis")
                    slew = slews[0] if point == 0 else nearest(slews, SECOND_SLEW)
                    expected = table.at({"input_net_transition": slew, "total_output_net_capacitance": setting})
                    setting = max(setting - capacitance, 0.0)
                else:
                    clock_axis = table.axis("related_pin_transition")
                    if clock_axis is None:
                        fail(f"{args.lib}: pin {pin}: check table without a clock slew axis")
                    slew = clock_axis[0] if point == 0 else nearest(clock_axis, SECOND_SLEW)
                    expected = table.at({"related_pin_transition": slew, "constrained_pin_transition": setting})
            except ValueError as error:
                fail(f"{args.lib}: pin {pin}: {error}")
            lines.append((number, point, group, kind, pin, clock, edge, slew, setting, expected))

    # One clock slew a point, so that a session sets every clock port once
    for point in (0, 1):
        slews = {line[7] for line in lines if line[1] == point}
        if len(slews) != 1:
            fail(f"{args.lib}: clock slew axes differ at point {point}: {sorted(slews)}")
    with open(args.plan, "w") as handle:
        handle.write("arc\tpoint\tgroup\tkind\tpin\tclock\tedge\tclock_slew\tsetting\texpected\n")
        for line in lines:
            handle.write("\t".join(str(field) for field in line[:7]) + "\t%.4f\t%.4f\t%.3f\n" % line[7:])
    print(f"check_views: {len(arcs)} arcs of {len({arc[0] for arc in arcs})} pins planned at 2 points each")


# Compare
def compare(args):
    planned = {}
    with open(args.plan) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for row in handle:
            fields = dict(zip(header, row.rstrip("\n").split("\t")))
            planned[(fields["arc"], fields["point"])] = fields
    measured = {}
    try:
        with open(args.measured) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no measurements: {error}")
    if not lines or lines[-1] != "end":
        fail(f"{args.measured} has no closing line: the timing session did not finish")
    for row in lines[:-1]:
        fields = row.split("\t")
        if len(fields) != 3:
            fail(f"{args.measured}: unparsed line: {row}")
        measured[(fields[0], fields[1])] = fields[2]
    missing = [key for key in planned if key not in measured]
    if missing:
        fail(f"{len(missing)} planned arcs were not timed, first {missing[0]}")

    worst = {}
    failures = []
    unmatched = []
    for key, fields in planned.items():
        value = measured[key]
        label = f"{fields['kind']}/{fields['clock']}"
        if value == "none":
            unmatched.append(fields)
            continue
        flat = float(value)
        view = float(fields["expected"])
        difference = view - flat
        allowed = args.tolerance_ps
        record = (abs(difference), difference, fields, flat, view, allowed)
        if label not in worst or record[0] > worst[label][0]:
            worst[label] = record
        if abs(difference) > allowed:
            failures.append(record)

    with open(args.report, "w") as report:
        def say(text):
            print(text)
            report.write(text + "\n")

        corner = args.corner
        say(f"Boundary arcs of {args.lib} against flat timing at {corner}")
        say(f"tolerance: {args.tolerance_ps:.1f} ps either way")
        say("")
        say(f"{'arcs':<22} {'compared':>9} {'worst view - flat (ps)':>24}  pin, edge, point")
        for label in sorted(worst):
            count = sum(1 for fields in planned.values()
                        if f"{fields['kind']}/{fields['clock']}" == label and measured[(fields['arc'], fields['point'])] != "none")
            _, difference, fields, _, _, _ = worst[label]
            say(f"{label:<22} {count:>9} {difference:>+24.2f}  {fields['pin']} {fields['edge']} {fields['point']}")
        say("")
        for record in sorted(failures, key=lambda item: -item[0])[:20]:
            _, difference, fields, flat, view, allowed = record
            say(f"  off: {fields['kind']} {fields['pin']} ({fields['clock']}, {fields['edge']}, point {fields['point']}): "
                f"view {view:.2f} ps, flat {flat:.2f} ps, {difference:+.2f} ps, allowed {allowed:.2f}")
        for fields in unmatched[:20]:
            say(f"  no flat path: {fields['kind']} {fields['pin']} ({fields['clock']}, {fields['edge']}, point {fields['point']})")
        views = arcs_of(args.lib)
        for pin in args.uncompared:
            count = sum(1 for arc in views if arc[0] == pin)
            if not count:
                failures.append((0.0, 0.0, {"kind": "uncompared", "pin": pin, "clock": "-", "edge": "-", "point": "-"},
                                 0.0, 0.0, 0.0))
                say(f"  stale exception: {pin} has no arcs in the view")
            else:
                say(f"  not compared: {pin}, {count} tables: {args.reason}")
        total = len(planned)
        passed = not failures and not unmatched
        say(f"{'PASS' if passed else 'FAIL'} views/{corner}: {total - len(failures) - len(unmatched)} of {total} "
            f"arc points within tolerance, {len(failures)} off, {len(unmatched)} without a flat path")
    if not passed:
        sys.exit(1)


# Self-test input
def edit(args):
    """Writes a copy of the view with every value of one table raised by --add-ps."""
    with open(args.lib) as handle:
        text = handle.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        fail(f"{args.lib}: no pin {args.pin}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    timing_type = {"late": "rising_edge", "early": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}[args.kind]
    table = ("cell_" if args.kind in ("late", "early") else "") + args.edge + ("" if args.kind in ("late", "early") else "_constraint")
    for group in re.finditer(r"timing\(\) \{.*?\n      \}", block, flags=re.S):
        body = group.group(0)
        if f"timing_type : {timing_type};" not in body or ("sdf_cond" in body) != (args.kind == "early"):
            continue
        values = re.search(re.escape(table) + r"\([^)]*\) \{\s*values\((.*?)\);", body, flags=re.S)
        if not values:
            continue
        moved = re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) + args.add_ps), values.group(1))
        body = body[:values.start(1)] + moved + body[values.end(1):]
        block = block[:group.start()] + body + block[group.end():]
        break
    else:
        fail(f"{args.lib}: pin {args.pin} has no {args.kind} {args.edge} table")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"check_views: {args.out} is {args.lib} with the {args.kind} {args.edge} table of {args.pin} "
          f"moved by {args.add_ps:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("plan")
    step.add_argument("lib")
    step.add_argument("plan")
    step.add_argument("--uncompared", nargs="*", default=[])
    step = steps.add_parser("compare")
    step.add_argument("lib")
    step.add_argument("plan")
    step.add_argument("measured")
    step.add_argument("report")
    step.add_argument("--corner", required=True)
    step.add_argument("--tolerance-ps", type=float, required=True)
    step.add_argument("--uncompared", nargs="*", default=[])
    step.add_argument("--reason", default="")
    step = steps.add_parser("edit", help="copy a view with one table moved, for the self-test")
    step.add_argument("lib")
    step.add_argument("out")
    step.add_argument("--pin", required=True)
    step.add_argument("--kind", choices=["late", "early", "setup", "hold"], required=True)
    step.add_argument("--edge", choices=["rise", "fall"], required=True)
    step.add_argument("--add-ps", type=float, required=True)
    args = parser.parse_args()
    {"plan": plan, "compare": compare, "edit": edit}[args.step](args)


if __name__ == "__main__":
    main()
