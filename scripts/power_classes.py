#!/usr/bin/env python3
"""Power of one level by cell class, from the sign-off's own instance table of its power check.

usage: power_classes.py LEVEL RUN [--table FILE] [--def FILE] [--config FILE]
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLASSES = ("clock tree", "flops and latches", "clock gates", "hold buffers and delay cells", "memories",
           "partitions", "other logic", "physical cells")
PARTITIONS = ("eqm_port",)
KIT_CELL = re.compile(r"^([A-Z0-9_]+?)(x\w+)?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("SDF", "DFF", "DLL", "DHL", "ASYNC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "INV", "CKINV", "HB")
KIT_OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
# The power tool works in single precision, so a row's parts and its total differ in the seventh
# digit. Sums of the table's rows are compared to 1e-9.
ROW_SLACK = 1e-6
SUM_SLACK = 1e-9


class Failure(Exception):
    def __init__(self, item, text):
        super().__init__(text)
        self.item = item


def close(first, second, slack=SUM_SLACK):
    return math.isclose(first, second, rel_tol=slack, abs_tol=1e-15)


def read_table(path, level):
    if not path.is_file():
        raise Failure(f"input/{level}", f"no instance table {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"columns/{level}", f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"table/{level}", f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            instance, cell, *figures = (fields[position] for position in index)
            try:
                figures = [float(value) for value in figures]
            except ValueError:
                raise Failure(f"table/{level}", f"{path}:{number}: unparsed figure in {line.strip()}")
            # Internal power may be negative, since a cell's tables can return charge to the supply
            internal, switching, leakage, total = figures
            if not all(math.isfinite(value) for value in figures) or min(switching, leakage) < 0:
                raise Failure(f"table/{level}", f"{path}:{number}: figure out of range in {line.strip()}")
            if not close(sum(figures[:3]), figures[3], ROW_SLACK):
                raise Failure(f"sum/{level}", f"{path}:{number}: {instance} parts add to {sum(figures[:3])!r} W, "
                              f"its total is {figures[3]!r} W")
            rows.append((instance, cell, figures))
    if not rows:
        raise Failure(f"table/{level}", f"{path} has no instances")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise Failure(f"table/{level}", f"{path} names an instance twice")
    return rows


def cell_class(instance, cell):
    """Class of an instance by its cell alone, or None where only the clock trace can tell."""
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memories"
    if cell in PARTITIONS:
        return "partitions"
    match = KIT_CELL.match(cell)
    if not match:
        return None
    family = match.group(1)
    if family.startswith(PHYSICAL):
        return "physical cells"
    if family.startswith(SEQUENTIAL):
        return "flops and latches"
    if family.startswith("ICG"):
        return "clock gates"
    # The rule of the cell-share check: any delay cell, and a buffer named for hold
    if family.startswith("HB") or (family.startswith("BUF") and "hold" in instance.split("/")[-1].lower()):
        return "hold buffers and delay cells"
    return "other logic"


def read_def(path, level):
    """Components, pin-to-net map and nets of a DEF, with escapes dropped from names."""
    if not path.is_file():
        raise Failure(f"input/{level}", f"no layout {path}")
    cells = {}
    nets = {}
    net_of = {}
    section = None
    net = None
    header = True
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                cells[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    nets[net] = []
                    header = True
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                if header:
                    head = text.split("+")[0]
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        owner = owner.replace("\\", "")
                        nets[net].append((owner, pin))
                        if owner != "PIN":
                            net_of[(owner, pin)] = net
                    if "+" in text or ";" in text:
                        header = False
    if not cells or not nets:
        raise Failure(f"input/{level}", f"{path} has no components or no nets")
    return cells, nets, net_of


def clock_pins(cells, classes):
    """Clock pins of the registers, clock gates, memories and partitions."""
    for instance, cell in cells.items():
        kind = classes.get(instance)
        if kind in ("flops and latches", "clock gates"):
            yield instance, "CLK"
        elif kind in ("memories", "partitions"):
            yield instance, None


def trace_clocks(cells, nets, net_of, classes, level):
    """Cells on the clock nets back from each register clock pin, through buffers and inverters to
    a port or a clock gate. Any other driver is taken into the tree and the trace ends there."""
    pins_of = defaultdict(list)
    for (owner, pin) in net_of:
        pins_of[owner].append(pin)
    start = []
    for instance, pin in clock_pins(cells, classes):
        if pin:
            start.append((instance, pin))
        else:
            start.extend((instance, name) for name in pins_of[instance] if "clk" in name.lower())
    tree = set()
    stops = set()
    seen = set()
    queue = [net_of[pin] for pin in start if pin in net_of]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = [(owner, pin) for owner, pin in nets[net]
                   if owner != "PIN" and KIT_CELL.match(cells.get(owner, "")) and pin in KIT_OUTPUTS]
        if not drivers:
            if not any(owner == "PIN" for owner, _ in nets[net]):
                raise Failure(f"clock/{level}", f"clock net {net} has neither a port nor a cell driving it")
            continue
        if len(drivers) > 1:
            raise Failure(f"clock/{level}", f"clock net {net} has {len(drivers)} drivers")
        owner, pin = drivers[0]
        family = KIT_CELL.match(cells[owner]).group(1)
        if classes.get(owner) == "clock gates":
            continue
        tree.add(owner)
        if family.startswith(BUFFERS) and (owner, "A") in net_of:
            queue.append(net_of[(owner, "A")])
        else:
            stops.add(owner)
    return tree, stops, len(start), len(seen)


def stated_macro_mw(config, level):
    """power.macro_mw of the sign-off configuration, following its includes."""
    stated = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise Failure(f"input/{level}", f"no sign-off configuration {path}")
        with open(path, "rb") as handle:
            try:
                data = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise Failure(f"input/{level}", f"{path}: {error}")
        for name, value in data.get("power", {}).get("macro_mw", {}).items():
            stated.setdefault(name, float(value))
        included = data.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
    return stated


def read_report(path, level):
    if not path.is_file():
        raise Failure(f"input/{level}", f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        power = report["checks"]["power"]
    except (ValueError, KeyError) as error:
        raise Failure(f"input/{level}", f"{path}: no power figures ({error})")
    if "power_mw" not in figures:
        raise Failure(f"input/{level}", f"{path}: no power_mw")
    return figures, power


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[-1].split(": ", 1)[1])
    parser.add_argument("level")
    parser.add_argument("run", type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--def", dest="layout", type=Path)
    parser.add_argument("--config", type=Path)
    options = parser.parse_args()
    level = options.level
    table = options.table or options.run / "power" / "instances.tsv"
    layout = options.layout or options.run / "layout" / "final.def"
    config = options.config or Path("signoff") / f"{level}.toml"

    # Classes by cell
    rows = read_table(table, level)
    classes = {}
    unknown = []
    for instance, cell, figures in rows:
        classes[instance] = cell_class(instance, cell)
        if classes[instance] is None and figures[3] > 0:
            unknown.append(f"{instance} ({cell}, {figures[3]:.3g} W)")
    if unknown:
        raise Failure(f"unclassified/{level}", f"no class for {len(unknown)} of the instances with power: "
                      + ", ".join(unknown[:5]))

    # Clock tree by connectivity
    figures, power = read_report(options.run / "report.json", level)
    cells, nets, net_of = read_def(layout, level)
    if set(cells) != set(classes):
        apart = len(set(cells) ^ set(classes))
        raise Failure(f"input/{level}", f"{layout} is not the layout of {table}: {apart} instances are in one only")
    tree, stops, clock_sinks, clock_nets = trace_clocks(cells, nets, net_of, classes, level)
    held = sorted(name for name in tree if classes[name] == "hold buffers and delay cells")
    for name in tree:
        if classes[name] == "other logic":
            classes[name] = "clock tree"
    by_name = {name for name in cells if re.match(r"clk(buf|load|net)", name)}

    # Sums by class, against the table's own total
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    sums["no class, no power"] = [0, 0.0, 0.0, 0.0, 0.0]
    found = defaultdict(set)
    for instance, cell, values in rows:
        kind = classes[instance] or "no class, no power"
        sums[kind][0] += 1
        found[kind].add(cell)
        for position, value in enumerate(values):
            sums[kind][position + 1] += value
    table_total = [math.fsum(row[2][position] for row in rows) for position in range(4)]
    for position, column in enumerate(COLUMNS[2:]):
        added = math.fsum(entry[position + 1] for entry in sums.values())
        if not close(added, table_total[position]):
            raise Failure(f"sum/{level}", f"the classes add to {added!r} W of {column}, the table to "
                          f"{table_total[position]!r} W")

    # Power that the sign-off adds to macro instances beyond the table
    stated = stated_macro_mw(config, level)
    extra = []
    counts = defaultdict(int)
    for instance, cell, _ in rows:
        if classes[instance] in ("memories", "partitions"):
            counts[cell] += 1
    memory_mw = sum(counts[cell] * stated[cell] for cell in counts if cell in stated and cell not in PARTITIONS)
    memory_count = sum(counts[cell] for cell in counts if cell in stated and cell not in PARTITIONS)
    if memory_count:
        terms = " + ".join(f"{counts[cell]} x {stated[cell]:g}" for cell in sorted(counts)
                           if cell in stated and cell not in PARTITIONS)
        extra.append((f"memories, stated power ({terms} mW)", memory_count, None, memory_mw))
    for cell in PARTITIONS:
        if not counts[cell]:
            continue
        if cell in stated:
            own = stated[cell]
            source = "stated power"
            parts = None
        else:
            own_figures, _ = read_report(options.run.parent / cell / "report.json", level)
            own = own_figures["power_mw"]
            source = "own run's power_mw"
            parts = [counts[cell] * own_figures[f"{name}_power_mw"] for name in ("internal", "switching", "leakage")]
        extra.append((f"partitions, {source} ({counts[cell]} x {own:.3f} mW)", counts[cell], parts,
                      counts[cell] * own))
    table_mw = table_total[3] * 1e3
    level_mw = table_mw + sum(entry[3] for entry in extra)
    if level_mw <= 0:
        raise Failure(f"sum/{level}", f"{table} and the added power come to {level_mw} mW")

    # Report
    run_line = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    print(f"{level}: {table}")
    print(f"sign-off power check: {power.get('status', 'no status')}, {run_line}")
    print()
    print(f"{'class':<58}{'instances':>10}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>8}")
    print(f"{'':<58}{'':>10}{'mW':>11}{'mW':>11}{'mW':>11}{'mW':>11}{'%':>8}")
    for name, (count, internal, switching, leakage, total) in sums.items():
        if name == "no class, no power" and not count:
            continue
        print(f"{name:<58}{count:>10,}{internal * 1e3:>11.3f}{switching * 1e3:>11.3f}{leakage * 1e3:>11.3f}"
              f"{total * 1e3:>11.3f}{100 * total * 1e3 / level_mw:>8.2f}")
    print(f"{'instance table':<58}{len(rows):>10,}" + "".join(f"{value * 1e3:>11.3f}" for value in table_total)
          + f"{100 * table_mw / level_mw:>8.2f}")
    for label, count, parts, total in extra:
        columns = "".join(f"{value:>11.3f}" for value in parts) if parts else f"{'-':>11}" * 3
        print(f"{label:<58}{count:>10,}{columns}{total:>11.3f}{100 * total / level_mw:>8.2f}")
    print(f"{'level':<58}{'':>10}{'':>33}{level_mw:>11.3f}{100.0:>8.2f}")
    print()

    print("report.json beside the classes (mW)")
    beside = [
        ("power_mw", figures.get("power_mw"), level_mw, "level"),
        ("internal/switching/leakage_power_mw",
         "/".join(f"{figures.get(f'{name}_power_mw', math.nan):.3f}" for name in ("internal", "switching", "leakage")),
         "/".join(f"{value * 1e3:.3f}" for value in table_total[:3]), "instance table"),
        ("macro_power_mw", figures.get("macro_power_mw"),
         (sums["memories"][4] + sums["partitions"][4]) * 1e3 + sum(entry[3] for entry in extra),
         "memories and partitions with their added power"),
        ("clock_power_mw", figures.get("clock_power_mw"), (sums["clock tree"][4] + sums["clock gates"][4]) * 1e3,
         "clock tree and clock gates"),
        ("sequential_power_mw", figures.get("sequential_power_mw"), sums["flops and latches"][4] * 1e3,
         "flops and latches"),
        ("combinational_power_mw", figures.get("combinational_power_mw"),
         (sums["hold buffers and delay cells"][4] + sums["other logic"][4] + sums["physical cells"][4]) * 1e3,
         "hold buffers, delay cells, other logic and physical cells"),
    ]
    for name, theirs, ours, what in beside:
        if isinstance(theirs, float):
            print(f"  {name:<37}{theirs:>10.3f}  {what}: {ours:.3f}, difference {ours - theirs:+.3f}")
        else:
            print(f"  {name:<37}{theirs!s:>10}  {what}: {ours}")
    print()

    print("clock tree: cells that drive a clock net on the way back from a register, clock gate, memory or")
    print(f"partition clock pin to a port or clock gate, in {layout}")
    print(f"  {clock_sinks:,} clock pins on {clock_nets:,} nets; {len(tree):,} cells on the way, "
          f"{sum(1 for name in tree if name in by_name):,} of them named clkbuf, clkload or clknet, "
          f"{len(by_name):,} cells so named in all")
    if stops:
        print(f"  cells that are not buffers or inverters, where the trace stops: {', '.join(sorted(stops)[:10])}")
    if held:
        print(f"  {len(held)} hold buffers or delay cells on the way stay in their own class: {', '.join(held[:10])}")
    print()

    print("cells by class")
    for name in list(CLASSES) + ["no class, no power"]:
        if found[name]:
            families = sorted({KIT_CELL.sub(r"\1\2", cell) for cell in found[name]})
            text = ", ".join(families)
            if len(text) > 300:
                text = text[:300].rsplit(", ", 1)[0] + f", ... ({len(families)} in all)"
            print(f"  {name}: {text}")
    print()


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure.item}: {failure}")
        sys.exit(1)
