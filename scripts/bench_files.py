#!/usr/bin/env python3
"""Source list of the top-level testbench, in compile order, from the design and sign-off files."""

import glob
import json
import os
import sys
import tomllib


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"bench_files: {pattern} matches no file")
        files.extend(match for match in matches if match not in files)
    return files


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bench_files.py designs/LEVEL.json signoff/LEVEL.toml")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    with open(sys.argv[2], "rb") as handle:
        signoff = tomllib.load(handle)

    # The package first, then the memories' models, the kit's sequential cells and the RTL
    files = expand(design["files"][:1])
    for macro in signoff.get("macro", []):
        files.extend(expand(macro.get("model", [])))

    # The RTL instantiates the kit's reset flop, clock gate and test-mode reset gate by name
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = f"{flow_home}/platforms/asap7/verilog/stdcell"
    files.extend(expand([f"{cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v", f"{cells}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]))

    files.extend(name for name in expand(design["files"][1:]) if name not in files)
    files.extend(expand(design["bench"]["files"]))
    print("\n".join(files))


if __name__ == "__main__":
    main()
