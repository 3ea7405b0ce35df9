#!/usr/bin/env python3
"""Scan chain report against the chains of a final netlist.

Each chain is traced from its scan_in port, through buffers, inverters and lockup latches, from
flop to flop by the SI pins, to its scan_out port. The report passes only where every traced
chain holds the report's flops in the report's order.
"""

import argparse
import re
import sys

# Pins that carry the chain through buffers, inverters and delay cells. A lockup latch is a member
# of its chain in the report, as a scan flop is.
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y")}
MEMBERS = {"SDFH": ("SI", "QN"), "DLL": ("D", "Q")}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"FAIL scan_report: {message}")
    sys.exit(1)


def name_of(text):
    return text.strip().lstrip("\\").replace("\\", "")


def read_netlist(path, top):
    """Returns (cells {instance: (master, {pin: net})}, assigns {left: right}) of module top."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, flags=re.M)
    if not start:
        fail(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[name_of(left)] = name_of(right)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            if statement.startswith("(") or statement.endswith(")"):
                continue
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, instance, connections = match.groups()
        cells[name_of(instance)] = (master, {pin: name_of(net) for pin, net in PIN.findall(connections) if net})
    if not cells:
        fail(f"{path}: no cells in {top}")
    return cells, assigns


def read_report(path):
    chains = {}
    try:
        with open(path) as handle:
            header = handle.readline().split()
            if header[:4] != ["chain", "position", "clock", "instance"]:
                fail(f"{path}: header is {header}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed line")
                chain, position, clock, instance = fields
                members = chains.setdefault(int(chain), [])
                if int(position) != len(members):
                    fail(f"{path}:{number}: position {position} after {len(members)} flops")
                members.append((name_of(instance), clock))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def trace(cells, assigns, chain):
    """Flops of one chain in shift order, from scan_in[chain] to scan_out[chain]."""
    loads = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, pin))
    for left, right in assigns.items():
        loads.setdefault(right, []).append((None, left))

    end = f"scan_out[{chain}]"
    flops = []
    net = f"scan_in[{chain}]"
    for _ in range(len(cells) + 1):
        found = next_stop(cells, loads, net, end, chain)
        if found == end:
            return flops
        if found in flops:
            raise ValueError(f"chain {chain} loops at {found}")
        flops.append(found)
        output = next(pins[1] for prefix, pins in MEMBERS.items() if cells[found][0].startswith(prefix))
        net = cells[found][1].get(output)
        if net is None:
            raise ValueError(f"chain {chain}: {found} has no {output} net")
    raise ValueError(f"chain {chain} does not end")


def next_stop(cells, loads, net, end, chain, depth=64):
    """The scan flop whose SI the net reaches, or the end port, through pass-through cells only."""
    frontier = [net]
    visited = {net}
    for _ in range(depth):
        stops = set()
        following = []
        for current in frontier:
            for instance, pin in loads.get(current, []):
                if instance is None:
                    if pin == end:
                        stops.add(end)
                    continue
                master, pins = cells[instance]
                if any(master.startswith(prefix) and pin == pins_of[0] for prefix, pins_of in MEMBERS.items()):
                    stops.add(instance)
                    continue
                kind = next((prefix for prefix in PASS_THROUGH if master.startswith(prefix)), None)
                if kind and pin == PASS_THROUGH[kind][0]:
                    output = pins.get(PASS_THROUGH[kind][1])
                    if output == end:
                        stops.add(end)
                    elif output and output not in visited:
                        visited.add(output)
                        following.append(output)
        if len(stops) > 1:
            raise ValueError(f"chain {chain} forks at net {net}: {sorted(stops)[:3]}")
        if stops:
            return stops.pop()
        frontier = following
    raise ValueError(f"chain {chain} stops at net {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains that the level's own flops make")
    args = parser.parse_args()

    cells, assigns = read_netlist(args.netlist, args.top)
    report = read_report(args.report)
    if sorted(report) != list(range(args.chains)):
        fail(f"{args.report} names chains {min(report)} to {max(report)}, {len(report)} in all, not 0 to {args.chains - 1}")
    faults = 0
    for chain in range(args.chains):
        expected = [instance for instance, _ in report[chain]]
        try:
            traced = trace(cells, assigns, chain)
        except ValueError as error:
            print(f"  chain {chain}: {error}")
            faults += 1
            continue
        if traced == expected:
            print(f"  chain {chain}: {len(traced)} flops as reported")
            continue
        faults += 1
        where = next((position for position, (left, right) in enumerate(zip(traced, expected)) if left != right),
                     min(len(traced), len(expected)))
        print(f"  chain {chain}: {len(traced)} flops traced, {len(expected)} reported, first difference at position "
              f"{where}: netlist {traced[where] if where < len(traced) else 'end'}, "
              f"report {expected[where] if where < len(expected) else 'end'}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} scan_report/{args.top}: {args.chains - faults} of {args.chains} chains of {args.report} "
          f"match {args.netlist}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
