#!/usr/bin/env python3
"""Hold cells of one level by the hold check that they serve, from the sessions of hold_classes.tcl."""

import argparse
import fnmatch
import os
import re
import statistics
import sys
from collections import defaultdict

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SESSIONS = [(mode, corner) for mode in MODES for corner in CORNERS]
CELL_FIELDS = 8
ENDPOINT_FIELDS = 17
ENDPOINT_NAMES = ("load", "endpoint", "endpoint_cell", "kind", "slack", "capture_clock", "capture_late",
                  "capture_leaf", "capture_gate", "startpoint", "startpoint_cell", "launch_clock", "launch_early",
                  "launch_leaf", "launch_gate", "added", "hold_cells")
KINDS = {"si", "data", "async", "latch", "clock", "macro", "partition", "port", "gate"}

# Ports by group, first match wins
PORT_GROUPS = {
    "eqm_port": [
        (r"scan_in\[", "scan_in"),
        (r"scan_out\[", "scan_out"),
        (r"rd_rdata\[", "rd_rdata"),
        (r"(enq|rd|lk|reg|fr)_", r"\1_*"),
        (r"core_rst_n$", "core_rst_n"),
        (r"xoff_(calendar|valid)", "XOFF"),
        (r"tx_(data|hdr)\[", "tx"),
        (r"ilk_(tx|rx)_rst_n$", "raw link reset"),
    ],
    "eqm_top": [
        (r"scan_in\[", "scan_in"),
        (r"scan_out\[", "scan_out"),
        (r"cell_", "cell bus"),
        (r"axi_", "AXI4-Lite"),
        (r"dn_(in|out)\[", "pass-through"),
        (r"ilk\d_xoff", "link XOFF"),
        (r"ilk\d_tx_(data|hdr)\[", "tx"),
        (r"(core|cfg|dn)_rst_n$|ilk_(tx|rx)_rst_n\d$", "raw reset"),
    ],
}
# Synchronizer first stages, as the partition's SCAN_SYNC_FIRST names them
SYNC_FIRST = ("*.meta[[]*", "*.meta$*")


class Failures:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, item, name):
        self.items[item].append(name)

    def report(self, listing):
        """FAIL lines with up to 20 names each, and every name in the listing file where one is given."""
        for item, names in sorted(self.items.items()):
            shown = ", ".join(names[:20])
            if len(names) > 20:
                shown += f" and {len(names) - 20} more" + (f", all in {listing}" if listing else "")
            print(f"FAIL {item}: {len(names)}: {shown}")
        if self.items and listing:
            with open(listing, "w") as out:
                for item, names in sorted(self.items.items()):
                    out.writelines(f"{item}\t{name}\n" for name in names)
        return bool(self.items)


def value_of(text):
    if text in ("-", "untimed"):
        return None
    return float(text)


def read_sessions(paths, level, failures):
    """Sessions by (mode, corner): header lines and cells by name. A file may hold several."""
    sessions = {}
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            failures.add("session file missing", f"{path} ({error.strerror})")
            continue
        current = None
        for line_number, line in enumerate(lines, 1):
            if not line:
                continue
            where = f"{path}:{line_number}"
            if line.startswith("# hold_classes "):
                if current is not None:
                    failures.add("session truncated", f"{current['name']} in {path} (no closing line)")
                words = line.split()
                if len(words) != 5 or words[2] != level or (words[3], words[4]) not in SESSIONS:
                    failures.add("unparsed line", where)
                    current = None
                    continue
                key = (words[3], words[4])
                if key in sessions:
                    failures.add("session read twice", f"{' '.join(key)} in {path}")
                current = {"name": f"{level} {key[0]} {key[1]}", "key": key, "header": [], "cells": {}}
                continue
            if current is None:
                failures.add("unparsed line", f"{where} (outside a session)")
                continue
            closing = re.match(r"# done (\d+) cells$", line)
            if closing:
                if int(closing.group(1)) != len(current["cells"]):
                    failures.add("session truncated", f"{current['name']} in {path} closes on {closing.group(1)} "
                                 f"cells after {len(current['cells'])}")
                sessions[current["key"]] = current
                current = None
                continue
            if line.startswith("#"):
                current["header"].append(line[2:])
                continue
            cell = parse_cell(line)
            if cell is None:
                failures.add("unparsed line", where)
            elif cell["instance"] in current["cells"]:
                failures.add("cell listed twice", f"{cell['instance']} in {current['name']}")
            else:
                current["cells"][cell["instance"]] = cell
        if current is not None:
            failures.add("session truncated", f"{current['name']} in {path} (no closing line)")
    for key in SESSIONS:
        if key not in sessions:
            failures.add("session missing", f"{level} {key[0]} {key[1]}")
    return sessions


