#!/usr/bin/env python3
"""Inputs, level agreement and manifest of the hand-off."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def items(entries):
    """DEST:TARGET:SOURCE entries as tuples."""
    found = []
    for entry in entries:
        fields = entry.split(":")
        if len(fields) != 3 or not all(fields):
            fail(f"unparsed entry {entry}")
        found.append(tuple(fields))
    return found


def inputs(args):
    missing = [source for _, _, source in items(args.entries)
               if not os.path.isfile(source) or os.path.getsize(source) == 0]
    missing += [path for path in args.files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        print(f"  missing or empty: {path}")
    if missing:
        fail(f"{len(missing)} inputs missing")
    print(f"handoff: {len(args.entries) + len(args.files)} inputs present")


def recorded(digest_file):
    """{file name: sha256} of a layout stage's digest file."""
    found = {}
    try:
        with open(digest_file) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and len(fields[0]) == 64:
                    found.setdefault(os.path.basename(fields[1]), []).append(fields[0])
    except OSError as error:
        fail(f"no digest of the top's layout: {error}")
    return found


def levels(args):
    """The top must have been laid out on exactly the partition files that are handed off."""
    faults = 0
    checks = [(args.top_place, path) for path in args.port_views] + [(args.top_final, args.port_gds)]
    for digest_file, path in checks:
        names = recorded(digest_file)
        name = os.path.basename(path)
        if name not in names:
            print(f"  {digest_file} names no {name}")
            faults += 1
        elif sha256(path) not in names[name]:
            print(f"  {path} is not the {name} that {digest_file} records")
            faults += 1
    if faults:
        fail(f"the top's layout was made on other partition files ({faults} of {len(checks)} differ): "
             "lay the top out again on these views, or hand off the partition files it was made on")
    print(f"handoff: the top's layout digests name the handed-off partition views and GDS ({len(checks)} files)")


def write(args):
    root = args.root
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode:
        fail(f"git rev-parse HEAD: {commit.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    rows = []
    for dest, target, source in items(args.entries):
        path = os.path.join(root, dest)
        if not os.path.isfile(path):
            fail(f"{path} was not written")
        rows.append((dest, target, source, sha256(path), os.path.getsize(path)))
    with open(os.path.join(root, "MANIFEST.txt"), "w") as handle:
        handle.write("Ruian-EQM hand-off of eqm_port and eqm_top\n\n")
        handle.write(f"commit: {commit.stdout.strip()}\n")
        if changed:
            handle.write(f"working tree: dirty, {len(changed)} tracked files differ from the commit: "
                         f"{' '.join(changed)}\n")
        else:
            handle.write("working tree: clean\n")
        handle.write(f"written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff\n\n")
        width = max(len(row[0]) for row in rows)
        handle.write(f"{'file':<{width}}  {'made by':<12} {'bytes':>11}  sha256  source\n")
        for dest, target, source, digest, size in rows:
            handle.write(f"{dest:<{width}}  {target:<12} {size:>11}  {digest}  {source}\n")
    print(f"handoff: {len(rows)} files in {root}, commit {commit.stdout.strip()[:12]}"
          f"{', working tree dirty' if changed else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("inputs")
    step.add_argument("entries", nargs="*")
    step.add_argument("--files", nargs="*", default=[])
    step = steps.add_parser("levels")
    step.add_argument("--top-place", required=True)
    step.add_argument("--top-final", required=True)
    step.add_argument("--port-views", nargs="+", required=True)
    step.add_argument("--port-gds", required=True)
    step = steps.add_parser("write")
    step.add_argument("root")
    step.add_argument("entries", nargs="+")
    args = parser.parse_args()
    {"inputs": inputs, "levels": levels, "write": write}[args.step](args)


if __name__ == "__main__":
    main()