def parse_cell(line):
    fields = line.split("\t")
    if len(fields) < CELL_FIELDS:
        return None
    try:
        count = int(fields[7])
        cell = {"instance": fields[0], "cell": fields[1], "area": float(fields[2]), "delay": value_of(fields[3]),
                "root": fields[4], "root_cell": fields[5], "position": int(fields[6]), "endpoints": []}
    except ValueError:
        return None
    if len(fields) != CELL_FIELDS + ENDPOINT_FIELDS * count:
        return None
    for index in range(count):
        values = dict(zip(ENDPOINT_NAMES, fields[CELL_FIELDS + index * ENDPOINT_FIELDS:]))
        base_kind = values["kind"].split(">")[-1]
        if base_kind not in KINDS or (values["kind"].startswith("gate>") and base_kind == "gate"):
            return None
        try:
            for name in ("slack", "capture_late", "launch_early", "added"):
                values[name] = value_of(values[name])
            values["hold_cells"] = int(values["hold_cells"])
        except ValueError:
            return None
        if fields[CELL_FIELDS + index * ENDPOINT_FIELDS + 4] == "-":
            return None
        cell["endpoints"].append(values)
    return cell


def read_chains(path, failures):
    """Scan chains: each flop's chain, position and clock, and each chain's clocks."""
    flops = {}
    clocks = defaultdict(list)
    if path is None:
        return flops, clocks
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        failures.add("scan chains file missing", f"{path} ({error.strerror})")
        return flops, clocks
    if not lines or lines[0] != "chain\tposition\tclock\tinstance":
        failures.add("unparsed line", f"{path}:1")
        return flops, clocks
    for line_number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            failures.add("unparsed line", f"{path}:{line_number}")
            continue
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3].replace("\\", "")
        flops[instance] = (chain, position, clock)
        if clock not in clocks[chain]:
            clocks[chain].append(clock)
    return flops, clocks


def chain_groups(clocks):
    """Chains with the same clocks as one group, named like 'chains 0-14'."""
    groups = {}
    by_clocks = defaultdict(list)
    for chain, names in sorted(clocks.items()):
        by_clocks[tuple(names)].append(chain)
    for names, chains in by_clocks.items():
        label = f"chain {chains[0]}" if len(chains) == 1 else f"chains {chains[0]}-{chains[-1]}"
        for chain in chains:
            groups[chain] = label
    return groups


def port_group(level, name):
    for pattern, label in PORT_GROUPS[level]:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return None


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def pin_of(pin):
    return pin.rsplit("/", 1)[-1]


def classify(level, record, chains, groups):
    """Class of one served endpoint, or None where no rule matches."""
    kind = record["kind"].split(">")[-1]
    endpoint = record["endpoint"]
    start = record["startpoint"]
    start_cell = record["startpoint_cell"]
    launch = record["launch_clock"]
    capture = record["capture_clock"]
    if kind == "si":
        flop = chains.get(instance_of(endpoint))
        if flop is None:
            return None
        chain, position, clock = flop
        group = groups[chain]
        if start_cell == "port":
            if port_group(level, start) != "scan_in" or position != 0:
                return None
            return f"scan_in port to first flop, {group}"
        if start == "-" or instance_of(start) not in chains:
            return None
        before = chains[instance_of(start)]
        if before[0] != chain or before[1] != position - 1:
            return None
        if start_cell.startswith("DLL"):
            return f"scan hop from lockup latch, {group} ({clock})"
        if record["capture_leaf"] == record["launch_leaf"]:
            where = "same leaf"
        elif record["capture_gate"] != record["launch_gate"]:
            where = "across clock gates"
        elif record["capture_gate"] == clock:
            where = "across leaves of the ungated tree"
        else:
            where = "across leaves of one clock gate"
        return f"scan shift hop, {group} ({clock}), {where}"
    if kind == "latch":
        return "lockup latch input" if record["endpoint_cell"].startswith("DLL") else None
    if kind == "clock":
        return None
    if kind == "data" and pin_of(endpoint) == "SE" and record["slack"] is None:
        # Only the layout flow, which leaves scan_en open, times these pins
        return "scan enable pins, no hold check in either mode"
    if kind == "port":
        group = port_group(level, endpoint)
        if group is None:
            return None
        if group == "scan_out":
            return "scan_out port"
        if group == "tx":
            return "link output ports"
        return f"output ports {group}"
    if kind == "macro":
        pin = pin_of(endpoint).split("[")[0]
        return f"memory inputs, {record['endpoint_cell']} {pin}"
    if start_cell == "port":
        group = port_group(level, start)
        if kind == "partition" and group == "scan_in":
            return "partition scan_in pins from the top's scan_in ports"
        if group is None or group in ("scan_in", "scan_out", "tx"):
            return None
        if kind == "partition":
            return f"partition pins from {group} ports"
        if kind == "async":
            return f"reset removal from {group} ports"
        if group == "rd_rdata":
            return "core input registers fed by rd_rdata"
        return f"input registers from {group} ports"
    if start == "-" or launch == "-":
        return None
    if kind == "partition":
        return f"partition pins from registers ({launch} to {capture})"
    if kind == "async":
        return f"reset removal ({launch} to {capture})"
    name = instance_of(endpoint)
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in SYNC_FIRST):
        return f"synchronizer first stages ({launch} to {capture})"
    if launch == capture:
        return f"register to register, {capture}"
    return f"between clocks, {launch} to {capture}"


def removed_slack(record):
    if record["slack"] is None:
        return None
    return record["slack"] - record["added"]


def label(key):
    return f"{key[0]}/{key[1]}"


def median(values):
    return statistics.median_low(values) if values else None


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PORT_GROUPS))
    parser.add_argument("--chains", help="the level's scan_chains.txt")
    parser.add_argument("--margin", action="append", default=[], metavar="MODE=PS",
                        help="the repair's hold margin of a mode")
    parser.add_argument("--out", required=True, help="prefix of the TSV and RST written")
    parser.add_argument("sessions", nargs="+", help="session TSV files of hold_classes.tcl")
    options = parser.parse_args()

    failures = Failures()
    for suffix in (".tsv", ".rst", ".fail"):
        if options.out and os.path.exists(options.out + suffix):
            os.remove(options.out + suffix)
    margins = {}
    for entry in options.margin:
        mode, _, value = entry.partition("=")
        if mode not in MODES:
            parser.error(f"no mode {mode}")
        margins[mode] = float(value)
    for mode in MODES:
        if mode not in margins:
            parser.error(f"no margin for {mode}")
    sessions = read_sessions(options.sessions, options.level, failures)
    flops, clocks = read_chains(options.chains, failures)
    groups = chain_groups(clocks)

    # Every session must hold every cell with the same loads
    names = set()
    for session in sessions.values():
        names |= set(session["cells"])
    cells = {}
    for name in sorted(names):
        present = [key for key in SESSIONS if key in sessions and name in sessions[key]["cells"]]
        missing = [key for key in SESSIONS if key in sessions and key not in present]
        if missing:
            failures.add("cell missing from a session", f"{name} ({', '.join(label(key) for key in missing)})")
            continue
        entries = {key: sessions[key]["cells"][name] for key in present}
        first = entries[present[0]]
        loads = [endpoint["load"] for endpoint in first["endpoints"]]
        if not loads:
            failures.add("no served endpoint", name)
            continue
        if any([endpoint["load"] for endpoint in entry["endpoints"]] != loads for entry in entries.values()):
            failures.add("loads differ between sessions", name)
            continue
        cells[name] = entries

    # Each load's class, from the session where it has the least slack without the hold cells
    rows = []
    for name, entries in cells.items():
        first = next(iter(entries.values()))
        per_load = []
        for index, load in enumerate(endpoint["load"] for endpoint in first["endpoints"]):
            records = {key: entries[key]["endpoints"][index] for key in entries}
            timed = {key: record for key, record in records.items() if record["slack"] is not None}
            if any(record["added"] is None for record in timed.values()):
                failures.add("no added delay", f"{name} at {load}")
                continue
            removed = {key: removed_slack(record) for key, record in timed.items()}
            if removed:
                binding = min(removed, key=lambda key: (removed[key], SESSIONS.index(key)))
            else:
                binding = ("func", "FF")
            record = records[binding]
            cause = classify(options.level, record, flops, groups)
            if cause is None:
                for key in SESSIONS:
                    cause = classify(options.level, records[key], flops, groups)
                    if cause:
                        break
            if cause is None:
                failures.add("endpoint matches no class", f"{name} at {record['endpoint']} "
                             f"({record['kind']}, from {record['startpoint']})")
                continue
            per_load.append({"load": load, "class": cause, "records": records, "removed": removed,
                             "binding": binding})
        if len(per_load) != len(first["endpoints"]):
            continue

        # The cell's verdict takes each session's worst load
        worst = {}
        for key in SESSIONS:
            values = [item["removed"][key] for item in per_load if key in item["removed"]]
            if values:
                worst[key] = min(values)
        needed = [key for key in SESSIONS if key in worst and worst[key] < 0]
        margin_only = [key for key in SESSIONS if key in worst and 0 <= worst[key] < margins[key[0]]]
        verdict = "needed" if needed else "margin only" if margin_only else "not needed"
        deciding = min(per_load, key=lambda item: min(item["removed"].values()) if item["removed"] else 1e9)
        most = deciding["binding"]
        rows.append({"name": name, "cell": first["cell"], "area": first["area"], "class": deciding["class"],
                     "others": sorted({item["class"] for item in per_load} - {deciding["class"]}),
                     "verdict": verdict, "needed": needed, "margin_only": margin_only, "most": most,
                     "deciding": deciding, "loads": per_load})

    if failures.report(f"{options.out}.fail" if options.out else None):
        print(f"hold_classes: {options.level} FAILED, {len(names)} cells read, {len(rows)} attributed")
        return 1
    write_outputs(options, rows, sessions, margins)
    print(f"hold_classes: {options.level}, {len(rows)} hold cells in {len({row['class'] for row in rows})} classes")
    return 0


def write_outputs(options, rows, sessions, margins):
    rows.sort(key=lambda row: (row["class"], row["name"]))
    with open(f"{options.out}.tsv", "w") as out:
        out.write("# written by scripts/hold_classes.py from " + ", ".join(
            f"{label(key)}" for key in SESSIONS) + " sessions\n")
        out.write("instance\tcell\tarea_um2\tclass\tverdict\tneeded_at\tmargin_only_at\tmost_at\tslack_ps"
                  "\twithout_ps\tendpoint\tstartpoint\tcapture_leaf\tlaunch_leaf\tother_classes\n")
        for row in rows:
            item = row["deciding"]
            record = item["records"][row["most"]]
            without = item["removed"].get(row["most"])
            out.write("\t".join([
                row["name"], row["cell"], f"{row['area']:.4f}", row["class"], row["verdict"],
                ",".join(label(key) for key in row["needed"]) or "-",
                ",".join(label(key) for key in row["margin_only"]) or "-", label(row["most"]),
                ps(record["slack"]), ps(without), record["endpoint"], record["startpoint"],
                record["capture_leaf"], record["launch_leaf"], ",".join(row["others"]) or "-"]) + "\n")

    # Table, one row a class
    classes = defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    header = ["Class", "Hold buffers", "Delay cells", "Area (um2)", "Endpoints"] + \
        [f"{mode} {corner}" for mode, corner in SESSIONS] + \
        ["Margin only", "Not needed", "Skew at FF, median / max (ps)"]
    body = []
    samples = []
    totals = [0, 0, 0.0, 0] + [0] * len(SESSIONS) + [0, 0]
    for cause in sorted(classes, key=lambda cause: (-len(classes[cause]), cause)):
        members = classes[cause]
        delay_cells = sum(row["cell"].startswith("HB") for row in members)
        area = sum(row["area"] for row in members)
        endpoints = {item["records"][item["binding"]]["endpoint"] for row in members for item in row["loads"]}
        counts = [sum(key in row["needed"] for row in members) for key in SESSIONS]
        margin_only = sum(row["verdict"] == "margin only" for row in members)
        not_needed = sum(row["verdict"] == "not needed" for row in members)

        # Skew at FF in the mode of the deciding check, once an endpoint
        skews = {}
        for row in members:
            item = row["deciding"]
            for mode in (row["most"][0],) + tuple(m for m in MODES if m != row["most"][0]):
                record = item["records"].get((mode, "FF"))
                if record and record["capture_late"] is not None and record["launch_early"] is not None:
                    skews[record["endpoint"]] = record["capture_late"] - record["launch_early"]
                    break
        skew = "-" if not skews else f"{median(sorted(skews.values())):.1f} / {max(skews.values()):.1f}"
        body.append([cause, f"{len(members) - delay_cells:,}", f"{delay_cells:,}", f"{area:.2f}",
                     f"{len(endpoints):,}"] + [f"{count:,}" for count in counts] +
                    [f"{margin_only:,}", f"{not_needed:,}", skew])
        for index, value in enumerate([len(members) - delay_cells, delay_cells, area, len(endpoints)] + counts +
                                      [margin_only, not_needed]):
            totals[index] += value

        # Sample paths at the mode and corner that needs the class most
        if any(counts):
            key = SESSIONS[counts.index(max(counts))]
        else:
            key = min((row["most"] for row in members),
                      key=lambda key: min(row["deciding"]["removed"].get(key, 1e9) for row in members))
        paths = {}
        for row in members:
            item = row["deciding"]
            if key in item["removed"]:
                record = item["records"][key]
                paths[record["endpoint"]] = (item["removed"][key], record["slack"])
        ranked = sorted(paths.values())
        if ranked:
            picks = [ranked[0], ranked[(len(ranked) - 1) // 2], ranked[-1]]
            samples.append([cause, label(key)] + [f"{ps(slack)} / {ps(without)}" for without, slack in picks])
        else:
            samples.append([cause, "untimed", "-", "-", "-"])
    body.append(["All classes", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2]:.2f}", f"{totals[3]:,}"] +
                [f"{count:,}" for count in totals[4:4 + len(SESSIONS)]] +
                [f"{totals[-2]:,}", f"{totals[-1]:,}", ""])

    # Loads without a hold check, by session and kind, each load once
    untimed = defaultdict(lambda: defaultdict(set))
    by_kind = defaultdict(set)
    for row in rows:
        for item in row["loads"]:
            for key, record in item["records"].items():
                kind = record["kind"].split(">")[0]
                by_kind[kind].add(item["load"])
                if record["slack"] is None:
                    untimed[key][kind].add(item["load"])
    totals_by_kind = {kind: len(loads) for kind, loads in by_kind.items()}

    with open(f"{options.out}.rst", "w") as out:
        out.write(table(header, body))
        out.write("\n")
        out.write(table(["Class", "Mode/corner", "Worst: slack / without (ps)", "Median", "Best"], samples))
        out.write("\n")
        out.write(NOTES.format(func=margins["func"], shift=margins["shift"]))
        out.write("\nLoad pins of the hold cells (gate: a logic gate's input) without a hold check, of "
                  + ", ".join(f"{count:,} {kind}" for kind, count in sorted(totals_by_kind.items())) + ":\n\n")
        for key in SESSIONS:
            found = untimed.get(key, {})
            listed = ", ".join(f"{len(loads):,} {kind}" for kind, loads in sorted(found.items())) or "none"
            out.write(f"- {label(key)}: {listed}\n")
        shared = sum(bool(row["others"]) for row in rows)
        out.write(f"\n{shared:,} hold cells serve endpoints of more than one class. Each counts in the class that "
                  "needs it most, and the TSV names the others.\n")
        out.write("\nSessions read:\n\n")
        for key in SESSIONS:
            header_lines = sessions[key]["header"]
            out.write(f"- {label(key)}: " + "; ".join(line for line in header_lines if not line.startswith("columns")) + "\n")


NOTES = """\
A hold cell serves the endpoints that its output reaches through further hold cells: a register's
data, scan or reset pin, a macro pin or an output port, or past a logic gate the gate's endpoint with
the worst hold slack. Its class is that of the endpoint and startpoint that need it most. A cell is
needed at a mode and corner where an endpoint's slack without the hold cells is below 0, needed for
the margin only where it lies between 0 and the margin of the mode's routed repair (func {func:g} ps,
shift {shift:g} ps), and not needed where it is at least that margin everywhere. A cell can count in
several of the columns func SS to shift FF. Every cell of a chain gets the verdict of the whole chain.

The slack without the hold cells is an estimate. It subtracts the delay of the hold cells between the
endpoint's first driver and the endpoint (A to Y on the early arrivals) and keeps the wires between
them and the driver's load. Without the cells the path would also lose most of those wires, so the
estimate errs high: the real slack without the cells is lower, and a cell counted as not needed or as
needed for the margin only may be needed.

Skew is the capture clock's late arrival at the endpoint's register minus the launch clock's early
arrival at the startpoint's, at FF in the mode that decides the cell, once an endpoint. It includes
the early and late derates on the trees' common part, which the check's pessimism removal takes back.
Paths from input ports have no launch register and no skew, and at an output port the capture
register is the one that the port's output delay refers to.
"""


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
